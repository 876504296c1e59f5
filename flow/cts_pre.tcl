# ============================================================================
# cts_pre.tcl : clock wire RC and SRAM clock pins before the tree is built
# ============================================================================

# The clock tree is routed on M5 and M6, whose resistance is well under the
# platform's default clock estimate, so the builder sizes against M5
set_wire_rc -clock -layer M5

# The tree builder puts macro clock pins on a tree of their own, whose
# arrival then differs from the registers' by up to 150 ps. Each SRAM clock
# pin is taken off its net here and joined after the tree to the leaf net of
# the register nearest to it on the same clock net (cts.tcl).
set ::rdoq_macro_clocks {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ne "clk"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 901 "Macro [$inst getName] has no clock net"
    }
    lassign [$iterm getAvgXY] ok px py
    set best ""
    set best_d 0
    foreach sink [$net getITerms] {
      set sink_inst [$sink getInst]
      set master [$sink_inst getMaster]
      if {[$master isBlock] || [regexp {^ICG} [$master getName]]} {
        continue
      }
      if {[[$sink getMTerm] getName] ne "CLK"} {
        continue
      }
      lassign [$sink getAvgXY] ok sx sy
      set d [expr {abs($sx - $px) + abs($sy - $py)}]
      if {$best eq "" || $d < $best_d} {
        set best $sink
        set best_d $d
      }
    }
    if {$best eq ""} {
      utl::error FLW 902 "Macro [$inst getName]: no register on clock net [$net getName]"
    }
    set ref "[[$best getInst] getName]/CLK"
    utl::report [format "Macro clock %s/clk: off net %s, to join the leaf of %s (%.1f um away)" \
      [$inst getName] [$net getName] $ref [expr {$best_d / 1000.0}]]
    lappend ::rdoq_macro_clocks [list [$inst getName] $ref]
    $iterm disconnect
  }
}
if {[llength $::rdoq_macro_clocks] == 0} {
  utl::error FLW 903 "No macro clock pin was found"
}
