# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5, which has 19.
set_wire_rc -clock -layer M5

# SRAM CLOCKS
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the
# registers around them. They come off the tree here, each with the registers that share its clock
# net, and are hung on the register tree after it.
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set pin [$inst findITerm clk]
  set siblings {}
  foreach load [[$pin getNet] getITerms] {
    set master [[$load getInst] getMaster]
    if { [$master isSequential] && ![string match ICG* [$master getName]] } {
      lappend siblings [$load getInst]
    }
  }
  if { [llength $siblings] == 0 } {
    utl::error FLW 601 "No register shares the clock of [$inst getName]."
  }
  lappend ::sram_clocks [list $inst $siblings]
  $pin disconnect
}
utl::info FLW 602 "Took [llength $::sram_clocks] SRAM clock pins off the clock tree."
