# Spare cells

proc spare_short_name {master_name} {
  return [lindex [split $master_name _] 0]
}

proc spare_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc spare_median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Split points {x y} into parts of equal count by halving the longer side
proc spare_split {points parts} {
  if {$parts <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set first [expr {$parts / 2}]
  set cut [expr {[llength $sorted] * $first / $parts}]
  return [concat [spare_split [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [spare_split [lrange $sorted $cut end] [expr {$parts - $first}]]]
}

# Add a box to the occupied stretches of the rows that it covers
proc spare_block {x_low y_low x_high y_high} {
  global spare_rows spare_blocked spare_row_height spare_row_origin
  set first [expr {$spare_row_origin + (($y_low - $spare_row_origin) / $spare_row_height) * $spare_row_height}]
  for {set y $first} {$y < $y_high} {incr y $spare_row_height} {
    if {[dict exists $spare_rows $y] && $y + $spare_row_height > $y_low} {
      dict lappend spare_blocked $y [list $x_low $x_high]
    }
  }
}

# Find the place nearest a target for a group of two stacked row pieces of the given
# width: {x y} of the lower piece, or "" when no pair of rows within reach has room
proc spare_find_place {target_x target_y width reach} {
  global spare_rows spare_blocked spare_row_height spare_site_width
  set best ""
  set best_cost 1e18
  foreach y [dict keys $spare_rows] {
    set upper [expr {$y + $spare_row_height}]
    set dy [expr {abs($upper - $target_y)}]
    if {$dy > $reach || ![dict exists $spare_rows $upper]} {
      continue
    }
    set taken [lsort -integer -index 0 [concat \
      [expr {[dict exists $spare_blocked $y] ? [dict get $spare_blocked $y] : {}}] \
      [expr {[dict exists $spare_blocked $upper] ? [dict get $spare_blocked $upper] : {}}]]]
    foreach lower_row [dict get $spare_rows $y] {
      foreach upper_row [dict get $spare_rows $upper] {
        set origin [lindex $lower_row 0]
        set low [expr {max($origin, [lindex $upper_row 0])}]
        set high [expr {min([lindex $lower_row 1], [lindex $upper_row 1])}]
        if {($low - $origin) % $spare_site_width != 0 || ([lindex $upper_row 0] - $origin) % $spare_site_width != 0} {
          continue
        }
        set gaps {}
        set start $low
        foreach stretch $taken {
          lassign $stretch taken_low taken_high
          if {$taken_high <= $start || $taken_low >= $high} {
            continue
          }
          lappend gaps [list $start [expr {min($taken_low, $high)}]]
          set start [expr {max($start, $taken_high)}]
        }
        lappend gaps [list $start $high]
        foreach gap $gaps {
          lassign $gap gap_low gap_high
          set first [expr {$origin + int(ceil(double($gap_low - $origin) / $spare_site_width)) * $spare_site_width}]
          set last [expr {$origin + int(floor(double($gap_high - $width - $origin) / $spare_site_width)) * $spare_site_width}]
          if {$first > $last} {
            continue
          }
          set x [expr {$origin + round(double($target_x - $width / 2 - $origin) / $spare_site_width) * $spare_site_width}]
          set x [expr {min(max($x, $first), $last)}]
          set cost [expr {abs($x + $width / 2 - $target_x) + $dy}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $x $y]
          }
        }
      }
    }
  }
  return $best
}

# Create one group at the free place nearest a target: the gates with every input tied,
# the flops with D tied and the clock of their domain, and the ties that hold them
proc spare_group {tag target_x target_y flop_count clock_net report} {
  global spare_row_height spare_rows
  set db [ord::get_db]
  set block [ord::get_db_block]
  set prefix $::env(SPARE_PREFIX)

  # list the cells, ties first
  set cells [list [list $::env(SPARE_TIE_HIGH) 0] [list $::env(SPARE_TIE_LOW) 0]]
  foreach {master_name count} $::env(SPARE_GATES) {
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list $master_name $index]
    }
  }
  for {set index 0} {$index < $flop_count} {incr index} {
    lappend cells [list $::env(SPARE_FLOP) $index]
  }

  # deal them widest first into two row pieces of about equal width
  set pieces {{} {}}
  set widths {0 0}
  foreach cell [lsort -decreasing -command spare_compare_width $cells] {
    set side [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
    lset pieces $side [concat [lindex $pieces $side] [list $cell]]
    lset widths $side [expr {[lindex $widths $side] + [[$db findMaster [lindex $cell 0]] getWidth]}]
  }
  set width [tcl::mathfunc::max {*}$widths]

  set place [spare_find_place $target_x $target_y $width [expr {round(30.0 * [$block getDbUnitsPerMicron])}]]
  if {$place eq ""} {
    set dbu [$block getDbUnitsPerMicron]
    error "Placement: no room for spare group $tag near ([expr {double($target_x) / $dbu}], [expr {double($target_y) / $dbu}]) um"
  }
  lassign $place group_x group_y

  # tie nets
  set tie_nets {}
  foreach {kind master_name} [list high $::env(SPARE_TIE_HIGH) low $::env(SPARE_TIE_LOW)] {
    set net [odb::dbNet_create $block ${prefix}_${tag}_tie_$kind]
    $net setSigType SIGNAL
    dict set tie_nets $kind $net
  }

  # place and wire the cells, piece by piece
  set names {}
  foreach piece $pieces y [list $group_y [expr {$group_y + $spare_row_height}]] {
    set orient [lindex [dict get $spare_rows $y] 0 2]
    set x $group_x
    foreach cell $piece {
      lassign $cell master_name index
      set master [$db findMaster $master_name]
      set name ${prefix}_${tag}_[spare_short_name $master_name]_$index
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      set kind low
      foreach pattern $::env(SPARE_HIGH_INPUTS) {
        if {[string match $pattern $master_name]} {
          set kind high
        }
      }
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {$master_name eq $::env(SPARE_TIE_HIGH) || $master_name eq $::env(SPARE_TIE_LOW)} {
          if {[$iterm isOutputSignal]} {
            $iterm connect [dict get $tie_nets [expr {$master_name eq $::env(SPARE_TIE_HIGH) ? "high" : "low"}]]
          }
        } elseif {$master_name eq $::env(SPARE_FLOP)} {
          if {$pin eq "D"} {
            $iterm connect [dict get $tie_nets low]
          } elseif {$pin eq "CLK"} {
            $iterm connect $clock_net
          }
        } elseif {[$iterm isInputSignal]} {
          $iterm connect [dict get $tie_nets $kind]
        }
      }
      puts $report [format "%s %s %d %d %s" $name $master_name $x $y $orient]
      lappend names $name
      set x [expr {$x + [$master getWidth]}]
    }
  }
  spare_block $group_x $group_y [expr {$group_x + $width}] [expr {$group_y + 2 * $spare_row_height}]
  return [list $names [lmap net [dict values $tie_nets] {$net getName}] \
    [expr {abs($group_x + $width / 2 - $target_x) + abs($group_y + $spare_row_height - $target_y)}]]
}

