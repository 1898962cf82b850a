# HAND-OFF VIEWS
# The views are written from one routed database, the signed-off one unless told otherwise, as in
# make views VIEWS_RESULTS=build/flow/results/asap7/cpr/eco VIEWS_RCX_RULES=build/kit/rcx_patterns.rules
VIEWS_RESULTS ?= $(FROZEN_RESULTS)
VIEWS_ODB ?= $(VIEWS_RESULTS)/6_final.odb
VIEWS_GDS ?= $(VIEWS_RESULTS)/6_final.gds
VIEWS_SDC ?= $(firstword $(wildcard $(VIEWS_RESULTS)/6_final.sdc) $(VIEWS_RESULTS)/6_1_fill.sdc)
VIEWS_RCX_RULES ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
VIEWS_DIR ?= $(abspath build/views)
VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func shift

VIEWS_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
VIEWS_MEMORY_LIB ?= $(VIEWS_PLATFORM)/lib/NLDM/fakeregfile_64x64.lib
views_cell_libs = $(foreach vt,RVT LVT SLVT,$(addprefix $(VIEWS_PLATFORM)/lib/NLDM/asap7sc7p5t_, \
	AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
	SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))
VIEWS_LIBS_SS ?= $(call views_cell_libs,SS) $(VIEWS_MEMORY_LIB)
VIEWS_LIBS_TT ?= $(call views_cell_libs,TT) $(VIEWS_MEMORY_LIB)
VIEWS_LIBS_FF ?= $(call views_cell_libs,FF) $(VIEWS_MEMORY_LIB)
VIEWS_LEFS ?= $(addprefix $(VIEWS_PLATFORM)/lef/,asap7_tech_1x_201209.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
	fakeregfile_64x64.lef)

VIEWS_STAMPS = $(VIEWS_DIR)/stamps
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_LOGS = $(VIEWS_DIR)/logs
VIEWS_OPENROAD = openroad -no_init -no_splash -threads 4 -exit
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),python3)

# The corner or mode of a stamp named NAME-CORNER-HASH or NAME-MODE-HASH
views_stem = $(firstword $(subst -, ,$*))
views_source = $(notdir $(patsubst %/,%,$(dir $(VIEWS_ODB))))/$(notdir $(VIEWS_ODB))

# Each view is stamped with the hash of its inputs, the database's content among them. The hashes
# are expanded only when a views target is built, because the database and GDS take about a second
# to read.
views_odb_hash = $(call hash,,$(VIEWS_ODB))
VIEWS_SPEF_HASH = $(call hash,$(views_odb_hash),flow/views/extract.tcl $(VIEWS_RCX_RULES))
VIEWS_MODEL_HASH = $(call hash,$(VIEWS_SPEF_HASH) $(VIEWS_LIBS_SS) $(VIEWS_LIBS_TT) $(VIEWS_LIBS_FF),flow/views/timing_model.tcl $(VIEWS_SDC))
VIEWS_SDC_HASH = $(call hash,$(VIEWS_SPEF_HASH) $(VIEWS_LIBS_SS) $(VIEWS_LIBS_TT) $(VIEWS_LIBS_FF),flow/views/mode_sdc.tcl $(addprefix constraints/cpr_,$(addsuffix .sdc,$(VIEWS_MODES))) /opt/signoff/sdc.tcl)
VIEWS_LEF_HASH = $(call hash,$(views_odb_hash),flow/views/abstract.tcl)
VIEWS_NETLIST_HASH = $(call hash,$(views_odb_hash),flow/views/netlist.tcl)
VIEWS_GDS_HASH = $(call hash,,$(VIEWS_GDS))

.SECONDEXPANSION:
.PHONY: views views_check

views: $$(VIEWS_STAMPS)/gds-$$(VIEWS_GDS_HASH) $$(VIEWS_STAMPS)/lef-$$(VIEWS_LEF_HASH) \
		$$(VIEWS_STAMPS)/netlist-$$(VIEWS_NETLIST_HASH) \
		$$(foreach corner,$$(VIEWS_CORNERS),$$(VIEWS_STAMPS)/model-$$(corner)-$$(VIEWS_MODEL_HASH)) \
		$$(foreach mode,$$(VIEWS_MODES),$$(VIEWS_STAMPS)/sdc-$$(mode)-$$(VIEWS_SDC_HASH))
	$(views_check_recipe)

