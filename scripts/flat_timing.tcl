set view $::env(VIEW)
set corner_name $::env(CORNER)
set out_dir $::env(TIMING_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set report [file join $out_dir ${view}_$corner_name.tsv]
file delete -force $report

proc fail {message} {
  global view corner_name
  puts "FAIL flat timing ($view view, $corner_name): $message"
  exit 1
}

proc ps {seconds} {
  return [format %.2f [expr {$seconds * 1e12}]]
}

# inputs
if {$view ni {flat liberty}} {
  fail "VIEW must be flat or liberty"
}
if {![dict exists {slow SS typical TT fast FF} $corner_name]} {
  fail "CORNER must be slow, typical or fast"
}
set corner [dict get {slow SS typical TT fast FF} $corner_name]
set inputs [list pair_netlist $::env(PAIR_NETLIST) pair_spef $::env(PAIR_SPEF) sdc $::env(SDC_FILE)]
if {$view eq "flat"} {
  lappend inputs block_netlist $::env(BLOCK_NETLIST) block_spef $::env(BLOCK_SPEF)
} else {
  lappend inputs block_liberty $::env(BLOCK_LIB)
}
foreach {what path} $inputs {
  if {![file readable $path]} {
    fail "no $what at $path"
  }
}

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

# netlists, the block's view and its parasitics
if {$view eq "flat"} {
  read_verilog $::env(BLOCK_NETLIST)
} else {
  read_liberty $::env(BLOCK_LIB)
}
read_verilog $::env(PAIR_NETLIST)
if {![link_design hydra_pair]} {
  fail "hydra_pair does not link"
}
if {$view eq "flat"} {
  foreach instance {u_west u_east} {
    read_spef -path $instance $::env(BLOCK_SPEF)
  }
}

# constraints, with the port delays counted from each clock's edge at its port in both views
# the tree is flagged as built only afterwards, because the views differ in what the budgets would count from:
# the registers inside the instances, or nothing that a Liberty view shows
# the pair's parasitics follow the constraints, since a load set after them is timed wrongly until they are read again
read_sdc $::env(SDC_FILE)
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_spef $::env(PAIR_SPEF)

# clock arrivals: the buffer in front of each instance's pin, and in the flat view the mean over the registers
set clocks {}
foreach clock {core_clk lite_clk} {
  foreach instance {u_west u_east} {
    set net [get_nets -of_objects [get_pins $instance/$clock]]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    with_output_to_variable text [list report_arrival -digits 2 $driver]
    set arrival none
    regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> arrival
    lappend clocks ${instance}/$clock $arrival
  }
  if {$view eq "flat"} {
    lappend clocks ${clock}_registers [format %.2f [mean_clock_arrival $clock]]
  }
}
puts "clock arrivals (ps): $clocks"

# worst path of each boundary point, setup and hold
proc worst {group point check options} {
  set min_max [expr {$check eq "setup" ? "max" : "min"}]
  set ends [find_timing_paths {*}$options -path_delay $min_max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return [list $group $point $check none - - - -]
  }
  set end [lindex $ends 0]
  set path [$end path]
  set start [get_full_name [[$path start_path] pin]]
  set finish [get_full_name [$path pin]]
  return [list $group $point $check [ps [$end slack]] [ps [$end data_arrival_time]] [ps [$end data_required_time]] $start $finish]
}

set stream_bases {pix_tdata pix_tvalid pix_tuser pix_tlast side_tdata side_tvalid}
set rows {}
foreach base $stream_bases {
  foreach port [get_ports s_$base*] {
    set name [get_full_name $port]
    foreach check {setup hold} {
      lappend rows [worst input $name $check [list -from $port]]
    }
  }
  foreach pin [get_pins u_west/m_$base*] {
    set name [regsub {^u_west/m_} [get_full_name $pin] {}]
    foreach check {setup hold} {
      lappend rows [worst seam $name $check [list -through $pin]]
    }
  }
  foreach port [get_ports m_$base*] {
    set name [get_full_name $port]
    foreach check {setup hold} {
      lappend rows [worst output $name $check [list -to $port]]
    }
  }
}

set file [open $report w]
puts $file "# view $view corner $corner clocks $clocks"
puts $file [join {group point check slack_ps arrival_ps required_ps startpoint endpoint} \t]
foreach row $rows {
  puts $file [join $row \t]
}
close $file

set missing [llength [lsearch -all -index 3 $rows none]]
puts "boundary points: [llength $rows], without a path: $missing, written to $report"
if {$missing} {
  fail "$missing boundary points have no constrained path"
}
