# clock wires are estimated as M5, not as the platform's 51 ohm/um.
set_wire_rc -clock -layer M5

# the tree builder would give the macros a tree of their own, clocked early against the
# flops, so their clock pins are taken off core_clk here and hung on the register tree after.
set block [ord::get_db_block]
set clock_net [[$block findBTerm core_clk] getNet]
set ::irf_macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {![[[$iterm getInst] getMaster] isBlock]} continue
  lappend ::irf_macro_clock_pins $iterm
}
foreach iterm $::irf_macro_clock_pins {
  $iterm disconnect
}
utl::info FLW 970 "[llength $::irf_macro_clock_pins] macro clock pins held out of the tree"
