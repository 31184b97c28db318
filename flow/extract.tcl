# Parasitic extraction of a routed database

# Extract in a session of its own that writes no database, because extraction drops the
# router's metal patches from the design in memory.
set_thread_count $::env(NUM_CORES)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_db $::env(EXTRACT_ODB)

# Stop the stage when the extractor refuses the layout, so that no later step times estimates
# as if they were extracted wires
define_process_corner -ext_model_index 0 X
if {[catch {extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules} message]} {
  error "Extraction: refused on $::env(EXTRACT_ODB): $message"
}
write_spef $::env(EXTRACT_SPEF)
puts "Extraction: wrote $::env(EXTRACT_SPEF) from $::env(EXTRACT_ODB)"
