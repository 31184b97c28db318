# Clock gates

# Clock gates with their clock pin, output pin and advance in ps: a gate that drives a memory's
# clock pin sits beside the memory, ahead of the registers by the memory's lead and its own stage
proc gate_advance_pins {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set advance $::env(REGISTER_GATE_ADVANCE)
    set output_net [[$inst findITerm GCLK] getNet]
    if {$output_net ne "NULL"} {
      foreach iterm [$output_net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
          set advance $::env(MEMORY_GATE_ADVANCE)
        }
      }
    }
    set name [$inst getName]
    lappend gates [list [sta::find_pin $name/CLK] [sta::find_pin $name/GCLK] $advance]
  }
  return $gates
}

# With ideal clocks every clock pin arrives at once, and a gate's enable check would look easier
# by the gate's advance than it is after the tree. Put each gate's clock pin ahead by its advance,
# and keep its registers at the ideal edge. Placement alone does this: the tree builder would
# take such latencies as given, and after the tree a latency on a pin overrides the propagated
# clock there.
proc apply_gate_advance {} {
  foreach gate [gate_advance_pins] {
    lassign $gate clock_pin output_pin advance
    set_clock_latency [expr {-$advance}] $clock_pin
    set_clock_latency 0 $output_pin
  }
}

# Slack of the clock gate enable checks at the slow corner, by kind: the memory gates, the
# register gates that synthesis inferred, and the gates of the RTL's other wrappers
proc report_gate_enables {stage reports} {
  set kinds {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set kind register
    set output_net [[$inst findITerm GCLK] getNet]
    if {$output_net ne "NULL"} {
      foreach iterm [$output_net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
          set kind memory
        }
      }
    }
    set name [$inst getName]
    if {$kind eq "register" && ![string match *clockgate* $name]} {
      set kind wrapper
    }
    set slack [get_property [sta::find_pin $name/ENA] slack_max]
    if {$slack eq "" || $slack eq "INF"} {
      error "Timing: enable of clock gate $name is untimed"
    }
    dict lappend kinds $kind [list $slack $name]
  }
  set channel [open $reports/${stage}_gate_enables.rpt w]
  puts $channel [format "%-10s %6s %10s %10s  %s" kind gates worst_ps median_ps worst_gate]
  dict for {kind entries} $kinds {
    set sorted [lsort -real -index 0 $entries]
    lassign [lindex $sorted 0] worst worst_name
    set median [lindex $sorted [expr {[llength $sorted] / 2}] 0]
    puts $channel [format "%-10s %6d %10.1f %10.1f  %s" $kind [llength $sorted] $worst $median $worst_name]
    puts [format "Timing: %s, %d %s gate enables, worst %.1f ps, median %.1f ps" $stage [llength $sorted] \
      $kind $worst $median]
  }
  foreach entry [lsort -real -index 0 [concat {*}[dict values $kinds]]] {
    puts $channel [format "%10.1f  %s" {*}$entry]
  }
  close $channel
}
