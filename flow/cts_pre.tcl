# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5 and above, with about
# 19 ohm/um, so its buffers are sized for that.
set_wire_rc -clock -layer M5

# MEMORY CLOCK PINS
# The tree builder would balance the register files with the registers. They are taken off the
# clock net here and get buffers of their own once the tree is built.
set block [ord::get_db_block]
set memory_pins 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  foreach pin_name {rclk wclk} {
    set iterm [$inst findITerm $pin_name]
    if {[$iterm getNet] eq "NULL"} {
      error "cts: [$inst getName]/$pin_name has no clock net"
    }
    $iterm disconnect
    incr memory_pins
  }
}
puts "Memory clock pins taken off the clock net: $memory_pins"
