source $::env(SCRIPTS_DIR)/load.tcl

# CLOCK SLEW AT THE TYPICAL CORNER
# The specification limits the clock slew to 60 ps at TT at every pin of the tree, and make
# check_layout judges it there. The kit update raises the wire capacitance, so a long tree net
# that the frozen design kept under the limit can pass it after the ECO (run full-7: 57.9 ps in
# the frozen design, 61.0 ps after the third round at clkbuf_leaf_21_clk/A, 63 um of wire from
# its driver). The rounds repair slew at SS only and leave the tree alone. This step reads the
# last round's routed database at TT, as check_layout does, and gives the driver of each tree
# pin over the limit less ECO_CLOCK_SLEW_MARGIN the same cell in SLVT. Footprint, pins and wires
# stay, so no route follows and the extraction stays exact; the closing step then times the
# changed tree at SS and FF with the rest. A pin that stays over the limit itself fails the step.
set limit 60.0
set margin $::env(ECO_CLOCK_SLEW_MARGIN)
set target [expr {$limit - $margin}]
set stage $::env(ECO_STAGE)

source_env_var_if_exists PLATFORM_TCL
foreach library [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$stage.odb
set db [ord::get_db]
set block [ord::get_db_block]
# The functional SDC, as make check_layout reads it: its port budgets follow the built tree.
set clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/$stage.spef

set banned {}
set list [open $::env(ECO_DONT_USE)]
foreach word [regsub -all {#[^\n]*} [read $list] {}] {
  lappend banned $word
}
close $list
if {![llength $banned]} {
  error "eco clock slew: $::env(ECO_DONT_USE) names no cell"
}

# The tree's input pins, walked from the clock port through buffers, inverters and clock gates,
# as make check_layout walks it.
proc tree_pins {} {
  set pins {}
  set clock_net [[$::block findBTerm clk] getNet]
  if {$clock_net eq "NULL"} {
    error "eco clock slew: the port clk has no net"
  }
  set queue [get_nets [$clock_net getName]]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} {
        continue
      }
      lappend pins $pin
      set cell [get_cells -of_objects $pin]
      set master [$::db findMaster [get_property $cell ref_name]]
      set library_cell [get_property $cell liberty_cell]
      set gate [expr {[string match ICG* [$master getName]] && [get_property $pin lib_pin_name] eq "CLK"}]
      set buffer [expr {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]}]
      if {![$master isBlock] && ($gate || $buffer)} {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          foreach next [get_nets -quiet -of_objects $output] {
            if {$next ne "NULL"} {
              lappend queue $next
            }
          }
        }
      }
    }
  }
  if {![llength $pins]} {
    error "eco clock slew: no clock tree pins"
  }
  return $pins
}

proc slew_of {pin} {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    error "eco clock slew: no slew at [get_full_name $pin]"
  }
  return $slew
}

proc worst {pins} {
  set worst_slew 0.0
  set worst_pin ""
  foreach pin $pins {
    set slew [slew_of $pin]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
  return [list $worst_slew $worst_pin]
}

set pins [tree_pins]
lassign [worst $pins] worst_slew worst_pin
puts [format "Before the step: %d tree input pins, worst slew %.1f ps at %s (limit %.0f, target %.1f)" \
  [llength $pins] $worst_slew $worst_pin $limit $target]

set swapped {}
foreach pin $pins {
  set slew [slew_of $pin]
  if {$slew <= $target} {
    continue
  }
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    if {[dict exists $swapped $name]} {
      continue
    }
    set master [get_property $cell ref_name]
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} {
      puts [format "%s: %.1f ps, driver %s (%s) has no faster flavour" [get_full_name $pin] $slew $name $master]
      continue
    }
    set next ${stem}SL
    set allowed [expr {[$db findMaster $next] ne "NULL"}]
    foreach pattern $banned {
      if {[string match $pattern $next]} {
        set allowed 0
      }
    }
    if {!$allowed} {
      puts [format "%s: %.1f ps, driver %s (%s) has no allowed SLVT twin" [get_full_name $pin] $slew $name $master]
      continue
    }
    replace_cell $name $next
    dict set swapped $name $master
    puts [format "%s: %.1f ps; driver %s from %s to %s, now %.1f ps" [get_full_name $pin] $slew $name $master $next [slew_of $pin]]
  }
}

set pins [tree_pins]
lassign [worst $pins] worst_slew worst_pin
set over 0
foreach pin $pins {
  incr over [expr {[slew_of $pin] > $limit}]
}
puts [format "After the step: %d drivers swapped, worst slew %.1f ps at %s, %d input pins over the limit of %.0f" \
  [dict size $swapped] $worst_slew $worst_pin $over $limit]
if {$over} {
  error "eco clock slew: $over tree pins stay over $limit ps at TT"
}

# The constraints and extraction of the stage stand for the output (copied by eco/eco.mk).
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
