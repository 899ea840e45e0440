# ==============================================================================
# cts_pre.tcl : take the SRAM clock pins off the register tree
# ==============================================================================

# The tree builder would put the SRAMs on a macro branch of their own and
# balance it against the registers. Their clock pins are hung on an early tap
# after the tree instead.
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "cts_pre: [$inst getName] has no connected clk pin"
  }
  lappend ::macro_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "cts_pre: [llength $::macro_clock_pins] SRAM clock pins taken off the tree"
