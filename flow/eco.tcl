# Post-route repair

set load_odb $::env(RESULTS_DIR)/5_route.odb
source flow/corners.tcl
source flow/report.tcl
source flow/memory_clocks.tcl
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set reports $::env(RESULTS_DIR)/reports

# Pins of a net, as a sorted list of names
proc net_pins {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  return [lsort $names]
}

# time the routed layout on its extracted wires
read_spef $::env(RESULTS_DIR)/5_route.spef
set before [timing_figures]
report_stage 5_eco_before $reports
set channel [open $reports/5_eco_before.txt w]
foreach {name value} $before {
  puts $channel "$name\t$value"
}
close $channel

# Note every cell's master and place, to tell afterwards what the repair changed
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins {}
foreach net [$block getNets] {
  dict set pins [$net getName] [net_pins $net]
}

# Size the memory clock stages again on the extracted wires, because the routed tree clocks
# the registers up to 11 ps earlier than the tree's estimate, and the stages tapped high in
# the tree by less. The repair below then sees the new arrivals at the memories.
size_memory_stages {} ECO

# Repair limits, setup in the functional scenes and hold in both modes' scenes, on the
# extracted wires. The hold margin is a little above the flow's, because the sign-off reads
# hold up to 2 ps worse than the flow on the same wires.
global_route -start_incremental
repair_limits
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only

# Legalize the new and resized cells alone, with every other cell locked where it stands
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName] \
        && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# list what changed
set added {}
set resized {}
set moved {}
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $cells $name]} {
    lappend added "$name $master"
  } else {
    lassign [dict get $cells $name] old_master x y
    dict unset cells $name
    if {$old_master ne $master} {
      lappend resized "$name $old_master $master"
    } elseif {[list $x $y] ne [$inst getLocation]} {
      lappend moved $name
    } else {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set removed [dict keys $cells]

# Add the nets whose pins changed without a cell being changed: those of removed buffers,
# swapped pins and copied gates
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $touched $name]} {
    continue
  }
  if {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
puts [format "ECO: %d cells added, %d resized, %d moved, %d removed, %d nets to route again" \
  [llength $added] [llength $resized] [llength $moved] [llength $removed] [dict size $touched]]

set channel [open $reports/5_eco_changes.txt w]
foreach line $added {
  puts $channel "added $line"
}
foreach line $resized {
  puts $channel "resized $line"
}
foreach line $moved {
  puts $channel "moved $line"
}
foreach line $removed {
  puts $channel "removed $line"
}
foreach name [lsort [dict keys $touched]] {
  puts $channel "rerouted $name"
}
close $channel

if {[llength $added] + [llength $resized] + [llength $moved] + [llength $removed] == 0} {
  # Keep the routed layout as it is
  global_route -end_incremental
  file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_eco.odb
  file copy -force $::env(RESULTS_DIR)/5_route.def $::env(RESULTS_DIR)/5_eco.def
  puts "ECO: nothing to change, the layout stays as routed"
  exit
}

# Take the wires off every net whose pins changed or moved, and route those nets again
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/5_eco_congestion.rpt
detailed_route -output_drc $reports/5_eco_drc.rpt -verbose 1
puts "ECO: changed nets routed again"

write_db $::env(RESULTS_DIR)/5_eco.odb
write_def $::env(RESULTS_DIR)/5_eco.def
