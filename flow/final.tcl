set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set top $::env(DESIGN_TOP)

set_thread_count $threads
source $flow_dir/corners.tcl
read_db $::env(ECO_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $flow_dir/rc.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# the pin blockages of routing are no part of the layout
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] in {M4 M6 V3 V4} && ([$box getDX] == [$die getDX] || [$box getDY] == [$die getDY])} {
    odb::dbObstruction_destroy $obstruction
  }
}

write_def $results/$top.def
write_verilog $results/$top.v
write_sdc -no_timestamp $results/$top.sdc
# the level above routes to the pins, so the shapes near the edges stay as drawn
write_abstract_lef -bloat_factor 1 -edge_detail $abstract_edge_detail $results/$top.lef

# parasitics: the kit has one set of extraction rules, so every corner gets the same file
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {slow typical fast} {
  write_spef $results/$top.$corner.spef
}

# pins: name, edge, layer and offset along the edge from the die's lower left corner
set pin_file [open $results/$top.pins w]
puts $pin_file "pin\tedge\tlayer\toffset_um"
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [$box xCenter]
      set y [$box yCenter]
      set edge [lindex [lsort -real -index 1 [list \
        [list west [expr {$x - [$die xMin]}]] [list east [expr {[$die xMax] - $x}]] \
        [list south [expr {$y - [$die yMin]}]] [list north [expr {[$die yMax] - $y}]]]] 0 0]
      set offset [expr {$edge in {north south} ? ($x - [$die xMin]) : ($y - [$die yMin])}]
      puts $pin_file [format "%s\t%s\t%s\t%.3f" [$bterm getName] $edge [[$box getTechLayer] getName] \
        [expr {$offset / double($dbu)}]]
    }
  }
}
close $pin_file

# scan chains: from each scan input through buffers and inverters to the next SI pin, to the scan output
proc chain_step {net} {
  set level [list [list $net 0]]
  set seen {}
  while {[llength $level]} {
    set next {}
    foreach entry $level {
      lassign $entry net inverted
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
          return [list port [$bterm getName] $inverted]
        }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master]} {
          return [list flop $inst $inverted]
        }
        if {[regexp {^(BUF|HB)} $master]} {
          lappend next [list [[$inst findITerm Y] getNet] $inverted]
        } elseif {[regexp {^(INV|CKINV)} $master]} {
          lappend next [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
        }
      }
    }
    set level $next
  }
  return {}
}

set chain_file [open $results/$top.scan_chains w]
for {set chain 0} {$chain < $scan_chains_core + 1} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set inversions 0
  while {1} {
    set step [chain_step $net]
    if {![llength $step]} {
      error "scan chain $chain breaks after [llength $flops] flops"
    }
    lassign $step kind item inverted
    incr inversions $inverted
    if {$kind eq "port"} {
      if {$item ne "scan_out\[$chain\]"} {
        error "scan chain $chain ends at $item"
      }
      break
    }
    # SDFH has only QN: every flop inverts
    incr inversions
    lappend flops [list [$item getName] $inversions]
    set net [[$item findITerm QN] getNet]
  }
  puts $chain_file "chain $chain length [llength $flops] inversions $inversions"
  foreach flop $flops {
    puts $chain_file "  [lindex $flop 0] [lindex $flop 1]"
  }
  puts "scan chain $chain: [llength $flops] flops, $inversions inversions"
}
close $chain_file
