`timescale 1ns/1ps

// Model of the kit's clock gate for Icarus, written from its Liberty
// statetable and state_function. The kit's own model drives its delayed_*
// nets only from a specify block.
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  reg enable_latched;

  always @(CLK or GATE or SCE) begin
    if (CLK === 1'b0) begin
      enable_latched = GATE | SCE;
    end else if (CLK !== 1'b1) begin
      enable_latched = 1'bx;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

module fourstate;

  reg         clk;
  reg         rst_n;
  reg         ref_valid;
  reg  [47:0] ref_data;
  reg  [3:0]  err_valid;
  reg  [11:0] err_i [0:3];
  reg  [11:0] err_q [0:3];
  reg  [4:0]  err_subband [0:3];
  wire [3:0]  err_ready;
  wire [3:0]  coef_valid;
  wire [63:0] coef_data [0:3];
  wire [17:0] coef_addr [0:3];
  reg         hclk;
  reg         hresetn;
  reg         ahb_hsel;
  reg         ahb_hwrite;
  reg  [11:0] ahb_haddr;
  reg  [1:0]  ahb_htrans;
  reg  [31:0] ahb_hwdata;
  wire        ahb_hready;
  wire        ahb_hreadyout;
  wire        ahb_hresp;
  wire [31:0] ahb_hrdata;
  reg         tck;
  reg         trst_n;
  reg         tms;
  reg         tdi;
  wire        tdo;
  reg         scan_en;
  reg  [15:0] scan_in;
  wire [15:0] scan_out;

  assign ahb_hready = ahb_hreadyout;

  eca dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ref_valid     (ref_valid),
    .ref_data      (ref_data),
    .err0_valid    (err_valid[0]),
    .err0_i        (err_i[0]),
    .err0_q        (err_q[0]),
    .err0_subband  (err_subband[0]),
    .err0_ready    (err_ready[0]),
    .err1_valid    (err_valid[1]),
    .err1_i        (err_i[1]),
    .err1_q        (err_q[1]),
    .err1_subband  (err_subband[1]),
    .err1_ready    (err_ready[1]),
    .err2_valid    (err_valid[2]),
    .err2_i        (err_i[2]),
    .err2_q        (err_q[2]),
    .err2_subband  (err_subband[2]),
    .err2_ready    (err_ready[2]),
    .err3_valid    (err_valid[3]),
    .err3_i        (err_i[3]),
    .err3_q        (err_q[3]),
    .err3_subband  (err_subband[3]),
    .err3_ready    (err_ready[3]),
    .coef0_valid   (coef_valid[0]),
    .coef0_data    (coef_data[0]),
    .coef0_addr    (coef_addr[0]),
    .coef1_valid   (coef_valid[1]),
    .coef1_data    (coef_data[1]),
    .coef1_addr    (coef_addr[1]),
    .coef2_valid   (coef_valid[2]),
    .coef2_data    (coef_data[2]),
    .coef2_addr    (coef_addr[2]),
    .coef3_valid   (coef_valid[3]),
    .coef3_data    (coef_data[3]),
    .coef3_addr    (coef_addr[3]),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hready    (ahb_hready),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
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

  // CHECKS
  // Every output is judged from the first edge after all three resets are
  // low, so a register whose reset is missing shows even if a later write
  // would make it known.
  integer failures;
  integer checks;
  integer words;            // coefficient pairs judged with valid high
  integer accepted;         // error samples accepted
  reg     judging;
  integer clk_edges;
  integer port;

  task automatic report_unknown(input [255:0] name, input integer index);
    begin
      failures = failures + 1;
      if (failures <= 20) begin
        $display("FOURSTATE FAIL %0d ns: %0s%0d unknown", $time, name, index);
      end
    end
  endtask

  always @(negedge clk) begin
    if (judging) begin
      for (port = 0; port < 4; port = port + 1) begin
        checks = checks + 1;
        if (^err_ready[port] === 1'bx) begin
          report_unknown("err_ready, port ", port);
        end
        if (^coef_valid[port] === 1'bx) begin
          report_unknown("coef_valid, port ", port);
        end else if (coef_valid[port] === 1'b1) begin
          words = words + 1;
          if (^coef_data[port] === 1'bx) begin
            report_unknown("coef_data with valid, port ", port);
          end
          if (^coef_addr[port] === 1'bx) begin
            report_unknown("coef_addr with valid, port ", port);
          end
        end
      end
      if (^scan_out === 1'bx) begin
        report_unknown("scan_out, bits 15:0 ", 0);
      end
    end
  end

  always @(negedge hclk) begin
    if (judging) begin
      checks = checks + 1;
      if (^ahb_hreadyout === 1'bx) begin
        report_unknown("ahb_hreadyout ", 0);
      end
      if (^ahb_hresp === 1'bx) begin
        report_unknown("ahb_hresp ", 0);
      end
    end
  end

  // tdo changes on the falling edge of tck, so it is judged at the rising one.
  always @(posedge tck) begin
    if (judging) begin
      checks = checks + 1;
      if (^tdo === 1'bx) begin
        report_unknown("tdo ", 0);
      end
    end
  end

  // REFERENCE AND ERROR SOURCES
  // Beats three in four, from the fifth edge after rst_n rises, and errors
  // held on every port, all with known values.
  integer beat_phase;
  integer seed;

  always @(posedge clk) begin
    #0.5;
    if (rst_n !== 1'b1 || clk_edges < 8) begin
      ref_valid = 1'b0;
      beat_phase = 0;
    end else begin
      ref_valid = (beat_phase != 3);
      ref_data = {$random(seed), $random(seed)};
      beat_phase = (beat_phase + 1) % 4;
    end
    for (port = 0; port < 4; port = port + 1) begin
      if (err_valid[port] === 1'b1 && err_ready[port] === 1'b1) begin
        accepted = accepted + 1;
        err_i[port] = $random(seed);
        err_q[port] = $random(seed);
        err_subband[port] = $random(seed);
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      clk_edges = clk_edges + 1;
    end else begin
      clk_edges = 0;
    end
  end

  // AHB-LITE MASTER
  reg [31:0] read_value;
  reg        response;

  task automatic ahb_transfer(input write, input [11:0] address, input [31:0] data);
    begin
      @(posedge hclk);
      #1;
      ahb_hsel = 1'b1;
      ahb_hwrite = write;
      ahb_haddr = address;
      ahb_htrans = 2'b10;
      @(posedge hclk);
      while (ahb_hreadyout !== 1'b1) begin
        @(posedge hclk);
      end
      #1;
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwdata = data;
      @(posedge hclk);
      while (ahb_hreadyout !== 1'b1) begin
        @(posedge hclk);
      end
      read_value = ahb_hrdata;
      response = ahb_hresp;
      if (!write && ^read_value === 1'bx) begin
        report_unknown("ahb_hrdata at the end of a read, address ", address);
      end
    end
  endtask

  // TAP
  task automatic tap_step(input tms_value, input tdi_value);
    begin
      @(negedge tck);
      tms = tms_value;
      tdi = tdi_value;
    end
  endtask

  integer bit_index;

  // IDCODE is selected after the TAP reset, so a DR scan shifts it out.
  task automatic tap_read_idcode;
    begin
      tap_step(1'b0, 1'b0);
      tap_step(1'b1, 1'b0);
      tap_step(1'b0, 1'b0);
      tap_step(1'b0, 1'b0);
      for (bit_index = 0; bit_index < 31; bit_index = bit_index + 1) begin
        tap_step(1'b0, 1'b0);
      end
      tap_step(1'b1, 1'b0);
      tap_step(1'b1, 1'b0);
      tap_step(1'b0, 1'b0);
    end
  endtask

  // SEQUENCE
  initial begin
    failures = 0;
    checks = 0;
    words = 0;
    accepted = 0;
    judging = 1'b0;
    clk_edges = 0;
    seed = 11;
    beat_phase = 0;
    ref_valid = 1'b0;
    ref_data = 48'd0;
    err_valid = 4'b0000;
    for (port = 0; port < 4; port = port + 1) begin
      err_i[port] = 12'd0;
      err_q[port] = 12'd0;
      err_subband[port] = 5'd0;
    end
    ahb_hsel = 1'b0;
    ahb_hwrite = 1'b0;
    ahb_haddr = 12'd0;
    ahb_htrans = 2'b00;
    ahb_hwdata = 32'd0;
    tms = 1'b1;
    tdi = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'd0;

    // Each asynchronous reset sees a falling edge before any clock edge.
    rst_n = 1'b1;
    hresetn = 1'b1;
    trst_n = 1'b1;
    #1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
    @(negedge clk);
    judging = 1'b1;

    // Held for 20 clk cycles, longer than every minimum low time.
    repeat (20) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    @(negedge tck);
    #5;
    trst_n = 1'b1;

    // Errors on every port from the release. Adaptation stays off until
    // the clears have ended, so the reset value of CTRL reaches the pins.
    err_valid = 4'b1111;
    repeat (300) @(posedge clk);

    response = 1'b1;
    while (response !== 1'b0) begin
      ahb_transfer(1'b0, 12'h004, 32'd0);
      response = (read_value[0] !== 1'b1);
    end
    ahb_transfer(1'b1, 12'h010, 32'h0000000F);
    ahb_transfer(1'b0, 12'h000, 32'd0);
    tap_read_idcode;
    repeat (300) @(posedge clk);

    judging = 1'b0;
    $display("fourstate: %0d pin checks, %0d coefficient pairs, %0d errors accepted", checks, words, accepted);

    // The clears alone give 1,024 pairs, and adaptation must have run too.
    if (failures == 0 && words > 1024 && accepted > 0) begin
      $display("FOURSTATE PASS no unknown control output in %0d ns", $time);
    end else begin
      $display("FOURSTATE FAIL %0d unknown outputs, %0d pairs, %0d errors accepted", failures, words, accepted);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("FOURSTATE FAIL watchdog");
    $finish;
  end

endmodule
