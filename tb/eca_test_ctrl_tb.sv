`timescale 1ns/1ps

module eca_test_ctrl_tb;

  localparam int CHAINS = 16;
  localparam int LENGTH = 853;
  localparam int ZERO_PASS = 264;

  logic        clk;
  logic        hclk;
  logic        rst_n;
  logic        hresetn;
  logic        trst_n;
  logic        tm_request;
  logic        intest_request;
  logic        extest_request;
  logic        clear_done;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_tail;
  logic        clear_start;
  logic        clk_rst_n;
  logic        hclk_rst_n;
  logic        test_rst_n;
  logic        test_mode;
  logic        intest;
  logic        extest;
  logic        tm_done;
  logic        tm_ack;
  logic        scan_en_int;
  logic [15:0] scan_out;

  eca_test_ctrl dut (.*);

  // CLOCKS
  initial begin
    clk = 1'b0;
    #1.3;
    forever #3.6622 clk = !clk;
  end

  initial begin
    hclk = 1'b0;
    #2.1;
    forever #5.0 hclk = !hclk;
  end

  // CHAIN MODEL
  // The RTL has no chains, so the bench stands in for them behind scan_tail.
  // Every chain is as long as the longest one, and every edge that is not a
  // shift loads it with ones, the stand-in for functional data. Any bit of
  // that data at scan_out is then a 1.
  logic [LENGTH-1:0] chain [CHAINS];
  int unsigned shifts;  // shift edges since the last load with ones

  always_ff @(posedge clk) begin
    for (int i = 0; i < CHAINS; i++) begin
      chain[i] <= scan_en_int ? {chain[i][LENGTH-2:0], scan_in[i]} : '1;
    end
    shifts <= scan_en_int ? shifts + 1 : 0;
  end

  always_comb begin
    for (int i = 0; i < CHAINS; i++) begin
      scan_tail[i] = chain[i][LENGTH-1];
    end
  end

  // ZERO PASS
  // The BIST sequencer answers a clear with done after its pass.
  initial begin
    clear_done = 1'b0;
    forever begin
      @(posedge clk);
      if (clear_start) begin
        repeat (ZERO_PASS) @(posedge clk);
        #0.5;
        clear_done = 1'b1;
        @(posedge clk);
        #0.5;
        clear_done = 1'b0;
      end
    end
  end

  // FAILURES
  int failures = 0;

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL %0.1f ns: %s", $realtime, message);
    if (failures >= 20) begin
      $display("BENCH FAIL bench stops after %0d failures", failures);
      $finish;
    end
  endtask

  // scan_out is 0 whenever test mode is 0
  always @(negedge clk) begin
    if (!test_mode && scan_out !== 16'h0)
      fail($sformatf("scan_out = 0x%04h outside test mode", scan_out));
  end

  // WRAPPER MODE AND ACKNOWLEDGE
  // The wrapper bits act only in test mode and fall with it. Once the
  // requests have stood still for four cycles in test mode, INTEST and
  // EXTEST follow them, with EXTEST winning. The acknowledge changes only on
  // an edge where done rises, and then names the mode reached.
  int         wrapper_stable = 0;
  logic [1:0] last_wrapper_request = '0;
  logic previous_done = 1'b1;
  logic previous_ack = 1'b0;
  int   wrapper_checked = 0;

  always @(negedge clk) begin
    if (!test_mode && (intest !== 1'b0 || extest !== 1'b0))
      fail($sformatf("intest %b extest %b with test mode 0", intest, extest));
    if (intest === 1'b1 && extest === 1'b1)
      fail("intest and extest both 1");
    // The requests change at this edge too, so the ones seen at the last rising edge are used.
    if (test_mode && tm_done && tm_request && wrapper_stable >= 4
        && {extest_request, intest_request} === last_wrapper_request) begin
      wrapper_checked++;
      if ({extest, intest} !== {last_wrapper_request[1], last_wrapper_request[0] & !last_wrapper_request[1]})
        fail($sformatf("intest %b extest %b in test mode for requests INTEST %b EXTEST %b", intest, extest,
                       last_wrapper_request[0], last_wrapper_request[1]));
    end
    // trst_n clears both at once
    if (trst_n && tm_ack !== previous_ack && !(tm_done && !previous_done))
      fail($sformatf("tm_ack changed to %b without a rise of done", tm_ack));
    if (trst_n && tm_done && !previous_done && tm_ack !== test_mode)
      fail($sformatf("tm_ack %b when done rose with test mode %b", tm_ack, test_mode));
    previous_done = tm_done;
    previous_ack = tm_ack;
  end

  always @(posedge clk) begin
    if ({extest_request, intest_request} !== last_wrapper_request)
      wrapper_stable <= 0;
    else if (wrapper_stable < 100)
      wrapper_stable <= wrapper_stable + 1;
    last_wrapper_request <= {extest_request, intest_request};
  end

  task automatic wrapper_modes(input bit active, input string where);
    logic [1:0] expected;
    for (int mode = 1; mode <= 4; mode++) begin
      {extest_request, intest_request} = 2'(mode);
      repeat (8) @(negedge clk);
      expected = (mode == 1) ? 2'b01 : (mode == 4) ? 2'b00 : 2'b10;
      if ({extest, intest} !== (active ? expected : 2'b00))
        fail($sformatf("%s: requests EXTEST %b INTEST %b give extest %b intest %b", where, extest_request,
                       intest_request, extest, intest));
    end
  endtask

  // SEQUENCES
  task automatic enter(input string where);
    tm_request = 1'b1;
    wait (test_mode === 1'b1 && tm_done === 1'b1);
    @(negedge clk);
    if (scan_out !== 16'h0)
      fail($sformatf("%s: scan_out = 0x%04h at done", where, scan_out));
  endtask

  task automatic leave(input string where);
    tm_request = 1'b0;
    wait (test_mode === 1'b0);
    @(negedge clk);
    if (scan_out !== 16'h0)
      fail($sformatf("%s: scan_out = 0x%04h once test mode fell", where, scan_out));
    wait (tm_done === 1'b1);
    @(negedge clk);
  endtask

  // Shifts count cycles from negedge to negedge. In each, scan_out must be
  // 0 while fewer than LENGTH shifts have passed since entry or the last
  // capture, unless the gate is expected open. Once open, scan_out shows the
  // bit that entered LENGTH shifts before, or a 1 of the last load.
  task automatic shift(input int count, input bit open_before, input string where);
    logic [15:0] expected;
    for (int cycle = 0; cycle < count; cycle++) begin
      scan_en = 1'b1;
      scan_in = 16'($urandom);
      if (shifts == 0)
        scan_in = 16'hFFFF;
      @(negedge clk);
      if (!open_before && shifts < LENGTH) begin
        expected = 16'h0;
      end else begin
        for (int i = 0; i < CHAINS; i++)
          expected[i] = chain[i][LENGTH-1];
      end
      if (scan_out !== expected)
        fail($sformatf("%s: shift %0d since the last load, scan_out = 0x%04h, expected 0x%04h", where, shifts,
                       scan_out, expected));
    end
  endtask

  task automatic capture(input int count);
    scan_en = 1'b0;
    repeat (count) @(negedge clk);
  endtask

  // A pattern loaded after the flush appears at scan_out on the next unload
  task automatic load_and_unload(input string where);
    logic [15:0] pattern [LENGTH];
    for (int cycle = 0; cycle < LENGTH; cycle++) begin
      pattern[cycle] = 16'($urandom);
      scan_en = 1'b1;
      scan_in = pattern[cycle];
      @(negedge clk);
    end
    for (int cycle = 0; cycle < LENGTH; cycle++) begin
      scan_en = 1'b1;
      scan_in = 16'h0;
      if (scan_out !== pattern[cycle])
        fail($sformatf("%s: unload cycle %0d, scan_out = 0x%04h, expected 0x%04h", where, cycle, scan_out,
                       pattern[cycle]));
      @(negedge clk);
    end
  endtask

  // TEST
  initial begin
    rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
    tm_request = 1'b0;
    intest_request = 1'b0;
    extest_request = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    hresetn = 1'b1;
    trst_n = 1'b1;
    repeat (10) @(negedge clk);

    // Outside test mode the pins are ignored
    shift(LENGTH + 20, 1'b0, "before test mode");
    if (scan_en_int !== 1'b0)
      fail("scan_en_int at 1 outside test mode");

    // Wrapper bits outside test mode, then through an entry and in test mode
    wrapper_modes(1'b0, "outside test mode");
    intest_request = 1'b1;
    extest_request = 1'b1;
    enter("entry with both wrapper bits");
    wrapper_modes(1'b1, "in test mode");
    intest_request = 1'b1;
    extest_request = 1'b0;
    repeat (8) @(negedge clk);

    // An exit with the INTEST bit still set: it falls with test mode
    leave("exit in INTEST");
    repeat (20) @(negedge clk);

    // Entry, then a capture before the flush ends
    enter("entry");
    shift(500, 1'b0, "first flush");
    capture(1);
    shift(LENGTH - 1, 1'b0, "flush after a capture");

    // The flush completes on the next shift, and a 1 loaded at its first
    // shift reaches every scan_out
    shift(1, 1'b0, "last flush shift");
    if (scan_out !== 16'hFFFF)
      fail($sformatf("scan_out = 0x%04h after a full flush, expected the first bits loaded", scan_out));

    // From here the gate stays open, through captures
    load_and_unload("first pattern");
    capture(1);
    shift(20, 1'b1, "unload after a capture");
    capture(3);
    load_and_unload("second pattern");

    // A new entry needs a new flush
    leave("exit");
    shift(100, 1'b0, "after the exit");
    enter("second entry");
    shift(LENGTH - 1, 1'b0, "second flush");
    capture(2);
    shift(LENGTH, 1'b0, "second flush after a capture");
    load_and_unload("pattern after the second entry");

    // A TAP reset ends test mode, the wrapper mode and closes the gate at once
    extest_request = 1'b1;
    repeat (8) @(negedge clk);
    if (extest !== 1'b1)
      fail("extest not 1 before the TAP reset");
    scan_en = 1'b0;
    @(negedge clk);
    trst_n = 1'b0;
    #1;
    if (scan_out !== 16'h0)
      fail($sformatf("scan_out = 0x%04h in the TAP reset", scan_out));
    if (test_mode !== 1'b0 || extest !== 1'b0 || intest !== 1'b0)
      fail($sformatf("test mode %b extest %b intest %b in the TAP reset", test_mode, extest, intest));
    tm_request = 1'b0;
    extest_request = 1'b0;
    repeat (4) @(negedge clk);
    trst_n = 1'b1;
    repeat (20) @(negedge clk);
    enter("entry after the TAP reset");
    shift(LENGTH, 1'b0, "flush after the TAP reset");
    leave("last exit");

    if (wrapper_checked < 20)
      fail($sformatf("the wrapper mode was checked in only %0d test-mode cycles", wrapper_checked));
    if (failures == 0)
      $display("BENCH PASS");
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
