#!/usr/bin/env python3
import argparse
import random
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_models import FLIP_FLOP, SCAN_FLOP, CheckError, read_netlist, used_cells, write_cell_models  # noqa: E402

CHAIN_COUNT = 16
EXTRA_CYCLES = 128                                # checked clocks beyond the longest chain
TIME_LIMIT = 1800
ROOT = Path(__file__).resolve().parent.parent
MACRO_MODEL = ROOT / "sim/fakeregfile_64x64.sv"
TESTBENCH = ROOT / "tests/scan_shift_tb.sv"


# TRACE
def drivers_of(netlist, directions):
    drivers = {}
    for name, (master, connections) in netlist.instances.items():
        pins = directions.get(master, {})
        for pin, bits in connections.items():
            if pins.get(pin) == "output":
                for bit in bits:
                    drivers.setdefault(bit, []).append((name, pin))
    for left, right in netlist.aliases:
        drivers.setdefault(left, []).append((None, right))
    return drivers


# From scan_out back to scan_in. The flip-flops come out in that order.
def trace_chain(chain, netlist, drivers):
    net = f"scan_out[{chain}]"
    flops = []
    inverters = 0
    seen = set()
    while True:
        if net in seen:
            raise CheckError(f"chain {chain} loops at net {net}")
        seen.add(net)

        if netlist.ports.get(net) == "input":
            if net != f"scan_in[{chain}]":
                raise CheckError(f"chain {chain} starts at port {net}, not scan_in[{chain}]")
            return flops, inverters

        found = drivers.get(net, [])
        if len(found) != 1:
            raise CheckError(f"chain {chain} is broken: net {net} has {len(found)} drivers")
        name, pin = found[0]
        if name is None:
            net = pin
            continue

        master, connections = netlist.instances[name]
        if SCAN_FLOP.match(master) and pin == "QN":
            flops.append(name)
            source = "SI"
        elif master.startswith(("BUF", "HB")) and pin == "Y":
            source = "A"
        elif master.startswith(("INV", "CKINV")) and pin == "Y":
            inverters += 1
            source = "A"
        else:
            raise CheckError(f"chain {chain} is broken: net {net} is driven by {master} {name}")
        if source not in connections:
            raise CheckError(f"chain {chain} is broken: {source} of {name} is unconnected")
        net = connections[source][0]


