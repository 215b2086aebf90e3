set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/reports.tcl
source $flow_dir/repair.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set top $::env(DESIGN_TOP)

set_thread_count $threads
source $flow_dir/corners.tcl
read_db $::env(CTS_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $flow_dir/rc.tcl
set_dont_use $dont_use_cells

# the FIFO's M4 supply stripes start 48 nm behind its pins, and a via dropped onto a pin from M5 reaches them;
# a V4 blockage along its pin edge has the router enter those pins on M4 alone
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set box [$inst getBBox]
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer V4] \
      [expr {[$box xMin] - round(0.06 * $dbu)}] [$box yMin] [expr {[$box xMin] + round(0.1 * $dbu)}] [$box yMax]
  }
}

# the level above enters the M5 pins on the north and south edges by a via to M4 or M6, so the block's own
# wires keep those layers clear of the pins and enter them along M5
set tech [ord::get_db_tech]
set die [$block getDieArea]
set band [expr {round(($pin_depth + 0.06) * $dbu)}]
foreach layer {M4 M6} {
  foreach {low high} [list [$die yMin] [expr {[$die yMin] + $band}] [expr {[$die yMax] - $band}] [$die yMax]] {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$die xMin] $low [$die xMax] $high
  }
}

# the level above ends its M4 wires on the outer part of the west and east pins, where an M4 end of the block's
# own would be too close; the block enters them by a via on the inner part and leaves no M4 beyond them
set keepout [expr {round($stream_via_keepout * $dbu)}]
set depth [expr {round($stream_pin_depth * $dbu)}]
set beyond [expr {$depth + round(0.3 * $dbu)}]
foreach {low high} [list [$die xMin] [expr {[$die xMin] + $keepout}] [expr {[$die xMax] - $keepout}] [$die xMax]] {
  foreach layer {V3 V4} {
    odb::dbObstruction_create $block [$tech findLayer $layer] $low [$die yMin] $high [$die yMax]
  }
}
foreach {low high} [list [expr {[$die xMin] + $depth}] [expr {[$die xMin] + $beyond}] \
    [expr {[$die xMax] - $beyond}] [expr {[$die xMax] - $depth}]] {
  odb::dbObstruction_create $block [$tech findLayer M4] $low [$die yMin] $high [$die yMax]
}
# final.tcl takes these blockages out again

# global route: signals on M2 to M7 with M1 pins, clocks on M4 to M7, M8 and M9 for the grid alone
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_slack $reports global_route

# repair on the global routes, then route the changed nets again
# the setup margin covers sign-off's target of +10 ps and the few picoseconds by which sign-off's extraction reads
# setup worse than the flow's
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 15
repair_hold 5.0 [dict get $lite_hold_margin route]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_slack $reports global_route_repaired

# detailed routing waits for timing that is nearly met
set setup_limit -20.0
set hold_limit -10.0
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "global route slack: setup %.1f ps, hold %.1f ps" [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
if {[sta::time_sta_ui $setup] < $setup_limit || [sta::time_sta_ui $hold] < $hold_limit} {
  error "timing at global route is too far from met for detailed routing"
}

# the kit's LEF has no antenna rules, so this finds nothing; it stays for a kit that has them
check_antennas -report_file $reports/antenna.rpt

detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# fill every row in each threshold's implant; fillers have only supply rails, so the routes stay clean
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $filler_cells
global_connect
check_placement -verbose

write_db $results/$top.odb
write_def $results/$top.def

drt::check_drc -output_file $reports/route_drc_final.rpt

# routed timing on extracted wires
annotate_parasitics $platform_dir/rcx_patterns.rules $results/$top.spef
report_slack $reports route
