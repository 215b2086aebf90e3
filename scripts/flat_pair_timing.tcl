set started [clock seconds]
set mode $::env(SIGNOFF_MODE)
set corner_name $::env(CORNER)
set out_dir $::env(FLAT_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set session ${mode}_$corner_name
set table [file join $out_dir $session.tsv]
set path_report [file join $out_dir $session.rpt]
file delete -force $table $path_report

proc fail {message} {
  global mode corner_name
  puts "FAIL flat pair timing ($mode, $corner_name): $message"
  exit 1
}

proc ps {seconds} {
  return [format %.2f [expr {$seconds * 1e12}]]
}

# inputs
if {$mode ni {func shift}} {
  fail "SIGNOFF_MODE must be func or shift"
}
# scan shift leaves scan_en free: held at 1, the timer takes the clock gates' CLK to GCLK arc as disabled and leaves
# every gated register untimed, so shift is timed with the functional paths as well, at the shift period
set test_pins [dict get {func held shift free} $mode]
if {![info exists ::env(SDC_TEST_PINS)] || $::env(SDC_TEST_PINS) ne $test_pins} {
  fail "SDC_TEST_PINS must be $test_pins in $mode mode"
}
if {![dict exists {slow SS typical TT fast FF} $corner_name]} {
  fail "CORNER must be slow, typical or fast"
}
set corner [dict get {slow SS typical TT fast FF} $corner_name]
foreach {what path} [list pair_netlist $::env(PAIR_NETLIST) pair_spef $::env(PAIR_SPEF) sdc $::env(SDC_FILE) \
    block_netlist $::env(BLOCK_NETLIST) block_spef $::env(BLOCK_SPEF)] {
  if {![file readable $path]} {
    fail "no $what at $path"
  }
}
file mkdir $out_dir

# libraries of the corner; the memories have a typical view only, which serves every corner
foreach vt {LVT SLVT} {
  foreach pattern [list AO_${vt}_${corner}_nldm_*.lib* INVBUF_${vt}_${corner}_nldm_*.lib* OA_${vt}_${corner}_nldm_*.lib* \
      SIMPLE_${vt}_${corner}_nldm_*.lib* SEQ_${vt}_${corner}_nldm_*.lib*] {
    set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_$pattern]]
    if {![llength $found]} {
      fail "no Liberty file $pattern in $lib_dir"
    }
    read_liberty [lindex $found end]
  }
}
foreach macro {fakeram_256x128 fakeram7_256x256 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}

# both levels flat
read_verilog $::env(BLOCK_NETLIST)
read_verilog $::env(PAIR_NETLIST)
if {![link_design hydra_pair]} {
  fail "hydra_pair does not link"
}
foreach instance {u_west u_east} {
  read_spef -path $instance $::env(BLOCK_SPEF)
}

# constraints, with the tree flagged as built so that the port budgets count from the registers of both instances
# the pair's parasitics follow the constraints, since a load set after them is timed wrongly until they are read again
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(PAIR_SPEF)

# mean clock arrival and the register that the port budgets count from
set clock_notes {}
set reference_early {}
foreach clock {core_clk lite_clk} {
  set mean [format %.2f [mean_clock_arrival $clock]]
  set keys [array names ::clock_arrival::chosen $clock,*]
  if {[llength $keys] != 1} {
    fail "the port budgets of $clock have no reference pin and count from the clock port"
  }
  set reference $::clock_arrival::chosen([lindex $keys 0])
  with_output_to_variable text [list report_arrival -digits 3 $reference]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    fail "no arrival of $clock at [get_full_name $reference]"
  }
  dict set reference_early $clock $early
  lappend clock_notes $clock $mean
  puts "$clock: mean arrival at the registers $mean ps, port budgets count from [get_full_name $reference] ($early:$late ps)"
}

