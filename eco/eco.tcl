source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(ECO_STAGE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]
set_thread_count $::env(ECO_THREADS)

# PARASITICS
# The SPEF comes from extract.tcl on this very database, at the raised capacitance.
read_spef -corner slow $::env(RESULTS_DIR)/$stage.spef
read_spef -corner fast $::env(RESULTS_DIR)/$stage.spef

# BANNED CELLS
set banned {}
set list [open $::env(ECO_DONT_USE)]
foreach word [regsub -all {#[^\n]*} [read $list] {}] {
  lappend banned $word
}
close $list
if {![llength $banned]} {
  error "eco: $::env(ECO_DONT_USE) names no cell"
}
proc is_banned {master_name} {
  foreach pattern $::banned {
    if {[string match $pattern $master_name]} {
      return 1
    }
  }
  return 0
}
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use $banned

# REPLACEMENTS
# A swap takes the next drive of the same function and flavour. The three cells that have none
# are split in two: an AND-OR or OR-AND cell, and an inverting gate that keeps the instance's name
# and output net. Each rule is proved on the Liberty functions before it is used.
set swaps {
  NAND4xp25 NAND4xp75
  NOR4xp25 NOR4xp75
  AOI22xp33 AOI22xp5
  OAI22xp33 OAI22xp5
  AOI31xp33 AOI31xp67
  OAI31xp33 OAI31xp67
  O2A1O1Ixp33 O2A1O1Ixp5
  XOR2xp5 XOR2x2
  XNOR2xp5 XNOR2x2
}
# Each split names its front cell with a pin map, then its output gate, whose input @ is the
# front cell's output. A2O1A1Ixp33 became AO21x1 into NAND2xp5 in run eco-1, where seven such
# pairs on the worst path (a carry chain of the least-squares mapper) took 83 ps from its frozen
# slack; as AND2x2 into OAI21xp5 its B and C inputs pass one inverting stage, as in the cell it
# replaces, and A1 and A2 a strong AND.
set splits {
  A2O1A1Ixp33 {AND2x2 {A A1 B A2} OAI21xp5 {A1 @ A2 B B C}}
  AOI333xp33 {AO333x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1 C2 C2 C3 C3} INVx1 {A @}}
  OAI333xp33 {OA333x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1 C2 C2 C3 C3} INVx1 {A @}}
}

proc lib_cell {name} {
  set cell [sta::find_liberty_cell $name]
  if {$cell eq "NULL" || $cell eq ""} {
    error "eco: no Liberty cell $name"
  }
  return $cell
}

proc cell_ports {cell direction} {
  set ports {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {![$port is_pwr_gnd] && [get_property $port direction] eq $direction} {
      dict set ports [$port name] $port
    }
  }
  $iterator finish
  return $ports
}

# Liberty's '*', '+', '^' and '!' as a Tcl expression over the array v.
proc function_expr {port} {
  set text [string map {* && + || ^ ^ ! !} [$port function]]
  return [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $text {$v(&)}]
}

proc assignments {names} {
  set rows {}
  set count [llength $names]
  for {set code 0} {$code < (1 << $count)} {incr code} {
    set row {}
    for {set bit 0} {$bit < $count} {incr bit} {
      lappend row [lindex $names $bit] [expr {($code >> $bit) & 1}]
    }
    lappend rows $row
  }
  return $rows
}

proc evaluate {port row} {
  array set v $row
  return [expr [function_expr $port] ? 1 : 0]
}

proc prove_swap {old new} {
  set old_inputs [cell_ports [lib_cell $old] input]
  set new_inputs [cell_ports [lib_cell $new] input]
  set old_outputs [cell_ports [lib_cell $old] output]
  set new_outputs [cell_ports [lib_cell $new] output]
  if {[lsort [dict keys $old_inputs]] ne [lsort [dict keys $new_inputs]] ||
      [lsort [dict keys $old_outputs]] ne [lsort [dict keys $new_outputs]]} {
    error "eco: $old and $new have different pins"
  }
  foreach row [assignments [dict keys $old_inputs]] {
    dict for {name port} $old_outputs {
      if {[evaluate $port $row] != [evaluate [dict get $new_outputs $name] $row]} {
        error "eco: $new differs from $old at $row"
      }
    }
  }
}

proc prove_split {old front front_pins back back_pins} {
  set old_inputs [cell_ports [lib_cell $old] input]
  set old_output [lindex [dict values [cell_ports [lib_cell $old] output]] 0]
  set front_output [lindex [dict values [cell_ports [lib_cell $front] output]] 0]
  set back_output [lindex [dict values [cell_ports [lib_cell $back] output]] 0]
  if {[lsort [dict keys [cell_ports [lib_cell $front] input]]] ne [lsort [dict keys $front_pins]] ||
      [lsort [dict keys [cell_ports [lib_cell $back] input]]] ne [lsort [dict keys $back_pins]]} {
    error "eco: the pin maps of $old do not match $front and $back"
  }
  foreach row [assignments [dict keys $old_inputs]] {
    set front_row {}
    dict for {pin source} $front_pins {
      lappend front_row $pin [dict get $row $source]
    }
    set middle [evaluate $front_output $front_row]
    set back_row {}
    dict for {pin source} $back_pins {
      lappend back_row $pin [expr {$source eq "@" ? $middle : [dict get $row $source]}]
    }
    if {[evaluate $old_output $row] != [evaluate $back_output $back_row]} {
      error "eco: $front and $back differ from $old at $row"
    }
  }
}

