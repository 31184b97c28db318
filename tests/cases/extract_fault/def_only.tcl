# Database of the final layout read from its DEF with the kit's LEF files alone

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_final.def
write_db $::env(FAULT_ODB)
puts "Fault: wrote $::env(FAULT_ODB) from the DEF, without layer resistance"
