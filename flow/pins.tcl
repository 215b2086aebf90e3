set die [$block getDieArea]
set die_lx [expr {[$die xMin] / double($dbu)}]
set die_ly [expr {[$die yMin] / double($dbu)}]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]

# port bits in bus order, each bus from bit 0 up
proc port_bits {bases} {
  set bits {}
  foreach base $bases {
    set found {}
    foreach port [get_ports -quiet "$base $base\\\[*\\\]"] {
      set name [get_full_name $port]
      if {[regexp {\[(\d+)\]$} $name -> index]} {
        lappend found [list $index $name]
      } else {
        lappend found [list 0 $name]
      }
    }
    if {![llength $found]} {
      error "no port $base"
    }
    foreach entry [lsort -integer -unique -index 0 $found] {
      lappend bits [lindex $entry 1]
    }
  }
  return $bits
}

proc on_track {layer value} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "HORIZONTAL"} {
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

set placed_ports {}

# stream and sideband: west inputs and east outputs at the same heights, top to bottom
set west_ports [port_bits {s_pix_tdata s_pix_tvalid s_pix_tuser s_pix_tlast s_side_tdata s_side_tvalid}]
set macro_bottom [expr {$core_uy - $buffer_height - $macro_halo_y}]
set y [on_track $stream_pin_layer [expr {$macro_bottom - $stream_band_gap}]]
foreach west $west_ports {
  set east [regsub {^s_} $west m_]
  place_pin -pin_name $west -layer $stream_pin_layer -location [list [expr {$die_lx + $stream_pin_depth / 2}] $y] \
    -pin_size [list $stream_pin_depth 0.024]
  place_pin -pin_name $east -layer $stream_pin_layer -location [list [expr {$die_ux - $stream_pin_depth / 2}] $y] \
    -pin_size [list $stream_pin_depth 0.024]
  lappend placed_ports $west $east
  set y [expr {$y - $stream_pin_pitch}]
}

# axi4 manager: middle of the south edge, under the warp
set south_ports [port_bits {
  m_axi_araddr m_axi_arlen m_axi_arvalid m_axi_arready
  m_axi_rdata m_axi_rresp m_axi_rlast m_axi_rvalid m_axi_rready
  m_axi_awaddr m_axi_awlen m_axi_awvalid m_axi_awready
  m_axi_wdata m_axi_wlast m_axi_wvalid m_axi_wready
  m_axi_bresp m_axi_bvalid m_axi_bready
}]
set x [expr {($core_lx + $core_ux) / 2 - [llength $south_ports] * $south_pin_pitch / 2}]
set x [on_track $south_pin_layer $x]
foreach port $south_ports {
  place_pin -pin_name $port -layer $south_pin_layer -location [list $x [expr {$die_ly + $pin_depth / 2}]] \
    -pin_size [list 0.024 $pin_depth]
  lappend placed_ports $port
  set x [expr {$x + $south_pin_pitch}]
}

# axi4-lite, interrupt, clocks, resets and scan: the north gap between the macro groups
set north_ports [port_bits {
  s_axil_awaddr s_axil_awvalid s_axil_awready
  s_axil_wdata s_axil_wstrb s_axil_wvalid s_axil_wready
  s_axil_bresp s_axil_bvalid s_axil_bready
  s_axil_araddr s_axil_arvalid s_axil_arready
  s_axil_rdata s_axil_rresp s_axil_rvalid s_axil_rready
  irq lite_rst_n lite_clk core_clk core_rst_n test_mode scan_en scan_in scan_out
}]
set x [expr {($west_group_end + $east_group_start) / 2 - [llength $north_ports] * $north_pin_pitch / 2}]
set x [on_track $north_pin_layer $x]
foreach port $north_ports {
  place_pin -pin_name $port -layer $north_pin_layer -location [list $x [expr {$die_uy - $pin_depth / 2}]] \
    -pin_size [list 0.024 $pin_depth]
  lappend placed_ports $port
  set x [expr {$x + $north_pin_pitch}]
}

set unplaced {}
foreach port [get_ports *] {
  if {[get_full_name $port] ni $placed_ports} {
    lappend unplaced [get_full_name $port]
  }
}
if {[llength $unplaced]} {
  error "ports without a place: $unplaced"
}
