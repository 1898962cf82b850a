source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_fix_input.odb 6_fix_input.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# ROUTED PARASITICS
# The platform's technology LEF gives the cuts no resistance, and sign-off extraction uses the
# kit's, so they are set here as well. The extraction goes through a SPEF file for each corner,
# because the annotation in memory leaves out the coupling capacitance, which more than doubled
# the load of some M2 and M3 nets at sign-off.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/6_fix_input.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

# Every change below swaps a cell for the same cell in another threshold voltage. The footprint
# and the pins stay, so the routing stays as it is.
set ::swaps {}
proc flavour {inst vt} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> stem current]} {
    error "route fix: [$inst getName] ($name) has no threshold-voltage flavour"
  }
  if {$current ne $vt} {
    replace_cell [$inst getName] $stem$vt
    dict set ::swaps [$inst getName] $stem$vt
  }
  return $current
}

proc output_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}

# SLEW MISSES
# The driver of each pin over its slew limit takes SLVT.
proc slew_violations {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -corner slow
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
      dict set pins $pin [list $limit $slew]
    }
  }
  return $pins
}

set strengthened {}
set violations [slew_violations]
puts "Pins over their slew limit: [dict size $violations]"
dict for {pin figures} $violations {
  set net [get_nets -of_objects [get_pins $pin]]
  foreach driver [get_pins -of_objects $net -filter "direction==output"] {
    set name [get_full_name [get_cells -of_objects $driver]]
    set inst [$block findInst $name]
    if {![dict exists $strengthened $name]} {
      puts "$name: [flavour $inst SL] to SLVT for $pin"
      dict set strengthened $name 1
    }
  }
}
set remaining [slew_violations]
if {[dict size $remaining]} {
  error "route fix: [dict size $remaining] pins stay over their slew limit, first [lindex [dict keys $remaining] 0]"
}

# CLOCK SLEW
# Clock drivers whose loads see more than 70 ps at the slow corner take SLVT, so that every pin
# of the tree stays within the specification's 60 ps at the typical corner. Slews that the wire
# sets change little between corners, so the margin is small.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match "BUF*" $master] && ![string match "ICG*" $master]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} {
      continue
    }
    set output [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set worst 0.0
    foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
      set worst [expr {max($worst, [get_property $load slew_max])}]
    }
    if {$worst > 70.0} {
      puts "[$inst getName]: [flavour $inst SL] to SLVT for a load at [format %.1f $worst] ps"
      dict set strengthened [$inst getName] 1
    }
  }
}

# SETUP
# Cells on the paths with less than the margin of setup slack at the slow corner take SLVT, the
# worst paths first. The margin is kept for the kit-update ECO, which raises wire capacitance on
# this database. A round whose swaps take hold at either corner below hold_margin (see HOLD) and
# below its figure before the round is taken back, and the swaps stop there. The raised
# capacitance took 22.8 ps of setup from run full-2's database (runs/eco-1), so the margin is
# 25 ps.
set setup_margin 25.0
set hold_margin 5.0
proc path_cells {path_end} {
  set cells {}
  foreach pin [lrange [[$path_end path] pins] 1 end] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
      break
    }
    set inst [sta::sta_to_db_inst $cell]
    if {[regexp {^(SDFH|DFF|ICG|fakeregfile)} [[$inst getMaster] getName]]} {
      break
    }
    dict set cells [$inst getName] $inst
  }
  return $cells
}

set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
for {set round 1} {$round <= 10} {incr round} {
  set hold_before [sta::format_time [expr {min([sta::worst_slack_scene $slow min], [sta::worst_slack_scene $fast min])}] 3]
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 400 -endpoint_path_count 1 -slack_max $setup_margin]
  if {![llength $paths]} {
    break
  }
  # The paths are read in full before the first swap, since a swap invalidates them (the ECO's
  # repair, which swaps on more paths, crashed in Path::vertex otherwise).
  set candidates {}
  foreach path_end $paths {
    set candidates [dict merge $candidates [path_cells $path_end]]
  }
  set round_swaps {}
  dict for {name inst} $candidates {
    if {![dict exists $strengthened $name]} {
      set previous [flavour $inst SL]
      if {$previous ne "SL"} {
        dict set round_swaps $name [list $inst $previous]
      }
    }
  }
  set setup [sta::format_time [sta::worst_slack_scene $slow max] 3]
  set hold [sta::format_time [expr {min([sta::worst_slack_scene $slow min], [sta::worst_slack_scene $fast min])}] 3]
  puts [format "Setup round %d: %d paths under %.0f ps, %d cells to SLVT, setup WNS %.1f ps, hold WNS %.1f ps" \
    $round [llength $paths] $setup_margin [dict size $round_swaps] $setup $hold]
  if {$hold < $hold_margin && $hold < $hold_before} {
    dict for {name undo} $round_swaps {
      flavour [lindex $undo 0] [lindex $undo 1]
      dict unset ::swaps $name
    }
    puts "Setup round $round taken back: hold WNS [format %.1f $hold] ps"
    break
  }
  foreach name [dict keys $round_swaps] {
    dict set strengthened $name 1
  }
  if {![dict size $round_swaps]} {
    break
  }
}

