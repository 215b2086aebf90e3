proc strap_options {strap} {
  set options {}
  dict for {key value} $strap {
    lappend options -$key $value
  }
  return $options
}

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# the instances' M9 supply straps, carried across the north and south margins to the die edge
# each piece overlaps its strap by a square of the strap's width, so that no new metal lies over the rest of the block
set extensions {}
set strap_pins {}
foreach name $instances {
  set inst [$block findInst $name]
  set outline [$inst getBBox]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set iterm [$inst findITerm $net_name]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          continue
        }
        set lx [expr {[$outline xMin] + [$box xMin]}]
        set ux [expr {[$outline xMin] + [$box xMax]}]
        set ly [expr {[$outline yMin] + [$box yMin]}]
        set uy [expr {[$outline yMin] + [$box yMax]}]
        set overlap [expr {$ux - $lx}]
        lappend strap_pins [list $net $lx $ly $ux $uy]
        lappend extensions [list $net $lx [$die yMin] $ux [expr {$ly + $overlap}]]
        lappend extensions [list $net $lx [expr {$uy - $overlap}] $ux [$die yMax]]
      }
    }
  }
}
if {![llength $extensions]} {
  error "the block's abstract has no M9 supply straps"
}
set m9 [[ord::get_db_tech] findLayer M9]
foreach extension $extensions {
  lassign $extension net lx ly ux uy
  set wire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $wire $m9 $lx $ly $ux $uy STRIPE
}

# supply pins: the instances' straps themselves, so that the chip feeds each instance where it draws
foreach pin $strap_pins {
  lassign $pin net lx ly ux uy
  set bterm [$net get1stBTerm]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net [$net getName]]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $m9 $lx $ly $ux $uy
  $bpin setPlacementStatus FIRM
}

# obstructions over both instances keep the margin grid off the blocks wherever their abstract shows free metal
# they are removed once the grid is drawn, so that the router still reaches the pins on the instance edges
set keepouts {}
foreach name $instances {
  set outline [[$block findInst $name] getBBox]
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
    lappend keepouts [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]]
  }
}

# margin grid: the block's rails, M5 and M6 straps and M8 strap width, with one pair of M8 straps in each
# of the north and south margins; the north margin mirrors the south one, so one pitch takes the second pair
if {$margin_north != $margin_south} {
  error "the M8 straps of the margin grid need equal north and south margins"
}
set core [$block getCoreArea]
set core_ly [expr {[$core yMin] / double($dbu)}]
set m8_width [dict get $m8_strap width]
set m8_spacing $pair_m8_spacing
set m8_pair [expr {2 * $m8_width + $m8_spacing}]
set m8_start [expr {($core_ly + $margin_south - $instance_halo - $m8_pair) / 2}]
set m8_offset [expr {$m8_start - $core_ly}]
set m8_pitch [expr {$die_uy - 2 * $m8_start - $m8_pair}]
define_pdn_grid -name margin -voltage_domains CORE
add_pdn_stripe -grid margin -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid margin -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid margin -layer M5 {*}[strap_options $m5_strap]
add_pdn_stripe -grid margin -layer M6 {*}[strap_options $m6_strap]
add_pdn_stripe -grid margin -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_connect -grid margin -layers {M1 M2}
add_pdn_connect -grid margin -layers {M2 M5}
add_pdn_connect -grid margin -layers {M5 M6}
add_pdn_connect -grid margin -layers {M5 M8} -cut_pitch $m5_m8_cut_pitch

define_pdn_grid -name extensions -existing
add_pdn_connect -grid extensions -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

pdngen

foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}
