// Core wrapper cells on a group of functional outputs of one clock domain.
module eca_wrap_out #(
  parameter int               WIDTH = 1,
  parameter logic [WIDTH-1:0] CONTROL = '0,   // outputs held at SAFE in INTEST
  parameter logic [WIDTH-1:0] SAFE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             intest,
  input  logic             extest,
  input  logic [WIDTH-1:0] core,
  output logic [WIDTH-1:0] pin
);

  logic [WIDTH-1:0] cells;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cells <= '0;
    end else begin
      cells <= core;
    end
  end

  always_comb begin
    if (extest) begin
      pin = cells;
    end else if (intest) begin
      pin = (cells & ~CONTROL) | (SAFE & CONTROL);
    end else begin
      pin = core;
    end
  end

endmodule
