include = "signoff/cpr.limits.toml"
design = "design.json"

# About 50,000 cells with multipliers: proofs and gate-level runs get twice the time-outs.
patience = 2

[files]
synth = "build/flow/results/asap7/cpr/base/1_2_yosys.v"
odb = "build/flow/results/asap7/cpr/recovered/6_final.odb"
gds = "build/flow/results/asap7/cpr/recovered/6_final.gds"

# BENCH
# A thirteenth run of the bench, beside the twelve of design.json (the most that a bench holds):
# coefficient writes 1 to 12 cycles before a reset, and a commit after it.
[[extra_bench]]
top = "cpr_tb"
files = ["tb/cpr_tb.sv"]
plusargs = ["+test=coefficient_resets"]

# MEMORIES
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/cpr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpr_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after floorplan and the chains are stitched after global placement"

# OWN CHECKS ON A BAD INPUT
[[fault]]
patch = "tests/faults/packet_pipe_reset.patch"
command = "make reset_x"
says = "RESET X FAIL: control output unknown after reset"

# A coefficient write that a reset holds in its pipe lands after the reset; the run
# coefficient_resets commits after resets 1 to 12 cycles after a write.
[[fault]]
patch = "tests/faults/coefficient_write_pipe_reset.patch"
command = "make bench_phases BENCH_PHASES=6 BENCH_RUNS=coefficient_resets"
says = "BENCH PHASES FAIL: 1 of 1 runs failed: NUM_PHASES = 6 coefficient_resets"

# A cosine that only the twelve-phase lanes use.
[[fault]]
patch = "tests/faults/phase_lane_cosine_12.patch"
command = "make bench_phases BENCH_PHASES=12"
says = "BENCH PHASES FAIL: 5 of 13 runs failed"

# The swap takes two neighbours of one chain. Whether the check then reports a broken chain or
# flip-flops left off every chain depends on the chain order, which follows placement (run
# full-3: "2 flip-flops are on no chain"), so the expected message is the failure line alone.
[[fault]]
name = "scan_si_swap"
build = "python3 tests/faults/damage_scan.py swap build/flow/results/asap7/cpr/recovered/6_final.v"
command = "make scan_shift"
says = "SCAN SHIFT FAIL"
needs = ["build/flow/results/asap7/cpr/recovered/6_final.v"]

# The flip-flop whose scan enable is tied low captures its functional input. Whether that is
# unknown or a known wrong value follows the netlist (run full-5: "scan_out is x at clock"; run
# full-6: "chain 3: scan_out does not return the pattern"), so the expected message is the
# failure line alone.
[[fault]]
name = "scan_enable_tied_low"
build = "python3 tests/faults/damage_scan.py tie_scan_enable build/flow/results/asap7/cpr/recovered/6_final.v"
command = "make scan_shift"
says = "SCAN SHIFT FAIL"
needs = ["build/flow/results/asap7/cpr/recovered/6_final.v"]

[[fault]]
name = "macro_off_grid"
build = "openroad -no_init -exit tests/faults/placement_macro_off_grid.tcl"
command = "make check_placement"
says = "is off the site and row grid"
needs = ["build/flow/results/asap7/cpr/base/3_3_place_gp.odb", "build/flow/results/asap7/cpr/base/2_floorplan.odb"]

[[fault]]
patch = "tests/faults/shift_sdc_missing_port.patch"
command = "make check_placement"
says = "queries in cpr_shift.sdc match nothing"
needs = ["build/flow/results/asap7/cpr/base/3_3_place_gp.odb", "build/flow/results/asap7/cpr/base/2_floorplan.odb"]

[[fault]]
name = "layout_slvt_swap"
build = "openroad -exit -no_init tests/faults/layout_slvt_swap.tcl"
command = "make check_layout LAYOUT_CHECK_SESSIONS=layout CHECK_ITEMS='SLVT share'"
says = "FAIL SLVT share"
needs = ["build/flow/results/asap7/cpr/recovered/6_final.odb", "build/flow/results/asap7/cpr/base/2_floorplan.odb"]

[[fault]]
name = "layout_core_shrink"
build = "openroad -exit -no_init tests/faults/layout_core_shrink.tcl"
command = "make check_layout LAYOUT_CHECK_SESSIONS=layout CHECK_ITEMS=utilization"
says = "FAIL utilization"
needs = ["build/flow/results/asap7/cpr/recovered/6_final.odb", "build/flow/results/asap7/cpr/base/2_floorplan.odb"]

[[fault]]
name = "layout_m7_wire"
build = "openroad -exit -no_init tests/faults/layout_m7_wire.tcl"
command = "make check_layout LAYOUT_CHECK_SESSIONS=layout CHECK_ITEMS='M7 free tracks'"
says = "FAIL M7 free tracks"
needs = ["build/flow/results/asap7/cpr/recovered/6_final.odb", "build/flow/results/asap7/cpr/base/2_floorplan.odb"]

[[fault]]
name = "layout_port_clock_late"
build = "openroad -exit -no_init tests/faults/layout_port_clock_late.tcl"
command = "make check_layout LAYOUT_CHECK_SESSIONS=fast CHECK_ITEMS='fast port registers'"
says = "FAIL fast port registers"
needs = ["build/flow/results/asap7/cpr/recovered/6_final.odb", "build/flow/results/asap7/cpr/recovered/6_final.spef", "build/flow/results/asap7/cpr/base/2_floorplan.odb"]

[[fault]]
name = "layout_clock_weak"
build = "openroad -exit -no_init tests/faults/layout_clock_weak.tcl"
command = "make check_layout LAYOUT_CHECK_SESSIONS=typical CHECK_ITEMS='typical clock slew'"
says = "FAIL typical clock slew"
needs = ["build/flow/results/asap7/cpr/recovered/6_final.odb", "build/flow/results/asap7/cpr/recovered/6_final.spef", "build/flow/results/asap7/cpr/base/2_floorplan.odb"]
