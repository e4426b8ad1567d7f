// Normalized LMS step mu / (P + delta) of both samples of each beat.
module eca_step (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [11:0]      mu,
  input  logic [27:0]      delta,
  input  logic             in_valid,
  input  logic [3:0]       in_pair,
  input  logic [4:0]       in_slot,
  input  logic [47:0]      in_data,
  input  logic [1:0][27:0] in_power,
  output logic             out_valid,
  output logic [3:0]       out_pair,
  output logic [4:0]       out_slot,
  output logic [47:0]      out_data,
  output logic [29:0]      out_step  // {E1, m1, E0, m0}
);

  localparam int STAGES = 4;

  // RECIPROCAL TABLE
  // Entry i is the reciprocal 2^17 / dn of dn = 128 + i, rounded to 10 bits.
  function automatic logic [127:0][9:0] reciprocal_table();
    logic [127:0][9:0] entries;
    int rounded;
    for (int index = 0; index < 128; index++) begin
      rounded = ((1 << 18) / (128 + index) + 1) >> 1;
      entries[index] = (rounded > 1023) ? 10'd1023 : 10'(rounded);
    end
    return entries;
  endfunction

  localparam logic [127:0][9:0] RECIPROCAL = reciprocal_table();

  logic [STAGES-1:0]       valid_line;
  logic [STAGES-1:0][3:0]  pair_line;
  logic [STAGES-1:0][4:0]  slot_line;
  logic [STAGES-1:0][47:0] data_line;
  logic [11:0]             mu_normal;   // MU shifted up to its leading one
  logic [3:0]              mu_shift;    // 11 - position of the leading one of MU
  logic                    mu_zero;
  logic [27:0]             delta_local;
  logic [11:0]             mu_scaled;
  logic [3:0]              mu_count;

  // BEAT ALONGSIDE THE STEP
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

  // Carries of a 3:2 compressor, moved to their weight
  function automatic logic [21:0] majority(logic [21:0] a, logic [21:0] b, logic [21:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Sum of two words in four blocks of six bits. Each block is added for both
  // carries in and the carries select the results, so no carry runs through
  // more than six bits.
  function automatic logic [21:0] select_sum(logic [21:0] a, logic [21:0] b);
    logic [23:0] result;
    logic [6:0]  zero;
    logic [6:0]  one;
    logic        carry;
    carry = 1'b0;
    for (int block = 0; block < 4; block++) begin
      zero = {1'b0, 6'(a >> (6 * block))} + {1'b0, 6'(b >> (6 * block))};
      one = {1'b0, 6'(a >> (6 * block))} + {1'b0, 6'(b >> (6 * block))} + 7'd1;
      result[6 * block +: 6] = carry ? one[5:0] : zero[5:0];
      carry = carry ? one[6] : zero[6];
    end
    return result[21:0];
  endfunction

  // The configuration registers sit in another part of the strip, so their
  // values are copied next to the adders and the multiplier. MU is copied
  // normalised, which leaves no leading-one search after the product.
  always_comb begin
    mu_scaled = mu;
    mu_count = '0;
    for (int level = 3; level >= 0; level--) begin
      if ((mu_scaled >> (12 - (1 << level))) == '0) begin
        mu_scaled = mu_scaled << (1 << level);
        mu_count[level] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    mu_normal <= mu_scaled;
    mu_shift <= mu_count;
    mu_zero <= (mu == '0);
    delta_local <= delta;
  end

  for (genvar sample = 0; sample < 2; sample++) begin : g_unit
    logic            divisor_zero;
    logic [28:0]     divisor;
    logic [28:0]     divisor_normal;
    logic [4:0]      divisor_count;
    logic [4:0]      divisor_shift;
    logic [6:0]      divisor_index;    // the seven bits below the leading one of D
    logic [9:0]      reciprocal;
    logic [8:0][21:0] partial;
    logic [6:0][21:0] level_sum;
    logic [6:0][21:0] level_carry;
    logic [21:0]     product_sum;
    logic [21:0]     product_carry;
    logic [11:0]     product_row;      // normalised MU, taken with the other rows
    logic            product_zero;
    logic [21:0]     last_row;
    logic [21:0]     last_sum;
    logic [21:0]     last_carry;
    logic [21:0]     product;
    logic [5:0]      exponent_base;
    logic [5:0]      exponent_high;  // E when the product has its leading one at bit 21
    logic [5:0]      exponent_low;   // E when it is at bit 20
    logic [9:0]      mantissa;
    logic [4:0]      exponent;

    // DIVISOR
    // D = 0 is taken as 1, and it is 0 only when both P and DELTA are.
    assign divisor_zero = (in_power[sample] == '0) && (delta_local == '0);

    always_ff @(posedge clk) begin
      divisor <= ({1'b0, in_power[sample]} + {1'b0, delta_local}) | {28'd0, divisor_zero};
    end

    // LEADING ONE AND RECIPROCAL
    always_comb begin
      divisor_normal = divisor;
      divisor_count = '0;
      for (int level = 4; level >= 0; level--) begin
        if ((divisor_normal >> (29 - (1 << level))) == '0) begin
          divisor_normal = divisor_normal << (1 << level);
          divisor_count[level] = 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      divisor_index <= divisor_normal[27:21];
      divisor_shift <= divisor_count;
    end

    // The table is written as a sum of decoded entries, so that synthesis keeps
    // it behind the index register instead of folding it into a ROM with an
    // output register.
    always_comb begin
      reciprocal = '0;
      for (int index = 0; index < 128; index++) begin
        reciprocal = reciprocal | ({10{divisor_index == 7'(index)}} & RECIPROCAL[index]);
      end
    end

    // PRODUCT IN CARRY-SAVE FORM
    // The normalised MU times R is below 2^22 and has its leading one at bit 20
    // or 21, because R is at least 514. R[9] is always set, so its row is MU
    // itself. It is added in the next stage, and the other nine rows go through
    // four levels of 3:2 compressors here, after the table read.
    always_comb begin
      for (int row = 0; row < 9; row++) begin
        partial[row] = reciprocal[row] ? (22'(mu_normal) << row) : '0;
      end
    end

    assign level_sum[0] = partial[0] ^ partial[1] ^ partial[2];
    assign level_carry[0] = majority(partial[0], partial[1], partial[2]);
    assign level_sum[1] = partial[3] ^ partial[4] ^ partial[5];
    assign level_carry[1] = majority(partial[3], partial[4], partial[5]);
    assign level_sum[2] = partial[6] ^ partial[7] ^ partial[8];
    assign level_carry[2] = majority(partial[6], partial[7], partial[8]);
    assign level_sum[3] = level_sum[0] ^ level_carry[0] ^ level_sum[1];
    assign level_carry[3] = majority(level_sum[0], level_carry[0], level_sum[1]);
    assign level_sum[4] = level_carry[1] ^ level_sum[2] ^ level_carry[2];
    assign level_carry[4] = majority(level_carry[1], level_sum[2], level_carry[2]);
    assign level_sum[5] = level_sum[3] ^ level_carry[3] ^ level_sum[4];
    assign level_carry[5] = majority(level_sum[3], level_carry[3], level_sum[4]);
    assign level_sum[6] = level_sum[5] ^ level_carry[5] ^ level_carry[4];
    assign level_carry[6] = majority(level_sum[5], level_carry[5], level_carry[4]);

    // L = 28 - divisor shift. The normalised product has its leading one at bit 20 + top, with
    // top = 0 or 1, so K = 20 + top - mu_shift and E = L + 4 - K = 12 + mu_shift - divisor
    // shift - top. Both values of E are formed here. They are at most 23, so only the
    // saturation at E < 0 can occur.
    always_ff @(posedge clk) begin
      product_sum <= level_sum[6];
      product_carry <= level_carry[6];
      product_row <= mu_normal;
      product_zero <= mu_zero;
      exponent_high <= exponent_base - 6'd1;
      exponent_low <= exponent_base;
    end

    assign exponent_base = 6'd12 + 6'(mu_shift) - 6'(divisor_shift);

    // MANTISSA AND EXPONENT
    assign last_row = 22'(product_row) << 9;
    assign last_sum = product_sum ^ product_carry ^ last_row;
    assign last_carry = majority(product_sum, product_carry, last_row);
    assign product = select_sum(last_sum, last_carry);

    always_ff @(posedge clk) begin
      if (product_zero) begin
        mantissa <= '0;
        exponent <= 5'd31;
      end else if (product[21] ? exponent_high[5] : exponent_low[5]) begin
        mantissa <= 10'd1023;
        exponent <= '0;
      end else if (product[21]) begin
        mantissa <= product[21:12];
        exponent <= exponent_high[4:0];
      end else begin
        mantissa <= product[20:11];
        exponent <= exponent_low[4:0];
      end
    end

    assign out_step[15 * sample +: 15] = {exponent, mantissa};
  end

endmodule
