# Spare cell check

set failures 0
set checks 0
set um_per_dbu 0.001

proc report {name passed detail} {
  global failures checks
  incr checks
  if {$passed} {
    puts [format "%-34s PASS  %s" $name $detail]
  } else {
    puts [format "%-34s FAIL  %s" $name $detail]
    incr failures
  }
}

proc figure {name detail} {
  puts [format "%-34s       %s" $name $detail]
}

proc um {value} {
  global um_per_dbu
  return [expr {$value * $um_per_dbu}]
}

proc net_of {iterm} {
  set net [$iterm getNet]
  return [expr {$net eq "NULL" ? "" : $net}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_flop {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc is_tie {inst} {
  return [regexp {^TIE(HI|LO)} [[$inst getMaster] getName]]
}

proc is_physical {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

proc area_of {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc signal_iterms {inst} {
  return [lmap iterm [$inst getITerms] {expr {[$iterm getSigType] in {POWER GROUND} ? [continue] : $iterm}}]
}

# What holds an input pin: "tie" for a tie cell's output alone, else what is wrong
proc tie_state {iterm} {
  set net [net_of $iterm]
  if {$net eq ""} {
    return "floating"
  }
  if {[llength [$net getBTerms]] > 0} {
    return "on a port"
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    return "undriven"
  }
  if {![is_tie [$driver getInst]]} {
    return "driven by [pin_name $driver]"
  }
  return "tie"
}

# Pins and ports on an output's net other than the output itself
proc loads_of {iterm} {
  set net [net_of $iterm]
  if {$net eq ""} {
    return {}
  }
  set loads [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach other [$net getITerms] {
    if {$other ne $iterm} {
      lappend loads [pin_name $other]
    }
  }
  return $loads
}

# Port that a clock pin hangs on through buffers and inverters alone, with the cell that
# drives the pin, or what stops the trace
proc tree_root {iterm} {
  set first ""
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [net_of $iterm]
    if {$net eq ""} {
      return [list none $first]
    }
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $first]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list none $first]
    }
    set inst [$driver getInst]
    if {$first eq ""} {
      set first [[$inst getMaster] getName]
    }
    if {![is_repeater $inst]} {
      return [list "gate:[[$inst getMaster] getName]" $first]
    }
    set iterm [$inst findITerm A]
  }
  return [list none $first]
}

# Clock port of a flop through buffers, inverters and clock gates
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
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
    } elseif {[is_repeater $inst]} {
      set iterm [$inst findITerm A]
    } else {
      return "gate:[[$inst getMaster] getName]"
    }
  }
  return "none"
}

proc is_scan_out_gate {inst} {
  return [expr {[string match scan_out_*_gate [$inst getName]]
    && [[$inst getMaster] getName] eq $::env(SCAN_OUT_GATE)}]
}

# Input pins and output ports that a net reaches through buffers, inverters and scan output gates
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

# Port that drives a net through buffers alone
proc source_port {net} {
  for {set depth 0} {$depth < 64 && $net ne ""} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![is_repeater [$driver getInst]]} {
      return ""
    }
    set net [net_of [[$driver getInst] findITerm A]]
  }
  return ""
}

proc first_few {items} {
  return [expr {[llength $items] == 0 ? "" : " ([join [lrange $items 0 3] {, }][expr {[llength $items] > 4 ? ", ..." : ""}])"}]
}

proc plural {count noun} {
  return [expr {$count == 1 ? "1 $noun" : "$count ${noun}s"}]
}

proc group_of {inst} {
  regexp "^$::env(SPARE_PREFIX)_(\[^_\]+)_" [$inst getName] -> tag
  return $tag
}

