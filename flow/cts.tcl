# Clock tree

set load_odb $::env(RESULTS_DIR)/3_place.odb
source flow/corners.tcl
source flow/report.tcl
source flow/memory_clocks.tcl
read_constraints
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports

# Output pin that drives a net
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Take every memory clock pin off the clock nets. A write clock that a clock gate drives
# for that memory alone stays on its gate, and the gate's own clock pin comes off instead,
# so that the gate is hung with its memory. The tree builder would put the memories on a
# macro tree of its own with a lead that it chooses; they are hung on the register tree
# below with a lead set from their hold time.
set detached {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin_name $::env(MEMORY_CLOCK_PINS) {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set driver [driver_of $net]
    if {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]] \
          && [llength [$net getITerms]] == 2} {
      set gate [$driver getInst]
      set gate_clock [$gate findITerm CLK]
      lappend detached [list gate $gate_clock $iterm]
      $gate_clock disconnect
    } else {
      lappend detached [list pin $iterm $iterm]
      $iterm disconnect
    }
  }
}
puts "Clock tree: [llength $detached] memory clock pins taken off the clock nets"

# Give each memory gate the cell of a buffer stage's delay for its memory's clock pin, which loads 25 fF
foreach entry $detached {
  lassign $entry kind pin
  if {$kind eq "gate"} {
    [$pin getInst] swapMaster [$db findMaster $::env(MEMORY_GATE_CELL)]
  }
}

# Estimate clock wires as on M5, where the tree's trunks run, rather than by the
# platform's average of all layers
set_wire_rc -clock -layer M5

# build the trees of core_clk and apb_clk
set tool_options [expr {[info exists ::env(PNR_CTS_OPTIONS)] ? $::env(PNR_CTS_OPTIONS) : {}}]
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  {*}$tool_options
set ::clock_tree_built 1
puts "Clock tree: built"
estimate_parasitics -placement

# Late arrival of a rising clock edge at a pin, at one corner
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return $late
  }
  return ""
}

