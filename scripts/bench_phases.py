#!/usr/bin/env python3
"""Run the testbench at other values of NUM_PHASES than the RTL's default.

The sign-off's bench runs cpr at the parameter default of rtl/cpr.sv, and a bench may not
override a parameter. This check builds the bench in Verilator, once for each value asked for,
on a copy of rtl/cpr.sv whose NUM_PHASES default is that value (the only line that differs), with
vector files that tests/gen_cases.py writes from the model for that value. Every run of
design.json's bench must end with BENCH PASS.
"""
import argparse
import json
import re
import shutil
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from cell_models import CheckError, write_cell_models  # noqa: E402

TOP_RTL = "rtl/cpr.sv"
CONFIG = "signoff/cpr.toml"
MACRO_MODEL = ROOT / "sim/fakeregfile_64x64.sv"
PARAMETER = re.compile(r"(parameter\b[^;=]*\bNUM_PHASES\s*=\s*)(\d+)")
CELL_REFERENCE = re.compile(r"\b(\w+_ASAP7_75t_(?:L|R|SL|SRAM))\b")
GENERATE_LIMIT = 900
BUILD_LIMIT = 1800
RUN_LIMIT = 300


def design():
    path = ROOT / "design.json"
    if not path.is_file():
        raise CheckError("design.json not found")
    found = json.loads(path.read_text())
    if TOP_RTL not in found["files"]:
        raise CheckError(f"design.json does not list {TOP_RTL}")
    return found


# The runs of design.json's bench, then those of the sign-off configuration's extra benches that
# build the same bench files.
def run_names(bench, wanted):
    entries = list(bench["plusargs"])
    config = ROOT / CONFIG
    if not config.is_file():
        raise CheckError(f"{CONFIG} not found")
    for extra in tomllib.loads(config.read_text()).get("extra_bench", []):
        if extra.get("top") == bench["top"] and extra.get("files") == bench["files"]:
            entries += extra.get("plusargs", [])
    names = []
    for entry in entries:
        found = re.fullmatch(r"\+test=(\w+)", entry)
        if not found:
            raise CheckError(f"bench plusargs entry '{entry}' is not +test=NAME")
        names.append(found.group(1))
    unknown = set(wanted) - set(names)
    if unknown:
        raise CheckError(f"unknown runs: {', '.join(sorted(unknown))}")
    return [name for name in names if not wanted or name in wanted]


def top_copy(phases, work):
    text = (ROOT / TOP_RTL).read_text()
    matches = PARAMETER.findall(text)
    if len(matches) != 1:
        raise CheckError(f"{TOP_RTL} has {len(matches)} NUM_PHASES defaults, not one")
    copy = work / "cpr.sv"
    copy.write_text(PARAMETER.sub(lambda m: f"{m.group(1)}{phases}", text))
    changed = [pair for pair in zip(text.splitlines(), copy.read_text().splitlines()) if pair[0] != pair[1]]
    if phases != int(matches[0][1]) and len(changed) != 1:
        raise CheckError(f"the copy of {TOP_RTL} differs in {len(changed)} lines, not one")
    return copy


def call(command, cwd, log, limit):
    started = time.monotonic()
    try:
        ran = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=limit)
    except subprocess.TimeoutExpired:
        log.write_text(f"time-out after {limit} s\n")
        return None, time.monotonic() - started
    log.write_text(ran.stdout + ran.stderr)
    return ran, time.monotonic() - started


def generate(phases, runs, work):
    cases = work / "tests" / "cases"
    if cases.exists():
        shutil.rmtree(cases)
    ran, seconds = call([sys.executable, str(ROOT / "tests/gen_cases.py"), "--num-phases", str(phases),
                         "--out", str(cases), *runs], ROOT, work / "gen_cases.log", GENERATE_LIMIT)
    if ran is None or ran.returncode != 0:
        raise CheckError(f"tests/gen_cases.py failed at NUM_PHASES = {phases} (see {work / 'gen_cases.log'})")
    missing = [name for name in runs if not (cases / f"{name}.hex").is_file()]
    if missing:
        raise CheckError(f"tests/gen_cases.py wrote no {missing[0]}.hex at NUM_PHASES = {phases}")
    return seconds


