# Floorplan

source flow/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# measure cells and macros
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "Floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Take the die and core from the settings, since the SoC top places the block's outline,
# and report the utilization that the netlist gives in them
lassign $::env(DIE_AREA) die_x_low die_y_low die_width die_height
lassign $::env(CORE_AREA) core_x_low core_y_low core_x_high core_y_high
set margin $core_x_low
set core_width [expr {$core_x_high - $core_x_low}]
set core_height [expr {$core_y_high - $core_y_low}]
initialize_floorplan -site $::env(PLACE_SITE) -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "Floorplan: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height $utilization]
if {abs($utilization - $::env(CORE_UTILIZATION)) > $::env(CORE_UTILIZATION_BAND)} {
  error "Floorplan: utilization outside $::env(CORE_UTILIZATION) +- $::env(CORE_UTILIZATION_BAND)%"
}

# Find each macro's role by its instance path, in name order. The paths are the RTL's, so
# they hold for every lane count, and a macro with no role or two stops the floorplan.
set roles {
  accumulator_banks *u_accumulator.g_bank*
  matrix_banks *u_eigensolver.g_bank*
  lane_memories *g_lane*u_memory*
}
foreach {role pattern} $roles {
  set $role {}
}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
  set found {}
  foreach {role pattern} $roles {
    if {[string match $pattern [$inst getName]]} {
      lappend found $role
    }
  }
  if {[llength $found] != 1} {
    error "Floorplan: macro [$inst getName] has [llength $found] roles"
  }
  lappend [lindex $found 0] $inst
}
foreach {role pattern} $roles {
  if {[llength [set $role]] == 0} {
    error "Floorplan: no macro matches $pattern"
  }
}

# Place macros with their lower edge on a multiple of 0.048 um, so that their M4 pins sit on
# M4 tracks, and their left edge on a multiple of 0.432 um (sites and M5 tracks).
# Only R0 and MY keep the pins on tracks; MX and R180 put them half a track off.
set x_grid 0.432
set y_grid 0.048
set core_left $margin
set core_right [expr {$margin + $core_width}]
set core_bottom $margin
set core_top [expr {$margin + $core_height}]

