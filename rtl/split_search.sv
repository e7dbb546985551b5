// Tile split search

module split_search (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_enable,
  input  logic            job_release,
  input  logic [31:0]     a_written,
  input  logic            a_ended,
  input  logic [31:0]     b_written,
  input  logic            b_ended,
  input  logic [15:0]     tile_limit,
  output logic            probe_valid,
  output logic [10:0]     probe_a_addr,
  output logic [10:0]     probe_b_addr,
  input  logic [63:0]     probe_a_rec,
  input  logic [63:0]     probe_b_rec,
  output logic [31:0]     start_i,
  output logic [31:0]     start_j,
  output logic            tile_valid,
  input  logic            tile_ready,
  output logic [17*32-1:0] tile_i,
  output logic [17*32-1:0] tile_j,
  output logic [16:0]     tile_cut,
  output logic [15:0]     tile_num,
  output logic            search_done,
  output logic [15:0]     job_tiles,
  output logic            limit_reached
);

  import mj_pkg::*;

  localparam int OW = WIN_AW;
  localparam int NK = GLANES;
  localparam int KW = 5;
  localparam int FIFO_DEPTH = 2;
  localparam int FIFO_AW = 1;
  localparam int FIFO_CW = 2;
  localparam logic [OW-1:0] FULL_TILE = OW'(TILE_STEPS);
  localparam logic [OW-1:0] FULL_TILE_B = OW'(TILE_STEPS + 1);

  // search item phases
  localparam logic [1:0] PH_SEARCH = 2'd0;
  localparam logic [1:0] PH_CUT = 2'd1;
  localparam logic [1:0] PH_NONE = 2'd2;

  // tile states
  localparam logic [1:0] ST_WAIT = 2'd0;
  localparam logic [1:0] ST_SEARCH = 2'd1;
  localparam logic [1:0] ST_SEND = 2'd2;
  localparam logic [1:0] ST_DONE = 2'd3;

  // Boundary 16 brackets from the tile start and the remaining records, boundaries 4, 8 and 12
  // from 0 and 16, the other even ones from their neighbours two apart, odd ones from k - 1, k + 1.
  function automatic int left_of(input int k);
    if (k % 4 == 0) begin
      return 0;
    end
    if (k % 2 == 0) begin
      return k - 2;
    end
    return k - 1;
  endfunction

  function automatic int right_of(input int k);
    if (k == NK) begin
      return NK;
    end
    if (k % 4 == 0) begin
      return NK;
    end
    if (k % 2 == 0) begin
      return k + 2;
    end
    return k + 1;
  endfunction

  function automatic int order_at(input int n);
    if (n == 0) begin
      return NK;
    end
    if (n < 4) begin
      return 4 * n;
    end
    if (n < 8) begin
      return 4 * (n - 4) + 2;
    end
    return 2 * (n - 8) + 1;
  endfunction

  logic [1:0] state;
  logic       job_clear;
  logic       handover;
  logic       tile_start;

  logic [31:0] i0;
  logic [31:0] j0;
  logic        cut0;

  // tile constants
  logic [OW-1:0] tile_t;
  logic [OW-1:0] tile_rest_a;
  logic [OW-1:0] tile_rest_b;
  logic          tile_i0_zero;
  logic [OW-1:0] tile_i0_base;
  logic [OW-1:0] tile_j0_base;
  logic          final_tile;

  // per-boundary results
  logic [OW-1:0] corank_off [1:NK];
  logic [NK:1]   corank_valid;
  logic [NK:1]   started;
  logic [NK:1]   cut_flag;
  logic [NK:1]   cut_valid;
  logic [OW-1:0] bound_i [1:NK];
  logic [OW-1:0] bound_j [1:NK];
  logic [NK:1]   bound_i_carry;
  logic [NK:1]   bound_j_carry;
  logic [31:0]   end_i;
  logic [31:0]   end_j;

  // result of an item leaving the ring
  logic          result_corank;
  logic          result_cut;
  logic          result_cut_value;
  logic [KW-1:0] result_k;
  logic [OW-1:0] result_i;
  logic [OW-1:0] result_j;

  assign job_clear = rst | job_release;

  // Snapshot of the remaining records
  //
  // Four register stages follow a base co-rank and the window counts. The base is the start of
  // the next tile as soon as boundary 16 is known, and i0, j0 before, so the snapshot for the
  // next tile is ready when the current one is handed over. A stage is valid only once it has
  // been loaded from the current base, so all are invalidated when boundary 16 is written. A
  // short remainder fits in 11 bits, so only the low bits are subtracted and the full counts are
  // compared with base + 1024 and base + 1025, registered in the first stage.
  logic [31:0]   base_i;
  logic [31:0]   base_j;
  logic          base_move;
  logic          base_valid;
  logic          need_valid;
  logic [31:0]   need_a;
  logic [31:0]   need_b;
  logic          full_a;
  logic          full_b;
  logic [OW-1:0] rest_a;
  logic [OW-1:0] rest_b;
  logic          left_a;
  logic          left_b;
  logic          snapshot1_valid;
  logic          snapshot1_a_ok;
  logic          snapshot1_b_ok;
  logic          snapshot1_a_end;
  logic          snapshot1_b_end;
  logic          snapshot1_a_left;
  logic          snapshot1_b_left;
  logic [OW-1:0] snapshot1_rest_a;
  logic [OW-1:0] snapshot1_rest_b;
  logic          snapshot2_valid;
  logic          snapshot2_ok;
  logic          snapshot2_none_left;
  logic          snapshot2_more;
  logic [OW-1:0] snapshot2_t;
  logic [OW-1:0] snapshot2_rest_a;
  logic [OW-1:0] snapshot2_rest_b;
  logic [OW:0]   rest_sum;

  assign base_move = result_corank && (result_k == KW'(NK));

  always_ff @(posedge clk) begin
    if (job_clear || base_move) begin
      base_valid <= 1'b0;
      need_valid <= 1'b0;
    end else begin
      base_valid <= 1'b1;
      need_valid <= base_valid;
    end
  end

  // Leave the snapshot data without reset, because its valid bits qualify every use.
  always_ff @(posedge clk) begin
    base_i <= corank_valid[NK] ? end_i : i0;
    base_j <= corank_valid[NK] ? end_j : j0;
    need_a <= base_i + 32'(TILE_STEPS);
    need_b <= base_j + 32'(TILE_STEPS + 1);
  end

  assign full_a = a_written >= need_a;
  assign full_b = b_written >= need_b;
  assign rest_a = a_written[OW-1:0] - base_i[OW-1:0];
  assign rest_b = b_written[OW-1:0] - base_j[OW-1:0];
  assign left_a = a_written != base_i;
  assign left_b = b_written != base_j;

  always_ff @(posedge clk) begin
    if (job_clear || base_move)
      snapshot1_valid <= 1'b0;
    else
      snapshot1_valid <= need_valid;
  end

  always_ff @(posedge clk) begin
    snapshot1_a_ok <= a_ended || full_a;
    snapshot1_b_ok <= b_ended || full_b;
    snapshot1_a_end <= a_ended;
    snapshot1_b_end <= b_ended;
    snapshot1_a_left <= left_a;
    snapshot1_b_left <= left_b;
    snapshot1_rest_a <= full_a ? FULL_TILE : rest_a;
    snapshot1_rest_b <= full_b ? FULL_TILE_B : rest_b;
  end

  assign rest_sum = {1'b0, snapshot1_rest_a} + {1'b0, snapshot1_rest_b};

  always_ff @(posedge clk) begin
    if (job_clear || base_move)
      snapshot2_valid <= 1'b0;
    else
      snapshot2_valid <= snapshot1_valid;
  end

  always_ff @(posedge clk) begin
    snapshot2_ok <= snapshot1_a_ok && snapshot1_b_ok;
    snapshot2_none_left <= snapshot1_a_end && snapshot1_b_end
                           && !snapshot1_a_left && !snapshot1_b_left;
    snapshot2_more <= snapshot1_a_left || snapshot1_b_left;
    if (snapshot1_a_end && snapshot1_b_end && (rest_sum < (OW + 1)'(TILE_STEPS))) begin
      snapshot2_t <= rest_sum[OW-1:0];
    end else begin
      snapshot2_t <= FULL_TILE;
    end
    snapshot2_rest_a <= snapshot1_a_end ? snapshot1_rest_a : FULL_TILE;
    snapshot2_rest_b <= snapshot1_b_end ? snapshot1_rest_b : FULL_TILE_B;
  end

  // Tile sequence
  logic limit_hit;
  logic all_cut;

  assign limit_hit = (tile_limit != '0) && (job_tiles == tile_limit);
  assign tile_start = (state == ST_WAIT) && snapshot2_valid && snapshot2_ok && !limit_hit
                      && !snapshot2_none_left;
  assign handover = (state == ST_SEND) && tile_ready;
  assign all_cut = &cut_valid;

  always_ff @(posedge clk) begin
    if (job_clear) begin
      state <= ST_WAIT;
      tile_valid <= 1'b0;
      search_done <= 1'b0;
      limit_reached <= 1'b0;
      job_tiles <= '0;
      i0 <= '0;
      j0 <= '0;
      cut0 <= 1'b0;
    end else begin
      case (state)
        ST_WAIT: begin
          if (snapshot2_valid && limit_hit && snapshot2_more) begin
            limit_reached <= 1'b1;
            search_done <= 1'b1;
            state <= ST_DONE;
          end else if (snapshot2_valid && snapshot2_none_left) begin
            search_done <= 1'b1;
            state <= ST_DONE;
          end else if (tile_start) begin
            state <= ST_SEARCH;
          end
        end
        ST_SEARCH: begin
          if (all_cut) begin
            tile_valid <= 1'b1;
            state <= ST_SEND;
          end
        end
        ST_SEND: begin
          if (tile_ready) begin
            tile_valid <= 1'b0;
            job_tiles <= job_tiles + 16'd1;
            i0 <= end_i;
            j0 <= end_j;
            cut0 <= tile_cut[NK];
            state <= ST_WAIT;
          end
        end
        default: begin
          state <= ST_DONE;
        end
      endcase
    end
  end

  // Hold the tile constants, read only from ST_SEARCH on
  always_ff @(posedge clk) begin
    if (tile_start) begin
      tile_t <= snapshot2_t;
      tile_rest_a <= snapshot2_rest_a;
      tile_rest_b <= snapshot2_rest_b;
      tile_i0_zero <= (i0 == '0);
      tile_i0_base <= i0[OW-1:0] - OW'(1);
      tile_j0_base <= j0[OW-1:0];
      final_tile <= (tile_limit != '0) && (job_tiles + 16'd1 == tile_limit);
    end
  end

  // Diagonal of every boundary
  logic [OW-1:0] diagonal [0:NK];

  always_comb begin
    for (int x = 0; x <= NK; x++) begin
      if (x <= int'(tile_t) / SUB_STEPS) begin
        diagonal[x] = OW'(x * SUB_STEPS);
      end else begin
        diagonal[x] = tile_t;
      end
    end
  end

  // Init stage 1: pick the next search whose bracket is known
  logic [NK:1]   startable;
  logic [NK:1]   pick;
  logic          pick_any;
  logic          init1_valid;
  logic [NK:1]   init1_pick;
  logic          init_room;
  logic [KW-1:0] pick_k;
  logic [OW-1:0] pick_i_left;
  logic [OW-1:0] pick_i_ref;
  logic [OW-1:0] pick_i_right;
  logic [OW-1:0] pick_diagonal;
  logic [OW-1:0] pick_diagonal_left;
  logic [OW-1:0] pick_diagonal_right;
  logic [FIFO_CW-1:0] fifo_count;
  logic          init2_valid;
  logic          init3_valid;
  logic          init4_valid;

  // Count the free FIFO entries less the searches in the init stages
  logic [FIFO_CW-1:0] init_credit;
  logic               fifo_pop;

  assign init_room = init_credit != '0;

  always_ff @(posedge clk) begin
    if (job_clear) begin
      init_credit <= FIFO_CW'(FIFO_DEPTH);
    end else begin
      init_credit <= init_credit - FIFO_CW'(pick_any) + FIFO_CW'(fifo_pop);
    end
  end

  always_comb begin
    for (int k = 1; k <= NK; k++) begin
      startable[k] = (state == ST_SEARCH) && !started[k];
      if (left_of(k) != 0) begin
        startable[k] = startable[k] && corank_valid[left_of(k)];
      end
      if (k != NK) begin
        startable[k] = startable[k] && corank_valid[right_of(k)];
      end
    end
  end

  always_comb begin
    pick = '0;
    pick_any = 1'b0;
    for (int n = 0; n < NK; n++) begin
      if (!pick_any && init_room && startable[order_at(n)]) begin
        pick[order_at(n)] = 1'b1;
        pick_any = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_clear) begin
      init1_valid <= 1'b0;
      init1_pick <= '0;
    end else begin
      init1_valid <= pick_any;
      init1_pick <= pick;
    end
  end

  // Init stage 2: read the neighbours of the picked boundary
  // init1_pick is one-hot, so each neighbour is an AND-OR of the boundaries.
  always_comb begin
    pick_k = '0;
    pick_i_left = '0;
    pick_i_ref = '0;
    pick_i_right = '0;
    pick_diagonal = '0;
    pick_diagonal_left = '0;
    pick_diagonal_right = '0;
    for (int k = 1; k <= NK; k++) begin
      pick_k = pick_k | ({KW{init1_pick[k]}} & KW'(k));
      pick_diagonal = pick_diagonal | ({OW{init1_pick[k]}} & diagonal[k]);
      pick_diagonal_left = pick_diagonal_left | ({OW{init1_pick[k]}} & diagonal[left_of(k)]);
      if (left_of(k) != 0) begin
        pick_i_left = pick_i_left | ({OW{init1_pick[k]}} & corank_off[left_of(k)]);
      end
      if (k == NK) begin
        pick_i_right = pick_i_right | ({OW{init1_pick[k]}} & tile_rest_a);
        pick_diagonal_right = pick_diagonal_right | ({OW{init1_pick[k]}} & tile_rest_b);
      end else begin
        pick_i_ref = pick_i_ref | ({OW{init1_pick[k]}} & corank_off[right_of(k)]);
        pick_i_right = pick_i_right | ({OW{init1_pick[k]}} & corank_off[right_of(k)]);
        pick_diagonal_right = pick_diagonal_right | ({OW{init1_pick[k]}} & diagonal[right_of(k)]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_clear || handover) begin
      started <= '0;
    end else begin
      started <= started | pick;
    end
  end

  // Init stage 3: bracket ends before clamping
  logic [KW-1:0] init2_k;
  logic [OW-1:0] init2_i_left;
  logic [OW-1:0] init2_i_ref;
  logic [OW-1:0] init2_i_right;
  logic [OW-1:0] init2_diagonal;
  logic [OW-1:0] init2_diagonal_left;
  logic [OW-1:0] init2_diagonal_right;

  always_ff @(posedge clk) begin
    if (job_clear)
      init2_valid <= 1'b0;
    else
      init2_valid <= init1_valid;
  end

  always_ff @(posedge clk) begin
    init2_k <= pick_k;
    init2_i_left <= pick_i_left;
    init2_i_ref <= pick_i_ref;
    init2_i_right <= pick_i_right;
    init2_diagonal <= pick_diagonal;
    init2_diagonal_left <= pick_diagonal_left;
    init2_diagonal_right <= pick_diagonal_right;
  end

  logic signed [OW+1:0] low_raw;
  logic [OW:0]          high_raw;

  assign low_raw = signed'({2'b00, init2_i_ref}) + signed'({2'b00, init2_diagonal})
                   - signed'({2'b00, init2_diagonal_right});
  assign high_raw = {1'b0, init2_i_left} + {1'b0, init2_diagonal} - {1'b0, init2_diagonal_left};

  // Init stage 4: clamp the bracket and take its first midpoint
  logic [KW-1:0]        init3_k;
  logic signed [OW+1:0] init3_low_raw;
  logic [OW:0]          init3_high_raw;
  logic [OW-1:0]        init3_i_left;
  logic [OW-1:0]        init3_i_right;
  logic [OW-1:0]        init3_diagonal;
  logic [OW-1:0]        init3_j_base;

  always_ff @(posedge clk) begin
    if (job_clear)
      init3_valid <= 1'b0;
    else
      init3_valid <= init2_valid;
  end

  always_ff @(posedge clk) begin
    init3_k <= init2_k;
    init3_low_raw <= low_raw;
    init3_high_raw <= high_raw;
    init3_i_left <= init2_i_left;
    init3_i_right <= init2_i_right;
    init3_diagonal <= init2_diagonal;
    init3_j_base <= tile_j0_base + init2_diagonal;
  end

  // Form the four midpoint sums beside the two compares that choose among them
  logic          low_is_raw;
  logic          high_is_raw;
  logic [OW-1:0] init_low;
  logic [OW-1:0] init_high;
  logic [OW:0]   sum_both_raw;
  logic [OW:0]   sum_low_raw;
  logic [OW:0]   sum_high_raw;
  logic [OW:0]   sum_none_raw;
  logic [OW:0]   init_sum;

  assign low_is_raw = init3_low_raw > signed'({2'b00, init3_i_left});
  assign high_is_raw = init3_high_raw < {1'b0, init3_i_right};
  assign init_low = low_is_raw ? init3_low_raw[OW-1:0] : init3_i_left;
  assign init_high = high_is_raw ? init3_high_raw[OW-1:0] : init3_i_right;
  assign sum_both_raw = {1'b0, init3_low_raw[OW-1:0]} + {1'b0, init3_high_raw[OW-1:0]}
                        + (OW + 1)'(1);
  assign sum_low_raw = {1'b0, init3_low_raw[OW-1:0]} + {1'b0, init3_i_right} + (OW + 1)'(1);
  assign sum_high_raw = {1'b0, init3_i_left} + {1'b0, init3_high_raw[OW-1:0]} + (OW + 1)'(1);
  assign sum_none_raw = {1'b0, init3_i_left} + {1'b0, init3_i_right} + (OW + 1)'(1);

  always_comb begin
    case ({low_is_raw, high_is_raw})
      2'b11: init_sum = sum_both_raw;
      2'b10: init_sum = sum_low_raw;
      2'b01: init_sum = sum_high_raw;
      default: init_sum = sum_none_raw;
    endcase
  end

  // Init stage 5: probe addresses, and the cut rule for an empty bracket
  logic [KW-1:0] init4_k;
  logic [OW-1:0] init4_lo;
  logic [OW-1:0] init4_hi;
  logic [OW-1:0] init4_mid;
  logic [OW-1:0] init4_diagonal;
  logic [OW-1:0] init4_j_base;

  always_ff @(posedge clk) begin
    if (job_clear)
      init4_valid <= 1'b0;
    else
      init4_valid <= init3_valid;
  end

  always_ff @(posedge clk) begin
    init4_k <= init3_k;
    init4_lo <= init_low;
    init4_hi <= init_high;
    init4_mid <= init_sum[OW:1];
    init4_diagonal <= init3_diagonal;
    init4_j_base <= init3_j_base;
  end

  logic          init_skip;
  logic [1:0]    init_phase;
  logic [OW-1:0] init_j_low;

  assign init_j_low = init4_diagonal - init4_lo;
  assign init_skip = (tile_i0_zero && (init4_lo == '0)) || (init_j_low == tile_rest_b);

  always_comb begin
    if (init4_lo != init4_hi) begin
      init_phase = PH_SEARCH;
    end else if (init_skip) begin
      init_phase = PH_NONE;
    end else begin
      init_phase = PH_CUT;
    end
  end

  // Search items
  typedef struct packed {
    logic [1:0]    phase;
    logic [KW-1:0] k;
    logic [OW-1:0] lo;
    logic [OW-1:0] hi;
    logic [OW-1:0] mid;
    logic [OW-1:0] diagonal;
    logic [OW-1:0] j_base;
    logic          pair_seen;
    logic          pair_match;
    logic [OW-1:0] addr_a;
    logic [OW-1:0] addr_b;
  } item_t;

  // Pending searches, in pick order
  item_t              fifo_mem [0:FIFO_DEPTH-1];
  logic [FIFO_AW-1:0] fifo_write;
  logic [FIFO_AW-1:0] fifo_read;
  item_t              fifo_in;
  item_t              fifo_head;
  logic               fifo_push;
  logic               head_ready;

  always_comb begin
    fifo_in.phase = init_phase;
    fifo_in.k = init4_k;
    fifo_in.lo = init4_lo;
    fifo_in.hi = init4_hi;
    fifo_in.mid = init4_mid;
    fifo_in.diagonal = init4_diagonal;
    fifo_in.j_base = init4_j_base;
    fifo_in.pair_seen = 1'b0;
    fifo_in.pair_match = 1'b0;
    fifo_in.addr_a = tile_i0_base + init4_mid;
    fifo_in.addr_b = init4_j_base - init4_mid;
  end

  assign fifo_push = init4_valid;
  assign fifo_head = fifo_mem[fifo_read];
  assign head_ready = fifo_count != '0;

  always_ff @(posedge clk) begin
    if (job_clear) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_push) begin
        fifo_write <= fifo_write + FIFO_AW'(1);
      end
      if (fifo_pop) begin
        fifo_read <= fifo_read + FIFO_AW'(1);
      end
      fifo_count <= fifo_count + FIFO_CW'(fifo_push) - FIFO_CW'(fifo_pop);
    end
  end

  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_fifo
    logic  fifo_clk;
    item_t entry;

    clock_gate fifo_gate (
      .clk        (clk),
      .enable     (fifo_push && fifo_write == FIFO_AW'(e)),
      .reset      (rst),
      .scan_enable(scan_enable),
      .gated_clk  (fifo_clk)
    );

    always_ff @(posedge fifo_clk)
      entry <= fifo_in;

    assign fifo_mem[e] = entry;
  end

  // Probe stage: the registers that drive the window
  logic  probe_item_valid;
  item_t probe_item;
  item_t probe_next;
  logic  probe_next_valid;

  always_ff @(posedge clk) begin
    if (job_clear)
      probe_item_valid <= 1'b0;
    else
      probe_item_valid <= probe_next_valid;
  end

  always_ff @(posedge clk) begin
    probe_item <= probe_next;
  end

  assign probe_valid = probe_item_valid && (probe_item.phase != PH_NONE);
  assign probe_a_addr = probe_item.addr_a;
  assign probe_b_addr = probe_item.addr_b;

  // Precompute stage: both possible next midpoints while the probe is in the window
  logic          read_valid;
  logic [1:0]    read_phase;
  logic [KW-1:0] read_k;
  logic [OW-1:0] read_lo;
  logic [OW-1:0] read_hi;
  logic [OW-1:0] read_mid;
  logic [OW-1:0] read_diagonal;
  logic [OW-1:0] read_j_base;
  logic          read_pair_seen;
  logic          read_pair_match;

  always_ff @(posedge clk) begin
    if (job_clear)
      read_valid <= 1'b0;
    else
      read_valid <= probe_item_valid;
  end

  always_ff @(posedge clk) begin
    read_phase <= probe_item.phase;
    read_k <= probe_item.k;
    read_lo <= probe_item.lo;
    read_hi <= probe_item.hi;
    read_mid <= probe_item.mid;
    read_diagonal <= probe_item.diagonal;
    read_j_base <= probe_item.j_base;
    read_pair_seen <= probe_item.pair_seen;
    read_pair_match <= probe_item.pair_match;
  end

  logic [OW:0]   up_sum;
  logic [OW:0]   down_sum;
  logic [OW-1:0] mid_up;
  logic [OW-1:0] mid_down;
  logic [OW-1:0] mid_less;
  logic [OW-1:0] j_mid;
  logic [OW-1:0] j_low;

  assign up_sum = {1'b0, read_mid} + {1'b0, read_hi} + (OW + 1)'(1);
  assign down_sum = {1'b0, read_lo} + {1'b0, read_mid};
  assign mid_up = up_sum[OW:1];
  assign mid_down = down_sum[OW:1];
  assign mid_less = read_mid - OW'(1);
  assign j_mid = read_diagonal - read_mid;
  assign j_low = read_diagonal - read_lo;

  // Add the base before halving, so each address is one three-input sum: base + floor(s / 2)
  // is (2 base + s) / 2, and base - floor(s / 2) is (2 base - s + 1) / 2, modulo 2048.
  logic [OW:0] addr_a_up;
  logic [OW:0] addr_a_down;
  logic [OW:0] addr_b_up;
  logic [OW:0] addr_b_down;

  assign addr_a_up = {tile_i0_base, 1'b0} + {1'b0, read_mid} + {1'b0, read_hi} + (OW + 1)'(1);
  assign addr_a_down = {tile_i0_base, 1'b0} + {1'b0, read_lo} + {1'b0, read_mid};
  assign addr_b_up = {read_j_base, 1'b0} - {1'b0, read_mid} - {1'b0, read_hi};
  assign addr_b_down = {read_j_base, 1'b0} - {1'b0, read_lo} - {1'b0, read_mid} + (OW + 1)'(1);

  // Compare stage registers
  logic          compare_valid;
  logic [1:0]    compare_phase;
  logic [KW-1:0] compare_k;
  logic [OW-1:0] compare_lo;
  logic [OW-1:0] compare_hi;
  logic [OW-1:0] compare_mid;
  logic [OW-1:0] compare_mid_less;
  logic [OW-1:0] compare_diagonal;
  logic [OW-1:0] compare_j_base;
  logic          compare_pair_seen;
  logic          compare_pair_match;
  logic [OW-1:0] compare_mid_up;
  logic [OW-1:0] compare_mid_down;
  logic [OW-1:0] compare_addr_a_up;
  logic [OW-1:0] compare_addr_a_down;
  logic [OW-1:0] compare_addr_b_up;
  logic [OW-1:0] compare_addr_b_down;
  logic          compare_done_up;
  logic          compare_done_down;
  logic          compare_skip_low;
  logic [OW-1:0] compare_j_mid;
  logic [OW-1:0] compare_j_low;

  always_ff @(posedge clk) begin
    if (job_clear)
      compare_valid <= 1'b0;
    else
      compare_valid <= read_valid;
  end

  always_ff @(posedge clk) begin
    compare_phase <= read_phase;
    compare_k <= read_k;
    compare_lo <= read_lo;
    compare_hi <= read_hi;
    compare_mid <= read_mid;
    compare_mid_less <= mid_less;
    compare_diagonal <= read_diagonal;
    compare_j_base <= read_j_base;
    compare_pair_seen <= read_pair_seen;
    compare_pair_match <= read_pair_match;
    compare_mid_up <= mid_up;
    compare_mid_down <= mid_down;
    compare_addr_a_up <= addr_a_up[OW:1];
    compare_addr_a_down <= addr_a_down[OW:1];
    compare_addr_b_up <= addr_b_up[OW:1];
    compare_addr_b_down <= addr_b_down[OW:1];
    compare_done_up <= (read_mid == read_hi);
    compare_done_down <= (mid_less == read_lo);
    compare_skip_low <= (tile_i0_zero && (read_lo == '0)) || (j_low == tile_rest_b);
    compare_j_mid <= j_mid;
    compare_j_low <= j_low;
  end

  // Compare stage: ties go to A
  //
  // Every register loaded here is prepared twice from registers, for A[i-1] <= B[j] (up) and for
  // the opposite (down), and the key compare only picks one. This leaves a single 2:1 select
  // between the compare, which starts from the window's read data, and the flip-flops.
  logic [KEY_W-1:0] key_a;
  logic [KEY_W-1:0] key_b;
  logic             a_first;
  logic             key_match;
  logic             searching;
  logic             stay_up;
  logic             stay_down;
  item_t            item_up;
  item_t            item_down;
  item_t            probe_up;
  item_t            probe_down;

  assign key_a = probe_a_rec[KEY_W-1:0];
  assign key_b = probe_b_rec[KEY_W-1:0];
  assign a_first = key_a <= key_b;
  assign key_match = key_a == key_b;

  // Keep the slot while the search goes on, or for its cut probe when the pair is unread
  assign searching = compare_valid && (compare_phase == PH_SEARCH);
  assign stay_up = searching && !compare_done_up;
  assign stay_down = searching && (!compare_done_down || (!compare_pair_seen && !compare_skip_low));

  always_comb begin
    item_up.phase = PH_SEARCH;
    item_up.k = compare_k;
    item_up.lo = compare_mid;
    item_up.hi = compare_hi;
    item_up.mid = compare_mid_up;
    item_up.diagonal = compare_diagonal;
    item_up.j_base = compare_j_base;
    item_up.pair_seen = 1'b1;
    item_up.pair_match = key_match;
    item_up.addr_a = compare_addr_a_up;
    item_up.addr_b = compare_addr_b_up;

    item_down.phase = compare_done_down ? PH_CUT : PH_SEARCH;
    item_down.k = compare_k;
    item_down.lo = compare_lo;
    item_down.hi = compare_mid_less;
    item_down.mid = compare_mid_down;
    item_down.diagonal = compare_diagonal;
    item_down.j_base = compare_j_base;
    item_down.pair_seen = compare_pair_seen;
    item_down.pair_match = compare_pair_match;
    item_down.addr_a = compare_addr_a_down;
    item_down.addr_b = compare_addr_b_down;
  end

  assign probe_up = stay_up ? item_up : fifo_head;
  assign probe_down = stay_down ? item_down : fifo_head;

  assign probe_next = a_first ? probe_up : probe_down;

  assign probe_next_valid = (a_first ? stay_up : stay_down) || head_ready;
  assign fifo_pop = !(a_first ? stay_up : stay_down) && head_ready;

  // Result of an item that leaves the ring
  //
  // An item writes its co-rank when its search ends, and its cut flag once the pair is known. A
  // cut or empty item writes the co-rank again.
  logic          up_corank;
  logic          down_corank;
  logic          up_cut;
  logic          down_cut;
  logic          up_cut_value;
  logic          down_cut_value;
  logic [OW-1:0] down_i;
  logic [OW-1:0] down_j;

  assign up_corank = compare_valid && (!searching || compare_done_up);
  assign down_corank = compare_valid && (!searching || compare_done_down);
  assign up_cut = up_corank;
  assign down_cut = compare_valid && (!searching || (compare_done_down
                                                  && (compare_pair_seen || compare_skip_low)));
  assign up_cut_value = (compare_phase != PH_NONE) && key_match;
  assign down_cut_value = (compare_phase == PH_CUT) ? key_match
                          : (searching && compare_pair_seen && compare_pair_match);
  assign down_i = searching ? compare_lo : compare_mid;
  assign down_j = searching ? compare_j_low : compare_j_mid;

  always_ff @(posedge clk) begin
    if (job_clear) begin
      result_corank <= 1'b0;
      result_cut <= 1'b0;
    end else begin
      result_corank <= a_first ? up_corank : down_corank;
      result_cut <= a_first ? up_cut : down_cut;
    end
  end

  always_ff @(posedge clk) begin
    result_cut_value <= a_first ? up_cut_value : down_cut_value;
    result_k <= compare_k;
    result_i <= a_first ? compare_mid : down_i;
    result_j <= a_first ? compare_j_mid : down_j;
  end

  // Per-boundary results
  //
  // Only the low 11 bits of the absolute co-ranks and the carry out of them are stored. The high
  // bits of a boundary are those of the tile start, or one more when the carry is set.
  logic [OW:0] result_bound_i;
  logic [OW:0] result_bound_j;

  assign result_bound_i = {1'b0, i0[OW-1:0]} + {1'b0, result_i};
  assign result_bound_j = {1'b0, j0[OW-1:0]} + {1'b0, result_j};

  always_ff @(posedge clk) begin
    if (job_clear || handover) begin
      corank_valid <= '0;
      cut_valid <= '0;
    end else begin
      for (int k = 1; k <= NK; k++) begin
        if (result_corank && (result_k == KW'(k))) begin
          corank_valid[k] <= 1'b1;
        end
        if (result_cut && (result_k == KW'(k))) begin
          cut_valid[k] <= 1'b1;
        end
      end
    end
  end

  // Leave the boundary values without reset, because corank_valid and cut_valid qualify them.
  for (genvar k = 1; k <= NK; k++) begin : g_bound
    logic          bound_clk;
    logic [OW-1:0] offset;
    logic [OW-1:0] limit_i;
    logic [OW-1:0] limit_j;
    logic          carry_i;
    logic          carry_j;

    clock_gate bound_gate (
      .clk        (clk),
      .enable     (result_corank && (result_k == KW'(k))),
      .reset      (rst),
      .scan_enable(scan_enable),
      .gated_clk  (bound_clk)
    );

    always_ff @(posedge bound_clk) begin
      offset <= result_i;
      limit_i <= result_bound_i[OW-1:0];
      limit_j <= result_bound_j[OW-1:0];
      carry_i <= result_bound_i[OW];
      carry_j <= result_bound_j[OW];
    end

    assign corank_off[k] = offset;
    assign bound_i[k] = limit_i;
    assign bound_j[k] = limit_j;
    assign bound_i_carry[k] = carry_i;
    assign bound_j_carry[k] = carry_j;

    always_ff @(posedge clk) begin
      if (result_cut && (result_k == KW'(k)))
        cut_flag[k] <= result_cut_value;
    end
  end

  // Tile outputs
  //
  // The incremented high bits lag i0, j0 by one cycle, which is never seen because no boundary
  // is written in the first cycles of a tile.
  logic [31-OW:0] i0_high_next;
  logic [31-OW:0] j0_high_next;

  always_ff @(posedge clk) begin
    i0_high_next <= i0[31:OW] + (32 - OW)'(1);
    j0_high_next <= j0[31:OW] + (32 - OW)'(1);
  end

  assign start_i = i0;
  assign start_j = j0;
  assign tile_num = job_tiles;

  assign tile_i[31:0] = i0;
  assign tile_j[31:0] = j0;

  for (genvar k = 1; k <= NK; k++) begin : g_boundary
    assign tile_i[32*k +: 32] = {bound_i_carry[k] ? i0_high_next : i0[31:OW], bound_i[k]};
    assign tile_j[32*k +: 32] = {bound_j_carry[k] ? j0_high_next : j0[31:OW], bound_j[k]};
  end

  assign end_i = tile_i[32*NK +: 32];
  assign end_j = tile_j[32*NK +: 32];

  // The boundary after the last tile under a limit is never cut, as no lane takes its right side.
  assign tile_cut = {cut_flag[NK] && !final_tile, cut_flag[NK-1:1], cut0};

endmodule
