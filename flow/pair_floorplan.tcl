set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/pair_settings.tcl
set results $::env(RESULTS_DIR)
set top $::env(DESIGN_TOP)

set_thread_count $threads
source $flow_dir/libraries.tcl
read_lef $::env(BLOCK_LEF)
read_liberty $::env(BLOCK_LIB)
read_verilog $::env(NETLIST)
link_design $top
read_sdc $::env(SDC_FILE)
source $flow_dir/rc.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $block_master]
set block_width [expr {[$master getWidth] / double($dbu)}]
set block_height [expr {[$master getHeight] / double($dbu)}]
if {abs($block_width / $site_width - round($block_width / $site_width)) > 1e-6
    || abs($block_height / $row_height - round($block_height / $row_height)) > 1e-6} {
  error "the block's outline $block_width x $block_height um is off the site and row grid"
}

# outline: both instances side by side, margins all round
foreach margin [list $margin_west $margin_east $margin_south $margin_north] {
  if {abs($margin / $margin_step - round($margin / $margin_step)) > 1e-6} {
    error "margin $margin um is no multiple of $margin_step um"
  }
}
set die_ux [expr {$margin_west + 2 * $block_width + $margin_east}]
set die_uy [expr {$margin_south + $block_height + $margin_north}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $pair_core_space $pair_core_space [expr {$die_ux - $pair_core_space}] [expr {$die_uy - $pair_core_space}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# instances, abutted, same orientation
set x $margin_west
foreach name $instances {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $block_master} {
    error "no instance $name of $block_master"
  }
  place_macro -macro_name $name -location [list $x $margin_south] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set halo [expr {round($instance_halo * $dbu)}]
  odb::dbBox_create $inst $halo $halo $halo $halo
  set x [expr {$x + $block_width}]
}
set west_box [[$block findInst u_west] getBBox]
set east_box [[$block findInst u_east] getBBox]
if {[$west_box xMax] != [$east_box xMin] || [$west_box yMin] != [$east_box yMin]} {
  error "u_west and u_east do not abut"
}

source $flow_dir/pair_pins.tcl

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $instance_halo -halo_width_y $instance_halo

source $flow_dir/pair_grid.tcl

report_design_area
write_db $results/$top.odb
write_def $results/$top.def
