# Layout picture

set results $::env(RESULTS_DIR)
set def_file [expr {[info exists ::env(LAYOUT_DEF)] ? $::env(LAYOUT_DEF) : "$results/3_place.def"}]
set picture [expr {[info exists ::env(LAYOUT_PICTURE)] ? $::env(LAYOUT_PICTURE) : "$results/layout.png"}]

# read the kit and the layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $def_file
puts "Picture: read $def_file"

# show cells, macros, pins and the M7 bands; leave out the grid's other layers
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list "Layers/$layer" false]
}
save_image -width 1200 {*}$options $picture
puts "Picture: wrote $picture"
