// Reset test of ccd in four states

`timescale 1ns / 1ps

module reset_tb;

  localparam real DEC_HALF_NS = 0.344828;
  localparam real RX_HALF_NS = 1.428570;
  localparam real CFG_HALF_NS = 5.0;
  localparam real WATCH_NS = 2000.0;

  logic        rxa_clk = 1'b0;
  logic        rxa_rst_n = 1'b0;
  logic [19:0] rxa_llr = '0;
  logic        rxa_valid = 1'b0;
  logic        rxa_sop = 1'b0;
  logic [15:0] rxa_frame = '0;
  logic        rxb_clk = 1'b0;
  logic        rxb_rst_n = 1'b0;
  logic [19:0] rxb_llr = '0;
  logic        rxb_valid = 1'b0;
  logic        rxb_sop = 1'b0;
  logic [15:0] rxb_frame = '0;
  logic        dec_clk = 1'b0;
  logic        dec_rst_n = 1'b0;
  logic        pkt_clk = 1'b0;
  logic        pkt_rst_n = 1'b0;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic [19:0] m_axis_tuser;
  logic        m_axis_tready = 1'b1;
  logic        cfg_clk = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  ccd dut (.*);

  // Clocks at their functional periods; pkt_clk is dec_clk halved, the others start out of phase
  always #(DEC_HALF_NS) dec_clk = ~dec_clk;
  always @(posedge dec_clk) pkt_clk <= ~pkt_clk;
  initial begin
    #0.3;
    forever #(RX_HALF_NS) rxa_clk = ~rxa_clk;
  end
  initial begin
    #1.1;
    forever #(RX_HALF_NS) rxb_clk = ~rxb_clk;
  end
  initial begin
    #2.7;
    forever #(CFG_HALF_NS) cfg_clk = ~cfg_clk;
  end

  // Release each reset after its minimum length
  initial begin
    #10 pkt_rst_n = 1'b1;
    #40;
    rxa_rst_n = 1'b1;
    rxb_rst_n = 1'b1;
    dec_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
  end

  // Watch each control output from the end of its domain's reset, on every dec_clk edge
  string names [3] = '{"m_axis_tvalid", "m_axis_tlast", "cfg_ack"};
  real   watched_from [3] = '{10.0, 10.0, 50.0};
  int    unknown_count [3] = '{0, 0, 0};
  real   first_unknown [3] = '{-1.0, -1.0, -1.0};
  real   first_known [3] = '{-1.0, -1.0, -1.0};
  int    samples;

  function automatic logic output_value(int index);
    case (index)
      0: return m_axis_tvalid;
      1: return m_axis_tlast;
      default: return cfg_ack;
    endcase
  endfunction

  always @(dec_clk) begin
    for (int index = 0; index < 3; index++) begin
      if (!$isunknown(output_value(index)) && first_known[index] < 0) begin
        first_known[index] = $realtime;
      end
      if ($realtime >= watched_from[index] && $isunknown(output_value(index))) begin
        if (first_unknown[index] < 0) begin
          first_unknown[index] = $realtime;
        end
        unknown_count[index]++;
      end
    end
    samples++;
  end

  initial begin
    int failed;
    $display("resets low for 50 ns (pkt_rst_n 10 ns) with all clocks running, then watching for %.0f ns", WATCH_NS);
    #(50.0 + WATCH_NS);
    failed = 0;
    for (int index = 0; index < 3; index++) begin
      if (unknown_count[index] != 0) begin
        $error("FAIL %s: unknown on %0d of the edges from %.0f ns, first at %.3f ns", names[index], unknown_count[index],
               watched_from[index], first_unknown[index]);
        failed++;
      end else begin
        $display("PASS %s: known from %.3f ns, and on every edge from %.0f ns to %.0f ns", names[index], first_known[index],
                 watched_from[index], 50.0 + WATCH_NS);
      end
    end
    $display("%0d passed, %0d failed over %0d edges", 3 - failed, failed, samples);
    $finish;
  end

endmodule
