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
global_connect

# TIMING AFTER THE TREE
# The port budgets follow the built tree, so the SDC is read again before repair.
set ::clock_tree_built 1
read_sdc $::env(CPR_FLOW_SDC)
detailed_placement
estimate_parasitics -placement
report_clock_skew -setup
report_clock_latency

repair_timing_helper
detailed_placement
check_placement -verbose

source [file join [file dirname [info script]] timing_report.tcl]
