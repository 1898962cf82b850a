# ECO
# The kit update reaches the frozen routed database as an ECO in the flow variant 'eco'. The first
# round replaces the banned cells, repairs timing and limits on the frozen database's extracted
# parasitics, places what changed and routes the signal nets again. Its own extraction then
# feeds a second round (and each later one the round before it), which repairs on the routed
# ECO's parasitics, places what it changed and routes the signal nets again on their guides; an
# extraction after each round times it.
ECO_START ?= $(FROZEN_RESULTS)/6_final.odb
ECO_START_SDC ?= $(FROZEN_RESULTS)/6_1_fill.sdc
ECO_AFTER ?= $(STAMPS)/recover-$(RECOVER_HASH)
ECO_KIT ?= $(abspath build/kit)
ECO_SET_RC ?= $(ECO_KIT)/setRC.tcl
ECO_RCX_RULES ?= $(ECO_KIT)/rcx_patterns.rules
ECO_DONT_USE ?= $(ECO_KIT)/dont_use.txt
ECO_THREADS ?= 10
# The later rounds' setup margin at SS.
ECO_SETUP_MARGIN ?= 5
# Each later round's setup repair stops after this many minutes.
ECO_REPAIR_MINUTES ?= 25
ECO_VARIANT ?= eco
ECO_RESULTS = $(FLOW_WORK)/results/asap7/cpr/$(ECO_VARIANT)
ECO_INPUTS := $(ECO_SET_RC) $(ECO_RCX_RULES) $(ECO_DONT_USE)

# Rounds after the first: each repairs on the extraction of the round before it. A round leaves
# the last result (6_1_fill, 6_final) in place until the closing stage writes the new one.
ECO_ROUNDS ?= 3
ECO_LATER_ROUNDS := $(wordlist 2,$(ECO_ROUNDS),1 2 3 4 5 6 7 8 9)

# The kit update writes the ECO's inputs, so in a new build folder they do not exist yet when make
# reads this file, and a hash over their content would name the stamp otherwise than in a later
# call (run full-7). The kit update's script and the installed views that it reads stand for
# them (the kit stage's own stamp also counts its folder's absolute path, which this hash leaves
# out); inputs from elsewhere count by their content.
ECO_INPUTS_HASH := $(if $(filter $(KIT_DIR),$(ECO_KIT)),$(call hash,$(KIT_FLAVOURS),eco/kit_update.py $(KIT_INPUTS)),$(shell cat $(ECO_INPUTS) | sha256sum | cut -c1-16))
# The rounds route on ECO_THREADS threads, and routing repeats only at one thread count.
ECO_HASH_1 := $(call hash,$(RECOVER_HASH) $(ECO_THREADS) $(ECO_START) $(ECO_INPUTS) $(ECO_INPUTS_HASH),eco/eco.tcl eco/extract.tcl)
# From round ECO_SKEW_FROM_ROUND on, a round first delays the clock of endpoint registers that
# the sizing of the round before could not bring to the margin (eco/eco_skew.tcl).
ECO_SKEW_FROM_ROUND ?= 3
ECO_SKEW_ROUNDS := $(wordlist $(ECO_SKEW_FROM_ROUND),$(ECO_ROUNDS),1 2 3 4 5 6 7 8 9)
define eco_round_hash
ECO_HASH_$(1) := $$(call hash,$$(ECO_HASH_$(2)) $$(ECO_SETUP_MARGIN) $$(ECO_REPAIR_MINUTES),eco/eco_repair.tcl eco/extract.tcl $(if $(filter $(1),$(ECO_SKEW_ROUNDS)),eco/eco_skew.tcl))
endef
$(foreach k,$(ECO_LATER_ROUNDS),$(eval $(call eco_round_hash,$(k),$(word $(k),0 1 2 3 4 5 6 7 8))))
# The closing step swaps threshold voltages only, on the last round's routed database: first the
# drivers of clock tree pins over the TT slew limit less ECO_CLOCK_SLEW_MARGIN (ps), then cells on
# paths under ECO_VT_MARGIN (ps) at SS. The SLVT share stays under ECO_SLVT_PERCENT, below the
# 27.0% of release 1.1 (the leakage recovery's target for release 1.2).
ECO_CLOCK_SLEW_MARGIN ?= 2
ECO_VT_MARGIN ?= 2
ECO_SLVT_PERCENT ?= 26.9
ECO_HASH := $(call hash,$(ECO_HASH_$(ECO_ROUNDS)) $(ECO_CLOCK_SLEW_MARGIN) $(ECO_VT_MARGIN) $(ECO_SLVT_PERCENT),eco/eco_clock_slew.tcl eco/eco_vt.tcl eco/extract.tcl eco/count_changes.py)

