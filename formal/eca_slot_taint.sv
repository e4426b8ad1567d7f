// Where pair 13's newest slot goes while mutant 2 would have corrupted it, bound into the pin rules.
`include "eca_claims.svh"

module eca_slot_taint (
  input logic clk
);

  // GHOST STATE
  // A taint bit beside every copy of a looked-up slot: the lookup, the presentation stamp, both
  // queue entries and the update in progress. It marks a copy taken from pair 13 while the
  // mutant's value of that slot differs.
  logic       port_rst_n;
  logic       lookup_taint;
  logic       stamp_taint;
  logic       presented_taint;
  logic [1:0] entry_taint;
  logic       head_taint;
  logic       current_taint;
  logic       issue_taint;

  assign port_rst_n = u_port.port_rst_n;
  assign lookup_taint = u_port.u_slot_track.u_history_lemmas.corrupt && u_port.u_slot_track.lookup_subband[4:1] == 4'd13;
  assign presented_taint = u_port.u_err_queue.stamp_held ? stamp_taint : lookup_taint;
  assign head_taint = (u_port.u_err_queue.count != 2'd0) ? entry_taint[0] : presented_taint;
  assign issue_taint = u_port.u_sched.current_valid ? current_taint : head_taint;

  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      stamp_taint <= 1'b0;
      entry_taint <= '0;
      current_taint <= 1'b0;
    end else begin
      if (!u_port.u_err_queue.stamp_held) begin
        stamp_taint <= lookup_taint;
      end
      if (u_port.u_err_queue.pop) begin
        entry_taint[0] <= entry_taint[1];
      end
      if (u_port.u_err_queue.push) begin
        entry_taint[u_port.u_err_queue.write_index] <= presented_taint;
      end
      if (!u_port.u_sched.current_valid) begin
        current_taint <= head_taint;
      end
    end
  end

  // CLAIMS
  // Every tainted copy carries a zero depth, so no window protects with it and no issue reads
  // with it: every tap of such an update is zeroed and its reads are not looked up.
  always_comb begin
    if (port_rst_n) begin
      `SLOT_TAINT(!lookup_taint || u_port.u_slot_track.lookup_depth == '0);
      `SLOT_TAINT(!stamp_taint || u_port.u_err_queue.stamp_depth == '0);
      `SLOT_TAINT(!entry_taint[0] || u_port.u_err_queue.entry_depth[0] == '0);
      `SLOT_TAINT(!entry_taint[1] || u_port.u_err_queue.entry_depth[1] == '0);
      `SLOT_TAINT(!current_taint || u_port.u_sched.current_depth == '0);
      `SLOT_TAINT(!presented_taint || u_port.window_depth[0] == '0);
      `SLOT_TAINT(!issue_taint || u_port.ref_read_needed == '0);
    end
  end

endmodule

bind eca_port_rules eca_slot_taint u_slot_taint (.*);