# How a spare cell is wired into the function, or nothing while it is as placed: an input off
# its own group's tie nets (for a flop only D counts), an output that drives anything, or a
# tie that reaches beyond the spare cells
proc connections_of {inst} {
  set prefix $::env(SPARE_PREFIX)
  set tag [group_of $inst]
  set ties [list ${prefix}_${tag}_tie_high ${prefix}_${tag}_tie_low]
  set master_name [[$inst getMaster] getName]
  set found {}
  foreach iterm [signal_iterms $inst] {
    set pin [[$iterm getMTerm] getName]
    set net [net_of $iterm]
    if {[is_tie $inst]} {
      set outside [lmap load [loads_of $iterm] {expr {[string match ${prefix}_* $load] ? [continue] : $load}}]
      if {$net ne "" && [$net getName] ni $ties} {
        lappend found "$pin on [$net getName]"
      } elseif {[llength $outside] > 0} {
        lappend found "$pin drives [lindex $outside 0]"
      }
    } elseif {[$iterm isInputSignal]} {
      if {$master_name eq $::env(SPARE_FLOP) && $pin ne "D"} {
        continue
      }
      if {$net ne "" && [$net getName] ni $ties} {
        lappend found "$pin on [$net getName]"
      }
    } elseif {[$iterm isOutputSignal] && $master_name ne $::env(SPARE_FLOP)} {
      set loads [loads_of $iterm]
      if {[llength $loads] > 0} {
        lappend found "$pin drives [plural [llength $loads] pin]"
      }
    }
  }
  return $found
}

# inputs, with the list of spare cells that an ECO used when one is given
set used_file [expr {[info exists ::env(SPARE_USED)] ? $::env(SPARE_USED) : ""}]
foreach path [concat [list $::env(SPARE_DEF) $::env(SPARE_PLACEMENT) $::env(FLOORPLAN_DEF)] $used_file] {
  if {![file isfile $path]} {
    puts "Spares: FAIL, $path is missing"
    exit 2
  }
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}

# cell area at the start, from the floorplan's netlist
puts "Spares: floorplan $::env(FLOORPLAN_DEF)"
read_def $::env(FLOORPLAN_DEF)
set block [ord::get_db_block]
set um_per_dbu [expr {1.0 / [$block getDbUnitsPerMicron]}]
set start_area 0.0
foreach inst [$block getInsts] {
  if {![string match TAPCELL* [[$inst getMaster] getName]]} {
    set start_area [expr {$start_area + [area_of [$inst getMaster]]}]
  }
}
odb::dbChip_destroy [[ord::get_db] getChip]

puts "Spares: layout $::env(SPARE_DEF)"
read_def $::env(SPARE_DEF)
set block [ord::get_db_block]
set um_per_dbu [expr {1.0 / [$block getDbUnitsPerMicron]}]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# plan from the settings: every group holds the gates and two ties, the APB bridge's group
# the apb_clk flops and every other group one core_clk flop
set prefix $::env(SPARE_PREFIX)
set flop_master $::env(SPARE_FLOP)
set group_plan [dict create $::env(SPARE_TIE_HIGH) 1 $::env(SPARE_TIE_LOW) 1]
foreach {master count} $::env(SPARE_GATES) {
  dict incr group_plan $master $count
}
lassign $::env(SPARE_GRID) columns rows
set planned_groups [expr {$columns * $rows + 1}]
foreach {unit parts pattern} $::env(SPARE_CONTROL) {
  incr planned_groups $parts
}
set planned_domains [dict create core_clk [expr {$planned_groups - 1}] apb_clk $::env(SPARE_APB_FLOPS)]
set plan {}
dict for {master count} $group_plan {
  dict set plan $master [expr {$count * $planned_groups}]
}
dict set plan $flop_master [expr {$planned_groups - 1 + $::env(SPARE_APB_FLOPS)}]