proc spare_compare_width {first second} {
  set db [ord::get_db]
  return [expr {[[$db findMaster [lindex $first 0]] getWidth] - [[$db findMaster [lindex $second 0]] getWidth]}]
}

# Place every spare group, fixed, after the first global placement: a regular grid over
# the core, more groups among the registers of the control units, and one group of
# apb_clk flops at the APB bridge. Gates and ties are held at once, and the flops after
# the clock tree, which refuses a held sink.
proc spares_insert {report_file} {
  global spare_rows spare_blocked spare_row_height spare_site_width spare_row_origin
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # rows and the stretches that taps and macros, with their halo, take
  set spare_rows {}
  set spare_blocked {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend spare_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    set spare_row_height [$box dy]
    set spare_site_width [[$row getSite] getWidth]
  }
  set spare_row_origin [tcl::mathfunc::min {*}[dict keys $spare_rows]]
  set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      continue
    }
    set box [$inst getBBox]
    set margin [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
    spare_block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
  }

  set core_clock [[$block findBTerm core_clk] getNet]
  set apb_clock [[$block findBTerm apb_clk] getNet]
  set report [open $report_file w]
  puts $report "instance master x y orient"
  set held_cells {}
  set held_nets {}
  set groups 0
  set largest_shift 0

  # regular grid over the core
  set core [$block getCoreArea]
  lassign $::env(SPARE_GRID) columns rows
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / $columns)}]
      set y [expr {[$core yMin] + round(($row + 0.5) * [$core dy] / $rows)}]
      lassign [spare_group c${column}r$row $x $y 1 $core_clock $report] names nets shift
      lappend held_cells {*}$names
      lappend held_nets {*}$nets
      set largest_shift [expr {max($largest_shift, $shift)}]
      incr groups
    }
  }
  puts [format "Placement: %d spare groups on a %d x %d grid, moved by at most %.1f um off macros and taps" \
    $groups $columns $rows [expr {double($largest_shift) / $dbu}]]

  # more groups among the registers of the control units
  foreach {unit parts pattern} $::env(SPARE_CONTROL) {
    set points {}
    foreach inst [$block getInsts] {
      if {![string match $pattern [$inst getName]] || [[$inst getMaster] isBlock]} {
        continue
      }
      set skip 0
      foreach excluded $::env(SPARE_CONTROL_EXCLUDE) {
        if {[string match $excluded [$inst getName]]} {
          set skip 1
        }
      }
      if {!$skip} {
        lappend points [spare_centre $inst]
      }
    }
    if {[llength $points] == 0} {
      error "Placement: no register matches $pattern for the spare groups"
    }
    set index 0
    foreach cluster [spare_split $points $parts] {
      set x [spare_median [lmap point $cluster {lindex $point 0}]]
      set y [spare_median [lmap point $cluster {lindex $point 1}]]
      lassign [spare_group $unit$index $x $y 1 $core_clock $report] names nets
      lappend held_cells {*}$names
      lappend held_nets {*}$nets
      incr index
      incr groups
    }
    puts "Placement: spare groups for $unit, $parts among [llength $points] registers"
  }

  # apb_clk flops at the middle of the APB bridge's registers
  set points {}
  foreach inst [$block getInsts] {
    if {[scan_is_flop [[$inst getMaster] getName]] && [scan_clock_root [$inst findITerm CLK]] eq "apb_clk"} {
      lappend points [spare_centre $inst]
    }
  }
  set x [spare_median [lmap point $points {lindex $point 0}]]
  set y [spare_median [lmap point $points {lindex $point 1}]]
  lassign [spare_group bridge0 $x $y $::env(SPARE_APB_FLOPS) $apb_clock $report] names nets
  lappend held_cells {*}$names
  lappend held_nets {*}$nets
  incr groups
  close $report
  puts "Placement: spare group with $::env(SPARE_APB_FLOPS) apb_clk flops among [llength $points] registers of the APB bridge"

  # Hold the gates, ties and tie nets now that they are wired. The flops stay free until
  # the clock tree is built, and their chain nets stay free for hold repair in shift.
  set flops [lsearch -all -inline $held_cells "*_[spare_short_name $::env(SPARE_FLOP)]_*"]
  set_dont_touch [get_cells [lmap name $held_cells {expr {$name in $flops ? [continue] : $name}}]]
  set_dont_touch [get_nets $held_nets]

  set area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    if {[string match $::env(SPARE_PREFIX)_* [$inst getName]]} {
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      incr cells
    }
  }
  puts [format "Placement: %d spare groups, %d cells, %.1f um2, placed fixed (%d flops held after the tree)" \
    $groups $cells $area [llength $flops]]
}

# Hold the spare flops once the clock tree has taken them as sinks, and count the spare
# cells that are held
proc spares_hold_flops {} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match $::env(SPARE_PREFIX)_* [$inst getName]] && [[$inst getMaster] getName] eq $::env(SPARE_FLOP)} {
      lappend flops [$inst getName]
    }
  }
  set_dont_touch [get_cells $flops]

  set cells 0
  set held 0
  foreach inst [$block getInsts] {
    if {[string match $::env(SPARE_PREFIX)_* [$inst getName]]} {
      incr cells
      incr held [$inst isDoNotTouch]
    }
  }
  puts "Clock tree: [llength $flops] spare flops held, $held of $cells spare cells held in all"
}
