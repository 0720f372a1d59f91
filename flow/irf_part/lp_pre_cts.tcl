source $::env(IRF_FLOW)/irf_part/pre_cts.tcl

# The tree builder balanced the macros' clock gates as a tree of their own and put delay
# stages ahead of the register tree for them (about 26 ps on the flops' mean), so their
# clock pins are held out of the tree, as the macro pins are, and hung on it afterwards.
set held 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      [$inst findITerm CLK] disconnect
      incr held
      break
    }
  }
}
utl::info FLW 971 "$held macro clock gates held out of the tree"
