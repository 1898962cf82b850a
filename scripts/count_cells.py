#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
BUFFER = re.compile(r"^(BUF|HB)")
TIE = re.compile(r"^TIE")
FLIP_FLOP = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")
MODULE = re.compile(r"^module\s+(\\\S+|[\w$]+)\s*\(")
INSTANCE = re.compile(r"^\s*(\\\S+|[\w$]+)\s+(\\\S+|[\w$]+)\s*\($")


def read_modules(path):
    modules = {}
    current = None
    for line in Path(path).read_text().splitlines():
        found = MODULE.match(line)
        if found:
            current = modules.setdefault(found.group(1).lstrip("\\"), [])
            continue
        if line.startswith("endmodule"):
            current = None
            continue
        found = INSTANCE.match(line)
        if current is not None and found and found.group(1) not in ("module", "input", "output", "wire"):
            current.append(found.group(1).lstrip("\\"))
    return modules


def leaf_counts(name, modules, cache):
    if name not in cache:
        counts = Counter()
        for master in modules[name]:
            if master in modules:
                counts.update(leaf_counts(master, modules, cache))
            else:
                counts[master] += 1
        cache[name] = counts
    return cache[name]


def figures(counts):
    cells = sum(number for master, number in counts.items() if STANDARD_CELL.search(master))
    buffers_and_ties = sum(
        number for master, number in counts.items() if BUFFER.match(master) or TIE.match(master)
    )
    flip_flops = sum(number for master, number in counts.items() if FLIP_FLOP.match(master))
    clock_gates = sum(number for master, number in counts.items() if CLOCK_GATE.match(master))
    macros = sum(number for master, number in counts.items() if not STANDARD_CELL.search(master))
    return cells, cells - buffers_and_ties, flip_flops, clock_gates, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--phases", required=True)
    parser.add_argument("--top", default="cpr")
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    modules = read_modules(arguments.netlist)
    if arguments.top not in modules:
        sys.exit(f"count_cells: no module {arguments.top} in {arguments.netlist}")
    cache = {}

    # A unit is an RTL module under the top. Synthesis names each copy MODULE$PATH.
    units = {}
    glue = Counter()
    for master in modules[arguments.top]:
        if master in modules:
            unit = master.split("$")[0]
            instances, counts = units.get(unit, (0, Counter()))
            units[unit] = (instances + 1, counts + leaf_counts(master, modules, cache))
        else:
            glue[master] += 1
    units[f"{arguments.top} (top level)"] = (1, glue)

    header = ("unit", "copies", "cells", "without buffers and ties", "flip-flops", "clock gates", "macros")
    rows = []
    for unit, (instances, counts) in sorted(units.items(), key=lambda item: -figures(item[1][1])[0]):
        rows.append((unit, instances, *figures(counts)))
    total = figures(leaf_counts(arguments.top, modules, cache))
    rows.append(("total", "", *total))

    print(f"NUM_PHASES {arguments.phases}")
    print("Standard cells at first synthesis, with every module kept. Macros are not counted as cells.")
    print()
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(value).ljust(widths[0]) if index == 0 else str(value).rjust(widths[index])
                        for index, value in enumerate(row)))


if __name__ == "__main__":
    main()
