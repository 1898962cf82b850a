set odb_file [expr {[info exists ::env(FAULT_ODB)] ? $::env(FAULT_ODB) : "build/flow/results/asap7/cpr/base/2_floorplan.odb"}]
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The core loses 5% of its width, as if it had been sized for a smaller netlist.
set core [$block getCoreArea]
set width [expr {[$core xMax] - [$core xMin]}]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set cut [expr {round(0.05 * $width / $site) * $site}]
set smaller [odb::Rect]
$smaller init [$core xMin] [$core yMin] [expr {[$core xMax] - $cut}] [$core yMax]
$block setCoreArea $smaller

write_db $odb_file
puts [format "core narrowed by %.2f um to %.2f um in %s" [expr {$cut / double($dbu)}] [expr {($width - $cut) / double($dbu)}] $odb_file]
