set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/reports.tcl
source $flow_dir/repair.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set top $::env(DESIGN_TOP)

set mode $::env(ECO_MODE)
set stage eco_$mode

# one mode a session: a second read_sdc would keep the first mode's exceptions
set_thread_count $threads
source $flow_dir/corners.tcl
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $flow_dir/rc.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set extraction_rules $platform_dir/rcx_patterns.rules

# slack by sign-off's own parasitics of this layout, where a whole run has left them
if {[info exists ::env(SIGNOFF_PARASITICS)] && $::env(SIGNOFF_PARASITICS) ne ""} {
  foreach {corner name} {slow SS fast FF} {
    read_spef -corner $corner $::env(SIGNOFF_PARASITICS)/$name.spef
  }
  report_slack $reports ${stage}_signoff_parasitics
}

annotate_parasitics $extraction_rules $results/${stage}_before.spef
report_slack $reports ${stage}_before

# the functional pass keeps sign-off's setup target of +10 ps, with the few picoseconds by which sign-off's
# extraction reads setup worse than the flow's; scan shift has setup to spare, and the functional pass has
# already left a hold margin at every register
if {$mode eq "shift"} {
  set setup_margin 0.0
  set hold_margin 0.0
} else {
  set setup_margin 13.0
  set hold_margin 3.0
}
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "routed slack in %s mode: setup %.1f ps, hold %.1f ps" $mode $setup $hold]

# the reset synchronizers' clocks are hung ahead of the registers by placement estimates, and a tap near the
# clock pins can come out later than those estimate it by 15 to 20 ps more than the registers do: a register on
# a port path may stand 5% of its period from the mean (47 ps on core_clk), so a synchronizer more than 8 ps
# further ahead than its lead gets delay cells at its clock pins, about 15 ps each at SS
set sync_lead {core_clk 28.0 lite_clk 50.0}
set sync_window 8.0
set sync_cell_delay 15.0
set sync_delays {}
if {$mode eq "func"} {
  set sync_pins {}
  foreach inst [$block getInsts] {
    if {[string match *_reset_sync.clear_q* [$inst getName]] && [string match DFF* [[$inst getMaster] getName]]} {
      dict lappend sync_pins [[[$inst findITerm CLK] getNet] getName] [$inst getName]/CLK
    }
  }
  dict for {net names} $sync_pins {
    set pin [get_pins [lindex $names 0]]
    with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
    if {![regexp {\((core_clk|lite_clk) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
      error "no rising clock arrival at [lindex $names 0]"
    }
    set lead [expr {[mean_clock_arrival $clock slow] - ($early + $late) / 2}]
    set cells [expr {round(($lead - [dict get $sync_lead $clock]) / $sync_cell_delay)}]
    puts [format "reset synchronizer clock %s: %.1f ps ahead of the %s mean, %d delay cells" $net $lead $clock \
      [expr {$lead > [dict get $sync_lead $clock] + $sync_window ? $cells : 0}]]
    if {$lead > [dict get $sync_lead $clock] + $sync_window && $cells > 0} {
      dict set sync_delays $net [list $names $cells]
    }
  }
}

if {$setup < $setup_margin || $hold < [dict get $lite_hold_margin eco] || [dict size $sync_delays]} {
  # places, masters and pin counts before the repair, to find the nets to route again
  remove_fillers
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  set pins {}
  foreach net [$block getNets] {
    dict set pins [$net getName] [llength [$net getITerms]]
  }

  global_route -start_incremental
  dict for {net delay} $sync_delays {
    lassign $delay names count
    set box [[$block findInst [lindex [split [lindex $names 0] /] 0]] getBBox]
    set dbu [$block getDbUnitsPerMicron]
    for {set cell 0} {$cell < $count} {incr cell} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $names] \
        -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
        -buffer_name sync_clock_delay -net_name sync_clock
    }
  }
  repair_timing -setup -setup_margin $setup_margin
  repair_hold $hold_margin [dict get $lite_hold_margin eco]
  detailed_placement

  # the wires of each net with a new, moved or resized cell, or another count of pins, go
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [dict get $cells $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {![dict exists $pins [$net getName]] || [dict get $pins [$net getName]] != [llength [$net getITerms]]} {
      dict set touched [$net getName] $net
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "routing [dict size $touched] touched nets again"
  global_route -end_incremental
  detailed_route -output_drc $reports/${stage}_route_drc.rpt -verbose 1

  set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  filler_placement $filler_cells
  global_connect
  check_placement -verbose
}

set output $::env(OUTPUT_STEM)
write_db $results/$output.odb
write_def $results/$output.def

drt::check_drc -output_file $reports/${stage}_drc.rpt
annotate_parasitics $extraction_rules $results/$output.spef
report_slack $reports $stage
