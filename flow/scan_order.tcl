# chains again once the tree is built: a scan input is held only by the skew between its flop and the one before,
# so each chain runs through one clock leaf after another, and within a zone of the chain from late leaves to early
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [file normalize [info script]]] clock_port.tcl]

# scan input net and scan output sink of each chain, through port buffers and repair inverters
proc chain_head {block chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
      if {[regexp {^(BUF|INV)} $master] && ![$iterm isOutputSignal]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
  error "scan_in\[$chain\] reaches no scan input"
}

# the sink moves back only through buffers that drive the chain's end alone: one shared with the logic, as the
# flop's own repair buffer can be, keeps its input
proc chain_tail {block chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  set sink [list port $port]
  set movable 1
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      return $sink
    }
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      break
    }
    if {$movable && $loads == 1} {
      set sink [list pin [$inst findITerm A]]
    } else {
      set movable 0
    }
    set net [[$inst findITerm A] getNet]
  }
  error "scan_out\[$chain\] is driven by no scan flop"
}

proc leaf_arrival {pin} {
  with_output_to_variable text {report_arrival -scene fast -digits 3 $pin}
  if {![regexp {\((core_clk|lite_clk) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    error "no rising clock arrival at [get_full_name $pin] in the fast corner"
  }
  return [expr {($early + $late) / 2}]
}

set heads {}
set tails {}
for {set chain 0} {$chain <= $scan_chain_lite} {incr chain} {
  dict set heads $chain [chain_head $block $chain]
  dict set tails $chain [chain_tail $block $chain]
}

# flops by clock and leaf net, each leaf with its arrival at the fast corner, where hold binds
set leaves [dict create core_clk {} lite_clk {}]
set leaf_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set clock [clock_port $clock_net]
  if {![dict exists $leaves $clock]} {
    error "scan flop [$inst getName] is clocked from '$clock', which has no chain"
  }
  set box [$inst getBBox]
  set leaf [list [string match SDFL* $master] [$clock_net getName]]
  if {![dict exists $leaf_flops $leaf]} {
    dict set leaves $clock [concat [dict get $leaves $clock] [list $leaf]]
  }
  dict lappend leaf_flops $leaf [list $inst [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
}

proc leaf_record {leaf flops} {
  set sum_x 0.0
  set sum_y 0.0
  foreach flop $flops {
    set sum_x [expr {$sum_x + [lindex $flop 1]}]
    set sum_y [expr {$sum_y + [lindex $flop 2]}]
  }
  set samples [lrange $flops 0 3]
  set arrival 0.0
  foreach flop $samples {
    set arrival [expr {$arrival + [leaf_arrival [get_pins [[lindex $flop 0] getName]/CLK]]}]
  }
  set count [llength $flops]
  return [list $leaf [expr {$sum_x / $count}] [expr {$sum_y / $count}] [expr {$arrival / [llength $samples]}] $flops]
}

# within a leaf, nearest neighbour from the end of the leaf before
proc leaf_order {flops x y} {
  set ordered {}
  while {[llength $flops]} {
    set best 0
    set best_distance inf
    set index 0
    foreach flop $flops {
      set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    lappend ordered $flop
    lassign $flop inst x y
  }
  return $ordered
}

# one chain: falling-edge leaves first, zones south to north, late leaves ahead of early ones within a zone
proc chain_order {records zone_height} {
  set keyed {}
  foreach record $records {
    lassign $record leaf x y arrival flops
    set falling [lindex $leaf 0]
    lappend keyed [list [expr {1 - $falling}] [expr {int(floor($y / $zone_height))}] [expr {-$arrival}] $record]
  }
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 [lsort -real -index 2 $keyed]]]
  set ordered {}
  set x 0.0
  set y 0.0
  foreach entry $sorted {
    set record [lindex $entry 3]
    lassign $record leaf leaf_x leaf_y arrival flops
    foreach flop [leaf_order $flops $x $y] {
      lassign $flop inst x y
      lappend ordered [list $inst $arrival [lindex $leaf 1]]
    }
  }
  return $ordered
}

# core_clk leaves by their centre from west to east, cut into chains of equal length
set core_records {}
foreach leaf [dict get $leaves core_clk] {
  lappend core_records [leaf_record $leaf [dict get $leaf_flops $leaf]]
}
set core_records [lsort -real -index 1 $core_records]
set core_count 0
foreach record $core_records {
  incr core_count [llength [lindex $record 4]]
}
set chains {}
set chain 0
set filled 0
set members {}
foreach record $core_records {
  lassign $record leaf x y arrival flops
  set flops [lsort -real -index 1 $flops]
  while {[llength $flops]} {
    set quota [expr {($chain + 1) * $core_count / $scan_chains_core - $filled}]
    set part [lrange $flops 0 [expr {$quota - 1}]]
    set flops [lrange $flops $quota end]
    lappend members [list $leaf $x $y $arrival $part]
    incr filled [llength $part]
    if {$filled == ($chain + 1) * $core_count / $scan_chains_core} {
      dict set chains $chain [chain_order $members $scan_zone]
      set members {}
      incr chain
    }
  }
}
if {$chain != $scan_chains_core || [llength $members]} {
  error "core_clk flops fill [expr {$chain}] chains, not $scan_chains_core"
}
set lite_records {}
foreach leaf [dict get $leaves lite_clk] {
  lappend lite_records [leaf_record $leaf [dict get $leaf_flops $leaf]]
}
dict set chains $scan_chain_lite [chain_order $lite_records $scan_zone]

# stitch: every scan input off its old net, then the head net, each QN and the tail sink in the new order
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
  }
}
dict for {chain flops} $chains {
  set net [dict get $heads $chain]
  set previous ""
  set leaf_changes 0
  set late_captures 0
  set worst_late 0.0
  foreach flop $flops {
    lassign $flop inst arrival leaf
    [$inst findITerm SI] connect $net
    if {$previous ne ""} {
      lassign $previous previous_arrival previous_leaf
      if {$leaf ne $previous_leaf} {
        incr leaf_changes
        if {$arrival > $previous_arrival} {
          incr late_captures
          set worst_late [expr {max($worst_late, $arrival - $previous_arrival)}]
        }
      }
    }
    set previous [list $arrival $leaf]
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
      $qn connect $net
    }
  }
  # the port buffer is held against repair, so its hold is lifted while its input moves
  lassign [dict get $tails $chain] kind sink
  set held 0
  if {$kind eq "pin"} {
    set held [[$sink getInst] isDoNotTouch]
    [$sink getInst] setDoNotTouch 0
  }
  $sink disconnect
  $sink connect $net
  if {$held} {
    [$sink getInst] setDoNotTouch 1
  }
  puts [format "scan chain %d: %d flops, %d leaf changes, %d to a later leaf (worst %.1f ps at the fast corner)" \
    $chain [llength $flops] $leaf_changes $late_captures $worst_late]
}

# buffers and inverters that fed only scan inputs of the old order
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set found 1
  }
}
puts "scan order: $removed buffers and inverters of the old order removed"
