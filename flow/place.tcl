# Placement

set load_odb $::env(RESULTS_DIR)/2_2_pdn.odb
source flow/load.tcl
source flow/scan.tcl
source flow/spares.tcl
source flow/gates.tcl
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports

# put the clock gates ahead of the ideal clock by their advance
apply_gate_advance

# scan flops in place of plain flops
scan_replace_flops
global_connect

# first placement, to find where the flops land
global_placement -timing_driven -density $::env(PLACE_DENSITY)
puts "Placement: first global placement done"

# place the spare groups, so that their flops join the chains
spares_insert $reports/spare_cells.txt

# stitch the chains by location to the fixed scan pins and place again from there
scan_stitch_chains $reports/scan_chains.txt
global_connect
global_placement -timing_driven -incremental -density $::env(PLACE_DENSITY)
puts "Placement: incremental global placement done"

# Put a buffer on every port, which sign-off asks of each port that switches. Free the
# test pins meanwhile, because the functional constraints hold them low, and the test
# pins and the scan outputs behind their gates would be passed by.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports
set_case_analysis 0 [get_ports {scan_en test_mode}]

# repair slew, load and fanout, then legalize
estimate_parasitics -placement
repair_design
detailed_placement

# repair setup to the placement aim on placed wires, ahead of the clock tree
estimate_parasitics -placement
puts [format "Timing: before setup repair, setup WNS %.1f ps, TNS %.1f ps at the slow corner" \
  [sta::worst_slack -max] [sta::total_negative_slack -max]]
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN)

# The repair may rebuild nets of the scan enable tree, which the functional constraints hold
# low, and once left one with 36 loads: split any net over the tree's limit of 32 loads, and
# split again where half of a net's loads are still over it.
set split 0
for {set round 0} {$round < 4} {incr round} {
  set added [scan_enable_split 32]
  if {$added == 0} {
    break
  }
  incr split $added
  global_connect
}
puts "Placement: $split nets of the scan enable tree split after the repair"
detailed_placement
check_placement -verbose
puts "Placement: legal"

# time the placed design at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 40 -sort_by_slack -format end > $reports/3_place_ends.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $reports/3_place_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $reports/3_place_hold.rpt
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
puts [format "Timing: setup WNS %.1f ps, TNS %.1f ps at the slow corner" $wns $tns]
report_gate_enables 3_place $reports

# sum up setup slack by unit, two levels deep
set units {}
foreach cell [get_cells -hierarchical -filter "is_sequential == true"] {
  set pin [get_pins -quiet [get_full_name $cell]/D]
  if {$pin eq ""} {
    continue
  }
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF"} {
    continue
  }
  set unit [join [lrange [lrange [split [get_full_name $cell] .] 0 end-1] 0 1] .]
  if {$unit eq ""} {
    set unit top
  }
  if {![dict exists $units $unit]} {
    dict set units $unit [list 0 1e9 0 0.0]
  }
  lassign [dict get $units $unit] count worst failing total
  incr count
  set worst [expr {min($worst, $slack)}]
  if {$slack < 0} {
    incr failing
    set total [expr {$total + $slack}]
  }
  dict set units $unit [list $count $worst $failing $total]
}
set channel [open $reports/3_place_units.rpt w]
puts $channel [format "%-36s %8s %10s %8s %10s" unit flops worst_ps failing tns_ps]
foreach entry [lsort -real -index 2 [lmap {unit figures} $units {concat $unit $figures}]] {
  lassign $entry unit count worst failing total
  puts $channel [format "%-36s %8d %10.1f %8d %10.1f" $unit $count $worst $failing $total]
}
close $channel
report_design_area
report_cell_usage > $reports/3_place_cells.rpt

# check the supplies of the new cells
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v

# Stop on untimed endpoints and unclocked registers. The scan ports and the first scan
# inputs of the chains are left out, because the functional mode gives them no budget.
check_setup -verbose -unconstrained_endpoints -no_clock > $reports/3_place_check_setup.rpt
set untimed {}
set channel [open $reports/3_place_check_setup.rpt]
while {[gets $channel line] >= 0} {
  set name [string trim $line]
  if {[string match "  *" $line] && ![string match scan_* $name] && ![string match */SI $name]} {
    lappend untimed $name
  }
}
close $channel
if {[llength $untimed] > 0} {
  error "Placement: [llength $untimed] endpoints or clock pins untimed, such as [lrange $untimed 0 4]"
}

# Estimate congestion by a trial global route; the database is already written.
global_route -verbose -congestion_report_file $reports/3_place_congestion.rpt
puts "Placement: trial global route done"
