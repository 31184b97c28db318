# Power grid

set load_odb $::env(RESULTS_DIR)/2_1_floorplan.odb
source flow/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]

# read the bump map
set bumps {}
set bump_x {}
set channel [open $::env(BUMP_FILE)]
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line] || [string match "bump,*" $line]} {
    continue
  }
  lassign [split $line ,] name net x y pad
  lappend bumps [list $name $net $x $y $pad]
  lappend bump_x $x
}
close $channel
set bump_x [lsort -real -unique $bump_x]
puts "Power grid: bump columns at $bump_x um"

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER

# rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# lower straps
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 1.872 -pitch 4.32 -offset 0.5

# M7 straps, two pairs in each stretch between the reserved bands
set m7 [[ord::get_db_tech] findLayer M7]
set stretches {}
set free_start [[$block getDieArea] xMin]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend bands [list [$box xMin] [$box xMax]]
  }
}
set bands [lsort -integer -index 0 $bands]
foreach band $bands {
  lappend stretches [list $free_start [lindex $band 0]]
  set free_start [lindex $band 1]
}
lappend stretches [list $free_start [[$block getDieArea] xMax]]
set m7_width $::env(PDN_M7_WIDTH)
set m7_spacing 2.0
set edge_room 1.0
foreach stretch $stretches {
  set low [expr {double([lindex $stretch 0]) / $dbu + $edge_room}]
  set high [expr {double([lindex $stretch 1]) / $dbu - $edge_room}]
  set low [expr {max($low, $core_left + $edge_room)}]
  set high [expr {min($high, $core_right - $edge_room)}]
  set room [expr {$high - $low}]
  if {$room < 2 * $m7_width + $m7_spacing} {
    continue
  }
  set pairs [expr {$room >= 2 * (2 * $m7_width + $m7_spacing) + 2.0 ? 2 : 1}]
  set pitch [expr {$pairs == 2 ? $room - (2 * $m7_width + $m7_spacing) : 2 * ($m7_width + $m7_spacing)}]
  add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing \
    -pitch [format %.3f $pitch] -offset [format %.3f [expr {$low - $core_left}]] -number_of_straps [expr {2 * $pairs}]
}

# M8 and M9 straps; each net has an M9 strap under every bump column
set strap_pitch $::env(PDN_TOP_PITCH)
set strap_step [expr {$strap_pitch / 2.0}]
set top_width $::env(PDN_TOP_WIDTH)
set m9_first [expr {[lindex $bump_x 0] - $strap_step / 2.0 - $core_left}]
while {$m9_first - $strap_pitch >= 0} {
  set m9_first [expr {$m9_first - $strap_pitch}]
}
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing [expr {$strap_step - $top_width}] \
  -pitch $strap_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing [expr {$strap_step - $top_width}] \
  -pitch $strap_pitch -offset [format %.3f $m9_first]

# vias; the cut pitches keep the upper vias at the deck's spacing
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# M5 straps over the macros, joined to their M4 supply pins
define_pdn_grid -name macros -macro -cells {fakeram.* fakeregfile.*} -halo 1.08 -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
global_connect
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# Feed each net at points on its M9 straps under its bumps' pads, not at the bump's
# centre alone, because M9 is thin and a single point overstates the drop.
set m9 [[ord::get_db_tech] findLayer M9]
set feed_points {}
foreach bump $bumps {
  lassign $bump name net x y pad
  set half [expr {$pad / 2.0}]
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $m9} {
        continue
      }
      set low [expr {double([$wire xMin]) / $dbu}]
      set high [expr {double([$wire xMax]) / $dbu}]
      if {$low < $x - $half || $high > $x + $half} {
        continue
      }
      foreach offset [list [expr {-$half / 2.0}] 0.0 [expr {$half / 2.0}]] {
        dict lappend feed_points $net [format {["M9", %.3f, %.3f]} [expr {($low + $high) / 2.0}] [expr {$y + $offset}]]
      }
    }
  }
}
set channel [open $::env(FEED_POINT_FILE) w]
puts $channel "# Generated by flow/pdn.tcl from the bump map and the M9 straps; do not edit"
puts $channel "\[power\]"
foreach net {VDD VSS} {
  puts $channel "sources.$net = \[[join [dict get $feed_points $net] {, }]\]"
  puts "Power grid: [llength [dict get $feed_points $net]] feed points on $net"
}
close $channel

write_db $::env(RESULTS_DIR)/2_2_pdn.odb
write_def $::env(RESULTS_DIR)/2_2_pdn.def
