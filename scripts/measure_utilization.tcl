set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $lef_dir/$macro.lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]

set areas [dict create cells 0.0 taps 0.0 macros 0.0]
set counts [dict create cells 0 taps 0 macros 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[string match TAPCELL* [$master getName]]} {
    set kind taps
  } elseif {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  } else {
    set kind cells
  }
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}

puts [format "core_area_um2         %.1f" $core_area]
dict for {kind area} $areas {
  puts [format "%-21s %.1f" ${kind}_area_um2 $area]
  puts [format "%-21s %d" ${kind}_count [dict get $counts $kind]]
}
set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
puts [format "utilization_pct       %.1f" [expr {100 * $used / $core_area}]]
