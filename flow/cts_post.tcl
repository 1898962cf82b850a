# MEMORY CLOCK BUFFERS
# Each register file gets a clock buffer of its own beside its clock pins, fed from the tree net
# that clocks the nearest clock gate. Clock gates sit a buffer level or more above the registers,
# so the register file sees the edge earlier than the registers that write it. Its inputs then
# meet their 50 ps hold without a buffer chain, and its 218 ps read gains the same time. Its
# inputs come straight from registers and have most of the cycle to spare.
# Each buffer drives two 25 fF clock pins. BUFx6f reached 68.1 ps of slew at the typical corner
# on that net in run full-2, over the specification's 60 ps for every pin of the tree; BUFx12f
# brought the same net to 42.8 ps in run eco-1.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

set gate_taps {}
foreach inst [$block getInsts] {
  if {![string match "ICG*" [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match "clkbuf_*" [[$iterm getInst] getName]]} {
      lassign [$inst getLocation] x y
      lappend gate_taps [list $x $y $net]
      break
    }
  }
}
if {![llength $gate_taps]} {
  error "cts: no clock gate is driven by the clock tree"
}

set memory_index 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  set pins [list [$inst findITerm rclk] [$inst findITerm wclk]]
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y

  set tap ""
  set nearest 1e12
  foreach gate $gate_taps {
    lassign $gate x y net
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $nearest} {
      set tap $net
      set nearest $distance
    }
  }

  set buffer [odb::dbInst_create $block $buffer_master clkbuf_memory_$memory_index]
  set output [odb::dbNet_create $block clknet_memory_$memory_index]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $tap
  [$buffer findITerm Y] connect $output
  foreach pin $pins {
    $pin connect $output
  }
  $buffer setLocation [expr {int($pin_x) - 2 * [$buffer_master getWidth]}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts "[$inst getName] clocked by [$buffer getName] from [$tap getName]"
  incr memory_index
}
# GATED BRANCHES
# The tree builder gives each clock gate's net an H-tree of its own and puts buffers only on
# branches longer than CTS_BUF_DISTANCE, so a gate whose registers spread over less than that gets
# one root buffer that drives every leaf buffer. In run full-3 the root below each window sum's
# 'sums' gate drove 16 leaf buffers over up to 64 um of net, and the far leaf inputs reached
# 73.3 ps of slew at the typical corner, over the specification's 60 ps for every pin of the tree.
# A tree net that drives more than split_fanout buffers and nothing else is split here: its leaf
# buffers are halved along the longer side of their spread until each group holds at most
# split_group, and each group gets a buffer of its own at its centre. This adds one level below
# those roots only; timing repair below sees it. The tree builder's dummy loads (clkload*) on such
# a net go into the groups with the leaf buffers: in run full-6 one load kept the root of a status
# clock branch from being split, and two of its 11 leaf buffers, 33 and 39 um away, read 66.9 ps
# of slew at the typical corner.
set split_fanout 8
set split_group 4
proc split_groups {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_groups [lrange $sorted $half end] $limit]]
}

set split_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set sinks {}
  set others 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {([string match clkbuf_* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]])
              || [string match clkload* [$inst getName]]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm [expr {int($x)}] [expr {int($y)}]]
    } else {
      incr others
    }
  }
  if {$driver ne "" && [string match clkbuf_* [[$driver getInst] getName]] && !$others && ![llength [$net getBTerms]] \
      && [llength $sinks] > $split_fanout} {
    lappend split_nets [list $net $sinks]
  }
}

set split_index 0
foreach entry $split_nets {
  lassign $entry net sinks
  set groups [split_groups $sinks $split_group]
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_split_$split_index]
    set output [odb::dbNet_create $block clknet_split_$split_index]
    $output setSigType CLOCK
    foreach item $group {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] [expr {$y - [$buffer_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    incr split_index
  }
  puts "Gated branch [$net getName]: [llength $sinks] leaf buffers in [llength $groups] groups"
}
puts "Gated branches split: [llength $split_nets] nets, $split_index buffers added"
global_connect

# TIMING AFTER THE TREE
# The port budgets follow the built tree, so the SDC is read again before repair.
set ::clock_tree_built 1
read_sdc $::env(CPR_FLOW_SDC)
detailed_placement
estimate_parasitics -placement
report_clock_skew -setup
report_clock_latency
# Slew at the inputs of the split branches by the placement estimate at the slow corner.
set split_slew 0.0
for {set index 0} {$index < $split_index} {incr index} {
  foreach pin [concat [get_pins clkbuf_split_$index/A] [get_pins -of_objects [get_nets clknet_split_$index]]] {
    if {[get_property $pin direction] eq "input"} {
      set split_slew [expr {max($split_slew, [get_property $pin slew_max])}]
    }
  }
}
puts [format "Split branches: worst input slew %.1f ps at the slow corner (placement estimate)" $split_slew]

repair_timing_helper
detailed_placement
check_placement -verbose

source [file join [file dirname [info script]] timing_report.tcl]