foreach flavour {R L SL} {
  dict for {old new} $swaps {
    prove_swap ${old}_ASAP7_75t_$flavour ${new}_ASAP7_75t_$flavour
  }
  dict for {old parts} $splits {
    lassign $parts front front_pins back back_pins
    prove_split ${old}_ASAP7_75t_$flavour ${front}_ASAP7_75t_$flavour $front_pins ${back}_ASAP7_75t_$flavour $back_pins
  }
}
puts "Replacement rules proved on the Liberty functions: [dict size $swaps] swaps, [dict size $splits] splits"

# Every banned master needs a rule, and no rule may lead to a banned master.
foreach master [$db getLibs] {
  foreach cell [$master getMasters] {
    set name [$cell getName]
    if {![is_banned $name]} {
      continue
    }
    if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $name -> stem flavour] ||
        (![dict exists $swaps $stem] && ![dict exists $splits $stem])} {
      error "eco: no replacement rule for the banned $name"
    }
  }
}
foreach flavour {R L SL} {
  foreach name [concat [dict values $swaps] [lmap parts [dict values $splits] {lindex $parts 0}] \
      [lmap parts [dict values $splits] {lindex $parts 2}]] {
    if {[is_banned ${name}_ASAP7_75t_$flavour]} {
      error "eco: the replacement ${name}_ASAP7_75t_$flavour is banned itself"
    }
  }
}

# BEFORE THE EDITS
# Master, place and orientation of every instance, to find what moved or changed afterwards.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

remove_fillers
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -start_incremental

# SWAPS AND SPLITS
set swapped 0
set split 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![is_banned $name]} {
    continue
  }
  regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $name -> stem flavour
  if {[dict exists $swaps $stem]} {
    replace_cell [$inst getName] [dict get $swaps $stem]_ASAP7_75t_$flavour
    incr swapped
    continue
  }
  lassign [dict get $splits $stem] front front_pins back back_pins
  set inst_name [$inst getName]
  set location [$inst getLocation]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  # The new cell and its output net must not share a name, or the written netlist declares one
  # name twice.
  set middle [odb::dbNet_create $block ${inst_name}_eco_net]
  set front_inst [odb::dbInst_create $block [$db findMaster ${front}_ASAP7_75t_$flavour] ${inst_name}_eco]
  set back_inst [odb::dbInst_create $block [$db findMaster ${back}_ASAP7_75t_$flavour] $inst_name]
  dict for {pin source} $front_pins {
    [$front_inst findITerm $pin] connect [dict get $nets $source]
  }
  [$front_inst findITerm Y] connect $middle
  dict for {pin source} $back_pins {
    [$back_inst findITerm $pin] connect [expr {$source eq "@" ? $middle : [dict get $nets $source]}]
  }
  [$back_inst findITerm Y] connect [dict get $nets Y]
  $back_inst setLocation {*}$location
  $front_inst setLocation [expr {[lindex $location 0] + [[$back_inst getMaster] getWidth]}] [lindex $location 1]
  $back_inst setPlacementStatus PLACED
  $front_inst setPlacementStatus PLACED
  incr split
}
puts "Banned cells swapped: $swapped, split in two: $split"

# MEMORY CLOCK BUFFERS
# Each memory's clock buffer drives its two 25 fF clock pins. In run full-2 a BUFx6f in SLVT left
# 68 ps on its output at TT, over the specification's 60 ps for every pin of the tree, and the
# raised capacitance adds to that. The buffers take BUFx12f in their flavour before the repair,
# so that hold repair sees the earlier memory clocks.
set clock_buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_memory_* [$inst getName]] &&
      [regexp {^BUFx6f_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
    replace_cell [$inst getName] BUFx12f_ASAP7_75t_$flavour
    incr clock_buffers
  }
}
puts "Memory clock buffers sized up: $clock_buffers"

# REPAIR
# Slew, capacitance, setup and hold at the raised capacitance, with the cell set of the new kit.
# Nets that the edits touched keep the parasitics of the database as read until the next
# extraction, so the stage extracts again after routing and repeats this round.
repair_design -verbose
repair_timing -setup -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# PLACEMENT
# Unchanged cells are locked, so only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "Cells locked for placement: [llength $locked]"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# ROUTING
# Every signal net loses its wires and is routed again on the new guides. Routing only the
# 31,986 nets of new, resized or moved cells stopped after 105 minutes with DRT-1231 on a scan
# enable pin of an untouched flip-flop beside moved cells (run eco-1), and about half the nets
# were to be routed again in any case. Supply nets stay.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr changed
  }
}
set destroyed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "Cells new, resized or moved: $changed, wires destroyed: $destroyed"
global_route -end_incremental

if {$destroyed} {
  set arguments {}
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments OR_K -or_k 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  detailed_route -output_drc $::env(REPORTS_DIR)/${stage}_drc.rpt -verbose 1 \
    -drc_report_iter_step 1 {*}$arguments
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {![design_is_routed]} {
  error "eco: nets are left unrouted"
}

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
orfs_write_sdc $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc
