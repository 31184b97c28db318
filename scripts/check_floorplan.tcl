# Floorplan and scan check

set failures 0
set um_per_dbu 0.001

proc report {name passed detail} {
  global failures
  if {$passed} {
    puts [format "%-26s PASS  %s" $name $detail]
  } else {
    puts [format "%-26s FAIL  %s" $name $detail]
    incr failures
  }
}

proc um {value} {
  global um_per_dbu
  return [expr {$value * $um_per_dbu}]
}

proc net_of {iterm} {
  set net [$iterm getNet]
  return [expr {$net eq "NULL" ? "" : $net}]
}

proc is_flop {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The gate that holds a scan output low outside shift passes the chain on
proc is_scan_out_gate {inst} {
  return [expr {[string match scan_out_*_gate [$inst getName]]
    && [[$inst getMaster] getName] eq $::env(SCAN_OUT_GATE)}]
}

# Input pins and ports that a net reaches through buffers, inverters and scan output gates
proc reached_loads {net} {
  set loads {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads $bterm
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst] || [is_scan_out_gate $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [net_of $output] ne ""} {
            lappend pending [net_of $output]
          }
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [net_of $iterm]
    if {$net eq ""} {
      return "none"
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return "none"
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set iterm [$inst findITerm CLK]
    } elseif {[is_repeater $inst]} {
      set iterm [$inst findITerm A]
    } else {
      return "gate:$master_name"
    }
  }
  return "none"
}

proc is_sync_first {inst domain} {
  if {[string match $::env(SYNC_FIRST_STAGE_PATTERN) [$inst getName]]} {
    return 1
  }
  set iterm [$inst findITerm D]
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [net_of $iterm]
    if {$net eq ""} {
      return 0
    }
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    set source [$driver getInst]
    if {[regexp {^(BUF|HB)} [[$source getMaster] getName]]} {
      set iterm [$source findITerm A]
    } elseif {[is_flop $source]} {
      return [expr {[clock_root [$source findITerm CLK]] ne $domain}]
    } else {
      return 0
    }
  }
  return 0
}

# Flop whose scan input a pin is
proc scan_input_owner {iterm} {
  set inst [$iterm getInst]
  if {[[$iterm getMTerm] getName] eq "SI" && [is_flop $inst]} {
    return $inst
  }
  return ""
}

proc read_layout {def_file} {
  if {[ord::get_db_block] ne "NULL"} {
    odb::dbChip_destroy [[ord::get_db] getChip]
  }
  read_def $def_file
  set block [ord::get_db_block]
  global um_per_dbu
  set um_per_dbu [expr {1.0 / [$block getDbUnitsPerMicron]}]
  return $block
}

proc macro_insts {block} {
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

proc area_of {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc box_area {box} {
  return [expr {[um [$box dx]] * [um [$box dy]]}]
}

proc utilization {block} {
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
      continue
    }
    set cells [expr {$cells + [area_of $master]}]
  }
  return [expr {100.0 * $cells / [box_area [$block getCoreArea]]}]
}

# read the kit
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}

# utilization of the floorplan
puts "Check: floorplan $::env(FLOORPLAN_DEF)"
set block [read_layout $::env(FLOORPLAN_DEF)]
set target $::env(CORE_UTILIZATION)
set band $::env(CORE_UTILIZATION_BAND)
set floorplan_utilization [utilization $block]
report "utilization.floorplan" [expr {abs($floorplan_utilization - $target) <= $band}] \
  [format "%.1f%% of the core, target %s +/- %s" $floorplan_utilization $target $band]

# the placed design from here on
puts "Check: placement $::env(PLACED_DEF)"
set block [read_layout $::env(PLACED_DEF)]
set die [$block getDieArea]
set core [$block getCoreArea]
set placed_utilization [utilization $block]
report "utilization.placed" [expr {$placed_utilization <= $::env(PLACED_UTILIZATION_MAX)}] \
  [format "%.1f%% of the core, at most %s" $placed_utilization $::env(PLACED_UTILIZATION_MAX)]
set aspect [expr {double([$die dx]) / [$die dy]}]
report "die.aspect" [expr {abs($aspect - $::env(DIE_ASPECT)) <= 0.01 * $::env(DIE_ASPECT)}] \
  [format "%.3f x %.3f um, width over height %.3f" [um [$die dx]] [um [$die dy]] $aspect]