# GDS
$(VIEWS_STAMPS)/gds-%:
	mkdir -p $(VIEWS_DIR) $(VIEWS_STAMPS)
	cp $(VIEWS_GDS) $(VIEWS_DIR)/cpr.gds.partial
	mv $(VIEWS_DIR)/cpr.gds.partial $(VIEWS_DIR)/cpr.gds
	rm -f $(VIEWS_STAMPS)/gds-* && touch $@

# PARASITICS
# The kit has one set of extraction rules for every corner, so the three files hold the same
# extraction and differ only in their first line.
$(VIEWS_STAMPS)/spef-%:
	mkdir -p $(VIEWS_WORK) $(VIEWS_LOGS) $(VIEWS_STAMPS)
	VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_RCX_RULES=$(abspath $(VIEWS_RCX_RULES)) VIEWS_SPEF=$(VIEWS_WORK)/cpr.spef \
		$(VIEWS_OPENROAD) flow/views/extract.tcl >$(VIEWS_LOGS)/extract.log 2>&1 || { tail -5 $(VIEWS_LOGS)/extract.log; exit 1; }
	for corner in $(VIEWS_CORNERS); do \
		{ echo "// $$corner parasitics of cpr, extracted by flow/views/extract.tcl from $(views_source) with $(VIEWS_RCX_RULES)"; \
		  cat $(VIEWS_WORK)/cpr.spef; } >$(VIEWS_DIR)/cpr_$$corner.spef.partial; \
		mv $(VIEWS_DIR)/cpr_$$corner.spef.partial $(VIEWS_DIR)/cpr_$$corner.spef; \
	done
	rm -f $(VIEWS_WORK)/cpr.spef $(VIEWS_STAMPS)/spef-* && touch $@

# TIMING MODELS
# One session for each corner, because with several corners loaded the fast model takes the slow
# delays. The model's SDC has no set_driving_cell, since the model would count the clock port's
# driver into every arc.
$(VIEWS_STAMPS)/model-%: $$(VIEWS_STAMPS)/spef-$$(VIEWS_SPEF_HASH)
	mkdir -p $(VIEWS_WORK) $(VIEWS_LOGS)
	grep -v '^set_driving_cell ' $(VIEWS_SDC) >$(VIEWS_WORK)/cpr_model_$(views_stem).sdc
	if grep -q set_driving_cell $(VIEWS_WORK)/cpr_model_$(views_stem).sdc; then \
		echo "views: a set_driving_cell is left in the model's SDC"; exit 1; fi
	VIEWS_CORNER=$(views_stem) VIEWS_LIBS='$(VIEWS_LIBS_$(views_stem))' VIEWS_ODB=$(abspath $(VIEWS_ODB)) \
		VIEWS_SDC=$(VIEWS_WORK)/cpr_model_$(views_stem).sdc VIEWS_SPEF=$(VIEWS_DIR)/cpr_$(views_stem).spef \
		VIEWS_LIBERTY=$(VIEWS_DIR)/cpr_$(views_stem).lib \
		$(VIEWS_OPENROAD) flow/views/timing_model.tcl >$(VIEWS_LOGS)/model_$(views_stem).log 2>&1 \
		|| { tail -5 $(VIEWS_LOGS)/model_$(views_stem).log; exit 1; }
	rm -f $(VIEWS_STAMPS)/model-$(views_stem)-* && touch $@

