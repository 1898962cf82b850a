set odb_file [expr {[info exists ::env(FAULT_ODB)] ? $::env(FAULT_ODB) : "build/flow/results/asap7/cpr/recovered/6_final.odb"}]
read_db $odb_file
set block [ord::get_db_block]
set delay_cell [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]

# CAPTURE REGISTER OF eq_data[0]
set register ""
set nets [list [[$block findBTerm "eq_data\[0\]"] getNet]]
while {$register eq "" && [llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      set register $inst
      break
    }
    if {[regexp {^(BUF|HB)} [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}
if {$register eq ""} {
  error "no register captures eq_data\[0\]"
}

# LATE CLOCK
# Four delay cells go between the register's clock pin and its leaf net.
set clock_pin [$register findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
lassign [$register getLocation] x y
for {set stage 0} {$stage < 4} {incr stage} {
  set delay [odb::dbInst_create $block $delay_cell layout_fault_delay_$stage]
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  [$delay findITerm A] connect $net
  set net [odb::dbNet_create $block layout_fault_clock_$stage]
  [$delay findITerm Y] connect $net
}
$clock_pin connect $net
global_connect

write_db $odb_file
puts "four delay cells ahead of [$register getName]/CLK in $odb_file"
