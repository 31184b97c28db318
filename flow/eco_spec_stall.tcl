# Metal-only ECO: EVENTS.SPEC_STALL and the revision in ID

set_thread_count $::env(NUM_CORES)
set results $::env(ECO_RESULTS)
set reports $results/reports
file mkdir $reports

# Stop unless the DEF to load is release 2.0's final DEF, byte for byte, because every
# query below and the frozen comparison of the sign-off start from it
set start_def $::env(ECO_START_DEF)
set channel [open $::env(ECO_START_DIGEST)]
set expected [lindex [split [string trim [read $channel]]] 0]
close $channel
set digest [lindex [exec sha256sum $start_def] 0]
if {$digest ne $expected} {
  error "ECO: $start_def is not release 2.0's final DEF: SHA-256 $digest, release 2.0's is $expected"
}
puts "ECO: start is release 2.0's final DEF ($start_def, SHA-256 $digest)"

# read the kit and the start
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_def $start_def
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc inst_of {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name"
  }
  return $inst
}

proc pin_net {inst_name pin} {
  set net [[[inst_of $inst_name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "ECO: $inst_name/$pin has no net"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
  return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

# Restore the hold of release 2.0's database on the spare cells and their tie nets, which
# the DEF does not carry, so that only what the ECO takes is released below
set spare_cells {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend spare_cells [$inst getName]
  }
}
set tie_nets {}
foreach net [$block getNets] {
  if {[string match spare_*_tie_* [$net getName]]} {
    lappend tie_nets [$net getName]
  }
}
set_dont_touch [get_cells $spare_cells]
set_dont_touch [get_nets $tie_nets]
puts "ECO: [llength $spare_cells] spare cells and [llength $tie_nets] tie nets held as in release 2.0"

# registers and ports that the change reads, by name
set spec_input u_front_end.u_spec_input
set responder u_apb_bridge.u_responder
set sources [dict create]
dict set sources full0_n [pin_net "$spec_input.full\\\[0\\\]\$_DFF_P_" QN]
dict set sources full1_n [pin_net "$spec_input.full\\\[1\\\]\$_DFF_P_" QN]
dict set sources ready_n [pin_net "$spec_input.ready\$_DFF_P_" QN]
for {set bit 0} {$bit < 10} {incr bit} {
  dict set sources address${bit}_n [pin_net "$responder.reg_addr\\\[$bit\\\]\$_DFF_P_" QN]
}
dict set sources request_n [pin_net "$responder.reg_req\$_DFF_P_" QN]
dict set sources write_n [pin_net "$responder.reg_write\$_DFFE_PP_" QN]
dict set sources write_data5_n [pin_net "$responder.reg_wdata\\\[5\\\]\$_DFF_P_" QN]

# Take spec_valid behind its input buffer, whose output net has only the hold buffers
# beside the pin as loads, because the port itself must drive its buffer alone
set port_net [[$block findBTerm spec_valid] getNet]
set valid_net ""
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    foreach other [[$iterm getInst] getITerms] {
      if {[$other isOutputSignal]} {
        set valid_net [$other getNet]
      }
    }
  }
}
if {$valid_net eq ""} {
  error "ECO: spec_valid has no input buffer"
}
dict set sources spec_valid $valid_net

# response register bits whose data input the change takes over
set data_flops [dict create]
foreach bit {0 1 5} {
  dict set data_flops $bit "u_regs.rdata\\\[$bit\\\]\$_DFFE_PP_"
}
set event_flops {}
for {set bit 0} {$bit < 5} {incr bit} {
  lappend event_flops [inst_of "u_regs.events\\\[$bit\\\]\$_DFF_P_"]
}

# Evaluate a net from Liberty functions, back to nets of known value; a register, a port
# or a cell with no function on the way gives x
array set function_of {}
proc cell_function {master pin} {
  global function_of
  set key $master/$pin
  if {![info exists function_of($key)]} {
    set lib_pins [get_lib_pins -quiet */$master/$pin]
    set function_of($key) [expr {[llength $lib_pins] ? [get_property [lindex $lib_pins 0] function] : ""}]
  }
  return $function_of($key)
}

proc net_value {net known} {
  if {[dict exists $known [$net getName]]} {
    return [dict get $known [$net getName]]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set function [cell_function $master [[$iterm getMTerm] getName]]
    if {$function eq "" || [regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]} {
      return x
    }
    set values [dict create]
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set value [net_value [$input getNet] $known]
        if {$value eq "x"} {
          return x
        }
        dict set values [[$input getMTerm] getName] $value
      }
    }
    set expression [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {[dict get $values &]}]
    set expression [string map {* " && " + " || "} [subst $expression]]
    return [expr "($expression) ? 1 : 0"]
  }
  return x
}

