# Pin placement

# The SoC top has wired release 1.1's abstract, so every signal pin is placed fixed at the
# shape that abstract gives it, and a new netlist can move none of them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# read the signal pins of the reference abstract
set channel [open $::env(PIN_REFERENCE_LEF)]
set text [read $channel]
close $channel
set shapes {}
foreach {match name body} [regexp -all -inline {PIN (\S+)\n(.*?)END \1\n} $text] {
  if {![regexp {USE SIGNAL} $body]} {
    continue
  }
  if {![regexp {LAYER (\S+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $body -> layer x_low y_low x_high y_high]} {
    error "Floorplan: no shape for pin $name in $::env(PIN_REFERENCE_LEF)"
  }
  dict set shapes $name [list $layer $x_low $y_low $x_high $y_high]
}
if {![regexp {SIZE (\S+) BY (\S+) ;} $text -> lef_width lef_height]} {
  error "Floorplan: no size in $::env(PIN_REFERENCE_LEF)"
}

# check the die against the abstract's size
set die [$block getDieArea]
if {[$die xMax] - [$die xMin] != round($lef_width * $dbu) || [$die yMax] - [$die yMin] != round($lef_height * $dbu)} {
  error "Floorplan: die differs from the reference abstract's $lef_width x $lef_height um"
}

# place each port at its shape's centre and fix it
set placed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $shapes $name]} {
    error "Floorplan: port $name has no pin in the reference abstract"
  }
  lassign [dict get $shapes $name] layer x_low y_low x_high y_high
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {($x_low + $x_high) / 2.0}] [expr {($y_low + $y_high) / 2.0}]] \
    -pin_size [list [expr {$x_high - $x_low}] [expr {$y_high - $y_low}]]
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "Floorplan: pin $name is not fixed"
    }
  }
  dict unset shapes $name
  incr placed
}
if {[dict size $shapes] > 0} {
  error "Floorplan: pins of the reference abstract without a port: [dict keys $shapes]"
}
puts "Floorplan: $placed signal pins fixed at the reference abstract's shapes"
