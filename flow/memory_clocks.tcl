# Memory clock stages

# The cell in front of each memory clock pin: its instance, the pin it drives and its kind
proc memory_stages {} {
  set stages {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin_name $::env(MEMORY_CLOCK_PINS) {
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        error "Clock tree: [$inst getName]/$pin_name has no driver"
      }
      set cell [$driver getInst]
      set master [[$cell getMaster] getName]
      if {[string match ICG* $master]} {
        set kind gate
      } elseif {[string match BUF* $master]} {
        set kind buffer
      } else {
        error "Clock tree: [$inst getName]/$pin_name is driven by $master, neither a gate nor a buffer"
      }
      lappend stages [list $cell "[$inst getName]/$pin_name" $kind]
    }
  }
  return $stages
}

# Leads of a memory clock pin at both corners against the registers' mean arrivals
proc memory_leads {pin registers} {
  lassign $registers slow_mean fast_mean
  return [list [expr {$slow_mean - [rise_arrival $pin slow]}] [expr {$fast_mean - [rise_arrival $pin fast]}]]
}

# Larger of a memory clock pin's two errors against its aims
proc memory_lead_error {pin registers} {
  lassign [memory_leads $pin $registers] slow fast
  return [expr {max(abs($slow - $::env(MEMORY_CLOCK_LEAD_SLOW)), abs($fast - $::env(MEMORY_CLOCK_LEAD_FAST)))}]
}

# Give each memory clock stage the size of its kind that brings its pin nearest the aims. The
# sizes of a gate or a buffer differ by 6 to 20 ps of delay at SS, finer than the tree's taps.
# The script in update is run after each swap, for a wire estimate that must follow.
proc size_memory_stages {update label} {
  set db [ord::get_db]
  set resized 0

  # A stage's size moves its memory pin alone, so the registers' means are taken once.
  set registers [list [mean_clock_arrival core_clk slow] [mean_clock_arrival core_clk fast]]
  foreach stage [memory_stages] {
    lassign $stage cell pin kind
    set sizes [expr {$kind eq "gate" ? $::env(MEMORY_GATE_SIZES) : $::env(MEMORY_BUFFER_SIZES)}]
    set original [[$cell getMaster] getName]
    set best $original
    set best_error [memory_lead_error $pin $registers]
    set start_error $best_error
    foreach size $sizes {
      if {$size eq $original} {
        continue
      }
      $cell swapMaster [$db findMaster $size]
      eval $update
      set error [memory_lead_error $pin $registers]
      if {$error < $best_error} {
        set best $size
        set best_error $error
      }
    }
    $cell swapMaster [$db findMaster $best]
    eval $update
    lassign [memory_leads $pin $registers] slow fast
    if {$best ne $original} {
      incr resized
    }
    puts [format "%s: %s, %s to %s, error %.1f ps before and %.1f ps after, leads %.1f ps slow and %.1f ps fast" \
      $label $pin $original $best $start_error $best_error $slow $fast]
  }
  return $resized
}
