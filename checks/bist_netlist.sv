`timescale 1ns/1ps

module bist_netlist;

  import eca_mem_pkg::*;

  reg         clk;
  reg         rst_n;
  reg         test_rst_n;
  reg         bist_hold;
  reg  [13:0] bist_cmd;
  wire [3:0]  bist_fail;
  wire        err_ready;
  wire        coef_valid;
  wire [63:0] coef_data;
  wire [17:0] coef_addr;
  wire        clear_busy;
  wire [3:0]  scan_out;

  eca_port dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_rst_n  (test_rst_n),
    .test_mode   (1'b0),
    .beat_valid  (1'b0),
    .beat_pair   (4'd0),
    .beat_slot   (5'd0),
    .beat_data   (48'd0),
    .beat_step   (30'd0),
    .err_valid   (1'b0),
    .err_i       (12'd0),
    .err_q       (12'd0),
    .err_subband (5'd0),
    .err_ready   (err_ready),
    .coef_valid  (coef_valid),
    .coef_data   (coef_data),
    .coef_addr   (coef_addr),
    .adapt_en    (1'b0),
    .clear_req   (1'b0),
    .clear_busy  (clear_busy),
    .bist_hold   (bist_hold),
    .bist_cmd    (bist_cmd),
    .bist_fail   (bist_fail),
    .scan_en     (1'b0),
    .scan_in     (4'd0),
    .scan_out    (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #3.6622 clk = ~clk;
  end

  // MARCH C-
  // Elements: any(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0),
  // any(r0). One command a cycle, as the top's sequencer broadcasts it:
  // [7:0] address, [8] write bit, [9] write, [10] read, [11] expected bit,
  // [12] BIST enable, [13] clear the fail bits (first command only).
  integer commands;

  task automatic issue(input [7:0] address, input write, input value);
    begin
      @(posedge clk);
      #1;
      bist_cmd = 14'd0;
      bist_cmd[7:0] = address;
      bist_cmd[8] = write & value;
      bist_cmd[9] = write;
      bist_cmd[10] = !write;
      bist_cmd[11] = !write & value;
      bist_cmd[12] = 1'b1;
      bist_cmd[13] = (commands == 0);
      commands = commands + 1;
    end
  endtask

  integer element;
  integer step;
  reg [7:0] address;
  reg       value;

  task automatic march;
    begin
      for (step = 0; step < 256; step = step + 1) begin
        issue(step, 1'b1, 1'b0);
      end
      for (element = 1; element <= 4; element = element + 1) begin
        value = (element == 2 || element == 4);
        for (step = 0; step < 256; step = step + 1) begin
          address = (element <= 2) ? step : 255 - step;
          issue(address, 1'b0, value);
          issue(address, 1'b1, !value);
        end
      end
      for (step = 0; step < 256; step = step + 1) begin
        issue(step, 1'b0, 1'b0);
      end
    end
  endtask

  // SEQUENCE
  reg [3:0]   expected;
  reg [1023:0] stuck_name;
  integer     fault_bit;

  initial begin
    commands = 0;
    bist_cmd = 14'd0;
    bist_hold = 1'b1;
    expected = 4'b0000;
    if ($value$plusargs("stuck=%s", stuck_name)) begin
      stuck_instance = $sformatf("%0s", stuck_name);
      if (!$value$plusargs("stuck_bit=%d", fault_bit)) begin
        fault_bit = 0;
      end
      stuck_bit = fault_bit;
      stuck_value = 1'b0;
      if (!$value$plusargs("expect=%h", expected)) begin
        expected = 4'b1111;
      end
    end

    // Each asynchronous reset sees a falling edge before any clock edge.
    rst_n = 1'b1;
    test_rst_n = 1'b1;
    #1;
    rst_n = 1'b0;
    test_rst_n = 1'b0;
    repeat (10) @(posedge clk);
    #1;
    rst_n = 1'b1;
    test_rst_n = 1'b1;
    repeat (4) @(posedge clk);

    march;

    // Drain: the last read reaches its fail bit through the command
    // register, the macro and the read data register.
    repeat (8) begin
      @(posedge clk);
      #1;
      bist_cmd = 14'h1000;
    end
    @(posedge clk);
    #1;
    bist_cmd = 14'd0;
    @(negedge clk);

    $display("bist_netlist: %0d commands, bist_fail %b, expected %b, stuck-bit matches %0d",
             commands, bist_fail, expected, stuck_matches);
    if (commands != 2560) begin
      $display("BIST_NETLIST FAIL %0d commands, not 2560", commands);
    end else if (bist_fail !== expected) begin
      $display("BIST_NETLIST FAIL bist_fail %b, expected %b", bist_fail, expected);
    end else if (expected != 4'b0000 && stuck_matches != 1) begin
      $display("BIST_NETLIST FAIL the stuck bit matched %0d macros", stuck_matches);
    end else begin
      $display("BIST_NETLIST PASS bist_fail %b", bist_fail);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("BIST_NETLIST FAIL watchdog");
    $finish;
  end

endmodule

// March C- through the TAP at the top: BIST instruction, start, wait, then
// done, pass and the fail map read back.
module bist_netlist_tap;

  import eca_mem_pkg::*;

  reg         clk;
  reg         hclk;
  reg         tck;
  reg         rst_n;
  reg         hresetn;
  reg         trst_n;
  reg         tms;
  reg         tdi;
  wire        tdo;
  wire [3:0]  err_ready;
  wire [3:0]  coef_valid;
  wire        ahb_hreadyout;
  wire        ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire [15:0] scan_out;

  eca dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ref_valid     (1'b0),
    .ref_data      (48'd0),
    .err0_valid    (1'b0),
    .err0_i        (12'd0),
    .err0_q        (12'd0),
    .err0_subband  (5'd0),
    .err0_ready    (err_ready[0]),
    .err1_valid    (1'b0),
    .err1_i        (12'd0),
    .err1_q        (12'd0),
    .err1_subband  (5'd0),
    .err1_ready    (err_ready[1]),
    .err2_valid    (1'b0),
    .err2_i        (12'd0),
    .err2_q        (12'd0),
    .err2_subband  (5'd0),
    .err2_ready    (err_ready[2]),
    .err3_valid    (1'b0),
    .err3_i        (12'd0),
    .err3_q        (12'd0),
    .err3_subband  (5'd0),
    .err3_ready    (err_ready[3]),
    .coef0_valid   (coef_valid[0]),
    .coef0_data    (),
    .coef0_addr    (),
    .coef1_valid   (coef_valid[1]),
    .coef1_data    (),
    .coef1_addr    (),
    .coef2_valid   (coef_valid[2]),
    .coef2_data    (),
    .coef2_addr    (),
    .coef3_valid   (coef_valid[3]),
    .coef3_data    (),
    .coef3_addr    (),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (1'b0),
    .ahb_hwrite    (1'b0),
    .ahb_hready    (1'b1),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'b00),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  initial begin
    clk = 1'b0;
    #1.3;
    forever #3.6622 clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #2.1;
    forever #5 hclk = ~hclk;
  end

  initial begin
    tck = 1'b0;
    #7.7;
    forever #25 tck = ~tck;
  end

  // TAP
  // TMS and TDI change on the falling edge of tck. TDO is read just before
  // the rising edge that shifts the bit out.
  reg sampled;

  task automatic tap_step(input tms_value, input tdi_value);
    begin
      @(negedge tck);
      tms = tms_value;
      tdi = tdi_value;
      @(posedge tck);
      sampled = tdo;
    end
  endtask

  integer bit_index;

  // From Run-Test/Idle to Run-Test/Idle
  task automatic shift_ir(input [3:0] instruction);
    begin
      tap_step(1'b1, 1'b0);
      tap_step(1'b1, 1'b0);
      tap_step(1'b0, 1'b0);
      tap_step(1'b0, 1'b0);
      for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin
        tap_step(bit_index == 3, instruction[bit_index]);
      end
      tap_step(1'b1, 1'b0);
      tap_step(1'b0, 1'b0);
    end
  endtask

  task automatic shift_dr(input [17:0] data_in, output [17:0] data_out);
    begin
      tap_step(1'b1, 1'b0);
      tap_step(1'b0, 1'b0);
      tap_step(1'b0, 1'b0);
      for (bit_index = 0; bit_index < 18; bit_index = bit_index + 1) begin
        tap_step(bit_index == 17, data_in[bit_index]);
        data_out[bit_index] = sampled;
      end
      tap_step(1'b1, 1'b0);
      tap_step(1'b0, 1'b0);
    end
  endtask

  // SEQUENCE
  reg  [17:0]  status;
  reg  [15:0]  expected;
  reg  [1023:0] stuck_name;
  integer      fault_bit;
  integer      wait_cycles;

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
    expected = 16'h0000;
    if ($value$plusargs("stuck=%s", stuck_name)) begin
      stuck_instance = $sformatf("%0s", stuck_name);
      if (!$value$plusargs("stuck_bit=%d", fault_bit)) begin
        fault_bit = 0;
      end
      stuck_bit = fault_bit;
      stuck_value = 1'b0;
      if (!$value$plusargs("expect=%h", expected)) begin
        expected = 16'hFFFF;
      end
    end

    // Each asynchronous reset sees a falling edge before any clock edge.
    rst_n = 1'b1;
    hresetn = 1'b1;
    trst_n = 1'b1;
    #1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
    repeat (20) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    @(negedge tck);
    #5;
    trst_n = 1'b1;
    repeat (300) @(posedge clk);

    // Start: BIST instruction, then an update with bit 0 set.
    tap_step(1'b0, 1'b0);
    shift_ir(4'b1000);
    shift_dr(18'd1, status);

    // A run is 2,560 cycles plus the drain, about 380 tck cycles. The status
    // crosses into tck through a synchronizer.
    wait_cycles = 450;
    repeat (wait_cycles) tap_step(1'b0, 1'b0);
    shift_dr(18'd0, status);

    $display("bist_netlist_tap: done %b pass %b fail map %h, expected %h, stuck-bit matches %0d",
             status[0], status[1], status[17:2], expected, stuck_matches);
    if (status[0] !== 1'b1) begin
      $display("BIST_NETLIST FAIL done is %b after %0d tck cycles", status[0], wait_cycles);
    end else if (status[17:2] !== expected || status[1] !== (expected == 16'h0000)) begin
      $display("BIST_NETLIST FAIL pass %b fail map %h, expected %h", status[1], status[17:2], expected);
    end else if (expected != 16'h0000 && stuck_matches != 1) begin
      $display("BIST_NETLIST FAIL the stuck bit matched %0d macros", stuck_matches);
    end else begin
      $display("BIST_NETLIST PASS pass %b fail map %h", status[1], status[17:2]);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("BIST_NETLIST FAIL watchdog");
    $finish;
  end

endmodule
