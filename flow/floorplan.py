#!/usr/bin/env python3
import argparse
import math
import re
from pathlib import Path

TARGET_UTILIZATION = 0.51

# GRIDS
M4_PITCH, M4_OFFSET = 0.048, 0.012
M5_PITCH, M5_OFFSET = 0.048, 0.012
M7_PITCH, M7_OFFSET = 0.064, 0.016

# Width and height grow in steps of 0.54 and 0.81 um, so the core stays exactly 2:3 on the site
# and row grid. The margins keep the die at 2:3 too.
CORE_STEP_X, CORE_STEP_Y = 0.54, 0.81
MARGIN_X, MARGIN_Y = 1.08, 1.62

# Macro origins sit on the site grid in x and on a multiple of 2.16 um in y, which is a whole
# number of rows and of M4 tracks, so the macro pins land on tracks and the rows beside a macro
# stay aligned.
MACRO_STEP_X = 0.054
MACRO_STEP_Y = 2.16

STREAMS = 4
HISTORY_CENTRE = 0.625                             # of the core width
HISTORY_CHANNEL = 8.10                             # window-sum logic between facing pin edges
HISTORY_BACK_GAP = 3.24                            # two halos and a routing channel
DELAY_EAST_ROOM = 6.48                             # output stage between delay line and east edge
MACRO_HALO = 1.08                                  # rows are cut this far around each macro
HOLD_ROOM = 2.16                                   # beyond the halo on the pin edge
HOLD_ROOM_DENSITY = 50                             # percent
PIN_BAND_SPAN = 0.8                                # of a band's height, centred in the band
CONTROL_PIN_PITCH = 0.960
NORTH_PIN_PITCH = 0.384
SOUTH_PAIR_GAP = 0.768
SCAN_CHAINS = 16
M7_STRIPES = 6

# Scan flip-flops replace DFFHQN of the same drive and flavour after the floorplan.
SCAN_TWIN = re.compile(r"^DFFHQN(x\d+)_ASAP7_75t_(\w+)$")
HISTORY_NAME = re.compile(r"g_stream\[(\d+)\]\..*g_history\[(\d+)\]")
DELAY_NAME = re.compile(r"u_delay_(\d)(\d)\.")


def read_lef_sizes(paths):
    sizes, blocks = {}, set()
    for path in paths:
        master = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif words[0] == "SIZE" and master:
                sizes[master] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and master and words[1] == "BLOCK":
                blocks.add(master)
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
    return sizes, blocks


def read_netlist(path, masters):
    instances = []
    pattern = re.compile(r"^\s*(\S+)\s+(\\\S+|[\w$]+)\s*\($")
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line)
        if match and match.group(1) in masters:
            instances.append((match.group(1), match.group(2).lstrip("\\")))
    return instances


def snap(value, pitch, offset=0.0):
    return round((value - offset) / pitch) * pitch + offset


def snap_down(value, pitch, offset=0.0):
    return math.floor((value - offset) / pitch + 1e-9) * pitch + offset


