# hold repair margins
# release 1.0.1's margins hold for every endpoint but the AXI4-Lite inputs, which read +4.1 ps at FF with them;
# their paths get a margin of their own by a lower minimum input delay while the repair runs
set lite_hold_inputs s_axil_*
set lite_hold_margin {route 7.0 eco 6.0}

proc repair_hold {margin class_margin} {
  set inputs [get_ports -filter "direction == input" $::lite_hold_inputs]
  if {![llength $inputs]} {
    error "no AXI4-Lite inputs match $::lite_hold_inputs"
  }
  set outside [at_mean_arrival lite_clk]
  set_input_delay {*}$outside -min [expr {$margin - $class_margin}] $inputs
  repair_timing -hold -hold_margin $margin
  set_input_delay {*}$outside -min 0 $inputs
}
