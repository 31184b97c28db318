# Clock gate arrivals at one corner

# Time one corner per session. With both corners' Liberty loaded, the fast view takes
# the slow cells' delays, so run this script once for SS and once for FF.
set corner $::env(CORNER)
set signoff_dir $::env(SIGNOFF_DIR)
set constraints_dir $::env(CONSTRAINTS_DIR)
set out_file $::env(OUT_FILE)
puts "gates: corner $corner, layout $signoff_dir/layout/final.odb"

# read the corner's Liberty, in the sign-off's order
# The sign-off's copies of the flop libraries drop the condition on the gates' clock arcs, so
# the gates time as they did in the sign-off.
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set seq_dir $signoff_dir/liberty$kit
foreach vt {R L SL} {
  read_liberty $kit/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $kit/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
  read_liberty $kit/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $seq_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  read_liberty $kit/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
}

# read the routed layout, the Liberty of its macros and its extracted wires
read_db $signoff_dir/layout/final.odb
set block [ord::get_db_block]
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_masters [[$inst getMaster] getName] 1
  }
}
foreach macro [dict keys $macro_masters] {
  read_liberty $kit/$macro.lib
}
set spef $signoff_dir/parasitics/$corner.spef
read_spef $spef
puts "gates: read $spef"

# Read the functional constraints that the layout was built with behind the built tree,
# those of the 1.2 GHz grade unless the settings name others
set ::clock_tree_built 1
set sdc_name [expr {[info exists ::env(SDC_FILE)] ? [file tail $::env(SDC_FILE)] : "func_fast.sdc"}]
read_sdc $constraints_dir/$sdc_name

# Read the wires again, because the constraints' arrival queries leave reduced nets that later loads miss.
read_spef $spef
puts "gates: constraints read, clocks propagated"

# Early and late arrival of a rising clock edge at a pin, in ps
proc rise_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising core_clk arrival at $pin"
  }
  return [list $early $late]
}

# Output of one instance pin by direction
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Register and macro clock pins behind a net, through buffers and inverters
proc sinks_behind {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV)} $master]} {
          lappend next [[output_iterm $inst] getNet]
        } else {
          lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    set nets $next
  }
  return $found
}

# the memories, as the instances whose Liberty cell is a memory, with their clock pins
set memories {}
foreach cell [get_cells -hierarchical -filter "is_memory" *] {
  set clock_pins {}
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_clock]} {
      lappend clock_pins [lindex [split [get_full_name $pin] /] end]
    }
  }
  dict set memories [[sta::sta_to_db_inst $cell] getName] [lsort $clock_pins]
}
puts "gates: [dict size $memories] memories"

set rows {}
proc add_row {kind name pin} {
  lassign [rise_arrival $pin] early late
  lappend ::rows [list $kind $name $pin $early $late [expr {($early + $late) / 2.0}]]
  return [expr {($early + $late) / 2.0}]
}

# the registers' mean, as the sign-off and the flow take it
set register_mean [expr {[mean_clock_arrival core_clk] * 1.0}]
puts [format "gates: registers' mean %.1f ps" $register_mean]
lappend rows [list registers core_clk mean - - $register_mean]

# each clock gate: its clock pin, its output and what it feeds
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  add_row gate_clock $name $name/CLK
  add_row gate_output $name $name/GCLK
  set sinks [sinks_behind [[$inst findITerm GCLK] getNet]]
  set times {}
  foreach pin $sinks {
    if {[dict exists $memories [file dirname $pin]]} {
      add_row gate_macro $name $pin
    } else {
      lappend times [rise_arrival $pin]
    }
  }
  if {[llength $times]} {
    set mids [lmap time $times { expr {([lindex $time 0] + [lindex $time 1]) / 2.0} }]
    set lates [lmap time $times { lindex $time 1 }]
    set earlies [lmap time $times { lindex $time 0 }]
    set mean [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]
    lappend rows [list gate_registers_mean $name [llength $mids] \
      [expr {[tcl::mathop::+ {*}$earlies] / [llength $earlies]}] [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}] $mean]
    lappend rows [list gate_registers_min $name [llength $mids] [tcl::mathfunc::min {*}$earlies] - [tcl::mathfunc::min {*}$mids]]
    lappend rows [list gate_registers_max $name [llength $mids] - [tcl::mathfunc::max {*}$lates] [tcl::mathfunc::max {*}$mids]]
  }
  puts [format "gates: %s, %d sinks" $name [llength $sinks]]
}

# each ungated memory clock pin: the wrapper's buffers from the tree's tap to the pin
foreach inst [$block getInsts] {
  if {![dict exists $memories [$inst getName]]} {
    continue
  }
  foreach pin_name [dict get $memories [$inst getName]] {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin "[$inst getName]/$pin_name"
    set chain {}
    set net [$iterm getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
      set cell [$driver getInst]
      if {![string match *u_macro_* [$cell getName]] || [string match ICG* [[$cell getMaster] getName]]} {
        break
      }
      set chain [linsert $chain 0 [$cell getName]]
      set net [[$cell findITerm A] getNet]
    }
    if {![llength $chain]} {
      continue
    }
    foreach cell $chain {
      add_row buffer_input $pin $cell/A
    }
    add_row buffer_macro $pin $pin
  }
}

# write the table
set channel [open $out_file w]
puts $channel [join {kind name pin early_ps late_ps mid_ps} \t]
foreach row $rows {
  puts $channel [join $row \t]
}
close $channel
puts "gates: wrote $out_file, [llength $rows] rows"
