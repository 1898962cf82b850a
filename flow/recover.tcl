source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_recover_input.odb 6_recover_input.sdc
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set_thread_count $::env(NUM_CORES)

# LEAKAGE RECOVERY
# The route fix's database is timed on its own extraction at SS (setup) and FF and SS (hold),
# and cells take a slower threshold voltage of the same footprint where timing allows: SLVT to
# LVT first, then LVT to RVT. Footprint, pins and wires stay, so no routing follows and the
# extraction stays exact; only the GDS is written again. The cells of the clock tree stay as
# they are, so the tree's slews and arrivals change only by the load of the flip-flops' clock
# pins.
#
# Setup guard: an endpoint that had at least RECOVER_SETUP_GUARD ps of setup slack keeps at least
# that much, and one that had less keeps what it had. The ECO starts from this database at the
# kit update's raised capacitance, which takes setup slack from each endpoint (the record of run
# recover-1 measures it per endpoint on run full-7's frozen database); the guard is that loss's
# largest figure and a margin for the ECO's rerouting, so the ECO does not inherit misses from
# the swaps. Hold: an endpoint under RECOVER_HOLD_FLOOR ps at either corner keeps what it had.
foreach name {RECOVER_SETUP_GUARD RECOVER_HOLD_FLOOR} {
  if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
    error "recover: $name is not set to a number"
  }
}
set guard $::env(RECOVER_SETUP_GUARD)
set hold_floor $::env(RECOVER_HOLD_FLOOR)

# ROUTED PARASITICS
# As in the route fix: the kit's cut resistances, and a SPEF file for each corner, since the
# annotation in memory leaves out the coupling capacitance.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/6_recover_input.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}
proc figures {} {
  return [list [ps [sta::worst_slack_scene $::slow max]] [ps [sta::total_negative_slack_scene_cmd $::slow max]] \
    [ps [sta::worst_slack_scene $::slow min]] [ps [sta::worst_slack_scene $::fast min]]]
}
proc show {label} {
  puts [format "%s: setup WNS %.2f ps, TNS %.2f ps at SS; hold WNS %.2f ps at SS, %.2f ps at FF" $label {*}[figures]]
}

# CELLS
# Only cells of class CORE with a flavour take part. A cell that drives a clock net is part of
# the tree and stays.
proc flavour_of {inst} {
  if {[regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [[$inst getMaster] getName] -> stem vt]} {
    return [list $stem $vt]
  }
  return {}
}
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
set counts {SL 0 L 0 R 0}
set candidates {}
set tree 0
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set parts [flavour_of $inst]
  if {![llength $parts]} {
    error "recover: [$inst getName] ([[$inst getMaster] getName]) has no threshold-voltage flavour"
  }
  dict incr counts [lindex $parts 1]
  if {[drives_clock $inst]} {
    incr tree
    continue
  }
  # The timer's cell stays across a swap; its pins are looked up again after each swap, since a
  # swap renews them.
  dict set candidates [$inst getName] [list $inst $cell]
}
set total [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R]}]
proc shares {counts total} {
  return [format "SLVT %d (%.2f%%), LVT %d (%.2f%%), RVT %d (%.2f%%) of %d" \
    [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $total}] \
    [dict get $counts L] [expr {100.0 * [dict get $counts L] / $total}] \
    [dict get $counts R] [expr {100.0 * [dict get $counts R] / $total}] $total]
}
puts "Cells before: [shares $counts $total]; $tree drive the clock and stay"
show "Before the swaps"
lassign [figures] setup_start tns_start hold_slow_start hold_fast_start

