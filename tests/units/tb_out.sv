// Output unit bench

module tb_out;

  logic        dec_clk = 1'b0;
  logic        pkt_clk = 1'b0;
  logic        dec_reset_n = 1'b0;
  logic        dec_pkt_reset_n = 1'b0;
  logic        pkt_reset_n = 1'b0;
  logic        release_pulse = 1'b0;
  logic [15:0] release_frame = '0;
  logic        release_a_valid = 1'b0;
  logic        release_b_valid = 1'b0;
  logic        release_gap = 1'b0;
  logic        release_enable;
  logic        start = 1'b0;
  logic        out_write_enable = 1'b0;
  logic [4:0]  out_write_column = '0;
  logic [63:0] out_write_data = '0;
  logic        done = 1'b0;
  logic        done_ok = 1'b0;
  logic        count_decode_fail;
  logic [31:0] tdata;
  logic        tvalid;
  logic        tlast;
  logic [19:0] tuser;
  logic        tready = 1'b0;

  int          failures = 0;
  int          ready_percent = 100;
  int          packets = 0;
  int          decode_fails = 0;
  longint      dec_cycle = 0;
  longint      done_cycle;
  longint      first_valid_cycle = -1;
  logic [63:0] expected_words [$][24];
  logic [19:0] expected_user [$];

  // dec_clk and pkt_clk, 2:1 with rising edges aligned
  initial begin
    forever begin
      #345 dec_clk = 1'b1;
      #345 dec_clk = 1'b0;
    end
  end

  initial begin
    forever begin
      #345 pkt_clk = 1'b1;
      #690 pkt_clk = 1'b0;
      #345;
    end
  end

  ccd_out u_dut (
    .dec_clk           (dec_clk),
    .dec_reset_n       (dec_reset_n),
    .dec_pkt_reset_n   (dec_pkt_reset_n),
    .pkt_clk           (pkt_clk),
    .pkt_reset_n       (pkt_reset_n),
    .release_pulse     (release_pulse),
    .release_frame     (release_frame),
    .release_a_valid   (release_a_valid),
    .release_b_valid   (release_b_valid),
    .release_gap       (release_gap),
    .release_enable    (release_enable),
    .start             (start),
    .out_write_enable  (out_write_enable),
    .out_write_column  (out_write_column),
    .out_write_data    (out_write_data),
    .done              (done),
    .done_ok           (done_ok),
    .count_decode_fail (count_decode_fail),
    .m_axis_tdata      (tdata),
    .m_axis_tvalid     (tvalid),
    .m_axis_tlast      (tlast),
    .m_axis_tuser      (tuser),
    .m_axis_tready     (m_axis_tready_q)
  );

  logic m_axis_tready_q;
  assign m_axis_tready_q = tready;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      failures++;
      $display("FAIL %s", message);
    end
  endtask

  always @(posedge dec_clk) begin
    dec_cycle <= dec_cycle + 1;
    if (count_decode_fail) begin
      decode_fails <= decode_fails + 1;
    end
  end

  // Sink with random back-pressure, checking every beat
  logic [31:0] held_data;
  logic        held_last;
  logic [19:0] held_user;
  logic        holding = 1'b0;
  int          beat = 0;

  always @(posedge pkt_clk) begin
    if (tvalid && holding) begin
      check(tdata == held_data && tlast == held_last && tuser == held_user, "beat changed while TREADY was low");
    end
    if (tvalid && first_valid_cycle < 0) begin
      first_valid_cycle = dec_cycle;
    end
    if (tvalid && tready) begin
      if (expected_words.size() == 0) begin
        failures++;
        $display("FAIL unexpected beat");
      end
      else begin
        logic [63:0] word;
        word = expected_words[0][beat / 2];
        check(tdata == (beat % 2 == 1 ? word[63:32] : word[31:0]), $sformatf("packet %0d beat %0d data", packets, beat));
        check(tuser == expected_user[0], $sformatf("packet %0d beat %0d tuser %h, expected %h", packets, beat, tuser, expected_user[0]));
        check(tlast == (beat == 47), $sformatf("packet %0d beat %0d tlast", packets, beat));
        if (beat == 47) begin
          beat = 0;
          packets++;
          void'(expected_words.pop_front());
          void'(expected_user.pop_front());
        end
        else begin
          beat++;
        end
      end
    end
    holding = tvalid && !tready;
    held_data = tdata;
    held_last = tlast;
    held_user = tuser;
    #1;
    tready = $urandom_range(1, 100) <= ready_percent;
  end

  // Release, decode and load one codeword
  task automatic decode(input logic [15:0] frame, input bit a, input bit b, input bit gap, input bit ok, input bit dropped = 1'b0, input int extra = 0);
    logic [63:0] words [24];
    for (int c = 0; c < 24; c++) begin
      words[c] = {$urandom, $urandom};
    end
    @(posedge dec_clk);
    #1;
    while (!release_enable) begin
      @(posedge dec_clk);
      #1;
    end
    release_pulse = 1'b1;
    release_frame = frame;
    release_a_valid = a;
    release_b_valid = b;
    release_gap = gap;
    @(posedge dec_clk);
    #1;
    release_pulse = 1'b0;
    repeat (38) @(posedge dec_clk);
    #1;
    start = 1'b1;
    @(posedge dec_clk);
    #1;
    start = 1'b0;
    for (int k = 0; k < 100 + extra; k++) begin
      @(posedge dec_clk);
    end
    for (int c = 0; c < 24; c++) begin
      #1;
      out_write_enable = 1'b1;
      out_write_column = 5'(c);
      out_write_data = words[c];
      @(posedge dec_clk);
    end
    #1;
    out_write_enable = 1'b0;
    @(posedge dec_clk);
    #1;
    done = 1'b1;
    done_ok = ok;
    if (!dropped) begin
      expected_words.push_back(words);
      expected_user.push_back({gap, b, a, ok, frame});
    end
    @(posedge dec_clk);
    done_cycle = dec_cycle;
    #1;
    done = 1'b0;
  endtask

  task automatic wait_packets(input int count);
    for (int k = 0; k < 20000 && packets < count; k++) begin
      @(posedge pkt_clk);
    end
    check(packets == count, $sformatf("%0d packets, expected %0d", packets, count));
  endtask

  int latency;
  int first_done_phase;
  bit enabled;

  // Stop a run that hangs
  initial begin
    #5ms;
    $display("FAIL tb_out: no end after 5 ms");
    $finish;
  end

  initial begin
    repeat (6) @(posedge dec_clk);
    #1;
    dec_reset_n = 1'b1;
    dec_pkt_reset_n = 1'b1;
    pkt_reset_n = 1'b1;

    $display("step: one codeword, TREADY always high");
    first_valid_cycle = -1;
    decode(16'h1234, 1'b1, 1'b1, 1'b0, 1'b1);
    wait_packets(1);
    latency = int'(first_valid_cycle - done_cycle);
    first_done_phase = int'(done_cycle % 2);
    $display("       done to first TVALID: %0d dec cycles, done on phase %0d", latency, first_done_phase);

    $display("step: the latency from done follows the pkt_clk phase only");
    for (int n = 0; n < 4; n++) begin
      first_valid_cycle = -1;
      decode(16'(16'h1235 + n), 1'b1, 1'(n % 2), 1'b1, 1'(n % 2), 1'b0, n);
      wait_packets(2 + n);
      $display("       done to first TVALID: %0d dec cycles, done on phase %0d", first_valid_cycle - done_cycle, done_cycle % 2);
      check(int'(first_valid_cycle - done_cycle) >= latency - 1 && int'(first_valid_cycle - done_cycle) <= latency + 1, "latency off by more than the phase");
      if (done_cycle % 2 == first_done_phase) begin
        check(int'(first_valid_cycle - done_cycle) == latency, "latency differs on one phase");
      end
    end
    check(decode_fails == 2, $sformatf("%0d decode failures counted, expected 2", decode_fails));

    $display("step: random back-pressure over several codewords");
    ready_percent = 40;
    for (int n = 0; n < 6; n++) begin
      decode(16'(n), 1'(n % 2), 1'b1, 1'b0, 1'b1);
      repeat ($urandom_range(0, 3)) @(posedge dec_clk);
    end
    wait_packets(11);

    $display("step: a stalled sink holds both slots and then the release");
    ready_percent = 0;
    decode(16'd100, 1'b1, 1'b1, 1'b0, 1'b1);
    decode(16'd101, 1'b1, 1'b1, 1'b0, 1'b1);
    repeat (50) @(posedge dec_clk);
    check(!release_enable, "release allowed with both slots loaded");
    ready_percent = 100;
    wait_packets(13);
    enabled = 1'b0;
    repeat (4) begin
      @(posedge dec_clk);
      enabled |= release_enable;
    end
    check(enabled, "release held after the slots drained");

    $display("step: pkt reset in mid-packet stops the stream and empties the slots");
    ready_percent = 30;
    decode(16'd200, 1'b1, 1'b1, 1'b0, 1'b1);
    decode(16'd201, 1'b1, 1'b1, 1'b0, 1'b1);
    repeat (20) @(posedge pkt_clk);
    #1;
    pkt_reset_n = 1'b0;
    @(posedge pkt_clk);
    #1;
    check(!tvalid, "TVALID high in pkt reset");
    dec_pkt_reset_n = 1'b0;
    expected_words.delete();
    expected_user.delete();
    beat = 0;
    decode(16'd202, 1'b1, 1'b1, 1'b0, 1'b1, 1'b1);
    repeat (4) @(posedge pkt_clk);
    #1;
    pkt_reset_n = 1'b1;
    dec_pkt_reset_n = 1'b1;
    repeat (200) @(posedge pkt_clk);
    check(!tvalid, "a dropped codeword was sent");
    packets = 0;
    decode(16'd203, 1'b1, 1'b1, 1'b0, 1'b1);
    wait_packets(1);

    $display("step: dec reset in mid-packet lets the packet finish");
    ready_percent = 20;
    packets = 0;
    decode(16'd300, 1'b1, 1'b1, 1'b0, 1'b1);
    repeat (30) @(posedge pkt_clk);
    #1;
    dec_reset_n = 1'b0;
    repeat (3) @(posedge dec_clk);
    #1;
    dec_reset_n = 1'b1;
    wait_packets(1);
    ready_percent = 100;
    decode(16'd301, 1'b1, 1'b1, 1'b0, 1'b1);
    wait_packets(2);

    if (failures == 0) begin
      $display("PASS tb_out");
    end
    else begin
      $display("FAIL tb_out: %0d checks failed", failures);
    end
    $finish;
  end

endmodule
