// Align unit bench

module tb_align;

  localparam time DEC_PERIOD = 690;

  logic        clk = 1'b0;
  logic        reset_n = 1'b0;
  logic        rxa_reset_n = 1'b1;
  logic        rxb_reset_n = 1'b1;
  logic [3:0]  full [2];
  logic [15:0] frames [2][4];
  logic [63:0] a_frames;
  logic [63:0] b_frames;
  logic [3:0]  a_consumed;
  logic [3:0]  b_consumed;
  logic [15:0] timeout = 16'd6400;
  logic        phase = 1'b0;
  logic        release_enable;
  logic        combine_consumed = 1'b0;
  logic        release_pulse;
  logic        release_a_valid;
  logic        release_b_valid;
  logic [1:0]  release_a_slot;
  logic [1:0]  release_b_slot;
  logic [15:0] release_frame;
  logic        release_gap;
  logic [15:0] release_gap_amount;
  logic [1:0]  count_duplicate;

  int          failures = 0;
  int          duplicates = 0;
  longint      cycle = 0;
  longint      last_release_cycle = -100000;
  longint      arrival_cycle [2][4];
  longint      release_cycle;
  int          delays [4];
  string       releases [$];
  string       entry;
  longint      last_arrival;

  always #(DEC_PERIOD / 2) clk = !clk;

  assign a_frames = {frames[0][3], frames[0][2], frames[0][1], frames[0][0]};
  assign b_frames = {frames[1][3], frames[1][2], frames[1][1], frames[1][0]};
  assign release_enable = phase;

  ccd_align u_dut (
    .clk                (clk),
    .reset_n            (reset_n),
    .rxa_reset_n        (rxa_reset_n),
    .rxb_reset_n        (rxb_reset_n),
    .a_full             (full[0]),
    .a_frames           (a_frames),
    .a_consumed         (a_consumed),
    .b_full             (full[1]),
    .b_frames           (b_frames),
    .b_consumed         (b_consumed),
    .timeout            (timeout),
    .release_enable     (release_enable),
    .combine_consumed   (combine_consumed),
    .release_pulse      (release_pulse),
    .release_a_valid    (release_a_valid),
    .release_b_valid    (release_b_valid),
    .release_a_slot     (release_a_slot),
    .release_b_slot     (release_b_slot),
    .release_frame      (release_frame),
    .release_gap        (release_gap),
    .release_gap_amount (release_gap_amount),
    .count_duplicate    (count_duplicate)
  );

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      failures++;
      $display("FAIL %s", message);
    end
  endtask

  // Count cycles, alternate the allowed phase, record releases
  always @(posedge clk) begin
    cycle <= cycle + 1;
    phase <= !phase;
    duplicates <= duplicates + int'(count_duplicate[0]) + int'(count_duplicate[1]);
  end

  always @(posedge clk) begin
    #1;
    if (release_pulse) begin
      if (cycle - last_release_cycle < 2048) begin
        failures++;
        $display("FAIL releases %0d cycles apart", cycle - last_release_cycle);
      end
      last_release_cycle = cycle;
      release_cycle = cycle;
      entry = $sformatf("%0d", release_frame);
      if (release_a_valid) entry = {entry, "a"};
      if (release_b_valid) entry = {entry, "b"};
      if (release_gap) entry = {entry, "g"};
      releases.push_back($sformatf("%s+%0d", entry, release_gap_amount));
      fork
        begin
          repeat (33) @(posedge clk);
          #1;
          combine_consumed = 1'b1;
          @(posedge clk);
          #1;
          combine_consumed = 1'b0;
        end
      join_none
    end
  end

  // Front-end side of the slot handshake
  for (genvar l = 0; l < 2; l++) begin : g_link
    always @(posedge clk) begin
      for (int s = 0; s < 4; s++) begin
        if ((l == 0 ? a_consumed[s] : b_consumed[s]) && full[l][s]) begin
          full[l][s] <= 1'b0;
        end
      end
    end
  end

  // Deliver a copy into the lowest free slot of a link
  task automatic deliver(input int link, input logic [15:0] number);
    int slot = -1;
    @(posedge clk);
    #1;
    for (int s = 3; s >= 0; s--) begin
      if (!full[link][s] && !(link == 0 ? a_consumed[s] : b_consumed[s])) begin
        slot = s;
      end
    end
    if (slot < 0) begin
      failures++;
      $display("FAIL link %0d has no free slot for frame %0d", link, number);
      return;
    end
    frames[link][slot] = number;
    full[link][slot] = 1'b1;
    arrival_cycle[link][slot] = cycle;
    last_arrival = cycle;
  endtask

  task automatic deliver_both(input logic [15:0] number);
    @(posedge clk);
    #1;
    frames[0][0] = number;
    frames[1][0] = number;
    full[0][0] = 1'b1;
    full[1][0] = 1'b1;
    last_arrival = cycle;
  endtask

  task automatic expect_releases(input string expected [$], input string step);
    string seen = "";
    string wanted = "";
    foreach (releases[i]) seen = {seen, " ", releases[i]};
    foreach (expected[i]) wanted = {wanted, " ", expected[i]};
    check(seen == wanted, $sformatf("%s: released%s, expected%s", step, seen, wanted));
    releases.delete();
  endtask

  task automatic settle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Stop a run that hangs
  initial begin
    #100ms;
    $display("FAIL tb_align: no end after 100 ms");
    $finish;
  end

  initial begin
    full[0] = '0;
    full[1] = '0;
    repeat (4) @(posedge clk);
    #1;
    reset_n = 1'b1;

    $display("step: paired releases in order across the wrap 65530 to 5");
    for (int n = 0; n < 12; n++) begin
      deliver(0, 16'(65530 + n));
      settle(300);
      deliver(1, 16'(65530 + n));
      settle(1800);
    end
    settle(3000);
    expect_releases('{"65530ab+0", "65531ab+0", "65532ab+0", "65533ab+0", "65534ab+0", "65535ab+0",
                      "0ab+0", "1ab+0", "2ab+0", "3ab+0", "4ab+0", "5ab+0"}, "wrap");

    $display("step: the decision delay is fixed, plus one for the allowed phase");
    for (int n = 0; n < 4; n++) begin
      deliver(0, 16'(6 + n));
      settle(100 + n);
      deliver(1, 16'(6 + n));
      for (int k = 0; k < 100 && !release_pulse; k++) begin
        @(posedge clk);
      end
      settle(2);
      delays[n] = int'(release_cycle - last_arrival);
      $display("       full level to release: %0d cycles", delays[n]);
      check(delays[n] inside {10, 11}, $sformatf("delay %0d", delays[n]));
      settle(2100);
    end
    check(10 inside {delays} && 11 inside {delays}, "delay does not follow the phase");

    $display("step: the delay holds from the later copy when both complete close together");
    for (int n = 0; n < 8; n++) begin
      deliver(n % 2, 16'(10 + n));
      for (int k = 0; k < n; k++) begin
        @(posedge clk);
      end
      deliver(1 - n % 2, 16'(10 + n));
      for (int k = 0; k < 100 && !release_pulse; k++) begin
        @(posedge clk);
      end
      settle(2);
      $display("       copies %0d cycles apart, later full level to release: %0d cycles", n + 1, release_cycle - last_arrival);
      check(int'(release_cycle - last_arrival) inside {10, 11}, $sformatf("delay %0d with copies %0d cycles apart", release_cycle - last_arrival, n + 1));
      settle(2100);
    end
    releases.delete();
    deliver_both(16'd18);
    for (int k = 0; k < 100 && !release_pulse; k++) begin
      @(posedge clk);
    end
    settle(2);
    $display("       copies in one cycle, full level to release: %0d cycles", release_cycle - last_arrival);
    check(int'(release_cycle - last_arrival) inside {10, 11}, $sformatf("delay %0d with copies in one cycle", release_cycle - last_arrival));
    settle(2100);
    releases.delete();

    $display("step: copies within 8 frames behind are duplicates");
    duplicates = 0;
    deliver(0, 16'd18);
    settle(50);
    deliver(1, 16'd11);
    settle(50);
    check(duplicates == 2, $sformatf("%0d duplicates, expected 2", duplicates));
    check(full[0] == 4'b0000 && full[1] == 4'b0000, "duplicate slots not consumed");

    $display("step: a copy equal to a waiting frame of its link is a duplicate");
    deliver(0, 16'd19);
    settle(50);
    deliver(0, 16'd19);
    settle(50);
    check(duplicates == 3, $sformatf("%0d duplicates, expected 3", duplicates));
    deliver(1, 16'd19);
    settle(100);
    expect_releases('{"19ab+0"}, "duplicate");
    settle(2100);

    $display("step: a frame after an outage of more than 32768 is new, with a gap");
    deliver(0, 16'd40011);
    settle(100);
    deliver(1, 16'd40011);
    settle(100);
    expect_releases('{"40011abg+39991"}, "outage");
    settle(2100);

    $display("step: a lone copy is released when the other link holds a later frame");
    deliver(0, 16'd40012);
    settle(200);
    deliver(0, 16'd40013);
    settle(200);
    deliver(1, 16'd40013);
    settle(20);
    expect_releases('{"40012a+0"}, "lone");
    settle(2100);
    expect_releases('{"40013ab+0"}, "after lone");
    settle(2100);

    $display("step: a lone copy is released at the timeout");
    timeout = 16'd500;
    deliver(1, 16'd40014);
    settle(480);
    expect_releases('{}, "before timeout");
    settle(40);
    expect_releases('{"40014b+0"}, "timeout");
    check(int'(release_cycle - last_arrival) inside {[500:520]}, $sformatf("timeout release after %0d cycles", release_cycle - last_arrival));
    settle(2100);

    $display("step: the head moves to an earlier frame and the timer restarts");
    deliver(0, 16'd40017);
    settle(400);
    deliver(0, 16'd40016);
    settle(300);
    expect_releases('{}, "timer restarted");
    settle(250);
    expect_releases('{"40016ag+1"}, "earlier head");
    settle(2100);
    expect_releases('{"40017a+0"}, "later head");
    settle(2100);

    $display("step: a link reset clears its table");
    timeout = 16'd300;
    deliver(0, 16'd40018);
    settle(50);
    @(posedge clk);
    rxa_reset_n = 1'b0;
    full[0] = 4'b0000;
    settle(10);
    rxa_reset_n = 1'b1;
    deliver(1, 16'd40018);
    deliver(1, 16'd40019);
    settle(50);
    expect_releases('{}, "link reset, before timeout");
    settle(300);
    expect_releases('{"40018b+0"}, "link reset");
    settle(2100);
    expect_releases('{"40019b+0"}, "after link reset");
    settle(2100);

    $display("step: a copy 8 frames behind is new and released with a gap");
    duplicates = 0;
    deliver(0, 16'd40011);
    settle(400);
    check(duplicates == 0, "a copy 8 behind counted as duplicate");
    expect_releases('{"40011ag+65527"}, "8 behind");
    settle(2100);

    $display("step: a waiting copy whose full level falls is dropped");
    timeout = 16'd300;
    deliver(0, 16'd40020);
    settle(50);
    full[0] = 4'b0000;
    settle(400);
    expect_releases('{}, "dropped copy");
    check(a_consumed == 4'b0000, "dropped copy consumed");
    deliver(1, 16'd40021);
    settle(400);
    expect_releases('{"40021bg+9"}, "after dropped copy");
    settle(2100);

    $display("step: dec reset clears the last released frame");
    reset_n = 1'b0;
    full[0] = 4'b0000;
    full[1] = 4'b0000;
    settle(4);
    reset_n = 1'b1;
    last_release_cycle = -100000;
    releases.delete();
    deliver(0, 16'd12);
    deliver(1, 16'd12);
    settle(100);
    expect_releases('{"12ab+0"}, "after dec reset");

    if (failures == 0) begin
      $display("PASS tb_align");
    end
    else begin
      $display("FAIL tb_align: %0d checks failed", failures);
    end
    $finish;
  end

endmodule