# every clocked input must start from its reference register, never from the clock port edge
set checked {}
set unclocked {}
foreach port [all_inputs -no_clocks] {
  with_output_to_variable text [list report_arrival -digits 3 $port]
  foreach line [split [string trim $text] \n] {
    if {[regexp {^r ---:[-0-9.]+ f ---:[-0-9.]+$} [string trim $line]]} {
      lappend unclocked [get_full_name $port]
    } elseif {[regexp {^\((\S+) [\^v]\) r ([-0-9.]+):[-0-9.]+ f ([-0-9.]+):[-0-9.]+$} [string trim $line] -> clock rise fall]} {
      if {![dict exists $reference_early $clock]} {
        fail "[get_full_name $port] is timed against $clock, which has no reference pin"
      }
      set early [dict get $reference_early $clock]
      if {abs($rise - $early) > 0.002 || abs($fall - $early) > 0.002} {
        fail "[get_full_name $port] starts at $rise ps, not at the $clock reference register ($early ps)"
      }
      dict incr checked $clock
    } else {
      fail "unparsed arrival of [get_full_name $port]: $line"
    }
  }
}
foreach clock {core_clk lite_clk} {
  if {![dict exists $checked $clock]} {
    fail "no input is timed against $clock"
  }
}
puts "inputs counted from the reference registers: $checked"

