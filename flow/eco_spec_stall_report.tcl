# Timing of release 2.1 and of the paths through the change

set results $::env(ECO_RESULTS)
set reports $results/reports
set load_odb $results/7_final.odb
source flow/corners.tcl
source flow/report.tcl
set ::clock_tree_built 1
read_constraints
read_spef $results/7_final.spef
report_stage 7_final $reports
report_memory_clocks $reports/7_eco_memory_clocks.rpt

# Write the worst setup path at the slow corner and hold path at the fast corner through
# the output of each spare cell taken, and into the data pin of the event register
set channel [open $reports/eco_spares.txt]
gets $channel
set rows {}
while {[gets $channel line] >= 0} {
  lappend rows $line
}
close $channel
set channel [open $reports/7_eco_paths.rpt w]
puts $channel [format "%-30s %-22s %12s %12s" cell master setup_slow_ps hold_fast_ps]
foreach row $rows {
  lassign $row name master
  set pin [expr {[string match *SDFH* $master] ? "$name/D" : "$name/Y"}]
  set setup [get_property [find_timing_paths -through [get_pins $pin] -path_delay max -corner slow] slack]
  set hold [get_property [find_timing_paths -through [get_pins $pin] -path_delay min -corner fast] slack]
  puts $channel [format "%-30s %-22s %12.1f %12.1f" $name $master $setup $hold]
}
close $channel
foreach {name master} [concat {*}[lmap row $rows {lrange $row 0 1}]] {
  if {[string match *SDFH* $master]} {
    report_checks -path_delay max -to [get_pins $name/D] -corner slow -fields {slew cap fanout} -digits 1 \
      > $reports/7_eco_event_setup.rpt
    report_checks -path_delay max -from [get_ports spec_valid] -to [get_pins $name/D] -corner slow \
      -fields {slew cap fanout} -digits 1 > $reports/7_eco_spec_valid_setup.rpt
    report_checks -path_delay min -to [get_pins $name/D] -corner fast -fields {slew cap fanout} -digits 1 \
      > $reports/7_eco_event_hold.rpt
  }
}
report_checks -path_delay max -from [get_ports spec_valid] -corner slow -fields {slew cap fanout} -digits 1 \
  > $reports/7_eco_spec_valid_worst.rpt
puts "Timing: wrote $reports/7_eco_paths.rpt"
