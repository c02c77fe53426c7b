# Scan swap of the top: the common swap, with the TAP's flops left plain
#
# The TAP runs on tck, is reset by trst_n and is not scanned, and its
# asynchronous-reset and falling-edge flops have no scan twin. The common swap
# stops on any plain flop left, so we take that stop and allow it for u_tap only.

if {[catch {source $::env(COMMON_FLOW_DIR)/scan_swap.tcl} message]} {
    if {![string match "scan_swap.tcl: * plain flops left" $message]} {
        error $message
    }
}

set block [ord::get_db_block]
set outside {}
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]] && ![string match u_tap/* [$inst getName]]} {
        lappend outside [$inst getName]
    }
}
if {[llength $outside]} {
    error "scan_swap.tcl: plain flops outside the TAP: [lrange $outside 0 9]"
}
