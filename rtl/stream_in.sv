// Input stream port

module stream_in
  import mj_pkg::*;
#(
  parameter bit IS_A = 1'b1
) (
  input  logic                       clk,
  input  logic                       rst,
  // the join reset one edge ahead of rst, to take s_tready low by the fourth edge of a reset
  input  logic                       port_rst,
  input  logic                       scan_enable,

  // AXI4-Stream port
  input  logic [BEAT_RECS*REC_W-1:0] s_tdata,
  input  logic [31:0]                s_tkeep,
  input  logic                       s_tuser,
  input  logic                       s_tlast,
  input  logic                       s_tvalid,
  output logic                       s_tready,

  // job control
  input  logic                       allow,
  input  logic [KEY_W-1:0]           key_mask,
  input  logic                       discard,
  input  logic                       job_release,

  // configuration beat
  output logic                       cfg_valid,
  output logic [31:0]                cfg_mask,
  output logic [15:0]                cfg_limit,
  output logic                       started,

  // beat to the window
  output logic                       wr_valid,
  input  logic                       wr_ready,
  output logic [BEAT_RECS*REC_W-1:0] wr_data,
  output logic [2:0]                 wr_nrec,
  output logic                       wr_last,

  // counts
  output logic [COUNT_W-1:0]         rel_count,
  output logic                       rel_done
);

  localparam int BEAT_W = BEAT_RECS * REC_W;

  // skid entries, loaded straight from the port
  logic [BEAT_W-1:0]    entry_data [2];
  logic [BEAT_RECS-1:0] entry_keep [2];
  logic [1:0]           entry_config;
  logic [1:0]           entry_last;
  logic                 write_ptr;
  logic                 read_ptr;
  logic [1:0]           fill;

  // job state
  logic                 seen_data;
  logic                 hold;
  logic [1:0]           settle;
  logic [2:0]           popped_nrec;
  logic                 popped_last;

  // classify the beat at the port
  logic accept;
  logic port_config;
  logic port_last;

  assign accept = s_tvalid & s_tready;
  assign port_config = IS_A & s_tuser & ~seen_data;
  assign port_last = s_tlast & ~port_config;

  // decode the head entry
  logic                 head_valid;
  logic                 head_config;
  logic                 head_last;
  logic [BEAT_RECS-1:0] head_keep;
  logic [BEAT_W-1:0]    head_data;
  logic [2:0]           head_nrec;

  assign head_valid = fill != 2'd0;
  assign head_config = entry_config[read_ptr];
  assign head_last = entry_last[read_ptr];
  assign head_keep = entry_keep[read_ptr];
  assign head_data = entry_data[read_ptr];

  always_comb begin
    if (!head_last)
      head_nrec = 3'd4;
    else if (head_keep[3])
      head_nrec = 3'd4;
    else if (head_keep[2])
      head_nrec = 3'd3;
    else if (head_keep[1])
      head_nrec = 3'd2;
    else if (head_keep[0])
      head_nrec = 3'd1;
    else
      head_nrec = 3'd0;
  end

  // apply the key mask on the way out
  always_comb begin
    wr_data = head_data;
    for (int r = 0; r < BEAT_RECS; r++)
      wr_data[r*REC_W +: KEY_W] = head_data[r*REC_W +: KEY_W] & key_mask;
  end

  // A discarded relation still passes its last beat, empty, so the window sees the end.
  logic data_ready;

  assign data_ready = head_valid & ~head_config & (settle == 2'd0);
  assign wr_valid = data_ready & (~discard | head_last);
  assign wr_nrec = discard ? 3'd0 : head_nrec;
  assign wr_last = head_last;

  // pop the head
  logic pop_config;
  logic pop_data;
  logic pop;

  assign pop_config = head_valid & head_config;
  assign pop_data = (wr_valid & wr_ready) | (data_ready & discard & ~head_last);
  assign pop = pop_config | pop_data;

  // work out the ready for the next cycle
  logic [1:0] fill_next;
  logic       hold_next;
  logic       ready_next;

  assign fill_next = fill + {1'b0, accept} - {1'b0, pop};
  assign hold_next = hold | (accept & port_last);
  assign ready_next = (fill_next != 2'd2) & ~hold_next & allow;

  // Load the skid entries, each behind its own clock gate
  // The entry at the write pointer is free whenever s_tready is high, so it is loaded on every
  // ready cycle and a beat that is not accepted leaves it free. The gate's enable then comes
  // from registers, not from s_tvalid at the port.
  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic                 entry_clk;
    logic [BEAT_W-1:0]    data;
    logic [BEAT_RECS-1:0] keep;
    logic                 config_bit;
    logic                 last_bit;

    clock_gate entry_gate (
      .clk        (clk),
      .enable     (s_tready && write_ptr == 1'(e)),
      .reset      (rst),
      .scan_enable(scan_enable),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= s_tdata;
      keep <= {s_tkeep[24], s_tkeep[16], s_tkeep[8], s_tkeep[0]};
      config_bit <= port_config;
      last_bit <= port_last;
    end

    assign entry_data[e] = data;
    assign entry_keep[e] = keep;
    assign entry_config[e] = config_bit;
    assign entry_last[e] = last_bit;
  end

  // Ready falls at the edge after port_rst rises, one edge before rst clears the entries, so the
  // port refuses beats from the fourth edge of a join reset on and rises again only after rst ends.
  always_ff @(posedge clk) begin
    if (port_rst || rst || job_release)
      s_tready <= 1'b0;
    else
      s_tready <= ready_next;
  end

  // track the entries and the job
  always_ff @(posedge clk) begin
    if (rst || job_release) begin
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      fill <= 2'd0;
      seen_data <= 1'b0;
      hold <= 1'b0;
      settle <= 2'd0;
      started <= 1'b0;
      rel_count <= '0;
      rel_done <= 1'b0;
      popped_nrec <= 3'd0;
      popped_last <= 1'b0;
    end else begin
      fill <= fill_next;
      if (accept)
        write_ptr <= ~write_ptr;
      if (pop)
        read_ptr <= ~read_ptr;
      if (accept && !port_config)
        seen_data <= 1'b1;
      hold <= hold_next;

      // Hold data beats for two cycles after a configuration beat, so the new key mask is
      // in force before the next beat is masked.
      if (pop_config)
        settle <= 2'd2;
      else if (settle != 2'd0)
        settle <= settle - 2'd1;

      // Add the popped records one cycle later, to keep the count off the pop path.
      popped_nrec <= pop_data ? head_nrec : 3'd0;
      popped_last <= pop_data & head_last;
      rel_count <= rel_count + COUNT_W'(popped_nrec);
      if (popped_last)
        rel_done <= 1'b1;
      if (pop_data)
        started <= 1'b1;
    end
  end

  // register the configuration fields
  always_ff @(posedge clk) begin
    if (rst)
      cfg_valid <= 1'b0;
    else
      cfg_valid <= pop_config;
  end

  always_ff @(posedge clk) begin
    if (pop_config) begin
      cfg_mask <= head_data[31:0];
      cfg_limit <= head_data[47:32];
    end
  end

endmodule
