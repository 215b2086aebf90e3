set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/settings.tcl
set insertion_limit 350.0
set skew_limit 80.0

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $lef_dir/$macro.lef
}
set corners {slow SS typical TT fast FF}
define_corners {*}[dict keys $corners]
dict for {corner tag} $corners {
  foreach lib [string map [list _SS_ _${tag}_] $slow_libs] {
    read_liberty -corner $corner $lib
  }
}
read_def $::env(DEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
dict for {corner tag} $corners {
  read_spef -corner $corner [format $::env(SPEF_PATTERN) $corner]
}

# a full timing update fills in the arrivals that the path iterators read
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# rising-edge arrival at each register clock pin: {clock {corner {pin {early late}}}}
# macros and clock gates are no registers of the tree; falling-edge flops count by their clock's rise
# the reset synchronizers are clocked ahead on purpose, like the macros: they are reported apart
set arrivals {}
set ahead {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set cell [get_cells -of_objects $pin]
  set master [get_property [get_lib_cells -of_objects $cell] name]
  if {[string match ICG* $master] || [string match fake* $master]} {
    continue
  }
  if {[string match *_reset_sync.clear_q* [get_full_name $cell]]} {
    lappend ahead $pin
    continue
  }
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
        continue
      }
      dict set arrivals $clock $corner [get_full_name $pin] $side [expr {[$path arrival] * 1e12}]
    }
    $paths finish
  }
}

