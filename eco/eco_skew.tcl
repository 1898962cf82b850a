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
# step, ahead of a later round's repair, delays the clock of such an endpoint register by a
# buffer between its clock pin and its leaf net, where the register has the slack to give: the
# paths that it launches keep at least the margin plus the buffer's delay at SS, and its data
# and scan inputs keep their hold slack above the buffer's delay at FF plus a floor. The figures
# come from this database's own extraction, read before any edit, and the choice is made from
# them alone, so no timing query follows an edit. The flow's SDC leaves scan enable free, so the
# scan input's hold in this timing stands for the shift mode's.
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
  # Setup of the paths that the register launches, and hold at its data, scan and enable inputs.
  set launch_slack [pin_slack [dict get $pins QN] max]
  set hold 1e9
  foreach input {D SI SE} {
    if {[dict exists $pins $input]} {
      set value [pin_slack [dict get $pins $input] min]
      if {$value < 1e8} {
        set hold [expr {min($hold, $value)}]
      }
    }
  }
  set verdict [expr {$launch_slack - $delay_slow >= $margin && $hold - $delay_fast >= $hold_floor}]
  puts [format "%s: setup %.1f ps, launched paths %.1f ps, input hold %.1f ps: %s" $name $slack \
    $launch_slack $hold [expr {$verdict ? "clock delayed" : "left as it is"}]]
  if {$verdict} {
    dict set chosen [$inst getName] $inst
  }
}

# EDITS
# The incremental global route runs around the edits, so that the new clock nets and the leaf
# nets that lose a pin get guides for the round's route.
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -start_incremental
set index 0
dict for {name inst} $chosen {
  set clock_iterm [$inst findITerm CLK]
  set leaf [$clock_iterm getNet]
  while {[$block findInst eco_skew_$index] ne "NULL" || [$block findNet eco_skew_${index}_clk] ne "NULL"} {
    incr index
  }
  set buffer [odb::dbInst_create $block $buffer_master eco_skew_$index]
  set net [odb::dbNet_create $block eco_skew_${index}_clk]
  $net setSigType CLOCK
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  $clock_iterm disconnect
  $clock_iterm connect $net
  [$buffer findITerm A] connect $leaf
  [$buffer findITerm Y] connect $net
  puts "$name: clock through [$buffer getName] on [$leaf getName]"
}
puts "Registers with a delayed clock: [dict size $chosen]"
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
