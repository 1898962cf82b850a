# ECO
# The kit update reaches the frozen routed database as an ECO in the flow variant 'eco'. The first
# round replaces the banned cells, repairs timing and limits on the frozen database's extracted
# parasitics, places what changed and routes the signal nets again. Its own extraction then
# feeds a second round, which repairs on the routed ECO's parasitics and routes again only the
# nets that it changes; a last extraction times the result.
ECO_START ?= $(FIXED_RESULTS)/6_final.odb
ECO_START_SDC ?= $(FIXED_RESULTS)/6_1_fill.sdc
ECO_AFTER ?= $(STAMPS)/fix-$(FIX_HASH)
ECO_KIT ?= $(abspath build/kit)
ECO_SET_RC ?= $(ECO_KIT)/setRC.tcl
ECO_RCX_RULES ?= $(ECO_KIT)/rcx_patterns.rules
ECO_DONT_USE ?= $(ECO_KIT)/dont_use.txt
ECO_THREADS ?= 10
# The second round's setup margin, for the nets that it routes again.
ECO_SETUP_MARGIN ?= 5
# The second round's setup repair stops after this many minutes.
ECO_REPAIR_MINUTES ?= 25
ECO_VARIANT ?= eco
ECO_RESULTS = $(FLOW_WORK)/results/asap7/cpr/$(ECO_VARIANT)
ECO_INPUTS := $(ECO_SET_RC) $(ECO_RCX_RULES) $(ECO_DONT_USE)

ECO1_HASH := $(call hash,$(FIX_HASH) $(ECO_START) $(ECO_INPUTS),eco/eco.tcl eco/extract.tcl $(wildcard $(ECO_INPUTS)))
ECO_HASH := $(call hash,$(ECO1_HASH) $(ECO_SETUP_MARGIN) $(ECO_REPAIR_MINUTES),eco/eco_repair.tcl eco/extract.tcl eco/count_changes.py)

ECO_ORFS = $(call ORFS_VARIANT,$(ECO_VARIANT)) \
	NUM_CORES=$(ECO_THREADS) \
	LAYER_PARASITICS_FILE=$(ECO_SET_RC) \
	RCX_RULES=$(ECO_RCX_RULES) \
	ECO_RCX_RULES=$(ECO_RCX_RULES) \
	ECO_DONT_USE=$(ECO_DONT_USE) \
	ECO_THREADS=$(ECO_THREADS) \
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	ECO_REPAIR_MINUTES=$(ECO_REPAIR_MINUTES)

# extract.tcl writes STAGE.spef and STAGE.timing, eco.tcl reads them and writes the next stage.
eco_extract = $(ECO_ORFS) run RUN_SCRIPT=$(abspath eco/extract.tcl) ECO_STAGE=$(1) RUN_LOG_NAME_STEM=$(1)_extract
eco_round = $(ECO_ORFS) run RUN_SCRIPT=$(abspath eco/eco.tcl) ECO_STAGE=$(1) ECO_OUTPUT=$(2) RUN_LOG_NAME_STEM=$(2)
eco_repair = $(ECO_ORFS) run RUN_SCRIPT=$(abspath eco/eco_repair.tcl) ECO_STAGE=$(1) ECO_OUTPUT=$(2) RUN_LOG_NAME_STEM=$(2)
eco_count = openroad -no_init -no_splash -exit -python eco/count_changes.py \
	--start $(ECO_START) --eco $(ECO_RESULTS)/6_final.odb --banned $(ECO_DONT_USE) \
	--report $(ECO_RESULTS)/6_eco_count.txt

.PHONY: eco eco_count

eco: $(STAMPS)/$(ECO_VARIANT)-$(ECO_HASH)

# The first round is a stage of its own, so that a change to the second round starts from its
# database.
$(STAMPS)/$(ECO_VARIANT)_1-$(ECO1_HASH): | $(ECO_AFTER)
	@for file in $(ECO_INPUTS) $(ECO_START) $(ECO_START_SDC); do \
		test -s $$file || { echo "eco: $$file is missing"; exit 1; }; \
	done
	mkdir -p $(ECO_RESULTS) $(STAMPS)
	rm -f $(ECO_RESULTS)/6_* $(STAMPS)/$(ECO_VARIANT)-*
	cp $(ECO_START) $(ECO_RESULTS)/6_eco_start.odb
	cp $(ECO_START_SDC) $(ECO_RESULTS)/6_eco_start.sdc
	$(call eco_extract,6_eco_start)
	$(call eco_round,6_eco_start,6_eco_1)
	$(call eco_extract,6_eco_1)
	rm -f $(STAMPS)/$(ECO_VARIANT)_1-* && touch $@

$(STAMPS)/$(ECO_VARIANT)-$(ECO_HASH): | $(STAMPS)/$(ECO_VARIANT)_1-$(ECO1_HASH)
	rm -f $(ECO_RESULTS)/6_1_* $(ECO_RESULTS)/6_final* $(ECO_RESULTS)/6_eco_count.txt
	$(call eco_repair,6_eco_1,6_1_fill)
	$(call eco_extract,6_1_fill)
	$(ECO_ORFS) do-6_report do-gds
	$(eco_count)
	rm -f $(STAMPS)/$(ECO_VARIANT)-* && touch $@

# The count compares the ECO database with its start, and fails beyond the share or on a banned
# cell left.
eco_count:
	$(eco_count)

# ECO SYNTHESIS
# The ECO's sign-off reads the kit update's Liberty files, where the frozen netlist's banned cells
# have no model. Its equivalence and gate-level checks take the frozen RTL synthesized again with
# the banned cells barred.
ECO_SYNTH_RESULTS = $(FLOW_WORK)/results/asap7/cpr/eco_synth
ECO_SYNTH_HASH := $(call hash,$(SYNTH_HASH) $(ECO_DONT_USE),$(wildcard $(ECO_DONT_USE)))

.PHONY: eco_synth

eco_synth: $(STAMPS)/eco_synth-$(ECO_SYNTH_HASH)

$(STAMPS)/eco_synth-$(ECO_SYNTH_HASH): | $(ECO_AFTER)
	$(call ORFS_VARIANT,eco_synth) DONT_USE_CELLS='$(DONT_USE) $(shell cat $(ECO_DONT_USE) 2>/dev/null)' \
		do-yosys-canonicalize do-yosys
	mkdir -p $(STAMPS) && rm -f $(STAMPS)/eco_synth-* && touch $@
