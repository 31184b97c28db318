# Functional ECO: clear DROPS and MAX_PIVOT on a write

set load_odb $::env(ECO_START_ODB)
source flow/corners.tcl
source flow/report.tcl
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set results $::env(ECO_RESULTS)
set reports $results/reports
file mkdir $reports

# Find the flops of one register by its RTL name, as a list indexed by bit
proc register_bits {pattern width} {
  set bits [lrepeat $width ""]
  set expression [format {^%s\\?\[([0-9]+)\\?\]\$} [string map {. \\.} $pattern]]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $expression [$inst getName] -> bit]} {
      if {$bit >= $width || [lindex $bits $bit] ne ""} {
        error "ECO: $pattern has an unexpected or doubled bit [$inst getName]"
      }
      lset bits $bit $inst
    }
  }
  if {"" in $bits} {
    error "ECO: $pattern has fewer than $width flops"
  }
  return $bits
}

# Find a single-bit register's flop by its RTL name
proc register_flop {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp [format {^%s\$} [string map {. \\.} $pattern]] [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "ECO: $pattern matches [llength $found] flops"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "ECO: [$inst getName]/$pin is not connected"
  }
  return $net
}

# Make a cell at a place, joined to its nets by pin name; the last pair names the output
proc add_cell {name master_name x y connections} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no cell $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  lappend ::added $inst
  return $inst
}

# Name each new net after its driver, with a suffix, because netlist readers refuse a net
# and a cell of one name
proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $net setSigType SIGNAL
  lappend ::new_nets $net
  return $net
}

# Centre of a list of cells, in database units
proc centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  set count [llength $insts]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# time the released layout on its extracted wires
read_spef $::env(ECO_START_SPEF)
report_stage 7_eco_start $reports
set channel [open $reports/7_eco_start.txt w]
foreach {name value} [timing_figures] {
  puts $channel "$name\t$value"
}
close $channel

# Note every cell's master and place, and every net's pins
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# counters and the access registers of the core side
set drop_words [register_bits u_front_end.u_spec_input.drop_words 16]
set drop_snapshots [register_bits u_front_end.u_accumulator.drop_snapshots 16]
set max_pivot [register_bits u_eigensolver.u_seq.max_pivot 8]
set responder u_apb_bridge.u_responder
set request [register_flop $responder.reg_req]
set write [register_flop $responder.reg_write]
set address [register_bits $responder.reg_addr 10]
puts "ECO: found 40 counter flops and 12 access flops"

# Each flop has only QN, so the decode takes the inverted access bits. Words 0x00A (DROPS)
# and 0x00C (MAX_PIVOT) share request, write, address bit 3 and zeros in bits 9 to 4 and 0.
foreach flop [concat $drop_words $drop_snapshots $max_pivot [list $request $write] $address] {
  if {[$flop findITerm QN] eq "NULL" || [$flop findITerm D] eq "NULL"} {
    error "ECO: [$flop getName] is not a flop with D and QN"
  }
}
set inverted {}
foreach bit {0 1 2 3 4 5 6 7 8 9} {
  dict set inverted $bit [pin_net [lindex $address $bit] QN]
}
set request_n [pin_net $request QN]
set write_n [pin_net $write QN]
set changed_nets [concat [list $request_n $write_n] [dict values $inverted]]

# remove the row fill, keeping decoupling cells, and note it to put it back later
set fill {}
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}
puts "ECO: took out [llength $fill] fill cells"

global_route -start_incremental
set added {}
set new_nets {}

# decode next to the access registers
lassign [centre [concat [list $request $write] $address]] x y
set upper [add_net eco_clear_decode_upper]
add_cell eco_clear_decode_upper AND3x1_ASAP7_75t_R $x $y \
  [list A [dict get $inverted 7] B [dict get $inverted 8] C [dict get $inverted 9] Y $upper]
set lower [add_net eco_clear_decode_lower]
add_cell eco_clear_decode_lower AND4x1_ASAP7_75t_R $x $y \
  [list A [dict get $inverted 0] B [dict get $inverted 4] C [dict get $inverted 5] D [dict get $inverted 6] Y $lower]
set access [add_net eco_clear_decode_access]
add_cell eco_clear_decode_access NOR3x1_ASAP7_75t_R $x $y \
  [list A $request_n B $write_n C [dict get $inverted 3] Y $access]
set common [add_net eco_clear_decode_common]
add_cell eco_clear_decode_common AND3x1_ASAP7_75t_R $x $y [list A $upper B $lower C $access Y $common]
set address_1 [add_net eco_clear_address_1]
add_cell eco_clear_address_1 INVx1_ASAP7_75t_R $x $y [list A [dict get $inverted 1] Y $address_1]
set address_2 [add_net eco_clear_address_2]
add_cell eco_clear_address_2 INVx1_ASAP7_75t_R $x $y [list A [dict get $inverted 2] Y $address_2]

# active-low strobes: DROPS has bit 1 set and bit 2 clear, MAX_PIVOT the other way round
set drops_n [add_net eco_clear_drops_n]
add_cell eco_clear_drops_n NAND3x1_ASAP7_75t_R $x $y [list A $common B $address_1 C [dict get $inverted 2] Y $drops_n]
set pivot_n [add_net eco_clear_pivot_n]
add_cell eco_clear_pivot_n NAND3x1_ASAP7_75t_R $x $y [list A $common B $address_2 C [dict get $inverted 1] Y $pivot_n]

# Carry each strobe to its unit through one buffer at the middle of the counter's flops,
# and gate each counter bit's next value there
set strobes [list \
  drop_words $drop_words $drops_n \
  drop_snapshots $drop_snapshots $drops_n \
  max_pivot $max_pivot $pivot_n]
foreach {counter flops strobe} $strobes {
  lassign [centre $flops] x y
  set local [add_net eco_clear_${counter}_n]
  add_cell eco_clear_${counter}_buffer BUFx2_ASAP7_75t_R $x $y [list A $strobe Y $local]
  set bit 0
  foreach flop $flops {
    set data [pin_net $flop D]
    lappend changed_nets $data
    set gated [add_net eco_clear_${counter}_$bit]
    [$flop findITerm D] disconnect
    lassign [$flop getLocation] x y
    add_cell eco_clear_${counter}_$bit AND2x2_ASAP7_75t_R $x $y [list A $data B $local Y $gated]
    [$flop findITerm D] connect $gated
    incr bit
  }
}
global_connect
puts "ECO: added [llength $added] cells and [llength $new_nets] nets; [llength $changed_nets] nets change their pins"

# Legalize the new cells alone, with every cell of the release locked where it stands
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Report how far legalization took each new cell from its aim
set channel [open $reports/7_eco_cells.txt w]
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $channel [format "%-36s %-22s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
close $channel

# Take the wires off every net whose pins changed, and route those and the new nets
foreach net $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/7_eco_congestion.rpt
detailed_route -output_drc $reports/7_eco_drc.rpt -verbose 1
puts "ECO: new and changed nets routed"

# keep the list of fill for the repair stage, which puts it back
set channel [open $results/7_eco_fill.txt w]
foreach entry $fill {
  puts $channel $entry
}
close $channel
set channel [open $results/7_eco_nets.txt w]
foreach net [concat $new_nets $changed_nets] {
  puts $channel [$net getName]
}
close $channel

write_db $results/7_1_edit.odb
puts "ECO: wrote $results/7_1_edit.odb"
