# GRID TRIAL
# Lays the grid of flow/pdn.tcl on a copy of a routed database, in place of the grid that it
# holds, so that make ir_budget can judge a grid change before the flow is run again. The signal
# wires stay as they are and may cross the new straps: the result is for the drop analysis only.
# pdngen writes no M9 wires over the M9 pins that the database already holds (run full-5's
# database: 7 pin shapes on each net stay); the drop is fed over those pin shapes either way.
set input $::env(GRID_TRIAL_INPUT)
set output $::env(GRID_TRIAL_OUTPUT)

if {![file readable $input]} {
  puts "GRID TRIAL FAIL: no readable database $input"
  exit 1
}
read_db $input
set block [ord::get_db_block]
set removed 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    puts "GRID TRIAL FAIL: no net $net_name in $input"
    exit 1
  }
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
    incr removed
  }
}
if {!$removed} {
  puts "GRID TRIAL FAIL: $input holds no supply wires"
  exit 1
}
if {[catch {
  source $::env(PDN_TCL)
  pdngen
} message]} {
  puts "GRID TRIAL FAIL: the grid could not be laid: [lindex [split $message \n] 0]"
  exit 1
}

# Strap counts on the upper layers, for the log.
foreach net_name {VDD VSS} {
  set counts {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        dict incr counts [[$box getTechLayer] getName]
      }
    }
  }
  puts "Grid trial: $net_name [join [lmap layer {M6 M7 M8 M9} {expr {[dict exists $counts $layer] ? "[dict get $counts $layer] $layer" : "0 $layer"}}] {, }] shapes"
}
write_db $output
puts "Grid trial: wrote $output"
