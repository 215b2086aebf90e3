source $flow_dir/pair_pin_side.tcl

set die [$block getDieArea]
set die_lx [expr {[$die xMin] / double($dbu)}]
set die_ly [expr {[$die yMin] / double($dbu)}]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]

proc snap_to_track {layer value} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  if {[$tech_layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set target [expr {round($value * $dbu)}]
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  return [expr {$best / double($dbu)}]
}

# each port faces the instance pin it serves; a port shared by both instances sits midway between their pins
set pin_depth 0.240
set pin_width 0.024
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net isSpecial]} {
    continue
  }
  set sides {}
  set layers {}
  set offsets {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getName] ni $instances} {
      error "port [$bterm getName] reaches [[$iterm getInst] getName], which is no instance of the block"
    }
    lassign [instance_pin_side $iterm] side layer offset
    lappend sides $side
    lappend layers $layer
    lappend offsets $offset
  }
  if {![llength $sides] || [llength [lsort -unique $sides]] != 1 || [llength [lsort -unique $layers]] != 1} {
    error "port [$bterm getName] serves pins on the edges {$sides}, layers {$layers}"
  }
  set side [lindex $sides 0]
  set layer [lindex $layers 0]
  set offset [snap_to_track $layer [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]]
  switch $side {
    south {set location [list $offset [expr {$die_ly + $pin_depth / 2}]]; set size [list $pin_width $pin_depth]}
    north {set location [list $offset [expr {$die_uy - $pin_depth / 2}]]; set size [list $pin_width $pin_depth]}
    west {set location [list [expr {$die_lx + $pin_depth / 2}] $offset]; set size [list $pin_depth $pin_width]}
    east {set location [list [expr {$die_ux - $pin_depth / 2}] $offset]; set size [list $pin_depth $pin_width]}
  }
  place_pin -pin_name [$bterm getName] -layer $layer -location $location -pin_size $size
}
