# Stage reports

# Write the worst paths of a stage and print its slack at both corners
proc report_stage {stage reports} {
  report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup.rpt
  report_checks -path_delay min -corner fast -group_path_count 20 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $reports/${stage}_hold.rpt
  report_checks -path_delay min -corner shift_fast -group_path_count 10 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 >> $reports/${stage}_hold.rpt
  report_checks -path_delay max -group_path_count 200 -sort_by_slack -format end > $reports/${stage}_ends.rpt
  report_checks -path_delay min -group_path_count 200 -sort_by_slack -format end >> $reports/${stage}_ends.rpt
  puts [format "Timing: %s, setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $stage \
    [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::worst_slack -min] [sta::total_negative_slack -min]]
  report_design_area
  report_cell_usage > $reports/${stage}_cells.rpt
  report_gate_enables $stage $reports
}

# Count the buffers and inverters on the reset nets: the trees behind core_rst_n and apb_rst_n,
# through the test bypass of each reset synchronizer, up to the logic that the resets enter.
proc count_reset_buffers {} {
  set block [ord::get_db_block]
  set test_nets [buffer_tree_nets [list [[$block findBTerm test_mode] getNet]]]
  set nets {}
  foreach port {core_rst_n apb_rst_n} {
    lappend nets [[$block findBTerm $port] getNet]
  }
  set reset_nets [buffer_tree_nets $nets]

  # Follow each bypass cell, which both a reset pin and test_mode enter, to its own tree
  set bypass {}
  foreach net $reset_nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      foreach other [$inst getITerms] {
        if {[$other isInputSignal] && [$other getNet] in $test_nets} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend bypass [$output getNet]
            }
          }
        }
      }
    }
  }
  set reset_nets [concat $reset_nets [buffer_tree_nets $bypass]]
  set buffers 0
  foreach net [lsort -unique $reset_nets] {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
      incr buffers
    }
  }
  return [list [llength [lsort -unique $reset_nets]] $buffers]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# Nets reached from these nets through buffers and inverters alone
proc buffer_tree_nets {nets} {
  set found {}
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || $net in $found} {
        continue
      }
      lappend found $net
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_buffer $inst]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# Slack and limit figures of every scene, as name and value pairs in ps
proc timing_figures {} {
  set figures {}
  foreach scene {slow fast shift_slow shift_fast} {
    lappend figures "setup WNS $scene" [sta::worst_slack -max -scene $scene]
    lappend figures "setup TNS $scene" [sta::total_negative_slack -max -scene $scene]
    lappend figures "hold WNS $scene" [sta::worst_slack -min -scene $scene]
    lappend figures "hold TNS $scene" [sta::total_negative_slack -min -scene $scene]
  }
  lappend figures "hold ends under margin" [hold_ends_under $::env(ECO_HOLD_MARGIN)]

  # count limit violations with the test pins free, as repair_limits sees them
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports {scan_en test_mode}]
  }
  set_mode func
  lappend figures "slew violations" [sta::max_slew_violation_count]
  lappend figures "capacitance violations" [sta::max_capacitance_violation_count]
  lappend figures "fanout violations" [sta::max_fanout_violation_count]
  read_constraints
  return $figures
}

# Count the endpoints whose hold slack in any scene lies under a margin
proc hold_ends_under {margin} {
  set count 0
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                  -unique_paths_to_endpoint -slack_max $margin] {
    incr count
  }
  return $count
}

# Write each memory clock pin's arrival and its lead on the registers' mean, in both corners
proc report_memory_clocks {file} {
  set slow_mean [mean_clock_arrival core_clk slow]
  set fast_mean [mean_clock_arrival core_clk fast]
  set channel [open $file w]
  puts $channel [format "%-60s %8s %8s %9s %9s" pin slow_ps fast_ps slow_lead fast_lead]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin_name $::env(MEMORY_CLOCK_PINS) {
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin "[$inst getName]/$pin_name"
      set slow [rise_arrival $pin slow]
      set fast [rise_arrival $pin fast]
      puts $channel [format "%-60s %8.1f %8.1f %9.1f %9.1f" $pin $slow $fast \
        [expr {$slow_mean - $slow}] [expr {$fast_mean - $fast}]]
    }
  }
  puts $channel [format "registers: %.1f ps slow, %.1f ps fast" $slow_mean $fast_mean]
  close $channel
}

# Late arrival of a rising clock edge at a pin, in one scene
proc rise_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at $pin in scene $scene"
  }
  return $late
}
