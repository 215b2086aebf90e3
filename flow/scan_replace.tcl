# every flop but the reset synchronizers' becomes a scan flop with the same drive and threshold
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no net scan_en"
}

set replaced 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF[HL]QNx\d)_ASAP7_75t_(\w+)$} $master -> kind vt]} {
    continue
  }
  set excluded 0
  foreach pattern $scan_excluded {
    if {[string match $pattern [$inst getName]]} {
      set excluded 1
    }
  }
  if {$excluded} {
    incr kept
    continue
  }
  if {![dict exists $scan_swaps $kind]} {
    error "no scan flop for $master"
  }
  set scan_master [$db findMaster [dict get $scan_swaps $kind]_ASAP7_75t_$vt]

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr replaced
}
puts "scan flops: $replaced replaced, $kept kept as plain flops"
global_connect
