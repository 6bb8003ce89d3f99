// Decoder unit testbench

`timescale 1ps / 1ps

module dec_tb;

  localparam int CODEWORDS_MAX = 64;
  localparam int WRITES_MAX = 128;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [2:0]   offset = 3'd1;
  logic         start = 1'b0;
  logic         start_slot = 1'b0;
  logic         comb_write_enable = 1'b0;
  logic [5:0]   comb_write_address = 6'd0;
  logic [447:0] comb_write_data = '0;
  logic         out_write_enable;
  logic [4:0]   out_write_column;
  logic [63:0]  out_write_data;
  logic         done;
  logic         done_ok;
  logic         busy;

  ccd_dec dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .offset             (offset),
    .start              (start),
    .start_slot         (start_slot),
    .comb_write_enable  (comb_write_enable),
    .comb_write_address (comb_write_address),
    .comb_write_data    (comb_write_data),
    .out_write_enable   (out_write_enable),
    .out_write_column   (out_write_column),
    .out_write_data     (out_write_data),
    .done               (done),
    .done_ok            (done_ok),
    .busy               (busy)
  );

  always #345 clk = !clk;

  // Test inputs and expected results
  logic [19:0] llr_a [0:CODEWORDS_MAX * 512 - 1];
  logic [19:0] llr_b [0:CODEWORDS_MAX * 512 - 1];
  logic [31:0] words_ab [0:CODEWORDS_MAX * 48 - 1];
  logic [31:0] words_a [0:CODEWORDS_MAX * 48 - 1];
  logic [31:0] words_b [0:CODEWORDS_MAX * 48 - 1];
  logic [31:0] words_off3_ab [0:CODEWORDS_MAX * 48 - 1];
  logic [3:0]  ok_bits [0:CODEWORDS_MAX - 1];
  logic [3:0]  ok_off3_bits [0:CODEWORDS_MAX - 1];
  logic [15:0] write_schedule [0:WRITES_MAX - 1];
  logic [6:0]  channel [0:CODEWORDS_MAX * 2048 - 1];
  logic [31:0] channel_words [0:CODEWORDS_MAX * 48 - 1];
  logic [3:0]  channel_cases [0:CODEWORDS_MAX - 1];

  int codewords = 0;
  int offset3_codewords = 0;
  int channel_count = 0;
  int done_cycle = -1;
  int schedule_writes = 0;
  int corrupt = 0;
  int early_start = 0;
  int early_write = 0;
  int passed = 0;
  int failed = 0;
  int record;
  int second_record;
  int first_codeword;
  int second_codeword;
  string cases_dir;
  string schedule_file;

  // Decode bookkeeping, filled by the monitor
  int          cycle_count = 0;
  int          decode_start [0:1];
  int          decode_index = 0;
  logic [63:0] hard [0:1][0:23];
  int          writes_seen [0:1];
  int          write_errors [0:1];
  int          done_at [0:1];
  logic        ok_at [0:1];

  always @(posedge clk) begin
    cycle_count <= cycle_count + 1;
  end

  function automatic logic signed [6:0] llr_value(input logic [19:0] beat, input int index);
    logic signed [4:0] raw;
    raw = beat[5 * index +: 5];
    if (raw == -5'sd16) begin
      raw = -5'sd15;
    end
    return 7'(raw);
  endfunction

  // Form the channel value of one bit from the selected copies
  function automatic logic signed [6:0] channel_value(input int codeword, input int bit_index, input bit use_a, input bit use_b);
    logic signed [6:0] sum;
    sum = 7'sd0;
    if (use_a) begin
      sum = sum + llr_value(llr_a[codeword * 512 + bit_index / 4], bit_index % 4);
    end
    if (use_b) begin
      sum = sum + llr_value(llr_b[codeword * 512 + bit_index / 4], bit_index % 4);
    end
    return sum;
  endfunction

  function automatic void check(input bit condition, input string name);
    if (condition) begin
      passed++;
      $display("PASS %s", name);
    end
    else begin
      failed++;
      $display("FAIL %s", name);
    end
  endfunction

  // Write one APP slot column by column, as the combiner does
  task automatic write_slot(input bit slot, input int codeword, input bit use_a, input bit use_b, input int constant);
    for (int column = 0; column < 32; column++) begin
      @(negedge clk);
      comb_write_enable = 1'b1;
      comb_write_address = {slot, 5'(column)};
      for (int row = 0; row < 64; row++) begin
        logic signed [6:0] value;
        value = codeword < 0 ? 7'(constant) : channel_value(codeword, 64 * column + row, use_a, use_b);
        for (int plane = 0; plane < 7; plane++) begin
          comb_write_data[64 * plane + row] = value[plane];
        end
      end
    end
    @(negedge clk);
    comb_write_enable = 1'b0;
  endtask

  // Write one APP slot straight from a channel case
  task automatic write_channel(input bit slot, input int index);
    for (int column = 0; column < 32; column++) begin
      @(negedge clk);
      comb_write_enable = 1'b1;
      comb_write_address = {slot, 5'(column)};
      for (int row = 0; row < 64; row++) begin
        for (int plane = 0; plane < 7; plane++) begin
          comb_write_data[64 * plane + row] = channel[index * 2048 + 64 * column + row][plane];
        end
      end
    end
    @(negedge clk);
    comb_write_enable = 1'b0;
  endtask

  task automatic pulse_start(input bit slot, output int record);
    @(negedge clk);
    record = decode_index % 2;
    start = 1'b1;
    start_slot = slot;
    @(negedge clk);
    start = 1'b0;
  endtask

  // Record the out_buf writes and the done pulse of each decode
  always @(posedge clk) begin
    if (rst_n && start) begin
      decode_start[decode_index % 2] <= cycle_count + 1;
      writes_seen[decode_index % 2] <= 0;
      write_errors[decode_index % 2] <= 0;
      done_at[decode_index % 2] <= -1;
      for (int column = 0; column < 24; column++) begin
        hard[decode_index % 2][column] <= 'x;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && out_write_enable) begin
      int slot;
      int relative;
      slot = (decode_index + 1) % 2;
      relative = cycle_count - decode_start[slot];
      hard[slot][out_write_column] <= out_write_data;
      if (writes_seen[slot] >= schedule_writes || write_schedule[writes_seen[slot]] != {11'(relative), out_write_column}) begin
        write_errors[slot] <= write_errors[slot] + 1;
        if (write_errors[slot] < 3) begin
          $display("  out write %0d: cycle %0d column %0d, expected %04h", writes_seen[slot], relative, out_write_column, write_schedule[writes_seen[slot]]);
        end
      end
      writes_seen[slot] <= writes_seen[slot] + 1;
    end
    if (rst_n && done) begin
      done_at[(decode_index + 1) % 2] <= cycle_count - decode_start[(decode_index + 1) % 2];
      ok_at[(decode_index + 1) % 2] <= done_ok;
    end
  end

  always @(posedge clk) begin
    if (rst_n && start) begin
      decode_index <= decode_index + 1;
    end
  end

  // Compare one finished decode with its expected words
  task automatic check_decode(input int record, input string name, input logic [31:0] expected [0:CODEWORDS_MAX * 48 - 1], input int codeword, input bit expected_ok);
    int errors;
    errors = 0;
    for (int word = 0; word < 48; word++) begin
      logic [31:0] got;
      logic [31:0] want;
      got = hard[record][word / 2][32 * (word % 2) +: 32];
      want = codeword < 0 ? 32'd0 : expected[codeword * 48 + word];
      if (corrupt != 0 && word == 7) begin
        want = want ^ 32'h0000_0100;
      end
      if (got !== want) begin
        if (errors < 3) begin
          $display("  %s word %0d: got %08h expected %08h", name, word, got, want);
        end
        errors++;
      end
    end
    check(errors == 0, {name, " decisions"});
    check(ok_at[record] === expected_ok, $sformatf("%s ok %0d", name, expected_ok));
    check(done_at[record] == done_cycle, $sformatf("%s done in decode cycle %0d (got %0d)", name, done_cycle, done_at[record]));
    check(writes_seen[record] == schedule_writes && write_errors[record] == 0, $sformatf("%s out_buf writes on schedule (%0d seen)", name, writes_seen[record]));
  endtask

  // Run one decode alone and wait until it is over
  task automatic single_decode(input bit slot, input int codeword, input bit use_a, input bit use_b, input int constant, output int record);
    write_slot(slot, codeword, use_a, use_b, constant);
    repeat (2) @(negedge clk);
    pulse_start(slot, record);
    wait (!busy);
    repeat (2) @(negedge clk);
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", cases_dir)) begin
      cases_dir = "";
    end
    if (!$value$plusargs("schedule=%s", schedule_file)) begin
      $fatal(1, "no +schedule file with the expected out_buf writes");
    end
    if (!$value$plusargs("done_cycle=%d", done_cycle)) begin
      $fatal(1, "no +done_cycle");
    end
    void'($value$plusargs("codewords=%d", codewords));
    void'($value$plusargs("offset3=%d", offset3_codewords));
    void'($value$plusargs("channels=%d", channel_count));
    void'($value$plusargs("corrupt=%d", corrupt));
    void'($value$plusargs("early_start=%d", early_start));
    void'($value$plusargs("early_write=%d", early_write));

    // Read the expected out_buf write schedule of iteration 7
    for (int index = 0; index < WRITES_MAX; index++) begin
      write_schedule[index] = 16'hffff;
    end
    $readmemh(schedule_file, write_schedule);
    while (schedule_writes < WRITES_MAX && write_schedule[schedule_writes] !== 16'hffff && !$isunknown(write_schedule[schedule_writes])) begin
      schedule_writes++;
    end
    if (schedule_writes == 0) begin
      $fatal(1, "empty out_buf write schedule %s", schedule_file);
    end
    $display("expecting %0d out_buf writes and done in decode cycle %0d", schedule_writes, done_cycle);

    if (codewords > 0) begin
      $readmemh({cases_dir, "/cw_llr_a.hex"}, llr_a);
      $readmemh({cases_dir, "/cw_llr_b.hex"}, llr_b);
      $readmemh({cases_dir, "/cw_out_ab.hex"}, words_ab);
      $readmemh({cases_dir, "/cw_out_a.hex"}, words_a);
      $readmemh({cases_dir, "/cw_out_b.hex"}, words_b);
      $readmemh({cases_dir, "/cw_ok.hex"}, ok_bits);
    end
    if (offset3_codewords > 0) begin
      $readmemh({cases_dir, "/cw_out_off3_ab.hex"}, words_off3_ab);
      $readmemh({cases_dir, "/cw_ok_off3.hex"}, ok_off3_bits);
    end
    if (channel_count > 0) begin
      $readmemh({cases_dir, "/dec_channel.hex"}, channel);
      $readmemh({cases_dir, "/dec_words.hex"}, channel_words);
      $readmemh({cases_dir, "/dec_cases.hex"}, channel_cases);
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // Noiseless all-zero codeword in both slots
    $display("decode: all-zero codeword, slot 0");
    single_decode(1'b0, -1, 1'b0, 1'b0, 30, record);
    check_decode(record, "all-zero slot 0", words_ab, -1, 1'b1);
    $display("decode: all-zero codeword, slot 1");
    single_decode(1'b1, -1, 1'b0, 1'b0, 30, record);
    check_decode(record, "all-zero slot 1", words_ab, -1, 1'b1);

    // Start while a decode runs, which the sequencer must refuse
    if (early_start != 0) begin
      write_slot(1'b0, -1, 1'b0, 1'b0, 30);
      pulse_start(1'b0, record);
      repeat (100) @(negedge clk);
      pulse_start(1'b1, record);
      repeat (10) @(negedge clk);
    end

    // Combiner write in the active part of an iteration, which the sequencer must refuse
    if (early_write != 0) begin
      write_slot(1'b0, -1, 1'b0, 1'b0, 30);
      pulse_start(1'b0, record);
      repeat (100) @(negedge clk);
      write_slot(1'b1, -1, 1'b0, 1'b0, 30);
      repeat (10) @(negedge clk);
    end

    // Model codewords: both copies, link A alone and link B alone
    for (int codeword = 0; codeword < codewords; codeword++) begin
      $display("decode: codeword %0d", codeword);
      single_decode(1'b0, codeword, 1'b1, 1'b1, 0, record);
      check_decode(record, $sformatf("codeword %0d ab", codeword), words_ab, codeword, ok_bits[codeword][0]);
      single_decode(1'b1, codeword, 1'b1, 1'b0, 0, record);
      check_decode(record, $sformatf("codeword %0d a", codeword), words_a, codeword, ok_bits[codeword][1]);
      single_decode(1'b0, codeword, 1'b0, 1'b1, 0, record);
      check_decode(record, $sformatf("codeword %0d b", codeword), words_b, codeword, ok_bits[codeword][2]);
    end

    // Channel cases at every offset, with saturated and random values
    for (int index = 0; index < channel_count; index++) begin
      $display("decode: channel case %0d at offset %0d", index, channel_cases[index][2:0]);
      write_channel(1'(index), index);
      offset = channel_cases[index][2:0];
      repeat (2) @(negedge clk);
      pulse_start(1'(index), record);
      offset = 3'd1;
      wait (!busy);
      repeat (2) @(negedge clk);
      check_decode(record, $sformatf("channel case %0d", index), channel_words, index, channel_cases[index][3]);
    end

    // Offset 3 copied at start, with the live value changed mid-decode
    for (int codeword = 0; codeword < offset3_codewords; codeword++) begin
      $display("decode: codeword %0d at offset 3, offset changed to 1 in iteration 2", codeword);
      write_slot(1'b1, codeword, 1'b1, 1'b1, 0);
      offset = 3'd3;
      pulse_start(1'b1, record);
      repeat (600) @(negedge clk);
      offset = 3'd1;
      wait (!busy);
      repeat (2) @(negedge clk);
      check_decode(record, $sformatf("codeword %0d ab offset 3", codeword), words_off3_ab, codeword, ok_off3_bits[codeword][0]);
      $display("decode: codeword %0d at offset 1, offset changed to 3 in iteration 5", codeword);
      write_slot(1'b0, codeword, 1'b1, 1'b1, 0);
      pulse_start(1'b0, record);
      repeat (1400) @(negedge clk);
      offset = 3'd3;
      wait (!busy);
      offset = 3'd1;
      repeat (2) @(negedge clk);
      check_decode(record, $sformatf("codeword %0d ab offset 1", codeword), words_ab, codeword, ok_bits[codeword][0]);
    end

    // Back-to-back decodes, the next slot written in iteration 7's idle cycles
    $display("decode: back to back");
    first_codeword = codewords > 1 ? 0 : -1;
    second_codeword = codewords > 1 ? 1 : -1;
    write_slot(1'b0, first_codeword, 1'b1, 1'b1, 30);
    pulse_start(1'b0, record);
    repeat (2010 - 1) @(negedge clk);
    write_slot(1'b1, second_codeword, 1'b1, 1'b1, 25);
    repeat (2047 - 2010 - 33) @(negedge clk);
    check(busy, "busy through decode cycle 2046");
    pulse_start(1'b1, second_record);
    check_decode(record, "back-to-back first", words_ab, first_codeword, codewords > 1 ? ok_bits[0][0] : 1'b1);
    wait (!busy);
    repeat (2) @(negedge clk);
    check_decode(second_record, "back-to-back second", words_ab, second_codeword, codewords > 1 ? ok_bits[1][0] : 1'b1);

    // Reset in the middle of a decode, then decode again
    $display("decode: reset in iteration 3, then a new decode");
    write_slot(1'b0, first_codeword, 1'b1, 1'b1, 30);
    pulse_start(1'b0, record);
    repeat (900) @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    check(!busy && !out_write_enable && !done, "reset stops the decode");
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    single_decode(1'b1, first_codeword, 1'b1, 1'b1, 30, record);
    check_decode(record, "after reset", words_ab, first_codeword, codewords > 1 ? ok_bits[0][0] : 1'b1);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Stop a hung run
  initial begin
    #(64'd690 * 64'd2200 * 64'd300);
    $fatal(1, "watchdog expired");
  end

endmodule