# spare cells by group, and the function's cells
set spares {}
set groups {}
set unnamed {}
set function {}
set function_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[string match ${prefix}_* $name]} {
    if {[regexp "^${prefix}_(\[^_\]+)_.+_\[0-9\]+\$" $name -> tag]} {
      dict lappend groups $tag $inst
      lappend spares $inst
    } else {
      lappend unnamed $name
    }
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_of $master]}]
  } elseif {![is_physical $master]} {
    lappend function $inst
    set function_area [expr {$function_area + [area_of $master]}]
  }
}
set spare_area 0.0
set found {}
foreach inst $spares {
  set spare_area [expr {$spare_area + [area_of [$inst getMaster]]}]
  dict incr found [[$inst getMaster] getName]
}
puts "Spares: [llength $spares] spare cells in [dict size $groups] groups, [llength $function] cells of the function"

# groups and their boxes
set boxes {}
puts [format "  %-14s %6s %6s %9s %9s" group cells flops x_um y_um]
foreach tag [lsort -dictionary [dict keys $groups]] {
  set x_low 1e18
  set y_low 1e18
  set x_high -1e18
  set y_high -1e18
  set flops 0
  foreach inst [dict get $groups $tag] {
    set box [$inst getBBox]
    set x_low [expr {min($x_low, [um [$box xMin]])}]
    set y_low [expr {min($y_low, [um [$box yMin]])}]
    set x_high [expr {max($x_high, [um [$box xMax]])}]
    set y_high [expr {max($y_high, [um [$box yMax]])}]
    if {[[$inst getMaster] getName] eq $flop_master} {
      incr flops
    }
  }
  dict set boxes $tag [list $x_low $y_low $x_high $y_high]
  puts [format "  %-14s %6d %6d %9.2f %9.2f" $tag [llength [dict get $groups $tag]] $flops \
    [expr {($x_low + $x_high) / 2}] [expr {($y_low + $y_high) / 2}]]
}

# groups against the plan
set incomplete {}
dict for {tag members} $groups {
  set counts {}
  foreach inst $members {
    dict incr counts [[$inst getMaster] getName]
  }
  set flops [expr {[dict exists $counts $flop_master] ? [dict get $counts $flop_master] : 0}]
  dict unset counts $flop_master
  if {[lsort -stride 2 $counts] ne [lsort -stride 2 $group_plan] || $flops < 1} {
    lappend incomplete $tag
  }
}
report "spare.groups" [expr {[dict size $groups] == $planned_groups && [llength $incomplete] == 0 && [llength $unnamed] == 0}] \
  "[dict size $groups] groups of $planned_groups planned, [llength $incomplete] without the planned mix[first_few $incomplete],\
 [llength $unnamed] cells outside the naming pattern[first_few $unnamed]"

# count of each cell type against the plan
foreach master [lsort [lsort -unique [concat [dict keys $plan] [dict keys $found]]]] {
  set want [expr {[dict exists $plan $master] ? [dict get $plan $master] : 0}]
  set have [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
  report "spare.count.$master" [expr {$want == $have}] "$have of $want planned"
}

# threshold flavour
set flavours {}
set slvt {}
foreach inst $spares {
  set master_name [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(L|R)$} $master_name -> flavour]} {
    dict incr flavours [expr {$flavour eq "L" ? "LVT" : "RVT"}]
  } else {
    lappend slvt [$inst getName]
  }
}
report "spare.flavour" [expr {[llength $slvt] == 0 && [llength $spares] > 0}] \
  "[join [lmap {name count} $flavours {list $count $name}] {, }], [llength $slvt] of another flavour[first_few $slvt]"

