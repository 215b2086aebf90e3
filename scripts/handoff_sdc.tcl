set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/settings.tcl
set_thread_count $::env(HANDOFF_THREADS)
set role $::env(HANDOFF_ROLE)
set slack_file $::env(SLACK_FILE)

proc fail {message} {
  puts "FAIL hand-off constraints: $message"
  exit 1
}

if {$role ni {write check}} {
  fail "HANDOFF_ROLE must be write or check"
}
if {$role eq "check"} {
  foreach name {SIGNOFF_MODE SDC_TEST_PINS} {
    if {[info exists ::env($name)]} {
      fail "the standalone constraints are checked without $name"
    }
  }
  set channel [open $::env(SDC_FILE)]
  set text [read $channel]
  close $channel
  foreach {pattern what} {{(?n)^\s*source\s} "a source command" {::env\(} "an environment variable"
      {at_mean_arrival|mean_clock_arrival} "a call of the port budget procedures"} {
    if {[regexp $pattern $text]} {
      fail "$::env(SDC_FILE) still holds $what"
    }
  }
}

# final layout at all three corners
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

proc read_parasitics {} {
  dict for {corner tag} $::corners {
    read_spef -corner $corner [format $::env(SPEF_PATTERN) $corner]
  }
}
read_parasitics

# the port budgets measure the clock arrival as the constraints are read, so the parasitics are read before
# them, and again after them so that the port loads count
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_parasitics

# worst slacks at each corner, over all paths and at the ports, where the reference registers count
proc worst {side corner args} {
  set ends [find_timing_paths {*}$args -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return none
  }
  return [format %.2f [expr {[[lindex $ends 0] slack] * 1e12}]]
}

set slacks [list "sta_preset_clear_arcs_enabled\t[set ::sta_preset_clear_arcs_enabled]"]
foreach corner [dict keys $corners] {
  set scene [sta::find_scene $corner]
  foreach {check side} {setup max hold min} {
    set total [format %.2f [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
    lappend slacks [join [list $corner $check [worst $side $corner] $total \
      [worst $side $corner -from [all_inputs]] [worst $side $corner -to [all_outputs]]] \t]
  }
}
puts "corner\tcheck\tworst_ps\ttotal_ps\tfrom_inputs_ps\tto_outputs_ps"
puts [join $slacks \n]

if {$role eq "write"} {
  # the register that each clock's port budgets count from
  if {![array exists ::clock_arrival::chosen]} {
    fail "the constraints chose no reference register for the port budgets"
  }
  foreach clock {core_clk lite_clk} {
    set chosen [array names ::clock_arrival::chosen $clock,*]
    if {[llength $chosen] != 1} {
      fail "$clock has [llength $chosen] reference registers"
    }
    lassign [::clock_arrival::measure $clock] name pins means
    set pin $::clock_arrival::chosen([lindex $chosen 0])
    set rising [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock]
    foreach corner [dict keys $corners] {
      set mean [expr {[dict get $means $corner] * 1e12}]
      set own [expr {[dict get $rising $corner] * 1e12}]
      puts [format "reference %s %s %s: mean arrival %.1f ps, reference %.1f ps" $clock \
        [string range [lindex $chosen 0] [string length $clock,] end] $corner $mean $own]
    }
  }
  write_sdc -no_timestamp -digits 4 $::env(SDC_OUT)
  set out [open $slack_file w]
  puts $out [join $slacks \n]
  close $out
  exit 0
}

# the standalone constraints must time the layout exactly as the constraints with their mode set
set channel [open $slack_file]
set expected [split [string trim [read $channel]] \n]
close $channel
if {$expected ne $slacks} {
  puts "expected:\n[join $expected \n]"
  fail "the slacks differ from those of the constraints with their mode set"
}
puts "standalone constraints time the layout as the source constraints at every corner"
