source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_fix_input.odb 6_fix_input.sdc
set block [ord::get_db_block]

# ACCESS VIA EDITS
# The router can land its via on the very end of an A2O1A1Ixp33 C input. The via's M1 enclosure
# then stands 11 nm beyond the pin, at a corner 10 nm from the Y output, and the patch that the
# router adds below it leaves a parallel spacing error in its place (run full-3: two cells, run
# full-4: one). Each edit moves the net's VIA12 and VIA23 at that point along the net's own M3
# wire to a y inside the pin and drops the M1 patches there. Coordinates are database units.
# The route stage is deterministic at a fixed thread count, so an edit that finds no such via
# means that the route changed and the list must be read again.
set edits {
  _38698_ 35829 10341 10377
}

set def_file $::env(RESULTS_DIR)/6_route_edit.def
write_def $def_file
set file [open $def_file]
set text [read $file]
close $file

# DEF writes a repeated coordinate of a wire point as '*'.
proc normalize {element} {
  set tokens [regexp -all -inline {\S+} $element]
  set result {}
  set x ""
  set y ""
  for {set i 0} {$i < [llength $tokens]} {incr i} {
    set token [lindex $tokens $i]
    if {$token ne "("} {
      lappend result $token
      continue
    }
    set close [lsearch -start $i -exact $tokens ")"]
    set values [lrange $tokens [expr {$i + 1}] [expr {$close - 1}]]
    if {[lindex $result end] ne "RECT" && [llength $values] in {2 3}} {
      if {[lindex $values 0] eq "*"} { lset values 0 $x }
      if {[lindex $values 1] eq "*"} { lset values 1 $y }
      lassign $values x y
    }
    lappend result ( {*}$values )
    set i $close
  }
  return [join $result " "]
}

set edited_nets {}
foreach {net_name x y new_y} $edits {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "route edit: no net $net_name"
  }
  if {![regexp -indices -- "\n\\s*- [string map {\\ \\\\ [ \\[ ] \\] . \\.} $net_name] " $text found]} {
    error "route edit: net $net_name is not in the DEF"
  }
  set statement [string range $text [lindex $found 0] [string first ";" $text [lindex $found 0]]]
  if {![regexp {\+ ROUTED\s+(.*?)\s*;$} $statement -> body]} {
    error "route edit: net $net_name has no routing in the DEF"
  }
  set header "- $net_name + ROUTED"
  set elements [lmap element [split [regsub -all {\s+NEW\s+} $body "\n"] "\n"] {normalize $element}]

  set covered 0
  foreach element $elements {
    if {[regexp "^M3 \\( $x (\\d+) \\) \\( $x (\\d+) \\)" $element -> y1 y2]
        && min($y1, $y2) <= min($y, $new_y) && max($y1, $y2) >= max($y, $new_y)} {
      set covered 1
    }
  }
  if {!$covered} {
    error "route edit: $net_name has no M3 wire at x $x over y $y to $new_y"
  }

  set kept {}
  set moved {}
  set dropped 0
  foreach element $elements {
    if {[regexp "^M1 \\( $x $y \\) RECT" $element]} {
      incr dropped
      continue
    }
    if {[regexp "^(M1 \\( $x $y \\) VIA12|M2 \\( $x $y \\) VIA23|M2 \\( $x $y \\) RECT .*)\$" $element]} {
      set element [string map [list "( $x $y )" "( $x $new_y )"] $element]
      lappend moved [expr {[string match *RECT* $element] ? "M2 patch" : [lindex $element end]}]
    }
    lappend kept $element
  }
  if {[llength [lsearch -all -exact $moved VIA12]] != 1 || [llength [lsearch -all -exact $moved VIA23]] != 1} {
    error "route edit: $net_name has no single VIA12 and VIA23 at $x $y (moved: $moved)"
  }

  set net_def $::env(RESULTS_DIR)/6_route_edit_$net_name.def
  set out [open $net_def w]
  puts $out "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN [$block getName] ;"
  puts $out "UNITS DISTANCE MICRONS [$block getDefUnits] ;\nNETS 1 ;"
  puts $out "$header [join $kept "\n  NEW "] ;"
  puts $out "END NETS\nEND DESIGN"
  close $out

  set instances [llength [$block getInsts]]
  set rows [llength [$block getRows]]
  odb::dbWire_destroy [$net getWire]
  read_def -floorplan_initialize $net_def
  if {[$net getWire] eq "NULL" || [llength [$block getInsts]] != $instances || [llength [$block getRows]] != $rows} {
    error "route edit: $net_name was not read back alone"
  }
  puts "Route edit: $net_name at $x $y moved to $x $new_y ([join $moved {, }]), $dropped M1 patches dropped"
  lappend edited_nets $net_name $x $new_y
}

# CHECK
# The router's check runs once over a 6 um box at each edit, after all edits, because it keeps
# the design that it read first. Only markers on an edited net count.
set failed 0
foreach {net_name x y} $edited_nets {
  set box [list [expr {$x - 3000}] [expr {$y - 3000}] [expr {$x + 3000}] [expr {$y + 3000}]]
  set report $::env(REPORTS_DIR)/6_route_edit_$net_name.rpt
  drt::check_drc -box $box -output_file $report -marker_name edit_$net_name
  set markers 0
  if {[file exists $report]} {
    set file [open $report]
    set markers [regexp -all -- "net:[string map {[ \\[ ] \\]} $net_name]\[ \n\]" [read $file]]
    close $file
  }
  puts "Route edit check: $markers markers on $net_name within 3 um"
  incr failed [expr {$markers > 0}]
}
if {$failed} {
  error "route edit: markers are left on $failed edited nets"
}

orfs_write_db $::env(RESULTS_DIR)/6_fix_input.odb
