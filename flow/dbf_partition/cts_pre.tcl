# Macro clock pins off the clock net before the tree is built
#
# The tree builder would put the six macros on a macro tree of their own,
# clocked well apart from the registers beside them. cts_post.tcl taps them
# from the register tree instead.

set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne "core_clk"} {
      error "cts_pre.tcl: [$inst getName]/[[$iterm getMTerm] getName] is not on core_clk"
    }
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
puts "Macro clock pins off the tree: [llength $::macro_clock_pins]"

# Chains ordered again on the legal placement (SCAN_REORDER)
if {[info exists ::env(SCAN_REORDER)] && $::env(SCAN_REORDER)} {
  source $::env(COMMON_FLOW_DIR)/scan_reorder.tcl
}
