source $::env(SCRIPTS_DIR)/load.tcl

set results_dir $::env(RESULTS_DIR)
set final_odb [expr {[env_var_exists_and_non_empty CHECK_ODB] ? $::env(CHECK_ODB) : "$results_dir/6_final.odb"}]
set floorplan_odb [expr {[env_var_exists_and_non_empty CHECK_FLOORPLAN_ODB] ? $::env(CHECK_FLOORPLAN_ODB) : "$results_dir/2_floorplan.odb"}]
set corner [expr {[env_var_exists_and_non_empty CHECK_CORNER] ? $::env(CHECK_CORNER) : ""}]

set slvt_limit 0.28
set target_utilization 0.51
set utilization_tolerance 0.015
set reserved_share [expr {1 / 3.0}]
set port_offset_share 0.05                         ;# of the clock period
set clock_slew_limit 60.0                          ;# ps, at the typical corner
set item_pattern [expr {[env_var_exists_and_non_empty CHECK_ITEMS] ? $::env(CHECK_ITEMS) : "*"}]
set failures 0
set items_run 0
set items_left_out 0

# Prints one line for an item. The body returns {passed detail}; an error in it fails the item.
proc check {name body} {
  global failures items_run items_left_out item_pattern
  if {![string match $item_pattern $name]} {
    incr items_left_out
    return
  }
  incr items_run
  if {[catch {uplevel 1 $body} result]} {
    set passed 0
    set detail "could not run: [lindex [split $result \n] 0]"
  } else {
    lassign $result passed detail
  }
  if {!$passed} {
    incr failures
  }
  puts [format "%s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
}

proc microns {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Cell and macro area over the core, without taps, end caps, fill and decap.
proc utilization {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set box [$block getCoreArea]
  return [expr {$area / ((double([$box xMax]) - [$box xMin]) * ([$box yMax] - [$box yMin]))}]
}

# LAYOUT
if {$corner eq ""} {
  read_db $final_odb
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  lassign [box_list [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1

  # Only class CORE counts. Taps, fill, decap and tie cells carry no logic, and the platform
  # fixes their flavour, so they would only dilute the share.
  check "SLVT share" {
    set counts {L 0 R 0 SL 0}
    set total 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] ne "CORE"} {
        continue
      }
      if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        error "[$master getName] has no threshold flavour"
      }
      dict incr counts $flavour
      incr total
    }
    set shares [dict map {flavour count} $counts {expr {double($count) / $total}}]
    list [expr {[dict get $shares SL] <= $slvt_limit}] \
      [format "SL %.3f, L %.3f, R %.3f of %d logic cells, limit %.2f SL" \
        [dict get $shares SL] [dict get $shares L] [dict get $shares R] $total $slvt_limit]
  }

  check "utilization" {
    if {![file exists $floorplan_odb]} {
      error "no floorplan database $floorplan_odb"
    }
    set floorplan_db [odb::dbDatabase_create]
    odb::read_db $floorplan_db $floorplan_odb
    set start [utilization [[$floorplan_db getChip] getBlock]]
    odb::dbDatabase_destroy $floorplan_db
    set final [utilization $block]
    list [expr {abs($start - $target_utilization) <= $utilization_tolerance}] \
      [format "floorplan %.3f of the core, target %.2f +- %.3f; final %.3f (cells and macros)" \
        $start $target_utilization $utilization_tolerance $final]
  }

  # M7 RESERVATION
  # A track is taken when a minimum-width wire on it would come closer than the minimum spacing
  # to any M7 shape of the block. The block's own M7 obstructions are the reservation itself and
  # do not count.
  set m7 [$tech findLayer M7]
  set m7_shapes {}

  proc add_shape {x0 x1} {
    lappend ::m7_shapes [list $x0 $x1]
  }

  proc add_via {via x y} {
    if {[string match *_p_odb__dbVia $via] && [$via isViaRotated]} {
      error "rotated via [$via getName] at [microns $x] um"
    }
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] eq $::m7} {
        add_shape [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}]
      }
    }
  }

  proc add_placed {inst box} {
    set origin [$inst getOrigin]
    set x [lindex $origin 0]
    lassign [box_list $box] x0 y0 x1 y1
    switch [$inst getOrient] {
      R0 - MX {
        add_shape [expr {$x + $x0}] [expr {$x + $x1}]
      }
      MY - R180 {
        add_shape [expr {$x - $x1}] [expr {$x - $x0}]
      }
      R90 - MYR90 {
        add_shape [expr {$x - $y1}] [expr {$x - $y0}]
      }
      R270 - MXR90 {
        add_shape [expr {$x + $y0}] [expr {$x + $y1}]
      }
    }
  }

  check "M7 free tracks" {
    set grid [$block findTrackGrid $m7]
    if {$grid eq "NULL"} {
      error "no M7 track grid"
    }
    set tracks {}
    foreach x [$grid getGridX] {
      if {$x > $core_x0 && $x < $core_x1} {
        lappend tracks $x
      }
    }
    set tracks [lsort -integer -unique $tracks]

    # Signal and clock wires
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
      set wire [$net getWire]
      if {$wire eq "NULL"} {
        continue
      }
      $paths begin $wire
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          if {![$shape isVia]} {
            if {[$shape getTechLayer] eq $m7} {
              add_shape [$shape xMin] [$shape xMax]
            }
            continue
          }
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          if {[$via getTopLayer] eq $m7 || [$via getBottomLayer] eq $m7} {
            set point [$path_shape cget -point]
            add_via $via [$point getX] [$point getY]
          }
        }
      }
    }

    # Supply wires
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia]} {
            if {[$box getTechLayer] eq $m7} {
              add_shape [$box xMin] [$box xMax]
            }
            continue
          }
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          if {[$via getTopLayer] eq $m7 || [$via getBottomLayer] eq $m7} {
            add_via $via {*}[$box getViaXY]
          }
        }
      }
    }

    # Block pins
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[$box getTechLayer] eq $m7} {
            add_shape [$box xMin] [$box xMax]
          }
        }
      }
    }

    # Cell and macro geometry
    set drawn {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![dict exists $drawn $master]} {
        set boxes [lmap box [$master getObstructions] {expr {[$box getTechLayer] eq $m7 ? $box : [continue]}}]
        foreach mterm [$master getMTerms] {
          foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
              if {[$box getTechLayer] eq $m7} {
                lappend boxes $box
              }
            }
          }
        }
        dict set drawn $master $boxes
      }
      foreach box [dict get $drawn $master] {
        add_placed $inst $box
      }
    }

    # Taken tracks
    set reach [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
    set taken {}
    foreach shape $m7_shapes {
      lassign $shape x0 x1
      set first [expr {[lsearch -integer -sorted -bisect $tracks [expr {$x0 - $reach}]] + 1}]
      set last [lsearch -integer -sorted -bisect $tracks [expr {$x1 + $reach - 1}]]
      for {set index $first} {$index <= $last} {incr index} {
        dict set taken $index 1
      }
    }

    # Free tracks by stripe
    set stripes {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] eq $m7} {
        lappend stripes [list [$box xMin] [$box xMax]]
      }
    }
    set stripes [lsort -integer -index 0 $stripes]
    set in_stripes [lrepeat [llength $stripes] 0]
    set elsewhere 0
    set free 0
    for {set index 0} {$index < [llength $tracks]} {incr index} {
      if {[dict exists $taken $index]} {
        continue
      }
      incr free
      set x [lindex $tracks $index]
      set stripe [lsearch -exact [lmap stripe $stripes {expr {$x > [lindex $stripe 0] && $x < [lindex $stripe 1]}}] 1]
      if {$stripe < 0} {
        incr elsewhere
      } else {
        lset in_stripes $stripe [expr {[lindex $in_stripes $stripe] + 1}]
      }
    }
    set share [expr {double($free) / [llength $tracks]}]
    set where [expr {[llength $stripes] ? "per stripe [join $in_stripes {, }], $elsewhere elsewhere" : "no M7 obstructions left to name the stripes"}]
    list [expr {$share >= $reserved_share - 1e-9}] \
      [format "%d of %d tracks free (%.3f, at least %.3f), %s; %d M7 shapes" \
        $free [llength $tracks] $share $reserved_share $where [llength $m7_shapes]]
  }
}