# start and end sets
set pair_inputs [all_inputs -no_clocks]
set pair_outputs [all_outputs]
foreach side {in out} ports [list $pair_inputs $pair_outputs] {
  foreach port $ports {
    set direction([get_full_name $port]) $side
    set port_object([get_full_name $port]) $port
  }
}
set west_registers {}
set east_registers {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {[string match u_west/* $name]} {
    lappend west_registers $cell
  } elseif {[string match u_east/* $name]} {
    lappend east_registers $cell
  } else {
    fail "register $name is outside both instances"
  }
}
set west_ends {}
set east_ends {}
set port_ends {}
set top_ends {}
foreach pin [sta::endpoints] {
  set name [get_full_name $pin]
  set endpoint($name) $pin
  if {[string match u_west/* $name]} {
    lappend west_ends $pin
  } elseif {[string match u_east/* $name]} {
    lappend east_ends $pin
  } elseif {[info exists direction($name)] && $direction($name) eq "out"} {
    lappend port_ends $pin
  } else {
    lappend top_ends $pin
  }
}

# registers that reach an instance's outputs; every path that leaves the instance starts at one of them
foreach instance {u_west u_east} registers [list $west_registers $east_registers] {
  array unset leaving
  foreach cell [get_fanin -to [get_pins -filter "direction == output" $instance/*] -flat -startpoints_only -only_cells] {
    set leaving([get_full_name $cell]) 1
  }
  set launch($instance) [lmap cell $registers {
    if {[info exists leaving([get_full_name $cell])]} {set cell} else {continue}
  }]
}
puts "registers: u_west [llength $west_registers], [llength $launch(u_west)] of them reach its outputs;\
  u_east [llength $east_registers], [llength $launch(u_east)] of them reach its outputs"
puts "endpoints: u_west [llength $west_ends], u_east [llength $east_ends], ports [llength $port_ends],\
  top level [llength $top_ends] ([lsort [lmap pin $top_ends {get_full_name $pin}]])"

# worst path of each check over a set of paths, reported before the next search replaces it
sta::set_report_path_format full_clock_expanded
sta::set_report_path_digits 2
set measured {}
proc measure {group options {async 0}} {
  global measured path_report
  set checks [expr {$async ? {recovery removal} : {setup hold}}]
  set best {}
  foreach end [find_timing_paths {*}$options -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
    if {$async} {
      set check [$end check_role]
    } else {
      set check [expr {[$end min_max] eq "max" ? "setup" : "hold"}]
    }
    if {$check in $checks && (![dict exists $best $check] || [$end slack] < [lindex [dict get $best $check] 0])} {
      dict set best $check [list [$end slack] $end]
    }
  }
  foreach check $checks {
    if {![dict exists $best $check]} {
      dict set measured $group $check [list none - -]
      continue
    }
    lassign [dict get $best $check] slack end
    set path [$end path]
    dict set measured $group $check [list $slack [get_full_name [[$path start_path] pin]] [get_full_name [$path pin]]]
    sta::redirect_file_append_begin $path_report
    puts "$group $check"
    sta::report_path_end $end
    sta::redirect_file_end
  }
}

# the whole design, and each kind of endpoint from anywhere
measure design {}
measure to_west [list -to $west_ends]
measure to_east [list -to $east_ends]
measure to_ports [list -to $port_ends]
if {[llength $top_ends]} {
  measure top [list -to $top_ends]
} else {
  dict set measured top {setup {none - -} hold {none - -}}
}

# boundary groups
measure inputs_west [list -from $pair_inputs -to $west_ends]
measure inputs_east [list -from $pair_inputs -to $east_ends]
measure through [list -from $pair_inputs -to $pair_outputs]
measure outputs [list -from [concat $launch(u_west) $launch(u_east)] -to $pair_outputs]
measure west_to_east [list -from $launch(u_west) -to $east_ends]
measure east_to_west [list -from $launch(u_east) -to $west_ends]
set async_pins [all_registers -async_pins]
if {[llength $async_pins]} {
  measure recovery_removal [list -to $async_pins] 1
}

# port groups, each by its inputs and outputs
set port_groups {s_pix_* s_pix_* s_side_* s_side_* m_pix_* m_pix_* m_side_* m_side_* west_m_axi_* west_m_axi_*
  east_m_axi_* east_m_axi_* west_s_axil_* west_s_axil_* east_s_axil_* east_s_axil_* irq *_irq}
array set port_group {}
foreach {label pattern} $port_groups {
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    if {[info exists direction($name)] && ![info exists port_group($name)]} {
      set port_group($name) $label
    }
  }
}
foreach name [array names direction] {
  if {![info exists port_group($name)]} {
    set port_group($name) others
  }
}
puts "other ports: [lsort [lmap name [array names port_group] {if {$port_group($name) eq "others"} {set name} else {continue}}]]"
set port_parts {}
foreach label [concat [dict keys $port_groups] others] {
  foreach side {in out} {
    set ports [lmap name [array names port_group] {
      if {$port_group($name) eq $label && $direction($name) eq $side} {set port_object($name)} else {continue}
    }]
    if {![llength $ports]} {
      continue
    }
    measure "$label $side" [list [expr {$side eq "in" ? "-from" : "-to"}] $ports]
    dict lappend port_parts $label "$label $side"
  }
}

# inside each instance, last: these searches start from every register of the instance
measure west [list -from $west_registers -to $west_ends]
measure east [list -from $east_registers -to $east_ends]

# unconstrained endpoints and unclocked inputs; only the asynchronous resets may appear
with_output_to_variable text {check_setup -verbose}
set kind none
set unconstrained {}
foreach line [split [string trimright $text] \n] {
  if {[regexp {^Warning: There (?:are|is) \d+ (.*)\.$} $line -> kind]} {
    if {![regexp {^(input ports? missing set_input_delay|unconstrained endpoints?)$} $kind]} {
      fail "check_setup: $line"
    }
  } elseif {[regexp {^  (\S+)$} $line -> name] && $kind ne "none"} {
    if {[string match input* $kind]} {
      if {$name ni $unclocked} {
        fail "check_setup lists $name without a set_input_delay, but it has a clocked arrival"
      }
      set bound [find_timing_paths -from $port_object($name) -path_delay max -group_path_count 1 -endpoint_path_count 1]
      if {![llength $bound] || ![[lindex $bound 0] is_path_delay]} {
        fail "input $name has neither a set_input_delay nor a set_max_delay"
      }
      puts "input $name is asynchronous and bounded by set_max_delay"
    } else {
      lappend unconstrained $name
    }
  } elseif {$line ne ""} {
    fail "check_setup: unparsed line: $line"
  }
}

# an endpoint that only the asynchronous resets reach has a set_max_delay and, by their false hold paths, no hold check
# any other unconstrained endpoint fails; all are listed in the table
set listed {}
set failures {}
set rejected 0
foreach name $unconstrained {
  if {![info exists endpoint($name)]} {
    fail "check_setup lists $name, which is no endpoint"
  }
  set pin $endpoint($name)
  set missing {}
  set start -
  set bounded 0
  foreach check {setup hold} min_max {max min} {
    set ends [find_timing_paths -to $pin -path_delay $min_max -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      lappend missing $check
    } elseif {$check eq "setup"} {
      set bounded [[lindex $ends 0] is_path_delay]
      set start [get_full_name [[[[lindex $ends 0] path] start_path] pin]]
    }
  }
  if {$missing eq "hold" && $bounded} {
    set starts [lsort -unique [lmap start [get_fanin -to $pin -flat -startpoints_only] {get_full_name $start}]]
    if {[llength $starts] && [llength [lmap start $starts {if {$start in $unclocked} {continue} else {set start}}]] == 0} {
      lappend listed [list no_hold_check hold none [join $starts ,] $name]
      puts "endpoint $name has no hold check: only [join $starts {, }] reach it"
      continue
    }
  }
  if {![llength $missing]} {
    set missing other
  }
  foreach check $missing {
    lappend listed [list unconstrained $check none $start $name]
  }
  incr rejected
  if {$rejected <= 10} {
    puts "unconstrained endpoint $name ([join $missing {, }] unchecked)"
  }
}
if {$rejected} {
  lappend failures "$rejected unconstrained endpoints, all listed in $table"
}

# the groups must hold the worst path of the whole design and of each kind of endpoint
proc least {groups check} {
  global measured
  set chosen {}
  foreach group $groups {
    set entry [dict get $measured $group $check]
    if {[lindex $entry 0] ne "none" && ($chosen eq "" || [lindex $entry 0] < [lindex $chosen 0])} {
      set chosen $entry
    }
  }
  if {$chosen eq ""} {
    return [list none - -]
  }
  return $chosen
}
proc agree {what whole groups} {
  global failures
  foreach check {setup hold} {
    set total [lindex [least [list $whole] $check] 0]
    set parts [lindex [least $groups $check] 0]
    if {$total eq "none" && $parts eq "none"} {
      continue
    }
    # the timer's slack for one path can differ in the last femtoseconds between two searches
    if {$total eq "none" || $parts eq "none" || abs($total - $parts) > 0.005e-12} {
      foreach name {total parts} {
        if {[set $name] ne "none"} {
          set $name [format %.4f [expr {[set $name] * 1e12}]]
        }
      }
      lappend failures "$what: worst $check $total ps, but $parts ps over its groups"
    }
  }
}
set boundary {inputs_west inputs_east outputs through}
agree "the whole design" design [concat west east west_to_east east_to_west top $boundary]
agree "the endpoints in u_west" to_west {west east_to_west inputs_west}
agree "the endpoints in u_east" to_east {east west_to_east inputs_east}
agree "the output ports" to_ports {outputs through}
dict set measured boundary setup [least $boundary setup]
dict set measured boundary hold [least $boundary hold]
agree "the ports" boundary [concat {*}[dict values $port_parts]]

# table
set table_groups [list west west east east west_to_east west_to_east east_to_west east_to_west \
  inputs {inputs_west inputs_east} outputs outputs through through top_level top]
dict for {label parts} $port_parts {
  lappend table_groups "port $label" $parts
}
lappend table_groups design design
set lines {}
foreach {label parts} $table_groups {
  foreach check {setup hold} {
    lappend lines [list $label $check {*}[least $parts $check]]
  }
}
if {[dict exists $measured recovery_removal]} {
  foreach check {recovery removal} {
    lappend lines [list recovery_removal $check {*}[dict get $measured recovery_removal $check]]
  }
}
set lines [lmap line $lines {
  if {[lindex $line 2] eq "none"} {set line} else {lreplace $line 2 2 [ps [lindex $line 2]]}
}]
foreach line $lines {
  lassign $line label check slack
  if {$slack ne "none" && $slack < 0} {
    lappend failures "$label: $check slack $slack ps"
  }
  if {$label in {west east inputs outputs} && $slack eq "none"} {
    lappend failures "$label has no $check path"
  }
}
lappend lines {*}$listed

set file [open $table.part w]
puts $file "# mode $mode corner $corner mean clock arrival (ps) $clock_notes"
puts $file [join {group check slack_ps startpoint endpoint} \t]
foreach line $lines {
  puts $file [join $line \t]
}
close $file
file rename -force $table.part $table

set elapsed [expr {[clock seconds] - $started}]
if {[llength $failures]} {
  foreach failure $failures {
    puts "  $failure"
  }
  fail "[llength $failures] checks failed, $elapsed s, table in $table"
}
puts "PASS flat pair timing ($mode, $corner_name): worst setup [ps [lindex [least design setup] 0]] ps,\
  worst hold [ps [lindex [least design hold] 0]] ps, $elapsed s, table in $table"
