source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_fix_input.odb 6_fix_input.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# ACCESS VIA EDITS
# The router can land its via on the very end of an A2O1A1Ixp33 C input. The via's M1 enclosure
# then stands 11 nm beyond the pin, at a corner 10 nm from the Y output, and the patch that the
# router adds below it leaves a parallel spacing error in its place (run full-3: two cells, run
# full-4 and run full-5: one each). The script finds every such via by query: a VIA12 of the C
# input's net whose M1 enclosure lies across the pin's width but reaches beyond one of its ends.
# Each one is moved with the VIA23 above it, along the net's own M3 wire, to the next M2 track
# towards the pin's middle, where the enclosure lies inside the pin, and the M1 patches at the old
# point are dropped. A via that cannot be moved so is left as it is. The router's check then runs
# around every via found, and any marker left on its net stops the stage. Coordinates are
# database units.
set cell_pattern {^A2O1A1Ixp33_ASAP7_75t_(R|L|SL)$}
set pin_name C

set via12 [$tech findVia VIA12]
if {$via12 eq "NULL"} {
  error "route edit: the kit has no VIA12"
}
set enclosure {}
foreach box [$via12 getBoxes] {
  if {[[$box getTechLayer] getName] eq "M1"} {
    set enclosure [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$enclosure eq ""} {
  error "route edit: VIA12 has no M1 shape"
}
lassign $enclosure enc_xl enc_yl enc_xh enc_yh

set m2_grid [$block findTrackGrid [$tech findLayer M2]]
if {$m2_grid eq "NULL"} {
  error "route edit: the block has no M2 tracks"
}
set m2_tracks [lsort -integer -unique [$m2_grid getGridY]]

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

proc def_pattern {name} {
  return [string map {\\ \\\\ [ \\[ ] \\] . \\.} $name]
}

# Where each net's statement starts in the DEF.
# Only the NETS section counts, since instances and special nets are named there too.
set nets_start [string first "\nNETS " $text]
set nets_end [string first "\nEND NETS" $text]
if {$nets_start < 0 || $nets_end < $nets_start} {
  error "route edit: $def_file has no NETS section"
}
set statements [dict create]
foreach {match name} [regexp -all -indices -inline -start $nets_start -- {\n\s*- (\S+) } $text] {
  if {[lindex $match 0] > $nets_end} {
    break
  }
  dict set statements [string range $text {*}$name] [lindex $match 0]
}

# The routing of one net as normalized elements, or an empty list. The DEF escapes the brackets
# of some names that the database keeps plain.
proc net_elements {net_name} {
  global text statements
  set start ""
  foreach name [list $net_name [string map {[ \\[ ] \\]} [string map {\\ {}} $net_name]]] {
    if {[dict exists $statements $name]} {
      set start [dict get $statements $name]
      break
    }
  }
  if {$start eq ""} {
    error "route edit: net $net_name is not in the DEF"
  }
  set statement [string range $text $start [string first ";" $text $start]]
  if {![regexp {\+ ROUTED\s+(.*?)\s*;$} $statement -> body]} {
    return {}
  }
  return [lmap element [split [regsub -all {\s+NEW\s+} $body "\n"] "\n"] {normalize $element}]
}

# FIND
# Each entry: net, instance, x, y, and the new y or the reason why the via stays.
set found {}
set cells 0
foreach inst [$block getInsts] {
  if {![regexp $cell_pattern [[$inst getMaster] getName]]} {
    continue
  }
  incr cells
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "route edit: [$inst getName] has no connected $pin_name input"
  }
  set net_name [[$iterm getNet] getName]
  set pins {}
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    if {[$layer getName] eq "M1"} {
      lappend pins [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  if {![llength $pins]} {
    error "route edit: [$inst getName] $pin_name has no M1 shape"
  }
  foreach element [net_elements $net_name] {
    if {![regexp {^M1 \( (-?\d+) (-?\d+) \) VIA12$} $element -> x y]} {
      continue
    }
    foreach pin $pins {
      lassign $pin pxl pyl pxh pyh
      set across [expr {$x + $enc_xl >= $pxl && $x + $enc_xh <= $pxh}]
      set touching [expr {$y + $enc_yh > $pyl && $y + $enc_yl < $pyh}]
      set beyond [expr {$y + $enc_yl < $pyl || $y + $enc_yh > $pyh}]
      if {!$across || !$touching || !$beyond} {
        continue
      }
      # The next M2 track towards the middle of the pin.
      if {$y + $enc_yl < $pyl} {
        set candidates [lmap track $m2_tracks {expr {$track > $y ? $track : [continue]}}]
        set new_y [lindex $candidates 0]
      } else {
        set candidates [lmap track $m2_tracks {expr {$track < $y ? $track : [continue]}}]
        set new_y [lindex $candidates end]
      }
      if {$new_y eq "" || $new_y + $enc_yl < $pyl || $new_y + $enc_yh > $pyh} {
        set new_y "no M2 track holds the enclosure inside the pin"
      }
      lappend found [list $net_name [$inst getName] $x $y $new_y]
    }
  }
}
puts "Route edit: [llength $found] access vias reach beyond the $pin_name input of $cells cells"

# EDIT
# One net's vias are moved in one pass over its routing.
proc edit_net {net_name moves} {
  global block
  set net [$block findNet $net_name]
  set elements [net_elements $net_name]
  foreach move $moves {
    lassign $move x y new_y
    set covered 0
    foreach element $elements {
      if {[regexp "^M3 \\( $x (-?\\d+) \\) \\( $x (-?\\d+) \\)" $element -> y1 y2]
          && min($y1, $y2) <= min($y, $new_y) && max($y1, $y2) >= max($y, $new_y)} {
        set covered 1
      }
    }
    if {!$covered} {
      return [list fail "no M3 wire of the net at x $x over y $y to $new_y"]
    }
  }
  set kept {}
  set report {}
  foreach move $moves {
    lassign $move x y new_y
    set moved($x,$y) {}
    set dropped($x,$y) 0
  }
  foreach element $elements {
    set keep 1
    foreach move $moves {
      lassign $move x y new_y
      if {[regexp "^M1 \\( $x $y \\) RECT" $element]} {
        incr dropped($x,$y)
        set keep 0
        break
      }
      if {[regexp "^(M1 \\( $x $y \\) VIA12|M2 \\( $x $y \\) VIA23|M2 \\( $x $y \\) RECT .*)\$" $element]} {
        set element [string map [list "( $x $y )" "( $x $new_y )"] $element]
        lappend moved($x,$y) [expr {[string match *RECT* $element] ? "M2 patch" : [lindex $element end]}]
        break
      }
    }
    if {$keep} {
      lappend kept $element
    }
  }
  foreach move $moves {
    lassign $move x y new_y
    if {[llength [lsearch -all -exact $moved($x,$y) VIA12]] != 1 || [llength [lsearch -all -exact $moved($x,$y) VIA23]] != 1} {
      return [list fail "no single VIA12 and VIA23 at $x $y (found: [join $moved($x,$y) {, }])"]
    }
    lappend report "$x $y moved to $x $new_y ([join $moved($x,$y) {, }]), $dropped($x,$y) M1 patches dropped"
  }

  set net_def $::env(RESULTS_DIR)/6_route_edit_net.def
  set out [open $net_def w]
  puts $out "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN [$block getName] ;"
  puts $out "UNITS DISTANCE MICRONS [$block getDefUnits] ;\nNETS 1 ;"
  puts $out "- $net_name + ROUTED [join $kept "\n  NEW "] ;"
  puts $out "END NETS\nEND DESIGN"
  close $out

  set instances [llength [$block getInsts]]
  set rows [llength [$block getRows]]
  odb::dbWire_destroy [$net getWire]
  read_def -floorplan_initialize $net_def
  if {[$net getWire] eq "NULL" || [llength [$block getInsts]] != $instances || [llength [$block getRows]] != $rows} {
    error "route edit: $net_name was not read back alone"
  }
  return [list ok $report]
}

set by_net [dict create]
foreach entry $found {
  lassign $entry net_name inst x y new_y
  if {[string is integer -strict $new_y]} {
    dict lappend by_net $net_name [list $x $y $new_y]
  } else {
    puts "Route edit: $net_name at $x $y on $inst stays: $new_y"
  }
}
dict for {net_name moves} $by_net {
  set result [edit_net $net_name $moves]
  if {[lindex $result 0] eq "ok"} {
    foreach line [lindex $result 1] {
      puts "Route edit: $net_name at $line"
    }
  } else {
    puts "Route edit: $net_name stays: [lindex $result 1]"
  }
}

# CHECK
# The router's check runs once over a 6 um box at each via found, moved or not, after all edits,
# because it keeps the design that it read first. Only markers on the via's net count.
set failed 0
set index 0
foreach entry $found {
  lassign $entry net_name inst x y
  incr index
  set box [list [expr {$x - 3000}] [expr {$y - 3000}] [expr {$x + 3000}] [expr {$y + 3000}]]
  set report $::env(REPORTS_DIR)/6_route_edit_$index.rpt
  file delete -force $report
  drt::check_drc -box $box -output_file $report -marker_name route_edit_$index
  set markers 0
  if {[file exists $report]} {
    set file [open $report]
    set markers [regexp -all -- "net:[def_pattern $net_name]\[ \n\]" [read $file]]
    close $file
  }
  puts "Route edit check: $markers markers on $net_name within 3 um of $x $y"
  incr failed [expr {$markers > 0}]
}
if {$failed} {
  error "route edit: markers are left at $failed of the vias found"
}

orfs_write_db $::env(RESULTS_DIR)/6_fix_input.odb
