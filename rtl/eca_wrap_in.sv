// Core wrapper cells on a group of functional inputs of one clock domain.
module eca_wrap_in #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             select,   // INTEST or EXTEST
  input  logic [WIDTH-1:0] pin,
  output logic [WIDTH-1:0] core
);

  logic [WIDTH-1:0] cells;

  // Every cell captures its pin in every mode: in EXTEST that is the
  // interconnect test's capture, and elsewhere the value is not used.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cells <= '0;
    end else begin
      cells <= pin;
    end
  end

  assign core = select ? cells : pin;

endmodule
