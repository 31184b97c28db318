# Layout picture

set def_file [expr {[info exists ::env(LAYOUT_DEF)] ? $::env(LAYOUT_DEF) : "$::env(RESULTS_DIR)/6_final.def"}]
set folder [expr {[info exists ::env(PICTURE_DIR)] ? $::env(PICTURE_DIR) : "build/picture"}]
set width [expr {[info exists ::env(PICTURE_RAW_WIDTH)] ? $::env(PICTURE_RAW_WIDTH) : 1600}]
file mkdir $folder

# read the kit and the layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $def_file
puts "Picture: read $def_file"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc microns {box dbu} {
  set values {}
  foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    lappend values [format %.3f [expr {double($value) / $dbu}]]
  }
  return $values
}

# write the key: die, core, macros by function and the reserved M7 bands
set key_file $folder/layout_key.txt
set key [open $key_file w]
puts $key "layout\t$def_file"
puts $key [join [concat die die [microns $die $dbu]] "\t"]
puts $key [join [concat core core [microns [$block getCoreArea] $dbu]] "\t"]

# Name each macro by its function from its instance path. Banks 0 and 1 of the eigensolver
# hold the working matrix and banks 2 and 3 the eigenvectors.
set macro_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {u_accumulator\.g_bank\\?\[([0-9]+)\\?\]} $name -> index]} {
    set group accumulator
    set label "Accumulator bank $index"
  } elseif {[regexp {u_eigensolver\.g_bank\\?\[([0-9]+)\\?\]} $name -> index]} {
    if {$index < 2} {
      set group working
      set label "Working bank $index"
    } else {
      set group eigenvector
      set label "Eigenvector bank [expr {$index - 2}]"
    }
  } elseif {[regexp {g_lane\\?\[([0-9]+)\\?\]\.u_lane\..*u_memory} $name -> index]} {
    set group lane
    set label "Lane $index memory"
  } else {
    error "macro $name has no known function"
  }
  puts $key [join [concat $group [list $label] [microns [$inst getBBox] $dbu]] "\t"]
  incr macro_count
}

set m7 [[ord::get_db_tech] findLayer M7]
set band_count 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    puts $key [join [concat band band [microns $box $dbu]] "\t"]
    incr band_count
  }
}
close $key
puts "Picture: wrote $key_file with $macro_count macros and $band_count M7 bands"

# write the spare cells by group, for the picture of an ECO that used some
set spare_file $folder/spare_key.txt
set spare_key [open $spare_file w]
set spare_count 0
foreach inst [$block getInsts] {
  if {[regexp "^$::env(SPARE_PREFIX)_(\[^_\]+)_" [$inst getName] -> group]} {
    puts $spare_key [join [concat $group [$inst getName] [[$inst getMaster] getName] [microns [$inst getBBox] $dbu]] "\t"]
    incr spare_count
  }
}
close $spare_key
puts "Picture: wrote $spare_file with $spare_count spare cells"

# Show the placed cells and macros alone: no wires, fill, taps, blockages or names
set options {}
foreach control {"Nets/*" "Blockages/Routing" "Instances/Physical/*" "Misc/Instances/Names" "Misc/Scale bar"} {
  lappend options -display_option [list $control false]
}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend options -display_option [list "Layers/[$layer getName]" false]
  }
}
set picture $folder/layout_raw.png
save_image -area [microns $die $dbu] -width $width {*}$options $picture
puts "Picture: wrote $picture, $width pixels wide"
