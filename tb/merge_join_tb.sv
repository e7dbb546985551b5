// Merge-join engine testbench

`timescale 1ns/1ps

package merge_join_ref;

  // sizes seen at the ports
  localparam int TILE_STEPS = 1024;
  localparam int SUB_STEPS = 64;
  localparam int CARRY_MAX = 4;

  typedef logic [63:0] record_t;
  typedef logic [95:0] pair_t;

  class result_t;
    int unsigned expected[pair_t];
    longint unsigned pairs = 0;
    int unsigned tiles = 0;
    bit overflow = 1'b0;
    bit limit_reached = 1'b0;
    int unsigned cuts = 0;
    int unsigned dropped = 0;

    function void add(record_t a, record_t b, logic [31:0] key);
      pair_t pair;
      pair = {b[63:32], a[63:32], key};
      if (expected.exists(pair))
        expected[pair] = expected[pair] + 1;
      else
        expected[pair] = 1;
      pairs++;
    endfunction
  endclass

  function automatic logic [31:0] key_of(record_t record, logic [31:0] mask);
    return record[31:0] & mask;
  endfunction

  // Joined records and status of one job
  function automatic result_t join_reference(input record_t a[$], input record_t b[$],
                                             input logic [31:0] mask, input logic [15:0] limit);
    result_t result;
    longint total;
    longint joined;
    int start_a[$];
    int start_b[$];
    int i;
    int j;

    result = new();
    total = a.size() + b.size();
    joined = total;

    // clip to the tile limit
    if (limit != 0 && total > longint'(limit) * TILE_STEPS) begin
      joined = longint'(limit) * TILE_STEPS;
      result.limit_reached = 1'b1;
    end
    result.tiles = int'((joined + TILE_STEPS - 1) / TILE_STEPS);

    // walk the merge order with ties to A
    i = 0;
    j = 0;
    for (longint step = 0; step < joined; step++) begin
      if (step % SUB_STEPS == 0) begin
        start_a.push_back(i);
        start_b.push_back(j);
      end
      if (i < a.size() && (j >= b.size() || key_of(a[i], mask) <= key_of(b[j], mask)))
        i++;
      else
        j++;
    end
    start_a.push_back(i);
    start_b.push_back(j);

    // join inside each sub-slice
    for (int q = 0; q + 1 < start_a.size(); q++) begin
      int x;
      int y;
      x = start_a[q];
      y = start_b[q];
      while (x < start_a[q + 1] && y < start_b[q + 1]) begin
        logic [31:0] key;
        int x_end;
        int y_end;
        key = key_of(a[x], mask);
        if (key < key_of(b[y], mask)) begin
          x++;
        end else if (key > key_of(b[y], mask)) begin
          y++;
        end else begin
          x_end = x;
          y_end = y;
          while (x_end < start_a[q + 1] && key_of(a[x_end], mask) == key)
            x_end++;
          while (y_end < start_b[q + 1] && key_of(b[y_end], mask) == key)
            y_end++;
          for (int xx = x; xx < x_end; xx++)
            for (int yy = y; yy < y_end; yy++)
              result.add(a[xx], b[yy], key);
          x = x_end;
          y = y_end;
        end
      end
    end

    // cross pairs at cut boundaries
    for (int q = 1; q + 1 < start_a.size(); q++) begin
      int ci;
      int cj;
      int left;
      int right;
      logic [31:0] key;
      ci = start_a[q];
      cj = start_b[q];
      if (ci > 0 && cj < b.size() && key_of(a[ci - 1], mask) == key_of(b[cj], mask)) begin
        key = key_of(b[cj], mask);
        left = ci;
        while (left > start_a[q - 1] && key_of(a[left - 1], mask) == key)
          left--;
        right = cj;
        while (right < start_b[q + 1] && key_of(b[right], mask) == key)
          right++;
        result.cuts++;
        if (ci - left > CARRY_MAX || right - cj > CARRY_MAX) begin
          result.overflow = 1'b1;
          result.dropped += (ci - left) * (right - cj);
        end else begin
          for (int xx = left; xx < ci; xx++)
            for (int yy = cj; yy < right; yy++)
              result.add(a[xx], b[yy], key);
        end
      end
    end
    return result;
  endfunction

endpackage


module merge_join_tb;

  import merge_join_ref::*;

  localparam int STEPS1024_LIMIT = 224;
  localparam int WORKLOAD_CYCLES = 20000;
  localparam int STALL_CYCLES = 10000;
  localparam int SHORT_STATUS_BOUND = 500;
  localparam int CASE_WORDS = 2 ** 20;

  typedef struct {
    logic [255:0] data;
    logic [31:0] keep;
    logic user;
    logic last;
    int unsigned wait_cycles;
  } beat_t;

  typedef struct {
    bit send_config;
    int config_beats;
    logic [31:0] mask;
    logic [15:0] limit;
    int a_delay;
    int b_delay;
    bit empty_last;
    bit keep_noise;
    bit user_noise;
    int status_bound;
  } options_t;

  class job_t;
    int number;
    string label;
    record_t a[$];
    record_t b[$];
    logic [31:0] mask;
    logic [15:0] limit;
    result_t result;
    int status_bound = 0;
    longint unsigned received = 0;
  endclass

  // Key plan in merge order
  // A group is one masked key with its A and B counts, so its steps are the A records then the B records.
  class plan_t;
    record_t a[$];
    record_t b[$];
    int steps = 0;
    logic [31:0] key;
    logic [31:0] unit;
    logic [31:0] noise;
    int gap;
    bit exhausted = 1'b0;

    function new(logic [31:0] mask = 32'hFFFF_FFFF, int key_gap = 3);
      unit = mask & (~mask + 32'd1);
      noise = ~mask;
      gap = key_gap;
      key = unit * $urandom_range(0, 255);
    endfunction

    function void group(int count_a, int count_b);
      logic [32:0] next;
      next = {1'b0, key} + 33'(unit) * 33'($urandom_range(1, gap));
      if (next[32])
        exhausted = 1'b1;
      key = next[31:0];
      repeat (count_a)
        a.push_back({$urandom(), key | ($urandom() & noise)});
      repeat (count_b)
        b.push_back({$urandom(), key | ($urandom() & noise)});
      steps += count_a + count_b;
    endfunction

    // Fill with unique keys up to a step, never straddling a sub-slice edge
    function void pad_to(int target);
      while (steps < target) begin
        if (target - steps >= 2 && steps % SUB_STEPS != SUB_STEPS - 1)
          group(1, 1);
        else if ($urandom_range(1) == 1)
          group(1, 0);
        else
          group(0, 1);
      end
    endfunction

    // Keep a group inside one sub-slice when it fits
    function void group_inside(int count_a, int count_b);
      int offset;
      offset = steps % SUB_STEPS;
      if (offset + count_a + count_b > SUB_STEPS && count_a + count_b <= SUB_STEPS)
        pad_to(steps - offset + SUB_STEPS);
      group(count_a, count_b);
    endfunction

    // Place keys k and k + 1 that differ first at one bit, as A k, A k + 1 and B k + 1 or as
    // A k, B k, A k + 1, so the pair exists only if the lane orders A and B heads that differ there
    function void probe(int bit_index, bit a_above);
      logic [32:0] low;
      logic [32:0] next;
      low = (33'd1 << bit_index) - 33'd1;
      next = ({1'b0, key} & ~((low << 1) | 33'd1)) | low;
      if (next <= {1'b0, key})
        next = next + (33'd2 << bit_index);
      if (next + 33'd1 > 33'h0_FFFF_FFFF)
        exhausted = 1'b1;
      key = next[31:0];
      a.push_back({$urandom(), key});
      a.push_back({$urandom(), key + 32'd1});
      b.push_back({$urandom(), a_above ? key : key + 32'd1});
      key = key + 32'd1;
      steps += 3;
    endfunction

    // Random groups with equal-key runs of up to run_max records per side
    function void random_runs(int target, int run_max, int duplicate_pct);
      while (steps < target) begin
        if ($urandom_range(99) < duplicate_pct)
          group($urandom_range(0, run_max), $urandom_range(0, run_max));
        else
          group($urandom_range(0, 1), $urandom_range(0, 1));
      end
    endfunction
  endclass

  // Ports
  logic clk_join = 1'b0;
  logic rst_join_n = 1'b0;
  logic [255:0] a_tdata = '0;
  logic [31:0] a_tkeep = '0;
  logic a_tuser = 1'b0;
  logic a_tlast = 1'b0;
  logic a_tvalid = 1'b0;
  logic a_tready;
  logic [255:0] b_tdata = '0;
  logic [31:0] b_tkeep = '0;
  logic b_tlast = 1'b0;
  logic b_tvalid = 1'b0;
  logic b_tready;
  logic [511:0] m_tdata;
  logic [63:0] m_tkeep;
  logic m_tuser;
  logic m_tlast;
  logic m_tvalid;
  logic m_tready = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_fabric_n = 1'b0;
  logic [511:0] fab_in_data = '0;
  logic fab_in_valid = 1'b0;
  logic [511:0] fab_out_data;
  logic fab_out_valid;
  logic scan_enable = 1'b0;
  logic [mj_pkg::SCAN_TOP-1:0] scan_in = '0;
  logic [mj_pkg::SCAN_TOP-1:0] scan_out;

  merge_join dut (
    .clk_join     (clk_join),
    .rst_join_n   (rst_join_n),
    .a_tdata      (a_tdata),
    .a_tkeep      (a_tkeep),
    .a_tuser      (a_tuser),
    .a_tlast      (a_tlast),
    .a_tvalid     (a_tvalid),
    .a_tready     (a_tready),
    .b_tdata      (b_tdata),
    .b_tkeep      (b_tkeep),
    .b_tlast      (b_tlast),
    .b_tvalid     (b_tvalid),
    .b_tready     (b_tready),
    .m_tdata      (m_tdata),
    .m_tkeep      (m_tkeep),
    .m_tuser      (m_tuser),
    .m_tlast      (m_tlast),
    .m_tvalid     (m_tvalid),
    .m_tready     (m_tready),
    .clk_fabric   (clk_fabric),
    .rst_fabric_n (rst_fabric_n),
    .fab_in_data  (fab_in_data),
    .fab_in_valid (fab_in_valid),
    .fab_out_data (fab_out_data),
    .fab_out_valid(fab_out_valid),
    .scan_enable  (scan_enable),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Sizing checks
  // LANES above 4 would overfill the 256-bit distribution port and the 128-word carry macro.
  initial begin
    assert (64 * mj_pkg::LANES <= 256)
    else $error("64 x LANES = %0d does not fit the 256-bit distribution port", 64 * mj_pkg::LANES);
    assert (32 * mj_pkg::LANES <= 128)
    else $error("32 x LANES = %0d does not fit the 128-word carry macro", 32 * mj_pkg::LANES);
    assert (mj_pkg::TILE_STEPS == TILE_STEPS && mj_pkg::SUB_STEPS == SUB_STEPS && mj_pkg::CARRY_MAX == CARRY_MAX)
    else $error("mj_pkg sizes differ from the interface's tile of %0d steps", TILE_STEPS);
  end

  // Verdict
  int errors = 0;
  longint cycle = 0;

  function automatic void finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR (cycle %0d): %s", cycle, message);
    if (errors >= 8)
      finish_run();
  endfunction

  // Clocks
  real period_ns = 0.943;
  int half_low_ps = 472;
  int half_high_ps = 471;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      half_high_ps = int'($floor(period_ns * 500.0));
      half_low_ps = int'(period_ns * 1000.0) - half_high_ps;
    end
    forever begin
      #(half_low_ps * 1ps);
      clk_join = 1'b1;
      #(half_high_ps * 1ps);
      clk_join = 1'b0;
    end
  end

  initial begin
    #0.137;
    forever begin
      #0.5;
      clk_fabric = 1'b1;
      #0.5;
      clk_fabric = 1'b0;
    end
  end

  always @(posedge clk_join)
    cycle <= cycle + 1;

  // Stream drivers
  // While join_reset_drive is set, the drivers offer random beats and forget whatever is taken.
  beat_t a_queue[$];
  beat_t b_queue[$];
  int a_gap = 0;
  int b_gap = 0;
  int m_ready_pct = 100;
  bit join_reset_drive = 1'b1;
  bit a_junk = 1'b1;
  bit b_junk = 1'b1;

  function automatic logic [255:0] random256();
    logic [255:0] value;
    for (int w = 0; w < 8; w++)
      value[32 * w +: 32] = $urandom();
    return value;
  endfunction

  function automatic logic [511:0] random512();
    return {random256(), random256()};
  endfunction

  always @(posedge clk_join) begin
    if (join_reset_drive) begin
      a_tvalid <= 1'b1;
      a_tdata <= random256();
      a_tkeep <= $urandom();
      a_tuser <= 1'($urandom());
      a_tlast <= 1'($urandom());
      a_junk <= 1'b1;
    end else if (!a_tvalid || a_tready || a_junk) begin
      if (a_tvalid && a_tready && !a_junk)
        void'(a_queue.pop_front());
      a_junk <= 1'b0;
      if (a_queue.size() != 0 && a_queue[0].wait_cycles != 0) begin
        a_queue[0].wait_cycles--;
        a_tvalid <= 1'b0;
      end else if (a_queue.size() != 0 && $urandom_range(99) >= a_gap) begin
        a_tvalid <= 1'b1;
        a_tdata <= a_queue[0].data;
        a_tkeep <= a_queue[0].keep;
        a_tuser <= a_queue[0].user;
        a_tlast <= a_queue[0].last;
      end else begin
        a_tvalid <= 1'b0;
      end
    end
  end

  always @(posedge clk_join) begin
    if (join_reset_drive) begin
      b_tvalid <= 1'b1;
      b_tdata <= random256();
      b_tkeep <= $urandom();
      b_tlast <= 1'($urandom());
      b_junk <= 1'b1;
    end else if (!b_tvalid || b_tready || b_junk) begin
      if (b_tvalid && b_tready && !b_junk)
        void'(b_queue.pop_front());
      b_junk <= 1'b0;
      if (b_queue.size() != 0 && b_queue[0].wait_cycles != 0) begin
        b_queue[0].wait_cycles--;
        b_tvalid <= 1'b0;
      end else if (b_queue.size() != 0 && $urandom_range(99) >= b_gap) begin
        b_tvalid <= 1'b1;
        b_tdata <= b_queue[0].data;
        b_tkeep <= b_queue[0].keep;
        b_tlast <= b_queue[0].last;
      end else begin
        b_tvalid <= 1'b0;
      end
    end
  end

  always @(posedge clk_join)
    m_tready <= $urandom_range(99) < m_ready_pct;

  // Job bookkeeping
  job_t pending[$];
  int jobs_sent = 0;
  int jobs_passed = 0;
  logic [31:0] config_mask = 32'hFFFF_FFFF;
  logic [15:0] config_limit = 16'd0;

  function automatic options_t plain_options();
    options_t options;
    options.send_config = 1'b0;
    options.config_beats = 1;
    options.mask = 32'hFFFF_FFFF;
    options.limit = 16'd0;
    options.a_delay = 0;
    options.b_delay = 0;
    options.empty_last = 1'($urandom());
    options.keep_noise = 1'b0;
    options.user_noise = 1'b0;
    options.status_bound = 0;
    return options;
  endfunction

  function automatic options_t config_options(logic [31:0] mask, logic [15:0] limit);
    options_t options;
    options = plain_options();
    options.send_config = 1'b1;
    options.mask = mask;
    options.limit = limit;
    return options;
  endfunction

  // Split a relation into beats, four records each, TLAST on the last
  function automatic void push_relation(ref beat_t queue[$], input record_t records[$], input options_t options,
                                        input bit is_a, input int first_wait);
    int count;
    int beats;
    count = records.size();
    beats = (count + 3) / 4;
    if (count == 0 || (count % 4 == 0 && options.empty_last))
      beats++;
    for (int n = 0; n < beats; n++) begin
      beat_t beat;
      logic [31:0] present;
      beat.data = random256();
      present = '0;
      for (int r = 0; r < 4; r++) begin
        if (4 * n + r < count) begin
          beat.data[64 * r +: 64] = records[4 * n + r];
          present[8 * r +: 8] = 8'hFF;
        end
      end
      beat.last = n == beats - 1;
      beat.keep = present;
      if (options.keep_noise && !beat.last)
        beat.keep = $urandom();
      if (options.keep_noise && beat.last)
        beat.keep = present | ($urandom() & 32'hFEFE_FEFE);
      beat.user = is_a && options.user_noise && n > 0 ? 1'($urandom()) : 1'b0;
      beat.wait_cycles = n == 0 ? first_wait : 0;
      queue.push_back(beat);
    end
  endfunction

  function automatic job_t send_job(string label, plan_t plan, options_t options);
    job_t job;
    int a_wait;
    job = new();
    job.number = ++jobs_sent;
    job.label = label;
    job.a = plan.a;
    job.b = plan.b;
    if (plan.exhausted)
      fail($sformatf("job %0d (%s): the key plan ran past the largest key", job.number, label));
    a_wait = options.a_delay;

    // queue configuration beats, the last one wins
    if (options.send_config) begin
      for (int c = 0; c < options.config_beats; c++) begin
        beat_t beat;
        logic [31:0] mask;
        logic [15:0] limit;
        bit final_beat;
        final_beat = c == options.config_beats - 1;
        mask = final_beat ? options.mask : $urandom();
        limit = final_beat ? options.limit : 16'($urandom_range(1, 3));
        beat.data = {208'd0, limit, mask};
        beat.keep = $urandom();
        beat.user = 1'b1;
        beat.last = 1'($urandom());
        beat.wait_cycles = a_wait;
        a_wait = 0;
        a_queue.push_back(beat);
      end
      config_mask = options.mask;
      config_limit = options.limit;
    end
    job.mask = config_mask;
    job.limit = config_limit;
    job.status_bound = options.status_bound;
    job.result = join_reference(job.a, job.b, job.mask, job.limit);

    push_relation(a_queue, job.a, options, 1'b1, a_wait);
    push_relation(b_queue, job.b, options, 1'b0, options.b_delay);
    pending.push_back(job);
    $display("job %0d (%s): A %0d, B %0d, mask %h, limit %0d: expect %0d pairs, %0d tiles, %0d cuts, overflow %0d, limit %0d",
             job.number, label, job.a.size(), job.b.size(), job.mask, job.limit, job.result.pairs,
             job.result.tiles, job.result.cuts, job.result.overflow, job.result.limit_reached);
    return job;
  endfunction

  // Port checker
  bit monitor_on = 1'b0;
  bit a_started = 1'b0;
  bit a_ended = 1'b0;
  bit b_ended = 1'b0;
  bit job_begun = 1'b0;
  longint job_first_cycle = 0;
  longint tlast_cycle = 0;
  longint progress_cycle = 0;
  longint cycle_limit = 200000;
  longint span_cycles = 0;
  longint span_steps = 0;
  longint records_accepted = 0;
  bit m_waiting = 1'b0;
  logic [511:0] m_held_data = '0;
  logic [63:0] m_held_keep = '0;
  logic m_held_user = 1'b0;
  logic m_held_last = 1'b0;

  function automatic int keep_slots(logic [63:0] keep);
    case (keep)
      64'h0000_0000_0000_FFFF: return 1;
      64'h0000_0000_FFFF_FFFF: return 2;
      64'h0000_FFFF_FFFF_FFFF: return 3;
      64'hFFFF_FFFF_FFFF_FFFF: return 4;
      default: return 0;
    endcase
  endfunction

  function automatic int records_in(logic [31:0] keep, logic last);
    int count;
    if (!last)
      return 4;
    count = 0;
    while (count < 4 && keep[8 * count])
      count++;
    return count;
  endfunction

  function automatic void take_data_beat(job_t job);
    int slots;
    slots = keep_slots(m_tkeep);
    if (m_tlast)
      fail($sformatf("job %0d: m_tlast on a data beat", job.number));
    if (slots == 0) begin
      fail($sformatf("job %0d: data beat m_tkeep %h is not one to four whole slots from slot 0", job.number, m_tkeep));
      return;
    end
    for (int s = 0; s < slots; s++) begin
      logic [127:0] record;
      pair_t pair;
      record = m_tdata[128 * s +: 128];
      pair = record[95:0];
      if (record[127:96] != 32'd0)
        fail($sformatf("job %0d: joined record bits 127:96 are %h, not zero", job.number, record[127:96]));
      if (job.result.expected.exists(pair)) begin
        if (job.result.expected[pair] == 1)
          job.result.expected.delete(pair);
        else
          job.result.expected[pair] = job.result.expected[pair] - 1;
      end else begin
        fail($sformatf("job %0d: false or repeated joined record key %h, A row %h, B row %h",
                       job.number, pair[31:0], pair[63:32], pair[95:64]));
      end
    end
    job.received += slots;
  endfunction

  function automatic void take_status_beat(job_t job);
    logic [511:0] status;
    longint delay;
    status = m_tdata;
    if (!m_tlast)
      fail($sformatf("job %0d: status beat without m_tlast", job.number));
    if (m_tkeep != 64'h0000_0000_0000_FFFF)
      fail($sformatf("job %0d: status beat m_tkeep %h", job.number, m_tkeep));
    if (status[511:114] != '0)
      fail($sformatf("job %0d: status bits 511:114 are not zero", job.number));
    if (status[31:0] != job.a.size())
      fail($sformatf("job %0d: a_records %0d, expected %0d", job.number, status[31:0], job.a.size()));
    if (status[63:32] != job.b.size())
      fail($sformatf("job %0d: b_records %0d, expected %0d", job.number, status[63:32], job.b.size()));
    if (status[95:64] != job.result.pairs[31:0])
      fail($sformatf("job %0d: joined %0d, expected %0d", job.number, status[95:64], job.result.pairs));
    if (status[111:96] != job.result.tiles)
      fail($sformatf("job %0d: tiles %0d, expected %0d", job.number, status[111:96], job.result.tiles));
    if (status[112] != job.result.overflow)
      fail($sformatf("job %0d: overflow %0d, expected %0d", job.number, status[112], job.result.overflow));
    if (status[113] != job.result.limit_reached)
      fail($sformatf("job %0d: limit_reached %0d, expected %0d", job.number, status[113], job.result.limit_reached));
    if (job.result.expected.num() != 0) begin
      pair_t pair;
      void'(job.result.expected.first(pair));
      fail($sformatf("job %0d: status beat with %0d joined records missing, one is key %h, A row %h, B row %h",
                     job.number, job.result.expected.num(), pair[31:0], pair[63:32], pair[95:64]));
    end
    delay = cycle - tlast_cycle;
    if (job.status_bound != 0 && delay > job.status_bound)
      fail($sformatf("job %0d: status beat %0d cycles after the last TLAST, over the bound of %0d",
                     job.number, delay, job.status_bound));
    span_cycles += cycle - job_first_cycle;
    span_steps += job.a.size() + job.b.size();
    jobs_passed++;
    $display("job %0d done: %0d pairs, %0d cycles from first beat, status %0d cycles after the last TLAST",
             job.number, job.received, cycle - job_first_cycle, delay);
  endfunction

  always @(posedge clk_join) begin
    if (monitor_on) begin

      // check the job boundary holds
      if (a_ended && a_tready)
        fail("a_tready is high after a_tlast, before the job's status beat");
      if (b_ended && b_tready)
        fail("b_tready is high after b_tlast, before the job's status beat");
      if (!a_started && b_tready)
        fail("b_tready is high before A has accepted the job's first data beat");

      // follow stream A and B transfers
      if (a_tvalid && a_tready) begin
        progress_cycle = cycle;
        if (!job_begun) begin
          job_begun = 1'b1;
          job_first_cycle = cycle;
        end
        if (a_started || !a_tuser) begin
          a_started = 1'b1;
          records_accepted += records_in(a_tkeep, a_tlast);
          if (a_tlast) begin
            a_ended = 1'b1;
            tlast_cycle = cycle;
          end
        end
      end
      if (b_tvalid && b_tready) begin
        progress_cycle = cycle;
        if (!job_begun) begin
          job_begun = 1'b1;
          job_first_cycle = cycle;
        end
        records_accepted += records_in(b_tkeep, b_tlast);
        if (b_tlast) begin
          b_ended = 1'b1;
          tlast_cycle = cycle;
        end
      end

      // check m_* holds while it waits for m_tready
      if (m_waiting) begin
        if (!m_tvalid)
          fail("m_tvalid fell before m_tready");
        else if (m_tdata != m_held_data || m_tkeep != m_held_keep || m_tuser != m_held_user || m_tlast != m_held_last)
          fail("m_tdata, m_tkeep, m_tuser or m_tlast changed while m_tvalid waited for m_tready");
      end
      m_waiting = m_tvalid && !m_tready;
      m_held_data = m_tdata;
      m_held_keep = m_tkeep;
      m_held_user = m_tuser;
      m_held_last = m_tlast;

      // take joined records and the status beat
      if (m_tvalid && m_tready) begin
        progress_cycle = cycle;
        if (pending.size() == 0) begin
          fail("an output beat arrived with no job outstanding");
        end else if (m_tuser) begin
          if (!a_ended || !b_ended)
            fail($sformatf("job %0d: status beat before both relations ended", pending[0].number));
          take_status_beat(pending[0]);
          void'(pending.pop_front());
          a_started = 1'b0;
          a_ended = 1'b0;
          b_ended = 1'b0;
          job_begun = 1'b0;
        end else begin
          take_data_beat(pending[0]);
        end
      end

      // watch for a stall
      if (pending.size() == 0)
        progress_cycle = cycle;
      if (cycle - progress_cycle > STALL_CYCLES) begin
        fail($sformatf("no transfer for %0d cycles with %0d jobs outstanding (A queue %0d, B queue %0d beats)",
                       STALL_CYCLES, pending.size(), a_queue.size(), b_queue.size()));
        finish_run();
      end
    end
    if (cycle > cycle_limit) begin
      fail($sformatf("the run passed its limit of %0d cycles", cycle_limit));
      finish_run();
    end
  end

  // Join reset window
  // a_tready, b_tready and m_tvalid must be low in the values that the rising edges sample, from the
  // fourth edge after the assertion through the fourth edge after the release, so that no handshake
  // completes at those edges. The check reads the outputs in the edge's active region, before the
  // design's registers update, which are the values that the handshake at that edge uses.
  int reset_low_edges = 0;
  int reset_high_edges = 0;
  bit reset_quiet = 1'b0;
  int reset_busy = 0;

  always @(posedge clk_join) begin
    if (!rst_join_n) begin
      reset_low_edges++;
      reset_high_edges = 0;
      // All three ports transferring at the third edge, the last at which they may
      if (reset_low_edges == 3 && a_tvalid && a_tready && b_tvalid && b_tready && m_tvalid && m_tready)
        reset_busy++;
      if (reset_low_edges >= 4)
        reset_quiet = 1'b1;
    end else begin
      reset_low_edges = 0;
      if (reset_quiet)
        reset_high_edges++;
    end
    if (reset_quiet && (a_tready || b_tready || m_tvalid))
      fail($sformatf("a_tready %0d, b_tready %0d, m_tvalid %0d sampled at edge %0d after the join reset's %s",
                     a_tready, b_tready, m_tvalid, reset_high_edges == 0 ? reset_low_edges : reset_high_edges,
                     reset_high_edges == 0 ? "assertion" : "release"));
    if (reset_high_edges >= 4)
      reset_quiet = 1'b0;
  end

  // Fabric driver
  typedef enum int {FAB_RANDOM, FAB_ALWAYS, FAB_ISOLATED, FAB_ALTERNATE, FAB_PAIRS, FAB_IDLE} fabric_mode_t;
  fabric_mode_t fabric_mode = FAB_RANDOM;
  int fabric_step = 0;
  int fabric_reset_edges = 2;

  always @(posedge clk_fabric) begin
    fab_in_data <= random512();
    case (fabric_mode)
      FAB_ALWAYS: fab_in_valid <= 1'b1;
      FAB_ISOLATED: fab_in_valid <= fabric_step % 5 == 0;
      FAB_ALTERNATE: fab_in_valid <= fabric_step % 2 == 0;
      FAB_PAIRS: fab_in_valid <= fabric_step % 4 < 2;
      FAB_IDLE: fab_in_valid <= 1'b0;
      default: fab_in_valid <= 1'($urandom());
    endcase
    fabric_step++;
    if (fabric_reset_edges > 0) begin
      rst_fabric_n <= 1'b0;
      fabric_reset_edges--;
    end else begin
      rst_fabric_n <= 1'b1;
    end
  end

  // Fabric checker
  // The two stages are modelled edge by edge, so the output is exact in every cycle after the first reset edge.
  bit fabric_known = 1'b0;
  logic stage1_valid = 1'b0;
  logic stage2_valid = 1'b0;
  logic [511:0] stage1_data = '0;
  logic [511:0] stage2_data = '0;
  bit stage1_first = 1'b0;
  bit stage2_first = 1'b0;
  bit fabric_was_reset = 1'b0;
  int fabric_words = 0;
  int fabric_first_words = 0;
  int fabric_resets = 0;

  always @(posedge clk_fabric) begin
    if (fabric_known) begin
      if (fab_out_valid != stage2_valid)
        fail($sformatf("fab_out_valid %0d, expected %0d", fab_out_valid, stage2_valid));
      else if (stage2_valid && fab_out_data != stage2_data)
        fail($sformatf("fab_out_data %h..., expected %h...", fab_out_data[511:448], stage2_data[511:448]));
      else if (stage2_valid) begin
        fabric_words++;
        if (stage2_first)
          fabric_first_words++;
      end
    end
    if (!rst_fabric_n) begin
      stage1_valid = 1'b0;
      stage2_valid = 1'b0;
      fabric_known = 1'b1;
      fabric_was_reset = 1'b1;
      fabric_resets++;
    end else begin
      stage2_valid = stage1_valid;
      stage2_first = stage1_first;
      if (stage1_valid)
        stage2_data = stage1_data;
      stage1_valid = fab_in_valid;
      stage1_first = fabric_was_reset && fab_in_valid;
      if (fab_in_valid)
        stage1_data = fab_in_data;
      fabric_was_reset = 1'b0;
    end
  end

  // Reset sequences
  function automatic void flush_join();
    a_queue.delete();
    b_queue.delete();
    pending.delete();
    a_started = 1'b0;
    a_ended = 1'b0;
    b_ended = 1'b0;
    job_begun = 1'b0;
    m_waiting = 1'b0;
    config_mask = 32'hFFFF_FFFF;
    config_limit = 16'd0;
  endfunction

  // Assert rst_join_n after a clk_join edge and hold it through three edges
  task automatic join_reset_begin(real offset_ns = 0.2);
    @(posedge clk_join);
    #(offset_ns);
    rst_join_n = 1'b0;
    join_reset_drive = 1'b1;
    monitor_on = 1'b0;
    flush_join();
    repeat (3)
      @(posedge clk_join);
    #0.1;
  endtask

  // Release after the fourth edge, with the next queued beats offered from that edge on
  // The drivers must see join_reset_drive low at the fourth edge and not before, so the first real beat
  // is offered in the first cycle after release and can't be taken at the fourth edge.
  task automatic join_reset_end(int extra_edges = 0);
    repeat (extra_edges)
      @(posedge clk_join);
    join_reset_drive = 1'b0;
    @(posedge clk_join);
    #0.2;
    rst_join_n = 1'b1;
    monitor_on = 1'b1;
    progress_cycle = cycle;
  endtask

  task automatic power_up(int join_edges, int fabric_edges);
    fabric_reset_edges = fabric_edges - 1;
    repeat (join_edges - 1)
      @(posedge clk_join);
    #0.1;
    join_reset_drive = 1'b0;
    @(posedge clk_join);
    #0.2;
    rst_join_n = 1'b1;
    monitor_on = 1'b1;
    progress_cycle = cycle;
    $display("reset released at cycle %0d", cycle);
  endtask

  task automatic fabric_reset(int edges);
    @(posedge clk_fabric);
    fabric_reset_edges = edges;
  endtask

  task automatic wait_jobs(string what);
    while (pending.size() != 0 || a_queue.size() != 0 || b_queue.size() != 0)
      @(posedge clk_join);
    repeat (4)
      @(posedge clk_join);
    $display("%s: done at cycle %0d, %0d jobs passed", what, cycle, jobs_passed);
  endtask

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk_join);
  endtask

  // Common job shapes
  function automatic plan_t unique_plan(int steps, int key_gap = 3);
    plan_t plan;
    plan = new(32'hFFFF_FFFF, key_gap);
    plan.pad_to(steps);
    return plan;
  endfunction

  function automatic plan_t random_plan(int steps, int run_max, int duplicate_pct, logic [31:0] mask = 32'hFFFF_FFFF);
    plan_t plan;
    plan = new(mask);
    plan.random_runs(steps, run_max, duplicate_pct);
    return plan;
  endfunction

  // A plan with a cut at every boundary and 30 x 30 runs in the sub-slices listed
  function automatic plan_t cut_plan(int tiles, int big_slices[$]);
    plan_t plan;
    int slices;
    int count_a;
    int count_b;
    plan = new();
    slices = tiles * TILE_STEPS / SUB_STEPS;
    for (int q = 1; q < slices; q++) begin
      bit big_left;
      bit big_right;
      big_left = 1'b0;
      big_right = 1'b0;
      foreach (big_slices[k]) begin
        if (big_slices[k] == q - 1)
          big_left = 1'b1;
        if (big_slices[k] == q)
          big_right = 1'b1;
      end
      if (big_left)
        plan.group(30, 30);
      count_a = big_left ? 2 : $urandom_range(1, CARRY_MAX);
      count_b = big_right ? 2 : $urandom_range(1, CARRY_MAX);
      plan.pad_to(q * SUB_STEPS - count_a);
      plan.group(count_a, count_b);
    end
    plan.pad_to(slices * SUB_STEPS + 100);
    return plan;
  endfunction

  // Key compares at every bit
  // Job n probes bits (lane - n) mod 16 and that bit plus 16 in every lane, with A's head below B's
  // for n < 16 and above it from 16 on, so 32 one-tile jobs cover every bit, lane and order once.
  function automatic plan_t compare_plan(int job);
    plan_t plan;
    int lanes;
    int low_bit;
    plan = new();
    plan.key = 0;
    lanes = TILE_STEPS / SUB_STEPS;
    for (int lane = 0; lane < lanes; lane++) begin
      low_bit = (lane - job % lanes + lanes) % lanes;
      plan.pad_to(lane * SUB_STEPS + 20);
      plan.probe(low_bit, job >= lanes);
      plan.pad_to(lane * SUB_STEPS + 40);
      plan.probe(low_bit + lanes, job >= lanes);
    end
    plan.pad_to(TILE_STEPS);
    return plan;
  endfunction

  // One side's run fills a sub-slice and cuts both its boundaries, once in every lane
  // The run starts with one record in the sub-slice before and ends with 1 to 4 in the one after,
  // so one of the two boundaries is cut with no record on one side and at most four on the other.
  function automatic plan_t full_slice_plan(bit b_run);
    plan_t plan;
    int slices[$];
    int spill;
    int lanes;
    plan = new();
    lanes = TILE_STEPS / SUB_STEPS;
    for (int s = 1; s < lanes; s += 2)
      slices.push_back(s);
    for (int s = lanes + 2; s < 2 * lanes; s += 2)
      slices.push_back(s);
    slices.push_back(2 * lanes);
    foreach (slices[n]) begin
      spill = n % CARRY_MAX + 1;
      plan.pad_to(slices[n] * SUB_STEPS - 1);
      if (b_run)
        plan.group(1, SUB_STEPS + spill);
      else
        plan.group(SUB_STEPS + 1, spill);
    end
    plan.pad_to((2 * lanes + 2) * SUB_STEPS + 50);
    return plan;
  endfunction

  // Workload
  // Identical unique key sets at full rate, with jobs queued while the 20,000-cycle window lasts.
  function automatic plan_t workload_plan(int tiles);
    plan_t plan;
    plan = new(32'hFFFF_FFFF, 65536);
    plan.key = 0;
    repeat (tiles * TILE_STEPS / 2)
      plan.group(1, 1);
    return plan;
  endfunction

  task automatic test_workload();
    options_t options;
    longint start;
    int tiles;
    real figure;
    cycle_limit = 120000;
    fabric_mode = FAB_ALWAYS;
    power_up(8, 3);
    options = plain_options();
    options.empty_last = 1'b0;
    void'(send_job("workload", workload_plan(88), options));
    start = cycle;
    while (cycle - start < WORKLOAD_CYCLES) begin
      if (a_queue.size() < 256) begin
        real rate;
        rate = real'(cycle - start) * TILE_STEPS / (records_accepted + 1);
        tiles = int'((WORKLOAD_CYCLES - (cycle - start)) / rate) + 1;
        tiles = tiles < 4 ? 4 : tiles > 88 ? 88 : tiles;
        void'(send_job("workload", workload_plan(tiles), options));
      end
      @(posedge clk_join);
    end
    $display("workload: %0d cycles of traffic, fabric words %0d", cycle - start, fabric_words);
    wait_jobs("workload");
    figure = real'(span_cycles) * TILE_STEPS / real'(span_steps);
    $display("FIGURE steps1024_cycles %0.1f", figure);
    if (figure > STEPS1024_LIMIT)
      fail($sformatf("%0.1f cycles per 1,024 merge steps, over the limit of %0d", figure, STEPS1024_LIMIT));
  endtask

  // Duplicate runs and replay
  task automatic test_duplicates();
    plan_t plan;
    options_t options;
    power_up(8, 3);
    options = plain_options();

    // runs inside sub-slices
    plan = new();
    for (int n = 0; n < 60; n++) begin
      plan.pad_to(plan.steps + $urandom_range(0, 40));
      plan.group_inside($urandom_range(1, 20), $urandom_range(1, 20));
    end
    plan.group_inside(1, 30);
    plan.group_inside(30, 1);
    plan.group_inside(32, 32);
    plan.pad_to(plan.steps + 50);
    void'(send_job("runs inside sub-slices", plan, options));

    // many-to-many everywhere
    void'(send_job("many-to-many", random_plan(3000, 8, 60), options));

    // every key three times per side
    plan = new();
    while (plan.steps < 1500)
      plan.group_inside(3, 3);
    void'(send_job("3 x 3 runs", plan, options));

    // one-sided runs
    plan = new();
    while (plan.steps < 1500) begin
      plan.group_inside(1, $urandom_range(2, 12));
      plan.group_inside($urandom_range(2, 12), 1);
      plan.group_inside($urandom_range(2, 12), 0);
      plan.group_inside(0, $urandom_range(2, 12));
    end
    void'(send_job("one-sided runs", plan, options));

    // keys that differ first at each bit, in every lane
    for (int n = 0; n < 32; n++)
      void'(send_job($sformatf("key compare %0d", n), compare_plan(n), options));
    wait_jobs("duplicates");
  endtask

  // Cut boundaries and carries
  task automatic test_carries();
    plan_t plan;
    options_t options;
    int big[$];
    power_up(8, 3);
    options = plain_options();

    // R1: 30 x 30 runs hold lanes 1 and 9 while lane 0 runs ahead, every boundary cut
    big = '{16 + 1, 3 * 16 + 9, 4 * 16 + 1};
    void'(send_job("R1 lane drift", cut_plan(6, big), options));
    wait_jobs("R1 lane drift");

    // cuts at tile edges with the tag wrapping
    void'(send_job("every boundary cut", cut_plan(5, '{}), options));

    // runs straddling a sub-slice edge on one side
    plan = new();
    for (int q = 1; q < 40; q++) begin
      if (q % 2 == 1) begin
        plan.pad_to(q * SUB_STEPS - 3);
        plan.group(6, $urandom_range(1, 4));
      end else begin
        plan.pad_to(q * SUB_STEPS - 5);
        plan.group(2, 6);
      end
    end
    plan.pad_to(plan.steps + 37);
    void'(send_job("runs across an edge", plan, options));

    // dense small runs anywhere
    void'(send_job("dense small runs", random_plan(4000, 4, 70), options));

    // a sub-slice of B records alone, then of A records alone, in every lane
    void'(send_job("B run over a sub-slice", full_slice_plan(1'b1), options));
    void'(send_job("A run over a sub-slice", full_slice_plan(1'b0), options));
    wait_jobs("carries");
  endtask

  // Overflow at boundaries
  task automatic test_overflow();
    plan_t plan;
    options_t options;
    job_t job;
    int sizes_a[$];
    int sizes_b[$];
    power_up(8, 3);
    options = plain_options();

    // runs of five and more at boundaries
    sizes_a = '{5, 1, 5, 8, 4, 4, 3, 7};
    sizes_b = '{1, 5, 5, 3, 4, 5, 9, 2};
    plan = new();
    foreach (sizes_a[n]) begin
      plan.pad_to((2 * n + 1) * SUB_STEPS - sizes_a[n]);
      plan.group(sizes_a[n], sizes_b[n]);
    end

    // runs longer than a sub-slice on either side
    plan.pad_to(20 * SUB_STEPS - 1);
    plan.group(1, SUB_STEPS + 5);
    plan.pad_to(24 * SUB_STEPS - 10);
    plan.group(SUB_STEPS + 20, 2);
    plan.pad_to(30 * SUB_STEPS - 40);
    plan.group(100, 100);
    plan.pad_to(40 * SUB_STEPS + 21);
    void'(send_job("overflow runs", plan, options));

    // the flag clears for the next job
    void'(send_job("no overflow", cut_plan(2, '{}), options));

    // overflow only at a tile edge
    plan = new();
    plan.pad_to(TILE_STEPS - 5);
    plan.group(5, 1);
    plan.pad_to(TILE_STEPS + 300);
    void'(send_job("overflow at a tile edge", plan, options));

    // over four A records at boundaries 1 to 16, then over four B records at 17 to 32, with the
    // other side's run of one to four, so every lane holds each side's run of over four
    plan = new();
    for (int n = 0; n < 32; n++) begin
      int count_a;
      int count_b;
      count_a = n < 16 ? CARRY_MAX + 1 + n % 4 : 1 + n % CARRY_MAX;
      count_b = n < 16 ? 1 + n % CARRY_MAX : CARRY_MAX + 1 + n % 5;
      plan.pad_to((n + 1) * SUB_STEPS - count_a);
      plan.group(count_a, count_b);
    end
    plan.pad_to(33 * SUB_STEPS + 30);
    void'(send_job("overflow in every lane", plan, options));

    // one tile under a limit of 1: sub-slice 14 ends with five A records of a key that fills
    // sub-slice 15 with A records, and the first B record past the limit has that key, so the
    // only overflow is that of boundary 15, whose cross pairs are five A records times no B
    plan = new();
    plan.pad_to(15 * SUB_STEPS - (CARRY_MAX + 1));
    plan.group(CARRY_MAX + 1 + SUB_STEPS, 1);
    plan.pad_to(TILE_STEPS + 40);
    job = send_job("limit 1, A run to the limit", plan, config_options(32'hFFFF_FFFF, 16'd1));
    if (job.result.cuts != 1 || !job.result.overflow || !job.result.limit_reached)
      fail($sformatf("job %0d: the plan does not hold the one overflowing cut at boundary 15",
                     job.number));
    wait_jobs("overflow");
  endtask

  // Configuration and status
  task automatic test_config();
    plan_t plan;
    options_t options;
    power_up(8, 3);

    // back-to-back jobs with different masks and tile limits
    void'(send_job("mask FFFFFF00", random_plan(2500, 6, 40, 32'hFFFF_FF00), config_options(32'hFFFF_FF00, 16'd0)));
    void'(send_job("mask kept", random_plan(1200, 6, 40, 32'hFFFF_FF00), plain_options()));
    plan = new(32'hFFFF_0000, 2);
    plan.random_runs(2 * TILE_STEPS - 60, 3, 30);
    plan.pad_to(2 * TILE_STEPS - 2);
    plan.group(2, 2);
    plan.random_runs(5 * TILE_STEPS + 77, 3, 30);
    void'(send_job("limit 2 of 6 tiles", plan, config_options(32'hFFFF_0000, 16'd2)));

    // R2: short A and long B, then a new mask right after a_tlast
    plan = new(32'hFFFF_FFFF, 1);
    for (int n = 0; n < 2000; n++)
      plan.group(n % 250 == 0 ? 1 : 0, 1);
    void'(send_job("short A, long B", plan, config_options(32'hFFFF_FFFF, 16'd0)));
    void'(send_job("mask FFFF0000 after", random_plan(1500, 4, 40, 32'hFFFF_0000), config_options(32'hFFFF_0000, 16'd0)));
    wait_jobs("R2");

    // B offered well ahead of A
    options = config_options(32'hFFFF_FFF0, 16'd0);
    options.a_delay = 60;
    void'(send_job("B ahead of A", random_plan(900, 5, 40, 32'hFFFF_FFF0), options));
    wait_jobs("B ahead");

    // several configuration beats with TLAST and TKEEP set, the last one wins
    options = config_options(32'hFFFF_FFFF, 16'd0);
    options.config_beats = 3;
    void'(send_job("three configuration beats", random_plan(1100, 5, 40), options));

    // a_tuser on data beats after the first is ignored
    options = plain_options();
    options.user_noise = 1'b1;
    void'(send_job("a_tuser after data", random_plan(700, 5, 40), options));

    // limit met exactly, then passed by one record
    void'(send_job("limit 2, exactly 2 tiles", random_plan(2 * TILE_STEPS, 4, 40), config_options(32'hFFFF_FFFF, 16'd2)));
    plan = unique_plan(TILE_STEPS + 1);
    void'(send_job("limit 1, one step over", plan, config_options(32'hFFFF_FFFF, 16'd1)));

    // configuration alone with an empty A
    plan = new();
    repeat (40)
      plan.group(0, 1);
    void'(send_job("empty A after configuration", plan, config_options(32'hFFFF_FFFF, 16'd0)));
    wait_jobs("configuration");
  endtask

  // Back-pressure on every stream
  task automatic test_backpressure();
    options_t options;
    power_up(8, 3);
    for (int n = 0; n < 8; n++) begin
      a_gap = $urandom_range(10, 60);
      b_gap = $urandom_range(10, 60);
      m_ready_pct = $urandom_range(30, 80);
      options = config_options($urandom_range(2) == 0 ? 32'hFFFF_FF00 : 32'hFFFF_FFFF, 16'($urandom_range(3) == 0 ? 2 : 0));
      options.send_config = $urandom_range(1) == 1;
      options.keep_noise = 1'b1;
      void'(send_job($sformatf("gaps %0d/%0d, ready %0d%%", a_gap, b_gap, m_ready_pct),
                     random_plan($urandom_range(200, 3000), 6, 40), options));
      wait_jobs("back-pressure job");
    end
    options = plain_options();
    options.keep_noise = 1'b1;
    m_ready_pct = 25;
    a_gap = 0;
    b_gap = 0;
    void'(send_job("output-bound at 25% ready", random_plan(1500, 10, 60), options));
    wait_jobs("back-pressure");
  endtask

  // Short and empty relations
  task automatic test_short();
    plan_t plan;
    options_t options;
    int pair_counts[$];
    power_up(8, 3);
    options = plain_options();
    options.status_bound = SHORT_STATUS_BOUND;

    // R3: eight records each
    plan = new();
    repeat (8) begin
      if ($urandom_range(1) == 1) begin
        plan.group(1, 1);
      end else begin
        plan.group(1, 0);
        plan.group(0, 1);
      end
    end
    void'(send_job("8 + 8", plan, options));

    // R4: one, two, three and five pairs
    pair_counts = '{1, 2, 3, 5};
    foreach (pair_counts[n]) begin
      plan = new();
      plan.group(1, 0);
      repeat (pair_counts[n])
        plan.group(1, 1);
      plan.group(1, 0);
      plan.group(0, 2);
      void'(send_job($sformatf("%0d pairs", pair_counts[n]), plan, options));
    end

    // empty relations
    plan = new();
    repeat (20)
      plan.group(0, 1);
    void'(send_job("A empty", plan, options));
    plan = new();
    repeat (20)
      plan.group(1, 0);
    void'(send_job("B empty", plan, options));
    plan = new();
    void'(send_job("both empty", plan, options));
    void'(send_job("both empty again", plan, options));
    void'(send_job("after empty", random_plan(40, 3, 50), options));

    // R3: 1,024n + 200 steps, and 1,000 + 1,000
    options.status_bound = 0;
    void'(send_job("1024 + 200", random_plan(TILE_STEPS + 200, 3, 30), options));
    void'(send_job("2048 + 200", unique_plan(2 * TILE_STEPS + 200), options));
    plan = new();
    repeat (1000)
      plan.group(1, 1);
    void'(send_job("1000 + 1000", plan, options));
    void'(send_job("after 1000 + 1000", random_plan(300, 3, 30), options));
    wait_jobs("short");

    // R5: a 10 x 10 run in job 1's last lane, job 2 queued behind it
    plan = new();
    plan.pad_to(TILE_STEPS + 2 * SUB_STEPS);
    plan.group(10, 10);
    plan.pad_to(TILE_STEPS + 2 * SUB_STEPS + 22);
    void'(send_job("R5 job 1", plan, options));
    plan = new();
    plan.group_inside(12, 12);
    plan.pad_to(SUB_STEPS - 5);
    plan.group(5, 2);
    plan.pad_to(700);
    void'(send_job("R5 job 2", plan, options));
    void'(send_job("R5 job 3", random_plan(90, 6, 50), options));
    wait_jobs("R5");
  endtask

  // Join reset alone
  task automatic test_join_reset();
    plan_t plan;
    options_t options;
    int busy_before;
    int full_rate_resets;
    power_up(8, 3);
    fabric_mode = FAB_ALWAYS;
    m_ready_pct = 70;

    // R6: reset a long job in mid-traffic with a new mask in force
    void'(send_job("to be reset", random_plan(6000, 5, 40, 32'hFFFF_0000), config_options(32'hFFFF_0000, 16'd0)));
    wait_cycles(700);
    $display("join reset in mid-traffic at cycle %0d", cycle);
    join_reset_begin(0.2);
    plan = new(32'hFFFF_FFFF, 1);
    plan.random_runs(3000, 4, 40);
    void'(send_job("after reset, reset mask", plan, plain_options()));
    join_reset_end();
    wait_jobs("after mid-traffic reset");

    // R6: reset a short job while most lanes are idle
    plan = new();
    plan.pad_to(2 * SUB_STEPS);
    plan.group(20, 20);
    plan.pad_to(300);
    void'(send_job("short job to be reset", plan, plain_options()));
    while (!(a_ended && b_ended))
      @(posedge clk_join);
    wait_cycles(30);
    $display("join reset with idle lanes at cycle %0d", cycle);
    join_reset_begin(0.6);
    void'(send_job("after idle-lane reset", random_plan(4000, 6, 40), plain_options()));
    join_reset_end();
    wait_jobs("after idle-lane reset");

    // Resets with both streams and M transferring at the same edge, cut at the next edge, so that
    // the fourth edge finds all three ports busy unless their outputs fall by then. Whether all
    // three still transfer at the third edge depends on the traffic, so resets are repeated, each
    // on a new job, until four have done so or 64 were made.
    m_ready_pct = 100;
    busy_before = reset_busy;
    full_rate_resets = 0;
    while (full_rate_resets < 64 && reset_busy - busy_before < 4) begin
      int waited;
      void'(send_job("full rate to be reset", random_plan(6000, 5, 40), plain_options()));
      waited = 0;
      do begin
        @(posedge clk_join);
        waited++;
        if (waited > 20000) begin
          fail("no edge with A, B and M all transferring before a full-rate join reset");
          break;
        end
      end while (!(a_tvalid && a_tready && b_tvalid && b_tready && m_tvalid && m_tready));
      join_reset_begin(0.2);
      join_reset_end();
      full_rate_resets++;
    end
    $display("full-rate join resets: %0d of %0d with A, B and M transferring at the third edge",
             reset_busy - busy_before, full_rate_resets);
    if (reset_busy - busy_before == 0)
      fail("no full-rate join reset had A, B and M transferring at the third edge");

    // reset with the output stalled
    m_ready_pct = 0;
    void'(send_job("output stalled", random_plan(1500, 8, 60), plain_options()));
    wait_cycles(600);
    $display("join reset with m_tready low at cycle %0d", cycle);
    join_reset_begin(0.4);
    m_ready_pct = 70;
    void'(send_job("after stalled reset", random_plan(1000, 6, 40), config_options(32'hFFFF_FFF0, 16'd1)));
    join_reset_end();
    wait_jobs("join reset");
  endtask

  // Fabric reset alone and fabric patterns
  task automatic test_fabric();
    fabric_mode_t modes[$];
    power_up(8, 3);
    m_ready_pct = 60;
    void'(send_job("beside the fabric", random_plan(6000, 6, 40), plain_options()));

    // R7: one-cycle resets with valid in every cycle
    fabric_mode = FAB_ALWAYS;
    for (int n = 0; n < 15; n++) begin
      repeat ($urandom_range(12, 24))
        @(posedge clk_fabric);
      fabric_reset(1);
    end

    // R8: isolated, alternating and paired valids, with resets on both phases
    modes = '{FAB_ISOLATED, FAB_ALTERNATE, FAB_PAIRS, FAB_RANDOM};
    foreach (modes[m]) begin
      fabric_mode = modes[m];
      for (int n = 0; n < 8; n++) begin
        repeat ($urandom_range(20, 31))
          @(posedge clk_fabric);
        fabric_reset(1);
      end
    end

    // back-to-back and two-cycle resets
    fabric_mode = FAB_ALWAYS;
    fabric_reset(1);
    @(posedge clk_fabric);
    fabric_reset(1);
    repeat (10)
      @(posedge clk_fabric);
    fabric_reset(2);
    repeat (10)
      @(posedge clk_fabric);
    fabric_mode = FAB_IDLE;
    repeat (10)
      @(posedge clk_fabric);
    $display("fabric: %0d resets, %0d words passed, %0d of them first after a release", fabric_resets, fabric_words,
             fabric_first_words);
    if (fabric_first_words < 15)
      fail($sformatf("only %0d words followed a fabric reset release", fabric_first_words));
    wait_jobs("fabric");
  endtask

  // Both resets together
  task automatic test_both_resets();
    real offsets[$];
    power_up(4, 1);
    m_ready_pct = 80;
    void'(send_job("after power-up", random_plan(1500, 5, 40), plain_options()));
    wait_jobs("after power-up");
    offsets = '{0.1, 0.45, 0.8};
    foreach (offsets[n]) begin
      void'(send_job("to be reset", random_plan(5000, 5, 40), config_options(32'hFFFF_FF00, 16'd1)));
      wait_cycles($urandom_range(200, 900));
      $display("both resets at cycle %0d", cycle);
      fabric_reset(1);
      join_reset_begin(offsets[n]);
      void'(send_job("after both resets", random_plan(1200, 5, 40), plain_options()));
      join_reset_end();
      wait_jobs("after both resets");
    end
  endtask

  // Directed cases from the reference model
  logic [63:0] case_words [CASE_WORDS];

  task automatic test_cases();
    string path;
    int file;
    int jobs;
    int at;
    if (!$value$plusargs("cases=%s", path))
      path = "tests/cases/cases.hex";
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("%s not found: the directed cases come from the reference model", path));
      return;
    end
    $fclose(file);
    $readmemh(path, case_words);
    power_up(8, 3);
    m_ready_pct = 80;
    jobs = int'(case_words[0]);
    at = 1;
    $display("cases: %0d jobs from %s", jobs, path);
    for (int n = 0; n < jobs; n++) begin
      plan_t plan;
      options_t options;
      job_t job;
      result_t file_result;
      logic [63:0] setting;
      logic [63:0] expected;
      int count_a;
      int count_b;
      setting = case_words[at];
      count_a = int'(case_words[at + 1][31:0]);
      count_b = int'(case_words[at + 1][63:32]);
      at += 2;
      if (at + count_a + count_b + 1 >= CASE_WORDS) begin
        fail($sformatf("case %0d runs past the end of the word array", n));
        return;
      end
      plan = new();
      for (int r = 0; r < count_a; r++)
        plan.a.push_back(case_words[at + r]);
      at += count_a;
      for (int r = 0; r < count_b; r++)
        plan.b.push_back(case_words[at + r]);
      at += count_b;
      expected = case_words[at];
      at++;

      // read the model's joined records
      file_result = new();
      file_result.tiles = expected[47:32];
      file_result.overflow = expected[48];
      file_result.limit_reached = expected[49];
      if (at + 2 * int'(expected[31:0]) >= CASE_WORDS) begin
        fail($sformatf("case %0d runs past the end of the word array", n));
        return;
      end
      for (int p = 0; p < int'(expected[31:0]); p++) begin
        record_t a_record;
        record_t b_record;
        a_record = {case_words[at][63:32], 32'd0};
        b_record = {case_words[at + 1][31:0], 32'd0};
        file_result.add(a_record, b_record, case_words[at][31:0]);
        at += 2;
      end

      // configuration in force
      if (setting[48]) begin
        options = config_options(setting[31:0], setting[47:32]);
      end else begin
        options = plain_options();
        if (setting[31:0] != config_mask || setting[47:32] != config_limit)
          fail($sformatf("case %0d: configuration word %h differs from the configuration in force %h %h",
                         n, setting, config_limit, config_mask));
      end
      job = send_job($sformatf("case %0d", n), plan, options);

      // compare the two reference models
      if (file_result.pairs != job.result.pairs || file_result.tiles != job.result.tiles ||
          file_result.overflow != job.result.overflow || file_result.limit_reached != job.result.limit_reached)
        fail($sformatf("case %0d: the model expects %0d pairs, %0d tiles, overflow %0d, limit %0d; the bench %0d, %0d, %0d, %0d",
                       n, file_result.pairs, file_result.tiles, file_result.overflow, file_result.limit_reached,
                       job.result.pairs, job.result.tiles, job.result.overflow, job.result.limit_reached));
      foreach (file_result.expected[pair]) begin
        if (!job.result.expected.exists(pair) || job.result.expected[pair] != file_result.expected[pair])
          fail($sformatf("case %0d: the model and the bench differ on key %h, A row %h, B row %h",
                         n, pair[31:0], pair[63:32], pair[95:64]));
      end
      if (errors != 0)
        return;
      wait_jobs($sformatf("case %0d", n));
    end
  endtask

  // Run selection
  initial begin
    string test;
    int seed;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("test %s, seed %0d", test, seed);
    case (test)
      "workload": test_workload();
      "duplicates": test_duplicates();
      "carries": test_carries();
      "overflow": test_overflow();
      "config": test_config();
      "backpressure": test_backpressure();
      "short": test_short();
      "join_reset": test_join_reset();
      "fabric": test_fabric();
      "both_resets": test_both_resets();
      "cases": test_cases();
      default: fail($sformatf("unknown test %s", test));
    endcase
    $display("%0d jobs passed in %0d cycles", jobs_passed, cycle);
    finish_run();
  end

endmodule
