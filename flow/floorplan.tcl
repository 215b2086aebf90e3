set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set results $::env(RESULTS_DIR)
set top $::env(DESIGN_TOP)

set_thread_count $threads
source $flow_dir/libraries.tcl
read_verilog $::env(NETLIST)
link_design $top
read_sdc $::env(SDC_FILE)
source $flow_dir/rc.tcl
set_dont_use $dont_use_cells

# outline
initialize_floorplan -site asap7sc7p5t -rows $core_rows -sites $core_sites -core_space $core_margin
source $platform_dir/openRoad/make_tracks.tcl
align_tracks
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

source $flow_dir/macros.tcl
source $flow_dir/pins.tcl

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

source $flow_dir/grid.tcl
source $flow_dir/scan_replace.tcl

report_design_area
write_db $results/$top.odb
write_def $results/$top.def
