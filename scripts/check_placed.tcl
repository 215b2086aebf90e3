set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/settings.tcl
set mode $::env(SIGNOFF_MODE)
set view $mode
if {[info exists ::env(SDC_TEST_PINS)] && $::env(SDC_TEST_PINS) eq "free"} {
  set view "$mode with scan_en free"
}
set failures {}

# every query of the constraints must find something
set ::unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename ::$query ::unchecked_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [uplevel 1 [list ::unchecked_QUERY {*}$args]]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}

source $flow_dir/libraries.tcl
read_def $::env(DEF_FILE)
read_sdc $::env(SDC_FILE)
source $flow_dir/rc.tcl

foreach query $::unmatched {
  lappend failures "constraint matches nothing: $query"
}

# endpoints and clocks
# in shift mode OpenSTA passes no edge through a clock gate whose SE is held at 1, so the registers behind
# the gates read as unconstrained there; that mode's endpoints are listed and left to sign-off
sta::with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints -no_clock }

# a reset synchronizer's first stage takes only its asynchronous reset port, which set_max_delay bounds
# and check_setup does not count; every other unconstrained endpoint fails
set kept {}
foreach line [split $unconstrained "\n"] {
  if {[regexp {_reset_sync\.domain_q\[0\]\S*/D$} [string trim $line]]} {
    continue
  }
  lappend kept $line
}
set unconstrained [join $kept "\n"]
if {![regexp {/} $unconstrained] && ![regexp {^\s*$} $unconstrained]} {
  set unconstrained [string trim [regsub -all {Warning: There are \d+ unconstrained endpoints\.} $unconstrained ""]]
}
if {[string trim $unconstrained] ne ""} {
  if {$mode eq "shift"} {
    puts "note: unconstrained in mode shift, behind clock gates:\n$unconstrained"
  } else {
    lappend failures "unconstrained in $view:\n$unconstrained"
  }
}
sta::with_output_to_variable notes { check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks }
puts "notes from the constraints in mode $mode:\n$notes"

# macros: inside the core, on the grid, apart, fixed in place, upright or mirrored
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro $name stands in [$inst getOrient]"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend failures "macros $name and $other overlap"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $boxes] != 18} {
  lappend failures "[expr {[llength $boxes] / 2}] macros placed, 9 expected"
}

# supply pins: every cell's on its net, and the nets on the grid
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supply
      if {$open_supply <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_supply > 10} {
  lappend failures "[expr {$open_supply - 10}] more supply pins are open"
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![llength [$net getSWires]] || ![llength [$net getBTerms]]} {
    lappend failures "supply net $name has no grid or no pins"
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  puts "placed design check: FAIL in $view ([llength $failures] failures)"
  exit 1
}
puts "placed design check: PASS in $view"
