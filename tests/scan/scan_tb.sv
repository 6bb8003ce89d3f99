// Scan shift test of the ccd netlist

`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = 16;
  localparam int PATTERN_BITS = 256;
  localparam int MAX_LENGTH = 4096;
  localparam real PERIOD_NS = 10.0;

  logic        rxa_clk;
  logic        rxa_rst_n = 1'b1;
  logic [19:0] rxa_llr = '0;
  logic        rxa_valid = 1'b0;
  logic        rxa_sop = 1'b0;
  logic [15:0] rxa_frame = '0;
  logic        rxb_clk;
  logic        rxb_rst_n = 1'b1;
  logic [19:0] rxb_llr = '0;
  logic        rxb_valid = 1'b0;
  logic        rxb_sop = 1'b0;
  logic [15:0] rxb_frame = '0;
  logic        dec_clk;
  logic        dec_rst_n = 1'b1;
  logic        pkt_clk;
  logic        pkt_rst_n = 1'b1;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic [19:0] m_axis_tuser;
  logic        m_axis_tready = 1'b0;
  logic        cfg_clk;
  logic        cfg_rst_n = 1'b1;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  ccd dut (.*);

  // One shift clock into all five clock pins, in phase
  logic shift_clk = 1'b0;
  always #(PERIOD_NS / 2) shift_clk = ~shift_clk;
  assign rxa_clk = shift_clk;
  assign rxb_clk = shift_clk;
  assign dec_clk = shift_clk;
  assign pkt_clk = shift_clk;
  assign cfg_clk = shift_clk;

  logic [31:0] table_entries [CHAINS];
  int          length [CHAINS];
  bit          inverted [CHAINS];
  bit          pattern [CHAINS][MAX_LENGTH + PATTERN_BITS];
  int          measured [CHAINS];
  int          mismatches [CHAINS];
  int          first_mismatch [CHAINS];
  int          longest;
  int          cycles;
  int          passed;
  int          failed;
  string       table_file;

  // Make a pseudo-random pattern for each chain, with runs of ones and zeros at its start
  task automatic make_patterns();
    logic [15:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 16'hace1 ^ (16'h1234 * (chain + 1));
      for (int position = 0; position < MAX_LENGTH + PATTERN_BITS; position++) begin
        state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
        pattern[chain][position] = state[0];
      end
      for (int position = 0; position < 8; position++) begin
        pattern[chain][position] = 1'b1;
        pattern[chain][position + 8] = 1'b0;
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "FAIL no chain table given (+chains=FILE)");
    end
    $readmemh(table_file, table_entries);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(table_entries[chain]) || table_entries[chain] < 2) begin
        $fatal(1, "FAIL chain table %s has no entry for chain %0d", table_file, chain);
      end
      length[chain] = table_entries[chain] >> 1;
      inverted[chain] = table_entries[chain][0];
      if (length[chain] > MAX_LENGTH - 8) begin
        $fatal(1, "FAIL chain %0d has %0d flops, more than the test holds", chain, length[chain]);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      measured[chain] = -1;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
    make_patterns();
    cycles = longest + 8 + PATTERN_BITS;
    $display("shifting %0d cycles at %.0f MHz with scan_en high, longest chain %0d flops", cycles, 1000.0 / PERIOD_NS,
             longest);

    // Drive each bit while the clock is low, and read the outputs there after each shift
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern[chain][0];
    end
    for (int shifts = 1; shifts <= cycles; shifts++) begin
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (measured[chain] < 0 && !$isunknown(scan_out[chain])) begin
          measured[chain] = shifts;
        end
        if (shifts >= length[chain] && shifts < length[chain] + PATTERN_BITS) begin
          if (scan_out[chain] !== (pattern[chain][shifts - length[chain]] ^ inverted[chain])) begin
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = shifts - length[chain];
            end
            mismatches[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][shifts];
      end
    end

    // Judge each chain
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (measured[chain] < 0) begin
        $error("FAIL chain %0d: no known bit came out in %0d shifts, the stitched order has %0d flops", chain, cycles,
               length[chain]);
        failed++;
      end else if (measured[chain] != length[chain]) begin
        $error("FAIL chain %0d: the first known bit came out after %0d shifts, the stitched order has %0d flops",
               chain, measured[chain], length[chain]);
        failed++;
      end else if (mismatches[chain] != 0) begin
        $error("FAIL chain %0d: %0d of %0d bits came out wrong, the first at bit %0d", chain, mismatches[chain],
               PATTERN_BITS, first_mismatch[chain]);
        failed++;
      end else begin
        $display("PASS chain %0d: %0d flops, %0d bits out intact%s", chain, length[chain], PATTERN_BITS,
                 inverted[chain] ? ", inverted" : "");
        passed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
