# the instance pin's edge, layer and centre along that edge
proc instance_pin_side {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set inst [$iterm getInst]
  set outline [$inst getBBox]
  set box [$iterm getBBox]
  set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
  if {[$box yMin] == [$outline yMin]} {
    return [list south $layer [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
  }
  if {[$box yMax] == [$outline yMax]} {
    return [list north $layer [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
  }
  if {[$box xMin] == [$outline xMin]} {
    return [list west $layer [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  if {[$box xMax] == [$outline xMax]} {
    return [list east $layer [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  error "[$inst getName]/[[$iterm getMTerm] getName] is not on an edge of its instance"
}
