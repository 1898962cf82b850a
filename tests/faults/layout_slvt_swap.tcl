set odb_file [expr {[info exists ::env(FAULT_ODB)] ? $::env(FAULT_ODB) : "build/flow/results/asap7/cpr/recovered/6_final.odb"}]
read_db $odb_file
set block [ord::get_db_block]

# Three of every ten logic cells in L or R take their SLVT twin.
set index 0
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem]} {
    continue
  }
  if {[incr index] % 10 < 3} {
    set twin [[ord::get_db] findMaster ${stem}SL]
    if {$twin eq "NULL"} {
      error "no SLVT twin of [$master getName]"
    }
    $inst swapMaster $twin
    incr swapped
  }
}

write_db $odb_file
puts "swapped $swapped of $index L and R cells to SLVT in $odb_file"
