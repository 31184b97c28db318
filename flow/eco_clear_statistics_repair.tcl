# Functional ECO: repair on extracted wires, fill and final views

set results $::env(ECO_RESULTS)
set reports $results/reports
set load_odb $results/7_1_edit.odb
source flow/corners.tcl
source flow/report.tcl
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# time the edited layout on its extracted wires
read_spef $results/7_1_edit.spef
report_stage 7_eco_edit $reports
set channel [open $reports/7_eco_edit.txt w]
foreach {name value} [timing_figures] {
  puts $channel "$name\t$value"
}
close $channel

# Only the change may change: every cell of the release and every net that the edit did not
# make or rewire is held, so that repair can only size the new cells and buffer their nets.
set own_nets {}
set channel [open $results/7_eco_nets.txt r]
foreach name [split [string trim [read $channel]] "\n"] {
  dict set own_nets $name 1
}
close $channel
set cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set cells $name [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![string match eco_clear_* $name]} {
    $inst setDoNotTouch 1
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $own_nets [$net getName]]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts "ECO: [dict size $own_nets] nets of the change free for repair, [llength $held_nets] held"

# Repair limits, setup in the functional scenes and hold in both modes' scenes, with the
# margins of the flow's post-route stage
global_route -start_incremental
repair_limits
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only

# Legalize the new and resized cells of the change alone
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

# list what repair changed
set added {}
set added_names {}
set resized {}
set moved {}
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $cells $name]} {
    lappend added "$name $master"
    dict set added_names $name 1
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
puts [format "ECO: repair added %d cells, resized %d, moved %d, removed %d; %d nets to route again" \
  [llength $added] [llength $resized] [llength $moved] [llength $removed] [dict size $touched]]
set channel [open $reports/7_eco_repair.txt w]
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

# Route the touched nets again, or keep the routing when repair changed nothing
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
if {[dict size $touched] > 0} {
  detailed_route -output_drc $reports/7_eco_repair_drc.rpt -verbose 1
  puts "ECO: repaired nets routed again"
}

# release the holds, which only served the repair
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# Put back the release's fill wherever no new cell stands, then fill the gaps that are left
set taken {}
foreach inst [$block getInsts] {
  if {[string match eco_clear_* [$inst getName]] || [dict exists $added_names [$inst getName]]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set restored 0
set dropped 0
set channel [open $results/7_eco_fill.txt r]
while {[gets $channel line] >= 0} {
  lassign $line name master_name x y orient
  set master [[ord::get_db] findMaster $master_name]
  set right [expr {$x + [$master getWidth]}]
  set free 1
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      lassign $span left_edge right_edge
      if {$x < $right_edge && $right > $left_edge} {
        set free 0
        break
      }
    }
  }
  if {$free} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setSourceType DIST
    incr restored
  } else {
    incr dropped
  }
}
close $channel
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose
set new_fill 0
foreach inst [$block getInsts] {
  if {[string match ECO_FILLER_* [$inst getName]]} {
    incr new_fill
  }
}
puts "ECO: fill put back in $restored places, $dropped under new cells, $new_fill new fill cells in the gaps"

write_db $results/7_final.odb
write_def $results/7_final.def
write_verilog $results/7_final.v
puts "ECO: wrote 7_final.odb, 7_final.def and 7_final.v"
