set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/pair_settings.tcl
source $flow_dir/pair_pin_side.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set top $::env(DESIGN_TOP)

set_thread_count $threads
source $flow_dir/libraries.tcl
read_lef $::env(BLOCK_LEF)
read_liberty $::env(BLOCK_LIB)
read_db $::env(PLACE_DB)
read_sdc $::env(SDC_FILE)
source $flow_dir/rc.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# the abutted nets join an east pin of u_west to the west pin of u_east that it touches, so they need no wire
set seam_nets {}
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if {[llength $iterms] != 2 || [llength [$net getBTerms]]
      || [lsort [lmap iterm $iterms {[$iterm getInst] getName}]] ne [lsort $instances]} {
    continue
  }
  lassign $iterms west_pin east_pin
  if {[[$west_pin getInst] getName] ne "u_west"} {
    lassign $iterms east_pin west_pin
  }
  set west_box [$west_pin getBBox]
  set east_box [$east_pin getBBox]
  if {[lindex [instance_pin_side $west_pin] 0] ne "east" || [lindex [instance_pin_side $east_pin] 0] ne "west"
      || [$west_box xMax] != [$east_box xMin] || [$west_box yMin] != [$east_box yMin]
      || [$west_box yMax] != [$east_box yMax]} {
    error "[$net getName] joins pins that do not touch at the seam"
  }
  lappend seam_nets $net
}
if {![llength $seam_nets]} {
  error "no net joins the instances at the seam"
}
puts "seam nets: [llength $seam_nets]"

# global route: signals on M2 to M7 with M1 pins, clocks on M4 to M7
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_wns -digits 1 > $reports/global_route_wns.rpt
report_tns -digits 1 >> $reports/global_route_wns.rpt

detailed_route -output_drc $reports/route_drc.rpt -verbose 1

set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $results/$top.odb
write_def $results/$top.def
write_verilog -remove_cells [concat $tap_master $fillers] $results/$top.v

# extracted parasitics; the kit has one set of rules, which serves every corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/$top.spef
read_spef $results/$top.spef
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/route_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_limits.rpt
