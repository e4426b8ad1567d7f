// Reference beat pipeline with the per-subband newest slot, history depth and step table.
module eca_slot_track (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        beat_valid,
  input  logic [3:0]  beat_pair,
  input  logic [4:0]  beat_slot,
  input  logic [47:0] beat_data,
  input  logic [29:0] beat_step,
  input  logic [4:0]  error_subband,
  output logic [4:0]  lookup_slot,
  output logic [4:0]  lookup_depth,
  output logic [14:0] lookup_step,
  output logic        write_valid,
  output logic [3:0]  write_pair,
  output logic [4:0]  write_slot,
  output logic [47:0] write_data
);

  logic        input_valid;
  logic [3:0]  input_pair;
  logic [4:0]  input_slot;
  logic [47:0] input_data;
  logic [29:0] input_step;
  logic [29:0] write_step;
  logic [15:0][4:0] newest_slot;
  logic [15:0][4:0] depth;
  logic [31:0][14:0] step_table;
  logic [4:0]        lookup_subband;

  // BEAT PIPELINE
  // Two register stages, so the tables seen by an error whose first valid cycle is t hold exactly
  // the beats that were on the partition's beat inputs in cycle t - 2 or earlier.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      input_valid <= beat_valid & ~restart;
      write_valid <= input_valid & ~restart;
    end
  end

  always_ff @(posedge clk) begin
    input_pair <= beat_pair;
    input_slot <= beat_slot;
    input_data <= beat_data;
    input_step <= beat_step;
    write_pair <= input_pair;
    write_slot <= input_slot;
    write_data <= input_data;
    write_step <= input_step;
  end

  // NEWEST SLOT AND DEPTH PER SUBBAND PAIR
  // The step table is reset as well, because an update with an empty history multiplies its
  // step by zero and an unknown step would still make its coefficients unknown in simulation.
  for (genvar pair = 0; pair < 16; pair++) begin : history
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        newest_slot[pair] <= '0;
        depth[pair] <= '0;
        step_table[2*pair] <= '0;
        step_table[2*pair+1] <= '0;
      end else if (restart) begin
        depth[pair] <= '0;
      end else if (write_valid && write_pair == pair) begin
        newest_slot[pair] <= write_slot;
        depth[pair] <= (depth[pair] == 5'd16) ? 5'd16 : depth[pair] + 5'd1;
        step_table[2*pair] <= write_step[14:0];
        step_table[2*pair+1] <= write_step[29:15];
      end
    end
  end

  // LOOKUP
  // The tracker registers the error pins' subband itself, in the same cycle as the error queue,
  // because its lookup multiplexers alone are a wide load.
  always_ff @(posedge clk) begin
    lookup_subband <= error_subband;
  end

  assign lookup_slot = newest_slot[lookup_subband[4:1]];
  assign lookup_depth = depth[lookup_subband[4:1]];
  assign lookup_step = step_table[lookup_subband];

endmodule
