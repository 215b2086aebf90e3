set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/reports.tcl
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

# scan shift gets hold cells for misses alone, since the functional pass already keeps a margin at every register
if {$mode eq "shift"} {
  set setup_margin 0.0
  set hold_margin 0.0
} else {
  set setup_margin 3.0
  set hold_margin 3.0
}
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "routed slack in %s mode: setup %.1f ps, hold %.1f ps" $mode $setup $hold]

if {$setup < $setup_margin || $hold < $hold_margin} {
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
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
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
