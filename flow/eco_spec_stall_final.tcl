# Release 2.1's database and netlist

set_thread_count $::env(NUM_CORES)
set results $::env(ECO_RESULTS)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $results/7_final.def
set block [ord::get_db_block]

# Give the supply pins the place after the signal pins that they have in release 2.0's
# database, because the DEF lists them first and the abstract keeps the database's order
foreach name {VDD VSS} {
  set term [$block findBTerm $name]
  set net [$term getNet]
  set io [$term getIoType]
  set pins {}
  foreach pin [$term getBPins] {
    set boxes [lmap box [$pin getBoxes] {list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    lappend pins [list [$pin getPlacementStatus] $boxes]
  }
  odb::dbBTerm_destroy $term
  set term [odb::dbBTerm_create $net $name]
  $term setIoType $io
  $term setSigType [$net getSigType]
  foreach entry $pins {
    lassign $entry status boxes
    set pin [odb::dbBPin_create $term]
    foreach box $boxes {
      lassign $box layer x_low y_low x_high y_high
      odb::dbBox_create $pin $layer $x_low $y_low $x_high $y_high
    }
    $pin setPlacementStatus $status
  }
}

# Hold the spare cells and tie nets that the ECO left, as release 2.0's database does
set taken {}
set channel [open $results/reports/eco_spares.txt]
gets $channel
while {[gets $channel line] >= 0} {
  lappend taken [lindex $line 0]
}
close $channel
set held 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst getName] ni $taken} {
    $inst setDoNotTouch 1
    incr held
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_tie_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "Finish: $held unused spare cells and their tie nets held, [llength $taken] spare cells in use"

write_db $results/7_final.odb
write_verilog $results/7_final.v
puts "Finish: wrote 7_final.odb and 7_final.v"

# Give each changed net its routed length after the change beside the one before
set before [open $results/reports/7_1_lengths.txt]
set after [open $results/reports/eco_nets.txt w]
gets $before
puts $after "net kind length_before_um length_after_um added_um"
set added 0.0
while {[gets $before line] >= 0} {
  lassign $line name kind length
  set wire [[$block findNet $name] getWire]
  set now [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double([$block getDbUnitsPerMicron])}]
  puts $after [format "%s %s %.1f %.1f %.1f" $name $kind $length $now [expr {$now - $length}]]
  set added [expr {$added + $now - $length}]
}
close $before
close $after
puts [format "Finish: the change adds %.1f um of signal wire" $added]
