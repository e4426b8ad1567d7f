// Lemma groups: asserted in the proof of the group, assumed in the proofs that rest on it, left
// out elsewhere.
`ifndef ECA_CLAIMS_SVH
`define ECA_CLAIMS_SVH

`ifdef HISTORY_ASSERT
  `define HISTORY(x) assert (x)
`elsif HISTORY_ASSUME
  `define HISTORY(x) assume (x)
`else
  `define HISTORY(x) if (1'b0) begin end
`endif

`ifdef SLOT_SITE_ASSERT
  `define SLOT_SITE(x) assert (x)
`elsif SLOT_SITE_ASSUME
  `define SLOT_SITE(x) assume (x)
`else
  `define SLOT_SITE(x) if (1'b0) begin end
`endif

`ifdef SLOT_TAINT_ASSERT
  `define SLOT_TAINT(x) assert (x)
`else
  `define SLOT_TAINT(x) if (1'b0) begin end
`endif

`endif