# place, cell and fixed status against the placement's own record
set record {}
set channel [open $::env(SPARE_PLACEMENT)]
gets $channel
while {[gets $channel line] >= 0} {
  if {[llength $line] == 5} {
    dict set record [lindex $line 0] [lrange $line 1 end]
  }
}
close $channel
set missing {}
set moved {}
set resized {}
set loose {}
dict for {name entry} $record {
  lassign $entry master_name x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend missing $name
    continue
  }
  if {[[$inst getMaster] getName] ne $master_name} {
    lappend resized $name
  }
  if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
    lappend moved $name
  }
  if {[$inst getPlacementStatus] ne "FIRM"} {
    lappend loose $name
  }
}
set unplanned [lmap inst $spares {expr {[dict exists $record [$inst getName]] ? [continue] : [$inst getName]}}]
report "spare.placement" [expr {[dict size $record] > 0 && [llength $missing] + [llength $moved] + [llength $resized] +
  [llength $loose] + [llength $unplanned] == 0}] \
  "[expr {[dict size $record] - [llength $missing]}] of [dict size $record] placed cells left,\
 [llength $missing] missing[first_few $missing], [llength $moved] moved[first_few $moved],\
 [llength $resized] resized[first_few $resized], [llength $loose] not fixed[first_few $loose],\
 [llength $unplanned] not placed by the flow[first_few $unplanned]"

# area against the function's cells
lassign $::env(SPARE_AREA_PCT) low_pct high_pct
set share [expr {$function_area > 0 ? 100.0 * $spare_area / $function_area : 0.0}]
report "spare.area" [expr {$share >= $low_pct && $share <= $high_pct}] \
  [format "%d cells, %.1f um2, %.2f%% of the function's %.1f um2 of cells, planned %s%% to %s%%" \
    [llength $spares] $spare_area $share $function_area $low_pct $high_pct]
figure "utilization.start" [format "%.1f%% without spares, %.1f%% with them" \
  [expr {100.0 * $start_area / $core_area}] [expr {100.0 * ($start_area + $spare_area) / $core_area}]]
figure "utilization.final" [format "%.1f%% without spares, %.1f%% with them (cells and macros, no taps, fill or decap)" \
  [expr {100.0 * ($function_area + $macro_area) / $core_area}] \
  [expr {100.0 * ($function_area + $macro_area + $spare_area) / $core_area}]]

