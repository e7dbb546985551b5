// Fabric pass-through stages

module fabric_pipe (
  input  logic         clk_fabric,
  input  logic         rst_fabric_n,
  input  logic         scan_enable,
  input  logic [511:0] fab_in_data,
  input  logic         fab_in_valid,
  output logic [511:0] fab_out_data,
  output logic         fab_out_valid
);

  logic         stage1_valid;
  logic [511:0] stage1_data;
  logic         stage1_clk;
  logic         stage2_clk;

  // clear only the valid bits, so the first word after release keeps two edges of latency
  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      stage1_valid <= 1'b0;
      fab_out_valid <= 1'b0;
    end else begin
      stage1_valid <= fab_in_valid;
      fab_out_valid <= stage1_valid;
    end
  end

  // gate stage 1 on the input valid
  clock_gate stage1_gate (
    .clk        (clk_fabric),
    .enable     (fab_in_valid),
    .reset      (1'b0),
    .scan_enable(scan_enable),
    .gated_clk  (stage1_clk)
  );

  always_ff @(posedge stage1_clk)
    stage1_data <= fab_in_data;

  // gate stage 2 on stage 1's valid
  clock_gate stage2_gate (
    .clk        (clk_fabric),
    .enable     (stage1_valid),
    .reset      (1'b0),
    .scan_enable(scan_enable),
    .gated_clk  (stage2_clk)
  );

  // Hold stage 2 inverted, because the kit's flops have only an inverted output, so each
  // output port is driven straight from its flop
  logic [511:0] stage2_data_n;

  always_ff @(posedge stage2_clk)
    stage2_data_n <= ~stage1_data;

  assign fab_out_data = ~stage2_data_n;

endmodule
