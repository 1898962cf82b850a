source [file join [file dirname [info script]] scan_stitch.tcl]

# HOLD BUFFER ROOM
# The legalizer treats every placement blockage as full, and the hold buffers of the clock-tree
# stage must go into these strips. They turn soft once the global placer has kept them half empty.
foreach blockage [[ord::get_db_block] getBlockages] {
  $blockage setSoft
}

estimate_parasitics -placement

source [file join [file dirname [info script]] timing_report.tcl]
