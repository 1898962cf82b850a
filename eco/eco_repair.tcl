source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(ECO_STAGE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]
set_thread_count $::env(ECO_THREADS)

# SECOND ROUND
# The first round repairs on the parasitics of the frozen routing, and then routes every signal
# net again, which moves the slack (run eco-1: -6.2 ps before, -40.9 ps after). This round repairs
# on the extraction of the routed ECO database itself, so that its estimates hold for every net it
# does not touch, and routes again only the nets whose cells or connections it changed.

# The kit update's banned cells stay barred, with the flow's own bars.
set banned {}
set list [open $::env(ECO_DONT_USE)]
foreach word [regsub -all {#[^\n]*} [read $list] {}] {
  lappend banned $word
}
close $list
if {![llength $banned]} {
  error "eco repair: $::env(ECO_DONT_USE) names no cell"
}
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use $banned

# BEFORE THE REPAIR
# Master, place and orientation of every instance, and the pins of every net, to find afterwards
# which nets must be routed again.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
# A threshold-voltage swap keeps the footprint and the pins, so the state names the master without
# its flavour.
proc footprint {inst} {
  return [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {}]
}
proc inst_state {inst} {
  return [list [footprint $inst] [$inst getLocation] [$inst getOrient]]
}
set before_insts {}
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [inst_state $inst]
}
set before_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before_nets [$net getName] [net_pins $net]
  }
}

remove_fillers

# PARASITICS
# Every net keeps the extraction of this database at the raised capacitance. A swap or a resize
# keeps the pins and nets of its cell, so the timing below reads the extracted wires with the new
# cells' pin loads.
read_spef -corner slow $::env(RESULTS_DIR)/$stage.spef
read_spef -corner fast $::env(RESULTS_DIR)/$stage.spef

set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
proc setup_wns {} {
  return [sta::format_time [sta::worst_slack_scene $::slow max] 3]
}
proc hold_wns {} {
  return [sta::format_time [expr {min([sta::worst_slack_scene $::slow min], [sta::worst_slack_scene $::fast min])}] 3]
}
proc figures {label} {
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps at SS; hold WNS %.1f ps at SS, %.1f ps at FF" $label \
    [setup_wns] [sta::format_time [sta::total_negative_slack_scene_cmd $::slow max] 3] \
    [sta::format_time [sta::worst_slack_scene $::slow min] 3] \
    [sta::format_time [sta::worst_slack_scene $::fast min] 3]]
}
figures "Before the repair"

# REPAIR
# The resizer's own repair could not serve here: its buffering builds trees from the global
# routes and stopped on nets whose route missed a pin (RSZ-0074, three trials on run eco-1, also
# with buffering left out of its moves and after a new global route), and without a global route
# loaded the router's callbacks crashed on its first resize. The round therefore repairs as the
# route fix does, on the paths under the margin at SS: a cell takes SLVT, and a cell already in
# SLVT takes the next drive of the same function. A round that breaks hold is taken back.
proc is_barred {name} {
  foreach pattern [concat $::banned [split $::env(DONT_USE_CELLS)]] {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
# A drive name as a number: xp33 is 0.33, x1p5 is 1.5, x12f is 12. Widths do not order the drives
# (XNOR2x1 is wider than XNOR2x2).
proc drive_value {drive} {
  set text [string map {p .} [string trimright $drive f]]
  if {[string index $text 0] eq "."} {
    set text 0$text
  }
  return $text
}
set ladders {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[$master getType] ne "CORE" || [is_barred $name] ||
        ![regexp {^([A-Za-z0-9]+?)x(p?[0-9]+(?:p[0-9]+)?f?)_ASAP7_75t_(R|L|SL)$} $name -> stem drive vt]} {
      continue
    }
    dict lappend ladders "$stem $vt" [list [drive_value $drive] $drive $name]
  }
}