# CLOCK TREE AT ONE CORNER
# Each corner has a session of its own, because the latencies of several loaded corners mix.
if {$corner ne ""} {
  set library_lists {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES}
  if {![dict exists $library_lists $corner]} {
    error "check_layout: CHECK_CORNER is $corner, not one of [dict keys $library_lists]"
  }
  source_env_var_if_exists PLATFORM_TCL
  foreach library [concat $::env([dict get $library_lists $corner]) $::env(ADDITIONAL_LIBS)] {
    read_liberty $library
  }
  read_db $final_odb
  set block [ord::get_db_block]

  # The SDC places its port budgets on the mean arrival only once it knows the tree is built.
  set clock_tree_built 1
  read_sdc [expr {[env_var_exists_and_non_empty CHECK_SDC] ? $::env(CHECK_SDC) : $::env(FUNCTIONAL_SDC)}]
  set_propagated_clock [all_clocks]
  source $::env(PLATFORM_DIR)/setRC.tcl

  set spef [expr {[env_var_exists_and_non_empty CHECK_SPEF] ? $::env(CHECK_SPEF) : "[file rootname $final_odb].spef"}]
  if {[file exists $spef]} {
    read_spef $spef
    set parasitics "SPEF [file tail $spef]"
  } elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "no SPEF, global-route estimate"
  } else {
    estimate_parasitics -placement
    set parasitics "no SPEF or global route, placement estimate"
  }
  puts "Corner $corner, parasitics: $parasitics"

  set clock [lindex [all_clocks] 0]
  set period [get_property $clock period]
  set port_offset_limit [expr {$port_offset_share * $period}]

  # Clock network
  # The walk starts at the clock port and passes buffers, inverters and clock gates, so every
  # pin that it meets belongs to the tree.
  set network {}
  set registers {}
  set macros {}
  set others {}
  set tree_buffers 0
  set queue [get_nets [[[$block findBTerm clk] getNet] getName]]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -of_objects $net] {
      dict set network [get_full_name $pin] $pin
      if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set master [[ord::get_db] findMaster [get_property $cell ref_name]]
      set library_cell [get_property $cell liberty_cell]
      set gate [expr {[string match ICG* [$master getName]] && [get_property $pin lib_pin_name] eq "CLK"}]
      set buffer [expr {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]}]
      if {[$master isBlock]} {
        lappend macros $pin
      } elseif {$gate || $buffer} {
        incr tree_buffers $buffer
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          dict set network [get_full_name $output] $output
          foreach next [get_nets -quiet -of_objects $output] {
            if {$next ne "NULL"} {
              lappend queue $next
            }
          }
        }
      } elseif {[get_property $pin is_register_clock]} {
        lappend registers $pin
      } else {
        lappend others $pin
      }
    }
  }

  # Arrival of the rising edge at a clock pin, midway between early and late as for the port
  # budgets. Empty for a pin that the clock does not reach.
  proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
      return ""
    }
    return [expr {($early + $late) / 2}]
  }

  proc spread {pins} {
    set values {}
    foreach pin $pins {
      set value [arrival $pin]
      if {$value eq ""} {
        error "no clock arrival at [get_full_name $pin]"
      }
      lappend values $value
    }
    if {![llength $values]} {
      error "no clock pins"
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list $low $high $mean [expr {$high - $low}]]
  }

  proc spread_text {count figures} {
    lassign $figures low high mean skew
    return [format "%d pins, arrival %.1f to %.1f ps, mean %.1f, skew %.1f" $count $low $high $mean $skew]
  }

  check "$corner register clock" {
    set flip_flops 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        incr flip_flops
      }
    }
    set register_spread [spread $registers]
    set problems {}
    if {!$tree_buffers} {
      lappend problems "no buffer or inverter on the clock, so no tree"
    }
    if {[llength $registers] != $flip_flops} {
      lappend problems "[expr {$flip_flops - [llength $registers]}] flip-flops off the tree"
    }
    list [expr {![llength $problems]}] \
      [expr {[llength $problems] ? [join $problems "; "] : "[spread_text [llength $registers] $register_spread] ($parasitics)"}]
  }

  check "$corner macro clock" {
    set macro_spread [spread $macros]
    set offset [expr {[lindex $macro_spread 2] - [lindex [spread $registers] 2]}]
    list 1 [format "%s, mean %+.1f ps from the registers'" [spread_text [llength $macros] $macro_spread] $offset]
  }

  # Registers that capture an input port or launch an output port through logic alone.
  check "$corner port registers" {
    set port_cells {}
    foreach pin [get_fanout -from [get_ports {eq_* rst_n}] -endpoints_only -flat] {
      if {![get_property $pin is_port]} {
        dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
      }
    }
    foreach pin [get_fanin -to [get_ports {dm_* fe_*}] -startpoints_only -flat] {
      if {![get_property $pin is_port]} {
        dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
      }
    }
    set port_pins {}
    foreach pin [concat $registers $macros] {
      if {[dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} {
        lappend port_pins $pin
      }
    }
    set mean [lindex [spread $registers] 2]
    set furthest ""
    set offset 0.0
    foreach pin $port_pins {
      set distance [expr {abs([arrival $pin] - $mean)}]
      if {$furthest eq "" || $distance > $offset} {
        set furthest $pin
        set offset $distance
      }
    }
    list [expr {[llength $port_pins] && $offset <= $port_offset_limit}] \
      [format "%s; furthest %.1f ps from the register mean (%s), limit %.1f" \
        [spread_text [llength $port_pins] [spread $port_pins]] $offset [get_full_name $furthest] $port_offset_limit]
  }

  # Pin table
  set table [open [file join $::env(REPORTS_DIR) check_layout_${corner}_clock_pins.tsv] w]
  puts $table "group\tpin\tearly_ps\tlate_ps\tslew_ps"
  foreach {group pins} [list register $registers macro $macros] {
    foreach pin $pins {
      puts $table [join [list $group [get_full_name $pin] [get_property $pin arrival_min_rise] \
        [get_property $pin arrival_max_rise] [get_property $pin slew_max]] \t]
    }
  }
  close $table

  check "$corner clock slew" {
    set worst ""
    set worst_slew 0.0
    set over 0
    dict for {name pin} $network {
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew]} {
        error "no slew at $name"
      }
      if {$slew > $clock_slew_limit} {
        incr over
      }
      if {$worst eq "" || $slew > $worst_slew} {
        set worst $name
        set worst_slew $slew
      }
    }
    set sink_slew [tcl::mathfunc::max {*}[lmap pin [concat $registers $macros] {get_property $pin slew_max}]]
    set judged [expr {$corner eq "typical"}]
    set detail [format "worst %.1f ps at %s over %d tree pins, %.1f at register and macro clock pins" \
      $worst_slew $worst [dict size $network] $sink_slew]
    if {$judged} {
      append detail [format ", %d over the limit of %.0f" $over $clock_slew_limit]
    } else {
      append detail [format ", limit %.0f judged at typical" $clock_slew_limit]
    }
    if {[llength $others]} {
      append detail ", [llength $others] non-clock loads on the tree, first [get_full_name [lindex $others 0]]"
    }
    list [expr {!$judged || !$over}] $detail
  }
}

# An item pattern that leaves out every item of the session would pass without a check.
if {$items_left_out} {
  puts "$items_left_out items left out by CHECK_ITEMS $item_pattern"
}
if {!$items_run} {
  puts [format "FAIL %-22s %s" CHECK_ITEMS "$item_pattern matches no item of this session"]
  incr failures
}
puts [expr {$failures ? "$failures items failed" : "All items passed"}]
exit [expr {$failures ? 1 : 0}]
