# SIMULATION CHECKS
# Both gate-level checks take the final netlist unless told otherwise, as in
# make scan_shift SCAN_NETLIST=build/simcheck/3_6_place_repair_timing.v
SCAN_NETLIST ?= build/flow/results/asap7/cpr/recovered/6_final.v
GATE_NETLIST ?= $(SCAN_NETLIST)

.PHONY: scan_shift reset_x reset_x_gates placed_netlist

scan_shift:
	python3 scripts/scan_shift.py $(SCAN_NETLIST)

reset_x:
	python3 scripts/reset_x.py

reset_x_gates:
	python3 scripts/reset_x.py --gates $(GATE_NETLIST)

# PLACED NETLIST
# A netlist of the placed database, for the checks before the final stage exists.
placed_netlist: build/simcheck/3_6_place_repair_timing.v

build/simcheck/3_6_place_repair_timing.v: build/flow/results/asap7/cpr/base/3_6_place_repair_timing.odb
	mkdir -p $(@D)
	NETLIST_ODB=$< NETLIST_VERILOG=$@.partial openroad -no_init -exit scripts/write_netlist.tcl
	mv $@.partial $@
