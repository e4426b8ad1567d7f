// Coefficient stream output register.
module eca_coef_out #(
  parameter int LANES = 2,
  localparam int ADDR_WIDTH = (LANES == 2) ? 8 : 9
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   valid,
  input  logic [ADDR_WIDTH-1:0]  address,
  input  logic [LANES-1:0][31:0] word,
  output logic                   coef_valid,
  output logic [63:0]            coef_data,
  output logic [17:0]            coef_addr
);

  logic [63:0] data_next;
  logic [17:0] address_next;

  // WORD PLACEMENT
  if (LANES == 2) begin : pair
    assign data_next = {word[1], word[0]};
    assign address_next = {address, 1'b1, address, 1'b0};
  end else begin : single
    assign data_next = {32'd0, word[0]};
    assign address_next = {9'd0, address};
  end

  // STREAM REGISTER
  // Data and address change only with a valid word, so the long stream wires stay quiet when idle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_valid <= 1'b0;
      coef_data <= '0;
      coef_addr <= '0;
    end else begin
      coef_valid <= valid;
      if (valid) begin
        coef_data <= data_next;
        coef_addr <= address_next;
      end
    end
  end

endmodule
