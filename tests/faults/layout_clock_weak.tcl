set odb_file [expr {[info exists ::env(FAULT_ODB)] ? $::env(FAULT_ODB) : "build/flow/results/asap7/cpr/recovered/6_final.odb"}]
read_db $odb_file
set block [ord::get_db_block]

# The clock buffer ahead of a register-file macro becomes the smallest buffer of the library, so
# its net with the 25 fF clock pins of the macro switches slowly.
set weakest [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set chosen ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set net [[$inst findITerm rclk] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set chosen [$iterm getInst]
    }
  }
  if {$chosen ne ""} {
    break
  }
}
if {$chosen eq ""} {
  error "no buffer drives the clock of a macro"
}
set old [[$chosen getMaster] getName]
$chosen swapMaster $weakest

write_db $odb_file
puts "[$chosen getName] ($old, ahead of [$inst getName]) is now [$weakest getName] in $odb_file"
