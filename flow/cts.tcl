# ----------------------------------------------------------------------------
# cts.tcl  Clock wire model and SRAM clock pins before the tree
# ----------------------------------------------------------------------------

# The platform models clock wires at 51 ohm/um, while the tree is routed on
# M4 and M5 at about 20. The M5 values keep the buffer spacing realistic.
set_wire_rc -clock -layer M5

# The tree builder gives macros a tree of their own, which clocks the SRAMs
# well apart from their address and data registers. Their clock pins are taken
# off the net here and joined to leaves of the register tree after it is built
# (post_cts.tcl).
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/clk is not connected"
  }
  lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
  $pin disconnect
}
puts "Clock tree: [llength $::sram_clock_pins] SRAM clock pins held off the tree"
