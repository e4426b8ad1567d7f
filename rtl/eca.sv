// Echo canceller coefficient adaptation engine: top level with four partitions.
module eca (
  // WEST
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ref_valid,
  input  logic [47:0] ref_data,

  // SOUTH
  input  logic        err0_valid,
  input  logic [11:0] err0_i,
  input  logic [11:0] err0_q,
  input  logic [4:0]  err0_subband,
  output logic        err0_ready,
  input  logic        err1_valid,
  input  logic [11:0] err1_i,
  input  logic [11:0] err1_q,
  input  logic [4:0]  err1_subband,
  output logic        err1_ready,
  input  logic        err2_valid,
  input  logic [11:0] err2_i,
  input  logic [11:0] err2_q,
  input  logic [4:0]  err2_subband,
  output logic        err2_ready,
  input  logic        err3_valid,
  input  logic [11:0] err3_i,
  input  logic [11:0] err3_q,
  input  logic [4:0]  err3_subband,
  output logic        err3_ready,

  // EAST
  output logic        coef0_valid,
  output logic [63:0] coef0_data,
  output logic [17:0] coef0_addr,
  output logic        coef1_valid,
  output logic [63:0] coef1_data,
  output logic [17:0] coef1_addr,
  output logic        coef2_valid,
  output logic [63:0] coef2_data,
  output logic [17:0] coef2_addr,
  output logic        coef3_valid,
  output logic [63:0] coef3_data,
  output logic [17:0] coef3_addr,

  // NORTH
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic        ahb_hwrite,
  input  logic        ahb_hready,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  logic        clk_rst_n;
  logic        hclk_rst_n;
  logic        test_rst_n;
  logic        test_mode;
  logic        scan_en_int;
  logic        tm_request;
  logic        tm_done;
  logic        clear_start;
  logic        clear_done;
  logic        bist_start_toggle;
  logic        bist_hold;
  logic [13:0] bist_cmd;
  logic        bist_done;
  logic        bist_pass;
  logic [15:0] bist_fail_map;
  logic [15:0] bist_fail;

  logic [3:0]  adapt_en;
  logic [3:0]  clear_req;
  logic [3:0]  clear_busy;
  logic [11:0] mu;
  logic [27:0] delta;
  logic [3:0]  pavg;

  logic             received_valid;
  logic [3:0]       received_pair;
  logic [4:0]       received_slot;
  logic [47:0]      received_data;
  logic             power_valid;
  logic [3:0]       power_pair;
  logic [4:0]       power_slot;
  logic [47:0]      power_data;
  logic [1:0][27:0] power;
  logic             step_valid;
  logic [3:0]       step_pair;
  logic [4:0]       step_slot;
  logic [47:0]      step_data;
  logic [29:0]      step;

  logic [3:0]       port_beat_valid;
  logic [3:0][3:0]  port_beat_pair;
  logic [3:0][4:0]  port_beat_slot;
  logic [3:0][47:0] port_beat_data;
  logic [3:0][29:0] port_beat_step;
  logic [3:0]       port_bist_hold;
  logic [3:0][13:0] port_bist_cmd;
  logic [3:0]       port_coef_valid;
  logic [3:0][63:0] port_coef_data;
  logic [3:0][17:0] port_coef_addr;

  // RESETS AND TEST MODE
  // The scan chains are stitched after placement, so their tails are 0 here
  // and the partition scan outputs are left open.
  eca_test_ctrl u_test_ctrl (
    .clk         (clk),
    .hclk        (hclk),
    .rst_n       (rst_n),
    .hresetn     (hresetn),
    .trst_n      (trst_n),
    .tm_request  (tm_request),
    .clear_done  (clear_done),
    .scan_en     (scan_en),
    .scan_tail   (16'd0),
    .clear_start (clear_start),
    .clk_rst_n   (clk_rst_n),
    .hclk_rst_n  (hclk_rst_n),
    .test_rst_n  (test_rst_n),
    .test_mode   (test_mode),
    .tm_done     (tm_done),
    .scan_en_int (scan_en_int),
    .scan_out    (scan_out)
  );

  // REGISTERS
  eca_ahb u_ahb (
    .hclk          (hclk),
    .hclk_rst_n    (hclk_rst_n),
    .clk           (clk),
    .clk_rst_n     (clk_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .clear_busy    (clear_busy),
    .adapt_en      (adapt_en),
    .clear_req     (clear_req),
    .mu            (mu),
    .delta         (delta),
    .pavg          (pavg)
  );

  // TAP AND MEMORY BIST
  eca_tap u_tap (
    .tck               (tck),
    .trst_n            (trst_n),
    .tms               (tms),
    .tdi               (tdi),
    .tdo               (tdo),
    .bist_done         (bist_done),
    .bist_pass         (bist_pass),
    .bist_fail_map     (bist_fail_map),
    .tm_done           (tm_done),
    .bist_start_toggle (bist_start_toggle),
    .tm_request        (tm_request)
  );

  eca_bist u_bist (
    .clk               (clk),
    .test_rst_n        (test_rst_n),
    .bist_start_toggle (bist_start_toggle),
    .clear_start       (clear_start),
    .bist_fail         (bist_fail),
    .clear_done        (clear_done),
    .bist_hold         (bist_hold),
    .bist_cmd          (bist_cmd),
    .bist_done         (bist_done),
    .bist_pass         (bist_pass),
    .bist_fail_map     (bist_fail_map)
  );

  // REFERENCE, POWER AND STEP
  eca_ref_in u_ref_in (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .ref_valid  (ref_valid),
    .ref_data   (ref_data),
    .beat_valid (received_valid),
    .beat_pair  (received_pair),
    .beat_slot  (received_slot),
    .beat_data  (received_data)
  );

  eca_power u_power (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .scan_en   (scan_en_int),
    .pavg      (pavg),
    .in_valid  (received_valid),
    .in_pair   (received_pair),
    .in_slot   (received_slot),
    .in_data   (received_data),
    .out_valid (power_valid),
    .out_pair  (power_pair),
    .out_slot  (power_slot),
    .out_data  (power_data),
    .out_power (power)
  );

  eca_step u_step (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .mu        (mu),
    .delta     (delta),
    .in_valid  (power_valid),
    .in_pair   (power_pair),
    .in_slot   (power_slot),
    .in_data   (power_data),
    .in_power  (power),
    .out_valid (step_valid),
    .out_pair  (step_pair),
    .out_slot  (step_slot),
    .out_data  (step_data),
    .out_step  (step)
  );

  // BROADCAST
  eca_bcast u_bcast (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .test_rst_n   (test_rst_n),
    .in_valid     (step_valid),
    .in_pair      (step_pair),
    .in_slot      (step_slot),
    .in_data      (step_data),
    .in_step      (step),
    .in_bist_hold (bist_hold),
    .in_bist_cmd  (bist_cmd),
    .beat_valid   (port_beat_valid),
    .beat_pair    (port_beat_pair),
    .beat_slot    (port_beat_slot),
    .beat_data    (port_beat_data),
    .beat_step    (port_beat_step),
    .bist_hold    (port_bist_hold),
    .bist_cmd     (port_bist_cmd)
  );

  // PARTITIONS
  eca_port u_port0 (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .test_rst_n  (test_rst_n),
    .test_mode   (test_mode),
    .beat_valid  (port_beat_valid[0]),
    .beat_pair   (port_beat_pair[0]),
    .beat_slot   (port_beat_slot[0]),
    .beat_data   (port_beat_data[0]),
    .beat_step   (port_beat_step[0]),
    .err_valid   (err0_valid),
    .err_i       (err0_i),
    .err_q       (err0_q),
    .err_subband (err0_subband),
    .err_ready   (err0_ready),
    .coef_valid  (port_coef_valid[0]),
    .coef_data   (port_coef_data[0]),
    .coef_addr   (port_coef_addr[0]),
    .adapt_en    (adapt_en[0]),
    .clear_req   (clear_req[0]),
    .clear_busy  (clear_busy[0]),
    .bist_hold   (port_bist_hold[0]),
    .bist_cmd    (port_bist_cmd[0]),
    .bist_fail   (bist_fail[3:0]),
    .scan_en     (scan_en_int),
    .scan_in     (scan_in[3:0]),
    .scan_out    ()
  );

  eca_port u_port1 (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .test_rst_n  (test_rst_n),
    .test_mode   (test_mode),
    .beat_valid  (port_beat_valid[1]),
    .beat_pair   (port_beat_pair[1]),
    .beat_slot   (port_beat_slot[1]),
    .beat_data   (port_beat_data[1]),
    .beat_step   (port_beat_step[1]),
    .err_valid   (err1_valid),
    .err_i       (err1_i),
    .err_q       (err1_q),
    .err_subband (err1_subband),
    .err_ready   (err1_ready),
    .coef_valid  (port_coef_valid[1]),
    .coef_data   (port_coef_data[1]),
    .coef_addr   (port_coef_addr[1]),
    .adapt_en    (adapt_en[1]),
    .clear_req   (clear_req[1]),
    .clear_busy  (clear_busy[1]),
    .bist_hold   (port_bist_hold[1]),
    .bist_cmd    (port_bist_cmd[1]),
    .bist_fail   (bist_fail[7:4]),
    .scan_en     (scan_en_int),
    .scan_in     (scan_in[7:4]),
    .scan_out    ()
  );

  eca_port u_port2 (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .test_rst_n  (test_rst_n),
    .test_mode   (test_mode),
    .beat_valid  (port_beat_valid[2]),
    .beat_pair   (port_beat_pair[2]),
    .beat_slot   (port_beat_slot[2]),
    .beat_data   (port_beat_data[2]),
    .beat_step   (port_beat_step[2]),
    .err_valid   (err2_valid),
    .err_i       (err2_i),
    .err_q       (err2_q),
    .err_subband (err2_subband),
    .err_ready   (err2_ready),
    .coef_valid  (port_coef_valid[2]),
    .coef_data   (port_coef_data[2]),
    .coef_addr   (port_coef_addr[2]),
    .adapt_en    (adapt_en[2]),
    .clear_req   (clear_req[2]),
    .clear_busy  (clear_busy[2]),
    .bist_hold   (port_bist_hold[2]),
    .bist_cmd    (port_bist_cmd[2]),
    .bist_fail   (bist_fail[11:8]),
    .scan_en     (scan_en_int),
    .scan_in     (scan_in[11:8]),
    .scan_out    ()
  );

  eca_port u_port3 (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .test_rst_n  (test_rst_n),
    .test_mode   (test_mode),
    .beat_valid  (port_beat_valid[3]),
    .beat_pair   (port_beat_pair[3]),
    .beat_slot   (port_beat_slot[3]),
    .beat_data   (port_beat_data[3]),
    .beat_step   (port_beat_step[3]),
    .err_valid   (err3_valid),
    .err_i       (err3_i),
    .err_q       (err3_q),
    .err_subband (err3_subband),
    .err_ready   (err3_ready),
    .coef_valid  (port_coef_valid[3]),
    .coef_data   (port_coef_data[3]),
    .coef_addr   (port_coef_addr[3]),
    .adapt_en    (adapt_en[3]),
    .clear_req   (clear_req[3]),
    .clear_busy  (clear_busy[3]),
    .bist_hold   (port_bist_hold[3]),
    .bist_cmd    (port_bist_cmd[3]),
    .bist_fail   (bist_fail[15:12]),
    .scan_en     (scan_en_int),
    .scan_in     (scan_in[15:12]),
    .scan_out    ()
  );

  // COEFFICIENT STREAMS
  eca_coef_pipe u_coef_pipe0 (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .in_valid  (port_coef_valid[0]),
    .in_data   (port_coef_data[0]),
    .in_addr   (port_coef_addr[0]),
    .out_valid (coef0_valid),
    .out_data  (coef0_data),
    .out_addr  (coef0_addr)
  );

  eca_coef_pipe u_coef_pipe1 (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .in_valid  (port_coef_valid[1]),
    .in_data   (port_coef_data[1]),
    .in_addr   (port_coef_addr[1]),
    .out_valid (coef1_valid),
    .out_data  (coef1_data),
    .out_addr  (coef1_addr)
  );

  eca_coef_pipe u_coef_pipe2 (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .in_valid  (port_coef_valid[2]),
    .in_data   (port_coef_data[2]),
    .in_addr   (port_coef_addr[2]),
    .out_valid (coef2_valid),
    .out_data  (coef2_data),
    .out_addr  (coef2_addr)
  );

  eca_coef_pipe u_coef_pipe3 (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .in_valid  (port_coef_valid[3]),
    .in_data   (port_coef_data[3]),
    .in_addr   (port_coef_addr[3]),
    .out_valid (coef3_valid),
    .out_data  (coef3_data),
    .out_addr  (coef3_addr)
  );

endmodule
