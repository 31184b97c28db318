# Pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set clearance $::env(MACRO_PIN_CLEARANCE)

proc macro_boxes {block master_name} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend boxes [$inst getBBox]
    }
  }
  return $boxes
}

# spectrum pins in the west, below the accumulator banks
set spec_low [expr {double([$core yMin]) / $dbu}]
set spec_high [expr {double([$core yMax]) / $dbu}]
foreach box [macro_boxes $block fakeram_256x128] {
  set spec_high [expr {min($spec_high, double([$box yMin]) / $dbu - $clearance)}]
}
set_io_pin_constraint -pin_names [get_ports spec_*] -region left:[format %.3f $spec_low]-[format %.3f $spec_high]

# map pins in the east, in the widest gap between the lane memories
set edges [list [expr {double([$core yMin]) / $dbu - $clearance}]]
set lane_boxes [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} [macro_boxes $block fakeregfile_128x64]]
foreach box $lane_boxes {
  lappend edges [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
}
lappend edges [expr {double([$core yMax]) / $dbu + $clearance}]
set map_low 0
set map_high 0
foreach {low high} $edges {
  if {$high - $low > $map_high - $map_low} {
    set map_low $low
    set map_high $high
  }
}
set map_low [expr {max($map_low + $clearance, double([$core yMin]) / $dbu)}]
set map_high [expr {min($map_high - $clearance, double([$core yMax]) / $dbu)}]
set_io_pin_constraint -pin_names [get_ports map_*] -region right:[format %.3f $map_low]-[format %.3f $map_high]

# APB, test, clock and reset pins in the south
set south_ports [get_ports {apb_p* scan_* test_mode core_clk core_rst_n apb_clk apb_rst_n}]
set_io_pin_constraint -pin_names $south_ports -region bottom:*
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) \
  -corner_avoidance 4 -min_distance 4 -min_distance_in_tracks
