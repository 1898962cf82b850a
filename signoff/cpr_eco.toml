include = "signoff/cpr.limits.toml"
name = "cpr-eco"
design = "design.json"

# About 50,000 cells with multipliers: proofs and gate-level runs get twice the time-outs.
patience = 2

# The frozen database is the route fix's, the ECO's is its own variant. The kit update writes the
# Liberty copies without the banned cells and the scaled extraction rules.
[vars]
flow = "build/flow/results/asap7/cpr"
frozen = "build/flow/results/asap7/cpr/recovered"
eco = "build/flow/results/asap7/cpr/eco"
kit = "build/kit"

# The frozen netlist holds banned cells, which the kit update's Liberty lacks, so equivalence and
# gate-level simulation take the frozen RTL synthesized with them barred (make eco_synth).
[files]
synth = "$flow/eco_synth/1_2_yosys.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

# CORNERS
# The cells come only from the copies, so a banned cell left in the layout has no model.
[[corner]]
name = "SS"
lib = ["$kit/lib/*_SS_*"]
rcx = "$kit/rcx_patterns.rules"

[[corner]]
name = "TT"
lib = ["$kit/lib/*_TT_*"]
rcx = "$kit/rcx_patterns.rules"

[[corner]]
name = "FF"
lib = ["$kit/lib/*_FF_*"]
rcx = "$kit/rcx_patterns.rules"

# FROZEN
# The split cells restructure logic and the memory clock buffers are sized up, so the outline,
# the ports and the pins are held, not the logic or the clock tree.
[frozen]
start = "$frozen/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]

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
name = "eco_macro_moved"
build = "openroad -exit -no_init tests/faults/eco_macro_moved.tcl"
command = "make eco_count"
says = "ECO COUNT FAIL: 1 macros differ"
needs = ["build/flow/results/asap7/cpr/eco/6_final.odb", "build/flow/results/asap7/cpr/recovered/6_final.odb"]

[[fault]]
name = "eco_banned_left"
build = "openroad -exit -no_init tests/faults/eco_banned_left.tcl"
command = "make eco_count"
says = "ECO COUNT FAIL: 1 banned instances left"
needs = ["build/flow/results/asap7/cpr/eco/6_final.odb", "build/flow/results/asap7/cpr/recovered/6_final.odb"]

[[fault]]
name = "eco_clock_weak"
build = "env FAULT_ODB=build/flow/results/asap7/cpr/eco/6_final.odb openroad -exit -no_init tests/faults/layout_clock_weak.tcl"
command = "make check_layout LAYOUT_CHECK_VARIANT=eco LAYOUT_CHECK_SESSIONS=typical CHECK_ITEMS='typical clock slew'"
says = "FAIL typical clock slew"
needs = ["build/flow/results/asap7/cpr/eco/6_final.odb", "build/flow/results/asap7/cpr/eco/6_final.spef", "build/flow/results/asap7/cpr/base/2_floorplan.odb"]
