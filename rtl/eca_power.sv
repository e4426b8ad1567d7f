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
  localparam int WIDE = 43;  // P * 2^PAVG + 16 * X2 - P, below 2^43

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
  logic [1:0][WIDE-1:0]    power_scaled;   // P * 2^PAVG
  logic [1:0][27:0]        shifted_sum;
  logic [1:0][27:0]        shifted_carry;
  logic [1:0]              carry_in;
  logic [1:0][27:0]        power_table [PAIRS];
  logic [PAIRS-1:0]        entry_write;
  logic [PAIRS-1:0]        entry_clock;
  logic [3:0]              pavg_read;
  logic [14:0]             pavg_mask;      // ones below bit PAVG

  // Carries of a 3:2 compressor, moved to their weight
  function automatic logic [WIDE-1:0] majority(logic [WIDE-1:0] a, logic [WIDE-1:0] b, logic [WIDE-1:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Sum of two words and a carry, in four blocks of seven bits. Each block is
  // added for both carries in and the carries select the results, so no carry
  // runs through more than seven bits.
  function automatic logic [27:0] select_sum(logic [27:0] a, logic [27:0] b, logic carry);
    logic [27:0] result;
    logic [7:0]  zero;
    logic [7:0]  one;
    for (int block = 0; block < 4; block++) begin
      zero = {1'b0, a[7 * block +: 7]} + {1'b0, b[7 * block +: 7]};
      one = {1'b0, a[7 * block +: 7]} + {1'b0, b[7 * block +: 7]} + 8'd1;
      result[7 * block +: 7] = carry ? one[6:0] : zero[6:0];
      carry = carry ? one[7] : zero[7];
    end
    return result;
  endfunction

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

  // TABLE READ AND SCALING
  // An entry is written three cycles after it is read, and the next beat of
  // the same pair comes at least 21 cycles later, so no forwarding is needed.
  // PAVG is taken once here and follows the sample, so a write never mixes
  // two settings in one update.
  always_ff @(posedge clk) begin
    pavg_read <= pavg;
    for (int sample = 0; sample < 2; sample++) begin
      power_read[sample] <= power_table[in_pair][sample];
      power_scaled[sample] <= WIDE'(power_table[in_pair][sample]) << pavg;
    end
  end

  always_comb begin
    for (int bit_index = 0; bit_index < 15; bit_index++) begin
      pavg_mask[bit_index] = (bit_index < int'(pavg_read));
    end
  end

  for (genvar sample = 0; sample < 2; sample++) begin : g_sample
    logic signed [5:0]      high_i;
    logic signed [5:0]      high_q;
    logic signed [6:0]      low_i;
    logic signed [6:0]      low_q;
    logic [5:0][WIDE-1:0]   term;
    logic [3:0][WIDE-1:0]   level_sum;
    logic [3:0][WIDE-1:0]   level_carry;
    logic [15:0]            low_total;

    // SQUARES
    // Each value x is split as 64 * h + l with l unsigned, so x * x = 4096 h h + 128 h l + l l is
    // formed from 6-bit products. l l is below 4096, so h h and l l share one term.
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

    // LEAKY AVERAGE IN CARRY-SAVE FORM
    // P + ((X2 * 16 - P) >>> PAVG) equals N >> PAVG with N = P * 2^PAVG + X2 * 16 - P, which is
    // never negative. N is left as a sum and a carry word, -P as the complement plus one in the
    // free low bit of the first square term. N >> PAVG is then the sum of both words shifted
    // plus the carry into bit PAVG, which is found by forcing the bits at and above PAVG to
    // propagate.
    assign term[0] = WIDE'({square_high_i[sample], square_low_i[sample], 4'b0001});
    assign term[1] = WIDE'({square_high_q[sample], square_low_q[sample], 4'b0000});
    assign term[2] = WIDE'({{(WIDE - 23){square_cross_i[sample][11]}}, square_cross_i[sample], 11'd0});
    assign term[3] = WIDE'({{(WIDE - 23){square_cross_q[sample][11]}}, square_cross_q[sample], 11'd0});
    assign term[4] = power_scaled[sample];
    assign term[5] = ~WIDE'(power_read[sample]);

    assign level_sum[0] = term[0] ^ term[1] ^ term[2];
    assign level_carry[0] = majority(term[0], term[1], term[2]);
    assign level_sum[1] = term[3] ^ term[4] ^ term[5];
    assign level_carry[1] = majority(term[3], term[4], term[5]);
    assign level_sum[2] = level_sum[0] ^ level_carry[0] ^ level_sum[1];
    assign level_carry[2] = majority(level_sum[0], level_carry[0], level_sum[1]);
    assign level_sum[3] = level_sum[2] ^ level_carry[2] ^ level_carry[1];
    assign level_carry[3] = majority(level_sum[2], level_carry[2], level_carry[1]);

    assign low_total = {1'b0, level_sum[3][14:0] | ~pavg_mask} + {1'b0, level_carry[3][14:0] & pavg_mask};

    always_ff @(posedge clk) begin
      shifted_sum[sample] <= 28'(level_sum[3] >> pavg_read);
      shifted_carry[sample] <= 28'(level_carry[3] >> pavg_read);
      carry_in[sample] <= low_total[15];
    end

    // NEW POWER
    always_ff @(posedge clk) begin
      out_power[sample] <= select_sum(shifted_sum[sample], shifted_carry[sample], carry_in[sample]);
    end
  end

  // TABLE WRITE
  // A beat updates the even and odd subband of one pair, so both entries of
  // the pair share one clock gate.
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    logic [1:0][27:0] entry;

    assign entry_write[pair] = out_valid && (out_pair == 4'(pair));

    // The gate stays open during reset, so the entries also clear on a clock
    // edge and not only on the falling edge of the reset.
    eca_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (entry_write[pair] | ~rst_n),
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
