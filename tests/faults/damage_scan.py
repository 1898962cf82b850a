#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^ (SDFH\w+) (\\\S+ |\w+) \((.*?)\);", re.M | re.S)


def pin_span(flop, pin):
    found = re.search(rf"\.{pin}\(([^()]*)\)", flop.group(3))
    if not found:
        sys.exit(f"{flop.group(2).strip()} has no pin {pin}")
    return flop.start(3) + found.start(1), flop.start(3) + found.end(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["swap", "cut", "tie_scan_enable"])
    parser.add_argument("netlist")
    parser.add_argument("output", nargs="?")
    arguments = parser.parse_args()

    text = Path(arguments.netlist).read_text()
    flops = list(SCAN_FLOP.finditer(text))
    if len(flops) < 2:
        sys.exit(f"{arguments.netlist} holds fewer than two scan flip-flops")
    first, second = flops[0], flops[1]

    # Edits go from the end of the file backwards, so that earlier spans stay valid.
    if arguments.fault == "swap":
        first_start, first_end = pin_span(first, "SI")
        second_start, second_end = pin_span(second, "SI")
        first_net = text[first_start:first_end]
        second_net = text[second_start:second_end]
        text = text[:second_start] + first_net + text[second_end:]
        text = text[:first_start] + second_net + text[first_end:]
        print(f"swapped SI of {first.group(2).strip()} ({first_net}) and {second.group(2).strip()} ({second_net})")
    elif arguments.fault == "cut":
        start, end = pin_span(first, "SI")
        print(f"disconnected SI of {first.group(2).strip()} ({text[start:end]})")
        text = text[:start] + text[end:]
    else:
        start, end = pin_span(first, "SE")
        print(f"tied SE of {first.group(2).strip()} low ({text[start:end]})")
        text = text[:start] + "1'b0" + text[end:]

    Path(arguments.output or arguments.netlist).write_text(text)


if __name__ == "__main__":
    main()
