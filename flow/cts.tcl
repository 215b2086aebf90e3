set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/reports.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set top $::env(DESIGN_TOP)

set_thread_count $threads
source $flow_dir/corners.tcl
read_db $::env(PLACE_DB)
read_sdc $::env(SDC_FILE)
source $flow_dir/rc.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# a logic gate: one output and two inputs or more, whatever function synthesis gave it
proc logic_gate {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(BUF|INV|HB|DFF|SDF|ICG|DHL|DLL|TIE|TAP)} [$master getName]]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      incr outputs
    } elseif {[$iterm isInputSignal]} {
      incr inputs
    }
  }
  expr {$outputs == 1 && $inputs >= 2}
}

# remove_buffers keeps a buffer that drives a port buffer, so such a buffer is taken out by hand; a port buffer
# on its output moves to the input net with its place and master unchanged
proc bypass_buffer {block name} {
  set inst [$block findInst $name]
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    set load [$iterm getInst]
    if {$load ne $inst} {
      set kept [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $input_net
      $load setDoNotTouch $kept
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

# a buffer at every port that switches, so that each port drives or loads one cell of known size; each is moved
# next to its pin, since a long wire between the two would make the Liberty view's arc depend on the outside load
# setup repair takes a port buffer out again on a late path, as on core_rst_n to the AXI4 outputs, so they are kept
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
set core [$block getCoreArea]
set output_spots {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max([$pin xCenter], [$core xMin]), [$core xMax] - round(1.0 * $dbu))}]
  set y [expr {min(max([$pin yCenter], [$core yMin]), [$core yMax] - round(0.27 * $dbu))}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set_dont_touch [get_cells [$inst getName]]
      $inst setLocation $x $y
      # an output's reset gate stands among what it drives where all of that lies within 30 um of the pin, and the
      # buffers between it and the port buffer go: left where the placer put it, 50 um away, its wire slowed the
      # reset paths to the AXI4 outputs by the port buffer's edge or by a buffer of its own; synthesis also drives
      # an output equal to another through a buffer (m_axi_bready from m_axi_rready), 18 ps on that reset path
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend output_spots [list $x $y]
        set gate_net [[$inst findITerm A] getNet]
        set between {}
        set reach [expr {round(30.0 * $dbu)}]
        for {set depth 0} {$depth < 4} {incr depth} {
          set driver ""
          set near 1
          set xs [list $x]
          set ys [list $y]
          foreach other [$gate_net getITerms] {
            set load [$other getInst]
            if {[$other isOutputSignal]} {
              set driver $other
            } elseif {$load ne $inst && [$load getName] ni $between} {
              set box [$load getBBox]
              if {abs([$box xMin] - $x) + abs([$box yMin] - $y) > $reach} {
                set near 0
              }
              lappend xs [$box xMin]
              lappend ys [$box yMin]
            }
          }
          if {$driver eq "" || !$near || [llength [$gate_net getBTerms]] != 0} {
            break
          }
          set gate [$driver getInst]
          set master [[$gate getMaster] getName]
          if {[logic_gate $gate]} {
            $gate setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
              [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            foreach name $between {
              bypass_buffer $block $name
            }
            break
          }
          if {![string match BUF* $master] || [$gate isDoNotTouch] || [llength [[[$gate findITerm A] getNet] getBTerms]]} {
            break
          }
          lappend between [$gate getName]
          set gate_net [[$gate findITerm A] getNet]
        }
      }
    }
  }
}