def build(phases, found, work, threads):
    sources = [work / "cpr.sv" if name == TOP_RTL else ROOT / name for name in found["files"]]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        raise CheckError(f"RTL file {missing[0]} not found")
    used = {}
    for path in sources:
        for master in CELL_REFERENCE.findall(path.read_text()):
            used.setdefault(master, set())
    models = work / "cell_models.v"
    write_cell_models(used, models, work / "cells")
    bench = [ROOT / name for name in found["bench"]["files"]]
    obj = work / "obj"
    if obj.exists():
        shutil.rmtree(obj)
    command = ["verilator", "--binary", "--timing", "--timescale", found["bench"].get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique", "-O1", "-j", str(threads),
               "--Mdir", str(obj), "--top-module", found["bench"]["top"], "-o", "bench",
               str(models), *map(str, sources), str(MACRO_MODEL), *map(str, bench)]
    ran, seconds = call(command, work, work / "verilator.log", BUILD_LIMIT)
    if ran is None or ran.returncode != 0 or not (obj / "bench").is_file():
        raise CheckError(f"Verilator failed at NUM_PHASES = {phases} (see {work / 'verilator.log'})")
    return seconds


def simulate(phases, name, work, period):
    log = work / f"run_{name}.log"
    ran, seconds = call([str(work / "obj" / "bench"), "+verilator+seed+1", f"+test={name}", f"+period_ns={period}"],
                        work, log, RUN_LIMIT)
    if ran is None:
        return f"time-out after {RUN_LIMIT} s", seconds
    # Verilator ends a run with its own report, in lines that begin with '- '.
    lines = [line for line in ran.stdout.splitlines() if line.strip() and not line.startswith("- ")]
    failures = [line for line in lines if "BENCH FAIL" in line or "%Error" in line]
    if ran.returncode != 0 or failures or not lines or lines[-1].strip() != "BENCH PASS":
        first = failures[0] if failures else (lines[-1] if lines else "no output")
        return f"{first.strip()} (exit {ran.returncode}, see {log})", seconds
    return None, seconds


def check_value(phases, found, runs, root, threads, period):
    work = root / str(phases)
    work.mkdir(parents=True, exist_ok=True)
    top_copy(phases, work)
    with ThreadPoolExecutor(2) as pool:
        generated = pool.submit(generate, phases, runs, work)
        built = pool.submit(build, phases, found, work, threads)
        generate_seconds, build_seconds = generated.result(), built.result()
    results = []
    for name in runs:
        failure, seconds = simulate(phases, name, work, period)
        results.append((name, failure, seconds))
    return generate_seconds, build_seconds, results


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--phases", default="7 8 9 10 11 12", help="values of NUM_PHASES (6 to 12)")
    parser.add_argument("--runs", default="", help="bench runs (default: every run of design.json)")
    parser.add_argument("--work", default="build/bench_phases")
    parser.add_argument("-j", "--jobs", type=int, default=8)
    arguments = parser.parse_args()

    values = [int(value) for value in arguments.phases.split()]
    if not values:
        raise CheckError("no NUM_PHASES value given")
    outside = [value for value in values if not 6 <= value <= 12]
    if outside:
        raise CheckError(f"NUM_PHASES = {outside[0]} is outside 6 to 12")
    for tool in ("verilator", "yosys"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} not found")
    found = design()
    runs = run_names(found["bench"], arguments.runs.split())
    period = found["clocks"][0]["period_ns"]
    root = (ROOT / arguments.work).resolve()
    root.mkdir(parents=True, exist_ok=True)

    # Each value builds on two threads beside its vector generation.
    workers = max(1, min(len(values), arguments.jobs // 2))
    failed = []
    total = 0
    with ThreadPoolExecutor(workers) as pool:
        futures = {value: pool.submit(check_value, value, found, runs, root, 2, period) for value in values}
        for value in values:
            generate_seconds, build_seconds, results = futures[value].result()
            print(f"NUM_PHASES = {value}: vectors {generate_seconds:.0f} s, Verilator {build_seconds:.0f} s")
            for name, failure, seconds in results:
                total += 1
                print(f"  {name:24} {'FAIL ' + failure if failure else 'pass'} ({seconds:.1f} s)")
                if failure:
                    failed.append(f"NUM_PHASES = {value} {name}")
    if failed:
        raise CheckError(f"{len(failed)} of {total} runs failed: {', '.join(failed)}")
    print(f"BENCH PHASES PASS: {total} runs at NUM_PHASES {', '.join(map(str, values))}")


if __name__ == "__main__":
    try:
        main()
    except (CheckError, OSError, json.JSONDecodeError, tomllib.TOMLDecodeError, KeyError) as error:
        print(f"BENCH PHASES FAIL: {error}")
        sys.exit(1)
    except Exception as error:
        print(f"BENCH PHASES FAIL: {type(error).__name__} in the check itself: {error}")
        sys.exit(1)
