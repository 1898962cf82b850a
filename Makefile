SHELL := /usr/bin/env bash
.SHELLFLAGS := -eu -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
# Detailed routing repeats exactly only at one thread count, so the count is pinned.
NUM_CORES ?= 8

# FLOW
# Stages are rebuilt when the content of their inputs changes, never for a file date. A stage's
# stamp is named by the hash of its inputs and of the stage before it.
FLOW_WORK := $(abspath build/flow)
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/cpr/base
FIXED_RESULTS := $(FLOW_WORK)/results/asap7/cpr/fixed
# The frozen design that is signed off and that the ECO starts from: the recovery stage's result.
FROZEN_RESULTS := $(FLOW_WORK)/results/asap7/cpr/recovered
STAMPS := $(FLOW_WORK)/stamps

# The platform sets DONT_USE_CELLS with '=', so only the command line can replace it. We keep
# its bars on scan flip-flops and clock gates, drop the bars on small drives and add DFFHQx4,
# which has no scan twin.
DONT_USE := SDF* ICG* DFFHQx4_ASAP7*

# The flow's own targets run one at a time, also under make -j: do-6_report and do-gds in one call
# ran side by side under make signoff's -j2, and the GDS step found no DEF.
ORFS_VARIANT = $(MAKE) -j1 -C $(FLOW_HOME) --no-print-directory \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE)' \
	FLOW_VARIANT=$(1)
ORFS = $(call ORFS_VARIANT,base)

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Only the part of config.mk up to a stage's section counts for that stage.
config_until = sed '/^\# $(1)$$/,$$d' flow/config.mk
# A hash counts paths inside the checkout from its root, so that a checkout at another path keeps
# the stamps of a build folder that it gets back. (The kit update's stamp keeps its absolute path,
# since the Liberty lists that it writes name the copies by absolute path.)
hash = $(shell (echo '$(subst $(CURDIR)/,,$(1))'; cat $(2)) | sha256sum | cut -c1-16)

SYNTH_HASH := $(call hash,$(NUM_PHASES) $(DONT_USE) $(shell $(call config_until,FLOORPLAN) | sha256sum),$(RTL) constraints/cpr_func.sdc constraints/cpr_flow.sdc)
# The floorplan stage writes the layer RC file's cut resistances into its database, so the file
# counts from here on.
FLOORPLAN_HASH := $(call hash,$(SYNTH_HASH) $(shell $(call config_until,PLACEMENT) | sha256sum),flow/floorplan.py flow/scan_swap.tcl flow/pdn.tcl flow/layer_rc.tcl)
# Placement is the first stage that reads the layer RC and runs on several threads; both count
# from here on, since timing-driven placement gave other buffers with either changed.
PLACE_HASH := $(call hash,$(FLOORPLAN_HASH) $(NUM_CORES) $(CPR_LAYER_RC_BASE) $(shell $(call config_until,TIMING REPAIR) | sha256sum),flow/global_place_post.tcl flow/scan_stitch.tcl flow/timing_report.tcl flow/layer_rc.tcl)
REPAIR_HASH := $(call hash,$(PLACE_HASH) $(CPR_LAYER_RC_BASE) $(shell $(call config_until,CLOCK TREE) | sha256sum),flow/timing_report.tcl flow/layer_rc.tcl)
CTS_HASH := $(call hash,$(REPAIR_HASH) $(shell $(call config_until,GLOBAL ROUTE) | sha256sum),flow/cts_pre.tcl flow/cts_post.tcl constraints/cpr_flow.sdc)
GRT_HASH := $(call hash,$(CTS_HASH) $(shell $(call config_until,DETAILED ROUTE) | sha256sum),flow/global_route_post.tcl)
ROUTE_HASH := $(call hash,$(GRT_HASH) $(shell $(call config_until,FINISH) | sha256sum),/dev/null)
FINAL_HASH := $(call hash,$(ROUTE_HASH) $(shell cat flow/config.mk | sha256sum),flow/final_report_pre.tcl)
FIX_HASH := $(call hash,$(FINAL_HASH),flow/route_edit.tcl flow/route_fix.tcl flow/route_fix_apply.tcl)
# The recovery stage's setup guard and hold floor (ps at SS and FF, flow/recover.tcl).
RECOVER_SETUP_GUARD ?= 40
RECOVER_HOLD_FLOOR ?= 10
RECOVER_HASH := $(call hash,$(FIX_HASH) $(RECOVER_SETUP_GUARD) $(RECOVER_HOLD_FLOOR),flow/recover.tcl flow/recover_apply.tcl)

