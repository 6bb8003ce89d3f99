// Reset synchronizer of a neighbour

module ccd_top_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset_n
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= rst_n;
    stage2_q <= stage1_q;
  end

  assign reset_n = stage2_q;

endmodule
