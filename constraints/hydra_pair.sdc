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
  # scan shift holds the port gates of both instances open
  set_case_analysis 1 [get_ports test_mode]
} else {
  # functional mode keeps the reset synchronizers of both instances in use
  set_case_analysis 0 [get_ports test_mode]
}

# the layout leaves scan_en free so that shift paths get hold repair
if {$test_pins eq "held"} {
  if {$mode eq "shift"} {
    # scan shift selects every chain of both instances
    set_case_analysis 1 [get_ports scan_en]
  } else {
    # functional mode selects the data inputs of the scan flops
    set_case_analysis 0 [get_ports scan_en]
  }
}

# port budgets count from the mean clock arrival at the registers of the two instances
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

# stream and sideband, into the west instance and out of the east one
set stream_inputs [get_ports {s_pix_* s_side_*}]
set stream_outputs [get_ports {m_pix_* m_side_*}]
set_input_delay {*}$core_outside -max [expr {$stream_share * $core_period}] $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max [expr {$stream_share * $core_period}] $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

set_input_delay {*}$core_outside -max [expr {$other_share * $core_period}] [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en test_mode}]

foreach side {west east} {
  # axi4 manager
  set axi_inputs [get_ports -filter "direction == input" ${side}_m_axi_*]
  set axi_outputs [get_ports -filter "direction == output" ${side}_m_axi_*]
  set_input_delay {*}$core_outside -max [expr {$axi_share * $core_period}] $axi_inputs
  set_input_delay {*}$core_outside -min 0 $axi_inputs
  set_output_delay {*}$core_outside -max [expr {$axi_share * $core_period}] $axi_outputs
  set_output_delay {*}$core_outside -min 0 $axi_outputs

  # axi4-lite and interrupt
  set lite_inputs [get_ports -filter "direction == input" ${side}_s_axil_*]
  set lite_outputs [concat [get_ports -filter "direction == output" ${side}_s_axil_*] [get_ports ${side}_irq]]
  set_input_delay {*}$lite_outside -max [expr {$lite_share * $lite_period}] $lite_inputs
  set_input_delay {*}$lite_outside -min 0 $lite_inputs
  set_output_delay {*}$lite_outside -max [expr {$lite_share * $lite_period}] $lite_outputs
  set_output_delay {*}$lite_outside -min 0 $lite_outputs

  # scan chains 0 to 6 on core_clk, chain 7 on lite_clk
  set core_scan_inputs [get_ports [lmap bit {0 1 2 3 4 5 6} {string cat ${side}_scan_in \[ $bit \]}]]
  set core_scan_outputs [get_ports [lmap bit {0 1 2 3 4 5 6} {string cat ${side}_scan_out \[ $bit \]}]]
  set_input_delay {*}$core_outside -max [expr {$other_share * $core_period}] $core_scan_inputs
  set_input_delay {*}$core_outside -min 0 $core_scan_inputs
  set_output_delay {*}$core_outside -max [expr {$other_share * $core_period}] $core_scan_outputs
  set_output_delay {*}$core_outside -min 0 $core_scan_outputs
  set_input_delay {*}$lite_outside -max [expr {$other_share * $lite_period}] [get_ports ${side}_scan_in\[7\]]
  set_input_delay {*}$lite_outside -min 0 [get_ports ${side}_scan_in\[7\]]
  set_output_delay {*}$lite_outside -max [expr {$other_share * $lite_period}] [get_ports ${side}_scan_out\[7\]]
  set_output_delay {*}$lite_outside -min 0 [get_ports ${side}_scan_out\[7\]]

  # the block ties these outputs (16-byte read addresses, 256-byte write addresses, reads of one or two beats,
  # writes of 16 beats, no EXOKAY), and its Liberty view has no arc to a tied output, which would leave them
  # unconstrained here, so their values are stated as the RTL sets them
  set tied_low [concat [lmap bit {0 1 2 3} {string cat ${side}_m_axi_araddr\[ $bit \]}] \
    [lmap bit {1 2 3 4 5 6 7} {string cat ${side}_m_axi_arlen\[ $bit \]}] \
    [lmap bit {0 1 2 3 4 5 6 7} {string cat ${side}_m_axi_awaddr\[ $bit \]}] \
    [lmap bit {4 5 6 7} {string cat ${side}_m_axi_awlen\[ $bit \]}] \
    [list ${side}_s_axil_bresp\[0\] ${side}_s_axil_rresp\[0\]]]
  set_case_analysis 0 [get_ports $tied_low]
  set_case_analysis 1 [get_ports [lmap bit {0 1 2 3} {string cat ${side}_m_axi_awlen\[ $bit \]}]]
}

# resets
# both are asynchronous in every mode; scan shift holds the port gates open, so there they reach the synchronizers alone

# time the asynchronous clear to output paths that hold valid and ready low while a reset is asserted
set sta_preset_clear_arcs_enabled 1

# core_rst_n is asynchronous: bound its paths through the synchronizer clears to the outputs to one core_clk period
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
# core_rst_n also holds the AXI4-Lite ready outputs low: bound those paths to one period of their own clock, lite_clk
set all_lite_outputs [concat [get_ports -filter "direction == output" *_s_axil_*] [get_ports {west_irq east_irq}]]
set_max_delay -ignore_clock_latency $lite_period -from [get_ports core_rst_n] -to $all_lite_outputs
# core_rst_n is asynchronous and has no hold relation to any clock
set_false_path -hold -from [get_ports core_rst_n]

# lite_rst_n is asynchronous: bound its paths through the synchronizer clears to the outputs to one lite_clk period
set_max_delay -ignore_clock_latency $lite_period -from [get_ports lite_rst_n]
# lite_rst_n is asynchronous and has no hold relation to any clock
set_false_path -hold -from [get_ports lite_rst_n]

# the west instance's port gates drop its stream valids as soon as core_rst_n falls; the east instance is in reset
# too and clears the registers that take them through its own synchronizer, so that fall needs no bound at the seam
set_false_path -from [get_ports core_rst_n] -through [get_pins {u_east/s_pix_tvalid u_east/s_side_tvalid}]
