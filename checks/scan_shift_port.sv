// Scan shift through the partition's four segments, driven at its own pins.
module scan_shift_port;

  parameter int LENGTH0 = 1;
  parameter int LENGTH1 = 1;
  parameter int LENGTH2 = 1;
  parameter int LENGTH3 = 1;

  localparam int LONGEST = 2000;
  localparam int FLUSH = LONGEST + 8;
  localparam int CYCLES = FLUSH + LONGEST + 40;

  int lengths [4];
  logic clk;
  logic [3:0] scan_in;
  logic [3:0] scan_out;
  logic [3:0] history [CYCLES];
  int errors;
  int ones [4];

  eca_port dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .test_rst_n (1'b1),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // SHIFT CLOCK
  // 25 MHz, as in scan shift
  initial begin
    clk = 1'b0;
    forever #20ns clk = !clk;
  end

  // Each chain gets zeros until every flop is flushed, then 0011 repeated.
  // scan_out in cycle t must equal scan_in of cycle t - length.
  initial begin
    lengths = '{LENGTH0, LENGTH1, LENGTH2, LENGTH3};
    if (LENGTH0 + LENGTH1 + LENGTH2 + LENGTH3 > 4 * LONGEST) begin
      $display("SCAN SHIFT FAIL chain longer than the bench allows");
      $finish;
    end
    errors = 0;
    ones = '{0, 0, 0, 0};
    scan_in = '0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      scan_in = (cycle < FLUSH) ? 4'b0000 : {4{(cycle - FLUSH) % 4 >= 2}};
      history[cycle] = scan_in;
      // Strobe 1 ns before the rising edge, as a tester would
      #19ns;
      for (int chain = 0; chain < 4; chain++) begin
        if (cycle >= lengths[chain]) begin
          if (scan_out[chain] !== history[cycle - lengths[chain]][chain]) begin
            if (errors < 10) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                       history[cycle - lengths[chain]][chain]);
            end
            errors++;
          end
          if (scan_out[chain] === 1'b1) begin
            ones[chain]++;
          end
        end
      end
    end
    for (int chain = 0; chain < 4; chain++) begin
      $display("chain %0d: length %0d, %0d ones out", chain, lengths[chain], ones[chain]);
      if (ones[chain] == 0) begin
        errors++;
      end
    end
    if (errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL %0d", errors);
    end
    $finish;
  end

  initial begin
    #10ms;
    $display("SCAN SHIFT FAIL watchdog");
    $finish;
  end

endmodule
