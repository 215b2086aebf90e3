set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set threads 8

# libraries
set macro_masters {fakeram_256x128 fakeram7_256x256 fakeregfile_128x64}
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set slow_libs {}
foreach vt {LVT SLVT} {
  lappend slow_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $macro_masters {
  lappend slow_libs $lib_dir/$macro.lib
}

# floorplan
# the outline is sized from the first synthesis of the full RTL and then frozen:
#   core area = (cell area + scan growth per flop x flops) x (1 + layout allowance) + macro area, over the utilization
set synth_cell_area 10682.4
set synth_flop_count 17032
set scan_growth_per_flop 0.0729
set layout_allowance 0.10
set utilization 0.53
set utilization_tolerance 0.08
set aspect_ratio 1.6
set site_width 0.054
set row_height 0.270
set core_margin 1.080
set macro_area [expr {6 * 16.72 * 84.0 + 2 * 33.25 * 84.0 + 8.36 * 33.6}]
set cell_area [expr {($synth_cell_area + $synth_flop_count * $scan_growth_per_flop) * (1.0 + $layout_allowance)}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_sites [expr {int(round(sqrt($core_area * $aspect_ratio) / $site_width))}]
set core_rows [expr {int(round(sqrt($core_area / $aspect_ratio) / $row_height))}]

# macros
set macro_halo_x 1.0
set macro_halo_y 1.6
set macro_grid_halo 0.5
set macro_channel 16.2
set north_gap_min 24.0

# pins
set stream_pin_layer M4
set stream_pin_pitch 0.192
# the level above ends its wires on the outer part of these pins, and the block enters them by a via on the inner part
set stream_pin_depth 0.480
set stream_via_keepout 0.300
set stream_band_gap 6.0
set south_pin_layer M5
set south_pin_pitch 0.144
set north_pin_layer M5
set north_pin_pitch 0.144
set pin_depth 0.240
# the abstract keeps the drawn shapes this far from its edges, so the level above finds its way to the pins
set abstract_edge_detail 1.0

# taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# power grid
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.300}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
# the stacked vias from M5 to M8 leave M6 pads as tall as the M8 strap is wide, and M6 may be 640 nm at most
# the macros draw three quarters of the power, so M8 stands twice as dense as the core alone would need
set m8_strap {width 0.544 spacing 0.6 pitch 5.4 offset 2.0}
set m9_strap {width 3.2 spacing 1.6 pitch 21.6 offset 4.0}
set memory_masters {fakeram_256x128 fakeram7_256x256}
set macro_m5_strap {width 0.12 spacing 0.072 pitch 2.16 offset 1.0}
# the FIFO draws the most current for its size
set fifo_masters {fakeregfile_128x64}
set fifo_m5_strap {width 0.12 spacing 0.072 pitch 1.08 offset 0.5}
set m5_m8_cut_pitch 0.080
set m8_m9_cut_pitch 0.114
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# routing
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set supply_layers {M8 M9}

# scan
set scan_excluded {*_reset_sync.*}
set scan_chains_core 7
set scan_chain_lite 7
set scan_band 2.7
set scan_zone 45.0
set scan_swaps {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}

# placement
set place_density 0.62
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}
