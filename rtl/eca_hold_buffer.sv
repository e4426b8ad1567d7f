// Reference write hold buffer of one reference bank, with forwarding to window reads.
module eca_hold_buffer #(
  parameter int LANES = 2,
  parameter int REQUESTS = 1,
  parameter int DEPTH = 8,
  parameter int WINDOWS = 4,
  localparam int ADDR_WIDTH = (LANES == 2) ? 8 : 9
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          flush,
  input  logic [REQUESTS-1:0]           request_valid,
  input  logic [REQUESTS-1:0][4:0]      request_subband,
  input  logic [REQUESTS-1:0][4:0]      request_slot,
  input  logic [REQUESTS-1:0][23:0]     request_data,
  input  logic [WINDOWS-1:0]            window_valid,
  input  logic [WINDOWS-1:0][4:0]       window_subband,
  input  logic [WINDOWS-1:0][4:0]       window_slot,
  input  logic [WINDOWS-1:0][4:0]       window_depth,
  input  logic [WINDOWS-1:0][4:0]       window_limit,
  input  logic                          read_valid,
  input  logic [4:0]                    read_subband,
  input  logic [4:0]                    read_slot,
  output logic                          forward_hit,
  output logic [23:0]                   forward_data,
  output logic                          write_enable,
  output logic [ADDR_WIDTH-1:0]         write_address,
  output logic [31:0]                   write_data
);

  logic [DEPTH-1:0]       entry_valid;
  logic [DEPTH-1:0][4:0]  entry_subband;
  logic [DEPTH-1:0][4:0]  entry_slot;
  logic [DEPTH-1:0][23:0] entry_data;
  logic [REQUESTS-1:0]    request_needed;
  logic [DEPTH-1:0]       entry_needed;
  logic [REQUESTS-1:0]    direct;
  logic [REQUESTS-1:0]    hold;
  logic [DEPTH-1:0]       allocate [REQUESTS];
  logic [DEPTH-1:0]       allocated;
  logic                   port_busy;
  logic [DEPTH-1:0]       drainable;
  logic [DEPTH-1:0]       drain;
  logic                   stage_valid;
  logic [4:0]             stage_subband;
  logic [4:0]             stage_slot;
  logic [23:0]            stage_data;
  logic [4:0]             next_subband;
  logic [4:0]             next_slot;
  logic [23:0]            next_data;
  logic [DEPTH-1:0]       entry_fresh;
  logic                   stage_drained;
  logic                   written_valid;
  logic [4:0]             written_subband;
  logic [4:0]             written_slot;
  logic [23:0]            written_data;
  logic                   lookup_valid;
  logic [4:0]             lookup_subband;
  logic [4:0]             lookup_slot;
  logic [DEPTH-1:0]       entry_match;
  logic                   stage_match;
  logic                   written_match;
  logic [DEPTH+1:0]       match_vector;

  // PROTECTION
  // A write of slot m replaces slot m - 16 of its subband. It must wait while a pending window
  // still has to read that sample, that is while the tap lies inside the window's valid depth
  // and its tap group has not yet been issued.
  function automatic logic needed_by_window(
    input logic [4:0] subband,
    input logic [4:0] slot,
    input logic [WINDOWS-1:0] valid,
    input logic [WINDOWS-1:0][4:0] owner,
    input logic [WINDOWS-1:0][4:0] newest,
    input logic [WINDOWS-1:0][4:0] depth,
    input logic [WINDOWS-1:0][4:0] limit
  );
    logic [4:0] victim;
    logic [4:0] tap;
    logic       needed;
    victim = {~slot[4], slot[3:0]};
    needed = 1'b0;
    for (int window = 0; window < WINDOWS; window++) begin
      tap = newest[window] - victim;
      if (valid[window] && owner[window] == subband && tap < depth[window] && (tap >> (LANES - 1)) < limit[window]) begin
        needed = 1'b1;
      end
    end
    return needed;
  endfunction

  always_comb begin
    for (int request = 0; request < REQUESTS; request++) begin
      request_needed[request] = needed_by_window(request_subband[request], request_slot[request], window_valid, window_subband, window_slot, window_depth, window_limit);
    end
    for (int entry = 0; entry < DEPTH; entry++) begin
      entry_needed[entry] = needed_by_window(entry_subband[entry], entry_slot[entry], window_valid, window_subband, window_slot, window_depth, window_limit);
    end
  end

  // DIRECT WRITE OR HOLD
  // The port takes one write a cycle. Held requests go to the lowest free entries.
  always_comb begin
    logic [DEPTH-1:0] free;
    port_busy = 1'b0;
    free = ~entry_valid;
    allocated = '0;
    for (int request = 0; request < REQUESTS; request++) begin
      direct[request] = request_valid[request] & ~request_needed[request] & ~port_busy;
      port_busy = port_busy | direct[request];
      hold[request] = request_valid[request] & ~direct[request];
      allocate[request] = hold[request] ? (free & (~free + 1'b1)) : '0;
      free = free & ~allocate[request];
      allocated = allocated | allocate[request];
    end
  end

  // DRAIN
  // A held write goes out in a cycle in which no request takes the port.
  assign drainable = entry_valid & ~entry_needed;
  assign drain = port_busy ? '0 : (drainable & (~drainable + 1'b1));

  // ENTRIES
  for (genvar entry = 0; entry < DEPTH; entry++) begin : slot_entry
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_valid[entry] <= 1'b0;
      end else if (flush) begin
        entry_valid[entry] <= 1'b0;
      end else begin
        entry_valid[entry] <= (entry_valid[entry] & ~drain[entry]) | allocated[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int request = 0; request < REQUESTS; request++) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (allocate[request][entry]) begin
          entry_subband[entry] <= request_subband[request];
          entry_slot[entry] <= request_slot[request];
          entry_data[entry] <= request_data[request];
        end
      end
    end
  end

  // WRITE STAGE
  always_comb begin
    next_subband = '0;
    next_slot = '0;
    next_data = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (drain[entry]) begin
        next_subband = entry_subband[entry];
        next_slot = entry_slot[entry];
        next_data = entry_data[entry];
      end
    end
    for (int request = 0; request < REQUESTS; request++) begin
      if (direct[request]) begin
        next_subband = request_subband[request];
        next_slot = request_slot[request];
        next_data = request_data[request];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= ~flush & (port_busy | (|drain));
    end
  end

  always_ff @(posedge clk) begin
    stage_subband <= next_subband;
    stage_slot <= next_slot;
    stage_data <= next_data;
  end

  assign write_enable = stage_valid;
  assign write_address = {stage_subband, stage_slot[3:LANES-1]};
  assign write_data = {8'd0, stage_data};

  // FORWARDING
  // The read is compared in the cycle after it is issued, against the writes that were still
  // pending when it was issued: entries that were not allocated at the last edge, the stage if an
  // entry drained into it, and the write that the bank has just taken. The result is ready in the
  // same cycle as the bank's read data register. Compare the full slot, because the sample being
  // replaced and the held one share an address.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      written_valid <= 1'b0;
      entry_fresh <= '0;
      stage_drained <= 1'b0;
    end else begin
      lookup_valid <= read_valid;
      written_valid <= stage_valid;
      entry_fresh <= allocated;
      stage_drained <= ~port_busy;
    end
  end

  always_ff @(posedge clk) begin
    lookup_subband <= read_subband;
    lookup_slot <= read_slot;
    written_subband <= stage_subband;
    written_slot <= stage_slot;
    written_data <= stage_data;
  end

  always_comb begin
    forward_data = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      entry_match[entry] = entry_valid[entry] & ~entry_fresh[entry] & entry_subband[entry] == lookup_subband & entry_slot[entry] == lookup_slot;
      if (entry_match[entry]) begin
        forward_data = entry_data[entry];
      end
    end
    stage_match = stage_valid & stage_drained & stage_subband == lookup_subband & stage_slot == lookup_slot;
    if (stage_match) begin
      forward_data = stage_data;
    end
    written_match = written_valid & written_subband == lookup_subband & written_slot == lookup_slot;
    if (written_match) begin
      forward_data = written_data;
    end
  end

  assign forward_hit = lookup_valid & ((|entry_match) | stage_match | written_match);

  // CHECKS
  for (genvar request = 0; request < REQUESTS; request++) begin : overflow_check
    assert property (@(posedge clk) disable iff (!rst_n) !hold[request] || allocate[request] != '0);
  end

  assign match_vector = {entry_match, stage_match, written_match};

  assert property (@(posedge clk) disable iff (!rst_n) !lookup_valid || (match_vector & (match_vector - 1'b1)) == '0);

  // A held entry and a later write of the same address would need sixteen more sweeps of the
  // subband while one window waits, which the restart rules exclude.
  for (genvar request = 0; request < REQUESTS; request++) begin : order_check
    for (genvar entry = 0; entry < DEPTH; entry++) begin : against
      assert property (@(posedge clk) disable iff (!rst_n) !(request_valid[request] && entry_valid[entry]) || {entry_subband[entry], entry_slot[entry][3:LANES-1]} != {request_subband[request], request_slot[request][3:LANES-1]});
    end
  end

  // A read that meets the write of its own address in one cycle must take the forwarded sample.
  assert property (@(posedge clk) disable iff (!rst_n) !(lookup_valid && written_valid && {lookup_subband, lookup_slot[3:LANES-1]} == {written_subband, written_slot[3:LANES-1]}) || written_match);

endmodule
