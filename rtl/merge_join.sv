// Merge-join engine top

module merge_join
  import mj_pkg::*;
(
  input  logic                         clk_join,
  input  logic                         rst_join_n,

  // stream A
  input  logic [BEAT_RECS*REC_W-1:0]   a_tdata,
  input  logic [31:0]                  a_tkeep,
  input  logic                         a_tuser,
  input  logic                         a_tlast,
  input  logic                         a_tvalid,
  output logic                         a_tready,

  // stream B
  input  logic [BEAT_RECS*REC_W-1:0]   b_tdata,
  input  logic [31:0]                  b_tkeep,
  input  logic                         b_tlast,
  input  logic                         b_tvalid,
  output logic                         b_tready,

  // joined stream
  output logic [BEAT_RECS*JOIN_W-1:0]  m_tdata,
  output logic [BEAT_RECS*JOIN_W/8-1:0] m_tkeep,
  output logic                         m_tuser,
  output logic                         m_tlast,
  output logic                         m_tvalid,
  input  logic                         m_tready,

  // fabric pass-through
  input  logic                         clk_fabric,
  input  logic                         rst_fabric_n,
  input  logic [511:0]                 fab_in_data,
  input  logic                         fab_in_valid,
  output logic [511:0]                 fab_out_data,
  output logic                         fab_out_valid,

  // scan
  input  logic                         scan_enable,
  input  logic [SCAN_TOP-1:0]          scan_in,
  output logic [SCAN_TOP-1:0]          scan_out
);

  localparam int STATUS_W = 3 * COUNT_W + TILE_W + 2;
  localparam int CLUSTER_CHAINS = CLUSTERS * SCAN_CLUSTER;

  // join reset
  logic rst_join_sync_n;
  logic rst_spine_n;
  logic rst;

  sync_2ff u_rst_sync (
    .clk(clk_join),
    .d  (rst_join_n),
    .q  (rst_join_sync_n)
  );

  always_ff @(posedge clk_join) begin
    rst_spine_n <= rst_join_sync_n;
  end

  assign rst = !rst_spine_n;

  // The port handshakes are cut from the synchronizer's output, one edge ahead of rst: a_tready,
  // b_tready and m_tvalid are then low in the values that the fourth edge after the assertion
  // samples, while the logic behind them is reset by rst at that edge.
  logic port_rst;

  assign port_rst = !rst_join_sync_n;

  // job control and configuration
  logic                         job_release;
  logic [KEY_W-1:0]             key_mask;
  logic [TILE_W-1:0]            tile_limit;
  logic                         cfg_valid;
  logic [KEY_W-1:0]             cfg_mask;
  logic [TILE_W-1:0]            cfg_limit;
  logic                         a_started;
  logic                         limit_reached;
  logic [COUNT_W-1:0]           a_records;
  logic [COUNT_W-1:0]           b_records;
  logic                         a_done;
  logic                         b_done;

  // beats into the window
  logic                         a_wr_valid;
  logic                         a_wr_ready;
  logic [BEAT_RECS*REC_W-1:0]   a_wr_data;
  logic [2:0]                   a_wr_nrec;
  logic                         a_wr_last;
  logic                         b_wr_valid;
  logic                         b_wr_ready;
  logic [BEAT_RECS*REC_W-1:0]   b_wr_data;
  logic [2:0]                   b_wr_nrec;
  logic                         b_wr_last;

  // stream inputs
  stream_in #(
    .IS_A(1'b1)
  ) u_stream_a (
    .clk        (clk_join),
    .rst        (rst),
    .port_rst   (port_rst),
    .scan_enable(scan_enable),
    .s_tdata    (a_tdata),
    .s_tkeep    (a_tkeep),
    .s_tuser    (a_tuser),
    .s_tlast    (a_tlast),
    .s_tvalid   (a_tvalid),
    .s_tready   (a_tready),
    .allow      (1'b1),
    .key_mask   (key_mask),
    .discard    (limit_reached),
    .job_release(job_release),
    .cfg_valid  (cfg_valid),
    .cfg_mask   (cfg_mask),
    .cfg_limit  (cfg_limit),
    .started    (a_started),
    .wr_valid   (a_wr_valid),
    .wr_ready   (a_wr_ready),
    .wr_data    (a_wr_data),
    .wr_nrec    (a_wr_nrec),
    .wr_last    (a_wr_last),
    .rel_count  (a_records),
    .rel_done   (a_done)
  );

  stream_in #(
    .IS_A(1'b0)
  ) u_stream_b (
    .clk        (clk_join),
    .rst        (rst),
    .port_rst   (port_rst),
    .scan_enable(scan_enable),
    .s_tdata    (b_tdata),
    .s_tkeep    (b_tkeep),
    .s_tuser    (1'b0),
    .s_tlast    (b_tlast),
    .s_tvalid   (b_tvalid),
    .s_tready   (b_tready),
    .allow      (a_started),
    .key_mask   (key_mask),
    .discard    (limit_reached),
    .job_release(job_release),
    .cfg_valid  (),
    .cfg_mask   (),
    .cfg_limit  (),
    .started    (),
    .wr_valid   (b_wr_valid),
    .wr_ready   (b_wr_ready),
    .wr_data    (b_wr_data),
    .wr_nrec    (b_wr_nrec),
    .wr_last    (b_wr_last),
    .rel_count  (b_records),
    .rel_done   (b_done)
  );

  // window
  logic [COUNT_W-1:0]           a_written;
  logic                         a_ended;
  logic [COUNT_W-1:0]           b_written;
  logic                         b_ended;
  logic [COUNT_W-1:0]           free_a;
  logic [COUNT_W-1:0]           free_b;
  logic                         probe_valid;
  logic [WIN_AW-1:0]            probe_a_addr;
  logic [WIN_AW-1:0]            probe_b_addr;
  logic [REC_W-1:0]             probe_a_rec;
  logic [REC_W-1:0]             probe_b_rec;
  logic [GLANES-1:0]            rd_req;
  logic [GLANES-1:0]            rd_side;
  logic [GLANES*WIN_AW-1:0]     rd_addr;
  logic [GLANES-1:0]            rd_gnt;
  logic [GLANES-1:0]            rd_dvalid;
  logic [GLANES*2*REC_W-1:0]    rd_data;

  window_buffer u_window (
    .clk         (clk_join),
    .rst         (rst),
    .scan_enable (scan_enable),
    .job_release (job_release),
    .a_wr_valid  (a_wr_valid),
    .a_wr_ready  (a_wr_ready),
    .a_wr_data   (a_wr_data),
    .a_wr_nrec   (a_wr_nrec),
    .a_wr_last   (a_wr_last),
    .b_wr_valid  (b_wr_valid),
    .b_wr_ready  (b_wr_ready),
    .b_wr_data   (b_wr_data),
    .b_wr_nrec   (b_wr_nrec),
    .b_wr_last   (b_wr_last),
    .a_written   (a_written),
    .a_ended     (a_ended),
    .b_written   (b_written),
    .b_ended     (b_ended),
    .free_a      (free_a),
    .free_b      (free_b),
    .probe_valid (probe_valid),
    .probe_a_addr(probe_a_addr),
    .probe_b_addr(probe_b_addr),
    .probe_a_rec (probe_a_rec),
    .probe_b_rec (probe_b_rec),
    .rd_req      (rd_req),
    .rd_side     (rd_side),
    .rd_addr     (rd_addr),
    .rd_gnt      (rd_gnt),
    .rd_dvalid   (rd_dvalid),
    .rd_data     (rd_data)
  );

  // split search
  logic [COUNT_W-1:0]           start_i;
  logic [COUNT_W-1:0]           start_j;
  logic                         tile_valid;
  logic                         tile_ready;
  logic [(GLANES+1)*COUNT_W-1:0] tile_i;
  logic [(GLANES+1)*COUNT_W-1:0] tile_j;
  logic [GLANES:0]              tile_cut;
  logic [TILE_W-1:0]            tile_num;
  logic                         search_done;
  logic [TILE_W-1:0]            job_tiles;

  split_search u_search (
    .clk          (clk_join),
    .rst          (rst),
    .scan_enable  (scan_enable),
    .job_release  (job_release),
    .a_written    (a_written),
    .a_ended      (a_ended),
    .b_written    (b_written),
    .b_ended      (b_ended),
    .tile_limit   (tile_limit),
    .probe_valid  (probe_valid),
    .probe_a_addr (probe_a_addr),
    .probe_b_addr (probe_b_addr),
    .probe_a_rec  (probe_a_rec),
    .probe_b_rec  (probe_b_rec),
    .start_i      (start_i),
    .start_j      (start_j),
    .tile_valid   (tile_valid),
    .tile_ready   (tile_ready),
    .tile_i       (tile_i),
    .tile_j       (tile_j),
    .tile_cut     (tile_cut),
    .tile_num     (tile_num),
    .search_done  (search_done),
    .job_tiles    (job_tiles),
    .limit_reached(limit_reached)
  );

  // distributor
  logic [GLANES-1:0]            dist_valid;
  logic [GLANES-1:0]            dist_kind;
  logic [GLANES*REC_W-1:0]      dist_data;
  logic [GLANES-1:0]            dist_credit;

  distributor u_distributor (
    .clk        (clk_join),
    .rst        (rst),
    .scan_enable(scan_enable),
    .tile_valid (tile_valid),
    .tile_ready (tile_ready),
    .tile_i     (tile_i),
    .tile_j     (tile_j),
    .tile_cut   (tile_cut),
    .tile_num   (tile_num),
    .start_i    (start_i),
    .start_j    (start_j),
    .free_a     (free_a),
    .free_b     (free_b),
    .rd_req     (rd_req),
    .rd_side    (rd_side),
    .rd_addr    (rd_addr),
    .rd_gnt     (rd_gnt),
    .rd_dvalid  (rd_dvalid),
    .rd_data    (rd_data),
    .dist_valid (dist_valid),
    .dist_kind  (dist_kind),
    .dist_data  (dist_data),
    .dist_credit(dist_credit)
  );

  // join clusters
  logic [CLUSTERS-1:0]          coll_valid;
  logic [2*CLUSTERS-1:0]        coll_kind;
  logic [JOIN_W*CLUSTERS-1:0]   coll_data;
  logic [CLUSTERS-1:0]          coll_credit;
  logic [GLANES-1:0]            carry_req;
  logic [GLANES-1:0]            carry_side;
  logic [TAG_W*GLANES-1:0]      carry_tag;
  logic [GLANES-1:0]            carry_grant;

  join_cluster u_cluster_0 (
    .clk_join     (clk_join),
    .rst_join_n   (rst_spine_n),
    .dist_valid   (dist_valid[0*LANES +: LANES]),
    .dist_kind    (dist_kind[0*LANES +: LANES]),
    .dist_data    (dist_data[0*LANES*REC_W +: LANES*REC_W]),
    .dist_credit  (dist_credit[0*LANES +: LANES]),
    .coll_valid   (coll_valid[0]),
    .coll_kind    (coll_kind[0*2 +: 2]),
    .coll_lane    (),
    .coll_data    (coll_data[0*JOIN_W +: JOIN_W]),
    .coll_credit  (coll_credit[0]),
    .coll_req     (carry_req[0*LANES +: LANES]),
    .coll_req_side(carry_side[0*LANES +: LANES]),
    .coll_req_tag (carry_tag[0*LANES*TAG_W +: LANES*TAG_W]),
    .coll_grant   (carry_grant[0*LANES +: LANES]),
    .scan_enable  (scan_enable),
    .scan_in      (scan_in[0*SCAN_CLUSTER +: SCAN_CLUSTER]),
    .scan_out     (scan_out[0*SCAN_CLUSTER +: SCAN_CLUSTER])
  );

  join_cluster u_cluster_1 (
    .clk_join     (clk_join),
    .rst_join_n   (rst_spine_n),
    .dist_valid   (dist_valid[1*LANES +: LANES]),
    .dist_kind    (dist_kind[1*LANES +: LANES]),
    .dist_data    (dist_data[1*LANES*REC_W +: LANES*REC_W]),
    .dist_credit  (dist_credit[1*LANES +: LANES]),
    .coll_valid   (coll_valid[1]),
    .coll_kind    (coll_kind[1*2 +: 2]),
    .coll_lane    (),
    .coll_data    (coll_data[1*JOIN_W +: JOIN_W]),
    .coll_credit  (coll_credit[1]),
    .coll_req     (carry_req[1*LANES +: LANES]),
    .coll_req_side(carry_side[1*LANES +: LANES]),
    .coll_req_tag (carry_tag[1*LANES*TAG_W +: LANES*TAG_W]),
    .coll_grant   (carry_grant[1*LANES +: LANES]),
    .scan_enable  (scan_enable),
    .scan_in      (scan_in[1*SCAN_CLUSTER +: SCAN_CLUSTER]),
    .scan_out     (scan_out[1*SCAN_CLUSTER +: SCAN_CLUSTER])
  );

  join_cluster u_cluster_2 (
    .clk_join     (clk_join),
    .rst_join_n   (rst_spine_n),
    .dist_valid   (dist_valid[2*LANES +: LANES]),
    .dist_kind    (dist_kind[2*LANES +: LANES]),
    .dist_data    (dist_data[2*LANES*REC_W +: LANES*REC_W]),
    .dist_credit  (dist_credit[2*LANES +: LANES]),
    .coll_valid   (coll_valid[2]),
    .coll_kind    (coll_kind[2*2 +: 2]),
    .coll_lane    (),
    .coll_data    (coll_data[2*JOIN_W +: JOIN_W]),
    .coll_credit  (coll_credit[2]),
    .coll_req     (carry_req[2*LANES +: LANES]),
    .coll_req_side(carry_side[2*LANES +: LANES]),
    .coll_req_tag (carry_tag[2*LANES*TAG_W +: LANES*TAG_W]),
    .coll_grant   (carry_grant[2*LANES +: LANES]),
    .scan_enable  (scan_enable),
    .scan_in      (scan_in[2*SCAN_CLUSTER +: SCAN_CLUSTER]),
    .scan_out     (scan_out[2*SCAN_CLUSTER +: SCAN_CLUSTER])
  );

  join_cluster u_cluster_3 (
    .clk_join     (clk_join),
    .rst_join_n   (rst_spine_n),
    .dist_valid   (dist_valid[3*LANES +: LANES]),
    .dist_kind    (dist_kind[3*LANES +: LANES]),
    .dist_data    (dist_data[3*LANES*REC_W +: LANES*REC_W]),
    .dist_credit  (dist_credit[3*LANES +: LANES]),
    .coll_valid   (coll_valid[3]),
    .coll_kind    (coll_kind[3*2 +: 2]),
    .coll_lane    (),
    .coll_data    (coll_data[3*JOIN_W +: JOIN_W]),
    .coll_credit  (coll_credit[3]),
    .coll_req     (carry_req[3*LANES +: LANES]),
    .coll_req_side(carry_side[3*LANES +: LANES]),
    .coll_req_tag (carry_tag[3*LANES*TAG_W +: LANES*TAG_W]),
    .coll_grant   (carry_grant[3*LANES +: LANES]),
    .scan_enable  (scan_enable),
    .scan_in      (scan_in[3*SCAN_CLUSTER +: SCAN_CLUSTER]),
    .scan_out     (scan_out[3*SCAN_CLUSTER +: SCAN_CLUSTER])
  );

  // boundary fix-up
  logic                         item_valid;
  logic [1:0]                   item_kind;
  logic [REC_W-1:0]             item_data;
  logic                         fix_valid;
  logic                         fix_ready;
  logic [JOIN_W-1:0]            fix_data;
  logic                         overflow_set;
  logic                         fixup_idle;

  boundary_fixup u_fixup (
    .clk         (clk_join),
    .rst         (rst),
    .scan_enable (scan_enable),
    .carry_req   (carry_req),
    .carry_side  (carry_side),
    .carry_tag   (carry_tag),
    .carry_grant (carry_grant),
    .item_valid  (item_valid),
    .item_kind   (item_kind),
    .item_data   (item_data),
    .fix_valid   (fix_valid),
    .fix_ready   (fix_ready),
    .fix_data    (fix_data),
    .overflow_set(overflow_set),
    .idle        (fixup_idle)
  );

  // collector and status
  logic [STATUS_W-1:0]          status_word;
  logic [2:0]                   joined_add;

  collector u_collector (
    .clk         (clk_join),
    .rst         (rst),
    .port_rst    (port_rst),
    .scan_enable (scan_enable),
    .coll_valid  (coll_valid),
    .coll_kind   (coll_kind),
    .coll_data   (coll_data),
    .coll_credit (coll_credit),
    .item_valid  (item_valid),
    .item_kind   (item_kind),
    .item_data   (item_data),
    .fix_valid   (fix_valid),
    .fix_ready   (fix_ready),
    .fix_data    (fix_data),
    .fixup_idle  (fixup_idle),
    .rel_done_a  (a_done),
    .rel_done_b  (b_done),
    .search_done (search_done),
    .job_tiles   (job_tiles),
    .status_word (status_word),
    .joined_add  (joined_add),
    .m_tdata     (m_tdata),
    .m_tkeep     (m_tkeep),
    .m_tuser     (m_tuser),
    .m_tlast     (m_tlast),
    .m_tvalid    (m_tvalid),
    .m_tready    (m_tready),
    .job_release (job_release)
  );

  config_status u_config (
    .clk          (clk_join),
    .rst          (rst),
    .cfg_valid    (cfg_valid),
    .cfg_mask     (cfg_mask),
    .cfg_limit    (cfg_limit),
    .key_mask     (key_mask),
    .tile_limit   (tile_limit),
    .joined_add   (joined_add),
    .overflow_set (overflow_set),
    .job_release  (job_release),
    .a_records    (a_records),
    .b_records    (b_records),
    .job_tiles    (job_tiles),
    .limit_reached(limit_reached),
    .status_word  (status_word)
  );

  // fabric pass-through
  fabric_pipe u_fabric (
    .clk_fabric   (clk_fabric),
    .rst_fabric_n (rst_fabric_n),
    .scan_enable  (scan_enable),
    .fab_in_data  (fab_in_data),
    .fab_in_valid (fab_in_valid),
    .fab_out_data (fab_out_data),
    .fab_out_valid(fab_out_valid)
  );

  // Tie the spine's own chain ends low until scan is inserted after synthesis
  assign scan_out[SCAN_TOP-1:CLUSTER_CHAINS] = '0;

endmodule
