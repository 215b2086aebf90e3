set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set top $::env(DESIGN_TOP)

set_thread_count $threads
source $flow_dir/libraries.tcl
read_db $::env(FLOOR_DB)
read_sdc $::env(SDC_FILE)
source $flow_dir/rc.tcl
set_dont_use $dont_use_cells

global_placement -timing_driven -density $place_density -random_seed 1

source $flow_dir/scan_stitch.tcl

# buffer trees for scan_en and the other wide nets, then setup repair on legal sites
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
report_wns -digits 1 > $reports/place_wns_before_repair.rpt
report_tns -digits 1 >> $reports/place_wns_before_repair.rpt
report_failing_paths -format tsv -file $reports/place_failing_before_repair.tsv
repair_timing -setup
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_limits.rpt
check_setup -verbose > $reports/place_check_setup.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.rpt

# transfers between the two clocks, with their extra uncertainty
report_checks -path_delay min_max -from [get_clocks core_clk] -to [get_clocks lite_clk] -format full_clock_expanded -digits 1 > $reports/place_core_to_lite.rpt
report_checks -path_delay min_max -from [get_clocks lite_clk] -to [get_clocks core_clk] -format full_clock_expanded -digits 1 > $reports/place_lite_to_core.rpt

report_wns -digits 1 > $reports/place_wns.rpt
report_tns -digits 1 >> $reports/place_wns.rpt
report_failing_paths -format tsv -file $reports/place_failing.tsv

write_db $results/$top.odb
write_def $results/$top.def
write_verilog $results/$top.v
