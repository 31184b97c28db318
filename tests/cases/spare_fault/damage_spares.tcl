# Damaged copies of the final layout for the spare check

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(SPARE_DEF)
set block [ord::get_db_block]

# spare gates by name, ties and flops aside
set gates {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match $::env(SPARE_PREFIX)_* [$inst getName]] && ![string match TIE* $master_name]
      && $master_name ne $::env(SPARE_FLOP)} {
    lappend gates [$inst getName]
  }
}
set gates [lsort -dictionary $gates]
puts "Fault: [llength $gates] spare gates in $::env(SPARE_DEF)"

switch $::env(FAULT) {
  removed {
    # take out the first gate of the first group
    set inst [$block findInst [lindex $gates 0]]
    set master_name [[$inst getMaster] getName]
    odb::dbInst_destroy $inst
    puts "Fault: removed [lindex $gates 0] ($master_name)"
  }
  floating {
    # take the last input of the first two-input gate off its tie
    foreach name $gates {
      set inputs [lmap iterm [[$block findInst $name] getITerms] {
        expr {[$iterm isInputSignal] && [$iterm getSigType] ni {POWER GROUND} ? $iterm : [continue]}
      }]
      if {[llength $inputs] >= 2} {
        set iterm [lindex $inputs end]
        $iterm disconnect
        puts "Fault: floating $name/[[$iterm getMTerm] getName]"
        break
      }
    }
  }
  unlisted {
    # Move the first input of the first gate that the ECO's list leaves out onto the output
    # of the nearest gate of the function. Flops, repeaters, clock gates and the scan output
    # gates are passed over, so that no clock or chain that the check traces changes.
    set listed {}
    set channel [open $::env(SPARE_USED)]
    gets $channel
    while {[gets $channel line] >= 0} {
      lappend listed [lindex $line 0]
    }
    close $channel
    set name [lindex [lmap gate $gates {expr {$gate in $listed ? [continue] : $gate}}] 0]
    if {$name eq ""} {
      error "Fault: every spare gate is listed as used"
    }
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest 1e18
    set source ""
    foreach other [$block getInsts] {
      set master_name [[$other getMaster] getName]
      if {[string match $::env(SPARE_PREFIX)_* [$other getName]] || [string match scan_out_* [$other getName]]
          || [[$other getMaster] isBlock]
          || [regexp {^(DFF|SDF|BUF|INV|CKINV|HB|TIE|ICG|TAPCELL|FILLER|DECAP)} $master_name]} {
        continue
      }
      set outputs [lmap iterm [$other getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
      if {[llength $outputs] != 1 || [[lindex $outputs 0] getNet] eq "NULL"
          || [llength [[[lindex $outputs 0] getNet] getBTerms]] > 0} {
        continue
      }
      set other_box [$other getBBox]
      set dx [expr {([$other_box xMin] + [$other_box xMax]) / 2 - $x}]
      set dy [expr {([$other_box yMin] + [$other_box yMax]) / 2 - $y}]
      set distance [expr {abs($dx) + abs($dy)}]
      if {$distance < $nearest} {
        set nearest $distance
        set source [[lindex $outputs 0] getNet]
      }
    }
    set iterm [lindex [lmap iterm [$inst getITerms] {
      expr {[$iterm isInputSignal] && [$iterm getSigType] ni {POWER GROUND} ? $iterm : [continue]}
    }] 0]
    $iterm disconnect
    $iterm connect $source
    puts "Fault: connected $name/[[$iterm getMTerm] getName] to [$source getName]"
  }
  default {
    error "Fault: unknown fault '$::env(FAULT)'"
  }
}

file mkdir [file dirname $::env(FAULT_DEF)]
write_def $::env(FAULT_DEF)
