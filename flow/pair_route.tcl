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
read_db $::env(PLACE_DB)
read_sdc $::env(SDC_FILE)
source $flow_dir/rc.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# the abutted nets join an east pin of u_west to the west pin of u_east that it touches
set seam_nets {}
set seam_points {}
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if {[llength $iterms] != 2 || [llength [$net getBTerms]]
      || [lsort [lmap iterm $iterms {[$iterm getInst] getName}]] ne [lsort $instances]} {
    continue
  }
  lassign $iterms west_pin east_pin
  if {[[$west_pin getInst] getName] ne "u_west"} {
    lassign $iterms east_pin west_pin
  }
  set west_box [$west_pin getBBox]
  set east_box [$east_pin getBBox]
  if {[lindex [instance_pin_side $west_pin] 0] ne "east" || [lindex [instance_pin_side $east_pin] 0] ne "west"
      || [$west_box xMax] != [$east_box xMin] || [$west_box yMin] != [$east_box yMin]
      || [$west_box yMax] != [$east_box yMax]} {
    error "[$net getName] joins pins that do not touch at the seam"
  }
  lappend seam_nets $net
  lappend seam_points $net [$west_box xMax] [$west_box yCenter]
}
if {![llength $seam_nets]} {
  error "no net joins the instances at the seam"
}
puts "seam nets: [llength $seam_nets]"

# the reset branches run 145 um from the port buffer to each instance pin: at the least width that wire takes
# 18 ps and slows the edge at the pin, so they take the widest widths that keep to the layers' width tables
create_ndr -name reset_branch -width $reset_branch_widths -spacing $reset_branch_spacings
foreach name $reset_ports {
  foreach driver [get_cells -of_objects [get_pins -of_objects [get_nets $name] -filter "direction == input"]] {
    assign_ndr -ndr reset_branch -net [get_full_name [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == output"]]]
  }
}

# global route: signals on M2 to M7 with M1 pins, clocks on M4 to M7
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_wns -digits 1 > $reports/global_route_wns.rpt
report_tns -digits 1 >> $reports/global_route_wns.rpt

detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# a marker that the router leaves takes its nets' wires with it, and those nets are routed again from their guides,
# with the nets of the instance pins within 1 um of the marker, whose wires can box a wide wire in: the two wide
# reset branches to u_east's core_rst_n and lite_rst_n pins, 0.43 um apart, have left one on M7, beside the irq pin
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(1.0 * $dbu)}]
for {set round 0} {$round < 3} {incr round} {
  set marked {}
  set boxes {}
  set drc [open $reports/route_drc.rpt]
  foreach line [split [read $drc] "\n"] {
    foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
      dict set marked $name 1
    }
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line all x1 y1 x2 y2]} {
      lappend boxes [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
    }
  }
  close $drc
  if {![dict size $marked]} {
    break
  }
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    foreach inst [$block getInsts] {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        set pin [$iterm getBBox]
        if {[$pin xMax] >= $x1 - $reach && [$pin xMin] <= $x2 + $reach
            && [$pin yMax] >= $y1 - $reach && [$pin yMin] <= $y2 + $reach} {
          dict set marked [$net getName] 1
        }
      }
    }
  }
  foreach name [dict keys $marked] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "the router's marker names $name, which is no net"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "routing again: [dict keys $marked]"
  detailed_route -output_drc $reports/route_drc.rpt -verbose 1
}

# a short wire across the seam, within the two touching pins, gives each abutted net the parasitics that
# extraction needs
set seam_layer [[ord::get_db_tech] findLayer $stream_pin_layer]
set half [expr {round(0.06 * [$block getDbUnitsPerMicron])}]
set encoder [odb::dbWireEncoder]
foreach {net x y} $seam_points {
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $seam_layer ROUTED
  $encoder addPoint [expr {$x - $half}] $y
  $encoder addPoint [expr {$x + $half}] $y
  $encoder end
}

# each outer stream pin repeats as an obstruction in the block's abstract, so a wire that ends on the pin leaves
# obstruction corners at its end, which the M4 end-of-line keep-out rule forbids; the block keeps M4 clear for
# 0.3 um past these pins, and the wire is carried 0.1 um into that space
set stub [expr {round(0.1 * [$block getDbUnitsPerMicron])}]
set stubs 0
foreach inst [list [$block findInst u_west] [$block findInst u_east]] {
  set outer [expr {[$inst getName] eq "u_west" ? "west" : "east"}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    lassign [instance_pin_side $iterm] side layer
    if {$side ne $outer || $layer ne $stream_pin_layer} {
      continue
    }
    set box [$iterm getBBox]
    set y [$box yCenter]
    if {$outer eq "west"} {
      set from [expr {[$box xMin] + [$box getDY] / 2}]
      set to [expr {[$box xMax] + $stub}]
    } else {
      set from [expr {[$box xMax] - [$box getDY] / 2}]
      set to [expr {[$box xMin] - $stub}]
    }
    $encoder append [$net getWire]
    $encoder newPath $seam_layer ROUTED
    $encoder addPoint $from $y
    $encoder addPoint $to $y
    $encoder end
    incr stubs
  }
}
puts "stubs past the outer stream pins: $stubs"

set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $results/$top.odb
write_def $results/$top.def
write_verilog -remove_cells [concat $tap_master $fillers] $results/$top.v

# extracted parasitics; the kit has one set of rules, which serves every corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/$top.spef
read_spef $results/$top.spef
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/route_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_limits.rpt
