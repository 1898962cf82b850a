# Leakage of a database's standard cells at one corner, by threshold-voltage flavour.
#
#   openroad -no_init -exit scripts/leakage.tcl
# with
#   LEAK_ODB      the database
#   LEAK_CORNER   TT, SS or FF (the kit's Liberty: TT 0.7 V 25 C, SS 0.63 V 100 C, FF 0.77 V 0 C)
#   LEAK_LIB_DIR  the folder of the Liberty files (the kit's, or the kit update's copies)
#   LEAK_OUT      the table to write
#
# The timer weighs each state's leakage by the state's probability; no switching activity is
# read, so each input is taken at the timer's default of one half. The sign-off's power table
# reads the workload's activity, so its TT figures differ a little from this script's; the
# record gives both. The memories are left out (their Liberty is a stand-in with a typical view
# only). The script fails on a missing input, a missing Liberty part, or a standard cell that
# the Liberty does not know.
foreach name {LEAK_ODB LEAK_CORNER LEAK_LIB_DIR LEAK_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "leakage: $name is not set"
  }
}
set corner $::env(LEAK_CORNER)
if {$corner ni {TT SS FF}} {
  error "leakage: LEAK_CORNER is $corner, not TT, SS or FF"
}
if {![file exists $::env(LEAK_ODB)]} {
  error "leakage: no database $::env(LEAK_ODB)"
}

# The five parts of each flavour that the flow and the sign-off load.
foreach vt {RVT LVT SLVT} {
  foreach {part date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    set file $::env(LEAK_LIB_DIR)/asap7sc7p5t_${part}_${vt}_${corner}_nldm_$date
    if {![file exists $file]} {
      error "leakage: no Liberty part $file"
    }
    read_liberty $file
  }
}
read_db $::env(LEAK_ODB)

set cells {SL 0 L 0 R 0}
set watts {SL 0.0 L 0.0 R 0.0}
set scene [sta::cmd_scene]
set db [ord::get_db]
foreach cell [sta::network_leaf_instances] {
  set name [get_property $cell ref_name]
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "leakage: no master $name"
  }
  if {[$master isBlock]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} {
    error "leakage: $name has no flavour"
  }
  if {[$cell liberty_cell] eq "NULL"} {
    # Physical-only cells (taps, fill) have no Liberty model and no leakage.
    if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
      error "leakage: the Liberty has no model of $name"
    }
    continue
  }
  dict incr cells $vt
  dict set watts $vt [expr {[dict get $watts $vt] + [lindex [sta::instance_power $cell $scene] 2]}]
}

set total 0.0
set out [open $::env(LEAK_OUT).partial w]
puts $out "corner\tflavour\tcells\tleakage_uw"
foreach vt {SL L R} {
  set uw [expr {[dict get $watts $vt] * 1e6}]
  set total [expr {$total + $uw}]
  puts $out [format "%s\t%s\t%d\t%.4f" $corner [dict get {SL SLVT L LVT R RVT} $vt] [dict get $cells $vt] $uw]
}
puts $out [format "%s\tall\t%d\t%.4f" $corner [expr {[dict get $cells SL] + [dict get $cells L] + [dict get $cells R]}] $total]
close $out
file rename -force $::env(LEAK_OUT).partial $::env(LEAK_OUT)
puts [format "LEAKAGE %s: %.3f uW of standard cells" $corner $total]
