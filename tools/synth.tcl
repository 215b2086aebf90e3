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
# same: registers keep their names and values and are neither joined nor dropped, so that the sign-off's rtl check
# pairs each by name; free: a register may store its complement where that saves an inverter, and constant or
# equal ones go, which set_keep_registers would stop as well. The register record gives each register's fate and
# polarity, and the equivalence proof stands for the registers that the rtl check cannot pair.
set polarity $::env(SYNTH_POLARITY)
if {$polarity eq "same"} {
  set_register_policy keep
  set_keep_registers
  set_design_rules -same_polarity
} elseif {$polarity eq "free"} {
  set_register_policy free
} else {
  error "SYNTH_POLARITY must be same or free, not $polarity"
}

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

# registers named in SYNTH_KEEP_POLARITY store their RTL value: a kept net holds its register's value
if {$polarity eq "free" && [info exists ::env(SYNTH_KEEP_POLARITY)]} {
  set names {}
  set handle [open $::env(SYNTH_KEEP_POLARITY)]
  while {[gets $handle line] >= 0} {
    lappend names $line
  }
  close $handle
  if {[llength $names]} {
    set kept [get_nets -quiet $names]
    puts "registers that keep their polarity: [llength $kept] of [llength $names] named"
    set_dont_touch $kept
  }
}

synthesize -stages $out/stages

report_results > $out/synth_results.rpt
report_estimate > $out/synth_estimate.rpt
report_cell_usage -flat > $out/synth_cells.rpt
report_design_area > $out/synth_area.rpt
write_netlist -flat $out/synth.v
write_register_record -flat $out/registers.tsv
report_choices > $out/synth_choices.txt
