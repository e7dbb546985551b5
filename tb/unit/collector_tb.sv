// Collector unit testbench

`timescale 1ns/1ps

module collector_tb;
  import mj_pkg::*;

  localparam int JOBS = 6;
  localparam int STATUS_W = 3 * COUNT_W + TILE_W + 2;

  logic clk = 1'b0;
  logic rst = 1'b1;

  logic [CLUSTERS-1:0]        coll_valid = '0;
  logic [2*CLUSTERS-1:0]      coll_kind = '0;
  logic [JOIN_W*CLUSTERS-1:0] coll_data = '0;
  logic [CLUSTERS-1:0]        coll_credit;
  logic                       item_valid;
  logic [1:0]                 item_kind;
  logic [REC_W-1:0]           item_data;
  logic                       fix_valid = 1'b0;
  logic                       fix_ready;
  logic [JOIN_W-1:0]          fix_data = '0;
  logic                       fixup_idle;
  logic                       rel_done_a = 1'b0;
  logic                       rel_done_b = 1'b0;
  logic                       search_done = 1'b0;
  logic [TILE_W-1:0]          job_tiles = '0;
  logic [STATUS_W-1:0]        status_word = '0;
  logic [2:0]                 joined_add;
  logic [511:0]               m_tdata;
  logic [63:0]                m_tkeep;
  logic                       m_tuser;
  logic                       m_tlast;
  logic                       m_tvalid;
  logic                       m_tready = 1'b0;
  logic                       job_release;

  collector dut (
    .clk        (clk),
    .rst        (rst),
    .port_rst   (rst),
    .scan_enable(1'b0),
    .coll_valid (coll_valid),
    .coll_kind  (coll_kind),
    .coll_data  (coll_data),
    .coll_credit(coll_credit),
    .item_valid (item_valid),
    .item_kind  (item_kind),
    .item_data  (item_data),
    .fix_valid  (fix_valid),
    .fix_ready  (fix_ready),
    .fix_data   (fix_data),
    .fixup_idle (fixup_idle),
    .rel_done_a (rel_done_a),
    .rel_done_b (rel_done_b),
    .search_done(search_done),
    .job_tiles  (job_tiles),
    .status_word(status_word),
    .joined_add (joined_add),
    .m_tdata    (m_tdata),
    .m_tkeep    (m_tkeep),
    .m_tuser    (m_tuser),
    .m_tlast    (m_tlast),
    .m_tvalid   (m_tvalid),
    .m_tready   (m_tready),
    .job_release(job_release)
  );

  always #0.5 clk = ~clk;

  // scoreboard
  int          expected [logic [95:0]];
  int          expected_size = 0;
  logic [65:0] carry_sent [$];
  logic [95:0] pair_queue [$];
  int          errors = 0;
  int          records_out = 0;
  int          joined_sum = 0;
  int          beats = 0;
  int          stall_cycles = 0;
  int          ends_sent = 0;
  int          ends_due = 0;
  int          status_seen = 0;
  int          release_due = 0;
  int          releases = 0;
  int          max_beat = 0;
  int          fix_records = 0;

  // carry transfer token and the fix-up model
  logic        transfer_token = 1'b0;
  int          transfer_left = 0;
  logic        transfer_open = 1'b0;
  int          token_release = 0;
  int          pair_delay = 0;

  // per cluster streams
  logic [97:0] main_queue [CLUSTERS][$];
  logic [97:0] carry_queue [CLUSTERS][$];
  int          credits [CLUSTERS];
  logic        sending_carry [CLUSTERS];
  logic [CLUSTERS-1:0] credit_pipe [2];

  function automatic void add_expected(logic [95:0] rec);
    if (expected.exists(rec))
      expected[rec]++;
    else
      expected[rec] = 1;
    expected_size++;
  endfunction

  // build one job's items for every cluster
  task automatic build_job(int tiles, int density);
    for (int c = 0; c < CLUSTERS; c++) begin
      int joined;
      int transfers;
      joined = (tiles == 0) ? 0 : $urandom_range(0, density);
      for (int i = 0; i < joined; i++) begin
        logic [95:0] rec;
        rec = {$urandom, $urandom, $urandom_range(0, 63)};
        add_expected(rec);
        main_queue[c].push_back({COLL_JOINED, rec});
      end
      for (int e = 1; e < LANES * tiles; e++) begin
        int at;
        at = $urandom_range(0, main_queue[c].size());
        main_queue[c].insert(at, {COLL_END, 90'd0, 6'($urandom_range(0, 3) << 4)});
      end
      if (tiles > 0)
        main_queue[c].push_back({COLL_END, 90'd0, 6'd0});
      transfers = (tiles == 0) ? 0 : $urandom_range(0, 6);
      for (int t = 0; t < transfers; t++) begin
        int count;
        count = $urandom_range(0, 5);
        carry_queue[c].push_back({COLL_CARRY_HEAD, 90'd0, 2'($urandom), 1'($urandom), 3'(count)});
        if (count >= 1 && count <= CARRY_MAX)
          for (int r = 0; r < count; r++)
            carry_queue[c].push_back({COLL_CARRY_REC, 32'd0, $urandom, $urandom});
      end
    end
  endtask

  function automatic logic carry_starts(logic [97:0] item);
    return item[97:96] == COLL_CARRY_HEAD;
  endfunction

  // drive the clusters under credit, one item a cycle each
  initial begin
    for (int c = 0; c < CLUSTERS; c++) begin
      credits[c] = COLL_CREDITS;
      sending_carry[c] = 1'b0;
    end
    credit_pipe[0] = '0;
    credit_pipe[1] = '0;
    @(negedge rst);
    forever begin
      @(negedge clk);
      for (int c = 0; c < CLUSTERS; c++) begin
        logic [97:0] item;
        logic        send;
        logic        last_end;
        send = 1'b0;
        if (credits[c] > 0 && $urandom_range(0, 4) != 0) begin
          last_end = main_queue[c].size() == 1 && main_queue[c][0][97:96] == COLL_END;
          if (sending_carry[c] && $urandom_range(0, 1) == 0) begin
            item = carry_queue[c].pop_front();
            send = 1'b1;
            if (carry_queue[c].size() == 0 || carry_starts(carry_queue[c][0]))
              sending_carry[c] = 1'b0;
          end else if (!sending_carry[c] && !transfer_token && carry_queue[c].size() > 0
                       && $urandom_range(0, 3) == 0) begin
            transfer_token = 1'b1;
            item = carry_queue[c].pop_front();
            send = 1'b1;
            if (carry_queue[c].size() > 0 && !carry_starts(carry_queue[c][0]))
              sending_carry[c] = 1'b1;
          end else if (main_queue[c].size() > 0
                       && !(last_end && (carry_queue[c].size() > 0 || sending_carry[c]))) begin
            item = main_queue[c].pop_front();
            send = 1'b1;
          end
        end
        coll_valid[c] = send;
        if (send) begin
          credits[c]--;
          coll_kind[2*c +: 2] = item[97:96];
          coll_data[JOIN_W*c +: JOIN_W] = {32'd0, item[95:0]};
          if (item[97:96] == COLL_CARRY_HEAD || item[97:96] == COLL_CARRY_REC)
            carry_sent.push_back({item[97:96], item[63:0]});
          if (item[97:96] == COLL_END)
            ends_sent++;
        end else begin
          coll_data[JOIN_W*c +: JOIN_W] = {$urandom, $urandom, $urandom, $urandom};
        end
      end
    end
  end

  // return credits two cycles after each pulse
  always @(posedge clk) begin
    if (!rst) begin
      for (int c = 0; c < CLUSTERS; c++) begin
        if (credit_pipe[1][c])
          credits[c]++;
        if (credits[c] > COLL_CREDITS) begin
          $display("ERROR: cluster %0d holds %0d credits", c, credits[c]);
          errors++;
        end
      end
      credit_pipe[1] = credit_pipe[0];
      credit_pipe[0] = coll_credit;
    end
  end

  // model the fix-up: check carry items, answer each transfer with pairs
  always @(posedge clk) begin
    if (!rst) begin
      if (item_valid) begin
        logic [65:0] sent;
        sent = carry_sent.pop_front();
        if (sent != {item_kind, item_data}) begin
          $display("ERROR: carry item %h, expected %h", {item_kind, item_data}, sent);
          errors++;
        end
        if (item_kind == COLL_CARRY_HEAD) begin
          transfer_left = (item_data[2:0] >= 1 && item_data[2:0] <= CARRY_MAX) ? int'(item_data[2:0]) : 0;
          transfer_open = 1'b1;
        end else begin
          transfer_left--;
        end
        if (transfer_left == 0) begin
          int pairs;
          transfer_open = 1'b0;
          pairs = $urandom_range(0, 4);
          for (int p = 0; p < pairs; p++) begin
            logic [95:0] rec;
            rec = {$urandom, $urandom, 32'hF1F0_0000 | $urandom_range(0, 255)};
            add_expected(rec);
            pair_queue.push_back(rec);
          end
          token_release = 3;
          pair_delay = $urandom_range(0, 40);
        end
      end
      if (token_release > 0) begin
        token_release--;
        if (token_release == 0)
          transfer_token = 1'b0;
      end
      if (pair_delay > 0)
        pair_delay--;
      if (fix_valid && fix_ready) begin
        void'(pair_queue.pop_front());
        fix_records++;
      end
    end
  end

  always @(negedge clk) begin
    fix_valid = pair_queue.size() > 0 && pair_delay == 0 && $urandom_range(0, 3) != 0;
    fix_data = fix_valid ? {32'd0, pair_queue[0]} : {$urandom, $urandom, $urandom, $urandom};
    m_tready = (stall_cycles > 0) ? 1'b0 : ($urandom_range(0, 9) < 7);
    if (stall_cycles > 0)
      stall_cycles--;
    else if ($urandom_range(0, 199) == 0)
      stall_cycles = $urandom_range(5, 40);
  end

  assign fixup_idle = pair_queue.size() == 0 && !transfer_open && pair_delay == 0;

  // Check that the fix-up is passed over at most once between two of its pairs taken
  // With m_tready high at the last edge the beat register has room, so a fix-up pair that is
  // not taken lost to four cluster records, and the collector owes the fix-up the next turn.
  logic m_tready_q = 1'b0;
  int   fix_passed = 0;
  int   fix_contended = 0;

  always @(posedge clk) begin
    if (!rst) begin
      if (fix_valid && fix_ready) begin
        fix_passed = 0;
      end else if (fix_valid && m_tready_q) begin
        fix_passed++;
        fix_contended++;
        if (fix_passed > 1) begin
          $display("ERROR: fix-up passed over %0d times without a pair taken", fix_passed);
          errors++;
        end
      end
      m_tready_q = m_tready;
    end
  end

  // check every beat leaving the port
  always @(posedge clk) begin
    if (!rst) begin
      joined_sum += int'(joined_add);
      if (release_due > 0) begin
        release_due--;
        if (release_due == 0) begin
          if (!job_release) begin
            $display("ERROR: no job_release after the status beat");
            errors++;
          end
          releases++;
        end
      end else if (job_release) begin
        $display("ERROR: job_release without a status beat");
        errors++;
      end
      if (m_tvalid && m_tready) begin
        if (m_tuser) begin
          if (!m_tlast || m_tkeep != 64'h0000_0000_0000_FFFF || m_tdata != 512'(status_word)) begin
            $display("ERROR: bad status beat keep %h data %h", m_tkeep, m_tdata[127:0]);
            errors++;
          end
          if (expected_size != 0 || ends_sent != ends_due || !fixup_idle || carry_sent.size() != 0) begin
            $display("ERROR: status beat with %0d records and %0d end items outstanding",
                     expected_size, ends_due - ends_sent);
            errors++;
          end
          if (joined_sum != records_out) begin
            $display("ERROR: joined count %0d, records sent %0d", joined_sum, records_out);
            errors++;
          end
          status_seen++;
          release_due = 1;
        end else begin
          int n;
          n = 0;
          while (n < BEAT_RECS && m_tkeep[16*n +: 16] == 16'hFFFF)
            n++;
          if (m_tlast || n == 0 || m_tkeep != 64'((128'd1 << (16*n)) - 1)) begin
            $display("ERROR: bad data beat keep %h last %b", m_tkeep, m_tlast);
            errors++;
          end
          for (int k = 0; k < n; k++) begin
            logic [127:0] rec;
            rec = m_tdata[128*k +: 128];
            if (rec[127:96] != '0 || !expected.exists(rec[95:0])) begin
              $display("ERROR: unexpected record %h in slot %0d", rec, k);
              errors++;
            end else begin
              expected[rec[95:0]]--;
              if (expected[rec[95:0]] == 0)
                expected.delete(rec[95:0]);
              expected_size--;
            end
          end
          records_out += n;
          beats++;
          if (n > max_beat)
            max_beat = n;
        end
      end
    end
  end

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    repeat (4) @(negedge clk);
    rst = 1'b0;

    for (int j = 0; j < JOBS; j++) begin
      int tiles;
      int waited;
      int done_at;
      tiles = (j == 1) ? 0 : $urandom_range(1, 4);
      status_word = {2'($urandom), 16'(tiles), $urandom, $urandom, $urandom};
      ends_due = ends_sent + GLANES * tiles;
      joined_sum = 0;
      records_out = 0;
      build_job(tiles, (j == 3) ? 400 : 150);
      $display("collector: job %0d, %0d tiles, %0d records expected before fix-up pairs",
               j, tiles, expected_size);

      // raise the job flags at a random point, sometimes before the end items
      done_at = (j % 2 == 0) ? 1 : $urandom_range(0, 300);
      waited = 0;
      job_tiles = TILE_W'(tiles);
      while (status_seen == j && waited < 100000) begin
        @(negedge clk);
        waited++;
        if (waited == done_at)
          rel_done_a = 1'b1;
        if (waited == done_at + 3)
          rel_done_b = 1'b1;
        if (waited == done_at + 5)
          search_done = 1'b1;
      end
      if (waited >= 100000) begin
        $display("ERROR: job %0d never ended, %0d records and %0d end items outstanding",
                 j, expected_size, ends_due - ends_sent);
        errors++;
        break;
      end
      while (!job_release)
        @(negedge clk);
      @(negedge clk);
      rel_done_a = 1'b0;
      rel_done_b = 1'b0;
      search_done = 1'b0;
      job_tiles = '0;
      $display("collector: job %0d released after %0d cycles, %0d records in %0d beats",
               j, waited, records_out, beats);
      repeat ($urandom_range(0, 20)) @(negedge clk);
    end

    repeat (10) @(negedge clk);
    if (status_seen != JOBS || releases != JOBS) begin
      $display("ERROR: %0d status beats and %0d releases for %0d jobs", status_seen, releases, JOBS);
      errors++;
    end
    if (max_beat != BEAT_RECS) begin
      $display("ERROR: no beat carried %0d records", BEAT_RECS);
      errors++;
    end
    $display("collector: %0d fix-up pairs taken, %0d passed over once", fix_records, fix_contended);
    if (fix_contended == 0) begin
      $display("ERROR: the clusters never kept a fix-up pair waiting, so its turn went unchecked");
      errors++;
    end
    if (errors == 0)
      $display("PASS collector_tb");
    else
      $display("FAIL collector_tb: %0d errors", errors);
    $finish;
  end

endmodule