# HOLD
# SLVT clock buffers for the memories bring their clocks earlier, which can cost hold at the
# memory inputs. Data cells on paths with less than hold_margin of hold slack at either corner
# take RVT, the slower flavour, while setup at the slow corner stays above the margin, or above
# its figure before the round where the setup rounds did not reach the margin. Run full-3 came
# out of the route with +1.7 ps of hold at the slow corner, which this step left alone while it
# looked only for negative slack; the margin keeps a few picoseconds for extraction differences.
for {set round 1} {$round <= 5} {incr round} {
  set setup_floor [expr {min($setup_margin, [sta::format_time [sta::worst_slack_scene $slow max] 3])}]
  set candidates {}
  foreach corner {slow fast} {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 200 -endpoint_path_count 1 -slack_max $hold_margin] {
      set candidates [dict merge $candidates [path_cells $path_end]]
    }
  }
  set round_swaps {}
  dict for {name inst} $candidates {
    set previous [flavour $inst R]
    if {$previous ne "R"} {
      dict set round_swaps $name [list $inst $previous]
    }
  }
  if {![dict size $round_swaps]} {
    break
  }
  set setup [sta::format_time [sta::worst_slack_scene $slow max] 3]
  set hold [sta::format_time [expr {min([sta::worst_slack_scene $slow min], [sta::worst_slack_scene $fast min])}] 3]
  puts [format "Hold round %d: %d cells to RVT, setup WNS %.1f ps, hold WNS %.1f ps" $round [dict size $round_swaps] $setup $hold]
  if {$setup < $setup_floor} {
    dict for {name undo} $round_swaps {
      flavour [lindex $undo 0] [lindex $undo 1]
      dict unset ::swaps $name
    }
    puts "Hold round $round taken back: setup WNS [format %.1f $setup] ps"
    break
  }
}

# SLVT SHARE
# The specification allows SLVT on at most 28% of the cells. The SLVT cells with the most setup
# slack, other than those just strengthened, take LVT until 27% remain.
set core_cells 0
set slvt_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  incr core_cells
  if {[string match "*_ASAP7_75t_SL" [[$inst getMaster] getName]] && ![dict exists $strengthened [$inst getName]]} {
    lappend slvt_cells $inst
  }
}
set excess [expr {[llength $slvt_cells] + [dict size $strengthened] - int(0.27 * $core_cells)}]
puts "SLVT cells: [expr {[llength $slvt_cells] + [dict size $strengthened]}] of $core_cells, [expr {max($excess, 0)}] to move to LVT"

set candidates {}
foreach inst $slvt_cells {
  set slack 1e9
  foreach pin [output_pins $inst] {
    set slack [expr {min($slack, [get_property $pin slack_max])}]
  }
  if {$slack > 200.0} {
    lappend candidates [list $slack $inst]
  }
}
set moved 0
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
  if {$moved >= $excess} {
    break
  }
  flavour [lindex $candidate 1] L
  incr moved
}
if {$moved < $excess} {
  error "route fix: only $moved SLVT cells have 200 ps of setup slack, $excess must move"
}

# CHECK
puts "Strengthened: [dict size $strengthened], moved to LVT: $moved"
puts "slow setup WNS [sta::format_time [sta::worst_slack_scene $slow max] 1] ps"
puts "slow hold WNS [sta::format_time [sta::worst_slack_scene $slow min] 1] ps"
puts "fast hold WNS [sta::format_time [sta::worst_slack_scene $fast min] 1] ps"
if {[sta::worst_slack_scene $slow max] < 0 || [sta::worst_slack_scene $slow min] < 0 || [sta::worst_slack_scene $fast min] < 0} {
  error "route fix: timing fails after the swaps"
}
set remaining [slew_violations]
if {[dict size $remaining]} {
  error "route fix: [dict size $remaining] pins over their slew limit after the swaps"
}

# The extraction drops the router's patch wires from the database in memory, so the swaps go to
# a list, and a second session applies them to the routed database as it was read.
set list [open $::env(RESULTS_DIR)/6_fix_swaps.txt w]
dict for {name master} $::swaps {
  puts $list [list $name $master]
}
close $list
puts "Swaps written: [dict size $::swaps]"
