# times in ps, loads in fF

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

set test_pins held
if {[info exists ::env(SDC_TEST_PINS)]} {
  set test_pins $::env(SDC_TEST_PINS)
}

if {$mode eq "shift"} {
  set core_period 10000.0
  set lite_period 10000.0
} else {
  set core_period 937.5
  set lite_period 1875.0
}

# clocks
create_clock -name core_clk -period $core_period -waveform [list 0 [expr {$core_period / 2}]] [get_ports core_clk]
create_clock -name lite_clk -period $lite_period -waveform [list 0 [expr {$lite_period / 2}]] [get_ports lite_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# lite_clk comes from a divider outside the block whose edge can sit up to 30 ps from core_clk's at the pins
set_clock_uncertainty -setup 58 -from [get_clocks core_clk] -to [get_clocks lite_clk]
set_clock_uncertainty -setup 58 -from [get_clocks lite_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 38 -from [get_clocks core_clk] -to [get_clocks lite_clk]
set_clock_uncertainty -hold 38 -from [get_clocks lite_clk] -to [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the macros have a typical view only
foreach macro {fakeram_256x128 fakeram7_256x256 fakeregfile_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
if {$mode eq "func"} {
  set_load 2 [get_ports {m_pix_* m_side_*}]
}

# test pins
if {$mode eq "shift"} {
  # scan shift holds the port gates of the resets open
  set_case_analysis 1 [get_ports test_mode]
} else {
  # functional mode keeps the reset synchronizers in use
  set_case_analysis 0 [get_ports test_mode]
}

# the layout leaves scan_en free so that shift paths get hold repair
if {$test_pins eq "held"} {
  if {$mode eq "shift"} {
    # scan shift selects every chain
    set_case_analysis 1 [get_ports scan_en]
  } else {
    # functional mode selects the data inputs of the scan flops
    set_case_analysis 0 [get_ports scan_en]
  }
} else {
  # sign-off holds scan_en in both modes, so its paths get no setup repair; timed at half the period from the port,
  # they took 3,266 buffers on its tree to the scan flops and clock gates in release 1.1
  set_false_path -setup -from [get_ports scan_en]
}

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set lite_outside [at_mean_arrival lite_clk]

if {$mode eq "shift"} {
  set stream_share 0.40
  set axi_share 0.40
  set lite_share 0.40
  set other_share 0.40
} else {
  set stream_share 0.60
  set axi_share 0.65
  set lite_share 0.50
  set other_share 0.50
}

# stream and sideband
set stream_inputs [get_ports {s_pix_* s_side_*}]
set stream_outputs [get_ports {m_pix_* m_side_*}]
set_input_delay {*}$core_outside -max [expr {$stream_share * $core_period}] $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max [expr {$stream_share * $core_period}] $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# axi4 manager
set axi_inputs [get_ports -filter "direction == input" m_axi_*]
set axi_outputs [get_ports -filter "direction == output" m_axi_*]
set_input_delay {*}$core_outside -max [expr {$axi_share * $core_period}] $axi_inputs
set_input_delay {*}$core_outside -min 0 $axi_inputs
set_output_delay {*}$core_outside -max [expr {$axi_share * $core_period}] $axi_outputs
set_output_delay {*}$core_outside -min 0 $axi_outputs

# axi4-lite and interrupt
set lite_inputs [get_ports -filter "direction == input" s_axil_*]
set lite_outputs [concat [get_ports -filter "direction == output" s_axil_*] [get_ports irq]]
set_input_delay {*}$lite_outside -max [expr {$lite_share * $lite_period}] $lite_inputs
set_input_delay {*}$lite_outside -min 0 $lite_inputs
set_output_delay {*}$lite_outside -max [expr {$lite_share * $lite_period}] $lite_outputs
set_output_delay {*}$lite_outside -min 0 $lite_outputs

# scan and test
set core_test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max [expr {$other_share * $core_period}] $core_test_inputs
set_input_delay {*}$core_outside -min 0 $core_test_inputs
set_output_delay {*}$core_outside -max [expr {$other_share * $core_period}] $core_test_outputs
set_output_delay {*}$core_outside -min 0 $core_test_outputs
set_input_delay {*}$lite_outside -max [expr {$other_share * $lite_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$lite_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$lite_outside -max [expr {$other_share * $lite_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$lite_outside -min 0 [get_ports {scan_out[7]}]

# resets
# both are asynchronous in every mode; scan shift holds the port gates open, so there they reach the synchronizers alone

# time the asynchronous clear to output paths that hold valid and ready low while a reset is asserted
set sta_preset_clear_arcs_enabled 1

# the level above keeps 70 ps of each reset bound for its reset trunk and its output buffers; a larger share
# leaves the block's own path from the reset pin to the south edge unmet
set reset_outside 70.0

# core_rst_n is asynchronous: bound its paths through the synchronizer clear to the outputs to one core_clk period
set_max_delay -ignore_clock_latency [expr {$core_period - $reset_outside}] -from [get_ports core_rst_n]
# core_rst_n also holds the AXI4-Lite ready outputs low: bound those paths to one period of their own clock, lite_clk
set_max_delay -ignore_clock_latency [expr {$lite_period - $reset_outside}] -from [get_ports core_rst_n] -to $lite_outputs
# core_rst_n is asynchronous and has no hold relation to any clock
set_false_path -hold -from [get_ports core_rst_n]

# lite_rst_n is asynchronous: bound its paths through the synchronizer clear to the outputs to one lite_clk period
set_max_delay -ignore_clock_latency [expr {$lite_period - $reset_outside}] -from [get_ports lite_rst_n]
# lite_rst_n is asynchronous and has no hold relation to any clock
set_false_path -hold -from [get_ports lite_rst_n]
