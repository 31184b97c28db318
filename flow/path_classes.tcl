# Path classes of the placed design at the slow corner
#
# Groups every timed register endpoint by its register's name without bit indices, within its unit, and
# reports each class's worst setup slack and the number of endpoints under the aim. The port paths of the
# spectrum input and the map output are reported against their budgets. Reads the placed database of the
# flow (PATH_CLASS_ODB, default 3_place.odb) with the layout's constraints and ideal clocks, as the
# placement stage times it, and writes PATH_CLASS_REPORT.

set load_odb [expr {[info exists ::env(PATH_CLASS_ODB)] ? $::env(PATH_CLASS_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
source flow/load.tcl
set aim $::env(PATH_CLASS_AIM)
set report $::env(PATH_CLASS_REPORT)

estimate_parasitics -placement

# every register with a D pin, by class: unit and the register's name without its bit indices
set classes {}
set timed 0
foreach cell [get_cells -hierarchical -filter "is_sequential == true"] {
  set name [get_full_name $cell]
  if {[string match spare* $name]} {
    continue
  }
  set pin [get_pins -quiet $name/D]
  if {$pin eq ""} {
    continue
  }
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF" || $slack > 1e20} {
    continue
  }
  incr timed
  regsub {\$_[A-Z_]+_$} $name "" base
  regsub -all {\[[0-9]+\]} $base "" base
  set parts [split $base .]
  set unit [join [lrange $parts 0 end-1] .]
  if {$unit eq ""} {
    set unit top
  }
  set key "$unit [lindex $parts end]"
  if {![dict exists $classes $key]} {
    dict set classes $key [list 0 1e9 0]
  }
  lassign [dict get $classes $key] count worst under
  incr count
  set worst [expr {min($worst, $slack)}]
  if {$slack < $aim} {
    incr under
  }
  dict set classes $key [list $count $worst $under]
}

set channel [open $report w]
puts $channel "Path classes at placement, slow corner, ideal clocks, OCV and uncertainty in"
puts $channel "database $load_odb, constraints $::env(SDC_FILE), aim $aim ps"
puts $channel [format "worst setup slack %.1f ps, total negative slack %.1f ps, %d register endpoints timed" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] $timed]
puts $channel ""
puts $channel "Register classes with an endpoint under the aim, worst first"
puts $channel [format "%-34s %-26s %7s %9s %8s" unit register endpoints worst_ps under_aim]
set rows {}
dict for {key figures} $classes {
  lassign $figures count worst under
  if {$under > 0} {
    lappend rows [concat $key $figures]
  }
}
set total_under 0
foreach row [lsort -real -index 3 $rows] {
  lassign $row unit register count worst under
  incr total_under $under
  puts $channel [format "%-34s %-26s %7d %9.1f %8d" $unit $register $count $worst $under]
}
puts $channel [format "%d classes, %d endpoints under the aim" [llength $rows] $total_under]

# units: worst slack and endpoints under the aim
puts $channel ""
puts $channel "Units"
puts $channel [format "%-34s %9s %9s %8s" unit endpoints worst_ps under_aim]
set units {}
dict for {key figures} $classes {
  lassign $key unit
  lassign $figures count worst under
  if {![dict exists $units $unit]} {
    dict set units $unit [list 0 1e9 0]
  }
  lassign [dict get $units $unit] unit_count unit_worst unit_under
  dict set units $unit [list [expr {$unit_count + $count}] [expr {min($unit_worst, $worst)}] \
    [expr {$unit_under + $under}]]
}
set rows [lmap {unit figures} $units {concat $unit $figures}]
foreach row [lsort -real -index 2 $rows] {
  lassign $row unit count worst under
  puts $channel [format "%-34s %9d %9.1f %8d" $unit $count $worst $under]
}

# port paths: the worst path from each input and to each output of the spectrum input and the map output
set period [get_property [get_clocks core_clk] period]
puts $channel ""
puts $channel [format "Port paths of core_clk at a period of %.0f ps: delay inside the block and slack" $period]
puts $channel [format "%-16s %-48s %10s %10s %9s" port endpoint budget_ps inside_ps slack_ps]
foreach {pattern direction share} {spec_valid in 0.45 spec_data* in 0.45 spec_bin* in 0.45 spec_ready out 0.45 \
                                   map_tready in 0.50 map_tvalid out 0.50 map_tdata* out 0.50 map_tlast out 0.50 \
                                   map_tuser* out 0.50} {
  if {$direction eq "in"} {
    set paths [find_timing_paths -from [get_ports $pattern] -path_delay max -group_path_count 1]
  } else {
    set paths [find_timing_paths -to [get_ports $pattern] -path_delay max -group_path_count 1]
  }
  foreach path $paths {
    set slack [get_property $path slack]
    set end [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    # the budget inside the block is the period less the outside share and the setup uncertainty
    set budget [expr {(1.0 - $share) * $period - 30}]
    set inside [expr {$budget - $slack}]
    set shown [expr {$direction eq "in" ? $end : $start}]
    puts $channel [format "%-16s %-48s %10.1f %10.1f %9.1f" $pattern [string range $shown 0 47] $budget $inside $slack]
  }
}

# cells, area and the SLVT share of the placed design, spare cells apart
set cells 0
set slvt 0
set area 0.0
set units_per_um [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match spare* [$inst getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units_per_um / $units_per_um}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts $channel ""
puts $channel [format "cells %d without taps, macros and spares, area %.1f um2, SLVT %d (%.1f%%)" $cells $area $slvt \
  [expr {100.0 * $slvt / $cells}]]
close $channel
puts "Path classes: [llength $rows] units, $total_under endpoints under $aim ps, written to $report"
