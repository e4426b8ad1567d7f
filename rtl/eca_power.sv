// Power estimate of every subband, updated with both samples of each beat.
module eca_power (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       pavg,
  input  logic             in_valid,
  input  logic [3:0]       in_pair,
  input  logic [4:0]       in_slot,
  input  logic [47:0]      in_data,
  output logic             out_valid,
  output logic [3:0]       out_pair,
  output logic [4:0]       out_slot,
  output logic [47:0]      out_data,
  output logic [1:0][27:0] out_power  // sample 0 (even subband), sample 1 (odd subband)
);

  localparam int PAIRS = 16;
  localparam int STAGES = 3;

  logic [STAGES-1:0]       valid_line;
  logic [STAGES-1:0][3:0]  pair_line;
  logic [STAGES-1:0][4:0]  slot_line;
  logic [STAGES-1:0][47:0] data_line;
  logic [1:0][10:0]        square_high_i;  // h * h, with x = 64 * h + l
  logic [1:0][10:0]        square_high_q;
  logic [1:0][11:0]        square_cross_i;  // h * l, signed
  logic [1:0][11:0]        square_cross_q;
  logic [1:0][11:0]        square_low_i;    // l * l
  logic [1:0][11:0]        square_low_q;
  logic [1:0][27:0]        power_read;
  logic [1:0][27:0]        power_old;
  logic [1:0][28:0]        difference;
  logic [1:0][27:0]        power_table [PAIRS];
  logic [PAIRS-1:0]        entry_write;
  logic [PAIRS-1:0]        entry_clock;
  logic [3:0]              pavg_local;
  logic [1:0]              pavg_fine;

  // BEAT ALONGSIDE THE UPDATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_line <= '0;
      pair_line <= '0;
      slot_line <= '0;
    end else begin
      valid_line <= {valid_line[STAGES-2:0], in_valid};
      pair_line <= {pair_line[STAGES-2:0], in_pair};
      slot_line <= {slot_line[STAGES-2:0], in_slot};
    end
  end

  always_ff @(posedge clk) begin
    data_line <= {data_line[STAGES-2:0], in_data};
  end

  assign out_valid = valid_line[STAGES-1];
  assign out_pair = pair_line[STAGES-1];
  assign out_slot = slot_line[STAGES-1];
  assign out_data = data_line[STAGES-1];

  // The configuration register sits in another part of the strip, so its
  // value is copied next to the shifter.
  always_ff @(posedge clk) begin
    pavg_local <= pavg;
    pavg_fine <= pavg_local[1:0];
  end

  // TABLE READ
  // An entry is written three cycles after it is read, and the next beat of
  // the same pair comes at least 21 cycles later, so no forwarding is needed.
  always_ff @(posedge clk) begin
    power_read <= power_table[in_pair];
  end

  for (genvar sample = 0; sample < 2; sample++) begin : g_sample
    logic signed [5:0]  high_i;
    logic signed [5:0]  high_q;
    logic signed [6:0]  low_i;
    logic signed [6:0]  low_q;
    logic [28:0]        difference_full;
    logic signed [28:0] correction;

    // SQUARES
    // Each value x is split as 64 * h + l with l unsigned, so x * x = 4096 h h + 128 h l + l l is
    // formed from 6-bit products here and summed in the difference stage.
    assign high_i = in_data[24 * sample + 18 +: 6];
    assign high_q = in_data[24 * sample + 6 +: 6];
    assign low_i = {1'b0, in_data[24 * sample + 12 +: 6]};
    assign low_q = {1'b0, in_data[24 * sample +: 6]};

    always_ff @(posedge clk) begin
      square_high_i[sample] <= high_i * high_i;
      square_high_q[sample] <= high_q * high_q;
      square_cross_i[sample] <= high_i * low_i;
      square_cross_q[sample] <= high_q * low_q;
      square_low_i[sample] <= low_i * low_i;
      square_low_q[sample] <= low_q * low_q;
    end

    // DIFFERENCE
    // (xI^2 + xQ^2) * 16 - P in one carry-save sum, modulo 2^29. The shift by PAVG is split: this
    // stage shifts by the multiple of four and the next by the rest, which follows the sample in
    // its own register, so a PAVG write never mixes two settings in one update.
    assign difference_full = {2'b00, square_high_i[sample], 16'd0}
                           + {2'b00, square_high_q[sample], 16'd0}
                           + {{6{square_cross_i[sample][11]}}, square_cross_i[sample], 11'd0}
                           + {{6{square_cross_q[sample][11]}}, square_cross_q[sample], 11'd0}
                           + {13'd0, square_low_i[sample], 4'd0}
                           + {13'd0, square_low_q[sample], 4'd0}
                           - {1'b0, power_read[sample]};

    always_ff @(posedge clk) begin
      difference[sample] <= signed'(difference_full) >>> {pavg_local[3:2], 2'b00};
      power_old[sample] <= power_read[sample];
    end

    // LEAKY AVERAGE
    assign correction = signed'(difference[sample]) >>> pavg_fine;

    always_ff @(posedge clk) begin
      out_power[sample] <= 28'({1'b0, power_old[sample]} + correction);
    end
  end

  // TABLE WRITE
  // A beat updates the even and odd subband of one pair, so both entries of
  // the pair share one clock gate.
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    logic [1:0][27:0] entry;

    assign entry_write[pair] = out_valid && (out_pair == 4'(pair));

    eca_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (entry_write[pair]),
      .test_enable (scan_en),
      .gclk        (entry_clock[pair])
    );

    always_ff @(posedge entry_clock[pair] or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= out_power;
      end
    end

    assign power_table[pair] = entry;
  end

endmodule
