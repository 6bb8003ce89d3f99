// Demodulator output stage

module ccd_top_dem (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [19:0] llr_in,
  input  logic        valid_in,
  input  logic        sop_in,
  input  logic [15:0] frame_in,
  output logic [19:0] llr_out,
  output logic        valid_out,
  output logic        sop_out,
  output logic [15:0] frame_out
);

  logic reset_n;
  logic [19:0] llr_q;
  logic valid_q;
  logic sop_q;
  logic [15:0] frame_q;

  ccd_top_sync u_reset (.clk(clk), .rst_n(rst_n), .reset_n(reset_n));

  // Qualifiers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_q <= 1'b0;
      sop_q <= 1'b0;
    end else begin
      valid_q <= valid_in;
      sop_q <= sop_in;
    end
  end

  // Soft values and frame number
  always_ff @(posedge clk) begin
    llr_q <= llr_in;
    frame_q <= frame_in;
  end

  assign llr_out = llr_q;
  assign valid_out = valid_q;
  assign sop_out = sop_q;
  assign frame_out = frame_q;

endmodule
