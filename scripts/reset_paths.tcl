# worst reset assertion path to each group of outputs at one corner, in one of three views:
#   block    the block alone under its own constraints, as its sign-off times it
#   flat     the pair with both instances' netlists and parasitics
#   liberty  the pair with the block's Liberty view, as the pair's sign-off times it
# writes OUT_DIR/VIEW_CORNER.rpt (the paths) and OUT_DIR/VIEW_CORNER.tsv (one line a path); any fault ends in FAIL
set view $::env(VIEW)
set corner_name $::env(CORNER)
set out_dir $::env(OUT_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set stem [file join $out_dir ${view}_$corner_name]
file delete -force $stem.rpt $stem.tsv

proc fail {message} {
  global view corner_name
  puts "FAIL reset paths ($view view, $corner_name): $message"
  exit 1
}

if {$view ni {block flat liberty}} {
  fail "VIEW must be block, flat or liberty"
}
if {![dict exists {slow SS typical TT fast FF} $corner_name]} {
  fail "CORNER must be slow, typical or fast"
}
set corner [dict get {slow SS typical TT fast FF} $corner_name]
set inputs [list sdc $::env(SDC_FILE)]
if {$view eq "block"} {
  lappend inputs block_netlist $::env(BLOCK_NETLIST) block_spef $::env(BLOCK_SPEF)
} elseif {$view eq "flat"} {
  lappend inputs pair_netlist $::env(PAIR_NETLIST) pair_spef $::env(PAIR_SPEF) block_netlist $::env(BLOCK_NETLIST) \
    block_spef $::env(BLOCK_SPEF)
} else {
  lappend inputs pair_netlist $::env(PAIR_NETLIST) pair_spef $::env(PAIR_SPEF) block_liberty $::env(BLOCK_LIB)
}
foreach {what path} $inputs {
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

# netlists and parasitics
if {$view eq "liberty"} {
  read_liberty $::env(BLOCK_LIB)
} else {
  read_verilog $::env(BLOCK_NETLIST)
}
if {$view eq "block"} {
  set top hydra_sme
} else {
  read_verilog $::env(PAIR_NETLIST)
  set top hydra_pair
}
if {![link_design $top]} {
  fail "$top does not link"
}
if {$view eq "flat"} {
  foreach instance {u_west u_east} {
    read_spef -path $instance $::env(BLOCK_SPEF)
  }
}

# constraints of the functional mode with the tree built; the parasitics follow the constraints, since a load set
# after them is timed wrongly until they are read again
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {$view eq "block"} {
  read_spef $::env(BLOCK_SPEF)
} else {
  read_spef $::env(PAIR_SPEF)
}

# output groups: the AXI4 manager, the stream and sideband, and the AXI4-Lite slave with the interrupt
if {$view eq "block"} {
  set groups [list axi [get_ports -filter "direction == output" m_axi_*] \
    stream [get_ports {m_pix_* m_side_*}] \
    lite [concat [get_ports -filter "direction == output" s_axil_*] [get_ports irq]]]
} else {
  set groups [list axi [get_ports -filter "direction == output" *_m_axi_*] \
    stream [get_ports {m_pix_* m_side_*}] \
    lite [concat [get_ports -filter "direction == output" *_s_axil_*] [get_ports {west_irq east_irq}]]]
}

sta::set_report_path_format full
sta::set_report_path_digits 2
sta::set_report_path_fields 1 1 0 1 1 1 0 0
set lines {}
foreach reset {core_rst_n lite_rst_n} {
  foreach {group ports} $groups {
    set ends [find_timing_paths -from [get_ports $reset] -to $ports -path_delay max -group_path_count 1 \
      -endpoint_path_count 1]
    if {![llength $ends]} {
      # lite_rst_n clears only the AXI4-Lite slave
      if {$reset eq "lite_rst_n" && $group ne "lite"} {
        continue
      }
      fail "no path from $reset to the $group outputs"
    }
    set end [lindex $ends 0]
    if {![$end is_path_delay]} {
      fail "the path from $reset to the $group outputs is not bounded by set_max_delay"
    }
    set path [$end path]
    set slack [format %.2f [expr {[$end slack] * 1e12}]]
    lappend lines [join [list $reset $group [get_full_name [$path pin]] $slack] \t]
    sta::redirect_file_append_begin $stem.rpt
    puts "path $reset $group"
    sta::report_path_end $end
    puts "end path"
    sta::redirect_file_end
    puts "$reset to $group: worst [get_full_name [$path pin]], slack $slack ps"
  }
}
set file [open $stem.tsv w]
puts $file [join {reset group endpoint slack_ps} \t]
puts $file [join $lines \n]
close $file
puts "reset paths ($view view, $corner_name): [llength $lines] paths written"
