`timescale 1ns/1ps

package eca_mem_pkg;

  // STUCK-AT FAULT
  // A macro model whose instance path contains the components of
  // stuck_instance, in order, reads data bit stuck_bit as stuck_value on both
  // ports. An empty name turns the fault off.
  string stuck_instance = "";
  int    stuck_bit = 0;
  bit    stuck_value = 1'b0;
  int    stuck_matches = 0;   // instances that have taken the fault

  // TEST MODE
  // The bench sets test_mode_window only while it knows that test mode is 1.
  // Every macro enable must then be low.
  bit    test_mode_window = 1'b0;
  int    test_mode_enables = 0;   // macro cycles with an enable high in the window
  int    test_mode_checked = 0;   // macro cycles checked in the window

  // READ OUTPUTS
  // A capture loads A_DOUT into the scanned register beside the macro, so
  // A_DOUT must be 0 in the test-mode window. read_zero_window asks the same
  // from a test-mode exit until rst_n, where no read may happen. read_survey
  // counts the macros whose A_DOUT is not 0 at one edge.
  bit    read_zero_window = 1'b0;
  int    read_zero_faults = 0;    // macro cycles with A_DOUT not 0 in either window
  int    read_zero_checked = 0;
  bit    read_survey = 1'b0;
  int    read_nonzero = 0;
  int    read_surveyed = 0;

endpackage
