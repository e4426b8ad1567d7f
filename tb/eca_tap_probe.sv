// Sequencer events for the TAP status test, bound into the bench by its extra build.
module eca_tap_probe;

  // States by value: 1 is MARCH in eca_bist, 1 and 3 are ENTER_CLEAR and
  // EXIT_RESET in eca_test_ctrl.
  initial eca_tb_pkg::tap_probe_bound = 1'b1;

  always @($root.eca_tb.dut.u_bist.state)
    if ($root.eca_tb.dut.u_bist.state == 2'd1)
      eca_tb_pkg::bist_begin_time = $realtime;

  always @(posedge $root.eca_tb.dut.u_bist.bist_done)
    eca_tb_pkg::bist_end_time = $realtime;

  always @($root.eca_tb.dut.u_test_ctrl.state)
    if ($root.eca_tb.dut.u_test_ctrl.state == 3'd1 || $root.eca_tb.dut.u_test_ctrl.state == 3'd3)
      eca_tb_pkg::mode_begin_time = $realtime;

  always @(posedge $root.eca_tb.dut.u_test_ctrl.tm_done)
    eca_tb_pkg::mode_end_time = $realtime;

  always @* begin
    eca_tb_pkg::probe_test_mode = $root.eca_tb.dut.u_test_ctrl.test_mode;
    eca_tb_pkg::probe_tm_done = $root.eca_tb.dut.u_test_ctrl.tm_done;
    eca_tb_pkg::probe_mode_state = int'($root.eca_tb.dut.u_test_ctrl.state);
  end

endmodule

bind eca_tb eca_tap_probe u_tap_probe ();
