// Scan shift through the block's sixteen chains, entered through the TAP and driven at the block's pins.
module scan_shift_top;

  parameter int LENGTH0 = 1;
  parameter int LENGTH1 = 1;
  parameter int LENGTH2 = 1;
  parameter int LENGTH3 = 1;
  parameter int LENGTH4 = 1;
  parameter int LENGTH5 = 1;
  parameter int LENGTH6 = 1;
  parameter int LENGTH7 = 1;
  parameter int LENGTH8 = 1;
  parameter int LENGTH9 = 1;
  parameter int LENGTH10 = 1;
  parameter int LENGTH11 = 1;
  parameter int LENGTH12 = 1;
  parameter int LENGTH13 = 1;
  parameter int LENGTH14 = 1;
  parameter int LENGTH15 = 1;

  localparam int CHAINS = 16;
  localparam int LONGEST = 2000;
  localparam int FLUSH = LONGEST + 8;
  localparam int CYCLES = FLUSH + LONGEST + 40;
  localparam int CELL_CHECK = FLUSH + LONGEST + 8;
  localparam int SNAPSHOTS = 8;
  localparam int REQUEST_WAIT = 400;
  localparam logic [3:0] IR_SCAN_CTRL = 4'b1001;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;

  int lengths [CHAINS];
  int longest;
  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;
  logic tck;
  logic trst_n;
  logic tms;
  logic tdi;
  logic tdo;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic [15:0] history [CYCLES];
  int errors;
  int early_errors;
  int ones [CHAINS];
  int cells_checked;
  int cell_errors;
  logic [15:0] lfsr;

  eca dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ref_valid     (1'b0),
    .ref_data      (48'h0),
    .err0_valid    (1'b0),
    .err0_i        (12'h0),
    .err0_q        (12'h0),
    .err0_subband  (5'h0),
    .err0_ready    (),
    .err1_valid    (1'b0),
    .err1_i        (12'h0),
    .err1_q        (12'h0),
    .err1_subband  (5'h0),
    .err1_ready    (),
    .err2_valid    (1'b0),
    .err2_i        (12'h0),
    .err2_q        (12'h0),
    .err2_subband  (5'h0),
    .err2_ready    (),
    .err3_valid    (1'b0),
    .err3_i        (12'h0),
    .err3_q        (12'h0),
    .err3_subband  (5'h0),
    .err3_ready    (),
    .coef0_valid   (),
    .coef0_data    (),
    .coef0_addr    (),
    .coef1_valid   (),
    .coef1_data    (),
    .coef1_addr    (),
    .coef2_valid   (),
    .coef2_data    (),
    .coef2_addr    (),
    .coef3_valid   (),
    .coef3_data    (),
    .coef3_addr    (),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (1'b0),
    .ahb_hwrite    (1'b0),
    .ahb_hready    (1'b1),
    .ahb_haddr     (12'h0),
    .ahb_htrans    (2'b00),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (32'h0),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    (),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  // clk and hclk at 25 MHz in phase, as in scan shift, and tck at 10 MHz
  initial begin
    clk = 1'b0;
    hclk = 1'b0;
    forever begin
      #20ns;
      clk = !clk;
      hclk = !hclk;
    end
  end

  initial begin
    tck = 1'b0;
    forever #50ns tck = !tck;
  end

  // CELLS OF THE DEFINITION
  // After the rising edge that ends cycle last, the flop at position p of a
  // chain holds the bit shifted in at cycle last - p + 1, and a lockup latch,
  // open while the clock is low, the bit of the flop before it.
  task automatic check_cell(input int chain, input int position, input string name, input logic value,
                            input int last);
    logic expected;
    expected = history[last - position + 1][chain];
    cells_checked++;
    if (value !== expected) begin
      cell_errors++;
      if (cell_errors <= 16) begin
        $display("chain %0d position %0d: cell %s holds %b, expected %b", chain, position, name, value, expected);
      end
      errors++;
    end
  endtask

`include "cells.svh"

  // TAP ACCESS
  // TMS and TDI change on the falling edge of tck, TDO is read before the
  // rising edge that shifts it.
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    #40ns;
    tdo_value = tdo;
    @(posedge tck);
  endtask

  task automatic tap_ir(input logic [3:0] instruction, output logic [3:0] captured);
    logic out;
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, instruction[i], out);
      captured[i] = out;
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
  endtask

  // SCAN_CTRL is four bits (interface specification, section TAP): bit 0
  // request, bit 1 done, bit 2 INTEST, bit 3 EXTEST, shifted in from bit 0.
  task automatic tap_scan_ctrl(input logic [3:0] data, output logic [3:0] captured);
    logic out;
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, data[i], out);
      captured[i] = out;
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
  endtask

  // TEST-MODE ENTRY AND SHIFT
  // Each chain gets ones in the first two cycles and zeros until every flop
  // is flushed, then the bits of a 16-bit LFSR. scan_out must stay 0 until
  // the longest chain has shifted through once, since the flops without a
  // reset start from random values here. From then on scan_out in cycle t
  // must equal scan_in of cycle t - length, so the ones show the gate opening
  // in exactly that cycle. Once every chain is full each cell of the
  // definition must hold the bit of its position, in eight cycles in a row,
  // so that two swapped cells show with a chance of 255 in 256.
  initial begin
    logic [3:0] ir_captured;
    logic [3:0] captured;

    lengths = '{LENGTH0, LENGTH1, LENGTH2, LENGTH3, LENGTH4, LENGTH5, LENGTH6, LENGTH7,
                LENGTH8, LENGTH9, LENGTH10, LENGTH11, LENGTH12, LENGTH13, LENGTH14, LENGTH15};
    errors = 0;
    early_errors = 0;
    longest = 0;
    cells_checked = 0;
    cell_errors = 0;
    lfsr = 16'hACE1;
    ones = '{default: 0};
    rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] < 2 || lengths[chain] > LONGEST) begin
        $display("SCAN SHIFT FAIL chain %0d length %0d outside the bench's range", chain, lengths[chain]);
        $finish;
      end
      longest = (lengths[chain] > longest) ? lengths[chain] : longest;
    end

    // Resets, then the TAP from Test-Logic-Reset to Run-Test/Idle
    repeat (10) @(posedge clk);
    rst_n = 1'b1;
    hresetn = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
    tap_step(1'b1, 1'b0, captured[0]);
    tap_step(1'b0, 1'b0, captured[0]);

    // SCAN_CTRL request, at least 400 clk cycles, then done must read 1
    tap_ir(IR_SCAN_CTRL, ir_captured);
    if (ir_captured !== IR_CAPTURE) begin
      $display("Capture-IR shifted out %b, expected %b", ir_captured, IR_CAPTURE);
      errors++;
    end
    tap_scan_ctrl(4'b0001, captured);
    repeat (REQUEST_WAIT) @(posedge clk);
    tap_scan_ctrl(4'b0001, captured);
    $display("SCAN_CTRL after %0d clk cycles: request %b, done %b, INTEST %b, EXTEST %b", REQUEST_WAIT,
             captured[0], captured[1], captured[2], captured[3]);
    if (captured !== 4'b0011) begin
      $display("SCAN SHIFT FAIL test mode not entered");
      $finish;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      scan_en = 1'b1;
      if (cycle >= CELL_CHECK && cycle < CELL_CHECK + SNAPSHOTS) begin
        #1ns;
        check_cells(cycle - 1);
      end
      if (cycle >= FLUSH) begin
        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      end
      scan_in = (cycle < 2) ? 16'hFFFF : (cycle < FLUSH) ? 16'h0000 : lfsr;
      history[cycle] = scan_in;
      // Strobe 1 ns before the rising edge, as a tester would
      #((cycle >= CELL_CHECK && cycle < CELL_CHECK + SNAPSHOTS) ? 18ns : 19ns);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < longest && scan_out[chain] !== 1'b0) begin
          if (early_errors < 16) begin
            $display("chain %0d cycle %0d: scan_out %b before the flush ends", chain, cycle, scan_out[chain]);
          end
          early_errors++;
        end
        if (cycle >= longest) begin
          if (scan_out[chain] !== history[cycle - lengths[chain]][chain]) begin
            if (errors < 16) begin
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
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, %0d ones out", chain, lengths[chain], ones[chain]);
      if (ones[chain] == 0) begin
        errors++;
      end
    end
    $display("%0d scan_out bits at 1 before the flush ends", early_errors);
    errors += early_errors;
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
    #20ms;
    $display("SCAN SHIFT FAIL watchdog");
    $finish;
  end

endmodule
