// Input stream unit testbench

`timescale 1ns/1ps

module stream_in_tb;
  import mj_pkg::*;

  localparam int JOBS = 60;
  localparam int BEAT_W = BEAT_RECS * REC_W;
  localparam int EXP_W = BEAT_W + 4;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic job_release = 1'b0;
  logic discard = 1'b0;
  logic [KEY_W-1:0] key_mask;
  logic [15:0] tile_limit;

  always #0.5 clk = ~clk;

  // stream ports
  logic [BEAT_W-1:0] s_tdata [2];
  logic [31:0]       s_tkeep [2];
  logic              s_tuser [2];
  logic              s_tlast [2];
  logic              s_tvalid [2];
  logic              s_tready [2];

  logic              cfg_valid [2];
  logic [31:0]       cfg_mask [2];
  logic [15:0]       cfg_limit [2];
  logic              started [2];
  logic              wr_valid [2];
  logic              wr_ready [2];
  logic [BEAT_W-1:0] wr_data [2];
  logic [2:0]        wr_nrec [2];
  logic              wr_last [2];
  logic [COUNT_W-1:0] rel_count [2];
  logic              rel_done [2];

  stream_in #(.IS_A(1'b1)) dut_a (
    .clk        (clk),
    .rst        (rst),
    .port_rst   (rst),
    .scan_enable(1'b0),
    .s_tdata    (s_tdata[0]),
    .s_tkeep    (s_tkeep[0]),
    .s_tuser    (s_tuser[0]),
    .s_tlast    (s_tlast[0]),
    .s_tvalid   (s_tvalid[0]),
    .s_tready   (s_tready[0]),
    .allow      (1'b1),
    .key_mask   (key_mask),
    .discard    (discard),
    .job_release(job_release),
    .cfg_valid  (cfg_valid[0]),
    .cfg_mask   (cfg_mask[0]),
    .cfg_limit  (cfg_limit[0]),
    .started    (started[0]),
    .wr_valid   (wr_valid[0]),
    .wr_ready   (wr_ready[0]),
    .wr_data    (wr_data[0]),
    .wr_nrec    (wr_nrec[0]),
    .wr_last    (wr_last[0]),
    .rel_count  (rel_count[0]),
    .rel_done   (rel_done[0])
  );

  stream_in #(.IS_A(1'b0)) dut_b (
    .clk        (clk),
    .rst        (rst),
    .port_rst   (rst),
    .scan_enable(1'b0),
    .s_tdata    (s_tdata[1]),
    .s_tkeep    (s_tkeep[1]),
    .s_tuser    (1'b0),
    .s_tlast    (s_tlast[1]),
    .s_tvalid   (s_tvalid[1]),
    .s_tready   (s_tready[1]),
    .allow      (started[0]),
    .key_mask   (key_mask),
    .discard    (discard),
    .job_release(job_release),
    .cfg_valid  (cfg_valid[1]),
    .cfg_mask   (cfg_mask[1]),
    .cfg_limit  (cfg_limit[1]),
    .started    (started[1]),
    .wr_valid   (wr_valid[1]),
    .wr_ready   (wr_ready[1]),
    .wr_data    (wr_data[1]),
    .wr_nrec    (wr_nrec[1]),
    .wr_last    (wr_last[1]),
    .rel_count  (rel_count[1]),
    .rel_done   (rel_done[1])
  );

  assign s_tuser[1] = 1'b0;

  // configuration store, written one cycle after cfg_valid
  always_ff @(posedge clk) begin
    if (rst) begin
      key_mask <= '1;
      tile_limit <= '0;
    end else if (cfg_valid[0]) begin
      key_mask <= cfg_mask[0];
      tile_limit <= cfg_limit[0];
    end
  end

  // beats to send, per stream: data, keep, user, last
  logic [BEAT_W-1:0] send_data [2][$];
  logic [31:0]       send_keep [2][$];
  logic              send_user [2][$];
  logic              send_last [2][$];

  // expected window beats, per stream: {last, nrec, masked data}
  logic [EXP_W-1:0]  expect_beat [2][$];
  logic [31:0]       expect_cfg [$];

  int errors = 0;
  int beats_seen [2];
  int records_sent [2];
  int gap_pct;
  int ready_pct;
  int discard_at;
  bit in_job;

  task automatic fail(input string what);
    errors++;
    if (errors < 20)
      $display("stream_in_tb: ERROR at %0t: %s", $time, what);
  endtask

  // drive each source with random gaps
  for (genvar s = 0; s < 2; s++) begin : source
    always_ff @(posedge clk) begin
      if (rst) begin
        s_tvalid[s] <= 1'b0;
      end else begin
        if (s_tvalid[s] && s_tready[s]) begin
          void'(send_data[s].pop_front());
          void'(send_keep[s].pop_front());
          void'(send_user[s].pop_front());
          void'(send_last[s].pop_front());
        end
        if (s_tvalid[s] && !s_tready[s]) begin
          s_tvalid[s] <= 1'b1;
        end else if (send_data[s].size() > 0 && $urandom_range(99) >= gap_pct) begin
          s_tvalid[s] <= 1'b1;
        end else begin
          s_tvalid[s] <= 1'b0;
        end
      end
    end

    always_comb begin
      if (send_data[s].size() > 0) begin
        s_tdata[s] = send_data[s][0];
        s_tkeep[s] = send_keep[s][0];
        s_tlast[s] = send_last[s][0];
      end else begin
        s_tdata[s] = 'x;
        s_tkeep[s] = 'x;
        s_tlast[s] = 1'bx;
      end
    end

    always_ff @(posedge clk)
      wr_ready[s] <= $urandom_range(99) < ready_pct;
  end

  always_comb begin
    if (send_user[0].size() > 0)
      s_tuser[0] = send_user[0][0];
    else
      s_tuser[0] = 1'bx;
  end

  // check the port rules
  bit hold [2];
  bit started_seen;
  logic started_q;

  always_ff @(posedge clk) begin
    started_q <= started[0];
    if (rst) begin
      hold[0] <= 1'b0;
      hold[1] <= 1'b0;
      if (s_tready[0] || s_tready[1])
        fail("ready during reset");
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (job_release)
          hold[s] <= 1'b0;
        if (hold[s] && s_tready[s])
          fail($sformatf("stream %0d ready after its last beat", s));
        if (s_tvalid[s] && s_tready[s] && s_tlast[s] && !(s == 0 && s_tuser[0] && !started_seen))
          hold[s] <= 1'b1;
      end
      if (s_tready[1] && !started_q)
        fail("B ready before A started");
    end
  end

  // track whether A has accepted a data beat of this job at its port
  always_ff @(posedge clk) begin
    if (rst || job_release)
      started_seen <= 1'b0;
    else if (s_tvalid[0] && s_tready[0] && !(s_tuser[0] && !started_seen))
      started_seen <= 1'b1;
  end

  // check the beats written
  bit ended [2];

  for (genvar s = 0; s < 2; s++) begin : sink
    always_ff @(posedge clk) begin
      if (!rst && wr_valid[s] && wr_ready[s]) begin
        if (ended[s])
          fail($sformatf("stream %0d wrote after its last beat", s));
        if (discard) begin
          if (!wr_last[s] || wr_nrec[s] != 3'd0)
            fail($sformatf("stream %0d wrote records while discarding", s));
        end else if (expect_beat[s].size() == 0) begin
          fail($sformatf("stream %0d wrote an unexpected beat", s));
        end else begin
          logic [EXP_W-1:0] want;
          want = expect_beat[s].pop_front();
          if (want[BEAT_W+3] != wr_last[s] || want[BEAT_W +: 3] != wr_nrec[s])
            fail($sformatf("stream %0d beat %0d: nrec %0d last %0d, expected %0d %0d", s,
                           beats_seen[s], wr_nrec[s], wr_last[s], want[BEAT_W +: 3],
                           want[BEAT_W+3]));
          for (int r = 0; r < BEAT_RECS; r++)
            if (r < wr_nrec[s] && want[r*REC_W +: REC_W] != wr_data[s][r*REC_W +: REC_W])
              fail($sformatf("stream %0d beat %0d record %0d data", s, beats_seen[s], r));
        end
        beats_seen[s]++;
        if (wr_last[s])
          ended[s] <= 1'b1;
      end
      if (job_release)
        ended[s] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && cfg_valid[0]) begin
      if (expect_cfg.size() == 0)
        fail("unexpected configuration write");
      else if (expect_cfg.pop_front() != cfg_mask[0])
        fail("configuration mask");
    end
    if (cfg_valid[1])
      fail("configuration write on B");
  end

  // Build one job. The mask in force for data is the last configuration beat of the job.
  task automatic build_job(input int job);
    int configs;
    int beats [2];
    logic [31:0] mask;
    logic [31:0] keep;
    logic [BEAT_W-1:0] data;
    logic [BEAT_W-1:0] masked;
    int kept;
    bit last;

    mask = key_mask;
    configs = $urandom_range(2);
    for (int c = 0; c < configs; c++) begin
      data = {8{$urandom()}};
      mask = data[31:0];
      send_data[0].push_back(data);
      send_keep[0].push_back($urandom());
      send_user[0].push_back(1'b1);
      send_last[0].push_back($urandom_range(1));
      expect_cfg.push_back(mask);
    end

    for (int s = 0; s < 2; s++) begin
      beats[s] = $urandom_range(12) + 1;
      records_sent[s] = 0;
      for (int n = 0; n < beats[s]; n++) begin
        last = n == beats[s] - 1;
        data = {8{$urandom()}};
        kept = last ? $urandom_range(4) : 4;
        keep = $urandom();
        if (last) begin
          keep = '0;
          for (int r = 0; r < kept; r++)
            keep[8*r +: 8] = 8'hFF;
        end
        send_data[s].push_back(data);
        send_keep[s].push_back(keep);
        send_user[s].push_back(s == 0 && n > 0 ? 1'($urandom_range(1)) : 1'b0);
        send_last[s].push_back(last);
        masked = data;
        for (int r = 0; r < BEAT_RECS; r++)
          masked[r*REC_W +: KEY_W] = data[r*REC_W +: KEY_W] & mask;
        expect_beat[s].push_back({last, 3'(kept), masked});
        records_sent[s] += kept;
      end
    end
  endtask

  // run the jobs
  int cycles;

  initial begin
    gap_pct = 30;
    ready_pct = 70;
    beats_seen[0] = 0;
    beats_seen[1] = 0;
    ended[0] = 1'b0;
    ended[1] = 1'b0;
    repeat (5) @(posedge clk);
    rst <= 1'b0;

    for (int job = 0; job < JOBS; job++) begin
      gap_pct = (job % 3 == 0) ? 0 : $urandom_range(60);
      ready_pct = (job % 4 == 0) ? 100 : $urandom_range(20, 100);
      discard_at = (job % 5 == 4) ? $urandom_range(40) : -1;
      build_job(job);
      $display("stream_in_tb: job %0d, %0d A beats, %0d B beats, discard at cycle %0d", job,
               send_data[0].size(), send_data[1].size(), discard_at);

      // raise discard at a random cycle of some jobs
      cycles = 0;
      while (!(rel_done[0] && rel_done[1] && ended[0] && ended[1]) && cycles < 5000) begin
        @(posedge clk);
        cycles++;
        if (cycles == discard_at)
          discard <= 1'b1;
      end
      if (cycles >= 5000)
        fail($sformatf("job %0d did not finish", job));
      repeat ($urandom_range(4)) @(posedge clk);

      if (expect_cfg.size() != 0)
        fail($sformatf("job %0d left configuration beats", job));
      if (!discard && (expect_beat[0].size() != 0 || expect_beat[1].size() != 0))
        fail($sformatf("job %0d left expected beats", job));
      expect_beat[0].delete();
      expect_beat[1].delete();
      if (rel_count[0] != records_sent[0] || rel_count[1] != records_sent[1])
        fail($sformatf("job %0d counts %0d %0d, expected %0d %0d", job, rel_count[0],
                       rel_count[1], records_sent[0], records_sent[1]));
      if (s_tready[0] || s_tready[1])
        fail("ready before release");

      job_release <= 1'b1;
      @(posedge clk);
      job_release <= 1'b0;
      discard <= 1'b0;
      @(posedge clk);
      if (rel_count[0] != 0 || rel_done[0] || started[0])
        fail("job state not cleared");
    end

    if (errors == 0)
      $display("stream_in_tb: PASS, %0d jobs", JOBS);
    else
      $display("stream_in_tb: FAIL, %0d errors", errors);
    $finish;
  end

endmodule