# The next larger drive of the same function and flavour, or "" at the top.
proc next_drive {name} {
  if {![regexp {^([A-Za-z0-9]+?)x(p?[0-9]+(?:p[0-9]+)?f?)_ASAP7_75t_(R|L|SL)$} $name -> stem drive vt] ||
      ![dict exists $::ladders "$stem $vt"]} {
    return ""
  }
  set found 0
  foreach entry [lsort -real -index 0 [dict get $::ladders "$stem $vt"]] {
    if {$found && [same_pins $name [lindex $entry 2]]} {
      return [lindex $entry 2]
    }
    if {[lindex $entry 2] eq $name} {
      set found 1
    }
  }
  return ""
}
proc same_pins {a b} {
  set pins {}
  foreach name [list $a $b] {
    set list {}
    foreach mterm [[$::db findMaster $name] getMTerms] {
      lappend list [$mterm getName]
    }
    lappend pins [lsort $list]
  }
  return [expr {[lindex $pins 0] eq [lindex $pins 1]}]
}
proc flavour_of {name} {
  regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt
  return $vt
}
# The cells of a path's data part. A path's pins run from its endpoint back to its start, so the
# walk leaves out the endpoint and stops at the launching register, clock gate or memory.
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
    if {![drives_clock $inst]} {
      dict set cells [$inst getName] $inst
    }
  }
  return $cells
}
# A cell that drives a clock net stays as the tree has it.
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
# The least hold slack at a cell's outputs, over both corners.
proc hold_slack {inst} {
  set slack 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set slack [expr {min($slack, [get_property $pin slack_min])}]
    }
  }
  return $slack
}
# A cell's stronger version: SLVT first, then the next drive in SLVT.
proc stronger {inst} {
  set name [[$inst getMaster] getName]
  if {[flavour_of $name] ne "SL"} {
    set candidate [regsub {_ASAP7_75t_(R|L)$} $name _ASAP7_75t_SL]
    if {![is_barred $candidate] && [$::db findMaster $candidate] ne "NULL"} {
      return $candidate
    }
  }
  return [next_drive $name]
}

set margin $::env(ECO_SETUP_MARGIN)
# Cells with less hold slack than this stay as they are, since a faster cell takes hold slack from
# every short path through it (a trial on run eco-1 lost 29 ps of hold in one round).
set hold_guard 20.0
# Each change is kept only if it lowers the total negative setup slack at SS without lowering the
# worst slack; otherwise it is taken back at once. Within a round only setup is timed: hold
# queries between the changes left the incremental timing inconsistent in trials on run eco-1
# (setup WNS read -454 ps in the loop and -18.6 ps afterwards, where a round without them read
# the same slack incrementally and after the parasitics were read again). Hold slack is read
# before a round and checked after it, and a round that breaks hold is taken back whole. The
# rounds stop after ECO_REPAIR_MINUTES (25 unless told).
proc setup_tns {} {
  return [sta::total_negative_slack_scene_cmd $::slow max]
}
set hold_floor [expr {min(0.0, [hold_wns])}]
set tried {}
set changes 0
set started [clock seconds]
set time_limit [expr {60 * $::env(ECO_REPAIR_MINUTES)}]
for {set round 1} {$round <= 12 && [clock seconds] - $started < $time_limit} {incr round} {
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 1 -slack_max $margin]
  if {![llength $paths]} {
    break
  }
  # The paths are read in full before any other timing query or change, since either
  # invalidates them (a crash in Path::vertex otherwise).
  set candidates {}
  foreach path_end $paths {
    set candidates [dict merge $candidates [path_cells $path_end]]
  }
  set eligible {}
  dict for {name inst} $candidates {
    set previous [[$inst getMaster] getName]
    if {![dict exists $tried "$name $previous"] && [hold_slack $inst] > $hold_guard} {
      dict set eligible $name $inst
    }
  }
  set round_changes {}
  set taken_back 0
  dict for {name inst} $eligible {
    if {[clock seconds] - $started >= $time_limit} {
      break
    }
    set previous [[$inst getMaster] getName]
    dict set tried "$name $previous" 1
    set next [stronger $inst]
    if {$next eq ""} {
      continue
    }
    set tns_before [setup_tns]
    set wns_before [setup_wns]
    replace_cell $name $next
    if {[setup_tns] > $tns_before && [setup_wns] >= $wns_before} {
      dict set round_changes $name $previous
    } else {
      replace_cell $name $previous
      incr taken_back
    }
  }
  set hold [hold_wns]
  puts [format "Setup round %d: %d paths under %.0f ps, %d changes kept, %d taken back, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    $round [llength $paths] $margin [dict size $round_changes] $taken_back [setup_wns] [sta::format_time [setup_tns] 3] $hold]
  if {$hold < $hold_floor} {
    dict for {name previous} $round_changes {
      replace_cell $name $previous
    }
    puts "Setup round $round taken back: hold WNS [format %.1f $hold] ps"
    break
  }
  incr changes [dict size $round_changes]
  if {![dict size $round_changes]} {
    break
  }
}

# SLEW
# The driver of each pin over its slew limit at SS takes its stronger version, twice at most.
proc slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -corner slow
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}
for {set round 1} {$round <= 2} {incr round} {
  set pins [slew_pins]
  if {![llength $pins]} {
    break
  }
  set drivers {}
  foreach pin $pins {
    foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction==output"] {
      # The database's name, with the netlist's escapes, as the setup rounds use it; a name
      # from the timer lacks them, and findInst did not find such a driver in run eco-2.
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      dict set drivers [$inst getName] $inst
    }
  }
  dict for {name inst} $drivers {
    set next [stronger $inst]
    if {$next ne ""} {
      puts "$name: [[$inst getMaster] getName] to $next for the slew limit"
      replace_cell $name $next
      incr changes
    }
  }
}

