// Broadcast of beats, steps and BIST commands to the partitions at equal depth.
module eca_bcast #(
  parameter int PORTS = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_rst_n,
  input  logic                   in_valid,
  input  logic [3:0]             in_pair,
  input  logic [4:0]             in_slot,
  input  logic [47:0]            in_data,
  input  logic [29:0]            in_step,
  input  logic                   in_bist_hold,
  input  logic [13:0]            in_bist_cmd,
  output logic [PORTS-1:0]       beat_valid,
  output logic [PORTS-1:0][3:0]  beat_pair,
  output logic [PORTS-1:0][4:0]  beat_slot,
  output logic [PORTS-1:0][47:0] beat_data,
  output logic [PORTS-1:0][29:0] beat_step,
  output logic [PORTS-1:0]       bist_hold,
  output logic [PORTS-1:0][13:0] bist_cmd
);

  logic        central_valid;
  logic [3:0]  central_pair;
  logic [4:0]  central_slot;
  logic [47:0] central_data;
  logic [29:0] central_step;
  logic [13:0] central_bist_cmd;

  // CENTRAL STAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      central_valid <= 1'b0;
      central_pair <= '0;
      central_slot <= '0;
    end else begin
      central_valid <= in_valid;
      central_pair <= in_pair;
      central_slot <= in_slot;
    end
  end

  always_ff @(posedge clk) begin
    central_data <= in_data;
    central_step <= in_step;
  end

  // The BIST command runs under the test-logic reset because it must keep
  // working while the engine is held in reset around a test-mode change.
  always_ff @(posedge clk or negedge test_rst_n) begin
    if (!test_rst_n) begin
      central_bist_cmd <= '0;
    end else begin
      central_bist_cmd <= in_bist_cmd;
    end
  end

  // PARTITION STAGES
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        beat_valid[port] <= 1'b0;
        beat_pair[port] <= '0;
        beat_slot[port] <= '0;
      end else begin
        beat_valid[port] <= central_valid;
        beat_pair[port] <= central_pair;
        beat_slot[port] <= central_slot;
      end
    end

    always_ff @(posedge clk) begin
      beat_data[port] <= central_data;
      beat_step[port] <= central_step;
    end

    // bist_hold skips the central stage because each partition registers it once more before its
    // wide fanout, so the partition's units still act on it two stages after the sequencer.
    always_ff @(posedge clk or negedge test_rst_n) begin
      if (!test_rst_n) begin
        bist_hold[port] <= 1'b0;
        bist_cmd[port] <= '0;
      end else begin
        bist_hold[port] <= in_bist_hold;
        bist_cmd[port] <= central_bist_cmd;
      end
    end
  end

endmodule
