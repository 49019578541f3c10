# The loop cluster's regions have steered placement and every cell in them is
# legal. They go before the tree: the legalizer would keep each clock buffer
# out of a region that its group does not name, and the tree's detailed
# placement fails (DPL-0036) on the buffers that the builder drops inside.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
puts "regions left: [llength [$block getRegions]]"

# SRAM clock pins leave the clock net before the tree. The tree builder
# balanced the macros with the registers through chains of delay buffers, and
# clocked u_cw 0.13 ns after the mean register, which its read missed.
# clock.tcl hangs each macro on the register tree after it is built.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || ![string match *CLK [[$iterm getMTerm] getName]]} continue
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "SRAM clock pins off the tree: [llength $::sram_clock_pins]"

# the tree is built for the clock's own layers, as global routing takes them
set_wire_rc -clock -layers {Metal4 Metal5}
