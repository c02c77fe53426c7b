# ASAP7 settings shared by every hardened level, included by each config.mk

export PLATFORM = asap7
export NUM_CORES ?= 4

# Vt flavours: the first gives the flip-flops and clock buffers
export ASAP7_USE_VT = LVT RVT SLVT

# Synthesis at the slow corner. The stock adder map and Yosys's own ABC pass
# leave slow full-adder chains, so both are off and ABC maps for delay.
# Multipliers are Booth encoded with a Wallace tree: the default array
# multiplier was 100 ps slower on the partition's 16x16 products.
export CORNER = WC
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc -booth
export SYNTH_HDL_FRONTEND = slang

# Placement and repair at both corners, macros by their typical view in each
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Clock wires estimated on M5 rather than the platform's 51 ohm/um
export LAYER_PARASITICS_FILE = $(COMMON_FLOW_DIR)/parasitics.tcl

export SKIP_REPORT_METRICS = 1
