# ==============================================================================
# cts_pre.tcl : take the SRAM clocks off the register tree
# ==============================================================================

# The tree builder would balance each SRAM gate against the registers, and the
# SRAM clocks must lead them. Each macro's clock pin and its gate's clock pin
# are taken off the tree, and the gate is hung on an early tap afterwards.
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "cts_pre: [$inst getName] has no connected clk pin"
  }

  set gated_net [$iterm getNet]
  set driver [$gated_net getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    error "cts_pre: [$inst getName] clk is not driven by a clock gate"
  }
  set gate [$driver getInst]
  if {[llength [$gated_net getITerms]] != 2} {
    error "cts_pre: [$gate getName] drives more than [$inst getName]"
  }
  set gate_clock [$gate findITerm CLK]
  if {[$gate_clock getNet] eq "NULL"} {
    error "cts_pre: [$gate getName] has no clock"
  }

  lappend ::macro_clock_pins [list [$inst getName] [$gate getName] [[$gate_clock getNet] getName]]
  $iterm disconnect
  $gate_clock disconnect
}
puts "cts_pre: [llength $::macro_clock_pins] SRAM clock pins and their gates taken off the tree"
