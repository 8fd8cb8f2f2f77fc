"""Moves each port's arcs in the top's Liberty views so that the view gives sign-off's port slack at the budget."""

import argparse
import concurrent.futures
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from handoff_timing import (CannotRun, MODES, PVTS, TOP, budgets, case_analysis, existing, liberty_ports,  # noqa: E402
                            port_bits, read_slacks, run_session, slack_file, wrapper_constraints, wrapper_script,
                            write_wrapper)

# Output tables serve setup and hold alike, so each corner's view matches the check judged there.
OUTPUT_CHECK = {"ss": "setup", "tt": "setup", "ff": "hold"}


def pin_blocks(text):
    """(name, start, end) of every pin group in the cell."""
    starts = [(match.group(1), match.start()) for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text)]
    blocks = []
    for index, (name, start) in enumerate(starts):
        end = starts[index + 1][1] if index + 1 < len(starts) else len(text)
        blocks.append((name, start, end))
    return blocks


def shift_values(block, pattern, offset, expected):
    def shifted(match):
        values = ",".join(f"{float(value) + offset:.5f}" for value in match.group(2).split(","))
        return f'{match.group(1)}values("{values}")'

    block, count = re.subn(pattern, shifted, block)
    if count != expected:
        raise CannotRun(f"{count} tables where {expected} were wanted")
    return block


def move_arcs(text, offsets):
    """offsets: {port: {"setup": ns, "hold": ns}} for inputs, {port: {"delay": ns}} for outputs."""
    pieces, last = [], 0
    for name, start, end in pin_blocks(text):
        if name not in offsets:
            continue
        block = text[start:end]
        try:
            for kind, offset in offsets[name].items():
                if kind == "delay":
                    block = shift_values(block, r'(cell_(?:rise|fall)\(\w+\) \{\s*index_1\("[^"]+"\);\s*)values\("([^"]+)"\)',
                                         offset, 2)
                else:
                    timing = re.search(r'timing\(\) \{\s*related_pin : "clk";\s*timing_type : %s_rising;.*?\n      \}' % kind,
                                       block, re.S)
                    if timing is None:
                        raise CannotRun(f"no {kind} arc")
                    moved = shift_values(timing.group(0), r'((?:rise|fall)_constraint\(scalar\) \{\s*)values\("([^"]+)"\)',
                                         offset, 2)
                    block = block[:timing.start()] + moved + block[timing.end():]
        except CannotRun as error:
            raise CannotRun(f"pin {name}: {error}")
        pieces += [text[last:start], block]
        last = end
    pieces.append(text[last:])
    return "".join(pieces)


def offsets_for(mode, corner, view, slacks, budget):
    """Each port's offset: how much more optimistic the view is than sign-off at the budget."""
    offsets, kept = {}, []
    for port, theirs in sorted(slacks["ports"].items()):
        if port not in view or port not in budget or budget[port]["delays"] is None:
            continue
        checks = ("setup", "hold") if theirs["direction"] == "input" else (OUTPUT_CHECK[corner],)
        for check in checks:
            value, _ = theirs[check]
            ours = view[port]["max" if check == "setup" else "min"]
            if value in ("held", "untimed"):
                if abs(ours) < 1e29:
                    kept.append(f"{port} {check}")
                continue
            if abs(ours) >= 1e29:
                raise CannotRun(f"{mode} {corner} {port}: sign-off times its {check}, the view does not")
            difference = ours - value
            if theirs["direction"] == "input":
                offsets.setdefault(port, {})[check] = difference
            else:
                offsets.setdefault(port, {})["delay"] = difference if check == "setup" else -difference
    return offsets, kept


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--raw", required=True, help="folder of write_timing_model's views")
    parser.add_argument("--slacks", required=True, help="folder of sign-off's port slacks")
    parser.add_argument("--out", required=True, help="folder for the moved views")
    parser.add_argument("--work", required=True)
    parser.add_argument("--limits", default="signoff/yaupon_cpa.limits.toml")
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    limits = tomllib.load(open(existing(args.limits), "rb"))
    os.makedirs(args.work, exist_ok=True)
    jobs = []
    for mode in MODES:
        held = case_analysis(os.path.join(args.constraints, f"{TOP}_{mode}.sdc"))
        for corner, pvt in PVTS.items():
            raw = existing(os.path.join(args.raw, f"{TOP}_{mode}_{pvt}.lib"))
            ports = liberty_ports(raw)
            bits = port_bits(ports)
            wrapper = os.path.join(args.work, f"{TOP}_wrapper.v")
            write_wrapper(ports, wrapper)
            slacks = read_slacks(slack_file(args.slacks, mode, corner))
            # One insertion delay a corner serves every mode: the functional one.
            slacks["insertion"] = read_slacks(slack_file(args.slacks, "func", corner))["insertion"]
            period, setup, hold, budget = budgets(limits, mode, bits)
            script = wrapper_script(os.path.join(args.work, f"raw_{mode}_{corner}.tcl"), corner, raw, wrapper, period,
                                    setup, hold, wrapper_constraints(budget, held, slacks["insertion"]))
            jobs.append((mode, corner, pvt, raw, slacks, budget, script))

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {job[:2]: pool.submit(run_session, "sta", job[-1], job[-1][:-4] + ".log") for job in jobs}
        views = {key: future.result() for key, future in futures.items()}

    for mode, corner, pvt, raw, slacks, budget, _ in jobs:
        offsets, kept = offsets_for(mode, corner, views[(mode, corner)], slacks, budget)
        text = open(raw).read()
        moved = move_arcs(text, offsets)
        values = [value for entry in offsets.values() for value in entry.values()]
        head = (f"/* {TOP} in mode {mode} at {pvt}. Generated by scripts/view_offsets.py from write_timing_model's view:\n"
                f"   each port's arcs are moved by what sign-off's OCV adds at the port budget, counted from the\n"
                f"   edge at clk plus the insertion delay of {slacks['insertion']:.4f} ns. Output delays match "
                f"{OUTPUT_CHECK[corner]} here. */\n")
        target = os.path.join(args.out, f"{TOP}_{mode}_{pvt}.lib")
        with open(target, "w") as handle:
            handle.write(head + moved)
        print(f"view_offsets: {target}, {len(offsets)} ports moved by {1000 * min(values):+.1f} to "
              f"{1000 * max(values):+.1f} ps" + (f", {len(kept)} arcs of checks that sign-off does not time kept" if kept else ""))
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except CannotRun as error:
        print(f"view_offsets: could not run: {error}")
        status = 2
    sys.exit(status)
