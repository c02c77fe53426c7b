# Wire parasitics for estimates before extraction

source $::env(PLATFORM_DIR)/setRC.tcl

# Clock nets are routed on M4 and above, so estimate them as M5 (19 ohm/um)
# rather than the platform's 51 ohm/um average, which overbuilds the tree.
set_wire_rc -clock -layer M5
