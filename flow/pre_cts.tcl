# the platform estimates clock wires at 51 ohm/um, and the tree is routed on M5 at 19
set_wire_rc -clock -layer M5

# the tree builder puts SRAMs on a macro branch of their own and delays it to
# match the registers, so their clock pins leave the net for the tree and
# join the register tree's nearest leaf after it
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set iterm [$inst findITerm clk]
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "pre_cts: [llength $::sram_clock_pins] SRAM clock pins held out of the tree"
