# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps run only outside the reserved stripes, which the floorplan leaves as M7 obstructions.
# Every free gap gets pairs, the partial gaps at the core's west and east edges too: with one pair
# at the stripes' pitch, the east gap held only a VSS strap, so the VDD of the east memories and of
# the output stage came over up to 16 um of M6 from x = 87 um (19.1 mV, run full-5's database at
# the memories' Liberty power). A gap that is wide enough takes two pairs, each centred in its half,
# which halves the M6 run between straps. Signal nets use M7 for a few hundred um only.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stripes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    lappend stripes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
}
set stripes [lsort -real -index 0 $stripes]
if {[llength $stripes] < 2} {
  error "pdn: the M7 reservation is missing"
}

set m7_width 0.544
set m7_spacing 0.544
set pair_width [expr {2 * $m7_width + $m7_spacing}]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_right [expr {[[$block getCoreArea] xMax] / double($dbu)}]
set gaps [list [list $core_left [lindex $stripes 0 0]]]
for {set i 1} {$i < [llength $stripes]} {incr i} {
  lappend gaps [list [lindex $stripes [expr {$i - 1}] 1] [lindex $stripes $i 0]]
}
lappend gaps [list [lindex $stripes end 1] $core_right]
foreach gap $gaps {
  lassign $gap left right
  set room [expr {$pair_width + 2 * $m7_spacing}]
  if {$right - $left < $room} {
    puts "pdn: the M7 gap from $left to $right um is too narrow for a pair"
    continue
  }
  set pairs [expr {$right - $left >= 2 * $room ? 2 : 1}]
  set step [expr {($right - $left) / $pairs}]
  set offset [expr {$left + $step / 2 - $pair_width / 2 - $core_left}]
  puts "pdn: $pairs M7 pairs in the gap from $left to $right um"
  add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $step \
    -offset $offset -number_of_straps $pairs
}

# M8 and M9 pairs are centred on the core, so that the outer pairs reach both edges. The block is
# fed over its M9 straps, and a bare edge strip feeds its cells only from the side. M8 has twice
# the pairs of M9, which halves the M7 run from an M8 crossing to an M6 strap.
set strap_width 1.6
set pair_span [expr {3 * $strap_width}]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
foreach {layer length strap_pitch} [list M8 $core_height 8.1 M9 $core_width 16.2] {
  set pairs [expr {int(floor(($length - $pair_span) / $strap_pitch)) + 1}]
  set offset [expr {($length - ($pairs - 1) * $strap_pitch - $pair_span) / 2}]
  puts "pdn: $pairs $layer pairs from $offset um"
  add_pdn_stripe -grid core -layer $layer -width $strap_width -spacing $strap_width -pitch $strap_pitch -offset $offset
}

# The stock via arrays between M6 and M7, and between M8 and M9, stand closer than the rule
# deck allows, so their cuts are spread by -cut_pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The register files have their supply rails on M4 across the whole macro. M5 straps cross
# them and reach the core grid on M6.
define_pdn_grid -name macro -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo {1.08 1.08 1.08 1.08}

add_pdn_stripe -grid macro -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0

add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M6}
