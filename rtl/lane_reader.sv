// Lane reader

module lane_reader
  import mj_pkg::*;
#(
  parameter bit B_FIRST = 1'b0
)
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_enable,

  // sub-slice from the distributor
  input  logic                         load,
  input  logic [WIN_AW-1:0]            load_a_addr,
  input  logic [WIN_AW-1:0]            load_b_addr,
  input  logic [6:0]                   load_a_count,
  input  logic [6:0]                   load_b_count,
  input  logic                         load_cut_before,
  input  logic                         load_cut_after,
  input  logic [TAG_W-1:0]             load_tag,
  output logic                         slot_free,
  output logic [1:0]                   held,

  // next record to fetch per side (0 = A, 1 = B), in the oldest and the newer sub-slice held
  output logic [1:0]                   head_left,
  output logic [1:0][WIN_AW-1:0]       head_addr,
  output logic [1:0]                   tail_left,
  output logic [1:0][WIN_AW-1:0]       tail_addr,

  // word reads from the window
  output logic                         rd_req,
  output logic                         rd_side,
  output logic [WIN_AW-1:0]            rd_addr,
  input  logic                         rd_gnt,
  input  logic                         rd_dvalid,
  input  logic [2*REC_W-1:0]           rd_data,

  // distribution slot of the lane
  output logic                         dist_valid,
  output logic                         dist_kind,
  output logic [REC_W-1:0]             dist_data,
  input  logic                         dist_credit
);

  localparam int WORD_W = 2 * REC_W;
  localparam bit FIRST_SIDE = B_FIRST;
  localparam bit LATER_SIDE = ~B_FIRST;

  // next sub-slice
  logic                   next_valid;
  logic [1:0][WIN_AW-1:0] next_addr;
  logic [1:0][6:0]        next_count;
  logic [1:0]             next_any;
  logic                   next_cut_before;
  logic                   next_cut_after;
  logic [TAG_W-1:0]       next_tag;

  // current sub-slice, whose descriptor has gone out
  logic                   cur_valid;
  logic [WIN_AW-1:0]      cur_later_addr;
  logic [6:0]             cur_later_count;
  logic                   cur_later_any;

  // fetch pointer, on the side sent first until fetch_later
  logic                   fetch_active;
  logic                   fetch_later;
  logic [WIN_AW-1:0]      fetch_addr;
  logic [6:0]             fetch_left;

  // grant and word in flight
  logic                   granted;
  logic                   flight;
  logic                   flight_high;
  logic                   flight_pair;
  logic                   second_valid;
  logic [REC_W-1:0]       second;
  logic [1:0]             credits;

  assign slot_free = ~next_valid;
  assign held = {1'b0, cur_valid} + {1'b0, next_valid};

  // send the next descriptor once every record of the current one has gone out
  logic finish;
  logic promote;
  logic next_empty;
  logic next_first_empty;

  assign finish = cur_valid & ~fetch_active & ~flight & ~second_valid;
  assign promote = next_valid & (credits != 2'd0) & (~cur_valid | finish);
  assign next_empty = ~next_any[0] & ~next_any[1];
  assign next_first_empty = ~next_any[FIRST_SIDE];

  // choose the item to send
  assign dist_valid = promote | second_valid | rd_dvalid;
  assign dist_kind = promote;

  // The four sources are selected one-hot, so the choice is an AND-OR
  logic send_second;
  logic send_high;
  logic send_low;
  logic [REC_W-1:0] descriptor;

  assign send_second = ~promote & second_valid;
  assign send_high = ~promote & ~second_valid & flight_high;
  assign send_low = ~promote & ~second_valid & ~flight_high;
  assign descriptor = {45'd0, B_FIRST, next_tag, next_cut_after, next_cut_before, next_count[1], next_count[0]};

  assign dist_data = ({REC_W{promote}} & descriptor)
                   | ({REC_W{send_second}} & second)
                   | ({REC_W{send_high}} & rd_data[WORD_W-1:REC_W])
                   | ({REC_W{send_low}} & rd_data[REC_W-1:0]);

  // step the fetch pointer past the granted word
  logic [1:0]        take;
  logic [6:0]        left_after;
  logic              switch_side;
  logic              active_after;
  logic [WIN_AW-1:0] addr_after;
  logic              later_after;
  logic [6:0]        fetch_left_after;

  assign take = (fetch_addr[0] || fetch_left == 7'd1) ? 2'd1 : 2'd2;
  assign left_after = fetch_left - 7'(take);
  assign switch_side = (left_after == 7'd0) & ~fetch_later & cur_later_any;
  assign active_after = (left_after != 7'd0) | switch_side;
  assign addr_after = switch_side ? cur_later_addr : fetch_addr + WIN_AW'(take);
  assign later_after = fetch_later | switch_side;
  assign fetch_left_after = switch_side ? cur_later_count : left_after;

  // Present the next read in the cycle after the grant, ahead of the fetch registers, so
  // that a reader can be granted every third cycle.
  assign rd_req = granted ? active_after : fetch_active;
  assign rd_side = granted ? (B_FIRST ^ later_after) : (B_FIRST ^ fetch_later);
  assign rd_addr = granted ? addr_after : fetch_addr;

  // Report the fetch position from the registers. They move past a word in the cycle its data
  // returns, and the distributor adds two register stages, so the window never frees a record
  // before its word has left the bank.
  assign head_left[FIRST_SIDE] = cur_valid ? fetch_active & ~fetch_later : next_valid & next_any[FIRST_SIDE];
  assign head_addr[FIRST_SIDE] = cur_valid ? fetch_addr : next_addr[FIRST_SIDE];
  assign head_left[LATER_SIDE] = cur_valid ? fetch_active & (fetch_later | cur_later_any)
                                           : next_valid & next_any[LATER_SIDE];
  assign head_addr[LATER_SIDE] = !cur_valid ? next_addr[LATER_SIDE] : (fetch_later ? fetch_addr : cur_later_addr);

  assign tail_left = {2{cur_valid & next_valid}} & next_any;
  assign tail_addr = next_addr;

  // sub-slice slots
  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid <= 1'b0;
      cur_valid <= 1'b0;
      credits <= 2'd2;
    end else begin
      if (load)
        next_valid <= 1'b1;
      else if (promote)
        next_valid <= 1'b0;

      if (promote)
        cur_valid <= 1'b1;
      else if (finish)
        cur_valid <= 1'b0;

      credits <= credits + 2'(dist_credit) - 2'(promote);
    end
  end

  // Clock the sub-slice slots and the fetch pointer through gates, since each of them loads on
  // one event
  logic load_clk;
  logic promote_clk;
  logic fetch_clk;

  clock_gate load_gate (
    .clk        (clk),
    .enable     (load),
    .reset      (rst),
    .scan_enable(scan_enable),
    .gated_clk  (load_clk)
  );

  always_ff @(posedge load_clk) begin
    next_addr[0] <= load_a_addr;
    next_addr[1] <= load_b_addr;
    next_count[0] <= load_a_count;
    next_count[1] <= load_b_count;
    next_any[0] <= load_a_count != 7'd0;
    next_any[1] <= load_b_count != 7'd0;
    next_cut_before <= load_cut_before;
    next_cut_after <= load_cut_after;
    next_tag <= load_tag;
  end

  clock_gate promote_gate (
    .clk        (clk),
    .enable     (promote),
    .reset      (rst),
    .scan_enable(scan_enable),
    .gated_clk  (promote_clk)
  );

  always_ff @(posedge promote_clk) begin
    cur_later_addr <= next_addr[LATER_SIDE];
    cur_later_count <= next_count[LATER_SIDE];
    cur_later_any <= next_any[LATER_SIDE];
  end

  // fetch requests and grants
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_active <= 1'b0;
      granted <= 1'b0;
      flight <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      if (promote)
        fetch_active <= ~next_empty;
      else if (granted)
        fetch_active <= active_after;
      granted <= rd_gnt;
      flight <= granted;
      second_valid <= rd_dvalid & flight_pair;
    end
  end

  clock_gate fetch_gate (
    .clk        (clk),
    .enable     (promote | granted),
    .reset      (rst),
    .scan_enable(scan_enable),
    .gated_clk  (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    if (promote) begin
      fetch_later <= next_first_empty;
      fetch_addr <= next_first_empty ? next_addr[LATER_SIDE] : next_addr[FIRST_SIDE];
      fetch_left <= next_first_empty ? next_count[LATER_SIDE] : next_count[FIRST_SIDE];
    end else begin
      fetch_later <= later_after;
      fetch_addr <= addr_after;
      fetch_left <= fetch_left_after;
    end
  end

  always_ff @(posedge clk) begin
    if (granted) begin
      flight_high <= fetch_addr[0];
      flight_pair <= take == 2'd2;
    end
  end

  // Keep only the upper record of a pair. The first record of every word goes straight out,
  // and the previous word has always drained before the next one lands.
  logic second_clk;

  clock_gate second_gate (
    .clk        (clk),
    .enable     (rd_dvalid & flight_pair),
    .reset      (rst),
    .scan_enable(scan_enable),
    .gated_clk  (second_clk)
  );

  always_ff @(posedge second_clk)
    second <= rd_data[WORD_W-1:REC_W];

endmodule