.PHONY: synth floorplan place place_repair cts grt route final route_fix recover check_placement

synth: $(STAMPS)/synth-$(SYNTH_HASH)

$(STAMPS)/synth-$(SYNTH_HASH):
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	mkdir -p $(STAMPS) && rm -f $(STAMPS)/synth-* && touch $@

floorplan: $(STAMPS)/floorplan-$(FLOORPLAN_HASH)

$(STAMPS)/floorplan-$(FLOORPLAN_HASH): | $(STAMPS)/synth-$(SYNTH_HASH)
	python3 flow/floorplan.py --netlist $(FLOW_RESULTS)/1_2_yosys.v --output $(FLOW_WORK)/floorplan
	$(ORFS) do-floorplan
	rm -f $(STAMPS)/floorplan-* && touch $@

# CI stops here, after global placement and the scan stitch.
place: $(STAMPS)/place-$(PLACE_HASH)

$(STAMPS)/place-$(PLACE_HASH): | $(STAMPS)/floorplan-$(FLOORPLAN_HASH)
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	rm -f $(STAMPS)/place-* && touch $@

# The tree stage reads 3_place.odb, which the flow copies from the database before timing repair,
# so the repaired database takes its place.
place_repair: $(STAMPS)/repair-$(REPAIR_HASH)

$(STAMPS)/repair-$(REPAIR_HASH): | $(STAMPS)/place-$(PLACE_HASH)
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-3_6_place_repair_timing
	cp $(FLOW_RESULTS)/3_6_place_repair_timing.odb $(FLOW_RESULTS)/3_place.odb
	rm -f $(STAMPS)/repair-* && touch $@

cts: $(STAMPS)/cts-$(CTS_HASH)

$(STAMPS)/cts-$(CTS_HASH): | $(STAMPS)/repair-$(REPAIR_HASH)
	$(ORFS) do-cts
	rm -f $(STAMPS)/cts-* && touch $@

grt: $(STAMPS)/grt-$(GRT_HASH)

$(STAMPS)/grt-$(GRT_HASH): | $(STAMPS)/cts-$(CTS_HASH)
	$(ORFS) do-5_1_grt
	rm -f $(STAMPS)/grt-* && touch $@

route: $(STAMPS)/route-$(ROUTE_HASH)

$(STAMPS)/route-$(ROUTE_HASH): | $(STAMPS)/grt-$(GRT_HASH)
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	rm -f $(STAMPS)/route-* && touch $@

# The final stage writes 6_final.odb before extraction, then the GDS.
final: $(STAMPS)/final-$(FINAL_HASH)

$(STAMPS)/final-$(FINAL_HASH): | $(STAMPS)/route-$(ROUTE_HASH)
	$(ORFS) do-finish do-gds
	rm -f $(STAMPS)/final-* && touch $@

# The route edit moves access vias that the router left in spacing errors (flow/route_edit.tcl).
# The last slew misses and the SLVT share of the routed database are then repaired by swapping
# cells for other threshold voltages of the same footprint, so no wire changes. The result is the
# flow variant 'fixed', whose 6_final database and GDS are the ones signed off.
route_fix: $(STAMPS)/fix-$(FIX_HASH)

$(STAMPS)/fix-$(FIX_HASH): | $(STAMPS)/final-$(FINAL_HASH)
	mkdir -p $(FIXED_RESULTS)
	cp $(FLOW_RESULTS)/6_1_fill.odb $(FIXED_RESULTS)/6_fix_input.odb
	cp $(FLOW_RESULTS)/6_1_fill.sdc $(FIXED_RESULTS)/6_fix_input.sdc
	$(call ORFS_VARIANT,fixed) run RUN_SCRIPT=$(abspath flow/route_edit.tcl) RUN_LOG_NAME_STEM=6_route_edit
	$(call ORFS_VARIANT,fixed) run RUN_SCRIPT=$(abspath flow/route_fix.tcl) RUN_LOG_NAME_STEM=6_fix
	$(call ORFS_VARIANT,fixed) run RUN_SCRIPT=$(abspath flow/route_fix_apply.tcl) RUN_LOG_NAME_STEM=6_fix_apply
	$(call ORFS_VARIANT,fixed) do-6_report do-gds
	rm -f $(STAMPS)/fix-* && touch $@

