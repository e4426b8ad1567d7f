// Scan shift through the partition's four segments, driven at its own pins.
module scan_shift_port;

  parameter int LENGTH0 = 1;
  parameter int LENGTH1 = 1;
  parameter int LENGTH2 = 1;
  parameter int LENGTH3 = 1;

  localparam int LONGEST = 2000;
  localparam int FLUSH = LONGEST + 8;
  localparam int CYCLES = FLUSH + LONGEST + 40;
  localparam int CELL_CHECK = FLUSH + LONGEST + 8;
  localparam int SNAPSHOTS = 8;

  int lengths [4];
  logic clk;
  logic [3:0] scan_in;
  logic [3:0] scan_out;
  logic [3:0] history [CYCLES];
  int errors;
  int ones [4];
  int cells_checked;
  int cell_errors;
  logic [15:0] lfsr;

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

  // CELLS OF THE DEFINITION
  // After the rising edge that ends cycle last, the flop at position p of a
  // segment holds the bit shifted in at cycle last - p + 1, and a lockup
  // latch, open while the clock is low, the bit of the flop before it.
  task automatic check_cell(input int chain, input int position, input string name, input logic value,
                            input int last);
    logic expected;
    expected = history[last - position + 1][chain];
    cells_checked++;
    if (value !== expected) begin
      cell_errors++;
      if (cell_errors <= 10) begin
        $display("chain %0d position %0d: cell %s holds %b, expected %b", chain, position, name, value, expected);
      end
      errors++;
    end
  endtask

`include "cells.svh"

  // SHIFT
  // Each chain gets zeros until every flop is flushed, then the bits of a
  // 16-bit LFSR. scan_out in cycle t must equal scan_in of cycle t - length,
  // and once every chain is full each cell of the definition must hold the
  // bit of its position, in eight cycles in a row, so that two swapped cells
  // show with a chance of 255 in 256.
  initial begin
    lengths = '{LENGTH0, LENGTH1, LENGTH2, LENGTH3};
    if (LENGTH0 + LENGTH1 + LENGTH2 + LENGTH3 > 4 * LONGEST) begin
      $display("SCAN SHIFT FAIL chain longer than the bench allows");
      $finish;
    end
    errors = 0;
    cells_checked = 0;
    cell_errors = 0;
    lfsr = 16'hACE1;
    ones = '{0, 0, 0, 0};
    scan_in = '0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle >= CELL_CHECK && cycle < CELL_CHECK + SNAPSHOTS) begin
        #1ns;
        check_cells(cycle - 1);
      end
      if (cycle >= FLUSH) begin
        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      end
      scan_in = (cycle < FLUSH) ? 4'b0000 : lfsr[3:0];
      history[cycle] = scan_in;
      // Strobe 1 ns before the rising edge, as a tester would
      #((cycle >= CELL_CHECK && cycle < CELL_CHECK + SNAPSHOTS) ? 18ns : 19ns);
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
    $display("%0d checks of cells of the definition", cells_checked);
    if (cells_checked == 0) begin
      errors++;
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
