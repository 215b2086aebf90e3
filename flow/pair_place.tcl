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
read_db $::env(FLOOR_DB)
read_sdc $::env(SDC_FILE)
source $flow_dir/rc.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# a spot just outside the instance's halo, in front of its pin
proc beside {iterm cell} {
  global instance_halo row_height
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set outline [[$iterm getInst] getBBox]
  set lx [expr {[$outline xMin] / double($dbu)}]
  set ly [expr {[$outline yMin] / double($dbu)}]
  set ux [expr {[$outline xMax] / double($dbu)}]
  set uy [expr {[$outline yMax] / double($dbu)}]
  set width [expr {[[[ord::get_db] findMaster $cell] getWidth] / double($dbu)}]
  lassign [instance_pin_side $iterm] side layer offset
  switch $side {
    south {return [list [expr {$offset - $width / 2}] [expr {$ly - $instance_halo - $row_height}]]}
    north {return [list [expr {$offset - $width / 2}] [expr {$uy + $instance_halo}]]}
    west {return [list [expr {$lx - $instance_halo - $width}] [expr {$offset - $row_height / 2}]]}
    east {return [list [expr {$ux + $instance_halo}] [expr {$offset - $row_height / 2}]]}
  }
}

# a spot just inside the die edge, in front of the port
proc inside {bterm cell} {
  global pair_core_space row_height
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set width [expr {[[[ord::get_db] findMaster $cell] getWidth] / double($dbu)}]
  if {[$box yMax] == [$die yMax]} {
    return [list [expr {$x - $width / 2}] [expr {[$die yMax] / double($dbu) - $pair_core_space - $row_height}]]
  }
  if {[$box yMin] == [$die yMin]} {
    return [list [expr {$x - $width / 2}] $pair_core_space]
  }
  error "port [$bterm getName] is shared by both instances but not on the north or south edge"
}

# port buffers
# an input shared by both instances gets a buffer at the port and one in front of each instance's pin
set ports {}
foreach bterm [$block getBTerms] {
  if {![[$bterm getNet] isSpecial]} {
    lappend ports $bterm
  }
}
set count 0
foreach bterm $ports {
  set name [$bterm getName]
  set cell $port_buffer
  if {$name in $clock_ports} {
    set cell $clock_buffer
  }
  set iterms [[$bterm getNet] getITerms]
  if {[$bterm getIoType] eq "INPUT" && $name in $reset_ports} {
    # a reset gets one strong buffer at the port for each instance, and its branch runs from there to the pin
    # unbuffered: a buffer in front of the pin costs more than the slower edge that the block's input then sees,
    # and one buffer for both branches, with half the load on the port, drives them more slowly than two
    foreach iterm $iterms {
      insert_buffer -buffer_cell $reset_port_buffer -load_pins [list [$iterm getName]] \
        -location [inside $bterm $reset_port_buffer] -buffer_name port_buffer_
      incr count
    }
  } elseif {[$bterm getIoType] eq "INPUT"} {
    set pin_cell $cell
    if {[llength $iterms] > 1} {
      insert_buffer -buffer_cell $cell -net $name -location [inside $bterm $cell] \
        -buffer_name port_buffer_
      incr count
    }
    foreach iterm $iterms {
      insert_buffer -buffer_cell $pin_cell -load_pins [list [$iterm getName]] -location [beside $iterm $pin_cell] \
        -buffer_name port_buffer_
      incr count
    }
  } else {
    if {[llength $iterms] != 1} {
      error "output $name has [llength $iterms] drivers"
    }
    insert_buffer -buffer_cell $output_buffer -net [[$bterm getNet] getName] \
      -location [beside [lindex $iterms 0] $output_buffer] \
      -buffer_name port_buffer_
    incr count
  }
}
puts "port buffers: $count for [llength $ports] ports"

# the reset branches keep their buffers and wires: slew repair would take the drivers down and cut each branch
# into stages
foreach name $reset_ports {
  set drivers [get_cells -of_objects [get_pins -of_objects [get_nets $name] -filter "direction == input"]]
  if {[llength $drivers] != [llength $instances]} {
    error "$name drives [llength $drivers] buffers, not one for each instance"
  }
  set_dont_touch $drivers
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $drivers -filter "direction == output"]]
}

detailed_placement
check_placement -verbose

# slew and load repair of the nets that cross the margins, then timing at placement
# test_mode is held by case analysis in every mode, which keeps its long net out of the repair, so it is freed here
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design
read_sdc $::env(SDC_FILE)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_limits.rpt
check_setup -verbose > $reports/place_check_setup.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/place_hold.rpt
report_wns -digits 1 > $reports/place_wns.rpt
report_tns -digits 1 >> $reports/place_wns.rpt

write_db $results/$top.odb
write_def $results/$top.def
write_verilog $results/$top.v
