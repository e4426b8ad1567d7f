// Reset synchronizer with asynchronous assert, two-flop release and a test-mode bypass.
module eca_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  input  logic test_rst_n,
  output logic rst_n
);

  logic first_stage;
  logic second_stage;

  // SYNCHRONIZER
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // TEST BYPASS
  // In test mode the reset comes straight from the pin, so no scanned flop can
  // reset the chains during shift.
  assign rst_n = test_mode ? test_rst_n : second_stage;

endmodule
