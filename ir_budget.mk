# STATIC DROP AT THE MEMORY BUDGET
# The drop of VDD and VSS with the sign-off's power at the workload, each memory at its budget.
# IR_MEMORY_POWER=added keeps the table's memory power and adds IR_MEMORY_MW, as the sign-off
# counted the memories in run full-1.
IR_ODB ?= $(FROZEN_RESULTS)/6_final.odb
IR_POWER ?= build/signoff/full/power/instances.tsv
IR_MEMORY_CELL ?= fakeregfile_64x64
IR_MEMORY_MW ?= 1.5
IR_MEMORY_POWER ?= budget
IR_SUPPLY_V ?= 0.7
IR_LIMIT_PERCENT ?= 2.5
IR_VARIANT ?= ir
IR_LOG := $(FLOW_WORK)/logs/asap7/cpr/$(IR_VARIANT)/ir_budget.log

.PHONY: ir_budget

ir_budget:
	$(call ORFS_VARIANT,$(IR_VARIANT)) run RUN_SCRIPT=$(abspath scripts/ir_budget.tcl) RUN_LOG_NAME_STEM=ir_budget \
		IR_ODB=$(abspath $(IR_ODB)) IR_POWER=$(abspath $(IR_POWER)) IR_MEMORY_CELL=$(IR_MEMORY_CELL) \
		IR_MEMORY_MW=$(IR_MEMORY_MW) IR_MEMORY_POWER=$(IR_MEMORY_POWER) IR_SUPPLY_V=$(IR_SUPPLY_V) \
		IR_LIMIT_PERCENT=$(IR_LIMIT_PERCENT)
	@tail -n 1 $(IR_LOG) | grep -qx 'IR BUDGET PASS' || { echo "IR BUDGET FAIL: no closing line in $(IR_LOG)"; exit 1; }

# GRID TRIAL
# Lays flow/pdn.tcl on a copy of a routed database and runs the drop on it with the power table
# as it is (the memories at their Liberty power, as the sign-off counts them), e.g.
#   make grid_trial GRID_TRIAL_ODB=... IR_POWER=build/signoff/full/power/instances.tsv
GRID_TRIAL_ODB ?= $(FROZEN_RESULTS)/6_final.odb
GRID_TRIAL_RESULT := $(FLOW_WORK)/results/asap7/cpr/grid_trial/6_grid_trial.odb

.PHONY: grid_trial

grid_trial:
	mkdir -p $(dir $(GRID_TRIAL_RESULT))
	GRID_TRIAL_INPUT=$(abspath $(GRID_TRIAL_ODB)) GRID_TRIAL_OUTPUT=$(GRID_TRIAL_RESULT) PDN_TCL=$(abspath flow/pdn.tcl) \
		openroad -no_init -no_splash -exit scripts/grid_trial.tcl | tee $(FLOW_WORK)/grid_trial.log
	@grep -q '^Grid trial: wrote' $(FLOW_WORK)/grid_trial.log || { echo "GRID TRIAL FAIL: see $(FLOW_WORK)/grid_trial.log"; exit 1; }
	$(MAKE) --no-print-directory ir_budget IR_ODB=$(GRID_TRIAL_RESULT) IR_MEMORY_POWER=added IR_MEMORY_MW=0 IR_VARIANT=ir_grid_trial