# keep-outs around the macros
set macros [macro_insts $block]
set halo [expr {round($::env(MACRO_HALO) / $um_per_dbu)}]
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep_out [$macro getBBox]
    if {[$box xMax] > [$keep_out xMin] - $halo && [$box xMin] < [$keep_out xMax] + $halo &&
        [$box yMax] > [$keep_out yMin] - $halo && [$box yMin] < [$keep_out yMax] + $halo} {
      lappend intruders [$inst getName]
    }
  }
}
report "keepout.macro_halo" [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells within $::env(MACRO_HALO) um of a macro [lrange $intruders 0 2]"

# pin sides
proc pin_edge {bterm die} {
  set box [$bterm getBBox]
  if {[$box xMin] == [$die xMin]} {
    return left
  }
  if {[$box xMax] == [$die xMax]} {
    return right
  }
  if {[$box yMin] == [$die yMin]} {
    return bottom
  }
  if {[$box yMax] == [$die yMax]} {
    return top
  }
  return inside
}
set pin_groups {
  spectrum {spec_*} left
  map {map_*} right
  apb {apb_p*} bottom
  test {scan_* test_mode} bottom
  clocks_resets {core_clk core_rst_n apb_clk apb_rst_n} bottom
}
foreach {group patterns edge} $pin_groups {
  set misplaced {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        incr count
        if {[pin_edge $bterm $die] ne $edge} {
          lappend misplaced "[$bterm getName]:[pin_edge $bterm $die]"
        }
      }
    }
  }
  report "pins.$group" [expr {$count > 0 && [llength $misplaced] == 0}] \
    "[expr {$count - [llength $misplaced]}] pins on the $edge edge, [llength $misplaced] elsewhere [lrange $misplaced 0 3]"
}

# pin edges, order and sizes against the reference abstract, read line by line
set reference {}
set name ""
set channel [open $::env(PIN_REFERENCE_LEF)]
while {[gets $channel line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    SIZE {
      lassign $words - lef_width - lef_height
    }
    PIN {
      set name [lindex $words 1]
      set signal 0
      set rect {}
    }
    USE {
      set signal [expr {[lindex $words 1] eq "SIGNAL"}]
    }
    RECT {
      if {[llength $rect] == 0} {
        set rect [lrange $words 1 4]
      }
    }
    END {
      if {$name ne "" && [lindex $words 1] eq $name && $signal} {
        lassign $rect x_low y_low x_high y_high
        if {$x_low == 0} {
          set edge left
        } elseif {$x_high == $lef_width} {
          set edge right
        } elseif {$y_low == 0} {
          set edge bottom
        } else {
          set edge top
        }
        set along [expr {$edge in {left right} ? $y_low : $x_low}]
        dict lappend reference $edge [list $name $along [expr {$x_high - $x_low}] [expr {$y_high - $y_low}]]
        set name ""
      }
    }
  }
}
close $channel

set placed_edges {}
set sizes_differ {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set edge [pin_edge $bterm $die]
  set along [expr {$edge in {left right} ? [$box yMin] : [$box xMin]}]
  dict lappend placed_edges $edge [list [$bterm getName] $along [um [$box dx]] [um [$box dy]]]
}
set out_of_order {}
set pin_count 0
dict for {edge pins} $reference {
  set expected [lmap pin [lsort -real -index 1 $pins] {lindex $pin 0}]
  set found {}
  if {[dict exists $placed_edges $edge]} {
    set found [lmap pin [lsort -real -index 1 [dict get $placed_edges $edge]] {lindex $pin 0}]
  }
  incr pin_count [llength $expected]
  if {$found ne $expected} {
    lappend out_of_order $edge
  }
  foreach pin $pins {
    dict set sizes [lindex $pin 0] [lrange $pin 2 3]
  }
}
foreach {edge pins} $placed_edges {
  foreach pin $pins {
    lassign $pin name along width height
    if {![dict exists $sizes $name] || abs($width - [lindex [dict get $sizes $name] 0]) > 1e-6 ||
        abs($height - [lindex [dict get $sizes $name] 1]) > 1e-6} {
      lappend sizes_differ $name
    }
  }
}
report "pins.order" [expr {[llength $out_of_order] == 0 && [llength $sizes_differ] == 0}] \
  "$pin_count pins on [dict size $reference] edges against [file tail [file dirname $::env(PIN_REFERENCE_LEF)]],\
  [llength $out_of_order] edges out of order [lsort $out_of_order], [llength $sizes_differ] pins of another size [lrange $sizes_differ 0 2]"

# pins on their layer's tracks
set off_track {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      set grid [$block findTrackGrid [$pin_box getTechLayer]]
      if {[pin_edge $bterm $die] in {left right}} {
        set tracks [$grid getGridY]
        set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      } else {
        set tracks [$grid getGridX]
        set centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      }
      set origin [lindex $tracks 0]
      if {($centre - $origin) % ([lindex $tracks 1] - $origin) != 0} {
        lappend off_track [$bterm getName]
      }
    }
  }
}
report "pins.tracks" [expr {[llength $off_track] == 0}] \
  "[llength $off_track] signal pins off their layer's tracks [lrange $off_track 0 3]"

