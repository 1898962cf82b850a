set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE AND TIE
set scan_enable [[$block findBTerm scan_en] getNet]

# SI is tied low until the chains are stitched after global placement.
lassign $::env(TIELO_CELL_AND_PORT) tie_master tie_pin
set tie [odb::dbInst_create $block [$db findMaster $tie_master] scan_tie]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm $tie_pin] connect $tie_net

# SWAP
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQN(x\d+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} {
    lappend flops $inst SDFH${drive}_ASAP7_75t_$flavour
  }
}

foreach {inst scan_master_name} $flops {
  set scan_master [$db findMaster $scan_master_name]
  if {$scan_master eq "NULL"} {
    error "scan swap: no master $scan_master_name"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $tie_net
}

# CHECK
# Every register must now be a scan flip-flop. Clock gates and macros are the only other
# sequential cells.
set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDFH|ICG)} [$master getName]]} {
    lappend left "[$inst getName] ([$master getName])"
  }
}
if {[llength $left]} {
  error "scan swap: [llength $left] flip-flops have no scan twin: [lrange $left 0 9]"
}

puts "Scan swap: [expr {[llength $flops] / 2}] flip-flops replaced by SDFH"
