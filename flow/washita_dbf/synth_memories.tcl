# Unpacked register arrays as flops, word by word, before synthesis proper
#
# Hierarchical synthesis runs the coarse script twice, and each memory pass
# merges the shift lines' write ports into wider words: the IFFT feed's 16
# delay words came out as two 128-bit registers (delay_re[0][0] to [1][127],
# run signoff_07), whose names no longer say which word a flop holds. Mapped
# here, each flop keeps its word and bit (delay_re[15][15]).
memory_collect
memory_map
opt_clean
