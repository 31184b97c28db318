# Faulty placement for the floorplan check

# read the placed design
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/3_place.def
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

# move a spectrum pin to the east edge
place_pin -pin_name spec_valid -layer M4 -force_to_die_boundary \
  -location [list [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax] + [$die yMin]) / 2 / $dbu}]]
puts "Fault: spec_valid moved to the east edge"

# turn the westernmost macro, an accumulator bank, so that its pins face the die edge
set west ""
set east ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {$west eq "" || [[$inst getBBox] xMin] < [[$west getBBox] xMin]} {
      set west $inst
    }
    if {$east eq "" || [[$inst getBBox] xMax] > [[$east getBBox] xMax]} {
      set east $inst
    }
  }
}
set corner [list [[$west getBBox] xMin] [[$west getBBox] yMin]]
$west setPlacementStatus PLACED
$west setOrient R0
$west setLocation {*}$corner
$west setPlacementStatus FIRM
puts "Fault: [$west getName] turned to R0"

# move a map pin behind the easternmost macro, a lane memory
set behind [expr {double([[$east getBBox] yMin] + [[$east getBBox] yMax]) / 2 / $dbu}]
place_pin -pin_name map_tvalid -layer M4 -force_to_die_boundary \
  -location [list [expr {double([$die xMax]) / $dbu}] $behind]
puts "Fault: map_tvalid moved behind [$east getName]"

# tie one register clock gate's test pin low, so that the gate stays shut in shift
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [string match *clockgate* [$inst getName]]} {
    set test_pin [$inst findITerm SE]
    $test_pin disconnect
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] fault_tie]
    set tie_net [odb::dbNet_create $block fault_tie_net]
    [$tie findITerm L] connect $tie_net
    $test_pin connect $tie_net
    $tie setLocation {*}[$inst getLocation]
    $tie setPlacementStatus PLACED
    puts "Fault: [$inst getName] test pin tied low"
    break
  }
}

file mkdir $::env(RESULTS_DIR)/fault
write_def $::env(RESULTS_DIR)/fault/3_place.def
