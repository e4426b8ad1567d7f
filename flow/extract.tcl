source $::env(FLOW_DIR)/common.tcl

read_db $::env(RESULTS)/$::env(EXTRACT_INPUT).odb

# Extraction rewrites the router's patches, so this session only writes the
# parasitics and never the database.
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
set spef $::env(RESULTS)/$::env(EXTRACT_INPUT).spef
write_spef $spef

# CORNER COPIES
# Sign-off scales extracted capacitance by 1.12 at the slow corner and 0.88
# at the fast one. Copies with that unit let a later stage time each corner
# as sign-off does.
set channel [open $spef]
set text [read $channel]
close $channel
foreach {corner unit} {slow 1.12 fast 0.88} {
  set channel [open [file rootname $spef]_$corner.spef w]
  puts -nonewline $channel [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $unit PF"]
  close $channel
}
