// Partition pins driven as the top drives them, for proofs on the hold buffers.
module eca_port_rules (
  input  logic        clk,
  input  logic        beat_valid,
  input  logic [47:0] beat_data,
  input  logic [29:0] beat_step,
  input  logic        err_valid,
  input  logic [11:0] err_i,
  input  logic [11:0] err_q,
  input  logic [4:0]  err_subband,
  input  logic        adapt_en,
  input  logic        clear_req,
  input  logic        bist_hold,
  input  logic [13:0] bist_cmd,
  input  logic [3:0]  scan_in
);

  logic        rst_n;
  logic [3:0]  beat_pair;
  logic [4:0]  beat_slot;
  logic        err_ready;
  logic        coef_valid;
  logic [63:0] coef_data;
  logic [17:0] coef_addr;
  logic        clear_busy;
  logic [3:0]  bist_fail;
  logic [3:0]  scan_out;

  // RESET
  // One reset at the start. A later reset returns every control flop to the same state.
  logic [2:0] age = '0;

  always_ff @(posedge clk) begin
    if (age != '1) begin
      age <= age + 3'd1;
    end
  end

  assign rst_n = age >= 3'd2;

  // REFERENCE BEATS
  // The top counts beats from its reset, so pair and slot follow the beat count, BIST or not.
  // The source sends at most three beats in four cycles, and the broadcast adds more than four
  // cycles between the reset release and the first beat.
  logic [2:0] recent_beats;
  logic [3:0] pair_count;
  logic [4:0] slot_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent_beats <= '0;
      pair_count <= '0;
      slot_count <= '0;
    end else begin
      recent_beats <= {recent_beats[1:0], beat_valid};
      if (beat_valid) begin
        pair_count <= pair_count + 4'd1;
        if (pair_count == 4'd15) begin
          slot_count <= slot_count + 5'd1;
        end
      end
    end
  end

  assign beat_pair = pair_count;
  assign beat_slot = slot_count;

  always_comb begin
    if (age != '1) begin
      assume (!beat_valid);
    end
    assume (!(beat_valid && recent_beats == 3'b111));
  end

  // ERROR PORT
  // A sample and its valid stay unchanged until accepted.
  logic        waiting = 1'b0;
  logic [28:0] waiting_sample;

  always_ff @(posedge clk) begin
    waiting <= rst_n && err_valid && !err_ready;
    waiting_sample <= {err_subband, err_i, err_q};
  end

  always_comb begin
    if (waiting) begin
      assume (err_valid && {err_subband, err_i, err_q} == waiting_sample);
    end
  end

  // adapt_en, clear_req, bist_hold and bist_cmd are left free in every cycle, which covers any
  // sequence of register writes and BIST runs.

  eca_port u_port (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_rst_n  (rst_n),
    .test_mode   (1'b0),
    .beat_valid  (beat_valid),
    .beat_pair   (beat_pair),
    .beat_slot   (beat_slot),
    .beat_data   (beat_data),
    .beat_step   (beat_step),
    .err_valid   (err_valid),
    .err_i       (err_i),
    .err_q       (err_q),
    .err_subband (err_subband),
    .err_ready   (err_ready),
    .coef_valid  (coef_valid),
    .coef_data   (coef_data),
    .coef_addr   (coef_addr),
    .adapt_en    (adapt_en),
    .clear_req   (clear_req),
    .clear_busy  (clear_busy),
    .bist_hold   (bist_hold),
    .bist_cmd    (bist_cmd),
    .bist_fail   (bist_fail),
    .scan_en     (1'b0),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

endmodule
