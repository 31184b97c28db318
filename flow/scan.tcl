# Scan insertion

proc scan_is_flop {master_name} {
  return [regexp {^(DFF|SDF)} $master_name]
}

proc scan_net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  return $net
}

proc scan_new_net {block name} {
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  return $net
}

# Rebuild every flop as its scan twin. The kit's scan flops have only QN, so a chain inverts
# from one flop to the next, and a flop with Q gets an inverter behind QN. Flops with an
# asynchronous set or reset have no twin; synthesis bars them, and the check finds any left.
proc scan_replace_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0
  set inverted 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF(H|L)(QN|Q)x(\d+)_ASAP7_75t_([A-Z]+)$} $master_name -> edge output drive vt]} {
      continue
    }
    set name [$inst getName]
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
      set twin [$db findMaster SDF${edge}x1_ASAP7_75t_$vt]
    }

    # rebuild the flop as its twin under the same name
    set connections {}
    foreach pin {CLK D QN Q} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL"} {
        dict set connections $pin [scan_net_of $iterm]
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    [$flop findITerm CLK] connect [dict get $connections CLK]
    [$flop findITerm D] connect [dict get $connections D]
    if {$output eq "QN"} {
      set q_net [dict get $connections QN]
      if {$q_net ne ""} {
        [$flop findITerm QN] connect $q_net
      }
    } else {
      set q_net [dict get $connections Q]
      set qn_net [scan_new_net $block ${name}_qn]
      [$flop findITerm QN] connect $qn_net
      if {$q_net ne ""} {
        set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$vt] ${name}_q]
        [$inverter findITerm A] connect $qn_net
        [$inverter findITerm Y] connect $q_net
        incr inverted
      }
    }
    incr swapped
  }

  puts "Scan: $swapped flops replaced by scan flops, $inverted of them with an output inverter"
}

# Scan pins of one element of a chain: {scan_in_pins scan_enable_pins output_pin}
proc scan_pins_of {inst} {
  return [list [list [$inst findITerm SI]] [list [$inst findITerm SE]] [$inst findITerm QN]]
}

# Follow a clock pin back through buffers, inverters and clock gates to its port
proc scan_clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [scan_net_of $iterm]
    if {$net eq ""} {
      return "none"
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return "none"
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set iterm [$inst findITerm A]
    } else {
      return "gate:$master_name"
    }
  }
  return "none"
}

# Tell whether a flop is the first stage of a synchronizer, by name or by a D pin fed
# straight from a port or from a flop of another clock
proc scan_is_sync_first {inst domain} {
  if {[string match $::env(SYNC_FIRST_STAGE_PATTERN) [$inst getName]]} {
    return 1
  }
  set iterm [$inst findITerm D]
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [scan_net_of $iterm]
    if {$net eq ""} {
      return 0
    }
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set source [$driver getInst]
    set master_name [[$source getMaster] getName]
    if {[regexp {^(BUF|HB)} $master_name]} {
      set iterm [$source findITerm A]
    } elseif {[scan_is_flop $master_name]} {
      return [expr {[scan_clock_root [$source findITerm CLK]] ne $domain}]
    } else {
      return 0
    }
  }
  return 0
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order the flops of one strip up its west half and down its east half
proc scan_order_strip {flops} {
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  return [concat $west $east]
}

# Cluster loads into groups of at most the fanout by halving the longer side
proc scan_cluster {loads fanout} {
  if {[llength $loads] <= $fanout} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [scan_cluster [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
    [scan_cluster [lrange $sorted $half end] $fanout]]
}

# Drive a large set of input pins from a net through a tree of buffers placed at the
# centre of each cluster
proc scan_buffer_tree {root_net iterms buffer_master fanout} {
  set block [ord::get_db_block]
  set loads [lmap iterm $iterms {concat [list $iterm] [scan_centre [$iterm getInst]]}]
  set level 0
  set buffers 0
  while {[llength $loads] > $fanout} {
    set next_loads {}
    set group 0
    foreach cluster [scan_cluster $loads $fanout] {
      # name the net apart from its buffer, because the sign-off netlist reader refuses a net
      # that bears an instance's name
      set stem "[$root_net getName]_${level}_$group"
      set buffer [odb::dbInst_create $block $buffer_master ${stem}_buffer]
      set net [scan_new_net $block ${stem}_branch]
      [$buffer findITerm Y] connect $net
      set x_sum 0
      set y_sum 0
      foreach load $cluster {
        lassign $load iterm x y
        $iterm connect $net
        incr x_sum $x
        incr y_sum $y
      }
      set x [expr {$x_sum / [llength $cluster]}]
      set y [expr {$y_sum / [llength $cluster]}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next_loads [list [$buffer findITerm A] $x $y]
      incr group
      incr buffers
    }
    set loads $next_loads
    incr level
  }
  foreach load $loads {
    [lindex $load 0] connect $root_net
  }
  puts "Scan: [$root_net getName] drives [llength $iterms] pins through $buffers buffers in $level levels"
}

# Nets of the scan enable tree: the net of scan_en and every net behind a buffer or an inverter
# on it, since repair may put an inverter pair into the tree
proc scan_enable_tree_nets {} {
  set block [ord::get_db_block]
  set pending [list [[$block findBTerm scan_en] getNet]]
  set nets {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    lappend nets [$net getName]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        lappend pending [scan_net_of [$inst findITerm Y]]
      }
    }
  }
  return $nets
}