# LEAKAGE RECOVERY
# Cells of the route-fixed database take a slower threshold voltage of the same footprint where
# setup and hold allow (flow/recover.tcl); no wire changes and the clock tree's cells stay. The
# result is the flow variant 'recovered', the frozen design that is signed off.
recover: $(STAMPS)/recover-$(RECOVER_HASH)

$(STAMPS)/recover-$(RECOVER_HASH): | $(STAMPS)/fix-$(FIX_HASH)
	rm -rf $(FROZEN_RESULTS) && mkdir -p $(FROZEN_RESULTS)
	cp $(FIXED_RESULTS)/6_final.odb $(FROZEN_RESULTS)/6_recover_input.odb
	cp $(FIXED_RESULTS)/6_1_fill.sdc $(FROZEN_RESULTS)/6_recover_input.sdc
	$(call ORFS_VARIANT,recovered) run RUN_SCRIPT=$(abspath flow/recover.tcl) RUN_LOG_NAME_STEM=6_recover \
		RECOVER_SETUP_GUARD=$(RECOVER_SETUP_GUARD) RECOVER_HOLD_FLOOR=$(RECOVER_HOLD_FLOOR)
	$(call ORFS_VARIANT,recovered) run RUN_SCRIPT=$(abspath flow/recover_apply.tcl) RUN_LOG_NAME_STEM=6_recover_apply
	$(call ORFS_VARIANT,recovered) do-6_report do-gds
	rm -f $(STAMPS)/recover-* && touch $@

check_placement: place
	$(ORFS) run RUN_SCRIPT=$(abspath scripts/check_placement.tcl) RUN_LOG_NAME_STEM=check_placement

include eco/kit.mk
include ir_budget.mk

# KIT-UPDATE ECO
# The ECO starts from the recovery stage's database once the kit update is written.
ECO_AFTER = $(STAMPS)/recover-$(RECOVER_HASH) $(KIT_DIR)/stamps/kit-$(KIT_HASH)
include eco/eco.mk

# LAYOUT PICTURE
.PHONY: layout_image

layout_image: recover
	QT_QPA_PLATFORM=offscreen LAYOUT_ODB=$(FROZEN_RESULTS)/6_final.odb LAYOUT_IMAGE=$(FLOW_WORK)/cpr_final.png \
		openroad -no_init -gui -no_splash flow/layout_image.tcl

# CELL COUNT
# The count synthesizes with every module kept, so that each unit can be counted alone.
COUNT_WORK := $(abspath build/count)
COUNT_HASH := $(call hash,$(NUM_PHASES) $(DONT_USE) $(shell $(call config_until,FLOORPLAN) | sha256sum),$(RTL) scripts/count_cells.py)

.PHONY: count

ifneq ($(filter count,$(MAKECMDGOALS)),)
ifeq ($(NUM_PHASES),)
$(error the count needs NUM_PHASES, as in make count NUM_PHASES=7)
endif
endif

count: $(COUNT_WORK)/stamps/$(NUM_PHASES)-$(COUNT_HASH)

$(COUNT_WORK)/stamps/$(NUM_PHASES)-$(COUNT_HASH):
	$(MAKE) -C $(FLOW_HOME) --no-print-directory \
		DESIGN_CONFIG=$(abspath flow/config.mk) \
		WORK_HOME=$(COUNT_WORK)/work \
		FLOW_VARIANT=phases_$(NUM_PHASES) \
		NUM_PHASES=$(NUM_PHASES) \
		DONT_USE_CELLS='$(DONT_USE)' \
		SYNTH_HIERARCHICAL=1 \
		SYNTH_MINIMUM_KEEP_SIZE=0 \
		do-yosys-canonicalize do-yosys
	python3 scripts/count_cells.py --phases $(NUM_PHASES) \
		$(COUNT_WORK)/work/results/asap7/cpr/phases_$(NUM_PHASES)/1_2_yosys.v >$(COUNT_WORK)/$(NUM_PHASES).txt.partial
	mv $(COUNT_WORK)/$(NUM_PHASES).txt.partial $(COUNT_WORK)/$(NUM_PHASES).txt
	mkdir -p $(COUNT_WORK)/stamps && rm -f $(COUNT_WORK)/stamps/$(NUM_PHASES)-* && touch $@

include tests.mk
include checks_sim.mk
include checks_layout.mk
# HAND-OFF VIEWS
# The views are those of the ECO database, with the kit update's extraction rules.
VIEWS_RESULTS ?= $(ECO_RESULTS)
VIEWS_RCX_RULES ?= $(KIT_RCX_RULES)
include views.mk

views: eco