# every cell between the core reset's port-gate flip-flop and the AXI4 outputs that it alone drives stands among
# the output gates beside those pins, and placement's buffers there go, so that the long wire on the reset paths is
# one buffered net from the synchronizer: left between the two, the port gates drove the output gates over 20 to
# 50 um of their own. Synthesis gives these gates other functions from build to build, so the cells are found by
# the paths they lie on.
proc axi_outputs_behind {iterm depth} {
  set found {}
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    dict set found [$bterm getName] 1
  }
  if {$depth == 0} {
    return $found
  }
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {[$load isOutputSignal] || [[$inst getMaster] isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output ne "NULL"} {
      set found [dict merge $found [axi_outputs_behind $output [expr {$depth - 1}]]]
    }
  }
  return $found
}
proc reset_cone {iterm depth} {
  set cells {}
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth == 0} {
    return $cells
  }
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {[$load isOutputSignal] || [[$inst getMaster] isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output ne "NULL"} {
      dict set cells [$inst getName] $inst
      set cells [dict merge $cells [reset_cone $output [expr {$depth - 1}]]]
    }
  }
  return $cells
}
set port_syncs {}
foreach sync [$block getInsts] {
  if {[regexp {^u_core_reset_sync\.clear_q\\?\[1\\?\]} [$sync getName]] && [$sync findITerm QN] ne "NULL"} {
    lappend port_syncs $sync
  }
}
if {[llength $port_syncs] != 1} {
  error "[llength $port_syncs] core reset port-gate flip-flops found, not one"
}
set port_sync [lindex $port_syncs 0]
set reset_outputs {}
dict for {port _} [axi_outputs_behind [$port_sync findITerm QN] 12] {
  if {[string match m_axi_* $port]} {
    lappend reset_outputs $port
  }
}
set port_gate_buffers {}
set moved {}
set served {}
dict for {name inst} [reset_cone [$port_sync findITerm QN] 12] {
  set ports [dict keys [axi_outputs_behind [$inst findITerm Y] 12]]
  if {![llength $ports]} {
    continue
  }
  set axi 1
  foreach port $ports {
    if {![string match m_axi_* $port]} {
      set axi 0
    }
  }
  if {!$axi} {
    continue
  }
  if {[string match rebuffer* $name] && [string match BUF* [[$inst getMaster] getName]]} {
    dict set port_gate_buffers $name 1
    continue
  }
  set xs {}
  set ys {}
  foreach port $ports {
    set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    lappend xs [expr {min(max([$pin xCenter], [$core xMin]), [$core xMax] - round(1.0 * $dbu))}]
    lappend ys [expr {min(max([$pin yCenter], [$core yMin]), [$core yMax] - round(0.27 * $dbu))}]
    dict set served $port 1
  }
  $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  dict set moved $name 1
}
set missing {}
foreach port $reset_outputs {
  if {![dict exists $served $port]} {
    lappend missing $port
  }
}
puts "core reset: [llength $reset_outputs] AXI4 outputs, [dict size $moved] cells moved beside their pins, [dict size $port_gate_buffers] buffers removed"
if {![llength $reset_outputs] || [llength $missing]} {
  error "core reset paths not placed at the AXI4 outputs: [join $missing {, }]"
}
if {[dict size $port_gate_buffers]} {
  remove_buffers [dict keys $port_gate_buffers]
}

# the core reset synchronizer's port-gate flip-flops stand just below the reset pin's buffer, so that the weak port
# buffer drives no long wire and the path's long wire starts from the synchronizer's buffered output instead; 12 um
# from the edge, their wires stay out of the band along the edge that the abstract keeps, where the pair's reset
# branches reach the pins
set reset_pin [[lindex [[$block findBTerm core_rst_n] getBPins] 0] getBBox]
foreach sync [$block getInsts] {
  if {[regexp {^u_core_reset_sync\.clear_q} [$sync getName]]} {
    $sync setLocation [expr {min(max([$reset_pin xCenter], [$core xMin]), [$core xMax] - round(2.0 * $dbu))}] \
      [expr {[$core yMax] - round(12.0 * $dbu)}]
  }
}
detailed_placement

# the platform's clock wire value is three times that of M5, where the trunks run
set_wire_rc -clock -layer M5

# each macro clock pin is driven by its own clock gate and nothing else; the gate stands beside the pin, and
# its net gets no buffer
# the gates' clock pins stay off the tree, or the builder clocks the macros far ahead of their registers
set macro_clock_pins {}
set macro_gate_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} {
      continue
    }
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]] || [llength [$net getITerms]] != 2} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate of its own"
    }
    set gate [$driver getInst]
    set gate_clock [$gate findITerm CLK]
    if {[[$gate_clock getNet] getName] ne "core_clk"} {
      error "[$gate getName] is clocked from [[$gate_clock getNet] getName], not core_clk"
    }
    set box [$iterm getBBox]
    $gate setLocation [$box xCenter] [$box yCenter]
    set_dont_touch [get_nets [$net getName]]
    lappend macro_clock_pins $iterm
    lappend macro_gate_pins $gate_clock
    $gate_clock disconnect
  }
}
detailed_placement

