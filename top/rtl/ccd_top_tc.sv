// Test controller stage

module ccd_top_tc (
  input  logic        dec_clk,
  input  logic        pkt_clk,
  input  logic        rxa_clk,
  input  logic        rxb_clk,
  input  logic        cfg_clk,
  input  logic        scan_en_in,
  input  logic [15:0] scan_in,
  output logic        scan_en_out,
  output logic [15:0] chain_in,
  input  logic [15:0] chain_out,
  output logic [15:0] scan_out
);

  logic [11:0] dec_in_q;
  logic [11:0] dec_out_q;
  logic pkt_in_q;
  logic pkt_out_q;
  logic rxa_in_q;
  logic rxa_out_q;
  logic rxb_in_q;
  logic rxb_out_q;
  logic cfg_in_q;
  logic cfg_out_q;

  // Chains 0 to 11 on dec_clk
  always_ff @(posedge dec_clk) begin
    dec_in_q <= scan_in[11:0];
    dec_out_q <= chain_out[11:0];
  end

  // Chain 12 on pkt_clk
  always_ff @(posedge pkt_clk) begin
    pkt_in_q <= scan_in[12];
    pkt_out_q <= chain_out[12];
  end

  // Chain 13 on rxa_clk
  always_ff @(posedge rxa_clk) begin
    rxa_in_q <= scan_in[13];
    rxa_out_q <= chain_out[13];
  end

  // Chain 14 on rxb_clk
  always_ff @(posedge rxb_clk) begin
    rxb_in_q <= scan_in[14];
    rxb_out_q <= chain_out[14];
  end

  // Chain 15 on cfg_clk
  always_ff @(posedge cfg_clk) begin
    cfg_in_q <= scan_in[15];
    cfg_out_q <= chain_out[15];
  end

  assign scan_en_out = scan_en_in;
  assign chain_in = {cfg_in_q, rxb_in_q, rxa_in_q, pkt_in_q, dec_in_q};
  assign scan_out = {cfg_out_q, rxb_out_q, rxa_out_q, pkt_out_q, dec_out_q};

endmodule
