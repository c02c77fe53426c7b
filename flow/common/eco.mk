# ECO rounds on the routed database of each level, included by the project's Makefile

# The round repairs and places in one session (eco.tcl) and routes in another
# (eco_route.tcl), which runs again from the pre-route database after a
# DRT-1231, up to five times. It writes 6_1_fill.odb and its SDC into an ORFS
# variant of its own, so that the stock final stage makes the final database,
# report, netlist, SPEF and GDS of that variant as it does for the base.
ECO_VARIANT ?= eco
ECO_HOLD_MARGIN ?= 10
ECO_SETUP_MARGIN ?= 0
# 1: repair_design ahead of timing repair
ECO_REPAIR_DESIGN ?= 0
# Longest wire that repair_design leaves without a repeater, um (empty: no limit)
ECO_MAX_WIRE_LENGTH ?=
# Clock leaves routed over RATIO times their pins' half perimeter and MINIMUM
# um are split ("RATIO MINIMUM"; empty: off)
ECO_CLOCK_DETOUR ?=
# Partition clock pins buffered and brought to the top registers' mean at SS
# by chains of MASTER, STEP ps each ("MASTER STEP"; empty: off)
ECO_PARTITION_BALANCE ?=
# 1: registers on clock nets that drive two or more clock buffers move to the
# nearest of those buffers
ECO_TRUNK_SINKS ?= 0
# Nets from input ports and partition pins over SLEW ps at a load get a
# MASTER every SPACING um ("SPACING SLEW MASTER"; empty: off)
ECO_PIN_NET_BUFFERS ?=
# SDC under which the routed result is timed again, and must pass
ECO_CHECK_SDC ?=
ECO_FLOW_DIR = $(abspath flow/common)
# Other inputs whose content decides whether a finished round is run again
ECO_KEY_FILES ?=

# Routed input: ECO_INPUT, else the base variant's 6_final.odb, else its 5_route.odb
eco_input = $(abspath $(or $(ECO_INPUT),$(firstword $(wildcard $(1)/6_final.odb $(1)/5_route.odb) $(1)/6_final.odb)))