# register trees, with the layout program's own options where it has some
set clock_tree_options {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}
set clock_buffer BUFx12f_ASAP7_75t_SL
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer {*}$clock_tree_options
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\((core_clk|lite_clk) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    error "no rising clock arrival at [get_full_name $pin] in the $corner corner"
  }
  return [expr {($early + $late) / 2}]
}

# ungated tree nets of a clock with the arrival at their drivers, slow corner
proc tree_nets {block port buffer} {
  global dbu
  set found {}
  set level [list [[$block findBTerm $port] getNet]]
  while {[llength $level]} {
    set next {}
    foreach net $level {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [[$inst getMaster] getName] eq $buffer} {
          set output [$inst findITerm Y]
          set box [$inst getBBox]
          lappend found [list [$output getNet] [clock_arrival [get_pins [$inst getName]/Y] slow] \
            [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
          lappend next [$output getNet]
        }
      }
    }
    set level $next
  }
  return $found
}

# a clock pin off the register tree gets a buffer from the tree net that reaches it nearest the target arrival
# at the slow corner, then delay cells until it is no earlier than that
# the wire term only ranks the nets: unrepeated clock wire grows with the square of its length, so the best few are tried
# where the pin is a clock gate's, the target holds at the pin that the gate drives, given as measured, and the
# gate's delay is counted in the ranking
proc hang_clock_pin {iterm nets target {measured ""} {gate_delay 0.0}} {
  global dbu
  set tries 10
  set window 12.0
  set buffer_cell BUFx4f_ASAP7_75t_SL
  set delay_cell BUFx2_ASAP7_75t_L
  set box [$iterm getBBox]
  set pin_x [expr {[$box xCenter] / double($dbu)}]
  set pin_y [expr {[$box yCenter] / double($dbu)}]
  set load [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set name [expr {$measured eq "" ? $load : $measured}]
  set ranked {}
  foreach candidate $nets {
    lassign $candidate net arrival x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    set estimate [expr {$arrival + 35.0 + $gate_delay + 0.3 * $distance + 0.004 * $distance * $distance}]
    lappend ranked [list [expr {abs($estimate - $target)}] $net $x $y]
  }
  set best ""
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 [expr {$tries - 1}]] {
    lassign $candidate estimate net driver_x driver_y
    foreach share {0.0 0.5} {
      set x [expr {$driver_x + $share * ($pin_x - $driver_x)}]
      set y [expr {$driver_y + $share * ($pin_y - $driver_y)}]
      $iterm connect $net
      set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $load] -location [list $x $y]]
      estimate_parasitics -placement
      set arrival [clock_arrival [get_pins $name] slow]
      remove_buffers [list $buffer]
      $iterm disconnect
      # late costs twice as much as early, which delay cells can mend
      set miss [expr {$arrival - $target}]
      set cost [expr {$miss > 0 ? 2 * $miss : -$miss}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $net $x $y]
      }
    }
  }
  lassign $best cost net x y
  $iterm connect $net
  insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $load] -location [list $x $y] \
    -buffer_name clock_tap -net_name clock_tap
  estimate_parasitics -placement
  for {set cells 0} {$cells < 8} {incr cells} {
    if {[clock_arrival [get_pins $name] slow] >= $target - $window} {
      break
    }
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $load] -location [list $pin_x $pin_y] \
      -buffer_name clock_tap_delay -net_name clock_tap
    estimate_parasitics -placement
  }
}

# macro clocks about 40 ps ahead of the registers
set macro_lead 40.0
set core_nets [tree_nets $block core_clk $clock_buffer]
set macro_target [expr {[mean_clock_arrival core_clk slow] - $macro_lead}]
set macro_gate_delay 35.0
foreach iterm $macro_gate_pins pin $macro_clock_pins {
  hang_clock_pin $iterm $core_nets $macro_target [[$pin getInst] getName]/[[$pin getMTerm] getName] $macro_gate_delay
}

