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
      # The M2 tracks towards the middle of the pin on which the enclosure lies inside it, nearest
      # first.
      if {$y + $enc_yl < $pyl} {
        set candidates [lmap track $m2_tracks {expr {$track > $y ? $track : [continue]}}]
      } else {
        set candidates [lreverse [lmap track $m2_tracks {expr {$track < $y ? $track : [continue]}}]]
      }
      set new_ys [lmap track $candidates {expr {$track + $enc_yl >= $pyl && $track + $enc_yh <= $pyh ? $track : [continue]}}]
      if {![llength $new_ys]} {
        set new_ys "no M2 track holds the enclosure inside the pin"
      }
      lappend found [list $net_name [$inst getName] $x $y $new_ys]
    }
  }
}
puts "Route edit: [llength $found] access vias reach beyond the $pin_name input of $cells cells"

# Other nets' shapes on one M2 track within m2_room of an x range, or on M3 at one x over a y
# range, read from the DEF's wires, via landings and patches.
set m2_room 72
proc statement_span {net_name} {
  global text statements
  foreach name [list $net_name [string map {[ \\[ ] \\]} [string map {\\ {}} $net_name]]] {
    if {[dict exists $statements $name]} {
      set start [dict get $statements $name]
      return [list $start [string first ";" $text $start]]
    }
  }
  error "route edit: net $net_name is not in the DEF"
}

proc m2_taken {net_name track x_lo x_hi} {
  global text nets_start nets_end m2_room
  lassign [statement_span $net_name] own_start own_end
  set lo [expr {$x_lo - $m2_room}]
  set hi [expr {$x_hi + $m2_room}]
  set section [string range $text $nets_start $nets_end]
  set spans {}
  foreach {match x1 x2} [regexp -all -indices -inline "M2 \\( (-?\\d+) ${track}(?: -?\\d+)? \\) \\( (-?\\d+) \\*" $section] {
    lappend spans [lindex $match 0] [string range $section {*}$x1] [string range $section {*}$x2]
  }
  foreach {match px} [regexp -all -indices -inline "M\[12\] \\( (-?\\d+) $track \\) VIA\[12\]\[23\]" $section] {
    set px [string range $section {*}$px]
    lappend spans [lindex $match 0] [expr {$px - 20}] [expr {$px + 20}]
  }
  foreach {match px rx1 rx2} [regexp -all -indices -inline "M2 \\( (-?\\d+) $track \\) RECT \\( (-?\\d+) -?\\d+ (-?\\d+) -?\\d+ \\)" $section] {
    set px [string range $section {*}$px]
    lappend spans [lindex $match 0] [expr {$px + [string range $section {*}$rx1]}] [expr {$px + [string range $section {*}$rx2]}]
  }
  foreach {at a b} $spans {
    set at [expr {$at + $nets_start}]
    if {$at >= $own_start && $at <= $own_end} {
      continue
    }
    if {min($a, $b) <= $hi && max($a, $b) >= $lo} {
      return 1
    }
  }
  return 0
}

proc m3_taken {net_name column y_lo y_hi} {
  global text nets_start nets_end m2_room
  lassign [statement_span $net_name] own_start own_end
  set lo [expr {$y_lo - $m2_room}]
  set hi [expr {$y_hi + $m2_room}]
  set section [string range $text $nets_start $nets_end]
  set spans {}
  foreach {match y1 y2} [regexp -all -indices -inline "M3 \\( $column (-?\\d+)(?: -?\\d+)? \\) \\( \\* (-?\\d+)" $section] {
    lappend spans [lindex $match 0] [string range $section {*}$y1] [string range $section {*}$y2]
  }
  foreach {match py} [regexp -all -indices -inline "M\[23\] \\( $column (-?\\d+) \\) VIA\[23\]\[34\]" $section] {
    set py [string range $section {*}$py]
    lappend spans [lindex $match 0] [expr {$py - 20}] [expr {$py + 20}]
  }
  foreach {at a b} $spans {
    set at [expr {$at + $nets_start}]
    if {$at >= $own_start && $at <= $own_end} {
      continue
    }
    if {min($a, $b) <= $hi && max($a, $b) >= $lo} {
      return 1
    }
  }
  return 0
}

