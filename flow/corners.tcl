# Design loading in both modes at both corners

source flow/gates.tcl

set_thread_count $::env(NUM_CORES)

# read the kit at the slow and the fast corner
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
  read_liberty $lib
}

read_db $::load_odb

source $::env(PLATFORM_DIR)/setRC.tcl

# Give M8 and M9 the extraction rules' resistance, because the platform leaves them at
# zero and the grid's drop analysis stops there.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The timer passes no clock edge through a clock gate whose test pin is held high, which would
# leave every register behind a gate untimed in shift. Hold the test pins' other loads high
# instead, at the ends of their buffer trees, so that shift hold repair sees those registers.
proc hold_test_loads {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  set block [ord::get_db_block]
  set held 0
  foreach port {scan_en test_mode} {
    set pending [list [[$block findBTerm $port] getNet] 1]
    while {[llength $pending] > 0} {
      set pending [lassign $pending net value]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
          lappend pending [[$inst findITerm Y] getNet] $value
        } elseif {[string match INV* $master]} {
          lappend pending [[$inst findITerm Y] getNet] [expr {1 - $value}]
        } elseif {![string match ICG* $master]} {
          set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
          if {$pin eq "NULL"} {
            error "Constraints: no timer pin for [$inst getName]/[[$iterm getMTerm] getName]"
          }
          set_case_analysis $value $pin
          incr held
        }
      }
    }
  }
  return $held
}

# Time each sign-off mode at both corners, as the sign-off does. Setup repair then works on
# the functional paths (shift setup has over 700 ps to spare), and hold repair on the
# functional and the shift paths, each under its own mode's case analysis. The reset bypass
# that test_mode opens is timed in neither mode, so repair adds nothing to the reset nets for it.
# The scenes slow and fast are the functional ones, which the stage reports name.
proc read_constraints {} {
  set_mode func
  read_sdc $::env(SDC_FILE)
  set_mode shift
  read_sdc $::env(SHIFT_SDC_FILE)
  hold_test_loads
  if {![info exists ::scenes_defined]} {
    define_scene slow -mode func -liberty $::env(SLOW_LIB_FILES)
    define_scene fast -mode func -liberty $::env(FAST_LIB_FILES)
    define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
    define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
    set ::scenes_defined 1
  }
  set_mode func
}

# Repair slew and load with scan_en and test_mode free, then read the constraints again.
# Each mode holds both pins constant, so repair would pass their buffer trees by, and the
# sign-off checks the limits on those trees in both modes.
proc repair_limits {} {
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports {scan_en test_mode}]
  }
  set_mode func
  repair_design
  read_constraints
}
