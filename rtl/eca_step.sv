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
  logic [11:0]             mu_local;
  logic [27:0]             delta_local;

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

  // The configuration registers sit in another part of the strip, so their
  // values are copied next to the adders and the multiplier.
  always_ff @(posedge clk) begin
    mu_local <= mu;
    delta_local <= delta;
  end

  for (genvar sample = 0; sample < 2; sample++) begin : g_unit
    logic            divisor_zero;
    logic [28:0]     divisor;
    logic [28:0]     divisor_normal;
    logic [4:0]      divisor_count;
    logic [1:0][4:0] divisor_shift;
    logic [9:0]      reciprocal;
    logic [21:0]     product;
    logic [21:0]     product_normal;
    logic [3:0]      product_shift;
    logic [5:0]      exponent_base;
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
      reciprocal <= RECIPROCAL[divisor_normal[27:21]];
      divisor_shift[0] <= divisor_count;
    end

    // PRODUCT
    always_ff @(posedge clk) begin
      product <= mu_local * reciprocal;
      divisor_shift[1] <= divisor_shift[0];
    end

    // PRODUCT LEADING ONE
    // R is at least 514, so a nonzero Q has its leading one at bit 9 or
    // above and four shift levels (up to 15) are enough.
    always_comb begin
      product_normal = product;
      product_shift = '0;
      for (int level = 3; level >= 0; level--) begin
        if ((product_normal >> (22 - (1 << level))) == '0) begin
          product_normal = product_normal << (1 << level);
          product_shift[level] = 1'b1;
        end
      end
    end

    // MANTISSA AND EXPONENT
    // With L = 28 - divisor shift and K = 21 - product shift, E = L + 4 - K
    // is 11 + product shift - divisor shift. It is at most 23, so only the
    // saturation at E < 0 can occur.
    assign exponent_base = 6'd11 + 6'(product_shift);

    always_ff @(posedge clk) begin
      if (product == '0) begin
        mantissa <= '0;
        exponent <= 5'd31;
      end else if (exponent_base < 6'(divisor_shift[1])) begin
        mantissa <= 10'd1023;
        exponent <= '0;
      end else begin
        mantissa <= product_normal[21:12];
        exponent <= 5'(exponent_base - 6'(divisor_shift[1]));
      end
    end

    assign out_step[15 * sample +: 15] = {exponent, mantissa};
  end

endmodule