# Largest distance from a function cell's centre to the nearest point of a group's box
set box_list [dict values $boxes]
set worst 0.0
set worst_cell ""
foreach inst $function {
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  set nearest 1e18
  foreach group_box $box_list {
    lassign $group_box x_low y_low x_high y_high
    set dx [expr {$x < $x_low ? $x_low - $x : ($x > $x_high ? $x - $x_high : 0.0)}]
    set dy [expr {$y < $y_low ? $y_low - $y : ($y > $y_high ? $y - $y_high : 0.0)}]
    set distance [expr {hypot($dx, $dy)}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell [format "%s at (%.1f, %.1f) um" [$inst getName] $x $y]
  }
}
report "spare.distance" [expr {[llength $box_list] > 0 && $worst <= $::env(SPARE_MAX_DISTANCE)}] \
  [format "largest %.1f um, at most %s um, from %s" $worst $::env(SPARE_MAX_DISTANCE) $worst_cell]

# Cells that an ECO used, from its list and from the wiring. Listed cells and cells found
# connected are left out of the rules for unused cells below, so that a cell connected
# without being listed fails its own item alone.
set apart {}
set listed {}
if {$used_file ne ""} {
  puts "Spares: used list $used_file"
  set list_faults {}
  set channel [open $used_file]
  if {[string trim [gets $channel]] ne "instance master group distance_um"} {
    close $channel
    puts "Spares: FAIL, $used_file lacks the header 'instance master group distance_um'"
    exit 2
  }
  set line_number 1
  while {[gets $channel line] >= 0} {
    incr line_number
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> name master_name tag distance]
        || ![string is double -strict $distance]} {
      lappend list_faults "line $line_number unreadable"
    } elseif {[dict exists $listed $name]} {
      lappend list_faults "$name listed twice"
    } else {
      dict set listed $name [list $master_name $tag $distance]
    }
  }
  close $channel

  # listed cells against the layout
  set spare_names {}
  foreach inst $spares {
    dict set spare_names [$inst getName] $inst
  }
  dict for {name entry} $listed {
    lassign $entry master_name tag
    if {![dict exists $spare_names $name]} {
      lappend list_faults "$name is no spare cell"
      continue
    }
    set inst [dict get $spare_names $name]
    if {[[$inst getMaster] getName] ne $master_name} {
      lappend list_faults "$name is [[$inst getMaster] getName], listed as $master_name"
    }
    if {[group_of $inst] ne $tag} {
      lappend list_faults "$name is in group [group_of $inst], listed in $tag"
    }
    dict set apart $name 1
  }

  # every spare cell's wiring
  set connected {}
  foreach inst $spares {
    set found [connections_of $inst]
    if {[llength $found] > 0} {
      dict set connected [$inst getName] $found
      dict set apart [$inst getName] 1
    }
  }

  # used cells and how they are wired
  puts "Spares: [dict size $listed] spare cells used by the ECO"
  puts [format "  %-28s %-22s %-12s %11s  %s" instance master group distance_um wiring]
  set unwired {}
  set wired 0
  dict for {name entry} $listed {
    lassign $entry master_name tag distance
    set wiring {}
    if {[dict exists $spare_names $name]} {
      set faults [llength $unwired]
      set inst [dict get $spare_names $name]
      foreach iterm [signal_iterms $inst] {
        set pin [[$iterm getMTerm] getName]
        if {[is_flop $inst] && $pin ni {D QN}} {
          continue
        }
        if {[$iterm isInputSignal]} {
          set state [tie_state $iterm]
          set net [net_of $iterm]
          lappend wiring [expr {$state eq "tie" ? "$pin tied" : ($net eq "" ? "$pin floating"
            : "$pin on [$net getName]")}]
          if {$state in {floating undriven}} {
            lappend unwired "$name/$pin $state"
          }
        } elseif {[$iterm isOutputSignal]} {
          lappend wiring "$pin drives [plural [llength [loads_of $iterm]] pin]"
        }
      }
      if {![dict exists $connected $name]} {
        lappend unwired "$name not connected"
      }
      incr wired [expr {[llength $unwired] == $faults}]
    }
    puts [format "  %-28s %-22s %-12s %11s  %s" $name $master_name $tag $distance [join $wiring {, }]]
  }
  set unlisted [lmap {name found} $connected {
    expr {[dict exists $listed $name] ? [continue] : "$name [join $found {, }]"}
  }]
  report "spare.used.list" [expr {[dict size $listed] > 0 && [llength $list_faults] == 0}] \
    "[plural [dict size $listed] cell] listed, [plural [llength $list_faults] fault] in the list[first_few $list_faults]"
  report "spare.used.connected" [expr {[dict size $listed] > 0 && $wired == [dict size $listed]}] \
    "$wired of [dict size $listed] listed cells connected with every input driven[first_few $unwired]"
  report "spare.used.unlisted" [expr {[llength $unlisted] == 0}] \
    "[plural [dict size $connected] {spare cell}] connected, [llength $unlisted] of them not listed[first_few $unlisted]"
  puts "Spares: [dict size $apart] cells listed or connected are left out of the rules for unused cells"
}

# gates: every input tied, every output unloaded; ties feed spare inputs alone
set gate_inputs 0
set untied {}
set gate_outputs 0
set loaded {}
set tie_loads 0
set foreign {}
foreach inst $spares {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq $flop_master || [dict exists $apart [$inst getName]]} {
    continue
  }
  if {[is_tie $inst]} {
    foreach iterm [signal_iterms $inst] {
      foreach load [loads_of $iterm] {
        incr tie_loads
        if {![string match ${prefix}_* $load]} {
          lappend foreign $load
        }
      }
    }
    continue
  }
  foreach iterm [signal_iterms $inst] {
    if {[$iterm isInputSignal]} {
      incr gate_inputs
      set state [tie_state $iterm]
      if {$state ne "tie"} {
        lappend untied "[pin_name $iterm] $state"
      }
    } elseif {[$iterm isOutputSignal]} {
      incr gate_outputs
      set loads [loads_of $iterm]
      if {[llength $loads] > 0} {
        lappend loaded "[pin_name $iterm] drives [lindex $loads 0]"
      }
    }
  }
}
report "spare.inputs" [expr {$gate_inputs > 0 && [llength $untied] == 0}] \
  "[expr {$gate_inputs - [llength $untied]}] of $gate_inputs gate inputs on a tie cell[first_few $untied]"
