# Close view of the ECO's cells
#
#   PSEQ_PICTURE_DB=build/pseq-eco1/final/pseq.odb PSEQ_PICTURE_AREA="x0 y0 x1 y1" \
#   PSEQ_PICTURE_OUT=build/pseq-eco1/final/lanes.png openroad -no_init -gui eco/picture.tcl
# Saves the cells in the area (um), without wires, with the ECO's new cells, whose
# names start with eco1 inside each lane, highlighted. On a database without
# them the same area is saved as it is.
read_db $::env(PSEQ_PICTURE_DB)
set area $::env(PSEQ_PICTURE_AREA)
set block [ord::get_db_block]

# Highlight the new cells
set found 0
foreach inst [$block getInsts] {
  if {[string match {*u_lane/eco1*} [$inst getName]]} {
    incr found
  }
}
if {$found > 0} {
  select -type Inst -name {*u_lane/eco1*} -highlight 0
}
puts "picture: $found new cells highlighted"

# Save the view of the cells alone
save_image -area $area -resolution 0.06 -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  $::env(PSEQ_PICTURE_OUT)
exit
