# Hand-off views at one corner

set corner $::env(HANDOFF_CORNER)
set views $::env(HANDOFF_VIEWS)
set name $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)
set_thread_count $::env(HANDOFF_THREADS)

# read the kit at this corner alone
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(HANDOFF_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
puts "Handoff $corner: read $::env(HANDOFF_ODB) with [llength $::env(HANDOFF_LIB_FILES)] libraries"

# Time on the sign-off's extraction of the final layout. The kit has one set of extraction
# rules, so every corner reads the same file.
read_spef $::env(HANDOFF_SPEF)
puts "Handoff $corner: parasitics from $::env(HANDOFF_SPEF)"

# timing model
if {"liberty" in $views} {
  set ::clock_tree_built 1

  # Read the constraints with set_driving_cell turned into a no-op, because write_timing_model
  # counts the clock port's driving cell into every arc and the top drives the ports itself.
  rename ::set_driving_cell ::kept_set_driving_cell
  proc ::set_driving_cell {args} {
    incr ::skipped_drivers
  }
  set ::skipped_drivers 0
  read_sdc $::env(HANDOFF_SDC)
  rename ::set_driving_cell {}
  rename ::kept_set_driving_cell ::set_driving_cell
  puts "Handoff $corner: constraints read, $::skipped_drivers set_driving_cell lines left out"
  if {$::skipped_drivers == 0} {
    error "no set_driving_cell line was seen, so the constraints may have set drivers another way"
  }

  write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) ${name}_$corner.lib
  puts "Handoff $corner: wrote ${name}_$corner.lib"
}

# delivered constraints
if {"constraints" in $views} {
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  write_sdc $name.sdc
  puts "Handoff $corner: wrote $name.sdc"
}

# abstract
if {"abstract" in $views} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]

  # Turn the M7 band obstructions inside out, because the abstract keeps a block's obstructions
  # as they are: the bands become the gaps of an M7 obstruction over the rest of the die.
  set m7 [$tech findLayer M7]
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7} {
      lappend bands [list [$box xMin] [$box xMax]]
      odb::dbObstruction_destroy $obstruction
    }
  }
  set bands [lsort -integer -index 0 $bands]
  set free_start [$die xMin]
  foreach band $bands {
    odb::dbObstruction_create $block $m7 $free_start [$die yMin] [lindex $band 0] [$die yMax]
    set free_start [lindex $band 1]
  }
  odb::dbObstruction_create $block $m7 $free_start [$die yMin] [$die xMax] [$die yMax]
  if {[llength $bands] != $::env(M7_BANDS)} {
    error "found [llength $bands] M7 bands in the database, and the floorplan makes $::env(M7_BANDS)"
  }

  # Close M1 to M6 over the whole die, so that the top routes over the block on the M7 bands alone
  foreach layer {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }

  write_abstract_lef $name.lef
  puts "Handoff $corner: wrote $name.lef with [llength $bands] gaps in the M7 obstruction"
}
