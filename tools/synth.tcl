# Synthesis of bfe_top

set out_dir build/synth
set lanes ""
set sdc_file constraints/func.sdc
set sources {}
set design_file design.json
foreach word $argv {
  if {[regexp {^out=(.+)$} $word -> value]} {
    set out_dir $value
  } elseif {[regexp {^sdc=(.+)$} $word -> value]} {
    set sdc_file $value
  } elseif {[regexp {^lanes=([0-9]+)$} $word -> value]} {
    set lanes $value
  } elseif {[regexp {^design=(.+)$} $word -> value]} {
    set design_file $value
  } elseif {[regexp {^rtl=(.+)$} $word -> value]} {
    lappend sources $value
  } else {
    error "unknown word $word"
  }
}
file mkdir $out_dir
puts "synth: writing to $out_dir"

# Take the sources and macros from the design file
set channel [open $design_file r]
set design_text [read $channel]
close $channel
regexp {"macros"\s*:\s*\[([^\]]*)\]} $design_text -> macro_list
set macros [regexp -all -inline {[^",\s]+} $macro_list]
if {![llength $sources]} {
  regexp {"files"\s*:\s*\[([^\]]*)\]} $design_text -> file_list
  set sources [regexp -all -inline {[^",\s]+} $file_list]
}
puts "synth: [llength $sources] source files"

set_thread_count 8

# Read the slow corner, LVT first for the units, then SLVT, macros last
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT SLVT} {
  foreach group {SIMPLE INVBUF AO OA} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib.gz] 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}

# Read RVT buffers only as the ports' driving cells
read_liberty -dont_use *_ASAP7_75t_R [lindex [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib.gz] 0]

foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

# Bar flops without a scan twin, latches and the scan flops themselves.
# DFFHQN and DFFLQN have SDFH and SDFL twins with the same QN output, so scan insertion can swap them in place.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDFH* SDFL*}

# Keep every register under its RTL name and polarity
set_reset_inputs {core_rst_n apb_rst_n}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Rebuild choices whose select is unknown after power-up where the cells would show x that the RTL does not
set_design_rules -needed_arms

# gate the clocks of registers that share a load enable, 8 to 32 bits behind a gate
set_clock_gating -cells ICGx2_ASAP7_75t_L -min_bits 8 -max_bits 32

# Override the lane count if asked
set rtl_options {}
if {$lanes ne ""} {
  lappend rtl_options -parameter LANES=$lanes
  puts "synth: LANES = $lanes"
}
read_rtl -top bfe_top -ignore_assertions {*}$rtl_options $sources

read_sdc -read_dir /opt/signoff $sdc_file
puts "synth: constraints $sdc_file"

# The tree puts each clock gate's clock pin ahead of its registers by the gate's stage,
# so the gate enable checks keep that stage as margin.
set_clock_gating_check -setup 86

# Drop the reset pins' exceptions here alone, so that they are timed as core-clock inputs.
# As asynchronous inputs they may get a consensus term in the test bypass of a reset synchronizer,
# through which the raw reset would reach every register it resets and fail the reset crossing check.
unset_path_exceptions -from [get_ports {core_rst_n apb_rst_n}]

# Aim at 93% of the period with the 5% OCV derate that placement and sign-off apply, because
# the estimate otherwise spends all of the cycle and the placed design loses the difference.
set_layout_estimate -figures {derate 0.05 aim 0.93}
puts "synth: synthesizing, derate 0.05, aim 0.93"
synthesize -stages $out_dir/stages

write_netlist $out_dir/bfe_top.synth.v
puts "synth: wrote $out_dir/bfe_top.synth.v"

report_results > $out_dir/bfe_top.results.txt
report_estimate > $out_dir/bfe_top.estimate.txt
report_checks -path_count 20 > $out_dir/bfe_top.paths.txt
report_cell_usage > $out_dir/bfe_top.usage.txt

# Count cells, flops and the SLVT share
set total 0
set flops 0
set slvt 0
set macros 0
set gates 0
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  incr total
  if {[string match fake* $name]} {
    incr macros
  }
  if {[regexp {^(DFF|SDF)} $name]} {
    incr flops
  }
  if {[string match ICG* $name]} {
    incr gates
  }
  if {[string match *_SL $name]} {
    incr slvt
  }
}
set share [format %.1f [expr {100.0 * $slvt / $total}]]
set channel [open $out_dir/bfe_top.cells.txt w]
puts $channel "cells $total"
puts $channel "flops $flops"
puts $channel "clock_gates $gates"
puts $channel "macros $macros"
puts $channel "slvt_cells $slvt"
puts $channel "slvt_percent $share"
puts $channel "setup_slack_unbuffered_ps [worst_slack -max]"
close $channel
puts "synth: $total cells, $flops flops, $gates clock gates, $macros macros, SLVT $share%"
