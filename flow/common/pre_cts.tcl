# Clock wire estimate

# Estimate clock wires on M5, where the tree is routed, in place of the platform's 51 ohm/um.
# With the stock figure the builder sees a slower wire than the routed tree has and adds levels.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the net for the tree builder
# The builder gives macros a tree of their own and balances the registers to its latest pin, which put 13 delay
# buffers ahead of the slice's free-running registers. post_cts.tcl hangs each SRAM on a leaf of the register tree.
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::sram_clocks [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
puts "pre_cts: [llength $::sram_clocks] SRAM clock pins taken off the tree"