ECO_ORFS = $(call ORFS_VARIANT,$(ECO_VARIANT)) \
	NUM_CORES=$(ECO_THREADS) \
	LAYER_PARASITICS_FILE=$(ECO_SET_RC) \
	RCX_RULES=$(ECO_RCX_RULES) \
	ECO_RCX_RULES=$(ECO_RCX_RULES) \
	ECO_DONT_USE=$(ECO_DONT_USE) \
	ECO_THREADS=$(ECO_THREADS) \
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	ECO_REPAIR_MINUTES=$(ECO_REPAIR_MINUTES) \
	ECO_CLOCK_SLEW_MARGIN=$(ECO_CLOCK_SLEW_MARGIN) \
	ECO_VT_MARGIN=$(ECO_VT_MARGIN) \
	ECO_SLVT_PERCENT=$(ECO_SLVT_PERCENT)

# extract.tcl writes STAGE.spef and STAGE.timing, eco.tcl reads them and writes the next stage.
eco_extract = $(ECO_ORFS) run RUN_SCRIPT=$(abspath eco/extract.tcl) ECO_STAGE=$(1) RUN_LOG_NAME_STEM=$(1)_extract
eco_round = $(ECO_ORFS) run RUN_SCRIPT=$(abspath eco/eco.tcl) ECO_STAGE=$(1) ECO_OUTPUT=$(2) RUN_LOG_NAME_STEM=$(2)
eco_repair = $(ECO_ORFS) run RUN_SCRIPT=$(abspath eco/eco_repair.tcl) ECO_STAGE=$(1) ECO_OUTPUT=$(2) RUN_LOG_NAME_STEM=$(2)
eco_clock_slew = $(ECO_ORFS) run RUN_SCRIPT=$(abspath eco/eco_clock_slew.tcl) ECO_STAGE=$(1) ECO_OUTPUT=$(2) RUN_LOG_NAME_STEM=$(2)
eco_vt = $(ECO_ORFS) run RUN_SCRIPT=$(abspath eco/eco_vt.tcl) ECO_STAGE=$(1) ECO_OUTPUT=$(2) RUN_LOG_NAME_STEM=$(2)
eco_skew = $(ECO_ORFS) run RUN_SCRIPT=$(abspath eco/eco_skew.tcl) ECO_STAGE=$(1) ECO_OUTPUT=$(2) RUN_LOG_NAME_STEM=$(2)
eco_count = openroad -no_init -no_splash -exit -python eco/count_changes.py \
	--start $(ECO_START) --eco $(ECO_RESULTS)/6_final.odb --banned $(ECO_DONT_USE) \
	--report $(ECO_RESULTS)/6_eco_count.txt

.PHONY: eco eco_count

eco: $(STAMPS)/$(ECO_VARIANT)-$(ECO_HASH)

# Each round is a stage of its own, so that a change to a later round starts from the database
# of the round before it.
$(STAMPS)/$(ECO_VARIANT)_1-$(ECO_HASH_1): | $(ECO_AFTER)
	@for file in $(ECO_INPUTS) $(ECO_START) $(ECO_START_SDC); do \
		test -s $$file || { echo "eco: $$file is missing"; exit 1; }; \
	done
	mkdir -p $(ECO_RESULTS) $(STAMPS)
	rm -f $(ECO_RESULTS)/6_* $(STAMPS)/$(ECO_VARIANT)-* $(STAMPS)/$(ECO_VARIANT)_*
	cp $(ECO_START) $(ECO_RESULTS)/6_eco_start.odb
	cp $(ECO_START_SDC) $(ECO_RESULTS)/6_eco_start.sdc
	$(call eco_extract,6_eco_start)
	$(call eco_round,6_eco_start,6_eco_1)
	$(call eco_extract,6_eco_1)
	touch $@

