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

endpackage
