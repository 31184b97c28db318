# Port timing of the Liberty model against the flat layout

set side $::env(LIBERTY_SIDE)
set corner $::env(LIBERTY_CORNER)
set result $::env(LIBERTY_RESULT)
set groups $::env(LIBERTY_GROUPS)

proc progress {text} {
  puts "Liberty check $::corner $::side: $text"
  flush stdout
}

proc need_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    error "$path is missing or empty"
  }
  return $path
}

proc group_of {name} {
  foreach pattern $::groups {
    if {[string match $pattern $name]} {
      return $pattern
    }
  }
  return ""
}

# Worst path end of one kind (max or min) among those that the options select, as
# {slack start end exception}, or an empty list when no constrained path runs there
proc worst_path {kind args} {
  set worst {}
  foreach path_end [find_timing_paths -path_delay $kind -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set slack [get_property $path_end slack]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [get_property $path_end endpoint]] [$path_end is_path_delay]]
    }
  }
  return $worst
}

# Worst setup and hold path of every port, from an input or to an output
proc port_paths {} {
  set found {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction in {power ground}} {
      continue
    }
    if {$direction ni {input output}} {
      error "port $name is $direction, which the check does not handle"
    }
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach {check kind} {setup max hold min} {
      dict set found $name $check [worst_path $kind $option $port]
    }
    dict set found $name direction $direction
  }
  return $found
}

proc write_ports {channel label paths} {
  dict for {name fields} $paths {
    foreach check {setup hold} {
      set worst [dict get $fields $check]
      if {![llength $worst]} {
        set worst {none - - 0}
      }
      lassign $worst slack start end exception
      puts $channel [join [list $label $name [group_of $name] [dict get $fields direction] $check \
        $slack $exception $start $end] \t]
    }
  }
}

# Flat layout with the committed constraints
proc run_flat {} {
  foreach library $::env(LIBERTY_CELL_LIBS) {
    read_liberty [need_file $library]
  }
  set layout [need_file $::env(LIBERTY_FLAT_LAYOUT)]
  if {[file extension $layout] eq ".def"} {
    foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
      read_lef [need_file $lef]
    }
    read_def $layout
  } else {
    read_db $layout
  }
  read_spef [need_file $::env(LIBERTY_FLAT_SPEF)]
  progress "read $layout and $::env(LIBERTY_FLAT_SPEF)"

  # Read the constraints on the built tree, so that budgets count from the registers' mean arrival
  set ::clock_tree_built 1
  read_sdc [need_file $::env(LIBERTY_SDC)]

  # Find each clock's reference register and its early and late clock arrival
  set references {}
  foreach clock [lmap clock [all_clocks] { get_full_name $clock }] {
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
      error "the constraints give $clock no reference register, so port budgets do not count from the tree"
    }
    set pin [lindex $words $at+1]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      error "no clock arrival at [get_full_name $pin]"
    }
    dict set references $clock [list [get_full_name $pin] $early $late]
    progress [format "%s counts from %s, early %.2f, late %.2f" $clock [get_full_name $pin] $early $late]
  }

  # Hold the reference found here to the one that every output budget took from the constraints
  set outputs 0
  foreach {kind index} {max 1 min 2} {
    set path_ends [find_timing_paths -to [all_outputs] -path_delay $kind -group_path_count 100000 -endpoint_path_count 1]
    foreach path_end $path_ends {
      if {[$path_end is_path_delay] || ![$path_end is_output_delay]} {
        continue
      }
      set clock [get_full_name [$path_end target_clk]]
      set arrival [sta::time_sta_ui [$path_end target_clk_delay]]
      set expected [lindex [dict get $references $clock] $index]
      if {abs($arrival - $expected) > 0.01} {
        set port [get_full_name [get_property $path_end endpoint]]
        error "$port counts from a $clock arrival of $arrival, and the reference register has $expected"
      }
      incr outputs
    }
  }
  progress "$outputs output budgets count from the same references"

  # Time the ports as signed off, then without reconvergence pessimism removal, because the
  # removal credits the clock tree that a port register shares with the reference register,
  # and the top's own registers share none of it.
  set signed_off [port_paths]
  sta::set_crpr_enabled 0
  set compared [port_paths]
  progress "timed [dict size $compared] ports at the setup and hold checks"

  set channel [open $::result w]
  dict for {clock reference} $references {
    puts $channel [join [concat reference $clock $reference] \t]
  }
  write_ports $channel signoff $signed_off
  write_ports $channel port $compared
  close $channel
}

# Wrapper with every port of the model's cell wired to a top port of the same name
proc write_wrapper {cell_name path} {
  set cell [sta::find_liberty_cell $cell_name]
  if {$cell eq "NULL"} {
    error "no cell $cell_name in the model"
  }
  set names {}
  set declarations {}
  set connections {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} {
      continue
    }
    set name [$port name]
    set range ""
    if {[$port is_bus]} {
      set indices {}
      set members [$port member_iterator]
      while {[$members has_next]} {
        regexp {\[(\d+)\]$} [[$members next] name] -> index
        lappend indices $index
      }
      $members finish
      set range "\[[lindex $indices 0]:[lindex $indices end]\] "
    }
    lappend names $name
    lappend declarations "  [sta::liberty_port_direction $port] $range$name;"
    lappend connections "    .$name\($name\)"
  }
  $ports finish
  set channel [open $path w]
  puts $channel "module ${cell_name}_wrapper ([join $names {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  $cell_name u_block (\n[join $connections ,\n]\n  );"
  puts $channel "endmodule"
  close $channel
}