# SIMULATION
def simulate(netlist_path, models, patterns, work):
    pattern_file = work / "patterns.txt"
    result_file = work / "results.txt"
    pattern_file.write_text("".join(
        "".join(str(patterns[chain][cycle]) for chain in reversed(range(CHAIN_COUNT))) + "\n"
        for cycle in range(len(patterns[0]))))
    result_file.unlink(missing_ok=True)

    image = work / "scan_shift.vvp"
    started = time.monotonic()
    compiled = subprocess.run(
        ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(image),
         str(models), str(MACRO_MODEL), str(netlist_path), str(TESTBENCH)],
        capture_output=True, text=True, timeout=TIME_LIMIT)
    (work / "iverilog.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        first = (compiled.stderr or compiled.stdout).strip().splitlines()
        raise CheckError(f"iverilog failed: {first[0] if first else 'no message'}")
    compile_seconds = time.monotonic() - started

    started = time.monotonic()
    ran = subprocess.run(
        ["vvp", "-n", str(image), f"+patterns={pattern_file}", f"+results={result_file}",
         f"+cycles={len(patterns[0])}"],
        capture_output=True, text=True, timeout=TIME_LIMIT)
    (work / "vvp.log").write_text(ran.stdout + ran.stderr)
    if ran.returncode != 0 or "FAIL" in ran.stdout:
        last = (ran.stdout + ran.stderr).strip().splitlines()
        raise CheckError(f"vvp failed: {last[-1] if last else f'exit {ran.returncode}'}")
    run_seconds = time.monotonic() - started

    lines = result_file.read_text().split() if result_file.is_file() else []
    if not lines or lines[-1] != "end" or len(lines) != len(patterns[0]) + 1:
        raise CheckError("the simulation wrote an incomplete result file")
    outputs = [[line[CHAIN_COUNT - 1 - chain] for line in lines[:-1]] for chain in range(CHAIN_COUNT)]
    return outputs, compile_seconds, run_seconds


def returned_delay(sent, received):
    for delay in range(len(sent) - 32):
        for invert in (0, 1):
            if all(received[cycle] == str(sent[cycle - delay] ^ invert)
                   for cycle in range(delay, len(sent))):
                return delay, invert
    return None


def check_outputs(chain, length, invert, sent, received):
    for cycle in range(length, len(sent)):
        if received[cycle] not in "01":
            return f"chain {chain}: scan_out is {received[cycle]} at clock {cycle}, after {length} stages were filled"
    for cycle in range(length, len(sent)):
        if received[cycle] != str(sent[cycle - length] ^ invert):
            found = returned_delay(sent, received)
            if found is None:
                return f"chain {chain}: scan_out does not return the pattern (first mismatch at clock {cycle})"
            return (f"chain {chain}: pattern returns after {found[0]} clocks"
                    f"{' inverted' if found[1] else ''}, netlist gives {length}{' inverted' if invert else ''}")
    return None


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--work", default="build/simcheck/scan")
    arguments = parser.parse_args()

    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    netlist = read_netlist(arguments.netlist)
    models = work / "cell_models.v"
    directions = write_cell_models(used_cells(netlist), models, work)
    drivers = drivers_of(netlist, directions)

    # Chains from the netlist
    chains = []
    on_chain = {}
    for chain in range(CHAIN_COUNT):
        flops, inverters = trace_chain(chain, netlist, drivers)
        for flop in flops:
            if flop in on_chain:
                raise CheckError(f"flip-flop {flop} is on chains {on_chain[flop]} and {chain}")
            on_chain[flop] = chain
        invert = (len(flops) + inverters) % 2
        chains.append((len(flops), invert))
        print(f"chain {chain:2d}: {len(flops):4d} flip-flops, {inverters} inverters, "
              f"{'inverting' if invert else 'non-inverting'}")

    flip_flops = [name for name, (master, _) in netlist.instances.items() if FLIP_FLOP.match(master)]
    off_chain = [name for name in flip_flops if name not in on_chain]
    print(f"{len(flip_flops)} flip-flops in the netlist, {len(on_chain)} on the chains")
    if off_chain:
        raise CheckError(f"{len(off_chain)} flip-flops are on no chain, for example {off_chain[0]}")

    # Shift
    cycles = max(length for length, _ in chains) + EXTRA_CYCLES
    patterns = []
    for chain in range(CHAIN_COUNT):
        generator = random.Random(7919 * (chain + 1))
        patterns.append([generator.getrandbits(1) for _ in range(cycles)])
    outputs, compile_seconds, run_seconds = simulate(Path(arguments.netlist).resolve(), models, patterns, work)
    print(f"Icarus: {compile_seconds:.0f} s to compile, {run_seconds:.0f} s for {cycles} shift clocks")

    failures = [message for message in (
        check_outputs(chain, length, invert, patterns[chain], outputs[chain])
        for chain, (length, invert) in enumerate(chains)) if message]
    for message in failures[1:]:
        print(message)
    if failures:
        raise CheckError(failures[0])
    print(f"SCAN SHIFT PASS: {CHAIN_COUNT} chains, {len(on_chain)} flip-flops, {cycles} clocks")


if __name__ == "__main__":
    try:
        main()
    except (CheckError, subprocess.TimeoutExpired, OSError) as error:
        print(f"SCAN SHIFT FAIL: {error}")
        sys.exit(1)
    except Exception as error:
        print(f"SCAN SHIFT FAIL: {type(error).__name__} in the check itself: {error}")
        sys.exit(1)
