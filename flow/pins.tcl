# Pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Read the signal pins of the reference abstract line by line, because a pattern over the
# whole file backtracks for minutes in some Tcl builds.
set shapes {}
set name ""
set channel [open $::env(PIN_REFERENCE_LEF)]
while {[gets $channel line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    SIZE {
      lassign $words - lef_width - lef_height
    }
    PIN {
      set name [lindex $words 1]
      set signal 0
      set layer ""
      set rect {}
    }
    USE {
      set signal [expr {[lindex $words 1] eq "SIGNAL"}]
    }
    LAYER {
      if {$layer eq ""} {
        set layer [lindex $words 1]
      }
    }
    RECT {
      if {[llength $rect] == 0} {
        set rect [lrange $words 1 4]
      }
    }
    END {
      if {$name ne "" && [lindex $words 1] eq $name} {
        if {$signal && [llength $rect] != 4} {
          error "Floorplan: no shape for pin $name in $::env(PIN_REFERENCE_LEF)"
        }
        if {$signal} {
          dict set shapes $name [list $layer {*}$rect]
        }
        set name ""
      }
    }
  }
}
close $channel
if {![info exists lef_width]} {
  error "Floorplan: no size in $::env(PIN_REFERENCE_LEF)"
}

# every port needs a pin in the abstract, and every pin a port
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
foreach name $ports {
  if {![dict exists $shapes $name]} {
    error "Floorplan: port $name has no pin in the reference abstract"
  }
}
set extra [lmap name [dict keys $shapes] {expr {$name in $ports ? [continue] : $name}}]
if {[llength $extra] > 0} {
  error "Floorplan: pins of the reference abstract without a port: $extra"
}

if {![info exists ::env(PIN_EDGES)] || [llength $::env(PIN_EDGES)] == 0} {
  # The SoC top has wired this abstract, so every signal pin is placed fixed at the
  # shape that it gives, and a new netlist can move none of them.
  if {[$die xMax] - [$die xMin] != round($lef_width * $dbu) || [$die yMax] - [$die yMin] != round($lef_height * $dbu)} {
    error "Floorplan: die differs from the reference abstract's $lef_width x $lef_height um"
  }
  foreach name $ports {
    lassign [dict get $shapes $name] layer x_low y_low x_high y_high
    place_pin -pin_name $name -layer $layer \
      -location [list [expr {($x_low + $x_high) / 2.0}] [expr {($y_low + $y_high) / 2.0}]] \
      -pin_size [list [expr {$x_high - $x_low}] [expr {$y_high - $y_low}]]
  }
  set placement "at the reference abstract's shapes"
} else {
  # Take only each pin's edge, its order along the edge and its size from the abstract,
  # and place the pins of an edge at the pitch and position that the settings give.
  set edges {}
  foreach name $ports {
    lassign [dict get $shapes $name] layer x_low y_low x_high y_high
    if {$x_low == 0} {
      set edge west
      set along $y_low
    } elseif {$x_high == $lef_width} {
      set edge east
      set along $y_low
    } elseif {$y_low == 0} {
      set edge south
      set along $x_low
    } elseif {$y_high == $lef_height} {
      set edge north
      set along $x_low
    } else {
      error "Floorplan: pin $name of the reference abstract is on no edge"
    }
    dict lappend edges $edge [list $name $along [expr {$x_high - $x_low}] [expr {$y_high - $y_low}]]
  }

  set die_width [expr {double([$die dx]) / $dbu}]
  set die_height [expr {double([$die dy]) / $dbu}]
  set core [$block getCoreArea]
  set placement "by edge, order and pitch"
  foreach {edge layer_name pitch anchor position} $::env(PIN_EDGES) {
    if {![dict exists $edges $edge]} {
      error "Floorplan: the reference abstract has no pin on the $edge edge"
    }
    set pins [lsort -real -index 1 [dict get $edges $edge]]
    dict unset edges $edge

    # find the layer's tracks across the edge
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$edge in {west east}} {
      set tracks [$grid getGridY]
      set low [$core yMin]
      set high [$core yMax]
    } else {
      set tracks [$grid getGridX]
      set low [$core xMin]
      set high [$core xMax]
    }
    set track_origin [lindex $tracks 0]
    set track_pitch [expr {[lindex $tracks 1] - $track_origin}]
    set step [expr {round($pitch * $dbu)}]
    if {$step % $track_pitch != 0} {
      error "Floorplan: pin pitch $pitch um on the $edge edge is not a whole number of $layer_name tracks"
    }

    # put the first pin on the track nearest to where the settings put it
    set span [expr {([llength $pins] - 1) * $step}]
    set first [expr {round($position * $dbu)}]
    if {$anchor eq "centre"} {
      set first [expr {$first - $span / 2}]
    } elseif {$anchor ne "start"} {
      error "Floorplan: pin anchor $anchor on the $edge edge is neither start nor centre"
    }
    set first [expr {$track_origin + round(double($first - $track_origin) / $track_pitch) * $track_pitch}]
    if {$first < $low || $first + $span > $high} {
      error "Floorplan: [llength $pins] pins on the $edge edge reach beyond the core's side"
    }

    set index 0
    foreach pin $pins {
      lassign $pin name along width height
      set centre [expr {double($first + $index * $step) / $dbu}]
      switch $edge {
        west {set location [list [expr {$width / 2.0}] $centre]}
        east {set location [list [expr {$die_width - $width / 2.0}] $centre]}
        south {set location [list $centre [expr {$height / 2.0}]]}
        north {set location [list $centre [expr {$die_height - $height / 2.0}]]}
      }
      place_pin -pin_name $name -layer $layer_name -location $location -pin_size [list $width $height]
      incr index
    }
    puts [format "Floorplan: %d pins on the %s edge on %s from %.3f to %.3f um" [llength $pins] $edge $layer_name \
      [expr {double($first) / $dbu}] [expr {double($first + $span) / $dbu}]]
  }
  if {[dict size $edges] > 0} {
    error "Floorplan: no pin settings for the [dict keys $edges] edge"
  }
}

# every pin fixed
foreach name $ports {
  foreach bpin [[$block findBTerm $name] getBPins] {
    if {[$bpin getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "Floorplan: pin $name is not fixed"
    }
  }
}
puts "Floorplan: [llength $ports] signal pins fixed $placement"
