// Register controller stage

module ccd_top_rc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req_in,
  input  logic        we_in,
  input  logic [11:0] addr_in,
  input  logic [31:0] wdata_in,
  output logic        req_out,
  output logic        we_out,
  output logic [11:0] addr_out,
  output logic [31:0] wdata_out,
  input  logic        ack_in,
  input  logic [31:0] rdata_in,
  output logic        ack_out,
  output logic [31:0] rdata_out
);

  logic reset_n;
  logic req_q;
  logic we_q;
  logic [11:0] addr_q;
  logic [31:0] wdata_q;
  logic ack_q;
  logic [31:0] rdata_q;

  ccd_top_sync u_reset (.clk(clk), .rst_n(rst_n), .reset_n(reset_n));

  // Request and acknowledge levels
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      req_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      req_q <= req_in;
      ack_q <= ack_in;
    end
  end

  // Request and response words
  always_ff @(posedge clk) begin
    we_q <= we_in;
    addr_q <= addr_in;
    wdata_q <= wdata_in;
    rdata_q <= rdata_in;
  end

  assign req_out = req_q;
  assign we_out = we_q;
  assign addr_out = addr_q;
  assign wdata_out = wdata_q;
  assign ack_out = ack_q;
  assign rdata_out = rdata_q;

endmodule
