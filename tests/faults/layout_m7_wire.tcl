set odb_file [expr {[info exists ::env(FAULT_ODB)] ? $::env(FAULT_ODB) : "build/flow/results/asap7/cpr/recovered/6_final.odb"}]
read_db $odb_file
set block [ord::get_db_block]
set m7 [[[ord::get_db] getTech] findLayer M7]

# One minimum-width M7 wire runs west to east across the core, on a net of its own.
set core [$block getCoreArea]
set y [expr {([$core yMin] + [$core yMax]) / 2}]
set net [odb::dbNet_create $block layout_fault_m7]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $m7 ROUTED
$encoder addPoint [$core xMin] $y
$encoder addPoint [$core xMax] $y
$encoder end

write_db $odb_file
puts "M7 wire from x [$core xMin] to [$core xMax] at y $y on net layout_fault_m7 in $odb_file"
