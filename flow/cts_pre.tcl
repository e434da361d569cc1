# ---------------------------------------------------------------------------
# cts_pre.tcl : clock wire model and SRAM clock pins off the tree
# ---------------------------------------------------------------------------

# Hooks are sourced inside a procedure
global sram_clock_pins

# The tree is routed from M5 up, where the platform's single clock wire
# estimate is over twice the real resistance
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# SRAM clock pins
# ---------------------------------------------------------------------------
# The tree builder would give the SRAMs a tree of their own, clocked well
# ahead of the flops. Their clock pins leave the clock net here and join
# the register tree once it is built.
set clock_net [[$block findBTerm clk] getNet]
set sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
if {[llength $sram_clock_pins] == 0} {
  utl::error FLW 990 "No SRAM clock pins on [$clock_net getName]."
}
utl::info FLW 991 "[llength $sram_clock_pins] SRAM clock pins taken off the tree."
