// Record window unit testbench

`timescale 1ns/1ps

module window_buffer_tb;
  import mj_pkg::*;

  localparam int CYCLES = 8000;
  localparam int TARGET = 3000;
  localparam int STREAM = 3000;
  localparam int RETRY_CYCLES = 300;
  localparam int RETRY_WAIT = 4;
  localparam int BEAT_W = BEAT_RECS * REC_W;
  localparam int WORD_W = 2 * REC_W;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic job_release = 1'b0;

  always #0.5 clk = ~clk;

  // ports
  logic                     wr_valid [2];
  logic                     wr_ready [2];
  logic [BEAT_W-1:0]        wr_data [2];
  logic [2:0]               wr_nrec [2];
  logic                     wr_last [2];
  logic [COUNT_W-1:0]       written [2];
  logic                     ended [2];
  logic [COUNT_W-1:0]       free [2];
  logic                     probe_valid;
  logic [WIN_AW-1:0]        probe_addr [2];
  logic [REC_W-1:0]         probe_rec [2];
  logic [GLANES-1:0]        rd_req;
  logic [GLANES-1:0]        rd_side;
  logic [GLANES*WIN_AW-1:0] rd_addr;
  logic [GLANES-1:0]        rd_gnt;
  logic [GLANES-1:0]        rd_dvalid;
  logic [GLANES*WORD_W-1:0] rd_data;

  window_buffer dut (
    .clk         (clk),
    .rst         (rst),
    .scan_enable (1'b0),
    .job_release (job_release),
    .a_wr_valid  (wr_valid[0]),
    .a_wr_ready  (wr_ready[0]),
    .a_wr_data   (wr_data[0]),
    .a_wr_nrec   (wr_nrec[0]),
    .a_wr_last   (wr_last[0]),
    .b_wr_valid  (wr_valid[1]),
    .b_wr_ready  (wr_ready[1]),
    .b_wr_data   (wr_data[1]),
    .b_wr_nrec   (wr_nrec[1]),
    .b_wr_last   (wr_last[1]),
    .a_written   (written[0]),
    .a_ended     (ended[0]),
    .b_written   (written[1]),
    .b_ended     (ended[1]),
    .free_a      (free[0]),
    .free_b      (free[1]),
    .probe_valid (probe_valid),
    .probe_a_addr(probe_addr[0]),
    .probe_b_addr(probe_addr[1]),
    .probe_a_rec (probe_rec[0]),
    .probe_b_rec (probe_rec[1]),
    .rd_req      (rd_req),
    .rd_side     (rd_side),
    .rd_addr     (rd_addr),
    .rd_gnt      (rd_gnt),
    .rd_dvalid   (rd_dvalid),
    .rd_data     (rd_data)
  );

  // model of the window: last record written at each address, and the write counts
  logic [REC_W-1:0] model [2][WIN_RECS];
  int               count [2];
  int               oldest [2];
  bit               last_sent [2];

  // reader requests, as absolute record indices
  int               req_rec [GLANES];
  bit               req_on [GLANES];
  bit               req_b [GLANES];

  // expected returns, two cycles deep
  bit               pipe_valid [GLANES][2];
  logic [WORD_W-1:0] pipe_word [GLANES][2];
  logic [1:0]       pipe_mask [GLANES][2];
  bit               probe_pipe [2];
  logic [REC_W-1:0] probe_want [2][2];

  int errors = 0;
  int reads = 0;
  int fewest;
  int probes = 0;
  int writes [2];
  int blocked [2];
  int wait_cycles [GLANES];
  int longest_wait = 0;
  int phase = 0;
  int cycle = 0;
  int last_grant [GLANES];
  int grants [GLANES];
  int probe_pct = 90;
  bit streaming = 1'b0;
  bit retrying = 1'b0;
  int retry_side = 0;
  int retry_bank = 0;
  int retry_reader = 0;

  task automatic fail(input string what);
    errors++;
    if (errors < 20)
      $display("window_buffer_tb: ERROR at %0t: %s", $time, what);
  endtask

  function automatic int random_record(input int side);
    int low;
    low = (oldest[side] > 0) ? oldest[side] - 1 : 0;
    return low + $urandom_range(count[side] - low - 1);
  endfunction

  // word of a record as the model holds it, with a mask of the halves that are known
  function automatic logic [WORD_W-1:0] model_word(input int side, input int rec);
    int even;
    even = rec & ~1;
    return {model[side][(even + 1) % WIN_RECS], model[side][even % WIN_RECS]};
  endfunction

  function automatic logic [1:0] known(input int side, input int rec);
    int even;
    even = rec & ~1;
    return {even + 1 < count[side], even < count[side]};
  endfunction

  // drive requests and beats after each edge
  always @(posedge clk) begin
    cycle++;
    if (!rst) begin
      // check returns first, against what the model held at the grant
      for (int g = 0; g < GLANES; g++) begin
        if (rd_dvalid[g] != pipe_valid[g][1])
          fail($sformatf("reader %0d valid %0d, expected %0d", g, rd_dvalid[g], pipe_valid[g][1]));
        if (pipe_valid[g][1]) begin
          for (int h = 0; h < 2; h++)
            if (pipe_mask[g][1][h] && rd_data[g*WORD_W + h*REC_W +: REC_W] != pipe_word[g][1][h*REC_W +: REC_W])
              fail($sformatf("reader %0d half %0d data %h, expected %h", g, h,
                             rd_data[g*WORD_W + h*REC_W +: REC_W], pipe_word[g][1][h*REC_W +: REC_W]));
          reads++;
        end
        pipe_valid[g][1] = pipe_valid[g][0];
        pipe_word[g][1] = pipe_word[g][0];
        pipe_mask[g][1] = pipe_mask[g][0];
        pipe_valid[g][0] = rd_req[g] && rd_gnt[g];
        if (rd_gnt[g] && !rd_req[g])
          fail($sformatf("reader %0d granted without a request", g));
        if (rd_gnt[g] && g % 2 == 1 && rd_gnt[g-1])
          fail($sformatf("readers %0d and %0d of one pair granted together", g - 1, g));
        if (rd_gnt[g]) begin
          if (cycle - last_grant[g] < 3)
            fail($sformatf("reader %0d granted %0d cycles after its last grant", g, cycle - last_grant[g]));
          last_grant[g] = cycle;
          grants[g]++;
        end
        if (rd_req[g] && !rd_gnt[g]) begin
          wait_cycles[g]++;
          if (wait_cycles[g] > longest_wait)
            longest_wait = wait_cycles[g];
        end
        if (rd_req[g] && rd_gnt[g]) begin
          wait_cycles[g] = 0;
          pipe_word[g][0] = model_word(req_b[g], req_rec[g]);
          pipe_mask[g][0] = known(req_b[g], req_rec[g]);
          req_on[g] = 1'b0;
        end
      end

      for (int s = 0; s < 2; s++) begin
        if (probe_pipe[1]) begin
          if (probe_rec[s] != probe_want[s][1])
            fail($sformatf("probe side %0d record", s));
        end
      end
      if (probe_pipe[1])
        probes++;
      probe_pipe[1] = probe_pipe[0];
      probe_want[0][1] = probe_want[0][0];
      probe_want[1][1] = probe_want[1][0];
      probe_pipe[0] = probe_valid;
      if (probe_valid) begin
        probe_want[0][0] = model[0][probe_addr[0]];
        probe_want[1][0] = model[1][probe_addr[1]];
      end

      // then take the beats written in this cycle
      for (int s = 0; s < 2; s++) begin
        if (written[s] != count[s])
          fail($sformatf("side %0d written %0d, expected %0d", s, written[s], count[s]));
        if (wr_valid[s] && wr_ready[s]) begin
          if (count[s] + 4 > oldest[s] + WIN_RECS - 1 && wr_nrec[s] != 0)
            fail($sformatf("side %0d written past the free space", s));
          for (int r = 0; r < wr_nrec[s]; r++)
            model[s][(count[s] + r) % WIN_RECS] = wr_data[s][r*REC_W +: REC_W];
          count[s] += wr_nrec[s];
          writes[s]++;
          if (wr_last[s])
            last_sent[s] = 1'b1;
        end else if (wr_valid[s]) begin
          blocked[s]++;
        end
      end
    end

    // advance free slowly, and now and then not at all, so the window fills
    for (int s = 0; s < 2; s++) begin
      if (retrying)
        oldest[s] = (count[s] > 64) ? count[s] - 64 : 0;
      else if (phase % 2 == 0 && $urandom_range(3) == 0 && oldest[s] < count[s] - 8)
        oldest[s] = oldest[s] + $urandom_range(8);
      free[s] <= oldest[s];
    end

    // present the next beat of each side
    for (int s = 0; s < 2; s++) begin
      if (!(wr_valid[s] && !wr_ready[s])) begin
        if (retrying)
          wr_valid[s] <= s == retry_side;
        else
          wr_valid[s] <= !last_sent[s] && $urandom_range(3) != 0;
        wr_data[s] <= {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(),
                       $urandom(), $urandom()};
        wr_nrec[s] <= (count[s] >= TARGET && !retrying) ? 3'($urandom_range(4)) : 3'd4;
        wr_last[s] <= count[s] >= TARGET && !retrying;
      end
    end

    // probe often, inside the kept part of both windows
    if (count[0] > 0 && count[1] > 0 && $urandom_range(99) < probe_pct) begin
      probe_valid <= 1'b1;
      probe_addr[0] <= WIN_AW'(random_record(0));
      probe_addr[1] <= WIN_AW'(random_record(1));
    end else begin
      probe_valid <= 1'b0;
    end

    // Keep every reader busy with a random record below written, or, when streaming, with
    // the next word of its own side, as a lane reader fetches.
    for (int g = 0; g < GLANES; g++) begin
      if (retrying) begin
        if (g == retry_reader && !req_on[g] && count[retry_side] >= 40) begin
          req_on[g] = 1'b1;
          req_b[g] = retry_side;
          req_rec[g] = ((count[retry_side] - 32) & ~7) | (2 * retry_bank);
        end
      end else if (streaming && !req_on[g]) begin
        req_on[g] = 1'b1;
        req_b[g] = g % 2;
        req_rec[g] = (req_rec[g] | 1) + 1;
        if (req_rec[g] >= count[req_b[g]])
          req_rec[g] = oldest[req_b[g]];
      end else if (!req_on[g] && $urandom_range(7) != 0) begin
        req_b[g] = $urandom_range(1);
        if (count[req_b[g]] > 0) begin
          req_on[g] = 1'b1;
          req_rec[g] = random_record(req_b[g]);
        end
      end
      rd_req[g] <= req_on[g];
      rd_side[g] <= req_b[g];
      rd_addr[g*WIN_AW +: WIN_AW] <= WIN_AW'(req_rec[g]);
    end
  end

  initial begin
    for (int s = 0; s < 2; s++) begin
      count[s] = 0;
      oldest[s] = 0;
      last_sent[s] = 1'b0;
      writes[s] = 0;
      blocked[s] = 0;
      wr_valid[s] = 1'b0;
      free[s] = '0;
      probe_pipe[s] = 1'b0;
    end
    probe_valid = 1'b0;
    for (int g = 0; g < GLANES; g++) begin
      req_on[g] = 1'b0;
      req_b[g] = 1'b0;
      req_rec[g] = 0;
      wait_cycles[g] = 0;
      last_grant[g] = -10;
      grants[g] = 0;
      pipe_valid[g][0] = 1'b0;
      pipe_valid[g][1] = 1'b0;
    end

    repeat (4) @(posedge clk);
    rst <= 1'b0;
    for (int c = 0; c < CYCLES && !(ended[0] && ended[1]); c++) begin
      @(posedge clk);
      if (c % 500 == 0) begin
        phase++;
        $display("window_buffer_tb: cycle %0d, written %0d %0d, free %0d %0d, reads %0d, probes %0d",
                 c, count[0], count[1], oldest[0], oldest[1], reads, probes);
      end
    end

    repeat (4) @(posedge clk);
    if (!(ended[0] && ended[1]))
      fail("writes did not reach the end under read load");
    $display("window_buffer_tb: beats %0d %0d, cycles blocked %0d %0d, reads %0d, probes %0d, longest wait %0d",
             writes[0], writes[1], blocked[0], blocked[1], reads, probes, longest_wait);
    if (longest_wait > 100)
      fail("a reader waited too long for its grant");

    // Stream sequential words on every reader, half on each side, with probes on 20% of
    // cycles, and measure the grant rate of each reader.
    probe_pct = 20;
    for (int g = 0; g < GLANES; g++)
      grants[g] = 0;
    streaming = 1'b1;
    repeat (STREAM) begin
      @(posedge clk);
    end
    streaming = 1'b0;
    fewest = STREAM;
    for (int g = 0; g < GLANES; g++) begin
      $display("  reader %0d: %0d grants", g, grants[g]);
      if (grants[g] < fewest)
        fewest = grants[g];
    end
    $display("window_buffer_tb: streaming %0d cycles, fewest grants of a reader %0d, reads %0d",
             STREAM, fewest, reads);
    if (fewest * 4 < STREAM)
      fail($sformatf("a streaming reader got only %0d grants in %0d cycles", fewest, STREAM));
    repeat (4) @(posedge clk);

    // release the job and check the counts clear
    @(negedge clk);
    job_release = 1'b1;
    @(negedge clk);
    job_release = 1'b0;
    if (written[0] != 0 || written[1] != 0 || ended[0] || ended[1])
      fail("job release did not clear the counts");

    // Give one reader at a time one bank of the side that is written at full rate, with no
    // probes. Writes alternate bank pairs every cycle, so a pick that lost its bank to a write
    // must be held for the next cycle, because a pick made afresh can lose every time.
    probe_pct = 0;
    for (int s = 0; s < 2; s++) begin
      count[s] = 0;
      oldest[s] = 0;
      last_sent[s] = 1'b0;
    end
    retrying = 1'b1;
    for (int k = 0; k < 2 * BANKS; k++) begin
      retry_side = k / BANKS;
      retry_bank = k % BANKS;
      retry_reader = (3 * k + 1) % GLANES;
      repeat (20) @(posedge clk);
      longest_wait = 0;
      grants[retry_reader] = 0;
      repeat (RETRY_CYCLES) @(posedge clk);
      $display("window_buffer_tb: reader %0d alone on side %0d bank %0d: %0d grants, longest wait %0d",
               retry_reader, retry_side, retry_bank, grants[retry_reader], longest_wait);
      if (longest_wait > RETRY_WAIT)
        fail($sformatf("a reader waited %0d cycles while reader %0d read side %0d bank %0d under full-rate writes",
                       longest_wait, retry_reader, retry_side, retry_bank));
    end
    retrying = 1'b0;

    if (errors == 0)
      $display("window_buffer_tb: PASS");
    else
      $display("window_buffer_tb: FAIL, %0d errors", errors);
    $finish;
  end

endmodule
