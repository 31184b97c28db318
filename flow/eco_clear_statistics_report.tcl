# Functional ECO: timing before and after

set results $::env(ECO_RESULTS)
set reports $results/reports
set load_odb $results/7_final.odb
source flow/corners.tcl
source flow/report.tcl
set ::clock_tree_built 1
read_constraints

proc read_figures {file} {
  set figures {}
  set channel [open $file r]
  while {[gets $channel line] >= 0} {
    lassign [split $line "\t"] name value
    dict set figures $name $value
  }
  close $channel
  return $figures
}

# Time the final layout on its extracted wires and set its figures beside those of the
# release and of the edit before repair
read_spef $results/7_final.spef
report_stage 7_eco_final $reports
report_memory_clocks $reports/7_eco_memory_clocks.rpt
# Write the worst setup and hold path through each strobe and through the data pins of the gates
# at the counter bits
proc worst_slack_through {pins} {
  set row ""
  foreach {delay corner} {max slow max fast min slow min fast} {
    set path [find_timing_paths -through $pins -path_delay $delay -corner $corner]
    append row [format " %10.1f" [get_property $path slack]]
  }
  return $row
}
set channel [open $reports/7_eco_strobes.rpt w]
puts $channel [format "%-34s %10s %10s %10s %10s" through setup_slow setup_fast hold_slow hold_fast]
foreach {counter width} {drop_words 16 drop_snapshots 16 max_pivot 8} {
  set strobe [get_pins eco_clear_${counter}_buffer/Y]
  puts $channel [format "%-34s%s" "$counter strobe" [worst_slack_through $strobe]]
  set data {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend data eco_clear_${counter}_$bit/A
  }
  puts $channel [format "%-34s%s" "$counter data" [worst_slack_through [get_pins $data]]]
}
close $channel
report_checks -path_delay max -through [get_nets eco_clear_*_n_net] -corner slow -fields {slew cap fanout} \
  -digits 1 > $reports/7_eco_strobe_setup.rpt
report_checks -path_delay min -through [get_nets eco_clear_*_n_net] -corner fast -fields {slew cap fanout} \
  -digits 1 > $reports/7_eco_strobe_hold.rpt

set release [read_figures $reports/7_eco_start.txt]
set edited [read_figures $reports/7_eco_edit.txt]
set channel [open $reports/7_eco.rpt w]
puts $channel [format "%-28s %12s %12s %12s" figure release edited final]
foreach {name value} [timing_figures] {
  puts $channel [format "%-28s %12s %12s %12s" $name [format %.1f [dict get $release $name]] \
    [format %.1f [dict get $edited $name]] [format %.1f $value]]
}
close $channel
puts "ECO: wrote $reports/7_eco.rpt"