proc pin_location {iterm dbu} {
  lassign [$iterm getAvgXY] found x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# List the points where the core clock's tree can be tapped: the input and the output of
# each of its buffers but the memories' own, with their arrival and place
proc collect_taps {block dbu skipped} {
  set taps {}
  set nets [list [[$block findBTerm core_clk] getNet]]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]] \
              || [$inst getName] in $skipped} {
          continue
        }
        set output [$inst findITerm Y]
        lappend taps [list $net [clock_arrival [$inst getName]/A slow] [clock_arrival [$inst getName]/A fast] \
          {*}[pin_location $iterm $dbu]]
        lappend taps [list [$output getNet] [clock_arrival [$inst getName]/Y slow] \
          [clock_arrival [$inst getName]/Y fast] {*}[pin_location $output $dbu]]
        lappend next [$output getNet]
      }
    }
    set nets $next
  }
  return $taps
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc place_beside_pin {inst memory_pin dbu} {
  set box [[$memory_pin getInst] getBBox]
  lassign [pin_location $memory_pin $dbu] pin_x pin_y
  set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  if {abs($pin_x - double([$box xMin]) / $dbu) < abs($pin_x - double([$box xMax]) / $dbu)} {
    set x [expr {double([$box xMin]) / $dbu - $::env(MACRO_HALO) - $width - 0.5}]
  } else {
    set x [expr {double([$box xMax]) / $dbu + $::env(MACRO_HALO) + 0.5}]
  }
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($pin_y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# Give each memory clock a stage of its own beside the pin: a buffer, or its write gate
set stages {}
foreach entry $detached {
  lassign $entry kind pin memory_pin
  if {$kind eq "gate"} {
    place_beside_pin [$pin getInst] $memory_pin $dbu
    lappend stages [list $pin $memory_pin $::env(MEMORY_CLOCK_GATE_DELAY)]
  } else {
    set stem "[[$memory_pin getInst] getName]_[[$memory_pin getMTerm] getName]"
    set buffer [odb::dbInst_create $block [$db findMaster $::env(MEMORY_CLOCK_BUFFER)] ${stem}_buffer]
    set net [odb::dbNet_create $block ${stem}_clock]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $memory_pin connect $net
    place_beside_pin $buffer $memory_pin $dbu
    lappend stages [list [$buffer findITerm A] $memory_pin $::env(MEMORY_CLOCK_BUFFER_DELAY)]
  }
}
global_connect
detailed_placement

# Tap each stage on the tree net within reach whose arrival, with the wire to the stage and
# the stage's delay, comes nearest the target, a little ahead of the registers, at both
# corners. The fast corner's target lead is the smaller, because a stage leads by about 10 ps
# less there. A stage is judged by the larger of its two errors, because the memories' hold is
# checked at the fast corner and their setup at the slow one. Each branch on a tapped net
# costs 10 ps, because it slows the registers behind that net. Taps change the arrivals they
# are chosen by, so the stages are measured again and those off the target by more than the
# tolerance are moved. A stage still off in the last round goes back to the tap that came
# nearest, since moves can swing back and forth.
#
# Taps lie about one tree stage apart, 50 to 60 ps at SS, and the stage sizes below take out
# about 20 ps either way, so a stage that comes early by up to the room of a trim buffer and a
# slower size counts as on target. Lateness counts in full.
proc tap_error {slow_arrival fast_arrival slow_target fast_target} {
  set error 0.0
  foreach arrival [list $slow_arrival $fast_arrival] target [list $slow_target $fast_target] {
    if {$arrival >= $target} {
      set error [expr {max($error, $arrival - $target)}]
    } else {
      set error [expr {max($error, $target - $arrival - $::env(MEMORY_CLOCK_EARLY_ROOM))}]
    }
  }
  return $error
}

set corner_ratio [expr {[mean_clock_arrival core_clk fast] / [mean_clock_arrival core_clk slow]}]
set stages [lmap stage $stages {
  concat [lrange $stage 0 1] [list [lindex $stage 2] [expr {[lindex $stage 2] * $corner_ratio}] "" 1e9]
}]
for {set round 1} {$round <= $::env(MEMORY_CLOCK_ROUNDS)} {incr round} {
  estimate_parasitics -placement
  set taps [collect_taps $block $dbu [lmap stage $stages {[[lindex $stage 0] getInst] getName}]]
  set slow_latency [mean_clock_arrival core_clk slow]
  set fast_latency [mean_clock_arrival core_clk fast]
  set slow_target [expr {$slow_latency - $::env(MEMORY_CLOCK_LEAD_SLOW)}]
  set fast_target [expr {$fast_latency - $::env(MEMORY_CLOCK_LEAD_FAST)}]
  set fast_wire_delay [expr {$::env(MEMORY_CLOCK_WIRE_DELAY) * $fast_latency / $slow_latency}]
  set branches {}
  foreach stage $stages {
    set net [[lindex $stage 0] getNet]
    if {$net ne "NULL"} {
      dict incr branches [$net getName]
    }
  }
  set moved 0
  set next_stages {}
  foreach stage $stages {
    lassign $stage input memory_pin slow_delay fast_delay best_net best_error
    set net [$input getNet]
    if {$net ne "NULL"} {
      set slow_arrival [clock_arrival [pin_name $memory_pin] slow]
      set fast_arrival [clock_arrival [pin_name $memory_pin] fast]
      set slow_delay [expr {$slow_arrival - [clock_arrival [pin_name $input] slow]}]
      set fast_delay [expr {$fast_arrival - [clock_arrival [pin_name $input] fast]}]
      set error [tap_error $slow_arrival $fast_arrival $slow_target $fast_target]
      if {$error < $best_error} {
        set best_net $net
        set best_error $error
      }
      if {$error <= $::env(MEMORY_CLOCK_TOLERANCE)} {
        lappend next_stages [list $input $memory_pin $slow_delay $fast_delay $best_net $best_error]
        continue
      }
      puts [format "Clock tree: round %d, %s at %.1f ps slow and %.1f ps fast against %.1f and %.1f" $round \
        [pin_name $memory_pin] $slow_arrival $fast_arrival $slow_target $fast_target]
      dict incr branches [$net getName] -1
      $input disconnect
    }
    if {$round == $::env(MEMORY_CLOCK_ROUNDS) && $best_net ne ""} {
      set choice $best_net
    } else {
      lassign [pin_location $input $dbu] stage_x stage_y
      set choice ""
      set best_cost 1e9
      foreach tap $taps {
        lassign $tap tap_net slow_tap fast_tap x y
        set distance [expr {abs($x - $stage_x) + abs($y - $stage_y)}]
        set slow_reach [expr {$slow_tap + $::env(MEMORY_CLOCK_WIRE_DELAY) * $distance + $slow_delay}]
        set fast_reach [expr {$fast_tap + $fast_wire_delay * $distance + $fast_delay}]
        set name [$tap_net getName]
        set used [expr {[dict exists $branches $name] ? [dict get $branches $name] : 0}]
        set cost [expr {[tap_error $slow_reach $fast_reach $slow_target $fast_target] + 10.0 * $used}]
        if {$distance > $::env(MEMORY_CLOCK_REACH)} {
          set cost [expr {$cost + 1000.0 + $distance}]
        }
        if {$cost < $best_cost} {
          set choice $tap_net
          set best_cost $cost
        }
      }
    }
    $input connect $choice
    dict incr branches [$choice getName]
    incr moved
    lappend next_stages [list $input $memory_pin $slow_delay $fast_delay $best_net $best_error]
  }
  set stages $next_stages
  puts [format "Clock tree: round %d, registers at %.1f ps slow and %.1f ps fast, %d memory clocks tapped anew" \
    $round $slow_latency $fast_latency $moved]
  if {$moved == 0} {
    break
  }
}
estimate_parasitics -placement

# Larger of a memory clock pin's two errors against the target
proc stage_error {memory_pin} {
  set slow [expr {[mean_clock_arrival core_clk slow] - [clock_arrival [pin_name $memory_pin] slow]}]
  set fast [expr {[mean_clock_arrival core_clk fast] - [clock_arrival [pin_name $memory_pin] fast]}]
  return [expr {max(abs($slow - $::env(MEMORY_CLOCK_LEAD_SLOW)), abs($fast - $::env(MEMORY_CLOCK_LEAD_FAST)))}]
}

# Lead of a memory clock pin at one corner
proc stage_lead {memory_pin corner} {
  return [expr {[mean_clock_arrival core_clk $corner] - [clock_arrival [pin_name $memory_pin] $corner]}]
}

# Error that sizing and a trim buffer can't take out: lateness in full, but earliness only
# beyond the room that a slower size or a trim buffer gives
proc late_error {memory_pin} {
  set room $::env(MEMORY_CLOCK_EARLY_ROOM)
  set error 0.0
  foreach corner {slow fast} aim [list $::env(MEMORY_CLOCK_LEAD_SLOW) $::env(MEMORY_CLOCK_LEAD_FAST)] {
    set lead [stage_lead $memory_pin $corner]
    set error [expr {max($error, $lead < $aim ? $aim - $lead : $lead - $aim - $room)}]
  }
  return $error
}

# Stages that stay late, because every tap within reach lies on a long net that the tree
# drives from far away, are moved together to a relay buffer up the tree, placed halfway
# between the driver of the level it is fed from and the stages. Each of the next levels up
# is tried, and the relay is kept only at the level that brings the worst stage of the group
# nearest the target, counting earliness that sizing can take out as no error.
set late_groups {}
foreach stage $stages {
  lassign $stage input memory_pin
  set shortfall [expr {min([stage_lead $memory_pin slow] - $::env(MEMORY_CLOCK_LEAD_SLOW), \
    [stage_lead $memory_pin fast] - $::env(MEMORY_CLOCK_LEAD_FAST))}]
  if {$shortfall < -$::env(MEMORY_CLOCK_TOLERANCE)} {
    dict lappend late_groups [[$input getNet] getName] $stage
  }
}

# Hang a group's stages on a new relay fed from a net; returns the relay
proc hang_on_relay {block db members feed_net name dbu} {
  set driver [driver_of $feed_net]
  lassign [pin_location $driver $dbu] driver_x driver_y
  set xs [lmap stage $members {lindex [pin_location [lindex $stage 0] $dbu] 0}]
  set ys [lmap stage $members {lindex [pin_location [lindex $stage 0] $dbu] 1}]
  set relay_x [expr {($driver_x + [tcl::mathfunc::max {*}$xs] / 2.0 + [tcl::mathfunc::min {*}$xs] / 2.0) / 2.0}]
  set relay_y [expr {($driver_y + [tcl::mathfunc::max {*}$ys] / 2.0 + [tcl::mathfunc::min {*}$ys] / 2.0) / 2.0}]
  set relay [odb::dbInst_create $block [$db findMaster $::env(MEMORY_CLOCK_RELAY_BUFFER)] ${name}_relay]
  set relay_net [odb::dbNet_create $block ${name}_relay_clock]
  $relay_net setSigType CLOCK
  [$relay findITerm A] connect $feed_net
  [$relay findITerm Y] connect $relay_net
  $relay setLocation [expr {round($relay_x * $dbu)}] [expr {round($relay_y * $dbu)}]
  $relay setPlacementStatus PLACED
  foreach stage $members {
    [lindex $stage 0] disconnect
    [lindex $stage 0] connect $relay_net
  }
  global_connect
  estimate_parasitics -placement
  return $relay
}

# Take a relay out and put its stages back on a net
proc drop_relay {relay members tap_net} {
  set relay_net [[$relay findITerm Y] getNet]
  foreach stage $members {
    [lindex $stage 0] disconnect
    [lindex $stage 0] connect $tap_net
  }
  odb::dbInst_destroy $relay
  odb::dbNet_destroy $relay_net
  estimate_parasitics -placement
}

set relayed 0
dict for {net_name members} $late_groups {
  set tap_net [$block findNet $net_name]
  set error [tcl::mathfunc::max {*}[lmap stage $members {late_error [lindex $stage 1]}]]

  # try the relay fed from each level up
  set best_feed ""
  set best_error $error
  set net $tap_net
  for {set level 1} {$level <= $::env(MEMORY_CLOCK_RELAY_LEVELS)} {incr level} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {[driver_of $net] eq ""} {
      break
    }
    set relay [hang_on_relay $block $db $members $net $net_name $dbu]
    set relayed_error [tcl::mathfunc::max {*}[lmap stage $members {late_error [lindex $stage 1]}]]
    drop_relay $relay $members $tap_net
    puts [format "Clock tree: relay for %s from %s, worst error %.1f ps against %.1f ps without" \
      $net_name [$net getName] $relayed_error $error]
    if {$relayed_error < $best_error} {
      set best_feed $net
      set best_error $relayed_error
    }
  }
  if {$best_feed eq ""} {
    puts [format "Clock tree: no relay for %s, worst error %.1f ps" $net_name $error]
    continue
  }

  # Send back to their tap the stages that the relay takes further from the target, since
  # a group can hold stages late by different amounts, and keep the relay for the rest.
  set errors {}
  foreach stage $members {
    dict set errors [lindex $stage 1] [late_error [lindex $stage 1]]
  }
  set relay [hang_on_relay $block $db $members $best_feed $net_name $dbu]
  set relayed_members {}
  foreach stage $members {
    if {[late_error [lindex $stage 1]] < [dict get $errors [lindex $stage 1]]} {
      lappend relayed_members $stage
    } else {
      [lindex $stage 0] disconnect
      [lindex $stage 0] connect $tap_net
    }
  }
  if {[llength $relayed_members] == 0} {
    drop_relay $relay {} $tap_net
    continue
  }
  estimate_parasitics -placement
  incr relayed
  puts [format "Clock tree: %d of %d memory clocks of %s moved to a relay from %s, worst error %.1f ps before and %.1f ps after" \
    [llength $relayed_members] [llength $members] $net_name [$best_feed getName] $error \
    [tcl::mathfunc::max {*}[lmap stage $members {late_error [lindex $stage 1]}]]]
}

# A stage that stays early because no tap within reach lies between two that are too early
# and too late gets a buffer ahead of it, which delays it by about one buffer stage. The
# buffer is kept only where it brings the stage nearer the target.
set trimmed 0
foreach stage $stages {
  lassign $stage input memory_pin
  set memory_name [pin_name $memory_pin]
  set slow_lead [expr {[mean_clock_arrival core_clk slow] - [clock_arrival $memory_name slow]}]
  if {$slow_lead <= $::env(MEMORY_CLOCK_LEAD_SLOW) + $::env(MEMORY_CLOCK_TOLERANCE)} {
    continue
  }
  set error [stage_error $memory_pin]
  set tap_net [$input getNet]
  set stem "[[$memory_pin getInst] getName]_[[$memory_pin getMTerm] getName]"
  set trim [odb::dbInst_create $block [$db findMaster $::env(MEMORY_CLOCK_TRIM_BUFFER)] ${stem}_trim]
  set trim_net [odb::dbNet_create $block ${stem}_trim_clock]
  $trim_net setSigType CLOCK
  $input disconnect
  [$trim findITerm A] connect $tap_net
  [$trim findITerm Y] connect $trim_net
  $input connect $trim_net
  $trim setLocation {*}[[$input getInst] getLocation]
  $trim setPlacementStatus PLACED
  global_connect
  estimate_parasitics -placement
  set trimmed_error [stage_error $memory_pin]
  if {$trimmed_error < $error} {
    incr trimmed
    puts [format "Clock tree: %s delayed by a buffer, error %.1f ps before and %.1f ps after" \
      $memory_name $error $trimmed_error]
    continue
  }
  $input disconnect
  odb::dbInst_destroy $trim
  odb::dbNet_destroy $trim_net
  $input connect $tap_net
  estimate_parasitics -placement
}

# Size each stage for the last few ps. A swap keeps the cell in place, so the wire estimate
# stands.
size_memory_stages {} "Clock tree"
detailed_placement

# report where each memory clock landed against the registers
set slow_latency [mean_clock_arrival core_clk slow]
set fast_latency [mean_clock_arrival core_clk fast]
set channel [open $reports/4_cts_memory_clocks.rpt w]
puts $channel [format "%-60s %-28s %8s %8s %8s %8s" pin tap slow_ps fast_ps slow_lead fast_lead]
foreach stage $stages {
  lassign $stage input memory_pin
  set name [pin_name $memory_pin]
  set slow [clock_arrival $name slow]
  set fast [clock_arrival $name fast]
  puts $channel [format "%-60s %-28s %8.1f %8.1f %8.1f %8.1f" $name [[$input getNet] getName]     $slow $fast [expr {$slow_latency - $slow}] [expr {$fast_latency - $fast}]]
}
puts $channel [format "registers: %.1f ps slow, %.1f ps fast" $slow_latency $fast_latency]
close $channel
puts "Clock tree: [llength $stages] memory clock pins hung on the register tree"

# take the port budgets from the built tree
read_constraints
estimate_parasitics -placement
report_stage 4_cts_before_repair $reports

# repair the new nets, then setup at the slow corner and hold at the fast corner, keeping the setup margin
repair_limits
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
detailed_placement
check_placement -verbose
puts "Clock tree: repaired and legal"

estimate_parasitics -placement
report_stage 4_cts $reports
report_clock_latency -digits 1 > $reports/4_cts_latency.rpt
report_clock_skew -digits 1 >> $reports/4_cts_latency.rpt

source flow/spares.tcl; spares_hold_flops
write_db $::env(RESULTS_DIR)/4_cts.odb
write_def $::env(RESULTS_DIR)/4_cts.def
