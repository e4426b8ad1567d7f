// Update lane: scaled error times conjugate reference, rounded and added to the coefficient.
module eca_lane (
  input  logic        clk,
  input  logic        clear,
  input  logic        scaled_load,
  input  logic [15:0] scaled_next_i,
  input  logic [15:0] scaled_next_q,
  input  logic [11:0] sample_i,
  input  logic [11:0] sample_q,
  input  logic [31:0] coefficient,
  output logic [31:0] result
);

  logic [15:0]        scaled_i;
  logic [15:0]        scaled_q;
  logic signed [21:0] high_ii;
  logic signed [21:0] high_qq;
  logic signed [21:0] high_qi;
  logic signed [21:0] high_iq;
  logic signed [21:0] low_ii;
  logic signed [21:0] low_qq;
  logic signed [21:0] low_qi;
  logic signed [21:0] low_iq;
  logic signed [28:0] sum_real;
  logic signed [28:0] sum_imaginary;
  logic signed [19:0] carried_i;
  logic signed [19:0] carried_q;
  logic signed [18:0] updated_i;
  logic signed [18:0] updated_q;

  // SCALED ERROR
  // Each lane keeps its own copy, because the copy drives all partial products of two multipliers.
  always_ff @(posedge clk) begin
    if (scaled_load) begin
      scaled_i <= scaled_next_i;
      scaled_q <= scaled_next_q;
    end
  end

  // PARTIAL PRODUCTS
  // Each product is split at bit 6 of the sample, so that this stage holds 16 x 6 multipliers. The
  // sum stage adds the halves of both products in one carry-save tree.
  always_ff @(posedge clk) begin
    high_ii <= $signed(scaled_i) * $signed(sample_i[11:6]);
    high_qq <= $signed(scaled_q) * $signed(sample_q[11:6]);
    high_qi <= $signed(scaled_q) * $signed(sample_i[11:6]);
    high_iq <= $signed(scaled_i) * $signed(sample_q[11:6]);
    low_ii <= $signed(scaled_i) * $signed({1'b0, sample_i[5:0]});
    low_qq <= $signed(scaled_q) * $signed({1'b0, sample_q[5:0]});
    low_qi <= $signed(scaled_q) * $signed({1'b0, sample_i[5:0]});
    low_iq <= $signed(scaled_i) * $signed({1'b0, sample_q[5:0]});
  end

  // REAL AND IMAGINARY SUMS
  always_ff @(posedge clk) begin
    sum_real <= {high_ii[21], high_ii, 6'd0} + {{7{low_ii[21]}}, low_ii} + {high_qq[21], high_qq, 6'd0} + {{7{low_qq[21]}}, low_qq};
    sum_imaginary <= {high_qi[21], high_qi, 6'd0} + {{7{low_qi[21]}}, low_qi} - {high_iq[21], high_iq, 6'd0} - {{7{low_iq[21]}}, low_iq};
  end

  // ROUND, ADD AND SATURATE
  // The rounding bit (sum bit 10) enters the coefficient add as its carry, so that one adder does
  // both: w + ((sum + 2^10) >>> 11) = w + sum[28:11] + sum[10].
  assign carried_i = {{3{coefficient[31]}}, coefficient[31:16], 1'b1} + {sum_real[28], sum_real[28:10]};
  assign carried_q = {{3{coefficient[15]}}, coefficient[15:0], 1'b1} + {sum_imaginary[28], sum_imaginary[28:10]};
  assign updated_i = carried_i[19:1];
  assign updated_q = carried_q[19:1];

  function automatic logic [15:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'h7fff;
    end
    if (value < -19'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  always_ff @(posedge clk) begin
    result <= clear ? 32'd0 : {saturate(updated_i), saturate(updated_q)};
  end

endmodule
