# Routing

set load_odb $::env(RESULTS_DIR)/4_cts.odb
source flow/corners.tcl
source flow/report.tcl
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set reports $::env(RESULTS_DIR)/reports

# Keep M5 off the pin column of a macro whose M4 obstruction leaves its pins uncovered.
# The lane memories' pins stand 0.144 um apart in one column, and with M5 free above them
# the router dropped a via onto each pin, which left hundreds of spacing faults there.
# Blocked above, the pins are reached along M4 from outside, as those of the other macros.
set m4 [[ord::get_db_tech] findLayer M4]
set m5 [[ord::get_db_tech] findLayer M5]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set pin_edge 0
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $m4 && [$box xMin] == 0} {
          set pin_edge [expr {max($pin_edge, [$box xMax])}]
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne $m4 || [$box xMin] <= $pin_edge} {
      continue
    }
    lassign [$inst getLocation] x y
    if {[$inst getOrient] eq "MY"} {
      set low [expr {$x + [$master getWidth] - [$box xMin]}]
      set high [expr {$x + [$master getWidth]}]
    } else {
      set low $x
      set high [expr {$x + [$box xMin]}]
    }
    odb::dbObstruction_create $block $m5 $low [expr {$y + [$box yMin]}] $high [expr {$y + [$box yMax]}]
    puts "Routing: M5 kept off the pins of [$inst getName]"
  }
}

# route globally with the platform's reserve for detailed routing
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -congestion_report_file $reports/5_global_route_congestion.rpt -verbose
puts "Routing: global route done"
estimate_parasitics -global_routing
report_stage 5_global_route_before_repair $reports

# repair on the global routes, hold keeping the setup margin, then route the changed nets again
global_route -start_incremental
repair_limits
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_global_route_congestion.rpt
check_placement -verbose
puts "Routing: repaired on global routes"
estimate_parasitics -global_routing
report_stage 5_global_route $reports

# Put decoupling cells where the static drop is highest, ahead of detailed routing, so that
# the router sees their first-metal shapes. Their capacitance is estimated from the gate
# width of their transistors at 1 fF per um, since the libraries give none.
set vdd_sources $::env(RESULTS_DIR)/vdd_sources.txt
set channel [open $vdd_sources w]
set bumps [open $::env(BUMP_FILE)]
while {[gets $bumps line] >= 0} {
  lassign [split $line ,] name net x y pad
  if {$net eq "VDD"} {
    puts $channel "$x, $y, $pad, $::env(SUPPLY_VOLTAGE)"
  }
}
close $bumps
close $channel
set_pdnsim_net_voltage -net VDD -voltage $::env(SUPPLY_VOLTAGE) -corner slow
analyze_power_grid -net VDD -corner slow -vsrc $vdd_sources
insert_decap -target_cap $::env(DECAP_TARGET) -cells $::env(DECAP_CELLS) -net VDD
global_connect
check_placement -verbose
puts "Routing: decoupling cells placed"

# route in detail
detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1
puts "Routing: detailed route done"

write_db $::env(RESULTS_DIR)/5_route.odb
write_def $::env(RESULTS_DIR)/5_route.def
