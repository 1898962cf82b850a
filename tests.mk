# TESTS
# Each sign-off run gets its own output folder, because a run empties its folder first.
SIGNOFF_JOBS ?= 8
PLACED_ODB := $(FLOW_RESULTS)/3_3_place_gp.odb

.PHONY: ci model_test bench mutants early

model_test:
	python3 -m pytest -q tests/test_model.py

bench:
	signoff run signoff/cpr.toml --only lock,design,bench --out build/signoff/bench -j $(SIGNOFF_JOBS)

mutants:
	signoff run signoff/cpr.toml --only mutants --out build/signoff/mutants -j $(SIGNOFF_JOBS)

early: place
	signoff run signoff/cpr.toml --early $(PLACED_ODB) --out build/signoff/early -j $(SIGNOFF_JOBS)

ci: model_test bench mutants place early check_placement
