# Scan swap of the top: the common swap, with the TAP's flops left plain
#
# The TAP runs on tck, is reset by trst_n and is not scanned, and its
# asynchronous-reset flops have no scan twin, so every flop under u_tap stays
# plain. The common swap stops on any other plain flop.

set ::env(SCAN_SWAP_KEEP) {u_tap/*}
source $::env(COMMON_FLOW_DIR)/scan_swap.tcl