set failures 0
set macro_arrivals {}
foreach corner [dict keys $corners] {
  set corner_mid {}
  foreach clock {core_clk lite_clk} {
    if {![dict exists $arrivals $clock $corner]} {
      puts "FAIL $clock has no propagated arrival at any register in the $corner corner"
      incr failures
      continue
    }
    set mids {}
    set lates {}
    dict for {pin times} [dict get $arrivals $clock $corner] {
      if {![dict exists $times min] || ![dict exists $times max]} {
        puts "FAIL $pin lacks an early or a late arrival of $clock in the $corner corner"
        incr failures
        continue
      }
      lappend mids [expr {([dict get $times min] + [dict get $times max]) / 2}]
      lappend lates [dict get $times max]
    }
    set insertion [tcl::mathfunc::max {*}$lates]
    set skew [expr {[tcl::mathfunc::max {*}$mids] - [tcl::mathfunc::min {*}$mids]}]
    set mean [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]
    lappend corner_mid {*}$mids
    dict set means $corner $clock $mean
    puts [format "%-8s %-8s registers %6d  mean %6.1f ps  insertion %6.1f ps  skew %5.1f ps" \
      $corner $clock [llength $mids] $mean $insertion $skew]
    if {$insertion > $insertion_limit} {
      puts [format "FAIL %s insertion delay %.1f ps in the %s corner is over %.0f ps" $clock $insertion $corner $insertion_limit]
      incr failures
    }
    if {$skew > $skew_limit} {
      puts [format "FAIL %s skew %.1f ps in the %s corner is over %.0f ps" $clock $skew $corner $skew_limit]
      incr failures
    }
  }
  foreach pin $ahead {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_corner clock] && $path_corner eq $corner} {
          dict set times $side [expr {[$path arrival] * 1e12}]
          set pin_clock $clock
        }
      }
      $paths finish
    }
    if {[dict size $times] != 2} {
      puts "FAIL [get_full_name $pin] has no arrival in the $corner corner"
      incr failures
      continue
    }
    set mid [expr {([dict get $times min] + [dict get $times max]) / 2}]
    puts [format "%-8s %-8s ahead %s %6.1f ps, %5.1f ps before the mean" $corner $pin_clock [get_full_name $pin] $mid \
      [expr {[dict get $means $corner $pin_clock] - $mid}]]
  }
  # every core_clk to lite_clk transfer is timed with the skew between the trees
  if {[llength $corner_mid]} {
    set skew [expr {[tcl::mathfunc::max {*}$corner_mid] - [tcl::mathfunc::min {*}$corner_mid]}]
    puts [format "%-8s both     skew %5.1f ps, mean lite_clk - core_clk %5.1f ps" $corner $skew \
      [expr {[dict get $means $corner lite_clk] - [dict get $means $corner core_clk]}]]
    if {$skew > $skew_limit} {
      puts [format "FAIL skew across both clocks %.1f ps in the %s corner is over %.0f ps" $skew $corner $skew_limit]
      incr failures
    }
  }
}
# rising-edge arrival at a pin in one corner, the mean of early and late, or "" where it has none
proc pin_arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_corner clock] && $path_corner eq $corner} {
        dict set times $side [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  if {[dict size $times] != 2} {
    return ""
  }
  return [expr {([dict get $times min] + [dict get $times max]) / 2}]
}

# each macro clock pin behind its own gate, which drives it directly, against the registers that drive the macro's
# inputs: the pin must not be later than the earliest of them
# the tree's figures again with the macro clock pins counted beside the registers
set macro_pins {}
foreach cell [get_cells -hierarchical *] {
  if {[string match fake* [get_property $cell ref_name]]} {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] in {clk rclk wclk}} {
        lappend macro_pins $pin
      }
    }
  }
}
if {[llength $macro_pins] != 10} {
  puts "FAIL [llength $macro_pins] macro clock pins found, not 10"
  incr failures
}
set register_cells {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {![string match ICG* $master] && ![string match fake* $master]} {
    dict set register_cells [get_full_name $cell] $pin
  }
}
foreach pin $macro_pins {
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $pin]
  set net [get_nets -of_objects $pin]
  set drivers [get_pins -of_objects $net -filter "direction == output"]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {[llength $drivers] != 1 || [llength $loads] != 1 ||
      ![string match ICG* [get_property [get_lib_cells -of_objects [get_cells -of_objects $drivers]] name]]} {
    puts "FAIL $name is not driven directly by a clock gate of its own"
    incr failures
    continue
  }
  set gate [get_cells -of_objects $drivers]
  set gate_name [get_full_name $gate]
  set gate_master [get_property [get_lib_cells -of_objects $gate] name]
  set gate_clock [get_pins $gate_name/CLK]
  # the macro's input registers: the registers among the start points of its data, address and enable pins
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  set data_pins {}
  foreach input $inputs {
    if {[get_property $input lib_pin_name] ni {clk rclk wclk}} {
      lappend data_pins $input
    }
  }
  set sources {}
  foreach start [get_fanin -to $data_pins -startpoints_only -only_cells -flat] {
    set start_name [get_full_name $start]
    if {[dict exists $register_cells $start_name]} {
      lappend sources [dict get $register_cells $start_name]
    }
  }
  if {![llength $sources]} {
    puts "FAIL $name has no input register"
    incr failures
    continue
  }
  foreach corner [dict keys $corners] {
    set arrival [pin_arrival $pin $corner]
    set gate_arrival [pin_arrival $gate_clock $corner]
    set times {}
    foreach source $sources {
      set time [pin_arrival $source $corner]
      if {$time ne ""} {
        lappend times $time
      }
    }
    if {$arrival eq "" || $gate_arrival eq "" || [llength $times] != [llength $sources]} {
      puts "FAIL $name, its gate or one of its input registers has no arrival in the $corner corner"
      incr failures
      continue
    }
    set earliest [tcl::mathfunc::min {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "%-8s macro %-40s %s %5.1f ps, pin %6.1f ps, %4d input registers from %6.1f ps (mean %6.1f), ahead by %5.1f ps" \
      $corner $name $gate_master [expr {$arrival - $gate_arrival}] $arrival [llength $times] $earliest $mean \
      [expr {$earliest - $arrival}]]
    if {$arrival > $earliest} {
      puts [format "FAIL %s is clocked %.1f ps after its earliest input register in the %s corner" $name \
        [expr {$arrival - $earliest}] $corner]
      incr failures
    }
    dict lappend macro_arrivals $corner $arrival
  }
}
foreach corner [dict keys $corners] {
  if {![dict exists $macro_arrivals $corner] || ![dict exists $arrivals core_clk $corner]} {
    continue
  }
  set mids [dict get $macro_arrivals $corner]
  set lates [dict get $macro_arrivals $corner]
  foreach clock {core_clk lite_clk} {
    dict for {pin times} [dict get $arrivals $clock $corner] {
      if {[dict exists $times min] && [dict exists $times max]} {
        lappend mids [expr {([dict get $times min] + [dict get $times max]) / 2}]
        lappend lates [dict get $times max]
      }
    }
  }
  set insertion [tcl::mathfunc::max {*}$lates]
  set skew [expr {[tcl::mathfunc::max {*}$mids] - [tcl::mathfunc::min {*}$mids]}]
  puts [format "%-8s both     with the macro clock pins: insertion %6.1f ps, skew %5.1f ps" $corner $insertion $skew]
  if {$insertion > $insertion_limit || $skew > $skew_limit} {
    puts [format "FAIL with the macro clock pins, insertion %.1f ps or skew %.1f ps in the %s corner is over its limit" \
      $insertion $skew $corner]
    incr failures
  }
}

if {$failures} {
  puts "clock tree check: $failures failures"
  exit 1
}
puts "clock tree check: pass"