# HOLD
# Data cells on paths under hold at either corner take RVT, while setup at SS stays above the
# lower of the margin and its figure before the round.
for {set round 1} {$round <= 5} {incr round} {
  set setup_floor [expr {min($margin, [setup_wns])}]
  set candidates {}
  foreach corner {slow fast} {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
      set candidates [dict merge $candidates [path_cells $path_end]]
    }
  }
  set round_changes {}
  dict for {name inst} $candidates {
    set previous [[$inst getMaster] getName]
    set next [regsub {_ASAP7_75t_(L|SL)$} $previous _ASAP7_75t_R]
    if {$next ne $previous && ![is_barred $next]} {
      replace_cell $name $next
      dict set round_changes $name [list $previous $next]
    }
  }
  if {![dict size $round_changes]} {
    break
  }
  puts [format "Hold round %d: %d cells to RVT, setup WNS %.1f ps, hold WNS %.1f ps" $round [dict size $round_changes] [setup_wns] [hold_wns]]
  if {[setup_wns] < $setup_floor} {
    dict for {name change} $round_changes {
      replace_cell $name [lindex $change 0]
    }
    puts "Hold round $round taken back"
    break
  }
  incr changes [dict size $round_changes]
}
# SLVT SHARE
# The specification allows SLVT on at most 28% of the cells. Beyond 27%, the SLVT cells with the
# most setup slack take LVT.
set core_cells 0
set slvt {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  incr core_cells
  if {[flavour_of [[$inst getMaster] getName]] eq "SL"} {
    lappend slvt $inst
  }
}
set excess [expr {[llength $slvt] - int(0.27 * $core_cells)}]
puts "SLVT cells: [llength $slvt] of $core_cells, [expr {max($excess, 0)}] to move to LVT"
if {$excess > 0} {
  set candidates {}
  foreach inst $slvt {
    set slack 1e9
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        set slack [expr {min($slack, [get_property $pin slack_max])}]
      }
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
    set inst [lindex $candidate 1]
    replace_cell [$inst getName] [regsub {_ASAP7_75t_SL$} [[$inst getMaster] getName] _ASAP7_75t_L]
    incr moved
  }
  if {$moved < $excess} {
    error "eco repair: only $moved SLVT cells have 200 ps of setup slack, $excess must move"
  }
}
figures "After the repair, on the extracted parasitics"
puts "Cells changed by the repair: $changes"
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded -digits 1

# INCREMENTAL GLOBAL ROUTE
# With the global route loaded during the repair, each swap replaced its nets' extracted
# parasitics by estimates, and a first round read setup 28 ps worse than before it (trial on run
# eco-1). The incremental route therefore starts after the repair, and each resized cell is set
# on its own place once, so that the router marks its nets.
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -start_incremental
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_insts $name] || [lindex [dict get $before_insts $name] 0] ne [footprint $inst]} {
    $inst setLocation {*}[$inst getLocation]
  }
}

# PLACEMENT
# Cells of unchanged footprint are locked, so only resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before_insts $name] &&
      [lindex [dict get $before_insts $name] 0] eq [footprint $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# NETS TO ROUTE AGAIN
# A net is routed again if it is new, if its pins changed, or if one of its cells is new, moved or
# of another footprint.
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_insts $name] || [dict get $before_insts $name] ne [inst_state $inst]} {
    dict set changed_insts $name 1
  }
}
set reroute {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
    dict set reroute $name $net
    continue
  }
  foreach iterm [$net getITerms] {
    if {[dict exists $changed_insts [[$iterm getInst] getName]]} {
      dict set reroute $name $net
      break
    }
  }
}
set destroyed 0
dict for {name net} $reroute {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "Cells new, resized or moved: [dict size $changed_insts], nets to route: [dict size $reroute], wires destroyed: $destroyed"
global_route -end_incremental

# DETAILED ROUTE
# The incremental route stopped on run eco-2 with DRT-1231 (a pin without an access point) on pins
# of flip-flops that the repair had not touched, twice in a row, and each attempt repeated pin
# access and a first pass (about 20 minutes). As in the first round, every signal net now loses
# its wires and is routed again on the guides, which the incremental global route kept for every
# net that it did not route again.
set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
set destroyed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "Wires destroyed before the detailed route: $destroyed"
detailed_route -output_drc $::env(REPORTS_DIR)/${stage}_repair_drc.rpt -verbose 1 \
  -drc_report_iter_step 1 {*}$arguments

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {![design_is_routed]} {
  error "eco repair: nets are left unrouted"
}

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
orfs_write_sdc $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc
