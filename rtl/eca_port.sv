// Partition of one RF port: error queue, scheduler, update lanes, banks and coefficient stream.
module eca_port #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_rst_n,
  input  logic        test_mode,
  input  logic        beat_valid,
  input  logic [3:0]  beat_pair,
  input  logic [4:0]  beat_slot,
  input  logic [47:0] beat_data,
  input  logic [29:0] beat_step,
  input  logic        err_valid,
  input  logic [11:0] err_i,
  input  logic [11:0] err_q,
  input  logic [4:0]  err_subband,
  output logic        err_ready,
  output logic        coef_valid,
  output logic [63:0] coef_data,
  output logic [17:0] coef_addr,
  input  logic        adapt_en,
  input  logic        clear_req,
  output logic        clear_busy,
  input  logic        bist_hold,
  input  logic [13:0] bist_cmd,
  output logic [3:0]  bist_fail,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  localparam int GROUPS = 16 / LANES;
  localparam int ADDR_WIDTH = (LANES == 2) ? 8 : 9;
  localparam int BANK_DEPTH = (LANES == 2) ? 256 : 512;
  localparam int REQUESTS = 3 - LANES;
  // Four pending windows hold at most one write each per bank, and one more write can wait for a
  // cycle without a beat.
  localparam int HOLD_DEPTH = 5;

  logic [4:0]             lookup_slot;
  logic [4:0]             lookup_depth;
  logic [14:0]            lookup_step;
  logic                   write_valid;
  logic [3:0]             write_pair;
  logic [4:0]             write_slot;
  logic [47:0]            write_data;
  logic                   block;
  logic                   discard;
  logic                   head_valid;
  logic [11:0]            head_error_i;
  logic [11:0]            head_error_q;
  logic [4:0]             head_subband;
  logic [4:0]             head_slot;
  logic [4:0]             head_depth;
  logic [14:0]            head_step;
  logic                   head_take;
  logic                   queue_empty;
  logic [3:0]             window_valid;
  logic [3:0][4:0]        window_subband;
  logic [3:0][4:0]        window_slot;
  logic [3:0][4:0]        window_depth;
  logic [3:0][4:0]        window_limit;
  logic [LANES-1:0]       ref_read_enable;
  logic [LANES-1:0]       ref_read_needed;
  logic [LANES-1:0][ADDR_WIDTH-1:0] ref_read_address;
  logic [LANES-1:0][4:0]  ref_read_subband;
  logic [LANES-1:0][4:0]  ref_read_slot;
  logic [LANES-1:0]       forward_hit;
  logic [LANES-1:0][23:0] forward_data;
  logic [LANES-1:0][31:0] ref_read_data;
  logic [LANES-1:0]       ref_write_enable;
  logic [LANES-1:0][ADDR_WIDTH-1:0] ref_write_address;
  logic [LANES-1:0][31:0] ref_write_data;
  logic                   scaled_load;
  logic [15:0]            scaled_next_i;
  logic [15:0]            scaled_next_q;
  logic [LANES-1:0][11:0] sample_i;
  logic [LANES-1:0][11:0] sample_q;
  logic                   coef_read_enable;
  logic [ADDR_WIDTH-1:0]  coef_read_address;
  logic                   coef_write_enable;
  logic [ADDR_WIDTH-1:0]  coef_write_address;
  logic [LANES-1:0][31:0] coef_read_data;
  logic [LANES-1:0][31:0] lane_result;
  logic                   clear_zero;
  logic                   bist_enable;
  logic                   bist_read;
  logic                   bist_write;
  logic [7:0]             bist_address;
  logic                   bist_data;
  logic [2*LANES-1:0][31:0] bist_read_data;
  logic [2*LANES-1:0]     bank_fail;
  logic                   port_rst_n;
  logic                   port_test_rst_n;
  logic                   flush;

  // SCAN
  // Chains are stitched after placement.
  assign scan_out = 4'd0;

  // RESET RELEASE
  // Both resets are released by a local stage, so that the reset trees start at a register inside
  // the partition. The partition leaves reset two cycles after the top, well before the first beat
  // or error sample can reach it.
  eca_reset_sync u_engine_reset (
    .clk        (clk),
    .arst_n     (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n      (port_rst_n)
  );

  eca_reset_sync u_test_reset (
    .clk        (clk),
    .arst_n     (test_rst_n),
    .test_mode  (test_mode),
    .test_rst_n (test_rst_n),
    .rst_n      (port_test_rst_n)
  );

  // BIST HAND-OVER
  // bist_hold reaches every unit through this register. The broadcast gives bist_hold one stage
  // less than the beats and the command to make up for it.
  always_ff @(posedge clk or negedge port_test_rst_n) begin
    if (!port_test_rst_n) begin
      flush <= 1'b0;
    end else begin
      flush <= bist_hold;
    end
  end

  // REFERENCE HISTORY TRACKING
  eca_slot_track u_slot_track (
    .clk            (clk),
    .rst_n          (port_rst_n),
    .restart        (flush),
    .beat_valid     (beat_valid),
    .beat_pair      (beat_pair),
    .beat_slot      (beat_slot),
    .beat_data      (beat_data),
    .beat_step      (beat_step),
    .error_subband  (err_subband),
    .lookup_slot    (lookup_slot),
    .lookup_depth   (lookup_depth),
    .lookup_step    (lookup_step),
    .write_valid    (write_valid),
    .write_pair     (write_pair),
    .write_slot     (write_slot),
    .write_data     (write_data)
  );

  // ERROR INPUT
  eca_err_queue u_err_queue (
    .clk            (clk),
    .rst_n          (port_rst_n),
    .err_valid      (err_valid),
    .err_i          (err_i),
    .err_q          (err_q),
    .err_subband    (err_subband),
    .err_ready      (err_ready),
    .adapt_en       (adapt_en),
    .flush          (flush),
    .block          (block),
    .discard        (discard),
    .lookup_slot    (lookup_slot),
    .lookup_depth   (lookup_depth),
    .lookup_step    (lookup_step),
    .head_valid     (head_valid),
    .head_error_i   (head_error_i),
    .head_error_q   (head_error_q),
    .head_subband   (head_subband),
    .head_slot      (head_slot),
    .head_depth     (head_depth),
    .head_step      (head_step),
    .head_take      (head_take),
    .empty          (queue_empty),
    .window_valid   (window_valid[2:0]),
    .window_subband (window_subband[2:0]),
    .window_slot    (window_slot[2:0]),
    .window_depth   (window_depth[2:0])
  );

  assign window_limit[0] = 5'(GROUPS);
  assign window_limit[1] = 5'(GROUPS);
  assign window_limit[2] = 5'(GROUPS);

  // SCHEDULER
  eca_sched #(
    .LANES (LANES)
  ) u_sched (
    .clk                (clk),
    .rst_n              (port_rst_n),
    .flush              (flush),
    .clear_req          (clear_req),
    .clear_busy         (clear_busy),
    .block              (block),
    .discard            (discard),
    .head_valid         (head_valid),
    .head_error_i       (head_error_i),
    .head_error_q       (head_error_q),
    .head_subband       (head_subband),
    .head_slot          (head_slot),
    .head_depth         (head_depth),
    .head_step          (head_step),
    .head_take          (head_take),
    .queue_empty        (queue_empty),
    .window_valid       (window_valid[3]),
    .window_subband     (window_subband[3]),
    .window_slot        (window_slot[3]),
    .window_depth       (window_depth[3]),
    .window_limit       (window_limit[3]),
    .ref_read_enable    (ref_read_enable),
    .ref_read_needed    (ref_read_needed),
    .ref_read_address   (ref_read_address),
    .ref_read_subband   (ref_read_subband),
    .ref_read_slot      (ref_read_slot),
    .forward_hit        (forward_hit),
    .forward_data       (forward_data),
    .ref_read_data      (ref_read_data),
    .scaled_load        (scaled_load),
    .scaled_next_i      (scaled_next_i),
    .scaled_next_q      (scaled_next_q),
    .sample_i           (sample_i),
    .sample_q           (sample_q),
    .coef_read_enable   (coef_read_enable),
    .coef_read_address  (coef_read_address),
    .coef_write_enable  (coef_write_enable),
    .coef_write_address (coef_write_address),
    .clear_zero         (clear_zero)
  );

  // REFERENCE WRITE HOLD BUFFERS
  // With two lanes the samples of a beat go to different banks (bank = subband[0] ^ slot[0]).
  // With one lane both go to the single bank.
  for (genvar bank = 0; bank < LANES; bank++) begin : hold
    logic [REQUESTS-1:0]       request_valid;
    logic [REQUESTS-1:0][4:0]  request_subband;
    logic [REQUESTS-1:0][4:0]  request_slot;
    logic [REQUESTS-1:0][23:0] request_data;

    for (genvar request = 0; request < REQUESTS; request++) begin : sample
      logic sample_index;
      assign sample_index = (LANES == 2) ? bank[0] ^ write_slot[0] : request[0];
      assign request_valid[request] = write_valid;
      assign request_subband[request] = {write_pair, sample_index};
      assign request_slot[request] = write_slot;
      assign request_data[request] = sample_index ? write_data[47:24] : write_data[23:0];
    end

    eca_hold_buffer #(
      .LANES    (LANES),
      .REQUESTS (REQUESTS),
      .DEPTH    (HOLD_DEPTH),
      .WINDOWS  (4)
    ) u_hold_buffer (
      .clk             (clk),
      .rst_n           (port_rst_n),
      .flush           (flush),
      .request_valid   (request_valid),
      .request_subband (request_subband),
      .request_slot    (request_slot),
      .request_data    (request_data),
      .window_valid    (window_valid),
      .window_subband  (window_subband),
      .window_slot     (window_slot),
      .window_depth    (window_depth),
      .window_limit    (window_limit),
      .read_valid      (ref_read_needed[bank]),
      .read_subband    (ref_read_subband[bank]),
      .read_slot       (ref_read_slot[bank]),
      .forward_hit     (forward_hit[bank]),
      .forward_data    (forward_data[bank]),
      .write_enable    (ref_write_enable[bank]),
      .write_address   (ref_write_address[bank]),
      .write_data      (ref_write_data[bank])
    );
  end

  // UPDATE LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : update
    eca_lane u_lane (
      .clk           (clk),
      .clear         (clear_zero),
      .scaled_load   (scaled_load),
      .scaled_next_i (scaled_next_i),
      .scaled_next_q (scaled_next_q),
      .sample_i      (sample_i[lane]),
      .sample_q      (sample_q[lane]),
      .coefficient   (coef_read_data[lane]),
      .result        (lane_result[lane])
    );
  end

  // COEFFICIENT STREAM
  eca_coef_out #(
    .LANES (LANES)
  ) u_coef_out (
    .clk        (clk),
    .rst_n      (port_rst_n),
    .valid      (coef_write_enable & ~flush),
    .address    (coef_write_address),
    .word       (lane_result),
    .coef_valid (coef_valid),
    .coef_data  (coef_data),
    .coef_addr  (coef_addr)
  );

  // BANKS
  eca_bank #(
    .DEPTH (BANK_DEPTH)
  ) u_bank_coef0 (
    .clk           (clk),
    .test_mode     (test_mode),
    .read_enable   (coef_read_enable),
    .read_address  (coef_read_address),
    .read_data     (coef_read_data[0]),
    .write_enable  (coef_write_enable),
    .write_address (coef_write_address),
    .write_data    (lane_result[0]),
    .bist_enable   (bist_enable),
    .bist_read     (bist_read),
    .bist_write    (bist_write),
    .bist_address  (ADDR_WIDTH'(bist_address)),
    .bist_data     (bist_data)
  );

  eca_bank #(
    .DEPTH (BANK_DEPTH)
  ) u_bank_ref0 (
    .clk           (clk),
    .test_mode     (test_mode),
    .read_enable   (ref_read_enable[0]),
    .read_address  (ref_read_address[0]),
    .read_data     (ref_read_data[0]),
    .write_enable  (ref_write_enable[0]),
    .write_address (ref_write_address[0]),
    .write_data    (ref_write_data[0]),
    .bist_enable   (bist_enable),
    .bist_read     (bist_read),
    .bist_write    (bist_write),
    .bist_address  (ADDR_WIDTH'(bist_address)),
    .bist_data     (bist_data)
  );

  if (LANES == 2) begin : lane1
    eca_bank #(
      .DEPTH (BANK_DEPTH)
    ) u_bank_coef1 (
      .clk           (clk),
      .test_mode     (test_mode),
      .read_enable   (coef_read_enable),
      .read_address  (coef_read_address),
      .read_data     (coef_read_data[1]),
      .write_enable  (coef_write_enable),
      .write_address (coef_write_address),
      .write_data    (lane_result[1]),
      .bist_enable   (bist_enable),
      .bist_read     (bist_read),
      .bist_write    (bist_write),
      .bist_address  (bist_address),
      .bist_data     (bist_data)
    );

    eca_bank #(
      .DEPTH (BANK_DEPTH)
    ) u_bank_ref1 (
      .clk           (clk),
      .test_mode     (test_mode),
      .read_enable   (ref_read_enable[1]),
      .read_address  (ref_read_address[1]),
      .read_data     (ref_read_data[1]),
      .write_enable  (ref_write_enable[1]),
      .write_address (ref_write_address[1]),
      .write_data    (ref_write_data[1]),
      .bist_enable   (bist_enable),
      .bist_read     (bist_read),
      .bist_write    (bist_write),
      .bist_address  (bist_address),
      .bist_data     (bist_data)
    );
  end

  // MEMORY BIST
  // Collar bank order is coef0, coef1, ref0, ref1, as in the fail map.
  for (genvar lane = 0; lane < LANES; lane++) begin : bist_data_select
    assign bist_read_data[lane] = coef_read_data[lane];
    assign bist_read_data[LANES+lane] = ref_read_data[lane];
  end

  eca_bist_collar #(
    .BANKS (2 * LANES)
  ) u_bist_collar (
    .clk          (clk),
    .test_rst_n   (port_test_rst_n),
    .bist_cmd     (bist_cmd),
    .read_data    (bist_read_data),
    .bist_enable  (bist_enable),
    .bist_read    (bist_read),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_fail    (bank_fail)
  );

  if (LANES == 2) begin : fail_pair
    assign bist_fail = bank_fail;
  end else begin : fail_single
    assign bist_fail = {1'b0, bank_fail[1], 1'b0, bank_fail[0]};
  end

endmodule
