# Per-endpoint slack of one routed database under two extractions of its wires, at the slow
# corner (setup) and the fast corner (hold). The study of the recovery stage's margin reads the
# frozen database with the frozen extraction and with the kit update's, and the difference is
# what each endpoint loses at the kit update before the ECO changes anything.
#
# Run through the flow's 'run' target (so that both corners' Liberty files are loaded), with
#   LOSS_ODB, LOSS_SDC   the database and its constraints, as paths
#   LOSS_SPEF_A          the first extraction (the frozen rules)
#   LOSS_SPEF_B          the second extraction (the kit update's rules)
#   LOSS_OUT             the table to write: endpoint, setup A, setup B, hold A, hold B (ps)
# The script fails when a file is missing, when an extraction leaves nets unannotated, or when
# the two readings do not cover the same endpoints.
foreach name {LOSS_ODB LOSS_SDC LOSS_SPEF_A LOSS_SPEF_B LOSS_OUT} {
  if {![info exists ::env($name)]} {
    error "endpoint loss: $name is not set"
  }
}
foreach name {LOSS_ODB LOSS_SDC LOSS_SPEF_A LOSS_SPEF_B} {
  if {![file exists $::env($name)]} {
    error "endpoint loss: $::env($name) ($name) does not exist"
  }
}

# The flow's loader reads from its results folder, so the inputs are linked there.
file mkdir $::env(RESULTS_DIR)
foreach {name suffix} {LOSS_ODB odb LOSS_SDC sdc} {
  file delete $::env(RESULTS_DIR)/loss_input.$suffix
  file link -symbolic $::env(RESULTS_DIR)/loss_input.$suffix [file normalize $::env($name)]
}
source $::env(SCRIPTS_DIR)/load.tcl
load_design loss_input.odb loss_input.sdc
set_propagated_clock [all_clocks]

proc endpoint_slacks {} {
  set slacks {}
  foreach {corner kind} {slow max fast min} {
    set paths [find_timing_paths -path_delay $kind -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach path_end $paths {
      set pin [get_full_name [$path_end pin]]
      dict set slacks $pin $kind [expr {[$path_end slack] * 1e12}]
    }
  }
  return $slacks
}

proc read_both {spef} {
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> missing]} {
    error "endpoint loss: no annotation report for $spef:\n$text"
  }
  # Drivers of nets without wires (single-pin nets) stay unannotated; the two readings must
  # leave the same ones.
  puts "$spef: $missing drivers unannotated"
  puts [join [lrange [split $text \n] 0 12] \n]
  return [list $text [endpoint_slacks]]
}

lassign [read_both $::env(LOSS_SPEF_A)] text_a a
lassign [read_both $::env(LOSS_SPEF_B)] text_b b
if {$text_a ne $text_b} {
  error "endpoint loss: the two extractions leave different drivers unannotated"
}
if {[lsort [dict keys $a]] ne [lsort [dict keys $b]]} {
  error "endpoint loss: the two readings time different endpoints"
}

set out [open $::env(LOSS_OUT).partial w]
puts $out "endpoint\tsetup_a_ps\tsetup_b_ps\thold_a_ps\thold_b_ps"
set count 0
dict for {pin figures} $a {
  set row [list $pin]
  foreach kind {max min} {
    foreach reading [list $a $b] {
      if {[dict exists $reading $pin $kind]} {
        lappend row [format %.3f [dict get $reading $pin $kind]]
      } else {
        lappend row -
      }
    }
  }
  # Columns: setup A, setup B, hold A, hold B.
  puts $out [join [list [lindex $row 0] [lindex $row 1] [lindex $row 2] [lindex $row 3] [lindex $row 4]] \t]
  incr count
}
close $out
file rename -force $::env(LOSS_OUT).partial $::env(LOSS_OUT)
puts "Endpoints written: $count"