report "spare.outputs" [expr {$gate_outputs > 0 && [llength $loaded] == 0}] \
  "[expr {$gate_outputs - [llength $loaded]}] of $gate_outputs gate outputs unloaded[first_few $loaded]"
report "spare.ties" [expr {$tie_loads > 0 && [llength $foreign] == 0}] \
  "$tie_loads pins on the spare ties, [llength $foreign] of them outside the spare cells[first_few $foreign]"

# flops: data tied, clock on the built tree of their domain
set flops [lmap inst $spares {expr {[[$inst getMaster] getName] eq $flop_master ? $inst : [continue]}}]
set port_sinks {}
foreach inst [$block getInsts] {
  if {[is_flop $inst] && ![string match ${prefix}_* [$inst getName]]} {
    set clock_net [net_of [$inst findITerm CLK]]
    if {$clock_net ne "" && [llength [$clock_net getBTerms]] > 0} {
      dict set port_sinks [[lindex [$clock_net getBTerms] 0] getName] 1
    }
  }
}
set data_faults {}
set clock_faults {}
set domains {}
set group_domains {}
foreach inst $flops {
  set name [$inst getName]
  set state [tie_state [$inst findITerm D]]
  if {$state ne "tie" && ![dict exists $apart $name]} {
    lappend data_faults "$name/D $state"
  }
  lassign [tree_root [$inst findITerm CLK]] root driver
  dict set domains $name $root
  regexp "^${prefix}_(\[^_\]+)_" $name -> tag
  dict lappend group_domains $tag $root
  if {$root ni {core_clk apb_clk}} {
    lappend clock_faults "$name/CLK reaches $root"
  } elseif {$driver eq "" && ![dict exists $port_sinks $root]} {
    lappend clock_faults "$name/CLK on the $root port, off the tree"
  }
}
set mixed [lmap {tag roots} $group_domains {expr {[llength [lsort -unique $roots]] > 1 ? $tag : [continue]}}]
set counted {}
dict for {name root} $domains {
  dict incr counted $root
}
set domain_detail [join [lmap {root count} $counted {list $count on $root}] {, }]
set unused_flops [lmap inst $flops {expr {[dict exists $apart [$inst getName]] ? [continue] : $inst}}]
report "spare.flop.data" [expr {[llength $unused_flops] > 0 && [llength $data_faults] == 0}] \
  "[expr {[llength $unused_flops] - [llength $data_faults]}] of [llength $unused_flops] flops with D on a tie\
 cell[first_few $data_faults]"
set as_planned [expr {[lsort -stride 2 $counted] eq [lsort -stride 2 $planned_domains]}]
report "spare.flop.clock" [expr {[llength $flops] > 0 && [llength $clock_faults] == 0 && [llength $mixed] == 0 && $as_planned}] \
  "$domain_detail, planned [join [lmap {root count} $planned_domains {list $count on $root}] {, }];\
 [llength $clock_faults] off the tree[first_few $clock_faults], [llength $mixed] groups on two clocks[first_few $mixed]"

# Trace every chain from its scan input, through buffers, hold buffers and the gate at its end
set chain_of {}
set chain_domains {}
set chain_ends {}
for {set index 0} {$index < $::env(SCAN_CHAINS)} {incr index} {
  set net [net_of [$block findBTerm "scan_in\[$index\]"]]
  set roots {}
  while {$net ne ""} {
    set next ""
    foreach load [reached_loads $net] {
      if {[string match "*dbBTerm*" $load]} {
        continue
      }
      if {[[$load getMTerm] getName] eq "SI" && [is_flop [$load getInst]]} {
        set next [$load getInst]
      }
    }
    if {$next eq "" || [dict exists $chain_of [$next getName]]} {
      break
    }
    dict set chain_of [$next getName] $index
    lappend roots [clock_root [$next findITerm CLK]]
    set net [net_of [$next findITerm QN]]
  }
  dict set chain_domains $index [lsort -unique $roots]
}

