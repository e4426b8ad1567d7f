// Reference bus input registers and the sweep position of every beat.
module eca_ref_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ref_valid,
  input  logic [47:0] ref_data,
  output logic        beat_valid,
  output logic [3:0]  beat_pair,
  output logic [4:0]  beat_slot,
  output logic [47:0] beat_data
);

  // PIN REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= ref_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= ref_data;
  end

  // PAIR AND SLOT COUNTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_pair <= '0;
      beat_slot <= '0;
    end else if (beat_valid) begin
      beat_pair <= beat_pair + 4'd1;
      if (beat_pair == 4'd15) begin
        beat_slot <= beat_slot + 5'd1;
      end
    end
  end

endmodule