# Split each net of the scan enable tree that holds more than max_loads loads: a new buffer of
# the driver's kind (a buffer where an inverter drives the net), placed at their centre, takes the loads of the half farther along the
# net's longer side. Returns the number of buffers added.
proc scan_enable_split {max_loads} {
  set block [ord::get_db_block]
  set added 0
  foreach name [scan_enable_tree_nets] {
    set net [$block findNet $name]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] <= $max_loads} {
      continue
    }
    set driver [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    set master [[[lindex $driver 0] getInst] getMaster]
    if {![string match BUF* [$master getName]]} {
      set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    }
    set pins [lmap iterm $loads {concat [list $iterm] [scan_centre [$iterm getInst]]}]
    set xs [lmap pin $pins {lindex $pin 1}]
    set ys [lmap pin $pins {lindex $pin 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set pins [lsort -integer -index $axis $pins]
    set moved [lrange $pins [expr {[llength $pins] / 2}] end]
    set index 0
    while {[$block findInst ${name}_split${index}_buffer] ne "NULL"} {
      incr index
    }
    set buffer [odb::dbInst_create $block $master ${name}_split${index}_buffer]
    set branch [scan_new_net $block ${name}_split${index}]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    set x_sum 0
    set y_sum 0
    foreach pin $moved {
      lassign $pin iterm x y
      $iterm disconnect
      $iterm connect $branch
      incr x_sum $x
      incr y_sum $y
    }
    $buffer setLocation [expr {$x_sum / [llength $moved]}] [expr {$y_sum / [llength $moved]}]
    $buffer setPlacementStatus PLACED
    puts "Placement: $name held [llength $loads] loads; [llength $moved] moved behind a new buffer"
    incr added
  }
  return $added
}

proc scan_stitch_chains {report_file} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set chain_count $::env(SCAN_CHAINS)

  # collect the flops by clock domain
  set domains {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![scan_is_flop $master_name]} {
      continue
    }
    set domain [scan_clock_root [$inst findITerm CLK]]
    lassign [scan_centre $inst] x y
    dict lappend domains $domain [list $inst $x $y]
  }
  set total 0
  dict for {domain flops} $domains {
    incr total [llength $flops]
    puts "Scan: [llength $flops] flops clocked from $domain"
  }

  # share the chains between domains so that the longest chain is shortest
  set shares {}
  dict for {domain flops} $domains {
    dict set shares $domain 1
  }
  for {set spare [expr {$chain_count - [dict size $domains]}]} {$spare > 0} {incr spare -1} {
    set longest ""
    set longest_length -1
    dict for {domain flops} $domains {
      set length [expr {double([llength $flops]) / [dict get $shares $domain]}]
      if {$length > $longest_length} {
        set longest $domain
        set longest_length $length
      }
    }
    dict incr shares $longest
  }

  # cut each domain into strips of equal count, one chain each
  set chains {}
  dict for {domain flops} $domains {
    set share [dict get $shares $domain]
    set by_x [lsort -integer -index 1 $flops]
    set count [llength $by_x]
    for {set strip 0} {$strip < $share} {incr strip} {
      set first [expr {$strip * $count / $share}]
      set last [expr {($strip + 1) * $count / $share - 1}]
      set order [scan_order_strip [lrange $by_x $first $last]]

      # keep a synchronizer's first stage away from the chain's end
      set end [expr {[llength $order] - 1}]
      while {$end >= 0 && [scan_is_sync_first [lindex $order $end 0] $domain]} {
        incr end -1
      }
      if {$end >= 0 && $end != [llength $order] - 1} {
        set moved [lindex $order $end]
        set order [lreplace $order $end $end]
        lappend order $moved
      }
      lappend chains [list [lindex $order 0 1] $domain [lmap element $order {lindex $element 0}]]
    }
  }

  # Number the chains from west to east, the largest clock domain first, so that the
  # chains of the APB clock come last, where the shift constraints expect them.
  set chains [lsort -integer -index 0 $chains]
  set domain_order [lsort -integer -decreasing -index 1 [lmap domain [dict keys $domains] {list $domain [llength [dict get $domains $domain]]}]]
  set ordered {}
  foreach entry $domain_order {
    foreach chain $chains {
      if {[lindex $chain 1] eq [lindex $entry 0]} {
        lappend ordered $chain
      }
    }
  }
  set chains $ordered

  # stitch
  set scan_enable_pins {}
  set report [open $report_file w]
  puts $report "chain domain length scan_in scan_out first last"
  set index 0
  foreach chain $chains {
    lassign $chain x domain flops
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set source_net [scan_net_of $scan_in]
    if {$source_net eq ""} {
      set source_net [scan_new_net $block [$scan_in getName]]
      $scan_in connect $source_net
    }
    foreach flop $flops {
      lassign [scan_pins_of $flop] scan_in_pins enable_pins output_pin
      foreach pin $scan_in_pins {
        $pin connect $source_net
      }
      lappend scan_enable_pins {*}$enable_pins
      set source_net [scan_net_of $output_pin]
      if {$source_net eq ""} {
        set source_net [scan_new_net $block "[$flop getName]_scan_out"]
        $output_pin connect $source_net
      }
    }

    # free the scan output from its tie and hang it on the last flop
    set old_net [scan_net_of $scan_out]
    if {$old_net ne ""} {
      $scan_out disconnect
      foreach iterm [$old_net getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [llength [$old_net getITerms]] == 1} {
          odb::dbInst_destroy $driver
        }
      }
      if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
        odb::dbNet_destroy $old_net
      }
    }

    # Gate the chain's end with scan_en, so that the scan output stays low outside shift,
    # as the RTL ties it, and the netlist equals the RTL at every port while scan_en is low
    set last [lindex $flops end]
    set gate [odb::dbInst_create $block [$db findMaster $::env(SCAN_OUT_GATE)] scan_out_${index}_gate]
    set gated_net [scan_new_net $block scan_out_${index}_gated]
    [$gate findITerm A] connect $source_net
    [$gate findITerm Y] connect $gated_net
    lappend scan_enable_pins [$gate findITerm B]
    $scan_out connect $gated_net
    $gate setLocation {*}[$last getLocation]
    $gate setPlacementStatus PLACED
    puts $report [format "%d %s %d %s %s %s %s" $index $domain [llength $flops] \
      [$scan_in getName] [$scan_out getName] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    puts [format "Scan: chain %2d, %s, %d flops, %s to %s" $index $domain [llength $flops] \
      [$scan_in getName] [$scan_out getName]]
    incr index
  }
  close $report

  # Open the register clock gates that synthesis inferred in shift, by their test pins,
  # which come tied low. The memory gates keep test_mode on theirs.
  set opened 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set test_pin [$inst findITerm SE]
    set net [scan_net_of $test_pin]
    if {$net eq "" || [$net getBTerms] ne ""} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getMaster]
      }
    }
    if {$driver ne "" && [string match TIELO* [$driver getName]]} {
      $test_pin disconnect
      lappend scan_enable_pins $test_pin
      incr opened
    }
  }
  puts "Scan: $opened register clock gates opened by scan_en"

  # remove ties left without loads
  foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
      set net [scan_net_of [lindex [$inst getITerms] 0]]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set net [scan_net_of $iterm]
        }
      }
      if {$net eq "" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
        odb::dbInst_destroy $inst
        if {$net ne ""} {
          odb::dbNet_destroy $net
        }
      }
    }
  }

  # drive the enables through a buffer tree
  set scan_enable [[$block findBTerm scan_en] getNet]
  if {$scan_enable eq "NULL"} {
    set scan_enable [scan_new_net $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
  }
  scan_buffer_tree $scan_enable $scan_enable_pins [$db findMaster BUFx4_ASAP7_75t_L] 24
}
