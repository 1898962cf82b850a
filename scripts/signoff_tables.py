#!/usr/bin/env python3
"""Tables for the records from one sign-off output folder.

    python3 scripts/signoff_tables.py build/signoff/full

prints, from the folder that `signoff run ... --out FOLDER` wrote:
- the power groups of report.json (mW at the power check's corner);
- the standard cells' leakage by threshold-voltage flavour from power/instances.tsv (every
  instance but the memories, by the flavour that ends the cell's name);
- the setup slack distribution at SS of each mode from timing/MODE/SS/sta.tsv (one worst slack
  per endpoint).

It fails when a file or a column is missing, when a cell has no flavour, or when a line of a
table does not parse.
"""
import csv
import json
import sys
from pathlib import Path

GROUPS = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
          "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
MACRO_PREFIX = "fakeregfile"
BINS_PS = [10, 25, 50, 100]


def fail(message):
    print(f"signoff tables: {message}", file=sys.stderr)
    sys.exit(1)


def power_groups(folder):
    path = folder / "report.json"
    if not path.is_file():
        fail(f"no {path}")
    figures = json.loads(path.read_text()).get("figures", {})
    missing = [name for name in GROUPS if name not in figures]
    if missing:
        fail(f"{path} has no figure {', '.join(missing)}")
    print("power group (mW)")
    for name in GROUPS:
        print(f"  {name[:-3]:<24} {figures[name]:10.4f}")


def leakage(folder):
    path = folder / "power" / "instances.tsv"
    if not path.is_file():
        fail(f"no {path}")
    cells = {vt: 0 for vt in FLAVOURS}
    watts = {vt: 0.0 for vt in FLAVOURS}
    memories = 0.0
    with path.open() as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        for column in ("instance", "cell", "leakage_w"):
            if column not in (reader.fieldnames or []):
                fail(f"{path} has no column {column}")
        for row in reader:
            cell = row["cell"]
            try:
                value = float(row["leakage_w"])
            except (TypeError, ValueError):
                fail(f"{path}: cannot read the leakage of {row.get('instance')}")
            if cell.startswith(MACRO_PREFIX):
                memories += value
                continue
            vt = cell.rsplit("_", 1)[-1] if "_ASAP7_75t_" in cell else None
            if vt not in FLAVOURS:
                fail(f"{path}: {cell} has no flavour")
            # Fill and taps have no Liberty model and no leakage, and do not count as cells.
            if cell.startswith(("FILLER", "DECAP", "TAPCELL")):
                if value:
                    fail(f"{path}: {cell} leaks")
                continue
            cells[vt] += 1
            watts[vt] += value
    total_cells = sum(cells.values())
    total = sum(watts.values())
    if not total_cells or total <= 0:
        fail(f"{path} holds no standard cell with leakage")
    print("standard-cell leakage by flavour")
    for vt, name in FLAVOURS.items():
        print(f"  {name:<5} {cells[vt]:7d} ({100 * cells[vt] / total_cells:5.2f}%)"
              f" {watts[vt] * 1e6:9.2f} uW ({100 * watts[vt] / total:5.1f}%)")
    print(f"  all   {total_cells:7d}          {total * 1e6:9.2f} uW")
    print(f"  memories {memories * 1e6:.2f} uW")


def slack(folder):
    modes = sorted(path.parent.parent.name for path in folder.glob("timing/*/SS/sta.tsv"))
    if not modes:
        fail(f"no timing/MODE/SS/sta.tsv under {folder}")
    print("setup slack at SS (endpoints within each figure of zero)")
    for mode in modes:
        slacks = []
        path = folder / "timing" / mode / "SS" / "sta.tsv"
        for number, line in enumerate(path.read_text().splitlines(), 1):
            fields = line.split("\t")
            if fields[0] != "slack" or fields[1] != "max":
                continue
            # slack, max, check, is output, slack (ns), endpoint, startpoint
            try:
                slacks.append(float(fields[4]) * 1000.0)
            except (IndexError, ValueError):
                fail(f"{path}:{number}: cannot read '{line}'")
        if not slacks:
            fail(f"{path} has no setup slack")
        counts = ", ".join(f"{sum(1 for value in slacks if value < limit)} within {limit} ps"
                           for limit in BINS_PS)
        print(f"  {mode}: {len(slacks)} endpoints, worst {min(slacks):+.3f} ps; {counts}")


def main():
    if len(sys.argv) != 2:
        fail("usage: signoff_tables.py SIGNOFF_OUTPUT_FOLDER")
    folder = Path(sys.argv[1])
    if not folder.is_dir():
        fail(f"no folder {folder}")
    power_groups(folder)
    leakage(folder)
    slack(folder)


if __name__ == "__main__":
    main()