# Find the synchronized core reset: every net behind the synchronizer's last stage whose
# value, with test_mode at 0, follows that stage alone. Keep those that carry the reset
# as the logic reads it (1 while the core runs), with the distance from each to its loads.
set synced [pin_net {u_core_reset.u_sync.q$_DFF_P_} QN]
set test_net [[$block findBTerm test_mode] getNet]
set pin_net [[$block findBTerm core_rst_n] getNet]
set reset_nets {}
set queue [list $synced]
set seen [dict create [$synced getName] 1]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL" || [dict exists $seen [[$output getNet] getName]]} {
        continue
      }
      set next [$output getNet]
      dict set seen [$next getName] 1
      set table {}
      foreach stage {0 1} {
        foreach pin {0 1} {
          lappend table [net_value $next [dict create [$synced getName] $stage [$test_net getName] 0 [$pin_net getName] $pin]]
        }
      }
      if {$table eq {1 1 0 0}} {
        lappend reset_nets $next
        lappend queue $next
      } elseif {$table eq {0 0 1 1}} {
        lappend queue $next
      }
    }
  }
}
puts "ECO: [llength $reset_nets] nets carry the synchronized core reset at its running polarity"

# Test the wiring of a net for M7 and above, which the ECO must leave as it is
proc wire_layers {net} {
  set layers [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      dict set layers [[$shape getTechLayer] getName] 1
    }
  }
  return [dict keys $layers]
}

# The change as gates of the spare library, in the order in which they are placed: name,
# cell, inputs as pin and source, and where the output goes. A source is an existing net
# (net), the output of another gate (gate), the data net that a response bit had before
# (data) or the synchronized reset (reset). Register EVENTS[5] is kept true, as synthesis
# keeps it, so its QN carries the event inverted (event_n).
set plan {
  event        SDFHx1_ASAP7_75t_L  {}                                              flop
  keep         NOR2x1_ASAP7_75t_L  {A {net event_n} B {gate clear}}               net
  next_n       OAI21x1_ASAP7_75t_L {A1 {gate keep} A2 {gate stall} B reset}        net
  next         INVx2_ASAP7_75t_L   {A {gate next_n}}                               event
  valid_copy   BUFx8_ASAP7_75t_L   {A {net spec_valid}}                            net
  any_full     NAND2x1_ASAP7_75t_L {A {net full0_n} B {net full1_n}}               net
  stall        AND3x1_ASAP7_75t_L  {A {gate valid_copy} B {net ready_n} C {gate any_full}} net
  address_high AND4x1_ASAP7_75t_L  {A {net address6_n} B {net address7_n} C {net address8_n} D {net address9_n}} net
  address_middle AND4x1_ASAP7_75t_L {A {net address2_n} B {net address3_n} C {net address4_n} D {net address5_n}} net
  request      INVx2_ASAP7_75t_L   {A {net request_n}}                             net
  select       AND3x1_ASAP7_75t_L  {A {gate address_high} B {gate address_middle} C {gate request}} net
  word3        NOR2x1_ASAP7_75t_L  {A {net address1_n} B {net address0_n}}        net
  events_select_n NAND2x1_ASAP7_75t_L {A {gate select} B {gate word3}}             net
  clear        NOR3x1_ASAP7_75t_L  {A {gate events_select_n} B {net write_n} C {net write_data5_n}} net
  read_select  AND2x2_ASAP7_75t_L  {A {gate select} B {net write_n}}               net
  id_read_n    NAND3x1_ASAP7_75t_L {A {gate read_select} B {net address1_n} C {net address0_n}} net
  id_read      INVx2_ASAP7_75t_L   {A {gate id_read_n}}                            net
  events_read_n NAND2x1_ASAP7_75t_L {A {gate read_select} B {gate word3}}         net
  stall_read   NOR2x1_ASAP7_75t_L  {A {gate events_read_n} B {net event_n}}        net
  data0        AND2x2_ASAP7_75t_L  {A {data 0} B {gate id_read_n}}                 {data 0}
  data1        OR2x2_ASAP7_75t_L   {A {data 1} B {gate id_read}}                   {data 1}
  data5        OR2x2_ASAP7_75t_L   {A {data 5} B {gate stall_read}}                {data 5}
}

