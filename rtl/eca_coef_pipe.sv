// Two register stages from a partition's coefficient stream to the east edge.
module eca_coef_pipe (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic [17:0] in_addr,
  output logic        out_valid,
  output logic [63:0] out_data,
  output logic [17:0] out_addr
);

  logic        middle_valid;
  logic [63:0] middle_data;
  logic [17:0] middle_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      middle_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      middle_valid <= in_valid;
      out_valid <= middle_valid;
    end
  end

  always_ff @(posedge clk) begin
    middle_data <= in_data;
    middle_addr <= in_addr;
    out_data <= middle_data;
    out_addr <= middle_addr;
  end

endmodule
