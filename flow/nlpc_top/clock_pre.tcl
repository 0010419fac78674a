# ============================================================================
# clock_pre.tcl        Before the tree: wire model and SRAM clock pin
# ============================================================================

# ----------------------------------------------------------------------------
# Clock wire model
# ----------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um; the tree is routed on M5
# and above, at about 19.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# SRAM clock pin
# ----------------------------------------------------------------------------

# The tree builder would give the SRAM a macro tree of its own and clock it
# well before the registers around it. Its clock pin is taken off the net
# here and joined to a leaf of the register tree in clock.tcl.

set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "clock_pre: [$inst getName]/clk has no net"
  }
  lappend ::sram_clock_pins [list $pin [$net getName]]
  $pin disconnect
  puts "clock_pre: [$inst getName]/clk taken off [$net getName]"
}
if {![llength $::sram_clock_pins]} {
  error "clock_pre: no fakeram_256x128 found"
}
