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
  logic        tm_ack;
  logic        intest_request;
  logic        extest_request;
  logic        intest;
  logic        extest;
  logic        wrap_select;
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
  logic [3:0]       port_err_valid;
  logic [3:0][11:0] port_err_i;
  logic [3:0][11:0] port_err_q;
  logic [3:0][4:0]  port_err_subband;
  logic [3:0]       port_err_ready;
  logic             core_hsel;
  logic             core_hwrite;
  logic             core_hready;
  logic [11:0]      core_haddr;
  logic [1:0]       core_htrans;
  logic [2:0]       core_hsize;
  logic [31:0]      core_hwdata;
  logic             core_hreadyout;
  logic             core_hresp;
  logic [31:0]      core_hrdata;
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
    .intest_request (intest_request),
    .extest_request (extest_request),
    .clear_done  (clear_done),
    .scan_en     (scan_en),
    .scan_tail   (16'd0),
    .clear_start (clear_start),
    .clk_rst_n   (clk_rst_n),
    .hclk_rst_n  (hclk_rst_n),
    .test_rst_n  (test_rst_n),
    .test_mode   (test_mode),
    .intest      (intest),
    .extest      (extest),
    .tm_done     (tm_done),
    .tm_ack      (tm_ack),
    .scan_en_int (scan_en_int),
    .scan_out    (scan_out)
  );

  // CORE WRAPPER
  // Error inputs and ready outputs take cells of their own, and so do the
  // AHB-Lite ports. The reference pin registers and the coefficient
  // pipelines' last stage are the wrapper cells of their ports.
  assign wrap_select = intest | extest;

  eca_wrap_in #(
    .WIDTH (52)
  ) u_wrap_ahb_in (
    .clk    (hclk),
    .rst_n  (hclk_rst_n),
    .select (wrap_select),
    .pin    ({ahb_hsel, ahb_hwrite, ahb_hready, ahb_haddr, ahb_htrans, ahb_hsize, ahb_hwdata}),
    .core   ({core_hsel, core_hwrite, core_hready, core_haddr, core_htrans, core_hsize, core_hwdata})
  );

  // hreadyout is held at 1 and hresp at 0 in INTEST
  eca_wrap_out #(
    .WIDTH   (34),
    .CONTROL ({1'b1, 1'b1, 32'b0}),
    .SAFE    ({1'b1, 1'b0, 32'b0})
  ) u_wrap_ahb_out (
    .clk    (hclk),
    .rst_n  (hclk_rst_n),
    .intest (intest),
    .extest (extest),
    .core   ({core_hreadyout, core_hresp, core_hrdata}),
    .pin    ({ahb_hreadyout, ahb_hresp, ahb_hrdata})
  );

  eca_wrap_in #(
    .WIDTH (30)
  ) u_wrap_err0 (
    .clk    (clk),
    .rst_n  (clk_rst_n),
    .select (wrap_select),
    .pin    ({err0_valid, err0_i, err0_q, err0_subband}),
    .core   ({port_err_valid[0], port_err_i[0], port_err_q[0], port_err_subband[0]})
  );

  eca_wrap_in #(
    .WIDTH (30)
  ) u_wrap_err1 (
    .clk    (clk),
    .rst_n  (clk_rst_n),
    .select (wrap_select),
    .pin    ({err1_valid, err1_i, err1_q, err1_subband}),
    .core   ({port_err_valid[1], port_err_i[1], port_err_q[1], port_err_subband[1]})
  );

  eca_wrap_in #(
    .WIDTH (30)
  ) u_wrap_err2 (
    .clk    (clk),
    .rst_n  (clk_rst_n),
    .select (wrap_select),
    .pin    ({err2_valid, err2_i, err2_q, err2_subband}),
    .core   ({port_err_valid[2], port_err_i[2], port_err_q[2], port_err_subband[2]})
  );

  eca_wrap_in #(
    .WIDTH (30)
  ) u_wrap_err3 (
    .clk    (clk),
    .rst_n  (clk_rst_n),
    .select (wrap_select),
    .pin    ({err3_valid, err3_i, err3_q, err3_subband}),
    .core   ({port_err_valid[3], port_err_i[3], port_err_q[3], port_err_subband[3]})
  );

  // err_ready is held at 0 in INTEST
  eca_wrap_out #(
    .WIDTH   (1),
    .CONTROL (1'b1),
    .SAFE    (1'b0)
  ) u_wrap_ready0 (
    .clk    (clk),
    .rst_n  (clk_rst_n),
    .intest (intest),
    .extest (extest),
    .core   (port_err_ready[0]),
    .pin    (err0_ready)
  );

  eca_wrap_out #(
    .WIDTH   (1),
    .CONTROL (1'b1),
    .SAFE    (1'b0)
  ) u_wrap_ready1 (
    .clk    (clk),
    .rst_n  (clk_rst_n),
    .intest (intest),
    .extest (extest),
    .core   (port_err_ready[1]),
    .pin    (err1_ready)
  );

  eca_wrap_out #(
    .WIDTH   (1),
    .CONTROL (1'b1),
    .SAFE    (1'b0)
  ) u_wrap_ready2 (
    .clk    (clk),
    .rst_n  (clk_rst_n),
    .intest (intest),
    .extest (extest),
    .core   (port_err_ready[2]),
    .pin    (err2_ready)
  );

  eca_wrap_out #(
    .WIDTH   (1),
    .CONTROL (1'b1),
    .SAFE    (1'b0)
  ) u_wrap_ready3 (
    .clk    (clk),
    .rst_n  (clk_rst_n),
    .intest (intest),
    .extest (extest),
    .core   (port_err_ready[3]),
    .pin    (err3_ready)
  );

  // REGISTERS
  eca_ahb u_ahb (
    .hclk          (hclk),
    .hclk_rst_n    (hclk_rst_n),
    .clk           (clk),
    .clk_rst_n     (clk_rst_n),
    .ahb_hsel      (core_hsel),
    .ahb_haddr     (core_haddr),
    .ahb_htrans    (core_htrans),
    .ahb_hwrite    (core_hwrite),
    .ahb_hsize     (core_hsize),
    .ahb_hwdata    (core_hwdata),
    .ahb_hready    (core_hready),
    .ahb_hreadyout (core_hreadyout),
    .ahb_hresp     (core_hresp),
    .ahb_hrdata    (core_hrdata),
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
    .tm_ack            (tm_ack),
    .bist_start_toggle (bist_start_toggle),
    .tm_request        (tm_request),
    .intest_request    (intest_request),
    .extest_request    (extest_request)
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
    .err_valid   (port_err_valid[0]),
    .err_i       (port_err_i[0]),
    .err_q       (port_err_q[0]),
    .err_subband (port_err_subband[0]),
    .err_ready   (port_err_ready[0]),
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
    .err_valid   (port_err_valid[1]),
    .err_i       (port_err_i[1]),
    .err_q       (port_err_q[1]),
    .err_subband (port_err_subband[1]),
    .err_ready   (port_err_ready[1]),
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
    .err_valid   (port_err_valid[2]),
    .err_i       (port_err_i[2]),
    .err_q       (port_err_q[2]),
    .err_subband (port_err_subband[2]),
    .err_ready   (port_err_ready[2]),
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
    .err_valid   (port_err_valid[3]),
    .err_i       (port_err_i[3]),
    .err_q       (port_err_q[3]),
    .err_subband (port_err_subband[3]),
    .err_ready   (port_err_ready[3]),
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
    .intest    (intest),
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
    .intest    (intest),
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
    .intest    (intest),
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
    .intest    (intest),
    .in_valid  (port_coef_valid[3]),
    .in_data   (port_coef_data[3]),
    .in_addr   (port_coef_addr[3]),
    .out_valid (coef3_valid),
    .out_data  (coef3_data),
    .out_addr  (coef3_addr)
  );

endmodule
