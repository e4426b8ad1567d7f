// Update lane: scaled error times conjugate reference, rounded and added to the coefficient.
module eca_lane (
  input  logic        clk,
  input  logic        clear,
  input  logic [15:0] scaled_i,
  input  logic [15:0] scaled_q,
  input  logic [11:0] sample_i,
  input  logic [11:0] sample_q,
  input  logic [31:0] coefficient,
  output logic [31:0] result
);

  logic signed [27:0] product_ii;
  logic signed [27:0] product_qq;
  logic signed [27:0] product_qi;
  logic signed [27:0] product_iq;
  logic signed [28:0] sum_real;
  logic signed [28:0] sum_imaginary;
  logic signed [17:0] term_real;
  logic signed [17:0] term_imaginary;
  logic signed [18:0] updated_i;
  logic signed [18:0] updated_q;

  // PRODUCTS
  always_ff @(posedge clk) begin
    product_ii <= $signed(scaled_i) * $signed(sample_i);
    product_qq <= $signed(scaled_q) * $signed(sample_q);
    product_qi <= $signed(scaled_q) * $signed(sample_i);
    product_iq <= $signed(scaled_i) * $signed(sample_q);
  end

  // REAL AND IMAGINARY SUMS
  always_ff @(posedge clk) begin
    sum_real <= 29'(product_ii) + 29'(product_qq);
    sum_imaginary <= 29'(product_qi) - 29'(product_iq);
  end

  // ROUND, ADD AND SATURATE
  assign term_real = 18'((sum_real + 29'sd1024) >>> 11);
  assign term_imaginary = 18'((sum_imaginary + 29'sd1024) >>> 11);
  assign updated_i = 19'($signed(coefficient[31:16])) + 19'(term_real);
  assign updated_q = 19'($signed(coefficient[15:0])) + 19'(term_imaginary);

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
