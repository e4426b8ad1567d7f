// Reachability of the hold buffer's forwarding paths and upper entries, bound into every hold buffer.
module eca_hold_checks #(
  parameter int DEPTH = 5,
  parameter int REQUESTS = 1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [REQUESTS-1:0] request_valid,
  input  logic [REQUESTS-1:0] hold,
  input  logic [DEPTH-1:0]    allocated,
  input  logic [DEPTH-1:0]    entry_valid,
  input  logic [DEPTH-1:0]    entry_match,
  input  logic                stage_valid,
  input  logic                stage_drained,
  input  logic [4:0]          stage_subband,
  input  logic [4:0]          stage_slot,
  input  logic                stage_match,
  input  logic                written_valid,
  input  logic [4:0]          written_subband,
  input  logic [4:0]          written_slot,
  input  logic                written_match,
  input  logic                lookup_valid,
  input  logic [4:0]          lookup_subband,
  input  logic [4:0]          lookup_slot
);

  logic       reached;
  logic [3:0] held;

  always_comb begin
    held = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      held = held + {3'd0, entry_valid[entry]};
    end
  end

  // SITES
  // Exactly one site is compiled in for each proof. The property claims that the site is never
  // reached, so a counterexample is a trace that reaches it.
  always_comb begin
`ifdef SITE_ENTRY_FORWARD
    reached = lookup_valid && (|entry_match);
`elsif SITE_STAGE_FORWARD
    reached = lookup_valid && stage_match;
`elsif SITE_STAGE_DIRECT
    reached = lookup_valid && stage_valid && !stage_drained && stage_subband == lookup_subband && stage_slot == lookup_slot;
`elsif SITE_WRITTEN_FORWARD
    reached = lookup_valid && written_match;
`elsif SITE_WRITTEN_VICTIM
    reached = lookup_valid && written_valid && written_subband == lookup_subband && written_slot[3:0] == lookup_slot[3:0]
              && written_slot[4] != lookup_slot[4];
`elsif SITE_FIFTH_ENTRY
    reached = entry_valid[DEPTH-1];
`elsif SITE_FULL_REQUEST
    reached = (|request_valid) && held >= 4'd4;
`elsif SITE_ANY_HOLD
    reached = held != '0;
`elsif SITE_OVERFLOW
    reached = (|hold) && allocated == '0;
`elsif SITE_ANY_WRITE
    reached = stage_valid;
`else
    reached = 1'b0;
`endif
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!reached);
    end
  end

endmodule

bind eca_hold_buffer eca_hold_checks #(.DEPTH(DEPTH), .REQUESTS(REQUESTS)) u_checks (.*);
