# Design loading

set_thread_count $::env(NUM_CORES)

# read the kit
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}

# read the netlist or an earlier stage
if {[info exists ::load_odb]} {
  read_db $::load_odb
} else {
  read_verilog $::env(SYNTH_NETLIST)
  link_design $::env(DESIGN_NAME)
}

# Read the constraints with the object queries watched, and stop on any query that
# matches nothing, because such a constraint silently does nothing.
set ::unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename ::$query ::watched_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set result [::watched_QUERY {*}$args]
    if {[llength $result] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $result
  }]
}
read_sdc $::env(SDC_FILE)
foreach query $queries {
  rename ::$query {}
  rename ::watched_$query ::$query
}
if {[llength $::unmatched] > 0} {
  error "constraints that match nothing: [join $::unmatched {; }]"
}

source $::env(PLATFORM_DIR)/setRC.tcl

# Give M8 and M9 the extraction rules' resistance, because the platform leaves them at
# zero and the grid's drop analysis stops there.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_dont_use $::env(DONT_USE_CELLS)

# keep signals to M7 once tracks exist
if {[info exists ::load_odb]} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
