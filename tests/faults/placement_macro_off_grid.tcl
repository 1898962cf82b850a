set odb_file build/flow/results/asap7/cpr/base/3_3_place_gp.odb
read_db $odb_file
set block [ord::get_db_block]

# One history macro moves by half a placement site, off the grid that the floorplan keeps.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $site / 2}] $y
    $inst setPlacementStatus FIRM
    puts "[$inst getName] moved from x $x to [expr {$x + $site / 2}] in $odb_file"
    break
  }
}

write_db $odb_file
