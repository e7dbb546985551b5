// Output collector

module collector
  import mj_pkg::*;
#(
  parameter int STATUS_W = 3 * COUNT_W + TILE_W + 2
) (
  input  logic                          clk,
  input  logic                          rst,
  // the join reset one edge ahead of rst, to take m_tvalid low by the fourth edge of a reset
  input  logic                          port_rst,
  input  logic                          scan_enable,

  input  logic [CLUSTERS-1:0]           coll_valid,
  input  logic [2*CLUSTERS-1:0]         coll_kind,
  input  logic [JOIN_W*CLUSTERS-1:0]    coll_data,
  output logic [CLUSTERS-1:0]           coll_credit,

  output logic                          item_valid,
  output logic [1:0]                    item_kind,
  output logic [REC_W-1:0]              item_data,

  input  logic                          fix_valid,
  output logic                          fix_ready,
  input  logic [JOIN_W-1:0]             fix_data,
  input  logic                          fixup_idle,

  input  logic                          rel_done_a,
  input  logic                          rel_done_b,
  input  logic                          search_done,
  input  logic [TILE_W-1:0]             job_tiles,
  input  logic [STATUS_W-1:0]           status_word,
  output logic [2:0]                    joined_add,

  output logic [BEAT_RECS*JOIN_W-1:0]   m_tdata,
  output logic [BEAT_RECS*JOIN_W/8-1:0] m_tkeep,
  output logic                          m_tuser,
  output logic                          m_tlast,
  output logic                          m_tvalid,
  input  logic                          m_tready,

  output logic                          job_release
);