# spare flops: on one chain of their own clock, SE on scan_en, QN on the chain alone
set chain_faults {}
set faulty {}
set chains_used {}
foreach inst $flops {
  set name [$inst getName]
  if {![dict exists $chain_of $name]} {
    lappend chain_faults "$name on no chain"
    dict set faulty $name 1
    continue
  }
  set index [dict get $chain_of $name]
  dict lappend chains_used [dict get $domains $name] $index
  if {[dict get $chain_domains $index] ne [list [dict get $domains $name]]} {
    lappend chain_faults "$name on chain $index of [dict get $chain_domains $index]"
    dict set faulty $name 1
  }
  if {[source_port [net_of [$inst findITerm SE]]] ne "scan_en"} {
    lappend chain_faults "$name/SE off scan_en"
    dict set faulty $name 1
  }
  set output_net [net_of [$inst findITerm QN]]
  set loads [expr {$output_net eq "" ? {} : [reached_loads $output_net]}]
  set chained_loads [lmap load $loads {
    expr {(![string match "*dbBTerm*" $load] && [[$load getMTerm] getName] eq "SI")
      || ([string match "*dbBTerm*" $load] && [$load getName] eq "scan_out\[$index\]") ? $load : [continue]}
  }]
  if {[llength $chained_loads] != 1 || ([llength $loads] != 1 && ![dict exists $listed $name])} {
    lappend chain_faults "$name/QN reaches [llength $loads] loads, [llength $chained_loads] of them on its chain"
    dict set faulty $name 1
  }
}
set chain_detail [join [lmap {root indices} $chains_used {
  set indices [lsort -integer -unique $indices]
  expr {[llength $indices] > 1 ? "$root chains [lindex $indices 0] to [lindex $indices end]" : "$root chain $indices"}
}] {, }]
report "spare.flop.chain" [expr {[llength $flops] > 0 && [llength $chain_faults] == 0}] \
  "[expr {[llength $flops] - [dict size $faulty]}] of [llength $flops] flops on a chain of their clock alone\
 ($chain_detail)[first_few $chain_faults]"

# Spare cells left for later fixes, by cell type and by group
if {$used_file ne ""} {
  set left {}
  set placed {}
  foreach inst $spares {
    set master_name [[$inst getMaster] getName]
    dict incr placed $master_name
    dict incr left $master_name [expr {[dict exists $apart [$inst getName]] ? 0 : 1}]
  }
  puts "Spares: cells left by type"
  puts [format "  %-26s %6s %6s" cell left placed]
  foreach master_name [lsort [dict keys $placed]] {
    puts [format "  %-26s %6d %6d" $master_name [dict get $left $master_name] [dict get $placed $master_name]]
  }
  puts "Spares: cells left by group"
  puts [format "  %-14s %6s %6s  %s" group left placed used]
  foreach tag [lsort -dictionary [dict keys $groups]] {
    set members [dict get $groups $tag]
    set taken [lmap inst $members {
      expr {[dict exists $apart [$inst getName]] ? [string range [$inst getName] [string length ${prefix}_${tag}_] end]
        : [continue]}
    }]
    puts [format "  %-14s %6d %6d  %s" $tag [expr {[llength $members] - [llength $taken]}] [llength $members] \
      [join $taken {, }]]
  }
}

if {$failures > 0} {
  puts "Spares: FAIL, $failures of $checks checks failed"
  exit 1
}
puts "Spares: PASS, all $checks checks passed"
