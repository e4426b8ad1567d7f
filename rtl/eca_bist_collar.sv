// BIST command register and read comparison for the partition's macros.
module eca_bist_collar #(
  parameter int BANKS = 4
) (
  input  logic                  clk,
  input  logic                  test_rst_n,
  input  logic [13:0]           bist_cmd,
  input  logic [BANKS-1:0][31:0] read_data,
  output logic                  bist_enable,
  output logic                  bist_read,
  output logic                  bist_write,
  output logic [7:0]            bist_address,
  output logic                  bist_data,
  output logic [BANKS-1:0]      bist_fail
);

  logic [13:0] command;
  logic [1:0]  compare_pending;
  logic [1:0]  compare_expect;
  logic        clear_fail;

  // COMMAND REGISTER
  always_ff @(posedge clk or negedge test_rst_n) begin
    if (!test_rst_n) begin
      command <= '0;
    end else begin
      command <= bist_cmd;
    end
  end

  assign bist_address = command[7:0];
  assign bist_data = command[8];
  assign bist_write = command[9];
  assign bist_read = command[10];
  assign bist_enable = command[12];
  assign clear_fail = command[13];

  // READ RETURN
  // Data of a read issued from the command register is in the bank read register two cycles later.
  always_ff @(posedge clk or negedge test_rst_n) begin
    if (!test_rst_n) begin
      compare_pending <= '0;
      compare_expect <= '0;
    end else begin
      compare_pending <= {compare_pending[0], command[10] & command[12]};
      compare_expect <= {compare_expect[0], command[11]};
    end
  end

  // STICKY FAIL BITS
  for (genvar bank = 0; bank < BANKS; bank++) begin : compare
    always_ff @(posedge clk or negedge test_rst_n) begin
      if (!test_rst_n) begin
        bist_fail[bank] <= 1'b0;
      end else if (clear_fail) begin
        bist_fail[bank] <= 1'b0;
      end else if (compare_pending[1] && read_data[bank] != {32{compare_expect[1]}}) begin
        bist_fail[bank] <= 1'b1;
      end
    end
  end

endmodule
