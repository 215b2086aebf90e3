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

# standard cells: rails on M1 and M2, straps on M5 and M6, and the supply pins on the M9 straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}[strap_options $m5_strap]
add_pdn_stripe -grid core -layer M6 {*}[strap_options $m6_strap]
add_pdn_stripe -grid core -layer M8 {*}[strap_options $m8_strap]
add_pdn_stripe -grid core -layer M9 {*}[strap_options $m9_strap]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M6 and M8 both run east to west, so the M5 straps carry the stacked vias up to M8
# both stacks take a wider cut pitch than pdngen's default, which breaks the via spacing rules of the deck
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $m5_m8_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# macros: M5 straps across their M4 supply pins
foreach {grid masters strap} [list memories $memory_masters $macro_m5_strap fifo $fifo_masters $fifo_m5_strap] {
  define_pdn_grid -name $grid -voltage_domains CORE -macro -cells [join $masters |] -halo $macro_grid_halo
  add_pdn_stripe -grid $grid -layer M5 {*}[strap_options $strap]
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
  # the macros draw the most current, and M6 alone would carry it sideways to the core's stacks up to M8
  add_pdn_connect -grid $grid -layers {M5 M8} -cut_pitch $m5_m8_cut_pitch
}

pdngen