# Clock pins that the model relates to each data port, by its check and clock-to-output arcs
proc related_clocks {cell_name} {
  set related {}
  foreach arc_set [[sta::find_liberty_cell $cell_name] timing_arc_sets] {
    if {[$arc_set from] eq "NULL" || [$arc_set role] ni {setup hold "Reg Clk to Q"}} {
      continue
    }
    set data [[$arc_set to] name]
    set clock [[$arc_set from] name]
    if {![dict exists $related $data] || $clock ni [dict get $related $data]} {
      dict lappend related $data $clock
    }
  }
  return $related
}

# First entry that matches the port and gives the key, as the limits bind them
proc port_limit {name key} {
  foreach entry $::port_limits {
    if {[string match [dict get $entry name] $name] && [dict exists $entry $key]} {
      return [dict get $entry $key]
    }
  }
  return ""
}

proc nanoseconds {value} {
  sta::time_sta_ui [expr {$value * 1e-9}]
}

# Model in a wrapper, with the limits' clocks, budgets, drivers and loads
proc run_model {} {
  suppress_msg 1212
  foreach library $::env(LIBERTY_CELL_LIBS) {
    read_liberty [need_file $library]
  }
  read_liberty [need_file $::env(LIBERTY_MODEL)]
  set cell_name $::env(LIBERTY_CELL)
  set wrapper [file rootname $::result].v
  write_wrapper $cell_name $wrapper
  read_verilog $wrapper
  link_design ${cell_name}_wrapper
  progress "linked $::env(LIBERTY_MODEL) in $wrapper"

  # limits of this mode, from the driver script
  uplevel #0 [list source [need_file $::env(LIBERTY_LIMITS)]]

  # references measured on the flat layout
  set references {}
  set channel [open [need_file $::env(LIBERTY_FLAT_RESULT)]]
  foreach line [split [read $channel] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "reference"} {
      lassign $fields - clock pin early late
      dict set references $clock [list $early $late]
    }
  }
  close $channel

  # clocks
  set clock_of_pin {}
  foreach {clock limits} $::clock_limits {
    set source [get_ports -quiet $clock]
    if {![llength $source]} {
      error "the limits name clock $clock, and the model has no port of that name"
    }
    if {![dict exists $references $clock]} {
      error "the flat timing gave no reference arrival for $clock"
    }
    create_clock -name $clock -period [nanoseconds [dict get $limits period]] $source
    set_clock_uncertainty -setup [nanoseconds [dict get $limits setup]] [get_clocks $clock]
    set_clock_uncertainty -hold [nanoseconds [dict get $limits hold]] [get_clocks $clock]
    dict set clock_of_pin [get_full_name $source] $clock
  }
  set_propagated_clock [all_clocks]

  # Derate the model's delay arcs as the top's own OCV derate will, because the model writes its
  # clock-to-output arcs without derates, while its setup and hold arcs already hold them.
  set_timing_derate -early [expr {1.0 - $::env(LIBERTY_OCV)}] -cell_delay
  set_timing_derate -late [expr {1.0 + $::env(LIBERTY_OCV)}] -cell_delay
  set_timing_derate -early [expr {1.0 - $::env(LIBERTY_OCV)}] -net_delay
  set_timing_derate -late [expr {1.0 + $::env(LIBERTY_OCV)}] -net_delay

  # Count each budget from the reference register's clock arrival on the flat layout, because the
  # model's arcs hold the block's own clock latency and the top balances its registers to that arrival.
  set related [related_clocks $cell_name]
  set budgets 0
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    set driver [port_limit $name driver]
    set load [port_limit $name load_ff]
    if {$direction eq "input" && $driver ne ""} {
      set_driving_cell -lib_cell $driver $port
    }
    if {$direction eq "output" && $load ne ""} {
      set_load [sta::capacitance_sta_ui [expr {$load * 1e-15}]] $port
    }
    set percent [port_limit $name [expr {$direction eq "input" ? "input_pct" : "output_pct"}]]
    if {$percent eq "" || ![dict exists $related $name]} {
      continue
    }
    set add {}
    foreach pin [dict get $related $name] {
      if {![dict exists $clock_of_pin $pin]} {
        error "the model times $name on $pin, which the limits give no clock"
      }
      set clock [dict get $clock_of_pin $pin]
      set period [get_property [get_clocks $clock] period]
      lassign [dict get $references $clock] early late
      lassign $percent least most
      if {$direction eq "input"} {
        set_input_delay -clock $clock -max [expr {$most / 100.0 * $period + $late}] {*}$add $port
        set_input_delay -clock $clock -min [expr {$least / 100.0 * $period + $early}] -add_delay $port
      } else {
        set_output_delay -clock $clock -max [expr {$most / 100.0 * $period - $early}] {*}$add $port
        set_output_delay -clock $clock -min [expr {$least / 100.0 * $period - $late}] -add_delay $port
      }
      set add -add_delay
      incr budgets
    }
  }
  progress "set $budgets port budgets"

  set paths [port_paths]
  progress "timed [dict size $paths] ports at the setup and hold checks"
  set channel [open $::result w]
  write_ports $channel port $paths
  close $channel
}

if {[catch {
  file mkdir [file dirname $result]
  file delete -force $result
  if {$side eq "flat"} {
    run_flat
  } elseif {$side eq "model"} {
    run_model
  } else {
    error "LIBERTY_SIDE is $side, not flat or model"
  }
  progress "wrote $result"
} message]} {
  puts "Liberty check $corner $side: FAIL, $message"
  file delete -force $result
  exit 1
}
