# Clock pins taken off core_clk before the tree is built

# The stage runner sources hooks inside a procedure, so run again at global level.
if {[info level] > 0} {
    uplevel #0 [list source [info script]]
    return
}

set block [ord::get_db_block]
set core_clock [$block findNet core_clk]
if {$core_clock eq "NULL"} { error "cts_pre.tcl: no core_clk net" }

# memories
# The tree builder would put them on the macro tree beside the partitions,
# clocked far from the registers that feed them, so cts_post.tcl taps them from
# the register tree instead.
set macro_clock_pins {}
foreach iterm [$core_clock getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master ni {fakeram7_256x256 fakeregfile_64x64}} continue
    lappend macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
}
if {[llength $macro_clock_pins] != 6} {
    error "cts_pre.tcl: expected 6 memory clock pins on core_clk, found [llength $macro_clock_pins]"
}

# test clock mux
# Its test input is tapped afterwards too, where the AHB half arrives level
# with the core registers in test mode.
set mux_test_pins {}
foreach iterm [$core_clock getITerms] {
    if {[string match u_ahb_clock_mux/* [[$iterm getInst] getName]]} {
        lappend mux_test_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
}
if {[llength $mux_test_pins] != 1} {
    error "cts_pre.tcl: expected one test clock mux input on core_clk, found [llength $mux_test_pins]"
}

foreach entry [concat $macro_clock_pins $mux_test_pins] {
    lassign $entry inst_name pin_name
    [[$block findInst $inst_name] findITerm $pin_name] disconnect
}
puts "cts_pre.tcl: [llength $macro_clock_pins] memory clock pins and the test clock mux input off core_clk"

# Chains ordered again on the legal placement (SCAN_REORDER)
if {[info exists ::env(SCAN_REORDER)] && $::env(SCAN_REORDER)} {
    source $::env(COMMON_FLOW_DIR)/scan_reorder.tcl
}
