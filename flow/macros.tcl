set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

proc macros_of {block master} {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort $names]
}

proc master_size {block master} {
  set dbu [$block getDbUnitsPerMicron]
  set cell [[ord::get_db] findMaster $master]
  return [list [expr {[$cell getWidth] / double($dbu)}] [expr {[$cell getHeight] / double($dbu)}]]
}

proc on_sites {x origin} {
  global site_width
  return [expr {$origin + floor(($x - $origin) / $site_width + 1e-6) * $site_width}]
}

set line_buffers [macros_of $block fakeram_256x128]
set region_macros [macros_of $block fakeram7_256x256]
set fifos [macros_of $block fakeregfile_128x64]
if {[llength $line_buffers] != 6 || [llength $region_macros] != 2 || [llength $fifos] != 1} {
  error "expected 6 line buffers, 2 region macros and 1 FIFO, found [llength $line_buffers], [llength $region_macros] and [llength $fifos]"
}

# place_macro moves each macro to the nearest place with its pins on their tracks, or the router finds no way in;
# the north macros ask for one M4 track lower so that they stay inside the core
set pin_pitch [expr {[[[ord::get_db_tech] findLayer M4] getPitch] / double($dbu)}]

# line buffers, north-west
# each pair faces one channel: the west macro is mirrored so that its pins point east
lassign [master_size $block fakeram_256x128] buffer_width buffer_height
set x $core_lx
set y [expr {$core_uy - $buffer_height - $pin_pitch}]
foreach {west east} $line_buffers {
  place_macro -macro_name $west -location [list $x $y] -orientation MY
  set x [on_sites [expr {$x + $buffer_width + $macro_channel}] $core_lx]
  place_macro -macro_name $east -location [list $x $y] -orientation R0
  set x [expr {$x + $buffer_width}]
}
set west_group_end $x

# region macros, north-east, facing one channel above the warp and region logic
lassign [master_size $block fakeram7_256x256] region_width region_height
set y [expr {$core_uy - $region_height - $pin_pitch}]
set east_x [on_sites [expr {$core_ux - $region_width}] $core_lx]
set west_x [on_sites [expr {$east_x - $macro_channel - $region_width}] $core_lx]
place_macro -macro_name [lindex $region_macros 0] -location [list $west_x $y] -orientation MY
place_macro -macro_name [lindex $region_macros 1] -location [list $east_x $y] -orientation R0
set east_group_start $west_x

set north_gap [expr {$east_group_start - $west_group_end}]
if {$north_gap < $north_gap_min} {
  error "north gap between the macro groups is [format %.2f $north_gap] um, under $north_gap_min um"
}

# FIFO, south edge east of the AXI4 pins, pins facing west towards them
lassign [master_size $block fakeregfile_128x64] fifo_width fifo_height
set axi_span [expr {[llength [get_ports m_axi_*]] * $south_pin_pitch}]
set fifo_x [on_sites [expr {($core_lx + $core_ux) / 2 + $axi_span / 2 + $macro_channel / 2}] $core_lx]
place_macro -macro_name [lindex $fifos 0] -location [list $fifo_x $core_ly] -orientation R0

# keep-outs
foreach name [concat $line_buffers $region_macros $fifos] {
  set inst [$block findInst $name]
  set halo_x [expr {round($macro_halo_x * $dbu)}]
  set halo_y [expr {round($macro_halo_y * $dbu)}]
  odb::dbBox_create $inst $halo_x $halo_y $halo_x $halo_y
  $inst setPlacementStatus FIRM
}
