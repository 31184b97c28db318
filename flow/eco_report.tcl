# Post-route repair report

set load_odb $::env(RESULTS_DIR)/5_eco.odb
source flow/corners.tcl
source flow/report.tcl
set ::clock_tree_built 1
read_constraints
set reports $::env(RESULTS_DIR)/reports

# time the repaired layout on its own extracted wires
read_spef $::env(RESULTS_DIR)/5_eco.spef
set after [timing_figures]
report_stage 5_eco $reports
report_memory_clocks $reports/5_eco_memory_clocks.rpt

# read the figures before the repair and the list of changes
set before {}
set channel [open $reports/5_eco_before.txt]
while {[gets $channel line] >= 0} {
  lassign [split $line \t] name value
  dict set before $name $value
}
close $channel
set changes {added 0 resized 0 moved 0 removed 0 rerouted 0}
set channel [open $reports/5_eco_changes.txt]
while {[gets $channel line] >= 0} {
  dict incr changes [lindex $line 0]
}
close $channel
lassign [count_reset_buffers] reset_nets reset_buffers

# write the before-and-after table
set channel [open $reports/5_eco.rpt w]
puts $channel [format "%-28s %12s %12s" figure before after]
foreach {name value} $after {
  if {![dict exists $before $name]} {
    error "ECO report: no figure '$name' before the repair"
  }
  puts $channel [format "%-28s %12.1f %12.1f" $name [dict get $before $name] $value]
}
foreach {kind label} {added "cells added" resized "cells resized" moved "cells moved" removed "cells removed" rerouted "nets rerouted"} {
  puts $channel [format "%-28s %12d" $label [dict get $changes $kind]]
}
puts $channel [format "%-28s %12d" "buffers on reset nets" $reset_buffers]
close $channel
puts [format "ECO: setup WNS %.1f ps, hold WNS %.1f ps after repair (%.1f and %.1f before); %d buffers on %d reset nets" \
  [sta::worst_slack -max] [sta::worst_slack -min] \
  [dict get $before "setup WNS slow"] [expr {min([dict get $before "hold WNS fast"], [dict get $before "hold WNS shift_fast"])}] \
  $reset_buffers $reset_nets]
