source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(ECO_STAGE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]
set_thread_count $::env(ECO_THREADS)

# THRESHOLD-VOLTAGE CLOSING STEP
# Every later round routes every signal net again, and the route moves setup by a few ps either
# way (run eco-3: -9.6 ps before the second round's route and -9.2 ps with 30 endpoints under
# zero after it). This step follows the last round on its routed database and its own
# extraction, and only swaps cells for the same cell in another threshold voltage. Footprint,
# pins and wires stay, so the extraction stays exact and no route follows: the timing here is
# the timing that the sign-off reads (run eco-3's second round: -9.234 ps by the sign-off against
# -9.23 ps by the stage's extraction).
read_spef -corner slow $::env(RESULTS_DIR)/$stage.spef
read_spef -corner fast $::env(RESULTS_DIR)/$stage.spef
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
proc setup_wns {} {
  return [sta::format_time [sta::worst_slack_scene $::slow max] 3]
}
proc setup_tns {} {
  return [sta::total_negative_slack_scene_cmd $::slow max]
}
proc hold_wns {} {
  return [sta::format_time [expr {min([sta::worst_slack_scene $::slow min], [sta::worst_slack_scene $::fast min])}] 3]
}
proc figures {label} {
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps at SS; hold WNS %.1f ps at SS, %.1f ps at FF" $label \
    [setup_wns] [sta::format_time [setup_tns] 3] \
    [sta::format_time [sta::worst_slack_scene $::slow min] 3] \
    [sta::format_time [sta::worst_slack_scene $::fast min] 3]]
}
figures "Before the step"

set banned {}
set list [open $::env(ECO_DONT_USE)]
foreach word [regsub -all {#[^\n]*} [read $list] {}] {
  lappend banned $word
}
close $list
if {![llength $banned]} {
  error "eco vt: $::env(ECO_DONT_USE) names no cell"
}

# A swap keeps the cell's function, drive and footprint. The flow's bar on scan flip-flops keeps
# synthesis from using them; a flip-flop of the design may still take another flavour.
proc flavour_swap {inst vt} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> stem current]} {
    return ""
  }
  set target $stem$vt
  if {$current eq $vt || [$::db findMaster $target] eq "NULL"} {
    return ""
  }
  foreach pattern $::banned {
    if {[string match $pattern $target]} {
      return ""
    }
  }
  replace_cell [$inst getName] $target
  incr ::slvt_count [expr {($vt eq "SL") - ($current eq "SL")}]
  return $name
}
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
proc hold_slack {inst} {
  set slack 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne ""} {
        set slack [expr {min($slack, [get_property $pin slack_min])}]
      }
    }
  }
  return $slack
}
# The SLVT share counts the cells of class CORE, as make check_layout does.
proc counted {master} {
  return [expr {[$master getType] eq "CORE"}]
}
set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
  if {[counted [$inst getMaster]]} {
    incr cell_count
    incr slvt_count [string match "*_ASAP7_75t_SL" [[$inst getMaster] getName]]
  }
}
proc slvt_share {} {
  return [expr {100.0 * $::slvt_count / $::cell_count}]
}
set changes {}

# SLEW
# The driver of each pin over its slew limit at SS takes SLVT. Names with brackets are escaped,
# since the timer reads a name as a pattern (run eco-3's second round left a scan input over its
# limit because the repair's lookup of 'rows[39]' matched nothing).
proc slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -corner slow
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    } elseif {[string match "*VIOLATED*" $line]} {
      error "eco vt: cannot read the slew line '$line'"
    }
  }
  return $pins
}
foreach pin [slew_pins] {
  set sta_pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
  if {$sta_pin eq ""} {
    error "eco vt: no pin $pin"
  }
  set drivers [get_pins -of_objects [get_nets -of_objects $sta_pin] -filter "direction==output"]
  if {![llength $drivers]} {
    error "eco vt: no driver of $pin"
  }
  foreach driver $drivers {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set previous [flavour_swap $inst SL]
    if {$previous ne ""} {
      puts "[$inst getName]: $previous to SLVT for the slew at $pin"
      dict set changes [$inst getName] $previous
    }
  }
}
set left [slew_pins]
puts "Pins over their slew limit after the step: [llength $left]"

# SETUP
# Cells on paths under the margin take SLVT, one at a time, each kept only if the total negative
# slack at SS falls and the worst slack does not. Cells whose outputs have less hold slack than
# the guard stay, and a round that takes hold below its figure before the step, or below zero,
# is taken back whole. The SLVT share stays at most ECO_SLVT_PERCENT.
set margin $::env(ECO_VT_MARGIN)
set hold_guard 15.0
set slvt_limit $::env(ECO_SLVT_PERCENT)
set hold_floor [expr {min(0.0, [hold_wns])}]
set tried {}
for {set round 1} {$round <= 8} {incr round} {
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 100 -endpoint_path_count 1 -slack_max $margin]
  if {![llength $paths]} {
    break
  }
  set candidates {}
  foreach path_end $paths {
    foreach pin [lrange [[$path_end path] pins] 1 end] {
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq ""} {
        break
      }
      set inst [sta::sta_to_db_inst $cell]
      if {[regexp {^(ICG|fakeregfile)} [[$inst getMaster] getName]]} {
        break
      }
      if {![drives_clock $inst]} {
        dict set candidates [$inst getName] $inst
      }
      if {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
        break
      }
    }
  }
  set eligible {}
  dict for {name inst} $candidates {
    if {![dict exists $tried $name] && [string match "*_ASAP7_75t_\[LR\]" [[$inst getMaster] getName]] &&
        [hold_slack $inst] > $hold_guard} {
      dict set eligible $name $inst
    }
  }
  set round_changes {}
  set taken_back 0
  dict for {name inst} $eligible {
    dict set tried $name 1
    if {[slvt_share] >= $slvt_limit} {
      puts "SLVT share at $slvt_limit%: no further swap"
      break
    }
    set tns_before [setup_tns]
    set wns_before [setup_wns]
    set previous [flavour_swap $inst SL]
    if {$previous eq ""} {
      continue
    }
    if {[setup_tns] > $tns_before && [setup_wns] >= $wns_before} {
      dict set round_changes $name $previous
    } else {
      replace_cell $name $previous
      incr ::slvt_count -1
      incr taken_back
    }
  }
  set hold [hold_wns]
  puts [format "Setup round %d: %d paths under %.1f ps, %d swaps kept, %d taken back, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    $round [llength $paths] $margin [dict size $round_changes] $taken_back [setup_wns] [sta::format_time [setup_tns] 3] $hold]
  if {$hold < $hold_floor} {
    dict for {name previous} $round_changes {
      replace_cell $name $previous
      incr ::slvt_count -1
    }
    puts "Setup round $round taken back: hold WNS [format %.1f $hold] ps"
    break
  }
  set changes [dict merge $changes $round_changes]
  if {![dict size $round_changes]} {
    break
  }
}
puts "Cells swapped: [dict size $changes], SLVT share [format %.2f [slvt_share]]%"

# The timer's figures after the swaps, and again with the extraction read afresh.
figures "After the step"
read_spef -corner slow $::env(RESULTS_DIR)/$stage.spef
read_spef -corner fast $::env(RESULTS_DIR)/$stage.spef
figures "After the step, with the extraction read again"
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 1

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
orfs_write_sdc $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc
