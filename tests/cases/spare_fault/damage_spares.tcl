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
  default {
    error "Fault: unknown fault '$::env(FAULT)'"
  }
}

file mkdir [file dirname $::env(FAULT_DEF)]
write_def $::env(FAULT_DEF)
