// Sequencer unit bench

module tb_seq;

  localparam int DECODE_CYCLES = 2048;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [2:0]  offset = 3'd1;
  logic        start = 1'b0;
  logic        start_slot = 1'b0;
  logic        lanes_fail = 1'b0;
  logic        app_read_enable;
  logic [5:0]  app_read_address;
  logic [5:0]  read_rotate_next;
  logic [5:0]  write_rotate_next;
  logic        app_write_enable;
  logic [5:0]  app_write_address;
  logic        check_read_enable;
  logic [6:0]  check_read_address;
  logic        check_write_enable;
  logic [6:0]  check_write_address;
  logic        store_load_next;
  logic        store_shift_next;
  logic [2:0]  decode_offset;
  logic        move_next;
  logic        zero_next;
  logic        shift_next;
  logic [3:0]  enter_position_next;
  logic [11:0] push_next;
  logic        update_valid_next;
  logic        update_first_next;
  logic [3:0]  update_position_next;
  logic [11:0] head_select_next;
  logic        writeback_valid_next;
  logic        writeback_first_early;
  logic [3:0]  following_position_next;
  logic        syndrome_valid_next;
  logic        syndrome_first_next;
  logic        syndrome_last_next;
  logic        syndrome_clear_next;
  logic        out_write_enable;
  logic [4:0]  out_write_column;
  logic        done;
  logic        done_ok;
  logic        busy;

  int          failures = 0;
  int          decodes = 0;
  int          starts = 0;

  initial begin
    forever begin
      #500 clk = 1'b1;
      #500 clk = 1'b0;
    end
  end

  ccd_dec_seq u_dut (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .offset                  (offset),
    .start                   (start),
    .start_slot              (start_slot),
    .comb_write_enable       (1'b0),
    .comb_write_slot         (1'b0),
    .lanes_fail              (lanes_fail),
    .app_read_enable         (app_read_enable),
    .app_read_address        (app_read_address),
    .read_rotate_next        (read_rotate_next),
    .write_rotate_next       (write_rotate_next),
    .app_write_enable        (app_write_enable),
    .app_write_address       (app_write_address),
    .check_read_enable       (check_read_enable),
    .check_read_address      (check_read_address),
    .check_write_enable      (check_write_enable),
    .check_write_address     (check_write_address),
    .store_load_next         (store_load_next),
    .store_shift_next        (store_shift_next),
    .decode_offset           (decode_offset),
    .move_next               (move_next),
    .zero_next               (zero_next),
    .shift_next              (shift_next),
    .enter_position_next     (enter_position_next),
    .push_next               (push_next),
    .update_valid_next       (update_valid_next),
    .update_first_next       (update_first_next),
    .update_position_next    (update_position_next),
    .head_select_next        (head_select_next),
    .writeback_valid_next    (writeback_valid_next),
    .writeback_first_early   (writeback_first_early),
    .following_position_next (following_position_next),
    .syndrome_valid_next     (syndrome_valid_next),
    .syndrome_first_next     (syndrome_first_next),
    .syndrome_last_next      (syndrome_last_next),
    .syndrome_clear_next     (syndrome_clear_next),
    .out_write_enable        (out_write_enable),
    .out_write_column        (out_write_column),
    .done                    (done),
    .done_ok                 (done_ok),
    .busy                    (busy)
  );

  // Load the model's trace
  // The order under test is the ccd_code_rom that the build compiles. The
  // stalling order in tests/cases/seq_stall_rom.sv declares that same module,
  // so it is compiled in place of rtl/ccd_code_rom.sv and the RTL is unchanged.
  // +trace must name the model's trace of the order that was compiled.
  logic [43:0] trace [0:DECODE_CYCLES - 1];
  string       trace_path;

  initial begin
    if (!$value$plusargs("trace=%s", trace_path)) begin
      $display("FAIL tb_seq: no +trace file given");
      $finish;
    end
    // Fill with all ones first, which no trace word holds, to find a short file
    for (int cycle = 0; cycle < DECODE_CYCLES; cycle++) begin
      trace[cycle] = '1;
    end
    $readmemh(trace_path, trace);
    for (int cycle = 0; cycle < DECODE_CYCLES; cycle++) begin
      if (&trace[cycle]) begin
        $display("FAIL tb_seq: %s has no word for decode cycle %0d", trace_path, cycle);
        $finish;
      end
    end
  end

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      failures++;
      if (failures <= 20) begin
        $display("FAIL %s", message);
      end
    end
  endtask

  function automatic string access(input bit enable, input int address);
    return enable ? $sformatf("at %0d", address) : "none";
  endfunction

  function automatic string mismatch(input string name, input bit enable, input int address,
                                     input bit expected_enable, input int expected_address);
    return $sformatf("decode %0d cycle %0d: %s %s, expected %s", decodes, decode_cycle, name,
                     access(enable, address), access(expected_enable, expected_address));
  endfunction

  // Compare every output with the trace at the falling edge
  int          decode_cycle = -1;
  bit          started = 1'b0;
  bit          next_slot;
  logic [2:0]  next_offset;
  bit          next_fail;
  bit          slot;
  logic [2:0]  expected_offset;
  bit          expected_fail;
  logic [43:0] word;
  int          reads;
  int          writes;
  int          record_reads;
  int          record_writes;
  int          output_writes;
  int          store_waits;
  int          hazard_waits;
  int          done_cycle;

  always @(negedge clk) begin
    if (rst_n) begin
      if (started) begin
        decode_cycle = 0;
        slot = next_slot;
        expected_offset = next_offset;
        expected_fail = next_fail;
        reads = 0;
        writes = 0;
        record_reads = 0;
        record_writes = 0;
        output_writes = 0;
        store_waits = 0;
        hazard_waits = 0;
        done_cycle = -1;
      end
      else if (decode_cycle >= 0) begin
        decode_cycle = decode_cycle + 1 < DECODE_CYCLES ? decode_cycle + 1 : -1;
      end
      started = start;
      next_slot = start_slot;
      next_offset = offset;
      next_fail = lanes_fail;

      word = decode_cycle >= 0 ? trace[decode_cycle] : '0;
      check(busy == (decode_cycle >= 0), $sformatf("decode %0d cycle %0d: busy %b", decodes, decode_cycle, busy));
      if (decode_cycle >= 0) begin
        check(decode_offset == expected_offset, $sformatf("decode %0d cycle %0d: offset %0d, expected %0d",
                                                          decodes, decode_cycle, decode_offset, expected_offset));
      end

      check(app_read_enable == word[32] && (!word[32] || app_read_address == {slot, word[28:24]}),
            mismatch("APP read", app_read_enable, app_read_address, word[32], {slot, word[28:24]}));
      check(app_write_enable == word[33] && (!word[33] || app_write_address == {slot, word[20:16]}),
            mismatch("APP write", app_write_enable, app_write_address, word[33], {slot, word[20:16]}));
      check(check_read_enable == word[34] && (!word[34] || check_read_address == word[14:8]),
            mismatch("record read", check_read_enable, check_read_address, word[34], word[14:8]));
      check(check_write_enable == word[35] && (!word[35] || check_write_address == word[6:0]),
            mismatch("record write", check_write_enable, check_write_address, word[35], word[6:0]));
      check(out_write_enable == word[36] && (!word[36] || out_write_column == word[20:16]),
            mismatch("output write", out_write_enable, out_write_column, word[36], word[20:16]));
      check(done == word[37], $sformatf("decode %0d cycle %0d: done %b, expected %b", decodes, decode_cycle, done, word[37]));
      if (word[37]) begin
        check(done_ok == !expected_fail, $sformatf("decode %0d: ok %b with lanes_fail %b", decodes, done_ok, expected_fail));
      end

      if (decode_cycle >= 0) begin
        reads += int'(app_read_enable);
        writes += int'(app_write_enable);
        record_reads += int'(check_read_enable);
        record_writes += int'(check_write_enable);
        output_writes += int'(out_write_enable);
        store_waits += int'(word[41]);
        hazard_waits += int'(word[42]);
        if (done) begin
          done_cycle = decode_cycle;
        end
      end
      if (decode_cycle == DECODE_CYCLES - 1) begin
        $display("       decode %0d: %0d APP reads, %0d APP writes, %0d record reads, %0d record writes, %0d output writes",
                 decodes, reads, writes, record_reads, record_writes, output_writes);
        $display("       decode %0d: done in cycle %0d, held %0d cycles for the store chain and %0d for a column hazard",
                 decodes, done_cycle, store_waits, hazard_waits);
        decodes++;
      end
    end
  end

  // Pulse start for one cycle, then change the offset, which the running decode must ignore
  task automatic pulse_start(input bit to_slot, input logic [2:0] value, input bit fail);
    $display("step: decode %0d, slot %0d, offset %0d, lanes %s", starts, to_slot, value, fail ? "failing" : "passing");
    @(posedge clk);
    #1;
    start = 1'b1;
    start_slot = to_slot;
    offset = value;
    lanes_fail = fail;
    @(posedge clk);
    #1;
    start = 1'b0;
    start_slot = !to_slot;
    offset = value + 3'd2;
    starts++;
  endtask

  task automatic wait_decode_cycle(input int cycle);
    do begin
      @(negedge clk);
      #1;
    end while (decode_cycle != cycle);
  endtask

  // Stop a run that hangs
  initial begin
    #20ms;
    $display("FAIL tb_seq: no end after 20 ms");
    $finish;
  end

  int store_trace_waits;

  initial begin
    #1;
    $display("step: trace %s", trace_path);
    store_trace_waits = 0;
    for (int cycle = 0; cycle < DECODE_CYCLES; cycle++) begin
      store_trace_waits += int'(trace[cycle][41]);
    end
    $display("       %0d cycles held for the store chain", store_trace_waits);
    if ($test$plusargs("store_chain")) begin
      check(store_trace_waits > 0, "the trace never holds a position for the store chain");
    end

    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    // Run one decode alone, then two back to back
    pulse_start(1'b0, 3'd1, 1'b0);
    wait_decode_cycle(DECODE_CYCLES - 1);
    repeat (10) @(posedge clk);
    pulse_start(1'b1, 3'd5, 1'b1);
    wait_decode_cycle(DECODE_CYCLES - 2);
    pulse_start(1'b0, 3'd3, 1'b0);
    wait_decode_cycle(DECODE_CYCLES - 1);
    repeat (20) @(negedge clk);

    check(decodes == 3, $sformatf("%0d decodes checked, expected 3", decodes));
    if (failures == 0) begin
      $display("PASS tb_seq");
    end
    else begin
      $display("FAIL tb_seq: %0d checks failed", failures);
    end
    $finish;
  end

endmodule
