set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# libraries, slow corner, macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
flow_source $::env(SET_RC_TCL)

# the scan flops replace DFFHQN and DFFLQN after the floorplan, so no flop without a scan twin is used
set_dont_use $::env(SYNTH_DONT_USE)

# register policy
# registers keep their names and are neither joined nor dropped as constants, so the outline is sized
# for the registers that the equivalence and rtl checks pair by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set blackboxes {}
if {[info exists ::env(SYNTH_BLACKBOX)]} {
  set blackboxes $::env(SYNTH_BLACKBOX)
}
set rtl_options [list -top $top]
foreach module $blackboxes {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_FILES)

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

synthesize -stages $out/stages

report_results > $out/synth_results.rpt
report_estimate > $out/synth_estimate.rpt
report_cell_usage -flat > $out/synth_cells.rpt
report_design_area > $out/synth_area.rpt
write_netlist -flat $out/synth.v
