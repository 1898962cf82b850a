# TESTS
# Each sign-off run gets its own output folder, because a run empties its folder first.
SIGNOFF_JOBS ?= 8
PLACED_ODB := $(FLOW_RESULTS)/3_3_place_gp.odb

.PHONY: ci model_test bench bench_phases mutants early signoff own_checks own_checks_eco

model_test:
	python3 -m pytest -q tests/test_model.py tests/test_kit_update.py

# Coverage runs with the bench from RTL freeze on.
bench:
	signoff run signoff/cpr.toml --only lock,design,bench,coverage --out build/signoff/bench -j $(SIGNOFF_JOBS)

# The bench at the other values of NUM_PHASES, on copies of rtl/cpr.sv and vectors written for
# each value (the sign-off's bench runs at the RTL's default, and a bench may not override it).
BENCH_PHASES ?= 7 8 9 10 11 12
BENCH_RUNS ?=
bench_phases:
	python3 scripts/bench_phases.py --phases '$(BENCH_PHASES)' --runs '$(BENCH_RUNS)' -j $(SIGNOFF_JOBS)

mutants:
	signoff run signoff/cpr.toml --only mutants --out build/signoff/mutants -j $(SIGNOFF_JOBS)

early: place
	signoff run signoff/cpr.toml --early $(PLACED_ODB) --out build/signoff/early -j $(SIGNOFF_JOBS)

ci: model_test bench bench_phases mutants place early check_placement

# SIGN-OFF
# The full sign-off rebuilds the layout to GDS, then runs the sign-off command and the project's
# own checks. Every part runs even when an earlier one fails, and the target fails if any did.
# The frozen design's sign-off runs while the ECO is built from its database; the own checks
# follow one at a time, since they share work folders. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv.
.PHONY: signoff_frozen signoff_eco

signoff:
	status=0; \
	$(MAKE) --no-print-directory -k -j2 signoff_frozen signoff_eco || status=1; \
	$(MAKE) --no-print-directory own_checks || status=1; \
	$(MAKE) --no-print-directory own_checks_eco || status=1; \
	exit $$status

signoff_frozen: recover
	signoff run signoff/cpr.toml $(SIGNOFF_FLAGS) --out build/signoff/full -j $(SIGNOFF_JOBS)

signoff_eco: eco eco_synth
	signoff run signoff/cpr_eco.toml $(SIGNOFF_FLAGS) --out build/signoff/eco -j $(SIGNOFF_JOBS)

# The project's own checks on the RTL at other parameters and on the final layout and netlist, each
# run even when another fails.
own_checks:
	$(MAKE) --no-print-directory -k bench_phases scan_shift reset_x reset_x_gates check_layout ir_budget

# The same checks on the ECO database, with its change count against the frozen one.
own_checks_eco:
	$(MAKE) --no-print-directory -k scan_shift reset_x_gates check_layout ir_budget eco_count \
		SCAN_NETLIST=$(ECO_RESULTS)/6_final.v LAYOUT_CHECK_VARIANT=eco \
		IR_ODB=$(ECO_RESULTS)/6_final.odb IR_POWER=build/signoff/eco/power/instances.tsv IR_VARIANT=ir_eco
