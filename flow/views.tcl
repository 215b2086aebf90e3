set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set results $::env(RESULTS_DIR)
set top $::env(DESIGN_TOP)
set corner $::env(VIEW_CORNER)

# one corner a session: with several loaded, every view gets the slow clock-to-output
set corner_tags {slow SS typical TT fast FF}
set libs [string map [list _SS_ _[dict get $corner_tags $corner]_] $slow_libs]
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(FINAL_DB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $results/$top.$corner.spef

write_timing_model -library_name ${top}_$corner $results/${top}_$corner.lib
