set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/settings.tcl
set failures {}
set figures {}

proc fail {text} {
  lappend ::failures $text
}

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $lef_dir/$macro.lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}
set die [$block getDieArea]
set core [$block getCoreArea]

# outline and utilization
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
dict set figures aspect [format %.3f $aspect]
if {abs($aspect - $aspect_ratio) > 0.05} {
  fail "core aspect [format %.3f $aspect], not $aspect_ratio"
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set used [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
dict set figures utilization_pct [format %.1f [expr {100 * $used}]]
if {abs($used - $utilization) > $utilization_tolerance} {
  fail "utilization [format %.1f [expr {100 * $used}]]%, not within [expr {100 * $utilization_tolerance}] points of [expr {100 * $utilization}]%"
}

# macros: orientation, edges, and a channel in front of each pin edge
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
proc free_width {inst side} {
  set box [$inst getBBox]
  set core [[ord::get_db_block] getCoreArea]
  if {$side eq "west"} {
    set reach [expr {[$box xMin] - [$core xMin]}]
  } else {
    set reach [expr {[$core xMax] - [$box xMax]}]
  }
  foreach other $::macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
      continue
    }
    if {$side eq "west" && [$other_box xMax] <= [$box xMin]} {
      set reach [expr {min($reach, [$box xMin] - [$other_box xMax])}]
    }
    if {$side eq "east" && [$other_box xMin] >= [$box xMax]} {
      set reach [expr {min($reach, [$other_box xMin] - [$box xMax])}]
    }
  }
  return [um $reach]
}
set north_macros {}
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set orient [$inst getOrient]
  set box [$inst getBBox]
  if {$orient ni {R0 MY}} {
    fail "macro $name stands in $orient"
    continue
  }
  set pin_side [expr {$orient eq "R0" ? "west" : "east"}]
  set channel [free_width $inst $pin_side]
  if {$channel < $macro_channel - 2 * $site_width} {
    fail "macro $name has [format %.2f $channel] um in front of its pins on the $pin_side, under $macro_channel"
  }
  set halo [$inst getHalo]
  if {$halo eq "NULL" || [um [$halo xMin]] < $macro_halo_x || [um [$halo yMin]] < $macro_halo_y} {
    fail "macro $name has no keep-out of $macro_halo_x by $macro_halo_y um"
  }
  # macros sit on the routing tracks, up to one track from the core edge
  set edge_tolerance 0.1
  if {$master eq "fakeregfile_128x64"} {
    if {[um [expr {[$box yMin] - [$core yMin]}]] > $edge_tolerance || [$box yMin] < [$core yMin]} {
      fail "FIFO $name is not on the south edge"
    }
  } elseif {[um [expr {[$core yMax] - [$box yMax]}]] > $edge_tolerance || [$box yMax] > [$core yMax]} {
    fail "macro $name is not on the north edge"
  } else {
    lappend north_macros [list [$box xMin] [$box xMax] $master $name]
  }
}
if {[llength $macros] != 9} {
  fail "[llength $macros] macros, 9 expected"
}

# the north row: line buffers, then the gap, then the region macros
set west_end [$core xMin]
set east_start [$core xMax]
set seen_region 0
foreach entry [lsort -integer -index 0 $north_macros] {
  lassign $entry low high master name
  if {$master eq "fakeram_256x128"} {
    if {$seen_region} {
      fail "line buffer $name lies east of a region macro"
    }
    set west_end [expr {max($west_end, $high)}]
  } else {
    set seen_region 1
    set east_start [expr {min($east_start, $low)}]
  }
}
dict set figures north_gap_um [format %.2f [um [expr {$east_start - $west_end}]]]

# pins: sides, layers, and the mirrored stream band
proc pin_shape {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return {}
}
set west {}
set east {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set shape [pin_shape $name]
  if {![llength $shape]} {
    fail "port $name has no pin"
    continue
  }
  lassign $shape layer x0 y0 x1 y1
  if {[string match {s_pix_*} $name] || [string match {s_side_*} $name]} {
    set side west
    set want $stream_pin_layer
    lappend west [list $y0 $name $layer]
  } elseif {[string match {m_pix_*} $name] || [string match {m_side_*} $name]} {
    set side east
    set want $stream_pin_layer
    lappend east [list $y0 $name $layer]
  } elseif {[string match {m_axi_*} $name]} {
    set side south
    set want $south_pin_layer
  } else {
    set side north
    set want $north_pin_layer
  }
  set on [dict create west [expr {$x0 == [$die xMin]}] east [expr {$x1 == [$die xMax]}] \
    south [expr {$y0 == [$die yMin]}] north [expr {$y1 == [$die yMax]}]]
  if {![dict get $on $side]} {
    fail "port $name is not on the $side edge"
  }
  if {$layer ne $want} {
    fail "port $name is on $layer, not $want"
  }
  if {$side eq "south" && ($x0 < [$core xMin] + [$core dx] / 4 || $x1 > [$core xMax] - [$core dx] / 4)} {
    fail "port $name lies outside the middle half of the south edge"
  }
  if {$side eq "north" && ($x0 < $west_end || $x1 > $east_start)} {
    fail "port $name lies outside the gap between the macro groups"
  }
  if {[lsearch -exact $supply_layers $layer] >= 0} {
    fail "signal port $name is on the supply layer $layer"
  }
}
set west [lsort -integer -decreasing -index 0 $west]
set east [lsort -integer -decreasing -index 0 $east]
if {[llength $west] != [llength $east]} {
  fail "[llength $west] west stream pins against [llength $east] east"
}
foreach w $west e $east {
  lassign $w wy wname wlayer
  lassign $e ey ename elayer
  if {[regsub {^s_} $wname m_] ne $ename || $wy != $ey || $wlayer ne $elayer} {
    fail "east pin $ename ([um $ey], $elayer) does not mirror west pin $wname ([um $wy], $wlayer)"
  }
}
if {[llength $west]} {
  set band_low [lindex $west end 0]
  set band_high [lindex $west 0 0]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box yMin] <= $band_high && [$box yMax] >= $band_low} {
      fail "macro [$inst getName] lies in the stream band"
    }
  }
}