proc place_bank {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

proc master_size {insts dbu} {
  set master [[lindex $insts 0] getMaster]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# accumulator banks in the west, in facing pairs around two channels
lassign [master_size $accumulator_banks $dbu] bank_width bank_height
set bank_y [snap_down [expr {$core_top - $bank_height}] $y_grid]
set x [snap_up $core_left $x_grid]
set orientations {MY R0 MY R0}
foreach inst $accumulator_banks orient $orientations {
  place_bank $inst $x $bank_y $orient
  if {$orient eq "MY"} {
    set x [snap_up [expr {$x + $bank_width + $::env(ACC_CHANNEL)}] $x_grid]
  } else {
    set x [snap_up [expr {$x + $bank_width}] $x_grid]
  }
}
set accumulator_east $x

# matrix banks in two columns at the north edge, pins facing the rotation lane between them
lassign [master_size $matrix_banks $dbu] matrix_width matrix_height
set west_column_x $accumulator_east
set east_column_x [snap_up [expr {$west_column_x + $matrix_width + $::env(EIG_CHANNEL)}] $x_grid]
# Leave one M4 pitch pair between stacked banks, because the lowest pin of the upper bank lies
# 48 nm above the lower bank's M4 obstruction, where M4 needs 72 nm beside wide metal.
set stack_gap 0.192
set index 0
foreach inst $matrix_banks {
  set row [expr {$index / 2}]
  set y [snap_down [expr {$core_top - ($row + 1) * $matrix_height - $row * $stack_gap}] $y_grid]
  if {$index % 2 == 0} {
    place_bank $inst $west_column_x $y MY
  } else {
    place_bank $inst $east_column_x $y R0
  }
  incr index
}

# Put the lane memories against the east edge, pins facing the lanes, in two stacks: the
# first half of the lanes centred in the upper half of the edge and the rest in the lower
# half, so that the map pins stand in the window between the stacks. Away from the corners
# the memories lie between VDD and VSS bumps, which keeps their supply drop near that of
# the rest of the die.
lassign [master_size $lane_memories $dbu] lane_width lane_height
set lane_x [snap_down [expr {$core_right - $lane_width}] $x_grid]
set lane_count [llength $lane_memories]
set stack_size [expr {($lane_count + 1) / 2}]
for {set stack 0} {$stack < 2} {incr stack} {
  set members [lrange $lane_memories [expr {$stack * $stack_size}] [expr {($stack + 1) * $stack_size - 1}]]
  set count [llength $members]
  set centre [expr {$core_top - ($stack + 0.5) * $core_height / 2}]
  set stack_height [expr {$count * $lane_height + ($count - 1) * $stack_gap}]
  set y [snap_down [expr {$centre - $stack_height / 2.0}] $y_grid]
  foreach inst [lreverse $members] {
    place_bank $inst $lane_x $y R0
    set y [snap_up [expr {$y + $lane_height + $stack_gap}] $y_grid]
  }
}

# taps, with rows cut around the macros and their halos
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO)

source flow/pins.tcl

# Stop on a pin behind a macro: one whose halo covers the pin's place along the edge, with
# less than the pin clearance between the macro and the core's side.
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set clearance [expr {round($::env(MACRO_PIN_CLEARANCE) * $dbu)}]
set core [$block getCoreArea]
set die_box [$block getDieArea]
set hidden {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pin [$bterm getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    set across_x [expr {[$pin xMax] > [$box xMin] - $halo && [$pin xMin] < [$box xMax] + $halo}]
    set across_y [expr {[$pin yMax] > [$box yMin] - $halo && [$pin yMin] < [$box yMax] + $halo}]
    set near_west [expr {[$pin xMin] == [$die_box xMin] && [$box xMin] - [$core xMin] < $clearance}]
    set near_east [expr {[$pin xMax] == [$die_box xMax] && [$core xMax] - [$box xMax] < $clearance}]
    set near_south [expr {[$pin yMin] == [$die_box yMin] && [$box yMin] - [$core yMin] < $clearance}]
    set near_north [expr {[$pin yMax] == [$die_box yMax] && [$core yMax] - [$box yMax] < $clearance}]
    if {($across_y && ($near_west || $near_east)) || ($across_x && ($near_south || $near_north))} {
      lappend hidden "[$bterm getName] behind [$inst getName]"
    }
  }
}
if {[llength $hidden] > 0} {
  error "Floorplan: [llength $hidden] pins behind a macro, such as [lrange $hidden 0 2]"
}

# Reserve a third of the M7 tracks for the top's buses as evenly spaced vertical bands.
# Each band covers whole tracks, wire edge to wire edge, so the next track stays usable.
set m7 [[ord::get_db_tech] findLayer M7]
set m7_grid [$block findTrackGrid $m7]
set m7_tracks [$m7_grid getGridX]
set track_count [llength $m7_tracks]
set band_count $::env(M7_BANDS)
set band_tracks [expr {int(ceil($track_count * $::env(M7_RESERVED_SHARE) / $band_count))}]
set half_wire [expr {[$m7 getWidth] / 2}]
for {set band 0} {$band < $band_count} {incr band} {
  set centre [expr {int(($band + 0.5) * $track_count / $band_count)}]
  set first [expr {$centre - $band_tracks / 2}]
  set last [expr {$first + $band_tracks - 1}]
  set x_low [expr {[lindex $m7_tracks $first] - $half_wire}]
  set x_high [expr {[lindex $m7_tracks $last] + $half_wire}]
  odb::dbObstruction_create $block $m7 $x_low [$die_box yMin] $x_high [$die_box yMax]
}
puts [format "Floorplan: %d of %d M7 tracks reserved in %d bands" \
  [expr {$band_tracks * $band_count}] $track_count $band_count]

write_db $::env(RESULTS_DIR)/2_1_floorplan.odb
write_def $::env(RESULTS_DIR)/2_1_floorplan.def
