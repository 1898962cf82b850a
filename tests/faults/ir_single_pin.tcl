set odb_file [expr {[info exists ::env(FAULT_ODB)] ? $::env(FAULT_ODB) : "build/flow/results/asap7/cpr/recovered/6_final.odb"}]
read_db $odb_file
set block [ord::get_db_block]

# VDD keeps only its westmost M9 pin shape, so the whole grid is fed from the west edge.
set bterm [$block findBTerm VDD]
if {$bterm eq "NULL"} {
  error "no block pin VDD"
}
set boxes {}
foreach bpin [$bterm getBPins] {
  foreach box [$bpin getBoxes] {
    if {[[$box getTechLayer] getName] eq "M9"} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getTechLayer]]
    }
  }
}
if {[llength $boxes] < 2} {
  error "VDD has [llength $boxes] pin shapes on M9, so none can be taken away"
}
lassign [lindex [lsort -integer -index 0 $boxes] 0] x0 y0 x1 y1 layer
foreach bpin [$bterm getBPins] {
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
$bpin setPlacementStatus FIRM

write_db $odb_file
puts "VDD keeps 1 of [llength $boxes] M9 pin shapes in $odb_file"