# routing layers: signals up to the top signal layer, supply pins and straps on the supply layers
set top_signal [lindex $signal_layers 1]
if {$top_signal ne "M7"} {
  fail "signals may route up to $top_signal, not M7"
}
if {$supply_layers ne {M8 M9}} {
  fail "supply layers are $supply_layers, not M8 M9"
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "no supply net $name"
    continue
  }
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pin_layers [[$box getTechLayer] getName]
      }
    }
  }
  if {[lsort -unique $pin_layers] ne "M9"} {
    fail "supply pins of $name are on [lsort -unique $pin_layers], not M9"
  }
  set strap_layers {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend strap_layers [[$box getTechLayer] getName]
      }
    }
  }
  foreach layer {M8 M9} {
    if {$layer ni $strap_layers} {
      fail "$name has no straps on $layer"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    fail "signal net [$net getName] is routed before placement ends"
    break
  }
}

# scan: every flop but the synchronizers' scans, eight chains, one clock each
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc through_buffers {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list $net ""]
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return [list $net $driver]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list $net ""]
}
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    lassign [through_buffers $net] net driver
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      return ""
    }
    set gate [$driver getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      return ""
    }
    set net [[$gate findITerm CLK] getNet]
  }
  return ""
}

set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    dict set scan_flops [$inst getName] $inst
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    set excluded 0
    foreach pattern $scan_excluded {
      if {[string match $pattern [$inst getName]]} {
        set excluded 1
      }
    }
    if {!$excluded} {
      fail "flop [$inst getName] ($master) is not a scan flop"
    }
    lappend plain_flops [$inst getName]
  }
}
dict set figures scan_flops [dict size $scan_flops]
dict set figures synchronizer_flops [llength $plain_flops]

set chained {}
set scan_enable [$block findNet scan_en]
for {set chain 0} {$chain <= $scan_chain_lite} {incr chain} {
  set want [expr {$chain == $scan_chain_lite ? "lite_clk" : "core_clk"}]
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "scan_out\[$chain\] is not connected"
    continue
  }
  set net [$port getNet]
  set length 0
  set ended 0
  while {!$ended} {
    lassign [through_buffers $net] net driver
    if {$driver eq ""} {
      set ended 1
      set start [lindex [concat [lmap bterm [$net getBTerms] {$bterm getName}]] 0]
      if {$start ne "scan_in\[$chain\]"} {
        fail "scan chain $chain starts at '$start', not scan_in\[$chain\]"
      }
      break
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {![dict exists $scan_flops $name]} {
      fail "scan chain $chain runs through $name, which is no scan flop"
      break
    }
    if {[dict exists $chained $name]} {
      fail "scan flop $name is in two chains"
      break
    }
    dict set chained $name $chain
    incr length
    set clock [clock_of $inst]
    if {$clock ne $want} {
      fail "scan chain $chain holds $name on '$clock', not $want"
    }
    set enable [lindex [through_buffers [[$inst findITerm SE] getNet]] 0]
    if {$enable ne $scan_enable} {
      fail "scan flop $name is not enabled by scan_en"
    }
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} {
      fail "scan flop $name has an open scan input"
      break
    }
  }
  dict set figures chain_$chain $length
}
if {[dict size $chained] != [dict size $scan_flops]} {
  fail "[expr {[dict size $scan_flops] - [dict size $chained]}] scan flops are in no chain"
}
for {set chain [expr {$scan_chain_lite + 1}]} {$chain < 64} {incr chain} {
  if {[$block findBTerm "scan_out\[$chain\]"] ne "NULL"} {
    fail "more than [expr {$scan_chain_lite + 1}] scan outputs"
  }
}

dict for {name value} $figures {
  puts [format "%-22s %s" $name $value]
}
if {[llength $failures]} {
  foreach failure [lrange $failures 0 49] {
    puts "FAIL: $failure"
  }
  puts "floorplan check: FAIL ([llength $failures] failures)"
  exit 1
}
puts "floorplan check: PASS"