# The worst setup slack through a cell (ps): the least of its pins' slacks, its clock pin left
# out.
proc cell_slack {cell} {
  set slack 1e30
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      continue
    }
    set value [get_property $pin slack_max]
    if {[string is double -strict $value] && $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

# Each swapped cell's flavour before the stage; the list written at the end holds the cells whose
# flavour differs from it.
set original {}
proc swap {name vt} {
  set inst [lindex [dict get $::candidates $name] 0]
  lassign [flavour_of $inst] stem current
  if {$current eq $vt} {
    return
  }
  if {![dict exists $::original $name]} {
    dict set ::original $name $current
  }
  replace_cell [$inst getName] $stem$vt
  dict incr ::counts $current -1
  dict incr ::counts $vt
}
proc swapped {} {
  set result {}
  dict for {name vt} $::original {
    set master [[lindex [dict get $::candidates $name] 0] getMaster]
    if {![string match "*_ASAP7_75t_$vt" [$master getName]]} {
      dict set result $name [list $vt [$master getName]]
    }
  }
  return $result
}

# The database's name of a timer's cell.
proc db_name {cell} {
  return [[sta::sta_to_db_inst $cell] getName]
}

# Endpoints under a limit, with their slacks (ps), at one corner and check.
proc under {kind corner limit} {
  set result {}
  foreach path_end [find_timing_paths -path_delay $kind -corner $corner -group_path_count 20000 \
                      -endpoint_path_count 1 -slack_max $limit] {
    dict set result [get_full_name [$path_end pin]] [ps [$path_end slack]]
  }
  return $result
}

# The endpoints under their floor (see below), each with the batch's swaps to take back: those on
# its worst path; or else those that load the path's nets (a flavour changes a pin's
# capacitance); or else those in its fan-in cone; or else the flip-flops on the clock nets of its
# ends. Paths are read out here at once, since a later search or swap invalidates them.
proc fallen {kind corner limit batch} {
  set result {}
  foreach path_end [find_timing_paths -path_delay $kind -corner $corner -group_path_count 20000 \
                      -endpoint_path_count 1 -slack_max $limit] {
    set endpoint [get_full_name [$path_end pin]]
    set slack [ps [$path_end slack]]
    set key [list $kind $corner $endpoint]
    set floor [expr {[dict exists $::floors $key] ? [dict get $::floors $key] : $limit}]
    if {$slack >= $floor - 0.01} {
      continue
    }
    set on_path {}
    set beside {}
    foreach pin [[$path_end path] pins] {
      set cell [get_cells -quiet -of_objects $pin]
      if {[llength $cell] == 1} {
        dict set on_path [db_name $cell] $cell
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        foreach load [get_pins -quiet -of_objects $net] {
          set cell [get_cells -quiet -of_objects $load]
          if {[llength $cell] == 1} {
            dict set beside [db_name $cell] 1
          }
        }
      }
    }
    set back [lmap name [dict keys $on_path] {expr {[dict exists $batch $name] ? $name : [continue]}}]
    if {![llength $back]} {
      set back [lmap name [dict keys $beside] {expr {[dict exists $batch $name] ? $name : [continue]}}]
    }
    # Else every swap of the batch in the endpoint's fan-in cone, back to the registers: the
    # timer takes the slowest edge at a cell's output over all its inputs, so a slower side
    # input slows the cells after it, and seen here that reached up to four levels back.
    if {![llength $back]} {
      set seen $on_path
      set frontier $on_path
      while {[dict size $frontier]} {
        set next {}
        dict for {name cell} $frontier {
          set inputs [get_pins -quiet -of_objects $cell -filter "direction==input"]
          if {[lsearch -exact [lmap input $inputs {get_property $input lib_pin_name}] CLK] >= 0} {
            continue
          }
          foreach input $inputs {
            set net [get_nets -quiet -of_objects $input]
            if {$net eq ""} {
              continue
            }
            foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
              set driver_cell [get_cells -quiet -of_objects $driver]
              if {[llength $driver_cell] == 1} {
                set driver_name [db_name $driver_cell]
                if {![dict exists $seen $driver_name]} {
                  dict set seen $driver_name $driver_cell
                  dict set next $driver_name $driver_cell
                  if {[dict exists $batch $driver_name]} {
                    lappend back $driver_name
                  }
                }
              }
            }
          }
        }
        set frontier $next
      }
      puts "  $endpoint: [llength $back] swaps in its fan-in cone of [dict size $seen] cells taken back"
    }
    # Else the swapped flip-flops on the clock nets of the path's first and last flip-flops: a
    # flavour changes the clock pin's capacitance, and so the clock's arrival at every flip-flop
    # on the net.
    if {![llength $back]} {
      set ends [list [get_cells -quiet -of_objects [$path_end pin]] [get_cells -quiet -of_objects [lindex [[$path_end path] pins] 0]]]
      foreach end $ends {
        if {[llength $end] != 1} {
          continue
        }
        foreach clock_pin [get_pins -quiet -of_objects $end -filter "direction==input"] {
          if {[get_property $clock_pin lib_pin_name] ne "CLK"} {
            continue
          }
          set net [get_nets -quiet -of_objects $clock_pin]
          if {$net eq ""} {
            continue
          }
          foreach load [get_pins -quiet -of_objects $net] {
            set cell [get_cells -quiet -of_objects $load]
            if {[llength $cell] == 1 && [dict exists $batch [db_name $cell]]} {
              lappend back [db_name $cell]
            }
          }
        }
      }
      if {[llength $back]} {
        puts "  $endpoint: [llength $back] flip-flop swaps on its clock nets taken back"
      }
    }
    # A fall of less than 0.5 ps with no swap found in those places is reported and lowers the
    # floor; a larger one stops the stage. Run recover-1 met such falls at one SI pin's hold at FF,
    # 0.03 and 0.06 ps at a time.
    if {![llength $back]} {
      if {$floor - $slack < 0.5} {
        puts [format "  %s (%s, %s): %.3f ps against a floor of %.3f ps, no swap found; floor lowered" \
          $endpoint $kind $corner $slack $floor]
        dict set ::floors $key $slack
        continue
      }
      error [format "recover: %s (%s, %s) fell to %.3f ps against a floor of %.3f ps with no swap of this batch in its fan-in or on its clock nets" \
        $endpoint $kind $corner $slack $floor]
    }
    dict set result $endpoint $back
  }
  return $result
}
proc watched {} {
  return [list [list max slow $::guard] [list min slow $::hold_floor] [list min fast $::hold_floor]]
}