# free spare cells by cell and group, and the flops on core_clk
set free [dict create]
foreach name $spare_cells {
  set inst [inst_of $name]
  set master [[$inst getMaster] getName]
  if {[string match *SDFH* $master]} {
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || ![string match *core_clk* [$clock getName]]} {
      continue
    }
  }
  if {[regexp {^(TIEHI|TIELO)} $master]} {
    continue
  }
  dict lappend free $master $inst
}

# Places that a gate joins: the loads and driver of each existing net it reads, the gates
# already placed, and the register pins that it drives or replaces
proc net_places {net} {
  set places {}
  foreach iterm [$net getITerms] {
    lappend places [centre [$iterm getInst]]
  }
  return $places
}

set placed [dict create]
set joins [dict create]
set targets [list [lindex [lsort -integer [lmap flop $event_flops {lindex [centre $flop] 0}]] 2] \
  [lindex [lsort -integer [lmap flop $event_flops {lindex [centre $flop] 1}]] 2]]
foreach {gate master inputs output} $plan {
  set groups {}
  foreach {pin source} $inputs {
    lassign $source kind name
    switch $kind {
      net {
        if {$name eq "event_n"} {
          lappend groups [list [centre [dict get $placed event]]]
        } else {
          lappend groups [net_places [dict get $sources $name]]
        }
      }
      gate {
        if {[dict exists $placed $name]} {
          lappend groups [list [centre [dict get $placed $name]]]
        }
      }
      data {
        lappend groups [list [centre [inst_of [dict get $data_flops $name]]]]
      }
      reset {
        set places {}
        foreach net $reset_nets {
          lappend places {*}[net_places $net]
        }
        lappend groups $places
      }
    }
  }
  if {$gate eq "event"} {
    lappend groups [list $targets]
  }
  if {[lindex $output 0] eq "data"} {
    lappend groups [list [centre [inst_of [dict get $data_flops [lindex $output 1]]]]]
  } elseif {$output eq "event"} {
    lappend groups [list [centre [dict get $placed event]]]
  }

  # take the free cell with the least distance to what it joins, nearest place of each net
  set best ""
  set best_cost 1e18
  foreach inst [dict get $free $master] {
    set here [centre $inst]
    set cost 0
    foreach places $groups {
      set cost [expr {$cost + [tcl::mathfunc::min {*}[lmap place $places {distance $here $place}]]}]
    }
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $inst
    }
  }
  if {$best eq ""} {
    error "ECO: no free $master left for $gate"
  }
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
  dict set placed $gate $best
  dict set joins $gate $groups
}
dict set sources event_n [pin_net [[dict get $placed event] getName] QN]

# Take the reset from the reset net nearest to the gate that reads it and free of M7
set reader [centre [dict get $placed next_n]]
set reset ""
set reset_distance 1e18
foreach net $reset_nets {
  if {"M7" in [wire_layers $net]} {
    continue
  }
  foreach place [net_places $net] {
    if {[distance $reader $place] < $reset_distance} {
      set reset_distance [distance $reader $place]
      set reset $net
    }
  }
}
puts [format "ECO: reset taken from %s, %.1f um from its reader" [$reset getName] [um $reset_distance]]

# write the plan with the distance from each cell to the farthest logic it joins
set channel [open $reports/eco_spares.txt w]
puts $channel "instance master group distance_um"
set plan_rows {}
foreach {gate master inputs output} $plan {
  set inst [dict get $placed $gate]
  set here [centre $inst]
  set farthest 0
  foreach places [dict get $joins $gate] {
    set farthest [expr {max($farthest, [tcl::mathfunc::min {*}[lmap place $places {distance $here $place}]])}]
  }
  set group [lindex [split [$inst getName] _] 1]
  puts $channel [format "%s %s %s %.1f" [$inst getName] $master $group [um $farthest]]
  puts [format "ECO: %-16s %-28s %-14s %5.1f um" $gate [$inst getName] $group [um $farthest]]
}
close $channel

