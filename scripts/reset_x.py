#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_models import CheckError, read_netlist, used_cells, write_cell_models  # noqa: E402

TIME_LIMIT = 1800
ROOT = Path(__file__).resolve().parent.parent
MACRO_MODEL = ROOT / "sim/fakeregfile_64x64.sv"
TESTBENCH = ROOT / "tests/reset_x_tb.sv"
CELL_REFERENCE = re.compile(r"\b(\w+_ASAP7_75t_(?:L|R|SL|SRAM))\b")


def rtl_sources(work):
    design = json.loads((ROOT / "design.json").read_text())
    files = [ROOT / name for name in design["files"]]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise CheckError(f"RTL file {missing[0]} not found")

    # The RTL instantiates library cells (the clock gate) by name.
    used = {}
    for path in files:
        for master in CELL_REFERENCE.findall(path.read_text()):
            used.setdefault(master, set())
    models = work / "cell_models.v"
    write_cell_models(used, models, work)
    return [models, *files]


def gate_sources(netlist_path, work):
    netlist = read_netlist(netlist_path)
    models = work / "cell_models.v"
    write_cell_models(used_cells(netlist), models, work)
    return [models, Path(netlist_path).resolve()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gates", metavar="NETLIST")
    parser.add_argument("--work")
    arguments = parser.parse_args()

    work = Path(arguments.work or ("build/simcheck/reset_x_gates" if arguments.gates else "build/simcheck/reset_x_rtl"))
    work = work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    sources = gate_sources(arguments.gates, work) if arguments.gates else rtl_sources(work)

    image = work / "reset_x.vvp"
    image.unlink(missing_ok=True)
    started = time.monotonic()
    compiled = subprocess.run(
        ["iverilog", "-g2012", "-s", "reset_x_tb", "-o", str(image),
         *map(str, sources), str(MACRO_MODEL), str(TESTBENCH)],
        capture_output=True, text=True, timeout=TIME_LIMIT)
    (work / "iverilog.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        first = (compiled.stderr or compiled.stdout).strip().splitlines()
        raise CheckError(f"iverilog failed: {first[0] if first else 'no message'}")
    compile_seconds = time.monotonic() - started

    started = time.monotonic()
    ran = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=TIME_LIMIT)
    (work / "vvp.log").write_text(ran.stdout + ran.stderr)
    run_seconds = time.monotonic() - started
    lines = [line for line in ran.stdout.splitlines() if line.strip()]
    verdicts = [line for line in lines if line.startswith("RESET X ")]
    for line in lines:
        if line not in verdicts and "$finish called" not in line:
            print(line)
    print(f"Icarus: {compile_seconds:.0f} s to compile, {run_seconds:.0f} s to run")
    if ran.returncode != 0 or len(verdicts) != 1:
        raise CheckError(f"vvp ended without a verdict (exit {ran.returncode})")
    if not verdicts[0].startswith("RESET X PASS"):
        raise CheckError(verdicts[0].removeprefix("RESET X FAIL: "))
    print(verdicts[0])


if __name__ == "__main__":
    try:
        main()
    except (CheckError, subprocess.TimeoutExpired, OSError) as error:
        print(f"RESET X FAIL: {error}")
        sys.exit(1)
    except Exception as error:
        print(f"RESET X FAIL: {type(error).__name__} in the check itself: {error}")
        sys.exit(1)