# A batch of swaps is kept where no watched endpoint falls under its floor: one that does takes
# back the batch's swaps on its worst path, beside it or in its fan-in cone, and the search
# repeats until none does.
proc settle {batch} {
  set taken_back {}
  for {set pass 1} {$pass <= 20} {incr pass} {
    set back {}
    foreach check [watched] {
      lassign $check kind corner limit
      dict for {endpoint names} [fallen $kind $corner $limit $batch] {
        foreach name $names {
          dict set back $name [dict get $batch $name]
        }
      }
    }
    if {![dict size $back]} {
      return $taken_back
    }
    dict for {name previous} $back {
      swap $name $previous
      dict unset batch $name
      lappend taken_back $name
    }
  }
  error "recover: a batch did not settle in 20 passes"
}
# Each watched endpoint's floor: its limit, or its slack before the stage where that was less.
# The timer's figures move by a few femtoseconds between updates, so a fall counts from 0.01 ps.
set floors {}
foreach check [watched] {
  lassign $check kind corner limit
  dict for {endpoint slack} [under $kind $corner $limit] {
    dict set floors [list $kind $corner $endpoint] $slack
  }
}
puts "Endpoints under their limit before the swaps: [dict size $floors]"

# Pins over their slew limit, or nets over their capacitance limit, at SS.
proc limit_pins {kind} {
  sta::redirect_string_begin
  report_check_types -$kind -violators -corner slow
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    } elseif {[string match "*VIOLATED*" $line]} {
      error "recover: cannot read the line '$line'"
    }
  }
  return $pins
}
set limits_start [list [llength [limit_pins max_slew]] [llength [limit_pins max_capacitance]]]
puts "Slew and capacitance misses at SS before the swaps: [join $limits_start /]"

