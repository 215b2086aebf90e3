# chains by location: core_clk flops share the first chains in vertical strips, lite_clk flops take the last
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source [file join [file dirname [file normalize [info script]]] clock_port.tcl]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

# flops by clock, with their centres
set domains [dict create core_clk {} lite_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $clock]} {
    error "scan flop [$inst getName] is clocked from '$clock', which has no chain"
  }
  set box [$inst getBBox]
  set falling [string match SDFL* [[$inst getMaster] getName]]
  dict lappend domains $clock [list $inst [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}] $falling]
}

# one chain in serpentine order: bands of rows across the strip, alternately east and west
proc serpentine {flops band} {
  set banded {}
  foreach flop $flops {
    lassign $flop inst x y falling
    set row [expr {int(floor($y / $band))}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend banded [list $falling $row $key $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -decreasing -index 0 [lsort -integer -index 1 [lsort -real -index 2 $banded]]] {
    lappend ordered [lindex $entry 3]
  }
  return $ordered
}

set chains {}
set core_flops [lsort -real -index 1 [dict get $domains core_clk]]
set count [llength $core_flops]
for {set chain 0} {$chain < $scan_chains_core} {incr chain} {
  set first [expr {$chain * $count / $scan_chains_core}]
  set last [expr {($chain + 1) * $count / $scan_chains_core - 1}]
  lappend chains $chain [serpentine [lrange $core_flops $first $last] $scan_band]
}
lappend chains $scan_chain_lite [serpentine [dict get $domains lite_clk] $scan_band]

# stitch: scan_in to SI, QN to the next SI, the last QN to scan_out
foreach {chain flops} $chains {
  if {![llength $flops]} {
    error "scan chain $chain has no flops"
  }
  set net [port_net $block "scan_in\[$chain\]"]
  foreach inst $flops {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $net
    set net [output_net $block $inst]
  }

  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    set drivers {}
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
    if {[llength [$old getITerms]] == [llength $drivers] && ![llength [$old getBTerms]]} {
      foreach driver $drivers {
        odb::dbInst_destroy $driver
      }
      odb::dbNet_destroy $old
    }
  }
  $port connect $net
  puts "scan chain $chain: [llength $flops] flops"
}
