#!/usr/bin/env python3
"""Flat clock arrivals at ss by group of the clock tree, from flat_timing.tcl's .arrivals file."""

import argparse
import re
import statistics
import sys

TAP = re.compile(r"^clk_(south|slot_\d+|sram_\d+)_buffer$")
DELAY = re.compile(r"^clk_(.+)_delay_\d+_buffer$")
SKEW = re.compile(r"^clk_skew_\d+_buffer$")
PARTITION = re.compile(r"^(u_cluster_\d+)/")
GATE = re.compile(r"gate[^/]*/u_cell$")


def read_arrivals(path):
    sinks = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if fields and fields[0] == "end":
                return sinks
            if len(fields) not in (2, 3):
                sys.exit(f"{path}:{number}: cannot read '{line.rstrip()}'")
            cells = fields[2].split(",") if len(fields) == 3 else []
            sinks.append((fields[0], float(fields[1]), cells))
    sys.exit(f"{path}: no end line")


# The group of a sink: its partition, or its tap, the delay group nearest the sink, and whether a
# clock gate, a split copy or a useful-skew buffer lies on its way up; the leaf is its first cell.
def group_of(pin, cells):
    match = PARTITION.match(pin)
    if match:
        return ("partition", match.group(1), "", "")
    tap = next((TAP.match(cell).group(1) for cell in cells if TAP.match(cell)), "none")
    part = next((DELAY.match(cell).group(1) for cell in cells if DELAY.match(cell)), "")
    marks = []
    if any(GATE.search(cell) for cell in cells):
        marks.append("gate")
    if any(cell.endswith("_far") for cell in cells):
        marks.append("split")
    if any(SKEW.match(cell) for cell in cells):
        marks.append("skew")
    return ("top", tap, part, "+".join(marks))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("arrivals", help="func_slow.arrivals of check-flat-timing")
    parser.add_argument("--window", type=float, default=0.25, help="skew limit in ns")
    parser.add_argument("--run", required=True, help="run that made the file, for the table's title")
    args = parser.parse_args()

    sinks = read_arrivals(args.arrivals)
    if not sinks:
        sys.exit(f"{args.arrivals}: no clock pins")
    times = sorted(time for _, time, _ in sinks)

    # The window of the limit's width that holds the most sinks
    best = (0, times[0])
    end = 0
    for start, low in enumerate(times):
        while end < len(times) and times[end] <= low + args.window:
            end += 1
        if end - start > best[0]:
            best = (end - start, low)
    low, high = best[1], best[1] + args.window

    groups = {}
    for pin, time, cells in sinks:
        groups.setdefault(group_of(pin, cells), []).append((time, pin))

    print(f"Flat clock arrivals at ss by group, run {args.run}: {len(sinks)} clock pins, "
          f"{times[0]:.3f} to {times[-1]:.3f} ns, skew {times[-1] - times[0]:.3f} ns; "
          f"the {args.window:.2f} ns window from {low:.3f} ns holds {best[0]}")
    print(f"{'level':<10} {'tap':<12} {'part':<16} {'on the way':<12} {'pins':>5} {'first':>7} {'mean':>7} "
          f"{'last':>7} {'outside':>7}")
    rows = []
    for key, members in groups.items():
        values = [time for time, _ in members]
        outside = sum(1 for value in values if value < low or value > high)
        rows.append((min(values), key, values, outside))
    for first, key, values, outside in sorted(rows):
        if key[0] == "partition" or outside:
            print(f"{key[0]:<10} {key[1]:<12} {key[2]:<16} {key[3]:<12} {len(values):>5} {first:>7.3f} "
                  f"{statistics.mean(values):>7.3f} {max(values):>7.3f} {outside:>7}")
    total = sum(outside for _, _, _, outside in rows)
    print(f"groups shown: the partitions and every group with a pin outside the window ({total} pins outside)")


if __name__ == "__main__":
    main()
