// Two-port SRAM bank, read on port A and write on port B, with registered read data.
module eca_bank #(
  parameter int DEPTH = 256,
  localparam int ADDR_WIDTH = $clog2(DEPTH)
) (
  input  logic                  clk,
  input  logic                  test_mode,
  input  logic                  read_enable,
  input  logic [ADDR_WIDTH-1:0] read_address,
  output logic [31:0]           read_data,
  input  logic                  write_enable,
  input  logic [ADDR_WIDTH-1:0] write_address,
  input  logic [31:0]           write_data,
  input  logic                  bist_enable,
  input  logic                  bist_read,
  input  logic                  bist_write,
  input  logic [ADDR_WIDTH-1:0] bist_address,
  input  logic                  bist_data
);

  logic        port_a_enable;
  logic        port_b_enable;
  logic        bist_access;
  logic [31:0] macro_data;

  // MACRO ENABLES
  // Test mode holds every enable low so that scan capture never touches the array.
  assign port_a_enable = read_enable & ~test_mode;
  assign port_b_enable = write_enable & ~test_mode;
  assign bist_access = (bist_read | bist_write) & ~test_mode;

  // MACRO
  if (DEPTH == 512) begin : macro
    RM_IHPSG13_2P_512x32_c2_bm_bist u_sram (
      .A_CLK       (clk),
      .A_MEN       (port_a_enable),
      .A_WEN       (1'b0),
      .A_REN       (read_enable),
      .A_ADDR      (read_address),
      .A_DIN       (32'd0),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_data),
      .A_BM        ({32{1'b1}}),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_enable),
      .A_BIST_MEN  (bist_access),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (bist_read),
      .A_BIST_ADDR (bist_address),
      .A_BIST_DIN  (32'd0),
      .A_BIST_BM   ({32{1'b1}}),
      .B_CLK       (clk),
      .B_MEN       (port_b_enable),
      .B_WEN       (write_enable),
      .B_REN       (1'b0),
      .B_ADDR      (write_address),
      .B_DIN       (write_data),
      .B_DLY       (1'b1),
      .B_DOUT      (),
      .B_BM        ({32{1'b1}}),
      .B_BIST_CLK  (clk),
      .B_BIST_EN   (bist_enable),
      .B_BIST_MEN  (bist_access),
      .B_BIST_WEN  (bist_write),
      .B_BIST_REN  (1'b0),
      .B_BIST_ADDR (bist_address),
      .B_BIST_DIN  ({32{bist_data}}),
      .B_BIST_BM   ({32{1'b1}})
    );
  end else begin : macro
    RM_IHPSG13_2P_256x32_c2_bm_bist u_sram (
      .A_CLK       (clk),
      .A_MEN       (port_a_enable),
      .A_WEN       (1'b0),
      .A_REN       (read_enable),
      .A_ADDR      (read_address),
      .A_DIN       (32'd0),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_data),
      .A_BM        ({32{1'b1}}),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_enable),
      .A_BIST_MEN  (bist_access),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (bist_read),
      .A_BIST_ADDR (bist_address),
      .A_BIST_DIN  (32'd0),
      .A_BIST_BM   ({32{1'b1}}),
      .B_CLK       (clk),
      .B_MEN       (port_b_enable),
      .B_WEN       (write_enable),
      .B_REN       (1'b0),
      .B_ADDR      (write_address),
      .B_DIN       (write_data),
      .B_DLY       (1'b1),
      .B_DOUT      (),
      .B_BM        ({32{1'b1}}),
      .B_BIST_CLK  (clk),
      .B_BIST_EN   (bist_enable),
      .B_BIST_MEN  (bist_access),
      .B_BIST_WEN  (bist_write),
      .B_BIST_REN  (1'b0),
      .B_BIST_ADDR (bist_address),
      .B_BIST_DIN  ({32{bist_data}}),
      .B_BIST_BM   ({32{1'b1}})
    );
  end

  // READ DATA REGISTER
  // Nothing else fits after the macro's clock-to-output, so the data is registered at the pins.
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
