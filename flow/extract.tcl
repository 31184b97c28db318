# Parasitic extraction of a routed database

# Extract in a session of its own that writes no database, because extraction drops the
# router's metal patches from the design in memory.
set_thread_count $::env(NUM_CORES)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_db $::env(EXTRACT_ODB)

# Stop on a database whose routing layers or cuts have no resistance, as one read from a DEF with the
# kit's LEF alone has: the extractor then guesses every net's resistance about a third too high.
set missing {}
foreach name {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL" || [$layer getResistance] <= 0} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  error "Extraction: $::env(EXTRACT_ODB) has no resistance for [join $missing {, }]"
}

# Stop the stage when the extractor refuses the layout, so that no later step times estimates
# as if they were extracted wires
define_process_corner -ext_model_index 0 X
if {[catch {extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules} message]} {
  error "Extraction: refused on $::env(EXTRACT_ODB): $message"
}
write_spef $::env(EXTRACT_SPEF)
puts "Extraction: wrote $::env(EXTRACT_SPEF) from $::env(EXTRACT_ODB)"
