include = "signoff/cpr.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/cpr/base/1_2_yosys.v"
odb = "build/flow/results/asap7/cpr/base/6_final.odb"
gds = "build/flow/results/asap7/cpr/base/6_final.gds"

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

[[fault]]
name = "scan_si_swap"
build = "python3 tests/faults/damage_scan.py swap build/flow/results/asap7/cpr/base/6_final.v"
command = "make scan_shift"
says = "flip-flops are on no chain"
needs = ["build/flow/results/asap7/cpr/base/6_final.v"]

[[fault]]
name = "scan_enable_tied_low"
build = "python3 tests/faults/damage_scan.py tie_scan_enable build/flow/results/asap7/cpr/base/6_final.v"
command = "make scan_shift"
says = "scan_out does not return the pattern"
needs = ["build/flow/results/asap7/cpr/base/6_final.v"]
