// Partition beside its copy with mutant 2, on the same pins, bound into the pin rules.
module eca_slot_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        beat_valid,
  input logic [3:0]  beat_pair,
  input logic [4:0]  beat_slot,
  input logic [47:0] beat_data,
  input logic [29:0] beat_step,
  input logic        err_valid,
  input logic [11:0] err_i,
  input logic [11:0] err_q,
  input logic [4:0]  err_subband,
  input logic        adapt_en,
  input logic        clear_req,
  input logic        bist_hold,
  input logic [13:0] bist_cmd,
  input logic [3:0]  scan_in,
  input logic        err_ready,
  input logic        coef_valid,
  input logic [17:0] coef_addr,
  input logic        clear_busy,
  input logic [3:0]  bist_fail
);

  logic        mutant_err_ready;
  logic        mutant_coef_valid;
  logic [63:0] mutant_coef_data;
  logic [17:0] mutant_coef_addr;
  logic        mutant_clear_busy;
  logic [3:0]  mutant_bist_fail;
  logic [3:0]  mutant_scan_out;

  eca_port_m2 u_mutant (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_rst_n  (rst_n),
    .test_mode   (1'b0),
    .beat_valid  (beat_valid),
    .beat_pair   (beat_pair),
    .beat_slot   (beat_slot),
    .beat_data   (beat_data),
    .beat_step   (beat_step),
    .err_valid   (err_valid),
    .err_i       (err_i),
    .err_q       (err_q),
    .err_subband (err_subband),
    .err_ready   (mutant_err_ready),
    .coef_valid  (mutant_coef_valid),
    .coef_data   (mutant_coef_data),
    .coef_addr   (mutant_coef_addr),
    .adapt_en    (adapt_en),
    .clear_req   (clear_req),
    .clear_busy  (mutant_clear_busy),
    .bist_hold   (bist_hold),
    .bist_cmd    (bist_cmd),
    .bist_fail   (mutant_bist_fail),
    .scan_en     (1'b0),
    .scan_in     (scan_in),
    .scan_out    (mutant_scan_out)
  );

  `define SAME(path) assert (u_port.path == u_mutant.path)
  `define SAME_OR_EMPTY(path, empty) assert ((u_port.path ^ u_mutant.path) == '0 || ((u_port.path ^ u_mutant.path) == 5'd8 && u_port.empty == '0))

  // COMPARISON
  // Both copies start from the same zero state. The lanes are the same module in both, so the
  // check stops at their inputs, and coef_data follows from equal lane inputs and equal macro
  // read data.
  always_comb begin
    begin
      // pins
      assert (err_ready == mutant_err_ready);
      assert (coef_valid == mutant_coef_valid);
      assert (coef_addr == mutant_coef_addr);
      assert (clear_busy == mutant_clear_busy);
      assert (bist_fail == mutant_bist_fail);

      // lane inputs
      `SAME(scaled_load);
      `SAME(scaled_next_i);
      `SAME(scaled_next_q);
      `SAME(sample_i);
      `SAME(sample_q);
      `SAME(clear_zero);

      // macro pins, except the address of a reference read whose data no output uses
      `SAME(ref_read_enable);
      `SAME(ref_read_needed);
      `SAME(ref_write_enable);
      `SAME(ref_write_address);
      `SAME(ref_write_data);
      `SAME(coef_read_enable);
      `SAME(coef_read_address);
      `SAME(coef_write_enable);
      `SAME(coef_write_address);
      `SAME(bist_enable);
      `SAME(bist_read);
      `SAME(bist_write);
      `SAME(bist_address);
      `SAME(bist_data);
      for (int bank = 0; bank < 2; bank++) begin
        assert (!u_port.ref_read_needed[bank] || u_port.ref_read_address[bank] == u_mutant.ref_read_address[bank]);
      end

      // reset, restart and slot tracker
      `SAME(port_rst_n);
      `SAME(port_test_rst_n);
      `SAME(flush);
      `SAME(u_slot_track.input_valid);
      `SAME(u_slot_track.input_pair);
      `SAME(u_slot_track.input_slot);
      `SAME(u_slot_track.input_data);
      `SAME(u_slot_track.input_step);
      `SAME(u_slot_track.write_valid);
      `SAME(u_slot_track.write_pair);
      `SAME(u_slot_track.write_slot);
      `SAME(u_slot_track.write_data);
      `SAME(u_slot_track.write_step);
      `SAME(u_slot_track.depth);
      `SAME(u_slot_track.step_table);
      `SAME(u_slot_track.lookup_subband);
      for (int pair = 0; pair < 16; pair++) begin
        `SAME_OR_EMPTY(u_slot_track.newest_slot[pair], u_slot_track.depth[pair]);
      end

      // error queue
      assert (u_port.u_err_queue.count <= 2'd2);
      assert (!(u_port.u_err_queue.ready_seen && !u_port.u_err_queue.discard_seen) || u_port.u_err_queue.count <= 2'd1);
      assert (!(u_port.u_err_queue.err_ready && !u_port.u_err_queue.discard_mode)
              || {1'b0, u_port.u_err_queue.count} + {2'd0, u_port.u_err_queue.ready_seen && !u_port.u_err_queue.discard_seen} <= 3'd1);
      `SAME(u_err_queue.input_valid);
      `SAME(u_err_queue.input_i);
      `SAME(u_err_queue.input_q);
      `SAME(u_err_queue.input_subband);
      `SAME(u_err_queue.ready_seen);
      `SAME(u_err_queue.discard_mode);
      `SAME(u_err_queue.discard_seen);
      `SAME(u_err_queue.stamp_held);
      `SAME(u_err_queue.stamp_depth);
      `SAME(u_err_queue.stamp_step);
      `SAME_OR_EMPTY(u_err_queue.stamp_slot, u_err_queue.stamp_depth);
      `SAME(u_err_queue.count);
      `SAME(u_err_queue.entry_error_i);
      `SAME(u_err_queue.entry_error_q);
      `SAME(u_err_queue.entry_subband);
      `SAME(u_err_queue.entry_depth);
      `SAME(u_err_queue.entry_step);
      `SAME_OR_EMPTY(u_err_queue.entry_slot[0], u_err_queue.entry_depth[0]);
      `SAME_OR_EMPTY(u_err_queue.entry_slot[1], u_err_queue.entry_depth[1]);

      // scheduler
      `SAME(u_sched.current_valid);
      `SAME(u_sched.current_group);
      `SAME(u_sched.current_subband);
      `SAME(u_sched.current_depth);
      `SAME(u_sched.current_error_i);
      `SAME(u_sched.current_error_q);
      `SAME(u_sched.current_step);
      `SAME_OR_EMPTY(u_sched.current_slot, u_sched.current_depth);
      `SAME(u_sched.read_valid);
      `SAME(u_sched.read_subband);
      `SAME(u_sched.read_group);
      `SAME(u_sched.read_swap);
      `SAME(u_sched.read_zero);
      `SAME(u_sched.fetch_valid);
      `SAME(u_sched.fetch_subband);
      `SAME(u_sched.fetch_group);
      `SAME(u_sched.fetch_swap);
      `SAME(u_sched.fetch_zero);
      `SAME(u_sched.fetch_hit);
      assert ((u_port.u_sched.fetch_hit[0] == 1'b0 || u_port.u_sched.fetch_forward[0] == u_mutant.u_sched.fetch_forward[0])
              && (u_port.u_sched.fetch_hit[1] == 1'b0 || u_port.u_sched.fetch_forward[1] == u_mutant.u_sched.fetch_forward[1]));
      `SAME(u_sched.sample_valid);
      `SAME(u_sched.sample_subband);
      `SAME(u_sched.sample_group);
      `SAME(u_sched.product_valid);
      `SAME(u_sched.product_subband);
      `SAME(u_sched.product_group);
      `SAME(u_sched.sum_valid);
      `SAME(u_sched.sum_subband);
      `SAME(u_sched.sum_group);
      `SAME(u_sched.result_valid);
      `SAME(u_sched.result_address);
      `SAME(u_sched.scale_phase);
      `SAME(u_sched.scale_product_i);
      `SAME(u_sched.scale_product_q);
      `SAME(u_sched.scale_left);
      `SAME(u_sched.scale_shift);
      `SAME(u_sched.clear_pending);
      `SAME(u_sched.clear_running);
      `SAME(u_sched.clear_software);
      `SAME(u_sched.clear_address);
      `SAME(u_sched.clear_busy);

      // hold buffers
      `SAME(hold[0].u_hold_buffer.entry_valid);
      `SAME(hold[0].u_hold_buffer.entry_subband);
      `SAME(hold[0].u_hold_buffer.entry_slot);
      `SAME(hold[0].u_hold_buffer.entry_data);
      `SAME(hold[0].u_hold_buffer.stage_valid);
      `SAME(hold[0].u_hold_buffer.stage_subband);
      `SAME(hold[0].u_hold_buffer.stage_slot);
      `SAME(hold[0].u_hold_buffer.stage_data);
      `SAME(hold[0].u_hold_buffer.entry_fresh);
      `SAME(hold[0].u_hold_buffer.stage_drained);
      `SAME(hold[0].u_hold_buffer.written_valid);
      `SAME(hold[0].u_hold_buffer.written_subband);
      `SAME(hold[0].u_hold_buffer.written_slot);
      `SAME(hold[0].u_hold_buffer.written_data);
      `SAME(hold[0].u_hold_buffer.lookup_valid);
      `SAME(hold[0].u_hold_buffer.lookup_subband);
      `SAME(hold[1].u_hold_buffer.entry_valid);
      `SAME(hold[1].u_hold_buffer.entry_subband);
      `SAME(hold[1].u_hold_buffer.entry_slot);
      `SAME(hold[1].u_hold_buffer.entry_data);
      `SAME(hold[1].u_hold_buffer.stage_valid);
      `SAME(hold[1].u_hold_buffer.stage_subband);
      `SAME(hold[1].u_hold_buffer.stage_slot);
      `SAME(hold[1].u_hold_buffer.stage_data);
      `SAME(hold[1].u_hold_buffer.entry_fresh);
      `SAME(hold[1].u_hold_buffer.stage_drained);
      `SAME(hold[1].u_hold_buffer.written_valid);
      `SAME(hold[1].u_hold_buffer.written_subband);
      `SAME(hold[1].u_hold_buffer.written_slot);
      `SAME(hold[1].u_hold_buffer.written_data);
      `SAME(hold[1].u_hold_buffer.lookup_valid);
      `SAME(hold[1].u_hold_buffer.lookup_subband);
      assert (u_port.hold[0].u_hold_buffer.lookup_slot[2:0] == u_mutant.hold[0].u_hold_buffer.lookup_slot[2:0]);
      assert (u_port.hold[1].u_hold_buffer.lookup_slot[2:0] == u_mutant.hold[1].u_hold_buffer.lookup_slot[2:0]);
      assert (!u_port.hold[0].u_hold_buffer.lookup_valid || u_port.hold[0].u_hold_buffer.lookup_slot == u_mutant.hold[0].u_hold_buffer.lookup_slot);
      assert (!u_port.hold[1].u_hold_buffer.lookup_valid || u_port.hold[1].u_hold_buffer.lookup_slot == u_mutant.hold[1].u_hold_buffer.lookup_slot);

      // BIST collar and stream register
      `SAME(u_bist_collar.command);
      `SAME(u_bist_collar.compare_pending);
      `SAME(u_bist_collar.compare_expect);
    end
  end

endmodule

bind eca_port_rules eca_slot_miter u_miter (.*);
