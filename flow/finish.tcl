# Fill and final views

set load_odb $::env(RESULTS_DIR)/5_eco.odb
source flow/corners.tcl
source flow/report.tcl
set ::clock_tree_built 1
read_constraints
set reports $::env(RESULTS_DIR)/reports

# fill every gap left in the rows
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
puts "Finish: rows filled"

# Write the final database and DEF ahead of extraction, which drops the router's patches
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v
puts "Finish: wrote 6_final.odb, 6_final.def and 6_final.v"

# Time the layout on extracted wires. The extractor refuses a layout with a short, which the
# router's report names; the stage then stops, since the views are written by then but their
# timing would rest on estimates.
define_process_corner -ext_model_index 0 X
if {[catch {extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules} message]} {
  error "Finish: extraction refused ($message)"
}
write_spef $::env(RESULTS_DIR)/6_final.spef
read_spef $::env(RESULTS_DIR)/6_final.spef
report_stage 6_final $reports
report_clock_latency -digits 1 > $reports/6_final_latency.rpt
report_clock_skew -digits 1 >> $reports/6_final_latency.rpt