# PASSES
# Each pass moves one flavour to the next slower one. Its levels go from much slack to little;
# at each level, the cells of the pass's flavour with at least that much setup slack through
# them swap together, and the batch then settles. A swap taken back is not tried again in the
# same pass, since the slack through the cell only falls as other cells swap.
set levels {}
foreach level {400 300 250 200 160 130 110 95 85 75 68 62 56 51 47 43 40 37 34 31 28 25} {
  if {$level > $guard} {
    lappend levels $level
  }
}
lappend levels $guard
set start_time [clock seconds]
foreach {from to} {SL L L R} {
  set refused {}
  foreach level $levels {
    set batch {}
    dict for {name entry} $candidates {
      lassign $entry inst cell
      lassign [flavour_of $inst] stem current
      if {$current ne $from || [dict exists $refused $name] || [$db findMaster $stem$to] eq "NULL"} {
        continue
      }
      if {[cell_slack $cell] >= $level} {
        dict set batch $name $from
      }
    }
    if {![dict size $batch]} {
      continue
    }
    dict for {name previous} $batch {
      swap $name $to
    }
    set back [settle $batch]
    foreach name $back {
      dict set refused $name 1
    }
    puts [format "%s to %s at %s ps: %d swapped, %d taken back; %s (%d s)" $from $to $level \
      [dict size $batch] [llength $back] [shares $counts $total] [expr {[clock seconds] - $start_time}]]
    show "  after the level"
  }
}

# ELECTRICAL LIMITS
# A slower cell drives a slower edge. After the passes, the driver of a pin over its slew limit,
# or of a net over its capacitance limit, at SS takes back its swap.
set limits_passes [list [llength [limit_pins max_slew]] [llength [limit_pins max_capacitance]]]
for {set pass 1} {$pass <= 5} {incr pass} {
  set back 0
  foreach kind {max_slew max_capacitance} {
    foreach pin [limit_pins $kind] {
      set sta_pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
      if {$sta_pin eq ""} {
        error "recover: no pin $pin"
      }
      foreach driver [get_pins -of_objects [get_nets -of_objects $sta_pin] -filter "direction==output"] {
        set name [db_name [get_cells -of_objects $driver]]
        if {[dict exists $::original $name] && ![string match "*_ASAP7_75t_[dict get $::original $name]" [get_property [get_cells -of_objects $driver] ref_name]]} {
          swap $name [dict get $::original $name]
          puts "$name: swap taken back for the $kind at $pin"
          incr back
        }
      }
    }
  }
  if {!$back} {
    break
  }
}
set limits_end [list [llength [limit_pins max_slew]] [llength [limit_pins max_capacitance]]]

# CHECK
# The stage fails where its own extraction reads worse setup or hold than before the swaps, or
# more slew or capacitance misses.
show "After the swaps"
set swaps [swapped]
lassign [figures] setup_end tns_end hold_slow_end hold_fast_end
set moves {}
dict for {name entry} $swaps {
  lassign $entry start_vt master
  regexp {_(SL|L|R)$} $master -> vt
  dict incr moves "$start_vt to $vt"
}
puts "Cells after: [shares $counts $total]"
puts "Swaps: [dict size $swaps] ([join [lmap {move count} $moves {string cat "$move " $count}] {, }])"
puts "Slew and capacitance misses at SS: [join $limits_start /] before the swaps, [join $limits_passes /] after the passes, [join $limits_end /] at the end"
set summary [open $::env(RESULTS_DIR)/6_recover.timing w]
foreach {name value} [list setup_wns_slow_before $setup_start setup_wns_slow $setup_end \
    hold_wns_slow_before $hold_slow_start hold_wns_slow $hold_slow_end \
    hold_wns_fast_before $hold_fast_start hold_wns_fast $hold_fast_end] {
  puts $summary [format "%s %.2f" $name $value]
}
puts $summary "swaps [dict size $swaps]"
puts $summary "cells [shares $counts $total]"
close $summary
if {$setup_end < $setup_start - 0.001 || $hold_slow_end < min($hold_slow_start, $hold_floor) - 0.001 ||
    $hold_fast_end < min($hold_fast_start, $hold_floor) - 0.001} {
  error "recover: timing after the swaps is worse than before"
}
if {[lindex $limits_end 0] > [lindex $limits_start 0] || [lindex $limits_end 1] > [lindex $limits_start 1]} {
  error "recover: more slew or capacitance misses after the swaps"
}

# The extraction drops the router's patch wires from the database in memory, so the swaps go to
# a list, and a second session applies them to the routed database as it was read.
set list [open $::env(RESULTS_DIR)/6_recover_swaps.txt w]
dict for {name entry} $swaps {
  puts $list [list $name [lindex $entry 1]]
}
close $list
puts "Swaps written: [dict size $swaps]"