# each pin hung later loads the nets of those before it, and the registers' mean moves with them: one line
# buffer's pin ended 70 ps ahead of its registers and 85 ps from the latest register (run r30), so every pin
# gets delay cells again until it is no earlier than the window below the target from the mean as it now stands
set macro_target [expr {[mean_clock_arrival core_clk slow] - $macro_lead}]
foreach iterm $macro_gate_pins pin $macro_clock_pins {
  set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
  set box [$iterm getBBox]
  for {set cells 0} {$cells < 8} {incr cells} {
    if {[clock_arrival [get_pins $name] slow] >= $macro_target - 12.0} {
      break
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins [[$iterm getInst] getName]/CLK] \
      -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]] \
      -buffer_name clock_tap_delay -net_name clock_tap
    estimate_parasitics -placement
  }
}
set slow_mean [mean_clock_arrival core_clk slow]
set fast_mean [mean_clock_arrival core_clk fast]
foreach iterm $macro_clock_pins gate_pin $macro_gate_pins {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set gate [[$gate_pin getInst] getName]/CLK
  puts [format "macro clock %-45s slow %6.1f fast %6.1f ps, registers %6.1f and %6.1f, gate %.1f and %.1f ps" $name \
    [clock_arrival [get_pins $name] slow] [clock_arrival [get_pins $name] fast] $slow_mean $fast_mean \
    [expr {[clock_arrival [get_pins $name] slow] - [clock_arrival [get_pins $gate] slow]}] \
    [expr {[clock_arrival [get_pins $name] fast] - [clock_arrival [get_pins $gate] fast]}]]
}

# lite_clk waits for core_clk: buffers at its port until the mean arrivals meet at the slow corner
set lite_net [[$block findBTerm lite_clk] getNet]
set lite_port_box [[lindex [$lite_net getBTerms] 0] getBBox]
set lite_port [list [expr {[$lite_port_box xCenter] / double($dbu)}] [expr {[$lite_port_box yCenter] / double($dbu) - 2.0}]]
set clock_window 8.0
for {set cells 0} {$cells < 16} {incr cells} {
  set lite_mean [mean_clock_arrival lite_clk slow]
  if {$lite_mean >= $slow_mean - $clock_window} {
    break
  }
  insert_buffer -buffer_cell $clock_buffer -net [get_nets [$lite_net getName]] -location $lite_port \
    -buffer_name lite_clock_delay -net_name lite_clock
  estimate_parasitics -placement
}

# reset synchronizers ahead of the registers: their release reaches the outputs through the port gates, which
# leave a third of the period inside the block
# a register on a port path may stand 5% of its period from the mean, 47 ps on core_clk and 94 ps on lite_clk
set sync_lead {core_clk 28.0 lite_clk 50.0}
set lite_nets [tree_nets $block lite_clk $clock_buffer]
foreach inst [$block getInsts] {
  if {![string match *_reset_sync.clear_q* [$inst getName]] || ![string match DFF* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  set net [$iterm getNet]
  set clock core_clk
  set nets $core_nets
  foreach candidate $lite_nets {
    if {[lindex $candidate 0] eq $net} {
      set clock lite_clk
      set nets $lite_nets
    }
  }
  $iterm disconnect
  hang_clock_pin $iterm $nets [expr {[mean_clock_arrival $clock slow] - [dict get $sync_lead $clock]}]
  set name [$inst getName]/CLK
  puts [format "reset synchronizer clock %-45s slow %6.1f fast %6.1f ps" $name \
    [clock_arrival [get_pins $name] slow] [clock_arrival [get_pins $name] fast]]
}

foreach corner {slow fast} {
  puts [format "mean register clock arrival, %s corner: core_clk %.1f ps, lite_clk %.1f ps" $corner \
    [mean_clock_arrival core_clk $corner] [mean_clock_arrival lite_clk $corner]]
}
source $flow_dir/scan_order.tcl
detailed_placement

# constraints again: the port budgets now count from the built tree
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair at both corners; scan_en is free, so the shift paths get hold repair too
set setup_margin 10
set hold_margin 5
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_slack $reports cts
foreach corner {slow fast} {
  report_clock_latency -scenes $corner -digits 1 > $reports/cts_latency_$corner.rpt
}

write_db $results/$top.odb
write_def $results/$top.def
