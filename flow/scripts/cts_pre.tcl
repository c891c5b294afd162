# ---------------------------------------------------------------------------
# cts_pre.tcl    Clock wire model and SRAM clock pins before the tree
# ---------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M5 at about 19
set_wire_rc -clock -layer M5

# The tree builder puts the SRAMs on a macro tree of their own. Their clock
# pins are taken off before it runs and hung on early taps of the register
# tree afterwards.
set block [ord::get_db_block]
set ::rpe_sram_clocks {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 960 "[$inst getName] has no clock net"
  }
  lappend ::rpe_sram_clocks [list [$inst getName] [$net getName]]
  $pin disconnect
}
if {[llength $::rpe_sram_clocks] != 22} {
  utl::error FLW 961 "[llength $::rpe_sram_clocks] SRAM clock pins found, 22 expected"
}
utl::info FLW 962 "[llength $::rpe_sram_clocks] SRAM clock pins taken off the tree"
