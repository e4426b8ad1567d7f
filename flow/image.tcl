read_db $::env(IMAGE_ODB)

# Cells, macros and signal pins only: without a GUI session the display is
# set per image, and the grid would hide the placement. Where a pixel is
# wider than most cells they are no longer drawn, so the placement density
# map stands in for them.
set block [ord::get_db_block]
set die [$block getDieArea]
set width_um [expr {([$die xMax] - [$die xMin]) / double([$block getDefUnits])}]
set resolution [expr {$width_um / $::env(IMAGE_WIDTH)}]
set options [list \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {Misc/Instances/Pins false}]
if {$resolution > 4.0} {
  lappend options -display_option {{Heat Maps/Placement Density} true}
}
save_image -resolution $resolution {*}$options $::env(IMAGE_PNG)
