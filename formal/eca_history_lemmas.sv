// Invariants of the slot tracker's beat pipeline and history tables, bound into the tracker.
`include "eca_claims.svh"

module eca_history_lemmas (
  input logic             clk,
  input logic             rst_n,
  input logic             restart,
  input logic             beat_valid,
  input logic [3:0]       beat_pair,
  input logic [4:0]       beat_slot,
  input logic             input_valid,
  input logic [3:0]       input_pair,
  input logic [4:0]       input_slot,
  input logic             write_valid,
  input logic [3:0]       write_pair,
  input logic [4:0]       write_slot,
  input logic [15:0][4:0] newest_slot,
  input logic [15:0][4:0] depth
);

  // GHOST STATE
  // The last beat written to the tables since the last reset or restart, and how many were
  // written, saturated where every depth has reached 16.
  logic       started = 1'b0;
  logic       settled = 1'b0;
  logic       written;
  logic [8:0] last;
  logic [8:0] count;
  logic       corrupt;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    settled <= started;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= 1'b0;
      last <= '0;
      count <= '0;
    end else if (restart) begin
      written <= 1'b0;
      count <= '0;
    end else if (write_valid) begin
      written <= 1'b1;
      last <= {write_slot, write_pair};
      count <= (count == 9'd256) ? count : count + 9'd1;
    end
  end

  // Pair 13's newest slot as mutant 2 leaves it: wrong after any restart cycle, until the pair's
  // next write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corrupt <= 1'b0;
    end else if (restart) begin
      corrupt <= 1'b1;
    end else if (write_valid && write_pair == 4'd13) begin
      corrupt <= 1'b0;
    end
  end

  logic [8:0] beat_index;
  logic [8:0] input_index;
  logic [8:0] write_index;

  assign beat_index = {beat_slot, beat_pair};
  assign input_index = {input_slot, input_pair};
  assign write_index = {write_slot, write_pair};

  function automatic logic [4:0] expected_depth(input logic [3:0] pair, input logic [8:0] total, input logic [3:0] newest_pair);
    logic [3:0] behind;
    logic [9:0] sweeps;
    behind = newest_pair - pair;
    sweeps = ({1'b0, total} + 10'd15 - {6'd0, behind}) >> 4;
    return (sweeps >= 10'd16) ? 5'd16 : sweeps[4:0];
  endfunction

  // LEMMAS
  always_comb begin
    if (rst_n) begin
      `HISTORY(settled);
      `HISTORY(count <= 9'd256);

      // beat pipeline
      `HISTORY(beat_index - input_index <= 9'd1);
      `HISTORY(!input_valid || beat_index - input_index == 9'd1);
      `HISTORY(input_index - write_index <= 9'd1);
      `HISTORY(!write_valid || input_index - write_index == 9'd1);

      // tables
      `HISTORY(written == (count != '0));
      `HISTORY(!written || beat_index - last == 9'd1 + {8'd0, input_valid} + {8'd0, write_valid});
      for (int pair = 0; pair < 16; pair++) begin
        `HISTORY(depth[pair] <= 5'd16);
        `HISTORY(written || depth[pair] == '0);
        `HISTORY(!written || depth[pair] == expected_depth(4'(pair), count, last[3:0]));
        `HISTORY(!written || depth[pair] == '0 || newest_slot[pair] == ((4'(pair) <= last[3:0]) ? last[8:4] : last[8:4] - 5'd1));
      end

      // mutant 2: the corrupted slot is never looked up with a non-zero depth
      `SLOT_SITE(!corrupt || depth[13] == '0);
    end
  end

endmodule

bind eca_slot_track eca_history_lemmas u_history_lemmas (.*);