`ifndef SYNTHESIS
  // Arm the checks after four cycles of reset, because registers start at random values
  // and the reset pipeline can show a short random pulse before the real reset arrives
  logic [2:0] reset_cycles = 3'd0;
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst) begin
      reset_cycles <= 3'd0;
    end else if (reset_cycles != 3'd4) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
    if (rst && reset_cycles == 3'd3) begin
      checks_armed <= 1'b1;
    end
  end

  fixup_valid_known: assert property (@(posedge clk) disable iff (rst || !checks_armed)
    !$isunknown(fix_valid));
`endif

  localparam int ITEM_W = 3 * KEY_W;
  localparam int DEPTH_W = $clog2(COLL_CREDITS);
  localparam int BEAT_W = BEAT_RECS * JOIN_W;
  localparam int SLOT_BYTES = JOIN_W / 8;
  localparam int CANDIDATES = CLUSTERS + 1;
  localparam int END_W = TILE_W + $clog2(GLANES);

  // input buffer heads
  logic [CLUSTERS-1:0]   head_valid;
  logic [1:0]            head_kind [CLUSTERS];
  logic [ITEM_W-1:0]     head_data [CLUSTERS];
  logic [CLUSTERS-1:0]   head_joined;
  logic [CLUSTERS-1:0]   head_carry;
  logic [CLUSTERS-1:0]   head_end;
  logic [CLUSTERS-1:0]   pop;

  // record selection
  logic                  beat_room;
  logic                  contention;
  logic                  fixup_turn;
  logic [CANDIDATES-1:0] take;
  logic [ITEM_W-1:0]     candidate [CANDIDATES];
  logic [2:0]            position [CANDIDATES];
  logic [2:0]            record_count;
  logic [BEAT_W-1:0]     packed_data;
  logic                  push;
  logic                  push_status;

  // packed beat
  logic                  pack_valid;
  logic [BEAT_W-1:0]     pack_data;
  logic [BEAT_RECS-1:0]  pack_slots;
  logic                  pack_status;
  logic                  pack_clk;
  logic                  pack_move;

  // job end
  logic [END_W-1:0]      end_count;
  logic [2:0]            end_items;
  logic                  drain;
  logic                  drain_q;
  logic                  status_sent;

  // port registers and their skid buffer
  logic                  skid_valid;
  logic [BEAT_W-1:0]     skid_data;
  logic [BEAT_RECS-1:0]  skid_slots;
  logic                  skid_status;
  logic [BEAT_RECS-1:0]  out_slots;
  logic                  out_enable;
  logic                  out_clk;
  logic                  skid_clk;

  // buffer each cluster stream
  for (genvar c = 0; c < CLUSTERS; c++) begin : g_buffer
    logic [DEPTH_W-1:0] write_ptr;
    logic [DEPTH_W-1:0] read_ptr;
    logic [DEPTH_W-1:0] next_ptr;
    logic [DEPTH_W:0]   fill;
    logic [DEPTH_W:0]   fill_next;
    logic [1:0]         entry_kind [COLL_CREDITS];
    logic [ITEM_W-1:0]  entry_data [COLL_CREDITS];
    logic [1:0]         incoming_kind;
    logic [1:0]         second_kind;
    logic               valid_q;
    logic [1:0]         kind_q;
    logic [COLL_CREDITS-1:0] read_select;
    logic [ITEM_W-1:0]  head_word;

    assign incoming_kind = coll_kind[2*c +: 2];

    for (genvar e = 0; e < COLL_CREDITS; e++) begin : g_entry
      logic entry_clk;
      logic [1:0] kind;
      logic [ITEM_W-1:0] data;

      clock_gate entry_gate (
        .clk        (clk),
        .enable     (coll_valid[c] && write_ptr == DEPTH_W'(e)),
        .reset      (rst),
        .scan_enable(scan_enable),
        .gated_clk  (entry_clk)
      );

      // Leave the entries without reset, because fill and valid_q qualify every read.
      always_ff @(posedge entry_clk) begin
        kind <= incoming_kind;
        data <= coll_data[JOIN_W*c +: ITEM_W];
      end

      assign entry_kind[e] = kind;
      assign entry_data[e] = data;
    end

    // keep the head's kind in a register, so the selection starts from flops
    always_comb begin
      next_ptr = read_ptr + 1'b1;
      fill_next = fill + (DEPTH_W+1)'(coll_valid[c]) - (DEPTH_W+1)'(pop[c]);
      second_kind = (fill == (DEPTH_W+1)'(1)) ? incoming_kind : entry_kind[next_ptr];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        write_ptr <= '0;
        read_ptr <= '0;
        read_select <= COLL_CREDITS'(1);
        fill <= '0;
        valid_q <= 1'b0;
        kind_q <= '0;
      end else begin
        if (coll_valid[c])
          write_ptr <= write_ptr + 1'b1;
        if (pop[c]) begin
          read_ptr <= next_ptr;
          read_select <= {read_select[COLL_CREDITS-2:0], read_select[COLL_CREDITS-1]};
        end
        fill <= fill_next;
        valid_q <= fill_next != '0;
        if (pop[c])
          kind_q <= second_kind;
        else if (fill == '0)
          kind_q <= incoming_kind;
      end
    end

    assign head_valid[c] = valid_q;
    assign head_kind[c] = kind_q;
    // Read the head through a one-hot copy of the read pointer, as an AND-OR
    always_comb begin
      head_word = '0;
      for (int e = 0; e < COLL_CREDITS; e++)
        head_word = head_word | ({ITEM_W{read_select[e]}} & entry_data[e]);
    end

    assign head_data[c] = head_word;

`ifndef SYNTHESIS
    buffer_within_credits: assert property (@(posedge clk) disable iff (rst || !checks_armed)
      coll_valid[c] |-> fill < (DEPTH_W+1)'(COLL_CREDITS) || pop[c]);
    head_kind_tracks_buffer: assert property (@(posedge clk) disable iff (rst || !checks_armed)
      valid_q == (fill != '0) && (!valid_q || kind_q == entry_kind[read_ptr]));
    read_select_tracks_pointer: assert property (@(posedge clk) disable iff (rst || !checks_armed)
      read_select == COLL_CREDITS'(1) << read_ptr);
`endif
  end

  // classify the heads
  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      head_joined[c] = head_valid[c] && head_kind[c] == COLL_JOINED;
      head_carry[c] = head_valid[c] && (head_kind[c] == COLL_CARRY_HEAD || head_kind[c] == COLL_CARRY_REC);
      head_end[c] = head_valid[c] && head_kind[c] == COLL_END;
    end
  end

  // choose the records of this beat, alternating the fix-up and cluster 3 when all five compete
  always_comb begin
    beat_room = !pack_valid || !skid_valid;
    contention = fix_valid && (&head_joined);
    fix_ready = beat_room && (!(&head_joined) || fixup_turn);
    take[0] = fix_valid && fix_ready;
    for (int c = 0; c < CLUSTERS; c++)
      take[c+1] = head_joined[c] && beat_room;
    if (contention && fixup_turn)
      take[CLUSTERS] = 1'b0;
    pop = (head_joined & take[CLUSTERS:1]) | head_carry | head_end;
  end

  // place taken records in slots 0 up
  always_comb begin
    candidate[0] = fix_data[ITEM_W-1:0];
    for (int c = 0; c < CLUSTERS; c++)
      candidate[c+1] = head_data[c];
    position[0] = '0;
    for (int i = 1; i < CANDIDATES; i++)
      position[i] = position[i-1] + 3'(take[i-1]);
    record_count = position[CANDIDATES-1] + 3'(take[CANDIDATES-1]);

    packed_data = '0;
    for (int k = 0; k < BEAT_RECS; k++)
      for (int i = k; i < CANDIDATES; i++)
        if (take[i] && position[i] == 3'(k))
          packed_data[JOIN_W*k +: ITEM_W] = packed_data[JOIN_W*k +: ITEM_W] | candidate[i];

    push_status = drain_q && !status_sent && beat_room;
    push = record_count != 3'd0 || push_status;
  end

  // register the packed beat
  assign pack_move = pack_valid && !skid_valid;

  clock_gate pack_gate (
    .clk        (clk),
    .enable     (push),
    .reset      (rst),
    .scan_enable(scan_enable),
    .gated_clk  (pack_clk)
  );

  always_ff @(posedge pack_clk) begin
    pack_status <= push_status;
    if (push_status) begin
      pack_data <= BEAT_W'(status_word);
      pack_slots <= BEAT_RECS'(1);
    end else begin
      pack_data <= packed_data;
      for (int k = 0; k < BEAT_RECS; k++)
        pack_slots[k] <= 3'(k) < record_count;
    end
  end

  // count end items and find the end of the job
  always_comb begin
    end_items = '0;
    for (int c = 0; c < CLUSTERS; c++)
      end_items = end_items + 3'(head_end[c]);
    drain = rel_done_a && rel_done_b && search_done
         && end_count == {job_tiles, {($clog2(GLANES)){1'b0}}}
         && fixup_idle && !item_valid
         && !(|head_valid) && !pack_valid && !skid_valid && !m_tvalid
         && !status_sent && !job_release;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      coll_credit <= '0;
      fixup_turn <= 1'b0;
      pack_valid <= 1'b0;
      end_count <= '0;
      drain_q <= 1'b0;
      status_sent <= 1'b0;
      joined_add <= '0;
      job_release <= 1'b0;
    end else begin
      coll_credit <= pop;
      if (contention && beat_room)
        fixup_turn <= !fixup_turn;
      if (beat_room)
        pack_valid <= push;
      drain_q <= drain;
      joined_add <= record_count;
      job_release <= m_tvalid && m_tready && m_tuser;
      if (job_release) begin
        end_count <= '0;
        status_sent <= 1'b0;
      end else begin
        end_count <= end_count + END_W'(end_items);
        if (push_status)
          status_sent <= 1'b1;
      end
    end
  end

  // pass carry items to the fix-up
  always_ff @(posedge clk) begin
    if (rst)
      item_valid <= 1'b0;
    else
      item_valid <= |head_carry;
  end

  always_ff @(posedge clk) begin
    item_kind <= '0;
    item_data <= '0;
    for (int c = 0; c < CLUSTERS; c++) begin
      if (head_carry[c]) begin
        item_kind <= head_kind[c];
        item_data <= head_data[c][REC_W-1:0];
      end
    end
  end

  // enable the port registers with m_tready alone
  assign out_enable = m_tready || !m_tvalid;

  clock_gate out_gate (
    .clk        (clk),
    .enable     (out_enable && (skid_valid || pack_move)),
    .reset      (rst),
    .scan_enable(scan_enable),
    .gated_clk  (out_clk)
  );

  clock_gate skid_gate (
    .clk        (clk),
    .enable     (pack_move && !out_enable),
    .reset      (rst),
    .scan_enable(scan_enable),
    .gated_clk  (skid_clk)
  );

  // m_tvalid and skid_valid fall at the edge after port_rst rises, one edge before rst clears the
  // rest, so no beat is offered at the fourth edge of a join reset.
  always_ff @(posedge clk) begin
    if (port_rst || rst) begin
      m_tvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_enable) begin
        m_tvalid <= skid_valid || pack_move;
        skid_valid <= 1'b0;
      end else if (pack_move) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // Leave the beat registers without reset, because pack_valid, skid_valid and m_tvalid
  // qualify them.
  always_ff @(posedge out_clk) begin
    if (skid_valid) begin
      m_tdata <= skid_data;
      out_slots <= skid_slots;
      m_tuser <= skid_status;
    end else begin
      m_tdata <= pack_data;
      out_slots <= pack_slots;
      m_tuser <= pack_status;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= pack_data;
    skid_slots <= pack_slots;
    skid_status <= pack_status;
  end

  // expand the slot flags to byte enables
  always_comb begin
    for (int k = 0; k < BEAT_RECS; k++)
      m_tkeep[SLOT_BYTES*k +: SLOT_BYTES] = {SLOT_BYTES{out_slots[k]}};
  end

  assign m_tlast = m_tuser;

`ifndef SYNTHESIS
  one_carry_item: assert property (@(posedge clk) disable iff (rst || !checks_armed)
    $onehot0(head_carry));
`endif

endmodule
