# Scan chains of the final databases, the test program's chain description and
# the top's target check. Included by the project's Makefile after both levels'
# fragments, whose results folders it reads.

SCAN_PARTITION_DB ?= $(PARTITION_FINAL).odb
SCAN_PARTITION_NETLIST ?= $(PARTITION_FINAL).v
SCAN_TOP_DB ?= $(TOP_FINAL).odb
SCAN_TOP_NETLIST ?= $(TOP_FINAL).v
SCAN_PARTITION_WORK ?= $(PARTITION_WORK)/scan
SCAN_TOP_WORK ?= $(TOP_WORK)/scan
SCAN_DESCRIPTIONS ?= doc/generated
SCAN_OPENROAD = openroad -no_init -no_splash -exit -threads $(ORFS_THREADS)
SCAN_PARTITION_MODELS = tb/models/fakeram_256x64.sv tb/models/fakeregfile_64x64.sv tb/models/fakeregfile_32x46.sv
SCAN_TOP_MODELS = $(sort $(SCAN_PARTITION_MODELS) tb/models/fakeram7_256x256.sv)

# placed or routed: before routing the scan wiring is judged by HPWL
TARGETS_STAGE ?= routed

.PHONY: scan-partition scan-top scan-description targets-top

# Chains traced from the ports; the top's run through the partition's own
$(SCAN_PARTITION_WORK)/chains.json: $(SCAN_PARTITION_DB) flow/common/scan_chains.py
	@mkdir -p $(@D)
	$(SCAN_OPENROAD) -python flow/common/scan_chains.py $< $@

$(SCAN_TOP_WORK)/chains.json: $(SCAN_TOP_DB) $(SCAN_PARTITION_WORK)/chains.json flow/common/scan_chains.py
	@mkdir -p $(@D)
	$(SCAN_OPENROAD) -python flow/common/scan_chains.py $< $@ --chains 40 \
	  --block dbf_partition=$(SCAN_PARTITION_WORK)/chains.json

# Scan targets of each level, then a shift through every chain of its netlist.
# The shift runs even when a target fails, and either failure fails the target.
scan-partition: $(SCAN_PARTITION_WORK)/chains.json
	@status=0; \
	$(SCAN_OPENROAD) -python flow/common/scan_check.py $(SCAN_PARTITION_DB) || status=1; \
	$(PYTHON) scripts/scan_shift.py $(SCAN_PARTITION_DB) $< $(SCAN_PARTITION_WORK)/shift \
	  --netlist $(SCAN_PARTITION_NETLIST) --models $(SCAN_PARTITION_MODELS) --threads $(ORFS_THREADS) || status=1; \
	exit $$status

# The top's own eight chains end on their ports without a latch. The
# partition chains' retiming flops are left out here; targets-top and the
# shift trace them in all 40 chains.
scan-top: $(SCAN_TOP_WORK)/chains.json
	@status=0; \
	$(SCAN_OPENROAD) -python flow/common/scan_check.py $(SCAN_TOP_DB) --end-lockup 0 --exclude 'scan_retime_*' || status=1; \
	$(PYTHON) scripts/scan_shift.py $(SCAN_TOP_DB) $< $(SCAN_TOP_WORK)/shift \
	  --netlist $(SCAN_TOP_NETLIST) --models $(SCAN_TOP_MODELS) $(SCAN_PARTITION_NETLIST) --threads $(ORFS_THREADS) || status=1; \
	exit $$status

# The committed chain descriptions of both levels, for the test program
scan-description: $(SCAN_PARTITION_WORK)/chains.json $(SCAN_TOP_WORK)/chains.json
	$(PYTHON) flow/common/scan_description.py $(SCAN_PARTITION_WORK)/chains.json \
	  $(SCAN_DESCRIPTIONS)/scan_chains_dbf_partition.txt --source "$(HANDOFF_SOURCE)"
	$(PYTHON) flow/common/scan_description.py $(SCAN_TOP_WORK)/chains.json \
	  $(SCAN_DESCRIPTIONS)/scan_chains_washita_dbf.txt --source "$(HANDOFF_SOURCE)"

targets-top:
	$(SCAN_OPENROAD) -python flow/washita_dbf/check_targets.py $(TOP_CONFIG) $(SCAN_TOP_DB) $(SCAN_PARTITION_DB) $(TARGETS_STAGE)
