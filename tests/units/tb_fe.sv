// Front-end unit bench

module tb_fe;

  localparam time RX_PERIOD = 2857;
  localparam time DEC_PERIOD = 690;

  logic         rx_clk = 1'b0;
  logic         dec_clk = 1'b0;
  logic         reset_n = 1'b0;
  logic         dec_reset_n = 1'b0;
  logic         cfg_reset_n = 1'b0;
  logic [19:0]  llr = '0;
  logic         valid = 1'b0;
  logic         sop = 1'b0;
  logic [15:0]  frame = '0;
  logic [3:0]   full;
  logic [63:0]  slot_frames;
  logic [3:0]   consumed = '0;
  logic         read_enable = 1'b0;
  logic [6:0]   read_address = '0;
  logic [319:0] read_data;
  logic         counter_request = 1'b0;
  logic [1:0]   counter_select = '0;
  logic         counter_acknowledge;
  logic [15:0]  counter_data;

  logic [4:0]   codeword [4][2048];
  int           failures = 0;

  always #(RX_PERIOD / 2) rx_clk = !rx_clk;
  always #(DEC_PERIOD / 2) dec_clk = !dec_clk;

  ccd_fe u_dut (
    .clk                 (rx_clk),
    .reset_n             (reset_n),
    .dec_reset_n         (dec_reset_n),
    .cfg_reset_n         (cfg_reset_n),
    .scan_en             (1'b0),
    .llr                 (llr),
    .valid               (valid),
    .sop                 (sop),
    .frame               (frame),
    .full                (full),
    .slot_frames         (slot_frames),
    .consumed            (consumed),
    .buf_read_clk        (dec_clk),
    .buf_read_enable     (read_enable),
    .buf_read_address    (read_address),
    .buf_read_data       (read_data),
    .counter_request     (counter_request),
    .counter_select      (counter_select),
    .counter_acknowledge (counter_acknowledge),
    .counter_data        (counter_data)
  );

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      failures++;
      $display("FAIL %s", message);
    end
  endtask

  // Send beats 0 .. beats-1 of a codeword held in the given buffer
  task automatic send(input int buffer, input logic [15:0] number, input int beats, input bit with_sop = 1'b1);
    for (int k = 0; k < beats; k++) begin
      @(posedge rx_clk);
      #1;
      valid = 1'b1;
      sop = with_sop && k == 0;
      frame = k == 0 ? number : 16'hxxxx;
      llr = {codeword[buffer][4*k+3], codeword[buffer][4*k+2], codeword[buffer][4*k+1], codeword[buffer][4*k]};
      // Leave an idle cycle now and then
      if ($urandom_range(0, 7) == 0) begin
        @(posedge rx_clk);
        #1;
        valid = 1'b0;
        sop = 1'b0;
      end
    end
    @(posedge rx_clk);
    #1;
    valid = 1'b0;
    sop = 1'b0;
  endtask

  task automatic fill(input int buffer);
    for (int n = 0; n < 2048; n++) begin
      codeword[buffer][n] = 5'($urandom);
    end
  endtask

  // Read a slot back on dec_clk and compare every row
  task automatic compare_slot(input int slot, input int buffer);
    int errors = 0;
    for (int row = 0; row < 32; row++) begin
      @(posedge dec_clk);
      #1;
      read_enable = 1'b1;
      read_address = {2'(slot), 5'(row)};
      @(posedge dec_clk);
      #1;
      read_enable = 1'b0;
      for (int j = 0; j < 64; j++) begin
        if (read_data[5*j +: 5] !== codeword[buffer][64*row + j]) begin
          errors++;
        end
      end
    end
    check(errors == 0, $sformatf("slot %0d holds %0d wrong LLRs", slot, errors));
  endtask

  // Consume a slot as align does
  task automatic consume(input int slot);
    @(posedge dec_clk);
    consumed[slot] = 1'b1;
    wait (!full[slot]);
    @(posedge dec_clk);
    consumed[slot] = 1'b0;
    repeat (4) @(posedge rx_clk);
  endtask

  task automatic read_counter(input logic [1:0] select, output logic [15:0] value);
    @(posedge dec_clk);
    counter_select = select;
    counter_request = 1'b1;
    wait (counter_acknowledge);
    value = counter_data;
    counter_request = 1'b0;
    wait (!counter_acknowledge);
  endtask

  task automatic wait_full(input int slot);
    for (int cycle = 0; cycle < 400 && !full[slot]; cycle++) begin
      @(posedge rx_clk);
    end
  endtask

  logic [15:0] value;

  // Stop a run that hangs
  initial begin
    #10ms;
    $display("FAIL tb_fe: no end after 10 ms");
    $finish;
  end

  initial begin
    for (int b = 0; b < 4; b++) begin
      fill(b);
    end
    repeat (4) @(posedge rx_clk);
    #1;
    reset_n = 1'b1;
    dec_reset_n = 1'b1;
    cfg_reset_n = 1'b1;

    $display("step: beats without sop after reset are ignored");
    send(0, 16'd1, 20, 1'b0);
    repeat (4) @(posedge rx_clk);
    check(full == 4'b0000, "a slot filled without sop");

    $display("step: four codewords fill slots 0 to 3 in order");
    for (int b = 0; b < 4; b++) begin
      send(b, 16'(100 + b), 512);
      wait_full(b);
      check(full[b], $sformatf("slot %0d not full", b));
      check(slot_frames[16*b +: 16] == 16'(100 + b), $sformatf("slot %0d frame %0d", b, slot_frames[16*b +: 16]));
    end
    check(full == 4'b1111, "not all slots full");

    $display("step: rows are packed one chunk per beat position");
    for (int b = 0; b < 4; b++) begin
      compare_slot(b, b);
    end

    $display("step: a fifth codeword overflows");
    send(0, 16'd200, 512);
    repeat (8) @(posedge rx_clk);
    read_counter(2'd3, value);
    check(value == 16'd1, $sformatf("overflow count %0d", value));
    read_counter(2'd0, value);
    check(value == 16'd4, $sformatf("frames count %0d", value));

    $display("step: the lowest consumed slot is taken next");
    consume(2);
    consume(1);
    fill(1);
    send(1, 16'd300, 512);
    wait_full(1);
    check(full == 4'b1011, $sformatf("full %b after refill", full));
    check(slot_frames[31:16] == 16'd300, "slot 1 frame after refill");
    compare_slot(1, 1);

    $display("step: a short codeword is dropped and its sop restarts the slot");
    fill(2);
    send(3, 16'd400, 100);
    send(2, 16'd401, 512);
    wait_full(2);
    check(full == 4'b1111, $sformatf("full %b after short", full));
    check(slot_frames[47:32] == 16'd401, "slot 2 frame after short");
    compare_slot(2, 2);
    read_counter(2'd1, value);
    check(value == 16'd1, $sformatf("short count %0d", value));

    $display("step: extra beats after beat 512 count once as long");
    consume(0);
    fill(0);
    send(0, 16'd500, 512 + 9);
    send(3, 16'd501, 7, 1'b0);
    wait_full(0);
    compare_slot(0, 0);
    read_counter(2'd2, value);
    check(value == 16'd1, $sformatf("long count %0d", value));
    read_counter(2'd0, value);
    check(value == 16'd7, $sformatf("frames count %0d", value));

    $display("step: back-to-back codewords with no idle beat");
    consume(0);
    consume(3);
    fill(0);
    fill(3);
    for (int k = 0; k < 1024; k++) begin
      @(posedge rx_clk);
      #1;
      valid = 1'b1;
      sop = k == 0 || k == 512;
      frame = k == 0 ? 16'd600 : 16'd601;
      llr = k < 512 ? {codeword[0][4*k+3], codeword[0][4*k+2], codeword[0][4*k+1], codeword[0][4*k]}
                    : {codeword[3][4*k-2045], codeword[3][4*k-2046], codeword[3][4*k-2047], codeword[3][4*k-2048]};
    end
    @(posedge rx_clk);
    #1;
    valid = 1'b0;
    sop = 1'b0;
    wait_full(3);
    check(full == 4'b1111, $sformatf("full %b after back-to-back", full));
    check(slot_frames[15:0] == 16'd600 && slot_frames[63:48] == 16'd601, "back-to-back frames");
    compare_slot(0, 0);
    compare_slot(3, 3);

    $display("step: dec reset clears the slots and the counters");
    @(posedge rx_clk);
    dec_reset_n = 1'b0;
    repeat (2) @(posedge rx_clk);
    dec_reset_n = 1'b1;
    repeat (2) @(posedge rx_clk);
    check(full == 4'b0000, "slots full after reset");
    read_counter(2'd0, value);
    check(value == 16'd0, $sformatf("frames count %0d after reset", value));

    if (failures == 0) begin
      $display("PASS tb_fe");
    end
    else begin
      $display("FAIL tb_fe: %0d checks failed", failures);
    end
    $finish;
  end

endmodule