# $(call eco_round,CONFIG,WORK,NICKNAME,BASE_RESULTS,SDC,SIGNOFF_NAME,ORFS_ARGS)
# A round whose input, constraints, scripts and settings hash as the last
# finished one did is not run again, so that a make stopped later resumes
# where it stood.
# The input is extracted with the platform's rules in a session of its own;
# sign-off's SPEF may be of another layout, such as the round's last output. Only do- targets of ORFS run in the variant: the others would
# rebuild it from synthesis.
define eco_round
	@set -e; \
	input=$(call eco_input,$(4)); \
	results=$(abspath $(2))/results/asap7/$(3)/$(ECO_VARIANT); \
	test -f $$input || { echo "eco: no routed database at $$input" >&2; exit 1; }; \
	test -f $(5) || { echo "eco: no SDC at $(5)" >&2; exit 1; }; \
	mkdir -p $$results; \
	key=$$(cat $$input $(5) $(ECO_FLOW_DIR)/eco*.tcl $(ECO_KEY_FILES) | sha256sum | cut -c1-64)-$$(echo '$(7) $(ECO_HOLD_MARGIN) $(ECO_SETUP_MARGIN) $(ECO_REPAIR_DESIGN) $(ECO_MAX_WIRE_LENGTH) $(ECO_CLOCK_DETOUR) $(ECO_PARTITION_BALANCE) $(ECO_PIN_NET_BUFFERS) $(ECO_TRUNK_SINKS) $(ECO_CHECK_SDC)' | sha256sum | cut -c1-16); \
	if test -f $$results/6_final.odb && test -f $$results/6_final.gds && test "$$(cat $$results/6_eco_key 2>/dev/null)" = "$$key"; then \
	  echo "eco: $(ECO_VARIANT) is up to date with its input, constraints, scripts and settings"; exit 0; fi; \
	rm -f $$results/6_*; \
	slow=$$results/6_eco_input.spef; \
	fast=$$slow; \
	echo "eco: extracting $$input"; \
	$(call orfs,$(1),$(2),FLOW_VARIANT=$(ECO_VARIANT) $(7) ECO_INPUT=$$input ECO_SPEF=$$slow \
	  RUN_SCRIPT=$(ECO_FLOW_DIR)/eco_extract.tcl RUN_LOG_NAME_STEM=6_eco_extract run) > /dev/null; \
	$(call orfs,$(1),$(2),FLOW_VARIANT=$(ECO_VARIANT) $(7) ECO_INPUT=$$input ECO_SDC=$(abspath $(5)) \
	  ECO_SPEF_WC=$$slow ECO_SPEF_BC=$$fast ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_REPAIR_DESIGN=$(ECO_REPAIR_DESIGN) ECO_CLOCK_DETOUR="$(ECO_CLOCK_DETOUR)" \
	  ECO_PARTITION_BALANCE="$(ECO_PARTITION_BALANCE)" ECO_PIN_NET_BUFFERS="$(ECO_PIN_NET_BUFFERS)" ECO_TRUNK_SINKS=$(ECO_TRUNK_SINKS) \
	  ECO_MAX_WIRE_LENGTH=$(ECO_MAX_WIRE_LENGTH) \
	  RUN_SCRIPT=$(ECO_FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=6_eco run); \
	try=1; \
	while :; do \
	  rm -f $$results/6_eco_retry; \
	  if $(call orfs,$(1),$(2),FLOW_VARIANT=$(ECO_VARIANT) $(7) ECO_INPUT=$$input ECO_SDC=$(abspath $(5)) \
	    ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_ROUTE_TRY=$$try \
	    RUN_SCRIPT=$(ECO_FLOW_DIR)/eco_route.tcl RUN_LOG_NAME_STEM=6_eco_route_$$try run); then break; fi; \
	  test -f $$results/6_eco_retry && test $$try -lt 5 || { echo "eco: route failed on try $$try" >&2; exit 1; }; \
	  try=$$((try + 1)); \
	done; \
	$(if $(ECO_CHECK_SDC),$(call orfs,$(1),$(2),FLOW_VARIANT=$(ECO_VARIANT) $(7) ECO_CHECK_SDC=$(abspath $(ECO_CHECK_SDC)) \
	  RUN_SCRIPT=$(ECO_FLOW_DIR)/eco_check.tcl RUN_LOG_NAME_STEM=6_eco_check run);) \
	cp $$results/6_1_fill.sdc $$results/6_final.sdc; \
	$(call orfs,$(1),$(2),FLOW_VARIANT=$(ECO_VARIANT) $(7) do-6_report do-gds); \
	echo $$key > $$results/6_eco_key
endef

.PHONY: partition-eco top-eco

# The partition's end latches stay on their leaves: moved 30 ps ahead, they
# landed 60 ps ahead, beyond port skew's 47 ps (dbf_partition_route_05),
# while setup sizing alone gives their scan_out paths a margin.
# The round's extraction and sign-off's agreed within 0.1 ps on its input;
# 5 ps covers the wires of the cells that it adds or resizes
partition-eco: ECO_SETUP_MARGIN = 5
partition-eco:
	$(call eco_round,$(PARTITION_CONFIG),$(PARTITION_WORK),dbf_partition,$(PARTITION_RESULTS),$(or $(ECO_SDC),constraints/dbf_partition/flow.sdc),dbf_partition,$(PARTITION_ORFS_ARGS))

# The top's first sign-off found 31 pins over the slew limit, the worst at
# 0.72 ns at SS (top_route_02)
top-eco: ECO_REPAIR_DESIGN = 1
# signoff_06: a new net of 159 um from a repair buffer to its load read
# -59 ps at global route where placement estimates gave +0.3 ps. At 80 um
# the round added 1,360 repeaters and its route began with 12,820 violations.
top-eco: ECO_MAX_WIRE_LENGTH = 120
# top_eco_08: the round met setup at +0.3 ps on placement estimates for the
# nets that it changed, and routed it read -25.2 ps at SS
top-eco: ECO_SETUP_MARGIN = 30
# signoff_03: two reorder-entry leaves routed 3 and 3.6 times their box
top-eco: ECO_CLOCK_DETOUR = 2 40
# signoff_06: test_mode ran 276 um unbuffered from its port (0.85 ns at SS),
# and each partition scan_out 143 um to its retiming flop (0.51 ns)
top-eco: ECO_PIN_NET_BUFFERS = 60 300 BUFx6f_ASAP7_75t_R
# signoff_06: a tck synchronizer flop on a trunk net of 11 leaf buffers saw
# 86.8 ps of clock slew at TT
top-eco: ECO_TRUNK_SINKS = 1
# The top is timed by the routed partition's own views, which replace the
# clock budget views of its tree, and its GDS is merged with the partition's
top-eco: ECO_KEY_FILES = $(wildcard $(PARTITION_VIEWS)/dbf_partition*)
top-eco:
	$(call eco_round,$(TOP_CONFIG),$(TOP_WORK),washita_dbf,$(TOP_RESULTS),$(or $(ECO_SDC),constraints/washita_dbf/flow.sdc),washita_dbf,PARTITION_VIEWS=$(PARTITION_VIEWS) ADDITIONAL_GDS=$(PARTITION_VIEWS)/dbf_partition.gds $(TOP_ORFS_ARGS))

# Functional setup misses left by the round's route, mended on its routed
# database by threshold-voltage swaps alone, which keep placement and route
# (vt_swap.tcl). signoff_07's round read -4.6 ps at SS on four IFFT twiddle
# endpoints; two swaps took that database to +12.3 ps in the round's timing.
TOP_SWAP_VARIANT ?= eco_swap
TOP_SWAP_MARGIN ?= 5
TOP_SWAP_RESULTS = $(abspath $(TOP_WORK))/results/asap7/washita_dbf/$(TOP_SWAP_VARIANT)
top_swap_orfs = $(call orfs,$(TOP_CONFIG),$(TOP_WORK),FLOW_VARIANT=$(TOP_SWAP_VARIANT) PARTITION_VIEWS=$(PARTITION_VIEWS) \
	ADDITIONAL_GDS=$(PARTITION_VIEWS)/dbf_partition.gds $(TOP_ORFS_ARGS) $(1))
.PHONY: top-eco-swap
top-eco-swap:
	@set -e; input=$(abspath $(TOP_WORK))/results/asap7/washita_dbf/$(ECO_VARIANT)/6_final; \
	test -f $$input.odb && test -f $$input.spef || { echo "swap: no routed database and SPEF at $$input" >&2; exit 1; }; \
	mkdir -p $(TOP_SWAP_RESULTS); rm -f $(TOP_SWAP_RESULTS)/6_*; \
	$(call top_swap_orfs,ECO_INPUT=$$input.odb ECO_SPEF=$$input.spef ECO_SDC=$(abspath constraints/washita_dbf/flow.sdc) \
	  ECO_SETUP_MARGIN=$(TOP_SWAP_MARGIN) RUN_SCRIPT=$(ECO_FLOW_DIR)/vt_swap.tcl RUN_LOG_NAME_STEM=6_swap run); \
	cp $(TOP_SWAP_RESULTS)/6_1_fill.sdc $(TOP_SWAP_RESULTS)/6_final.sdc; \
	$(call top_swap_orfs,do-6_report do-gds)

# Second round at the top in the test modes (constraints flow_test.sdc), on
# the functional round's swapped result; make signoff takes this round's
# result as the top's final database. Its routed result must still meet the functional constraints. The functional flow times the bus crossings
# between the test clock mux's halves as asynchronous, which in shift and
# capture are core_clk paths with hold checks (top_route_04: -10.2 ps at FF
# into the request synchronizer). The routed result is timed again under
# sign-off's functional mode, where scan enable is held at 0: flow.sdc leaves
# it free, and its hold into the south retiming flops, which no sign-off mode
# times, read -7.8 ps there on signoff_07's functional round. Slews are left
# to the functional round, since buffering for them on the input's SPEF hid a
# hold miss (top_eco_05).
TOP_TEST_VARIANT ?= eco_test
.PHONY: top-eco-test
top-eco-test:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) ECO_VARIANT=$(TOP_TEST_VARIANT) ECO_REPAIR_DESIGN=0 ECO_PARTITION_BALANCE= ECO_PIN_NET_BUFFERS= \
	  ECO_INPUT=$(TOP_WORK)/results/asap7/washita_dbf/$(TOP_SWAP_VARIANT)/6_final.odb \
	  ECO_SDC=constraints/washita_dbf/flow_test.sdc ECO_CHECK_SDC=constraints/washita_dbf/func.sdc top-eco