# Connect the plan. Each taken cell and each tie net that loses a pin is released first.
# Nets fall in three kinds for routing: new nets, nets that lose a pin (routed again whole),
# and existing nets that only gain pins, which keep every wire and get a branch.
set new_nets {}
set lost_nets [dict create]
set gained [dict create]
proc take_pin {iterm net} {
  global lost_nets gained
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old isDoNotTouch]} {
      $old setDoNotTouch 0
    }
    dict set lost_nets [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
}

foreach {gate master inputs output} $plan {
  set inst [dict get $placed $gate]
  $inst setDoNotTouch 0
}
foreach {gate master inputs output} $plan {
  set inst [dict get $placed $gate]
  if {$gate ne "event"} {
    set net [odb::dbNet_create $block eco_$gate]
    $net setSigType SIGNAL
    lappend new_nets $net
    [$inst findITerm Y] connect $net
    dict set outputs $gate $net
  }
}
foreach {gate master inputs output} $plan {
  set inst [dict get $placed $gate]
  foreach {pin source} $inputs {
    lassign $source kind name
    set iterm [$inst findITerm $pin]
    switch $kind {
      net {
        set net [dict get $sources $name]
        dict lappend gained [$net getName] $iterm
      }
      gate {
        set net [dict get $outputs $name]
      }
      data {
        set net [[[inst_of [dict get $data_flops $name]] findITerm D] getNet]
      }
      reset {
        set net $reset
        dict lappend gained [$net getName] $iterm
      }
    }
    take_pin $iterm $net
  }
  if {[lindex $output 0] eq "data"} {
    take_pin [[inst_of [dict get $data_flops [lindex $output 1]]] findITerm D] [dict get $outputs $gate]
  } elseif {$output eq "event"} {
    take_pin [[dict get $placed event] findITerm D] [dict get $outputs $gate]
  }
}

# A net that gained pins and lost none keeps its wiring; one that lost a pin is routed again
foreach name [dict keys $lost_nets] {
  dict unset gained $name
}
foreach name [dict keys $gained] {
  if {[dict exists $lost_nets $name]} {
    error "ECO: $name both gains and loses pins"
  }
}
foreach name [dict keys $lost_nets] {
  set net [$block findNet $name]
  foreach layer [wire_layers $net] {
    if {$layer in {M7 M8 M9}} {
      error "ECO: $name loses a pin and has wiring on $layer, which must stay"
    }
  }
}
set m7_kept 0
foreach name [dict keys $gained] {
  if {"M7" in [wire_layers [$block findNet $name]]} {
    incr m7_kept
  }
}
puts [format "ECO: %d new nets, %d nets routed again whole, %d nets that keep their wiring and gain a branch (%d of them with M7 wiring)" \
  [llength $new_nets] [dict size $lost_nets] [dict size $gained] $m7_kept]

# record the routed length of every changed net before the change
set channel [open $reports/7_1_lengths.txt w]
puts $channel "net kind length_before_um"
foreach net $new_nets {
  puts $channel "[$net getName] new 0.0"
}
foreach {kind names} [list whole [dict keys $lost_nets] branch [dict keys $gained]] {
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    puts $channel [format "%s %s %.1f" $name $kind [expr {$wire eq "NULL" ? 0.0 : [um [$wire getLength]]}]]
  }
}
close $channel

# write the connectivity of release 2.1 with the wiring that stays
foreach name [dict keys $lost_nets] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
write_def $results/7_1_connect.def
set channel [open $results/7_1_nets.txt w]
foreach net $new_nets {
  puts $channel "whole [$net getName]"
}
foreach name [dict keys $lost_nets] {
  puts $channel "whole $name"
}
close $channel
puts "ECO: wrote $results/7_1_connect.def"

