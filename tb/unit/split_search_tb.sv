// Split search unit testbench

`timescale 1ns / 1ps

module split_search_tb;

  import mj_pkg::*;

  localparam int MAXN = 12000;
  localparam int WIN = WIN_RECS;
  localparam int MAX_JOB_TILES = 64;

  // key patterns
  localparam int KEYS_UNIQUE = 0;
  localparam int KEYS_DUPS = 1;
  localparam int KEYS_A_FIRST = 2;
  localparam int KEYS_B_FIRST = 3;
  localparam int KEYS_RUNS = 4;
  localparam int KEYS_ONE = 5;
  localparam int KEYS_HIGH = 6;
  localparam int KEYS_LONG_A = 7;
  localparam int KEYS_LONG_B = 8;
  localparam int KEYS_B_LEAD = 9;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic job_release = 1'b0;
  logic [31:0] a_written = '0;
  logic a_ended = 1'b0;
  logic [31:0] b_written = '0;
  logic b_ended = 1'b0;
  logic [15:0] tile_limit = '0;
  logic probe_valid;
  logic [10:0] probe_a_addr;
  logic [10:0] probe_b_addr;
  logic [63:0] probe_a_rec = 'x;
  logic [63:0] probe_b_rec = 'x;
  logic [31:0] start_i;
  logic [31:0] start_j;
  logic tile_valid;
  logic tile_ready = 1'b0;
  logic [17*32-1:0] tile_i;
  logic [17*32-1:0] tile_j;
  logic [16:0] tile_cut;
  logic [15:0] tile_num;
  logic search_done;
  logic [15:0] job_tiles;
  logic limit_reached;

  always #0.5 clk = ~clk;

  split_search dut (
    .clk(clk),
    .rst(rst),
    .scan_enable(1'b0),
    .job_release(job_release),
    .a_written(a_written),
    .a_ended(a_ended),
    .b_written(b_written),
    .b_ended(b_ended),
    .tile_limit(tile_limit),
    .probe_valid(probe_valid),
    .probe_a_addr(probe_a_addr),
    .probe_b_addr(probe_b_addr),
    .probe_a_rec(probe_a_rec),
    .probe_b_rec(probe_b_rec),
    .start_i(start_i),
    .start_j(start_j),
    .tile_valid(tile_valid),
    .tile_ready(tile_ready),
    .tile_i(tile_i),
    .tile_j(tile_j),
    .tile_cut(tile_cut),
    .tile_num(tile_num),
    .search_done(search_done),
    .job_tiles(job_tiles),
    .limit_reached(limit_reached)
  );

  // Job data and reference co-ranks
  logic [63:0] rel_a [0:MAXN-1];
  logic [63:0] rel_b [0:MAXN-1];
  int ref_i [0:2*MAXN];
  int ref_j [0:2*MAXN];
  int na = 0;
  int nb = 0;
  int limit = 0;
  int expect_tiles = 0;
  bit expect_limit = 1'b0;

  int errors = 0;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string msg);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at cycle %0d: %s", cycle, msg);
    end
  endtask

  function automatic logic [31:0] key_of_a(input int r);
    return rel_a[r][31:0];
  endfunction

  function automatic logic [31:0] key_of_b(input int r);
    return rel_b[r][31:0];
  endfunction

  function automatic bit cut_ref(input int i, input int j);
    if (i == 0 || j >= nb) begin
      return 1'b0;
    end
    return key_of_a(i - 1) == key_of_b(j);
  endfunction

  task automatic build_reference();
    int i;
    int j;
    int total;
    i = 0;
    j = 0;
    for (int p = 0; p <= na + nb; p++) begin
      ref_i[p] = i;
      ref_j[p] = j;
      if (i < na && (j >= nb || key_of_a(i) <= key_of_b(j))) begin
        i++;
      end else begin
        j++;
      end
    end
    total = (na + nb + TILE_STEPS - 1) / TILE_STEPS;
    expect_tiles = total;
    expect_limit = 1'b0;
    if (limit != 0 && total > limit) begin
      expect_tiles = limit;
      expect_limit = 1'b1;
    end
  endtask

  function automatic logic [31:0] next_key(input logic [31:0] key, input int dup_pct,
                                           input int step);
    if ($urandom_range(99) < dup_pct) begin
      return key;
    end
    return key + 32'($urandom_range(step - 1)) + 32'd1;
  endfunction

  task automatic make_keys(input int mode);
    logic [31:0] ka;
    logic [31:0] kb;
    ka = '0;
    kb = '0;
    if (mode == KEYS_HIGH) begin
      ka = 32'h7000_0000;
      kb = 32'h7000_0000;
    end
    for (int r = 0; r < na; r++) begin
      case (mode)
        KEYS_UNIQUE: ka = 32'(3 * r + 7);
        KEYS_DUPS: ka = next_key(ka, 70, 3);
        KEYS_A_FIRST: ka = 32'(r / 3);
        KEYS_B_FIRST: ka = (r < 4) ? 32'(r) : 32'hC000_0000 + 32'(r / 2);
        KEYS_RUNS: ka = 32'(r / 7);
        KEYS_ONE: ka = 32'd5;
        KEYS_LONG_A: ka = 32'(10 * (r / 150));
        KEYS_LONG_B: ka = 32'(10 * r);
        KEYS_B_LEAD: ka = 32'hC000_0000 + 32'(r / 2);
        default: ka = next_key(ka, 20, 1000000);
      endcase
      rel_a[r] = {$urandom(), ka};
    end
    for (int r = 0; r < nb; r++) begin
      case (mode)
        KEYS_UNIQUE: kb = 32'(3 * r + 7);
        KEYS_DUPS: kb = next_key(kb, 70, 3);
        KEYS_A_FIRST: kb = (r < 3) ? 32'd0 : 32'hC000_0000 + 32'(r / 2);
        KEYS_B_FIRST: kb = 32'd5 + 32'(r / 3);
        KEYS_RUNS: kb = 32'(r / 7);
        KEYS_ONE: kb = 32'd5;
        KEYS_LONG_A: kb = 32'(10 * r);
        KEYS_LONG_B: kb = 32'(10 * (r / 150));
        KEYS_B_LEAD: kb = 32'(r / 3);
        default: kb = next_key(kb, 20, 1000000);
      endcase
      rel_b[r] = {$urandom(), kb};
    end
  endtask

  // Window model
  //
  // Each side is a ring of WIN records with the absolute index stored beside every slot. A
  // beat of up to four records is written with a chance of rate percent a cycle (a negative rate
  // -n writes one beat every n cycles), and only while the slot it overwrites is older than the
  // record before free.
  logic [63:0] ring_a [0:WIN-1];
  logic [63:0] ring_b [0:WIN-1];
  int tag_a [0:WIN-1];
  int tag_b [0:WIN-1];
  bit job_active = 1'b0;
  int rate_a = 100;
  int rate_b = 100;
  int written_a = 0;
  int written_b = 0;
  int free_a = 0;
  int free_b = 0;
  logic [63:0] data_a1 = 'x;
  logic [63:0] data_b1 = 'x;
  int probes = 0;
  int handed = 0;

  task automatic clear_window();
    for (int n = 0; n < WIN; n++) begin
      tag_a[n] = -1;
      tag_b[n] = -1;
      ring_a[n] = 'x;
      ring_b[n] = 'x;
    end
    written_a = 0;
    written_b = 0;
  endtask

  function automatic bit beat_due(input int rate);
    if (rate < 0) begin
      return (cycle % (-rate)) == 0;
    end
    return $urandom_range(99) < rate;
  endfunction

  function automatic int wrap_up(input int base, input int addr);
    return base + (((addr - base) % WIN) + WIN) % WIN;
  endfunction

  always @(posedge clk) begin
    int ia;
    int jb;
    int r;
    int count;
    logic [63:0] value_a;
    logic [63:0] value_b;

    // Serve the probe of the last cycle
    value_a = 'x;
    value_b = 'x;
    if (rst) begin
      value_a = 'x;
    end else if (probe_valid === 1'b1) begin
      probes++;
      ia = ref_i[TILE_STEPS * handed];
      jb = ref_j[TILE_STEPS * handed];
      r = wrap_up(ia - 1, int'(probe_a_addr));
      if (r < 0 || r >= na || r >= written_a || r > ia + TILE_STEPS - 1 ||
          tag_a[probe_a_addr] != r) begin
        fail($sformatf("probe of A record %0d (address %0d, written %0d, NA %0d)", r, probe_a_addr,
                       written_a, na));
      end else begin
        value_a = ring_a[probe_a_addr];
      end
      r = wrap_up(jb, int'(probe_b_addr));
      if (r >= nb || r >= written_b || r > jb + TILE_STEPS || tag_b[probe_b_addr] != r) begin
        fail($sformatf("probe of B record %0d (address %0d, written %0d, NB %0d)", r, probe_b_addr,
                       written_b, nb));
      end else begin
        value_b = ring_b[probe_b_addr];
      end
    end else if (probe_valid !== 1'b0) begin
      fail("probe_valid unknown");
    end
    data_a1 <= value_a;
    data_b1 <= value_b;
    probe_a_rec <= data_a1;
    probe_b_rec <= data_b1;

    // Write one beat a side
    if (job_active) begin
      if (written_a < na && beat_due(rate_a) && written_a + 4 <= free_a + WIN - 1) begin
        count = (na - written_a < 4) ? na - written_a : 4;
        for (int n = 0; n < count; n++) begin
          ring_a[(written_a + n) % WIN] = rel_a[written_a + n];
          tag_a[(written_a + n) % WIN] = written_a + n;
        end
        written_a = written_a + count;
      end
      if (written_b < nb && beat_due(rate_b) && written_b + 4 <= free_b + WIN - 1) begin
        count = (nb - written_b < 4) ? nb - written_b : 4;
        for (int n = 0; n < count; n++) begin
          ring_b[(written_b + n) % WIN] = rel_b[written_b + n];
          tag_b[(written_b + n) % WIN] = written_b + n;
        end
        written_b = written_b + count;
      end
    end
    a_written <= 32'(written_a);
    b_written <= 32'(written_b);
    a_ended <= job_active && (written_a == na);
    b_ended <= job_active && (written_b == nb);
  end

  // Distributor model: holds up to two tiles, each for hold cycles after it is taken
  int hold = 0;
  int stall_pct = 0;
  int held = 0;
  longint held_until [0:1];
  int held_i [0:1];
  int held_j [0:1];
  longint handover_at [0:MAX_JOB_TILES-1];
  longint job_start_at = 0;

  task automatic check_tile(input int t);
    int p0;
    int steps;
    int p;
    bit cut;
    p0 = TILE_STEPS * t;
    steps = na + nb - p0;
    if (steps > TILE_STEPS) begin
      steps = TILE_STEPS;
    end
    if (t >= expect_tiles) begin
      fail($sformatf("unexpected tile %0d (expected %0d tiles)", t, expect_tiles));
      return;
    end
    if (tile_num !== 16'(t)) begin
      fail($sformatf("tile_num %0d, expected %0d", tile_num, t));
    end
    if (start_i !== 32'(ref_i[p0]) || start_j !== 32'(ref_j[p0])) begin
      fail($sformatf("tile %0d start (%0d, %0d), expected (%0d, %0d)", t, start_i, start_j,
                     ref_i[p0], ref_j[p0]));
    end
    for (int k = 0; k <= GLANES; k++) begin
      p = p0 + ((SUB_STEPS * k < steps) ? SUB_STEPS * k : steps);
      if (tile_i[32*k +: 32] !== 32'(ref_i[p]) || tile_j[32*k +: 32] !== 32'(ref_j[p])) begin
        fail($sformatf("tile %0d boundary %0d at (%0d, %0d), expected (%0d, %0d)", t, k,
                       tile_i[32*k +: 32], tile_j[32*k +: 32], ref_i[p], ref_j[p]));
      end
      cut = cut_ref(ref_i[p], ref_j[p]);
      if (k == 0 && t == 0) begin
        cut = 1'b0;
      end
      if (k == GLANES && limit != 0 && t == limit - 1) begin
        cut = 1'b0;
      end
      if (tile_cut[k] !== cut) begin
        fail($sformatf("tile %0d boundary %0d cut %b, expected %b", t, k, tile_cut[k], cut));
      end
    end
  endtask

  always @(posedge clk) begin
    if (job_active && tile_valid === 1'b1 && tile_ready === 1'b1) begin
      check_tile(handed);
      if (handed < MAX_JOB_TILES) begin
        handover_at[handed] = cycle;
      end
      held_until[held] = cycle + hold;
      held_i[held] = int'(start_i);
      held_j[held] = int'(start_j);
      held++;
      handed++;
    end
    if (held > 0 && cycle >= held_until[0]) begin
      held_until[0] = held_until[1];
      held_i[0] = held_i[1];
      held_j[0] = held_j[1];
      held--;
    end
    free_a = (held > 0) ? held_i[0] : int'(start_i);
    free_b = (held > 0) ? held_j[0] : int'(start_j);
    tile_ready <= (held < 2) && ($urandom_range(99) >= stall_pct);
  end

  // Run one job and check its tiles, counts and end state
  task automatic run_job(input string name, input int len_a, input int len_b, input int mode,
                         input int tiles_max, input int pct_a, input int pct_b, input int pct_stall,
                         input int hold_cycles, output real period);
    longint deadline;
    longint total;
    int gaps;
    int worst;
    int errors_before;
    errors_before = errors;
    na = len_a;
    nb = len_b;
    limit = tiles_max;
    make_keys(mode);
    build_reference();
    rate_a = pct_a;
    rate_b = pct_b;
    stall_pct = pct_stall;
    hold = hold_cycles;
    handed = 0;
    probes = 0;
    tile_limit <= 16'(tiles_max);
    @(posedge clk);
    job_active = 1'b1;
    job_start_at = cycle;
    deadline = cycle + 2000 + 600 * (expect_tiles + 1) + 40 * (len_a + len_b);
    while (search_done !== 1'b1 && cycle < deadline) begin
      @(posedge clk);
    end
    if (search_done !== 1'b1) begin
      fail($sformatf("%s: search_done missing after %0d tiles", name, handed));
    end else if (!expect_limit && (a_ended !== 1'b1 || b_ended !== 1'b1)) begin
      fail($sformatf("%s: search_done before both relations ended", name));
    end

    // Stay a while to catch a late tile
    repeat (20) @(posedge clk);
    if (handed != expect_tiles) begin
      fail($sformatf("%s: %0d tiles, expected %0d", name, handed, expect_tiles));
    end
    if (job_tiles !== 16'(expect_tiles)) begin
      fail($sformatf("%s: job_tiles %0d, expected %0d", name, job_tiles, expect_tiles));
    end
    if (limit_reached !== expect_limit) begin
      fail($sformatf("%s: limit_reached %b, expected %b", name, limit_reached, expect_limit));
    end

    // Measure the tile period after the first tile
    total = 0;
    gaps = 0;
    worst = 0;
    for (int t = 1; t < handed && t < MAX_JOB_TILES; t++) begin
      total += handover_at[t] - handover_at[t-1];
      gaps++;
      if (handover_at[t] - handover_at[t-1] > worst) begin
        worst = int'(handover_at[t] - handover_at[t-1]);
      end
    end
    period = (gaps > 0) ? real'(total) / real'(gaps) : 0.0;

    // Report the mean and the worst tile period
    $display("%-22s NA %4d NB %4d limit %0d: %0d tiles, %0d probes, %0.1f cycles/tile, max %0d %s",
             name, na, nb, limit, handed, probes, period, worst,
             (errors == errors_before) ? "ok" : "FAILED");

    // Release the job and check the initial state
    job_release <= 1'b1;
    @(posedge clk);
    job_release <= 1'b0;
    job_active = 1'b0;
    clear_window();
    held = 0;
    repeat (2) @(posedge clk);
    if (search_done !== 1'b0 || job_tiles !== 16'd0 || limit_reached !== 1'b0 ||
        tile_valid !== 1'b0 || start_i !== 32'd0 || start_j !== 32'd0) begin
      fail($sformatf("%s: state not cleared by job_release", name));
    end
  endtask

  real period;
  real unique_period;

  initial begin
    clear_window();
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (3) @(posedge clk);
    if (probe_valid !== 1'b0 || tile_valid !== 1'b0 || search_done !== 1'b0 ||
        limit_reached !== 1'b0 || job_tiles !== 16'd0) begin
      fail("control outputs after reset");
    end

    $display("split_search: unit test");
    run_job("unique keys, full rate", 4096, 4096, KEYS_UNIQUE, 0, 100, 100, 0, 60, unique_period);
    run_job("unique keys, slow input", 1300, 1200, KEYS_UNIQUE, 0, 15, 25, 20, 150, period);
    run_job("duplicates", 3000, 2800, KEYS_DUPS, 0, 100, 100, 30, 120, period);
    run_job("duplicates, slow B", 1900, 2200, KEYS_DUPS, 0, 90, 20, 10, 300, period);
    run_job("runs of seven", 2200, 2200, KEYS_RUNS, 0, 60, 60, 0, 200, period);
    run_job("one key", 1500, 1300, KEYS_ONE, 0, 100, 100, 0, 30, period);
    run_job("all A first", 3000, 1100, KEYS_A_FIRST, 0, 100, 50, 0, 50, period);
    run_job("all B first", 900, 3300, KEYS_B_FIRST, 0, 70, 100, 0, 50, period);
    run_job("all A first, slow A", 2100, 900, KEYS_A_FIRST, 0, -60, 100, 0, 50, period);
    run_job("all B first, slow B", 900, 2100, KEYS_B_FIRST, 0, 100, -60, 0, 50, period);
    run_job("B leads", 1500, 1300, KEYS_B_LEAD, 0, 100, 100, 0, 50, period);
    run_job("long A runs", 3000, 2000, KEYS_LONG_A, 0, 100, 100, 0, 50, period);
    run_job("long B runs", 2000, 3000, KEYS_LONG_B, 0, 100, 100, 0, 50, period);
    run_job("high keys", 2500, 2500, KEYS_HIGH, 0, 100, 100, 10, 80, period);
    run_job("NA = 0", 0, 1500, KEYS_DUPS, 0, 100, 100, 0, 20, period);
    run_job("NB = 0", 1500, 0, KEYS_DUPS, 0, 100, 100, 0, 20, period);
    run_job("both empty", 0, 0, KEYS_DUPS, 0, 100, 100, 0, 20, period);
    run_job("8 + 8", 8, 8, KEYS_DUPS, 0, 100, 100, 0, 20, period);
    run_job("8 + 8, one key", 8, 8, KEYS_ONE, 0, 100, 100, 0, 20, period);
    run_job("1000 + 1000", 1000, 1000, KEYS_UNIQUE, 0, 100, 100, 0, 20, period);
    run_job("1000 + 1000 duplicates", 1000, 1000, KEYS_DUPS, 0, 40, 100, 0, 20, period);
    run_job("1024n + 200", 1700, 1572, KEYS_DUPS, 0, 100, 100, 20, 100, period);
    run_job("1024n + 200, unique", 1600, 1672, KEYS_UNIQUE, 0, 100, 30, 0, 100, period);
    run_job("exactly two tiles", 1024, 1024, KEYS_RUNS, 0, 100, 100, 0, 20, period);
    run_job("limit 1", 3000, 3000, KEYS_DUPS, 1, 100, 100, 0, 20, period);
    run_job("limit 3", 3000, 3000, KEYS_ONE, 3, 100, 100, 0, 20, period);
    run_job("limit 2, runs", 2000, 2000, KEYS_RUNS, 2, 100, 100, 0, 20, period);
    run_job("limit equal to tiles", 1024, 1024, KEYS_RUNS, 2, 100, 100, 0, 20, period);
    run_job("limit above tiles", 1000, 1100, KEYS_DUPS, 5, 100, 100, 0, 20, period);
    run_job("limit 2, slow input", 1500, 1500, KEYS_DUPS, 2, 20, 20, 0, 20, period);
    for (int n = 0; n < 8; n++) begin
      run_job("random", $urandom_range(3000), $urandom_range(3000), $urandom_range(9),
              ($urandom_range(3) == 0) ? $urandom_range(4) : 0, 10 + $urandom_range(90),
              10 + $urandom_range(90), $urandom_range(40), $urandom_range(400), period);
    end

    $display("FIGURE split_search_cycles_per_tile %0.1f", unique_period);
    if (unique_period <= 0.0 || unique_period >= 224.0) begin
      fail($sformatf("tile period %0.1f cycles is not under 224", unique_period));
    end
    if (errors == 0) begin
      $display("PASS split_search");
    end else begin
      $display("FAIL split_search: %0d errors", errors);
    end
    $finish;
  end

endmodule
