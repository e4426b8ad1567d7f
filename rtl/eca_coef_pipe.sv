// Two register stages from a partition's coefficient stream to the east edge.
module eca_coef_pipe (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        intest,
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
  logic        last_valid;

  // The last stage stands beside the east pins and is the ports' wrapper
  // cell. In INTEST its valid is held low at the pin.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      middle_valid <= 1'b0;
      last_valid <= 1'b0;
    end else begin
      middle_valid <= in_valid;
      last_valid <= middle_valid;
    end
  end

  always_ff @(posedge clk) begin
    middle_data <= in_data;
    middle_addr <= in_addr;
    out_data <= middle_data;
    out_addr <= middle_addr;
  end

  assign out_valid = last_valid & !intest;

endmodule