# MODE CONSTRAINTS
# The mode SDCs place their port budgets through the sign-off's helper, which measures the mean
# clock arrival in the routed block. The copies name the register that it finds, so that they read
# without the helper.
$(VIEWS_STAMPS)/sdc-%: $$(VIEWS_STAMPS)/spef-$$(VIEWS_SPEF_HASH)
	mkdir -p $(VIEWS_WORK)/$(views_stem) $(VIEWS_LOGS)
	VIEWS_LIBS_SS='$(VIEWS_LIBS_SS)' VIEWS_LIBS_TT='$(VIEWS_LIBS_TT)' VIEWS_LIBS_FF='$(VIEWS_LIBS_FF)' \
		$(foreach corner,$(VIEWS_CORNERS),VIEWS_SPEF_$(corner)=$(VIEWS_DIR)/cpr_$(corner).spef) \
		VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_MODE_SDC=$(abspath constraints/cpr_$(views_stem).sdc) \
		VIEWS_MODE_OUTPUT=$(VIEWS_DIR)/cpr_$(views_stem).sdc VIEWS_WORK=$(VIEWS_WORK)/$(views_stem) \
		$(VIEWS_OPENROAD) flow/views/mode_sdc.tcl >$(VIEWS_LOGS)/sdc_$(views_stem).log 2>&1 \
		|| { tail -5 $(VIEWS_LOGS)/sdc_$(views_stem).log; exit 1; }
	rm -rf $(VIEWS_WORK)/$(views_stem) $(VIEWS_STAMPS)/sdc-$(views_stem)-* && touch $@

# ABSTRACT
$(VIEWS_STAMPS)/lef-%:
	mkdir -p $(VIEWS_LOGS) $(VIEWS_STAMPS)
	VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_LEF=$(VIEWS_DIR)/cpr.lef \
		$(VIEWS_OPENROAD) flow/views/abstract.tcl >$(VIEWS_LOGS)/abstract.log 2>&1 \
		|| { tail -5 $(VIEWS_LOGS)/abstract.log; exit 1; }
	rm -f $(VIEWS_STAMPS)/lef-* && touch $@

# NETLIST
$(VIEWS_STAMPS)/netlist-%:
	mkdir -p $(VIEWS_LOGS) $(VIEWS_STAMPS)
	VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_NETLIST=$(VIEWS_DIR)/cpr.v \
		$(VIEWS_OPENROAD) flow/views/netlist.tcl >$(VIEWS_LOGS)/netlist.log 2>&1 \
		|| { tail -5 $(VIEWS_LOGS)/netlist.log; exit 1; }
	rm -f $(VIEWS_STAMPS)/netlist-* && touch $@

# READ-BACK CHECK
# Each view is read back by the tool that integration will use. A session whose log lacks its
# closing line stopped, and counts as failed.
define views_check_recipe
	@mkdir -p $(VIEWS_LOGS)
	@failed=0; \
	VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_LEF=$(VIEWS_DIR)/cpr.lef \
		$(VIEWS_OPENROAD) flow/views/check_abstract.tcl >$(VIEWS_LOGS)/check_abstract.log 2>&1 || true; \
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_LEFS='$(VIEWS_LEFS)' VIEWS_LIBS_TT='$(VIEWS_LIBS_TT)' \
		$(VIEWS_OPENROAD) flow/views/check_timing.tcl >$(VIEWS_LOGS)/check_timing.log 2>&1 || true; \
	for session in abstract timing; do \
		log=$(VIEWS_LOGS)/check_$$session.log; \
		grep -E '^(PASS|FAIL) ' $$log || true; \
		failed=$$((failed + $$(grep -c '^FAIL ' $$log || true))); \
		if ! tail -n 1 $$log | grep -Eq '^(All items passed|[0-9]+ items failed)$$'; then \
			echo "FAIL $$session session stopped: $$(tail -n 1 $$log)"; \
			failed=$$((failed + 1)); \
		fi; \
	done; \
	$(VIEWS_PYTHON) flow/views/check_gds.py $(VIEWS_DIR)/cpr.gds --lef $(VIEWS_DIR)/cpr.lef || failed=$$((failed + 1)); \
	if [ $$failed -gt 0 ]; then echo "views_check: $$failed items failed"; exit 1; fi; \
	echo "views_check: all items passed"
endef

views_check:
	$(views_check_recipe)
