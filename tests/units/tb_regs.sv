// Register port unit bench

module tb_regs;

  logic        cfg_clk = 1'b0;
  logic        dec_clk = 1'b0;
  logic        pkt_clk = 1'b0;
  logic        rxa_clk = 1'b0;
  logic        rxb_clk = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        dec_rst_n = 1'b0;
  logic        pkt_rst_n = 1'b0;
  logic        rxa_rst_n = 1'b0;
  logic        rxb_rst_n = 1'b0;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        rxa_sop = 1'b0;
  logic        rxb_sop = 1'b0;
  logic        release_pulse = 1'b0;
  logic        release_single = 1'b0;
  logic [15:0] release_gap_amount = '0;
  logic [1:0]  count_duplicate = 2'b00;
  logic        duplicate_pulse = 1'b0;
  logic        count_decode_fail = 1'b0;
  logic [15:0] timeout;
  logic [2:0]  offset;

  logic        dec_reset_n;
  logic        dec_cfg_reset_n;
  logic        rxa_reset_n;
  logic        rxa_dec_reset_n;
  logic        rxa_cfg_reset_n;
  logic        rxb_reset_n;
  logic        rxb_dec_reset_n;
  logic        rxb_cfg_reset_n;
  logic        cfg_reset_n;
  logic        cfg_dec_reset_n;
  logic        cfg_pkt_reset_n;
  logic        cfg_rxa_reset_n;
  logic        cfg_rxb_reset_n;
  logic        dec_request;
  logic        dec_write;
  logic [2:0]  dec_select;
  logic [15:0] dec_write_data;
  logic        dec_acknowledge;
  logic [15:0] dec_read_data;
  logic        rxa_request;
  logic        rxb_request;
  logic [1:0]  counter_select;
  logic        rxa_acknowledge;
  logic [15:0] rxa_counter_data;
  logic        rxb_acknowledge;
  logic [15:0] rxb_counter_data;

  int          failures = 0;
  logic [31:0] value;
  bit          acknowledged;

  always #5000 cfg_clk = !cfg_clk;
  always #345 dec_clk = !dec_clk;
  always #690 pkt_clk = !pkt_clk;
  always #1428 rxa_clk = !rxa_clk;
  always #1431 rxb_clk = !rxb_clk;

  ccd_resets u_resets (
    .dec_clk         (dec_clk),
    .pkt_clk         (pkt_clk),
    .rxa_clk         (rxa_clk),
    .rxb_clk         (rxb_clk),
    .cfg_clk         (cfg_clk),
    .dec_rst_n       (dec_rst_n),
    .pkt_rst_n       (pkt_rst_n),
    .rxa_rst_n       (rxa_rst_n),
    .rxb_rst_n       (rxb_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .dec_reset_n     (dec_reset_n),
    .dec_pkt_reset_n (),
    .dec_rxa_reset_n (),
    .dec_rxb_reset_n (),
    .dec_cfg_reset_n (dec_cfg_reset_n),
    .pkt_reset_n     (),
    .rxa_reset_n     (rxa_reset_n),
    .rxa_dec_reset_n (rxa_dec_reset_n),
    .rxa_cfg_reset_n (rxa_cfg_reset_n),
    .rxb_reset_n     (rxb_reset_n),
    .rxb_dec_reset_n (rxb_dec_reset_n),
    .rxb_cfg_reset_n (rxb_cfg_reset_n),
    .cfg_reset_n     (cfg_reset_n),
    .cfg_dec_reset_n (cfg_dec_reset_n),
    .cfg_pkt_reset_n (cfg_pkt_reset_n),
    .cfg_rxa_reset_n (cfg_rxa_reset_n),
    .cfg_rxb_reset_n (cfg_rxb_reset_n)
  );

  ccd_regs u_regs (
    .clk              (cfg_clk),
    .reset_n          (cfg_reset_n),
    .dec_reset_n      (cfg_dec_reset_n),
    .pkt_reset_n      (cfg_pkt_reset_n),
    .rxa_reset_n      (cfg_rxa_reset_n),
    .rxb_reset_n      (cfg_rxb_reset_n),
    .cfg_req          (cfg_req),
    .cfg_we           (cfg_we),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .dec_request      (dec_request),
    .dec_write        (dec_write),
    .dec_select       (dec_select),
    .dec_write_data   (dec_write_data),
    .dec_acknowledge  (dec_acknowledge),
    .dec_read_data    (dec_read_data),
    .rxa_request      (rxa_request),
    .rxb_request      (rxb_request),
    .counter_select   (counter_select),
    .rxa_acknowledge  (rxa_acknowledge),
    .rxa_counter_data (rxa_counter_data),
    .rxb_acknowledge  (rxb_acknowledge),
    .rxb_counter_data (rxb_counter_data)
  );

  ccd_regs_dec u_regs_dec (
    .clk                (dec_clk),
    .reset_n            (dec_reset_n),
    .cfg_reset_n        (dec_cfg_reset_n),
    .request            (dec_request),
    .write              (dec_write),
    .select             (dec_select),
    .write_data         (dec_write_data),
    .acknowledge        (dec_acknowledge),
    .read_data          (dec_read_data),
    .release_pulse      (release_pulse),
    .release_single     (release_single),
    .release_gap_amount (release_gap_amount),
    .count_duplicate    (count_duplicate | {1'b0, duplicate_pulse}),
    .count_decode_fail  (count_decode_fail),
    .timeout            (timeout),
    .offset             (offset)
  );

  // Front ends as the far side of the counter reads
  ccd_fe u_fea (
    .clk                 (rxa_clk),
    .reset_n             (rxa_reset_n),
    .dec_reset_n         (rxa_dec_reset_n),
    .cfg_reset_n         (rxa_cfg_reset_n),
    .scan_en             (1'b0),
    .llr                 (20'd0),
    .valid               (rxa_sop),
    .sop                 (rxa_sop),
    .frame               (16'd0),
    .full                (),
    .slot_frames         (),
    .consumed            (4'd0),
    .buf_read_clk        (dec_clk),
    .buf_read_enable     (1'b0),
    .buf_read_address    (7'd0),
    .buf_read_data       (),
    .counter_request     (rxa_request),
    .counter_select      (counter_select),
    .counter_acknowledge (rxa_acknowledge),
    .counter_data        (rxa_counter_data)
  );

  ccd_fe u_feb (
    .clk                 (rxb_clk),
    .reset_n             (rxb_reset_n),
    .dec_reset_n         (rxb_dec_reset_n),
    .cfg_reset_n         (rxb_cfg_reset_n),
    .scan_en             (1'b0),
    .llr                 (20'd0),
    .valid               (rxb_sop),
    .sop                 (rxb_sop),
    .frame               (16'd0),
    .full                (),
    .slot_frames         (),
    .consumed            (4'd0),
    .buf_read_clk        (dec_clk),
    .buf_read_enable     (1'b0),
    .buf_read_address    (7'd0),
    .buf_read_data       (),
    .counter_request     (rxb_request),
    .counter_select      (counter_select),
    .counter_acknowledge (rxb_acknowledge),
    .counter_data        (rxb_counter_data)
  );

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      failures++;
      $display("FAIL %s", message);
    end
  endtask

  // Watch the four-phase rules
  always @(posedge cfg_clk) begin
    if (!cfg_ack) begin
      check(cfg_rdata == 32'd0, "cfg_rdata not 0 outside an acknowledge");
    end
  end

  // Raise a request and wait up to a number of cfg cycles for the acknowledge
  task automatic start_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    @(posedge cfg_clk);
    #1;
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
  endtask

  task automatic wait_acknowledge(input int cycles, output bit seen, output logic [31:0] data);
    seen = 1'b0;
    for (int k = 0; k < cycles && !seen; k++) begin
      @(posedge cfg_clk);
      seen = cfg_ack;
      data = cfg_rdata;
    end
  endtask

  task automatic finish_access();
    #1;
    cfg_req = 1'b0;
    for (int k = 0; k < 10 && cfg_ack; k++) begin
      @(posedge cfg_clk);
    end
    check(!cfg_ack, "cfg_ack stayed high after cfg_req fell");
  endtask

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_value);
    bit seen;
    start_access(write, address, data);
    wait_acknowledge(20, seen, read_value);
    check(seen, $sformatf("no acknowledge for %s of 0x%03h", write ? "write" : "read", address));
    finish_access();
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] read_value;
    access(1'b0, address, 32'd0, read_value);
    check(read_value == expected, $sformatf("%s reads 0x%08h, expected 0x%08h", name, read_value, expected));
  endtask

  task automatic pulse_dec(ref logic signal);
    @(posedge dec_clk);
    #1;
    signal = 1'b1;
    @(posedge dec_clk);
    #1;
    signal = 1'b0;
  endtask

  task automatic sop_pulse(input int link);
    if (link == 0) begin
      @(posedge rxa_clk);
      #1;
      rxa_sop = 1'b1;
      @(posedge rxa_clk);
      #1;
      rxa_sop = 1'b0;
    end
    else begin
      @(posedge rxb_clk);
      #1;
      rxb_sop = 1'b1;
      @(posedge rxb_clk);
      #1;
      rxb_sop = 1'b0;
    end
  endtask

  initial begin
    #20ms;
    $display("FAIL tb_regs: no end after 20 ms");
    $finish;
  end

  initial begin
    #60000;
    cfg_rst_n = 1'b1;
    dec_rst_n = 1'b1;
    pkt_rst_n = 1'b1;
    rxa_rst_n = 1'b1;
    rxb_rst_n = 1'b1;
    repeat (4) @(posedge cfg_clk);

    $display("step: identifier, status and unused addresses");
    expect_read(12'h000, 32'h0CCD_0100, "ID");
    expect_read(12'h004, 32'h0, "STATUS");
    expect_read(12'h018, 32'h0, "unused 0x018");
    expect_read(12'h011, 32'h0, "unaligned 0x011");

    $display("step: timeout and offset reset values, write and read back");
    expect_read(12'h010, 32'd6400, "TIMEOUT");
    expect_read(12'h014, 32'd1, "OFFSET");
    access(1'b1, 12'h010, 32'hABCD_1234, value);
    access(1'b1, 12'h014, 32'hFFFF_FFFD, value);
    expect_read(12'h010, 32'h0000_1234, "TIMEOUT after write");
    expect_read(12'h014, 32'd5, "OFFSET after write");
    check(timeout == 16'h1234 && offset == 3'd5, "dec copies of timeout and offset");

    $display("step: dec counters");
    repeat (3) pulse_dec(release_pulse);
    release_single = 1'b1;
    pulse_dec(release_pulse);
    release_single = 1'b0;
    release_gap_amount = 16'd10;
    pulse_dec(release_pulse);
    release_gap_amount = 16'd0;
    pulse_dec(duplicate_pulse);
    count_duplicate = 2'b11;
    @(posedge dec_clk);
    #1;
    count_duplicate = 2'b00;
    pulse_dec(count_decode_fail);
    expect_read(12'h020, 32'd5, "RELEASED");
    expect_read(12'h024, 32'd1, "SINGLE");
    expect_read(12'h028, 32'd3, "DUPLICATE");
    expect_read(12'h02C, 32'd10, "GAP");
    expect_read(12'h030, 32'd1, "DECODE_FAIL");
    access(1'b1, 12'h020, 32'd99, value);
    expect_read(12'h020, 32'd5, "RELEASED after a write");

    $display("step: link counters");
    sop_pulse(0);
    sop_pulse(0);
    sop_pulse(1);
    sop_pulse(1);
    sop_pulse(1);
    repeat (2) @(posedge cfg_clk);
    expect_read(12'h044, 32'd1, "RXA_SHORT");
    expect_read(12'h054, 32'd2, "RXB_SHORT");
    expect_read(12'h040, 32'd0, "RXA_FRAMES");
    expect_read(12'h05C, 32'd0, "RXB_OVERFLOW");

    $display("step: an access to dec is held while dec is in reset");
    dec_rst_n = 1'b0;
    repeat (3) @(posedge cfg_clk);
    expect_read(12'h004, 32'h1, "STATUS in dec reset");
    expect_read(12'h000, 32'h0CCD_0100, "ID in dec reset");
    start_access(1'b1, 12'h010, 32'd777);
    wait_acknowledge(30, acknowledged, value);
    check(!acknowledged, "write to TIMEOUT acknowledged in dec reset");
    dec_rst_n = 1'b1;
    wait_acknowledge(30, acknowledged, value);
    check(acknowledged, "write to TIMEOUT not acknowledged after dec reset");
    finish_access();
    expect_read(12'h010, 32'd777, "TIMEOUT written across dec reset");
    expect_read(12'h014, 32'd1, "OFFSET after dec reset");
    expect_read(12'h020, 32'd0, "RELEASED after dec reset");
    expect_read(12'h054, 32'd0, "RXB_SHORT after dec reset");

    $display("step: dec reset during an access restarts the handshake");
    start_access(1'b0, 12'h014, 32'd0);
    #1500;
    dec_rst_n = 1'b0;
    #60000;
    dec_rst_n = 1'b1;
    wait_acknowledge(30, acknowledged, value);
    check(acknowledged && value == 32'd1, $sformatf("read across dec reset: ack %0d value %0d", acknowledged, value));
    finish_access();

    $display("step: cfg reset alone keeps timeout and offset");
    access(1'b1, 12'h014, 32'd6, value);
    cfg_rst_n = 1'b0;
    #50000;
    check(!cfg_ack, "cfg_ack high in cfg reset");
    cfg_rst_n = 1'b1;
    repeat (3) @(posedge cfg_clk);
    expect_read(12'h014, 32'd6, "OFFSET after cfg reset");
    expect_read(12'h010, 32'd6400, "TIMEOUT after cfg reset");

    $display("step: a link counter read is held while the link is in reset");
    sop_pulse(1);
    sop_pulse(1);
    repeat (2) @(posedge cfg_clk);
    expect_read(12'h054, 32'd1, "RXB_SHORT");
    rxa_rst_n = 1'b0;
    repeat (3) @(posedge cfg_clk);
    expect_read(12'h004, 32'h4, "STATUS in rxa reset");
    start_access(1'b0, 12'h044, 32'd0);
    wait_acknowledge(30, acknowledged, value);
    check(!acknowledged, "RXA_SHORT acknowledged in rxa reset");
    rxa_rst_n = 1'b1;
    wait_acknowledge(30, acknowledged, value);
    check(acknowledged && value == 32'd0, $sformatf("RXA_SHORT after rxa reset: ack %0d value %0d", acknowledged, value));
    finish_access();
    expect_read(12'h054, 32'd1, "RXB_SHORT kept");

    if (failures == 0) begin
      $display("PASS tb_regs");
    end
    else begin
      $display("FAIL tb_regs: %0d checks failed", failures);
    end
    $finish;
  end

endmodule
