# ==============================================================================
# cts_pre.tcl : take the engine clock pins off the register tree
# ==============================================================================

# The tree builder puts hardened blocks and clock gates on one macro branch and
# delays the registers against it. That left the engines' pins 52 ps apart at
# the fast corner and the registers 965 ps deep at the slow one. The engines
# get a balanced branch of their own after the tree instead.
set block [ord::get_db_block]
set ::engine_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dtf_engine"} {
    continue
  }
  set iterm [$inst findITerm clk_core]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 950 "[$inst getName] has no connected clk_core pin."
  }
  lappend ::engine_clock_pins [$inst getName]
  $iterm disconnect
}
utl::info FLW 951 "[llength $::engine_clock_pins] engine clock pins taken off the tree."