def tcl_name(name):
    return "{" + name.replace("[", "\\[").replace("]", "\\]") + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--platform", default="/opt/orfs/flow/platforms/asap7")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    lef_dir = Path(arguments.platform) / "lef"
    sizes, blocks = read_lef_sizes(
        sorted(lef_dir.glob("asap7sc7p5t_28_*_1x_220121a.lef")) + [lef_dir / "fakeregfile_64x64.lef"]
    )
    instances = read_netlist(arguments.netlist, sizes)

    # AREA
    cell_area = 0.0
    macros = []
    for master, name in instances:
        if master in blocks:
            macros.append((master, name))
            continue
        twin = SCAN_TWIN.match(master)
        if twin:
            master = f"SDFH{twin.group(1)}_ASAP7_75t_{twin.group(2)}"
        width, height = sizes[master]
        cell_area += width * height
    macro_area = sum(sizes[master][0] * sizes[master][1] for master, _ in macros)

    core_area = (cell_area + macro_area) / TARGET_UTILIZATION
    steps = round(math.sqrt(core_area / (CORE_STEP_X * CORE_STEP_Y)))
    core_width = steps * CORE_STEP_X
    core_height = steps * CORE_STEP_Y
    core_x0, core_y0 = MARGIN_X, MARGIN_Y
    core_x1, core_y1 = core_x0 + core_width, core_y0 + core_height
    die_width, die_height = core_x1 + MARGIN_X, core_y1 + MARGIN_Y
    utilization = (cell_area + macro_area) / (core_width * core_height)

    band_height = core_height / STREAMS

    def band_top(stream):
        return core_y1 - stream * band_height

    # MACROS
    placements = []
    history = {}
    delay = {}
    for master, name in macros:
        found = HISTORY_NAME.search(name)
        if found:
            history.setdefault(int(found.group(1)), []).append((int(found.group(2)), master, name))
            continue
        found = DELAY_NAME.search(name)
        if found:
            delay[int(found.group(1))] = (master, name)
            continue
        raise SystemExit(f"floorplan: no place for macro {name}")

    # History macros face each other in pairs across a channel for the window-sum logic. An even
    # macro is mirrored so that its pins face east, an odd one keeps them west.
    for stream, group in sorted(history.items()):
        group.sort()
        widths = [sizes[master][0] for _, master, _ in group]
        gaps = [HISTORY_CHANNEL if index % 2 == 0 else HISTORY_BACK_GAP for index in range(len(group) - 1)]
        x = core_x0 + HISTORY_CENTRE * core_width - (sum(widths) + sum(gaps)) / 2
        for index, (_, master, name) in enumerate(group):
            height = sizes[master][1]
            y = band_top(stream) - band_height / 2 - height / 2
            orientation = "MY" if index % 2 == 0 and index + 1 < len(group) else "R0"
            placements.append((name, master, snap(x, MACRO_STEP_X), snap(y, MACRO_STEP_Y), orientation))
            if index < len(gaps):
                x += widths[index] + gaps[index]

    # Delay lines sit on the boundary between the two bands whose streams they hold, pins west.
    for first_stream, (master, name) in sorted(delay.items()):
        width, height = sizes[master]
        x = core_x1 - DELAY_EAST_ROOM - width
        y = band_top(first_stream + 1) - height / 2
        placements.append((name, master, snap_down(x, MACRO_STEP_X), snap(y, MACRO_STEP_Y), "R0"))

    # PINS
    pins = []

    def band_positions(stream, count):
        span = band_height * PIN_BAND_SPAN
        bottom = band_top(stream) - band_height + (band_height - span) / 2
        return [snap(bottom + (index + 0.5) * span / count, M4_PITCH, M4_OFFSET) for index in range(count)]

    for stream in range(STREAMS):
        for bit, y in enumerate(band_positions(stream, 20)):
            index = 20 * stream + bit
            pins.append((f"eq_data[{index}]", "M4", 0.0, y))
            pins.append((f"dm_data[{index}]", "M4", die_width, y))

    # Control pins sit in the gap that the bands of streams 1 and 2 leave in the middle.
    middle = core_y0 + core_height / 2
    for index, name in enumerate(("eq_valid", "rst_n", "clk", "eq_type")):
        y = snap(middle + (index - 1.5) * CONTROL_PIN_PITCH, M4_PITCH, M4_OFFSET)
        pins.append((name, "M4", 0.0, y))
    for index, name in enumerate(("dm_valid", "dm_type")):
        y = snap(middle + (index - 0.5) * CONTROL_PIN_PITCH, M4_PITCH, M4_OFFSET)
        pins.append((name, "M4", die_width, y))

    north = [f"fe_phase[{bit}]" for bit in range(48)] + ["fe_valid"]
    start = core_x0 + core_width / 2 - (len(north) - 1) * NORTH_PIN_PITCH / 2
    for index, name in enumerate(north):
        pins.append((name, "M5", snap(start + index * NORTH_PIN_PITCH, M5_PITCH, M5_OFFSET), die_height))

    for chain in range(SCAN_CHAINS):
        centre = core_x0 + (chain + 0.5) * core_width / SCAN_CHAINS
        pins.append((f"scan_in[{chain}]", "M5", snap(centre - SOUTH_PAIR_GAP / 2, M5_PITCH, M5_OFFSET), 0.0))
        pins.append((f"scan_out[{chain}]", "M5", snap(centre + SOUTH_PAIR_GAP / 2, M5_PITCH, M5_OFFSET), 0.0))
    pins.append(("scan_en", "M5", snap(core_x0 + core_width / 2, M5_PITCH, M5_OFFSET), 0.0))

    # M7 RESERVATION
    # Each period holds one stripe of a third of it, centred. Periods and stripes are whole M7
    # tracks, so the stripes are regular.
    period = snap(core_width / M7_STRIPES, M7_PITCH)
    stripe_width = math.ceil(period / 3 / M7_PITCH) * M7_PITCH
    stripes = []
    for index in range(M7_STRIPES):
        left = core_x0 + index * period + (period - stripe_width) / 2
        left = snap(left + M7_PITCH / 2, M7_PITCH, M7_OFFSET) - M7_PITCH / 2
        stripes.append((left, left + stripe_width))

    # OUTPUT
    output = Path(arguments.output)
    output.mkdir(parents=True, exist_ok=True)
    (output / "cpr_floorplan.mk").write_text(
        f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n"
        f"export CORE_AREA = {core_x0:.3f} {core_y0:.3f} {core_x1:.3f} {core_y1:.3f}\n"
        f"export MACRO_ROWS_HALO_X = {MACRO_HALO:.2f}\n"
        f"export MACRO_ROWS_HALO_Y = {MACRO_HALO:.2f}\n"
    )

    lines = ["# PINS"]
    for name, layer, x, y in pins:
        size = "0.024 0.240" if layer == "M5" else "0.240 0.024"
        lines.append(
            f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
            f"-pin_size {{{size}}} -force_to_die_boundary"
        )
    lines += [
        "",
        "# M7 RESERVATION",
        "set block [ord::get_db_block]",
        "set layer [[[ord::get_db] getTech] findLayer M7]",
        "set dbu [$block getDbUnitsPerMicron]",
    ]
    for left, right in stripes:
        lines.append(
            f"odb::dbObstruction_create $block $layer [expr {{round({left:.3f} * $dbu)}}] 0 "
            f"[expr {{round({right:.3f} * $dbu)}}] [expr {{round({die_height:.3f} * $dbu)}}]"
        )
    (output / "cpr_pins.tcl").write_text("\n".join(lines) + "\n")

    lines = ["# MACROS"]
    for name, _, x, y, orientation in placements:
        lines.append(
            f"place_macro -macro_name {tcl_name(name)} -location {{{x:.3f} {y:.3f}}} "
            f"-orientation {orientation} -exact"
        )

    # The placer keeps a strip beside each pin edge half empty, so that hold buffers for the macro
    # inputs find room there after the clock tree.
    lines += ["", "# HOLD BUFFER ROOM", "set block [ord::get_db_block]", "set dbu [$block getDbUnitsPerMicron]"]
    for _, master, x, y, orientation in placements:
        width, height = sizes[master]
        if orientation == "MY":
            left = x + width + MACRO_HALO
        else:
            left = x - MACRO_HALO - HOLD_ROOM
        lines.append(
            f"[odb::dbBlockage_create $block [expr {{round({left:.3f} * $dbu)}}] "
            f"[expr {{round({y:.3f} * $dbu)}}] [expr {{round({left + HOLD_ROOM:.3f} * $dbu)}}] "
            f"[expr {{round({y + height:.3f} * $dbu)}}]] setMaxDensity {HOLD_ROOM_DENSITY}"
        )
    (output / "cpr_macros.tcl").write_text("\n".join(lines) + "\n")

    (output / "summary.txt").write_text(
        f"standard cells with scan flip-flops  {cell_area:10.1f} um2\n"
        f"macros ({len(macros)})                          {macro_area:10.1f} um2\n"
        f"core                                 {core_width:.3f} x {core_height:.3f} um\n"
        f"die                                  {die_width:.3f} x {die_height:.3f} um\n"
        f"utilization                          {utilization:.3f}\n"
        f"M7 stripes                           {M7_STRIPES} x {stripe_width:.3f} um, {M7_STRIPES * stripe_width / core_width:.3f} of the core width\n"
    )
    print((output / "summary.txt").read_text(), end="")


if __name__ == "__main__":
    main()
