// Slot tracker with the partition's reset release, restart register and reference beat rules.
module eca_slot_track_rules (
  input  logic        clk,
  input  logic        beat_valid,
  input  logic [47:0] beat_data,
  input  logic [29:0] beat_step,
  input  logic [4:0]  err_subband,
  input  logic        bist_hold
);

  logic        rst_n;
  logic        port_rst_n;
  logic        flush;
  logic [4:0]  lookup_slot;
  logic [4:0]  lookup_depth;
  logic [14:0] lookup_step;
  logic        write_valid;
  logic [3:0]  write_pair;
  logic [4:0]  write_slot;
  logic [47:0] write_data;

  // RESET
  logic [2:0] age = '0;

  always_ff @(posedge clk) begin
    if (age != '1) begin
      age <= age + 3'd1;
    end
  end

  assign rst_n = age >= 3'd2;

  // REFERENCE BEATS
  // As in the partition's rules: pair and slot count the beats from the reset, at most three
  // beats in four cycles, none before the fifth cycle after the reset release.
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

  always_comb begin
    if (age != '1) begin
      assume (!beat_valid);
    end
    assume (!(beat_valid && recent_beats == 3'b111));
  end

  // PARTITION WIRING
  eca_reset_sync u_engine_reset (
    .clk        (clk),
    .arst_n     (rst_n),
    .test_mode  (1'b0),
    .test_rst_n (rst_n),
    .rst_n      (port_rst_n)
  );

  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      flush <= 1'b0;
    end else begin
      flush <= bist_hold;
    end
  end

  eca_slot_track u_slot_track (
    .clk           (clk),
    .rst_n         (port_rst_n),
    .restart       (flush),
    .beat_valid    (beat_valid),
    .beat_pair     (pair_count),
    .beat_slot     (slot_count),
    .beat_data     (beat_data),
    .beat_step     (beat_step),
    .error_subband (err_subband),
    .lookup_slot   (lookup_slot),
    .lookup_depth  (lookup_depth),
    .lookup_step   (lookup_step),
    .write_valid   (write_valid),
    .write_pair    (write_pair),
    .write_slot    (write_slot),
    .write_data    (write_data)
  );

endmodule