# Route the change with every other wire held. Each held net becomes special, with its
# shapes as special wires, which the router neither moves nor reroutes. A net that only
# gains pins lends the router one of its wire pieces near the new pins as the pin of a
# branch net, which takes the new pins; its wiring joins the net again when the DEF is
# assembled. Only the changed wiring leaves this session.
set branch_layers $::env(ECO_ANCHOR_LAYERS)
set anchors [dict create]
set index 0
foreach name [dict keys $gained] {
  set net [$block findNet $name]
  set places [lmap iterm [dict get $gained $name] {centre [$iterm getInst]}]
  set best ""
  set best_cost 1e18
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia] || [[$shape getTechLayer] getName] ni $branch_layers} {
      continue
    }
    if {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin]) < 4 * min([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])} {
      continue
    }
    set cost 0
    foreach place $places {
      lassign $place x y
      set dx [expr {$x < [$shape xMin] ? [$shape xMin] - $x : ($x > [$shape xMax] ? $x - [$shape xMax] : 0)}]
      set dy [expr {$y < [$shape yMin] ? [$shape yMin] - $y : ($y > [$shape yMax] ? $y - [$shape yMax] : 0)}]
      set cost [expr {$cost + $dx + $dy}]
    }
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  if {$best eq ""} {
    error "ECO: $name has no wire piece on $branch_layers to branch from"
  }
  dict set anchors $name [list eco_branch_$index $best]
  incr index
}

set channel [open $results/7_1_nets.txt a]
foreach name [dict keys $anchors] {
  lassign [dict get $anchors $name] branch piece
  puts $channel "branch $branch $name $piece"
}
close $channel

# hold the wiring of every net that the change does not route
set held 0
set start [clock seconds]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $lost_nets $name]} {
    continue
  }
  set lent ""
  if {[dict exists $anchors $name]} {
    set lent [lindex [dict get $anchors $name] 1]
  }
  set special [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } elseif {$lent ne "" && $lent eq [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
      set lent ""
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy [$net getWire]
  $net setSpecial
  incr held
}
puts "ECO: $held nets held as special wiring in [expr {[clock seconds] - $start}] s"

# branch nets with the lent piece as their pin
foreach name [dict keys $anchors] {
  lassign [dict get $anchors $name] branch piece
  set net [odb::dbNet_create $block $branch]
  $net setSigType SIGNAL
  foreach iterm [dict get $gained $name] {
    $iterm disconnect
    $iterm connect $net
  }
  set term [odb::dbBTerm_create $net ${branch}_anchor]
  $term setIoType INOUT
  set pin [odb::dbBPin_create $term]
  lassign $piece layer x_low y_low x_high y_high
  odb::dbBox_create $pin [$tech findLayer $layer] $x_low $y_low $x_high $y_high
  $pin setPlacementStatus FIRM
}

# route the changed nets on the lower layers only
set_routing_layers -signal $::env(ECO_MIN_LAYER)-$::env(ECO_MAX_LAYER)
global_route -verbose
detailed_route -output_drc $reports/7_2_route_drc.rpt -verbose 1
write_def $results/7_2_route.def
puts "ECO: wrote $results/7_2_route.def"

# Sort the router's remaining faults. Where a branch meets its lent piece, the piece and
# the held wire beside it belong to one net once the DEF is assembled, so faults between
# a net and its own branch at the lent piece are not faults of the result.
set channel [open $reports/7_2_route_drc.rpt]
set text [read $channel]
close $channel
set real 0
set joined 0
foreach violation [regexp -all -inline {violation type: [^\n]*\n\s*srcs:[^\n]*\n\s*bbox[^\n]*} $text] {
  regexp {srcs: ([^\n]*)} $violation -> sources
  set nets [lsort -unique [regexp -all -inline {net:[^ ]+} $sources]]
  set own 0
  foreach name [dict keys $anchors] {
    set branch [lindex [dict get $anchors $name] 0]
    if {[llength $nets] > 0 && [llength [lsearch -all -inline -not -regexp $nets "^net:($name|$branch)\$"]] == 0} {
      set own 1
    }
  }
  if {$own} {
    incr joined
  } else {
    incr real
    puts "ECO: router fault: [string map {\n { } \t { }} $violation]"
  }
}
puts "ECO: router faults left: $real, and $joined between a net and its own branch at the lent piece"
if {$real > 0} {
  error "ECO: the change does not route clean"
}
