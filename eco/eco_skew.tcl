source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(ECO_STAGE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]
set_thread_count $::env(ECO_THREADS)

# USEFUL SKEW AT STUCK ENDPOINTS
# After the sizing of a round, the last endpoints under the margin sit behind chains of SLVT
# cells at their largest drive (run eco-2's second round: 24 cells from an input-stage register to
# a lane register, stuck at -9.6 ps, where a trial of load isolation buffers gained 0.4 ps). This
# step, ahead of a later round's repair, delays the clock of such an endpoint register by one to
# three buffers between its clock pin and its leaf net, where the register has the slack to give:
# the paths that it launches keep at least the margin plus the buffers' delay at SS, and its data
# and enable inputs keep their hold slack above the buffers' delay at FF plus a floor. The figures
# come from this database's own extraction, read before any edit, and the choice is made from
# them alone, so no timing query follows an edit. The flow's SDC leaves scan enable free, so the
# scan input's hold in this timing stands for the shift mode's.
# A register's scan input is mostly fed straight from the register before it in the chain, with
# no cell between them (run full-7's first round: 18 to 23 ps of hold at the scan inputs of the
# stuck lane registers, where the data and enable inputs had 50 ps and more), so a delayed clock
# would leave it under the floor. Buffers of the same kind then go in front of the scan input as
# well, so that the scan path is delayed with the clock; the scan input's setup (hundreds of ps)
# pays for them.
read_spef -corner slow $::env(RESULTS_DIR)/$stage.spef
read_spef -corner fast $::env(RESULTS_DIR)/$stage.spef
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
proc figures {label} {
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps at SS; hold WNS %.1f ps at SS, %.1f ps at FF" $label \
    [sta::format_time [sta::worst_slack_scene $::slow max] 3] \
    [sta::format_time [sta::total_negative_slack_scene_cmd $::slow max] 3] \
    [sta::format_time [sta::worst_slack_scene $::slow min] 3] \
    [sta::format_time [sta::worst_slack_scene $::fast min] 3]]
}
figures "Before the skew step"

set margin $::env(ECO_SETUP_MARGIN)
set buffer_name BUFx2_ASAP7_75t_L
set buffer_master [$db findMaster $buffer_name]
if {$buffer_master eq "NULL"} {
  error "eco skew: no $buffer_name"
}
# The buffer's delay into one register clock pin (the table's smallest load, 1.44 fF) at input
# slews of 20 to 40 ps: 23.4 to 27.9 ps at SS and 13.9 to 16.1 ps at FF (rising output, the
# Liberty of BUFx2_ASAP7_75t_L). The step counts with 30 ps at SS for the paths that the
# register launches and 18 ps at FF for its hold.
set delay_slow 30.0
set delay_fast 18.0
set hold_floor 5.0
# The same buffer in front of a scan input adds at least 11.0 ps at FF (the table's least, at 5 ps
# of input slew and 1.44 fF); one scan input is a smaller load, so the step counts 9 ps. At SS the
# scan input's setup pays the 30 ps counted above.
set scan_delay_fast 9.0
# An endpoint further under the margin takes up to three clock buffers in a row, as many as its
# miss needs at 15 ps each at SS (run full-7's first round: one buffer moved a lane register from
# -36.4 to -20.6 ps with its new nets unextracted) and as its launched paths and input hold allow;
# its scan input takes as many buffers as its hold needs by the counts above, up to twice as many.
set clock_gain_slow 15.0
set max_buffers 3

proc pin_slack {pin kind} {
  return [get_property $pin [expr {$kind eq "max" ? "slack_max" : "slack_min"}]]
}

# The endpoints under the margin, read in full before anything else.
set endpoints {}
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {
  set pin [$path_end pin]
  dict set endpoints [get_full_name $pin] [list $pin [sta::format_time [$path_end slack] 6]]
}
puts "Endpoints under $margin ps: [dict size $endpoints]"