# no pin behind a macro: within a macro's halo along the edge, with the macro less than the
# pin clearance from the core's side
set halo [expr {round($::env(MACRO_HALO) / $um_per_dbu)}]
set clearance [expr {round($::env(MACRO_PIN_CLEARANCE) / $um_per_dbu)}]
set hidden {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pin [$bterm getBBox]
  set edge [pin_edge $bterm $die]
  foreach macro [macro_insts $block] {
    set box [$macro getBBox]
    set across_x [expr {[$pin xMax] > [$box xMin] - $halo && [$pin xMin] < [$box xMax] + $halo}]
    set across_y [expr {[$pin yMax] > [$box yMin] - $halo && [$pin yMin] < [$box yMax] + $halo}]
    set behind [switch $edge {
      left {expr {$across_y && [$box xMin] - [$core xMin] < $clearance}}
      right {expr {$across_y && [$core xMax] - [$box xMax] < $clearance}}
      bottom {expr {$across_x && [$box yMin] - [$core yMin] < $clearance}}
      top {expr {$across_x && [$core yMax] - [$box yMax] < $clearance}}
      default {expr 0}
    }]
    if {$behind} {
      lappend hidden "[$bterm getName]:[$macro getName]"
    }
  }
}
report "pins.clear_of_macros" [expr {[llength $hidden] == 0}] \
  "[llength $hidden] pins behind a macro or its $::env(MACRO_HALO) um halo [lrange $hidden 0 1]"

# macros: orientation, grid, pins facing their logic
set m4 [[ord::get_db_tech] findLayer M4]
set m4_grid [$block findTrackGrid $m4]
set m4_origin [lindex [$m4_grid getGridY] 0]
set m4_pitch [expr {[lindex [$m4_grid getGridY] 1] - $m4_origin}]
set clearance [expr {round($::env(MACRO_PIN_CLEARANCE) / $um_per_dbu)}]
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  set orient [$macro getOrient]
  set pin_box ""
  set off_track 0
  set logic_x 0.0
  set logic_count 0
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [net_of $iterm] eq ""} {
      continue
    }
    set pin [$iterm getBBox]
    if {(([$pin yMin] + [$pin yMax]) / 2 - $m4_origin) % $m4_pitch != 0} {
      incr off_track
    }
    if {$pin_box eq ""} {
      set pin_box [list [$pin xMin] [$pin xMax]]
    } else {
      set pin_box [list [expr {min([lindex $pin_box 0], [$pin xMin])}] [expr {max([lindex $pin_box 1], [$pin xMax])}]]
    }
    set common 0
    foreach other [[net_of $iterm] getITerms] {
      if {[[[$other getInst] getMaster] isBlock] && [$other getInst] ne $macro} {
        set common 1
      }
    }
    if {$common || [llength [[net_of $iterm] getITerms]] > 64} {
      continue
    }
    foreach other [[net_of $iterm] getITerms] {
      set cell [$other getInst]
      if {![[$cell getMaster] isBlock] && [$cell isPlaced]} {
        set cell_box [$cell getBBox]
        set logic_x [expr {$logic_x + ([$cell_box xMin] + [$cell_box xMax]) / 2.0}]
        incr logic_count
      }
    }
  }
  set facing [expr {[lindex $pin_box 0] == [$box xMin] ? "west" : "east"}]

  # keep the macro inside the core, clear of the others
  set overlaps {}
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $macro && [$other_box xMax] > [$box xMin] && [$other_box xMin] < [$box xMax] &&
        [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
      lappend overlaps [$other getName]
    }
  }
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] &&
    [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  report "macro.legal.$name" [expr {$inside && [llength $overlaps] == 0 && [$macro isFixed]}] \
    "[expr {$inside ? "inside" : "outside"} ] the core, [$macro getPlacementStatus], overlaps [llength $overlaps] macros"

  # keep the pins on tracks and the macro on the grid
  set on_grid [expr {[$box xMin] % 1 == 0 && [$box yMin] % 1 == 0}]
  report "macro.orient.$name" [expr {$orient in {R0 MY} && $off_track == 0 && $on_grid}] \
    "$orient, pins facing $facing, $off_track signal pins off the M4 tracks"

  # clear room in front of the pins, inside the core
  if {$facing eq "east"} {
    set strip [list [$box xMax] [expr {[$box xMax] + $clearance}]]
  } else {
    set strip [list [expr {[$box xMin] - $clearance}] [$box xMin]]
  }
  set blocked "none"
  if {[lindex $strip 0] < [$core xMin] || [lindex $strip 1] > [$core xMax]} {
    set blocked "the die edge"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $macro && [$other_box xMax] > [lindex $strip 0] && [$other_box xMin] < [lindex $strip 1] &&
        [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
      set blocked [$other getName]
    }
  }
  report "macro.pin_room.$name" [expr {$blocked eq "none"}] \
    "$::env(MACRO_PIN_CLEARANCE) um in front of the pins, blocked by $blocked"

  # the cells on the macro's own nets lie on its pin side
  if {$logic_count > 0} {
    set mean [expr {$logic_x / $logic_count}]
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set inward [expr {$facing eq "east" ? $mean > $centre : $mean < $centre}]
    report "macro.logic_side.$name" $inward \
      [format "cells on its nets centred at x %.1f um, macro centre %.1f um, pins %s" [um $mean] [um $centre] $facing]
  } else {
    report "macro.logic_side.$name" 0 "no placed cell on its nets"
  }
}

# scan chains
set flops {}
foreach inst [$block getInsts] {
  if {[is_flop $inst]} {
    dict set flops [$inst getName] [clock_root [$inst findITerm CLK]]
  }
}
set chained {}
set lengths {}
for {set index 0} {$index < $::env(SCAN_CHAINS)} {incr index} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [net_of $scan_in]
  set chain {}
  set problem ""
  set end ""
  while {$net ne "" && $problem eq ""} {
    set next ""
    foreach load [reached_loads $net] {
      if {[string match "*dbBTerm*" $load]} {
        if {[string match scan_out* [$load getName]]} {
          set end [$load getName]
        }
        continue
      }
      set owner [scan_input_owner $load]
      if {$owner ne ""} {
        set next $owner
      }
    }
    if {$end ne "" || $next eq ""} {
      break
    }
    if {[dict exists $chained [$next getName]]} {
      set problem "loops back at [$next getName]"
      break
    }
    dict set chained [$next getName] $index
    lappend chain $next
    set net [net_of [$next findITerm QN]]
  }
  set domains [lsort -unique [lmap flop $chain {dict get $flops [$flop getName]}]]
  if {$problem eq "" && $end ne "scan_out\[$index\]"} {
    set problem "ends at '$end', not scan_out\[$index\]"
  }
  if {$problem eq "" && [llength $domains] != 1} {
    set problem "mixes clocks $domains"
  }
  if {$problem eq "" && [is_sync_first [lindex $chain end] $domains]} {
    set problem "ends on the synchronizer stage [[lindex $chain end] getName]"
  }
  lappend lengths [list [lindex $domains 0] [llength $chain]]
  report "scan.chain.$index" [expr {$problem eq "" && [llength $chain] > 0}] \
    "[llength $chain] flops on $domains [expr {$problem eq "" ? "" : ", $problem"}]"
}

# every flop on a chain, and the chains of a clock equal within one flop
set missing [expr {[dict size $flops] - [dict size $chained]}]
report "scan.coverage" [expr {$missing == 0}] "[dict size $chained] of [dict size $flops] flops on a chain"
set balance_detail {}
set balanced 1
foreach domain [lsort -unique [lmap entry $lengths {lindex $entry 0}]] {
  set domain_lengths [lmap entry $lengths {expr {[lindex $entry 0] eq $domain ? [lindex $entry 1] : [continue]}}]
  set spread [expr {[tcl::mathfunc::max {*}$domain_lengths] - [tcl::mathfunc::min {*}$domain_lengths]}]
  if {$spread > 1} {
    set balanced 0
  }
  lappend balance_detail "$domain [llength $domain_lengths] chains of [tcl::mathfunc::min {*}$domain_lengths] to [tcl::mathfunc::max {*}$domain_lengths]"
}
set longest [tcl::mathfunc::max {*}[lmap entry $lengths {lindex $entry 1}]]
set ideal [expr {int(ceil(double([dict size $flops]) / $::env(SCAN_CHAINS)))}]
report "scan.balance" [expr {$balanced && $longest <= 1.1 * $ideal}] \
  "[join $balance_detail {, }]; longest $longest against $ideal for even chains"

# scan enable through a tree of buffers
set enable_net [[$block findBTerm scan_en] getNet]
set enable_loads [reached_loads $enable_net]
set enable_pins 0
set gate_pins 0
foreach load $enable_loads {
  if {![string match "*dbBTerm*" $load] && [[$load getMTerm] getName] eq "SE"} {
    if {[string match ICG* [[[$load getInst] getMaster] getName]]} {
      incr gate_pins
    } else {
      incr enable_pins
    }
  }
}
set widest 0
set pending [list $enable_net]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  set widest [expr {max($widest, [llength [$net getITerms]])}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_repeater $inst]} {
      lappend pending [net_of [$inst findITerm Y]]
    }
  }
}
set scan_flops [llength [lmap name [dict keys $flops] {expr {[string match SDF* [[[$block findInst $name] getMaster] getName]] ? 1 : [continue]}}]]
report "scan.enable_tree" [expr {$enable_pins == $scan_flops && $widest <= 33}] \
  "scan_en reaches $enable_pins of $scan_flops scan flops and $gate_pins clock gate test pins, at most [expr {$widest - 1}] loads a net"

# every clock gate opened in shift by scan_en or test_mode
set test_pins 0
foreach load [reached_loads [[$block findBTerm test_mode] getNet]] {
  if {![string match "*dbBTerm*" $load] && [[$load getMTerm] getName] eq "SE" \
        && [string match ICG* [[[$load getInst] getMaster] getName]]} {
    incr test_pins
  }
}
set gates [llength [lmap inst [$block getInsts] {expr {[string match ICG* [[$inst getMaster] getName]] ? 1 : [continue]}}]]
report "scan.clock_gates" [expr {$gate_pins + $test_pins == $gates}] \
  "[expr {$gate_pins + $test_pins}] of $gates clock gates open in shift, $gate_pins by scan_en and $test_pins by test_mode"

# routing layers: signals up to M7, M8 and M9 for the grid alone
set tech [ord::get_db_tech]
set max_layer [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set high_signals {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      if {[[$pin_box getTechLayer] getRoutingLevel] > $max_layer} {
        lappend high_signals [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  foreach shape [[$net getWire] getShapes] {
    if {[$shape isVia] == 0 && [[$shape getTechLayer] getRoutingLevel] > $max_layer} {
      lappend high_signals [$net getName]
      break
    }
  }
}
set supply_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire_box [$swire getWires] {
      if {![$wire_box isVia]} {
        dict set supply_layers [[$wire_box getTechLayer] getName] 1
      }
    }
  }
}
report "routing.layers" [expr {$::env(MAX_ROUTING_LAYER) eq "M7" && [llength $high_signals] == 0 &&
  [dict exists $supply_layers M8] && [dict exists $supply_layers M9]}] \
  "signals up to $::env(MAX_ROUTING_LAYER), [llength $high_signals] above it; supply on [lsort [dict keys $supply_layers]]"

# the M7 reservation
set m7 [$tech findLayer M7]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend bands [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
set bands [lsort -integer -index 0 $bands]
set covered 0
set full_height 1
set centres {}
foreach band $bands {
  lassign $band x_low x_high y_low y_high
  if {$y_low > [$die yMin] || $y_high < [$die yMax]} {
    set full_height 0
  }
  lappend centres [expr {($x_low + $x_high) / 2.0}]
  foreach track $m7_tracks {
    if {$track - [$m7 getWidth] / 2 >= $x_low && $track + [$m7 getWidth] / 2 <= $x_high} {
      incr covered
    }
  }
}
set steps {}
for {set index 1} {$index < [llength $centres]} {incr index} {
  lappend steps [expr {[lindex $centres $index] - [lindex $centres [expr {$index - 1}]]}]
}
set even [expr {[llength $steps] == 0 || [tcl::mathfunc::max {*}$steps] - [tcl::mathfunc::min {*}$steps] <= 2 * [$m7 getPitch]}]
set share [expr {double($covered) / [llength $m7_tracks]}]
set straps_in_bands 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire_box [$swire getWires] {
      if {[$wire_box isVia] || [$wire_box getTechLayer] ne $m7} {
        continue
      }
      foreach band $bands {
        if {[$wire_box xMax] > [lindex $band 0] && [$wire_box xMin] < [lindex $band 1]} {
          incr straps_in_bands
        }
      }
    }
  }
}
report "m7.reservation" [expr {[llength $bands] == $::env(M7_BANDS) && $full_height && $even &&
  $share >= 1.0 / 3.0 && $straps_in_bands == 0}] \
  [format "%d vertical bands cover %d of %d M7 tracks (%.1f%%), steps %s um, %d straps inside" \
    [llength $bands] $covered [llength $m7_tracks] [expr {100.0 * $share}] \
    [lsort -unique [lmap step $steps {format %.1f [um $step]}]] $straps_in_bands]

if {$failures > 0} {
  puts "Check: $failures checks failed"
  exit 1
}
puts "Check: all checks passed"
