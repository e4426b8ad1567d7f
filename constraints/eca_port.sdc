# MODE
# ECA_MODE is func, scan_shift, scan_capture or mbist. The flow sets flow,
# which keeps the functional clocks and leaves the test controls free, so that
# repair also sees the shift paths. abstract is flow without port drivers,
# for the timing views: write_timing_model would count the clock port's
# driver into every arc.
set mode func
if {[info exists ::env(ECA_MODE)]} {
  set mode $::env(ECA_MODE)
}
if {$mode ni {func scan_shift scan_capture mbist flow abstract}} {
  error "ECA_MODE $mode is no mode of eca_port"
}

# CLOCK
if {$mode eq "scan_shift"} {
  set clk_period 40.0
  set clk_setup 1.2
} else {
  set clk_period 7.3244
  set clk_setup 0.22
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup $clk_setup [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# TEST CONTROL
if {$mode in {func mbist}} {
  # Functional and BIST modes: test mode is off, so the macro enables are live
  # and the chains are idle.
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "mbist"} {
  # BIST: the sequencer holds the partition and enables the macros' BIST ports
  # for the whole run, so only the BIST paths into the macros are timed here.
  # Both controls change only between runs, and func times those changes.
  set_case_analysis 1 [get_ports bist_hold]
  set_case_analysis 1 [get_ports {bist_cmd[12]}]
}
if {$mode eq "scan_shift"} {
  # Shift: test mode holds the macro enables low. scan_en stays free, so that
  # its paths to the scan enables are timed at the shift period. The tester
  # changes it only in a dead cycle at shift speed, so that timing also covers
  # its change into and out of capture.
  set_case_analysis 1 [get_ports test_mode]
}
if {$mode eq "scan_capture"} {
  # Capture: test mode stays on and the scan flops take their functional data.
  # The tester holds both resets inactive in capture cycles and pulses them
  # only at shift speed, where scan_shift times them.
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 1 [get_ports {rst_n test_rst_n}]
}

# DERATES
# Every cell here has slow and fast views, the SRAMs included, so no instance
# needs the typical-only derate.
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
if {$mode ne "abstract"} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# FLOW SLEW TARGET
# The kit's own transition limits let a small gate drive a long wire (an
# xor2_1 in the scheduler gave 1.74 ns on 135 fF across the east column), so
# the flow's repair buffers every net whose slew passes 0.75 ns. Sign-off
# keeps the kit's limits.
if {$mode eq "flow"} {
  set_max_transition 0.75 [current_design]
}

# PORT BUDGETS
# Every port is reached through the top, so its budget is the top's budget
# carried through the top's wiring, against the partition's mean clock
# arrival. Top wire costs 2.1 ohm and 0.17 fF per um: 600 um of it with the
# top's port buffer, one repeater and this partition's input buffer is about
# 0.65 ns at the slow corner with OCV, taken as 0.7. Every budget also keeps
# 0.7 ns for the clock skew allowed across the hierarchy, since the block's
# budgets count from the top's registers and these from the partition's.
#   err_*                block input 3.3, 0.7 of top wire, skew 0.7     = 4.7 in
#   err_ready            block output 3.7, 0.7 of top wire, skew 0.7    = 5.1 out
#   beat_*, bist_hold,   last broadcast stage at the south edge: clock
#   bist_cmd             to output 0.5, 200 um and a buffer 0.3, skew
#                        0.7, and 0.5 left to the top                   = 2.0 in
#   coef_*, scan_out     first top stage below the edge: 300 um and a
#                        buffer 0.4, setup 0.2, skew 0.7, 0.7 to the top = 2.0 out
#   adapt_en, clear_req, registers in the middle of the strip, up to
#   test_mode, rst_n,    2 mm away: clock to output 0.5, 1.2 of wire,
#   test_rst_n           skew 0.7, rounded                              = 3.0 in
#   clear_busy,          registers in the middle of the strip, up to
#   bist_fail            2 mm away, as above                            = 3.0 out
#   rst_n, test_rst_n    in shift the top takes them from the pins
#                        through its test bypass: 2.9 at the west pin,
#                        up to 4 mm of wire 2.4, skew 0.7               = 6.0 in
#   scan_in              block input 2.9 directly above, 60 um of wire
#                        and a buffer 0.2, skew 0.7                     = 3.8 in
#   scan_in, scan_en     in shift, 16 at the block pin, the north
#                        margin 0.3, skew 0.7                           = 17.0 in
#   scan_out             in shift, the top's lockup latch below gives
#                        the top half a period, so the block's 16 ns
#                        is kept                                        = 16.0 out
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

if {$mode eq "scan_shift"} {
  set reset_budget 6.0
  set scan_in_budget 17.0
  set scan_out_budget 16.0
} else {
  set reset_budget 3.0
  set scan_in_budget 3.8
  set scan_out_budget 2.0
}

# Error input
set error_inputs [get_ports {err_valid err_i[*] err_q[*] err_subband[*]}]
set_input_delay {*}$outside -max 4.7 $error_inputs
set_input_delay {*}$outside -min 0.0 $error_inputs
set_output_delay {*}$outside -max 5.1 [get_ports err_ready]
set_output_delay {*}$outside -min 0.0 [get_ports err_ready]

# Reference broadcast and BIST command
set broadcast_inputs [get_ports {beat_* bist_hold bist_cmd[*]}]
set_input_delay {*}$outside -max 2.0 $broadcast_inputs
set_input_delay {*}$outside -min 0.0 $broadcast_inputs

# Coefficient stream
set_output_delay {*}$outside -max 2.0 [get_ports {coef_*}]
set_output_delay {*}$outside -min 0.0 [get_ports {coef_*}]

# Configuration, status and test mode
set control_inputs [get_ports {adapt_en clear_req test_mode}]
set_input_delay {*}$outside -max 3.0 $control_inputs
set_input_delay {*}$outside -min 0.0 $control_inputs
set status_outputs [get_ports {clear_busy bist_fail[*]}]
set_output_delay {*}$outside -max 3.0 $status_outputs
set_output_delay {*}$outside -min 0.0 $status_outputs

# Resets
set_input_delay {*}$outside -max $reset_budget [get_ports {rst_n test_rst_n}]
set_input_delay {*}$outside -min 0.0 [get_ports {rst_n test_rst_n}]

# Scan
if {$mode eq "scan_shift"} {
  set scan_inputs [get_ports {scan_en scan_in[*]}]
} else {
  set scan_inputs [get_ports {scan_in[*]}]
  set_input_delay {*}$outside -max 3.0 [get_ports scan_en]
  set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
}
set_input_delay {*}$outside -max $scan_in_budget $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max $scan_out_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