set chosen {}
dict for {name entry} $endpoints {
  lassign $entry pin slack
  set cell [get_cells -of_objects $pin]
  set inst [sta::sta_to_db_inst $cell]
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master] || [dict exists $chosen [$inst getName]]} {
    puts "$name: $master is not a scan register, left as it is"
    continue
  }
  set pins {}
  foreach p [get_pins -of_objects $cell] {
    dict set pins [get_property $p lib_pin_name] $p
  }
  if {![dict exists $pins CLK] || ![dict exists $pins QN]} {
    puts "$name: no CLK and QN pins, left as it is"
    continue
  }
  # Setup of the paths that the register launches, and hold at its data and enable inputs and at
  # its scan input.
  set launch_slack [pin_slack [dict get $pins QN] max]
  set hold 1e9
  foreach input {D SE} {
    if {[dict exists $pins $input]} {
      set value [pin_slack [dict get $pins $input] min]
      if {$value < 1e8} {
        set hold [expr {min($hold, $value)}]
      }
    }
  }
  set scan_hold 1e9
  set scan_setup 1e9
  if {[dict exists $pins SI]} {
    set value [pin_slack [dict get $pins SI] min]
    if {$value < 1e8} {
      set scan_hold $value
    }
    set value [pin_slack [dict get $pins SI] max]
    if {$value < 1e8} {
      set scan_setup $value
    }
  }
  set needed [expr {max(1, min($max_buffers, int(ceil(($margin - $slack) / $clock_gain_slow))))}]
  set count 0
  set scan_count 0
  for {set n $needed} {$n >= 1} {incr n -1} {
    if {$launch_slack - $n * $delay_slow < $margin || $hold - $n * $delay_fast < $hold_floor} {
      continue
    }
    set m 0
    while {$scan_hold - $n * $delay_fast + $m * $scan_delay_fast < $hold_floor && $m < 2 * $n} {
      incr m
    }
    if {$scan_hold - $n * $delay_fast + $m * $scan_delay_fast >= $hold_floor &&
        $scan_setup - $m * $delay_slow >= $margin} {
      set count $n
      set scan_count $m
      break
    }
  }
  puts [format "%s: setup %.1f ps, launched paths %.1f ps, input hold %.1f ps, scan input hold %.1f ps, setup %.1f ps: %s" \
    $name $slack $launch_slack $hold $scan_hold $scan_setup \
    [expr {$count == 0 ? "left as it is" : "clock through $count buffers, scan input through $scan_count"}]]
  if {$count > 0} {
    dict set chosen [$inst getName] [list $inst $count $scan_count]
  }
}

# EDITS
# The incremental global route runs around the edits, so that the new clock nets and the leaf
# nets that lose a pin get guides for the round's route.
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -start_incremental
# Buffers in a row in front of an input pin; the last one drives the pin on a new net.
proc buffer_input {inst pin count prefix suffix sig_type} {
  set block $::block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "eco skew: [$inst getName] has no net at $pin"
  }
  set names {}
  for {set k 0} {$k < $count} {incr k} {
    if {![info exists ::buffer_index($prefix)]} {
      set ::buffer_index($prefix) 0
    }
    while {[$block findInst ${prefix}$::buffer_index($prefix)] ne "NULL" ||
           [$block findNet ${prefix}$::buffer_index($prefix)$suffix] ne "NULL"} {
      incr ::buffer_index($prefix)
    }
    set index $::buffer_index($prefix)
    set buffer [odb::dbInst_create $block $::buffer_master ${prefix}$index]
    set new_net [odb::dbNet_create $block ${prefix}${index}$suffix]
    $new_net setSigType $sig_type
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    $iterm disconnect
    $iterm connect $new_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
    lappend names [$buffer getName]
    set net $new_net
  }
  return $names
}
set clock_buffers 0
set scan_buffers 0
dict for {name entry} $chosen {
  lassign $entry inst count scan_count
  set leaf [[$inst findITerm CLK] getNet]
  set names [buffer_input $inst CLK $count eco_skew_ _clk CLOCK]
  incr clock_buffers $count
  puts "$name: clock through [join $names {, }] on [$leaf getName]"
  if {$scan_count > 0} {
    set scan_net [[$inst findITerm SI] getNet]
    set names [buffer_input $inst SI $scan_count eco_skew_si_ _net SIGNAL]
    incr scan_buffers $scan_count
    puts "$name: scan input through [join $names {, }] on [$scan_net getName]"
  }
}
puts "Registers with a delayed clock: [dict size $chosen]; clock buffers: $clock_buffers, scan input buffers: $scan_buffers"
figures "After the edits, new nets without parasitics"

# PLACEMENT
# Every cell but the new buffers is locked. The fill goes first; the round puts it back.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_skew_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
foreach inst [$block getInsts] {
  if {[string match eco_skew_* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getGuides]] == 0} {
        error "eco skew: net [$net getName] has no route guide after the global route"
      }
    }
  }
}

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
orfs_write_sdc $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc
