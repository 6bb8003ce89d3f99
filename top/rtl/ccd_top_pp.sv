// Packet processor input slice

module ccd_top_pp #(
  parameter int WIDTH = 53
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] s_data,
  input  logic             s_valid,
  output logic             s_ready,
  output logic [WIDTH-1:0] m_data,
  output logic             m_valid,
  input  logic             m_ready
);

  logic reset_n;
  logic [WIDTH-1:0] data_q;
  logic [WIDTH-1:0] skid_data_q;
  logic valid_q;
  logic skid_valid_q;
  logic ready_q;
  logic accept;
  logic drain;
  logic skid_next;

  ccd_top_sync u_reset (.clk(clk), .rst_n(rst_n), .reset_n(reset_n));

  // Handshakes
  // The output stage can take a word when it is empty or its word leaves. A word accepted while it is full goes to
  // the skid register, and TREADY falls one cycle later, so the block's TREADY comes straight from a flop.
  assign accept = s_valid && ready_q;
  assign drain = !valid_q || m_ready;
  assign skid_next = skid_valid_q ? !drain : accept && !drain;

  // Valid and ready
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      if (drain) valid_q <= skid_valid_q || accept;
      skid_valid_q <= skid_next;
      ready_q <= !skid_next;
    end
  end

  // Data
  always_ff @(posedge clk) begin
    if (drain) data_q <= skid_valid_q ? skid_data_q : s_data;
    if (accept && !drain && !skid_valid_q) skid_data_q <= s_data;
  end

  assign s_ready = ready_q;
  assign m_data = data_q;
  assign m_valid = valid_q;

endmodule
