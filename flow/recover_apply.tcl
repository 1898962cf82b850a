source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_recover_input.odb 6_recover_input.sdc
set block [ord::get_db_block]

# SWAPS
# The recovery stage's list (flow/recover.tcl) applied to the routed database as it was read.
set list [open $::env(RESULTS_DIR)/6_recover_swaps.txt]
set count 0
while {[gets $list line] >= 0} {
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "recover: cannot swap $name to $master_name"
  }
  if {![$inst swapMaster $master]} {
    error "recover: $name does not take $master_name"
  }
  incr count
}
close $list
puts "Cells swapped: $count"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