define eco_round_rule
$$(STAMPS)/$$(ECO_VARIANT)_$(1)-$$(ECO_HASH_$(1)): | $$(STAMPS)/$$(ECO_VARIANT)_$(2)-$$(ECO_HASH_$(2))
	rm -f $$(ECO_RESULTS)/6_eco_$(1).* $$(ECO_RESULTS)/6_eco_$(1)_skew.* $$(STAMPS)/$$(ECO_VARIANT)_$(1)-* $$(STAMPS)/$$(ECO_VARIANT)-*
$(if $(filter $(1),$(ECO_SKEW_ROUNDS)),	$$(call eco_skew,6_eco_$(2),6_eco_$(1)_skew)
	cp $$(ECO_RESULTS)/6_eco_$(2).spef $$(ECO_RESULTS)/6_eco_$(1)_skew.spef
	$$(call eco_repair,6_eco_$(1)_skew,6_eco_$(1)),	$$(call eco_repair,6_eco_$(2),6_eco_$(1)))
	$$(call eco_extract,6_eco_$(1))
	touch $$@
endef
$(foreach k,$(ECO_LATER_ROUNDS),$(eval $(call eco_round_rule,$(k),$(word $(k),0 1 2 3 4 5 6 7 8))))

# The closing step (eco/eco_clock_slew.tcl at TT, then eco/eco_vt.tcl at SS and FF) swaps
# threshold voltages on the last round's routed database, and its result is the ECO's 6_1_fill,
# from which the flow writes its report and GDS. The swaps keep every wire, so the last round's
# constraints and extraction stand for the database between the two sessions.
$(STAMPS)/$(ECO_VARIANT)-$(ECO_HASH): | $(STAMPS)/$(ECO_VARIANT)_$(ECO_ROUNDS)-$(ECO_HASH_$(ECO_ROUNDS))
	rm -f $(ECO_RESULTS)/6_1_* $(ECO_RESULTS)/6_final* $(ECO_RESULTS)/6_eco_count.txt $(ECO_RESULTS)/6_eco_vt.* \
		$(ECO_RESULTS)/6_eco_clock.* $(STAMPS)/$(ECO_VARIANT)-*
	$(call eco_clock_slew,6_eco_$(ECO_ROUNDS),6_eco_clock)
	cp $(ECO_RESULTS)/6_eco_$(ECO_ROUNDS).sdc $(ECO_RESULTS)/6_eco_clock.sdc
	cp $(ECO_RESULTS)/6_eco_$(ECO_ROUNDS).spef $(ECO_RESULTS)/6_eco_clock.spef
	$(call eco_vt,6_eco_clock,6_eco_vt)
	$(call eco_extract,6_eco_vt)
	for suffix in odb sdc spef timing; do \
		cp $(ECO_RESULTS)/6_eco_vt.$$suffix $(ECO_RESULTS)/6_1_fill.$$suffix || exit 1; \
	done
	$(ECO_ORFS) do-6_report do-gds
	$(eco_count)
	touch $@

# The count compares the ECO database with its start, and fails beyond the share or on a banned
# cell left.
eco_count:
	$(eco_count)

# ECO SYNTHESIS
# The ECO's sign-off reads the kit update's Liberty files, where the frozen netlist's banned cells
# have no model. Its equivalence and gate-level checks take the frozen RTL synthesized again with
# the banned cells barred.
ECO_SYNTH_RESULTS = $(FLOW_WORK)/results/asap7/cpr/eco_synth
ECO_SYNTH_HASH := $(call hash,$(SYNTH_HASH) $(ECO_DONT_USE) $(ECO_INPUTS_HASH),/dev/null)

.PHONY: eco_synth

eco_synth: $(STAMPS)/eco_synth-$(ECO_SYNTH_HASH)

$(STAMPS)/eco_synth-$(ECO_SYNTH_HASH): | $(ECO_AFTER)
	$(call ORFS_VARIANT,eco_synth) DONT_USE_CELLS='$(DONT_USE) $(shell cat $(ECO_DONT_USE) 2>/dev/null)' \
		do-yosys-canonicalize do-yosys
	mkdir -p $(STAMPS) && rm -f $(STAMPS)/eco_synth-* && touch $@