# EDIT
# The router reaches the via in one of two ways, and the edit follows it:
# - over an M3 wire that runs across both the old and the new point: the VIA12 and the VIA23 above
#   it move along that wire;
# - over an M2 wire that ends on the via: the wire moves with the via to the nearest free track
#   inside the pin, and the VIA23 at its other end moves along the M3 wire there, whose end at the
#   old track moves to the new one. Nothing else of the net may touch that end. Where no track is
#   free, the wire stays and the moved via is joined to its end by a VIA23, a short M3 wire on
#   the pin's column and a second VIA23. (On run full-6's route both tracks inside the pin held
#   another net's M2 near the wire; a jog on M2 breaks the kit's rectangle-only rule on M2, and
#   dropping the patches alone leaves a corner spacing error.)
# M1 patches at the old point are dropped, M2 patches move with their via. One net's vias are
# moved in one pass over its routing. The result is a list: ok and the lines for the log, or fail
# and the reason.
proc edit_net {net_name moves} {
  global block
  set net [$block findNet $net_name]
  set elements [net_elements $net_name]
  # new text of an element by its index, or "" to drop it
  set changes [dict create]
  set report {}
  foreach move $moves {
    lassign $move x y new_ys
    set new_y [lindex $new_ys 0]
    set at [list]
    for {set i 0} {$i < [llength $elements]} {incr i} {
      if {[string first "( $x $y )" [lindex $elements $i]] >= 0} {
        lappend at $i
      }
    }
    set vias12 [lmap i $at {expr {[regexp "^M1 \\( $x $y \\) VIA12\$" [lindex $elements $i]] ? $i : [continue]}}]
    set vias23 [lmap i $at {expr {[regexp "^M2 \\( $x $y \\) VIA23\$" [lindex $elements $i]] ? $i : [continue]}}]
    if {[llength $vias12] != 1} {
      return [list fail "[llength $vias12] VIA12 at $x $y"]
    }
    set moved {VIA12}
    dict set changes [lindex $vias12 0] [string map [list "( $x $y )" "( $x $new_y )"] [lindex $elements [lindex $vias12 0]]]
    set dropped 0
    foreach i $at {
      set element [lindex $elements $i]
      if {[regexp "^M1 \\( $x $y \\) RECT" $element]} {
        dict set changes $i ""
        incr dropped
      } elseif {[regexp "^M2 \\( $x $y \\) RECT" $element]} {
        dict set changes $i [string map [list "( $x $y )" "( $x $new_y )"] $element]
        lappend moved "M2 patch"
      }
    }

    # Over an M3 wire
    set m3_over {}
    for {set i 0} {$i < [llength $elements]} {incr i} {
      if {[regexp "^M3 \\( $x (-?\\d+) \\) \\( $x (-?\\d+) \\)\$" [lindex $elements $i] -> y1 y2]
          && min($y1, $y2) <= min($y, $new_y) && max($y1, $y2) >= max($y, $new_y)} {
        lappend m3_over $i
      }
    }
    if {[llength $vias23] == 1 && [llength $m3_over]} {
      dict set changes [lindex $vias23 0] "M2 ( $x $new_y ) VIA23"
      lappend moved VIA23
      lappend report "$x $y moved to $x $new_y along its M3 wire ([join $moved {, }]), $dropped M1 patches dropped"
      continue
    }
    if {[llength $vias23]} {
      return [list fail "a VIA23 at $x $y without an M3 wire over y $y to $new_y"]
    }

    # Over an M2 wire that ends on the via: the wire moves with the via to the nearest track
    # inside the pin where no other net's M2 stands within m2_room of it, and the VIA23 at its far
    # end moves along the M3 wire there, which grows or shrinks to the new track and must find no
    # other net's M3 on its way. Nothing else of the net may touch the far end.
    set m2_wires {}
    foreach i $at {
      if {[regexp "^M2 \\( (-?\\d+) $y \\) \\( (-?\\d+) $y \\)\$" [lindex $elements $i] -> x1 x2]
          && ($x1 == $x || $x2 == $x) && $x1 != $x2} {
        lappend m2_wires [list $i [expr {$x1 == $x ? $x2 : $x1}]]
      }
    }
    if {[llength $m2_wires] != 1} {
      return [list fail "no single M3 or M2 wire reaches the via at $x $y"]
    }
    lassign [lindex $m2_wires 0] wire_index far_x
    set far {}
    for {set i 0} {$i < [llength $elements]} {incr i} {
      if {$i != $wire_index && [string first "( $far_x $y )" [lindex $elements $i]] >= 0} {
        lappend far $i
      }
    }
    set far_via {}
    set far_m3 {}
    foreach i $far {
      set element [lindex $elements $i]
      if {[regexp "^M2 \\( $far_x $y \\) VIA23\$" $element]} {
        lappend far_via $i
      } elseif {[regexp "^M3 \\( $far_x (-?\\d+) \\) \\( $far_x (-?\\d+) \\)\$" $element -> y1 y2] && ($y1 == $y || $y2 == $y)} {
        lappend far_m3 $i
      } else {
        return [list fail "the M2 wire's far end $far_x $y also holds '$element'"]
      }
    }
    if {[llength $far_via] != 1 || [llength $far_m3] != 1} {
      return [list fail "the M2 wire's far end $far_x $y has no single VIA23 and M3 wire"]
    }
    regexp {^M3 \( \S+ (-?\d+) \) \( \S+ (-?\d+) \)$} [lindex $elements [lindex $far_m3 0]] -> y1 y2
    set other [expr {$y1 == $y ? $y2 : $y1}]
    set new_y ""
    set refused {}
    foreach track $new_ys {
      if {$track == $other} {
        lappend refused "$track (the M3 wire would vanish)"
      } elseif {[m2_taken $net_name $track [expr {min($x, $far_x)}] [expr {max($x, $far_x)}]]} {
        lappend refused "$track (M2 of another net)"
      } elseif {[m3_taken $net_name $far_x [expr {min($y, $track)}] [expr {max($y, $track)}]]} {
        lappend refused "$track (M3 of another net)"
      } else {
        set new_y $track
        break
      }
    }
    if {$new_y eq ""} {
      # No track takes the wire: the wire stays, and the via's own VIA23, an M3 wire on the
      # pin's column and a second VIA23 join it to the wire's end on the old track.
      foreach track $new_ys {
        if {![m2_taken $net_name $track $x $x] && ![m3_taken $net_name $x [expr {min($y, $track)}] [expr {max($y, $track)}]]} {
          set new_y $track
          break
        }
      }
      if {$new_y eq ""} {
        return [list fail "no free track for the M2 wire or an M3 bridge: [join $refused {, }]"]
      }
      dict set changes [lindex $vias12 0] "M1 ( $x $new_y ) VIA12"
      # The landing of the two vias alone is below the minimum M2 area, so it gets a patch of the
      # size that the router gives such stacks in this design, on its east side (on run full-6's
      # route the west side stood at a corner of another net's M2). A marker either way stops the
      # stage below.
      dict set changes bridge [list "M2 ( $x $new_y ) VIA23" "M2 ( $x $new_y ) RECT ( 0 -9 23 9 )" \
        "M3 ( $x [expr {min($y, $new_y)}] ) ( $x [expr {max($y, $new_y)}] )" "M2 ( $x $y ) VIA23"]
      lappend moved "VIA23, M3 and VIA23 up to the M2 wire at $y"
      lappend report "$x $y moved to $x $new_y below its M2 wire ([join $moved {, }]), past [join $refused {, }], $dropped M1 patches dropped"
      continue
    }
    dict set changes [lindex $vias12 0] "M1 ( $x $new_y ) VIA12"
    dict set changes $wire_index "M2 ( [expr {min($x, $far_x)}] $new_y ) ( [expr {max($x, $far_x)}] $new_y )"
    dict set changes [lindex $far_via 0] "M2 ( $far_x $new_y ) VIA23"
    dict set changes [lindex $far_m3 0] "M3 ( $far_x [expr {min($other, $new_y)}] ) ( $far_x [expr {max($other, $new_y)}] )"
    foreach i $at {
      if {[regexp "^M2 \\( $x $y \\) RECT" [lindex $elements $i]]} {
        dict set changes $i [string map [list "( $x $y )" "( $x $new_y )"] [lindex $elements $i]]
      }
    }
    lappend moved "M2 wire to $far_x" "VIA23 at $far_x" "M3 end at $far_x"
    set skipped [expr {[llength $refused] ? ", past [join $refused {, }]" : ""}]
    lappend report "$x $y moved to $x $new_y with its M2 wire ([join $moved {, }])$skipped, $dropped M1 patches dropped"
  }

  set kept {}
  for {set i 0} {$i < [llength $elements]} {incr i} {
    set element [expr {[dict exists $changes $i] ? [dict get $changes $i] : [lindex $elements $i]}]
    if {$element ne ""} {
      lappend kept $element
    }
  }
  if {[dict exists $changes bridge]} {
    lappend kept {*}[dict get $changes bridge]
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
  lassign $entry net_name inst x y new_ys
  if {[string is integer -strict [lindex $new_ys 0]]} {
    dict lappend by_net $net_name [list $x $y $new_ys]
  } else {
    puts "Route edit: $net_name at $x $y on $inst stays: $new_ys"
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
