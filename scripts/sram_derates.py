#!/usr/bin/env python3
"""SRAM timing derates from the ratio of standard-cell delays between corners."""

import argparse
import math
import os
import re
import sys

# The SRAM periphery is built from small gates and flops like these. We compare their cell_rise and
# cell_fall tables at each point below, interpolated, since the corners' indices differ, and take the
# geometric mean of slow over typical and of fast over typical.
CELLS = [
    "inv_1", "inv_2", "inv_4", "buf_1", "buf_2", "buf_4",
    "nand2_1", "nand2_2", "nand3_1", "nor2_1", "nor3_1",
    "and2_1", "and3_1", "dfxtp_1",
]
CORNERS = {"slow": "ss_100C_1v60", "typical": "tt_025C_1v80", "fast": "ff_n40C_1v95"}

# Points compared: input transition (ns) and output load (pF)
TRANSITIONS = [0.02, 0.04, 0.08]
LOADS = [0.005, 0.01, 0.02, 0.04]

SRAM_CELL = "sky130_sram_2kbyte_1rw1r_32x512_8"
HOLD_CHECK = 1.0


def group_end(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position
    raise ValueError("unbalanced braces")


def numbers(text):
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", text)]


def delay_tables(text, cell):
    """{(pin, related_pin, when, timing_type, kind): (index_1, index_2, values)} of one cell."""
    match = re.search(r'\bcell \("%s"\) \{' % re.escape(cell), text)
    if not match:
        raise ValueError("cell %s not found" % cell)
    body = text[match.start():group_end(text, match.start()) + 1]
    tables = {}
    for pin_match in re.finditer(r'\bpin \("([^"]+)"\) \{', body):
        pin_body = body[pin_match.start():group_end(body, pin_match.start()) + 1]
        for timing_match in re.finditer(r"\btiming \(\) \{", pin_body):
            timing = pin_body[timing_match.start():group_end(pin_body, timing_match.start()) + 1]
            related = re.search(r'related_pin : "([^"]+)"', timing)
            when = re.search(r'\bwhen : "([^"]+)"', timing)
            kind = re.search(r'timing_type : "([^"]+)"', timing)
            for table in re.finditer(r"\b(cell_rise|cell_fall) \(\"[^\"]+\"\) \{", timing):
                content = timing[table.start():group_end(timing, table.start()) + 1]
                index_1 = numbers(re.search(r'index_1\("([^"]+)"\)', content).group(1))
                index_2 = numbers(re.search(r'index_2\("([^"]+)"\)', content).group(1))
                values = numbers(re.search(r"values\((.*?)\);", content, re.S).group(1).replace("\\", " "))
                if len(values) != len(index_1) * len(index_2):
                    raise ValueError("%s: table size mismatch" % cell)
                key = (pin_match.group(1), related.group(1) if related else "",
                       when.group(1) if when else "", kind.group(1) if kind else "", table.group(1))
                tables[key] = (index_1, index_2, values)
    return tables


def bracket(index, value):
    for position in range(len(index) - 1):
        if index[position] <= value <= index[position + 1]:
            return position
    raise ValueError("%g outside the table index %s" % (value, index))


def lookup(table, transition, load):
    index_1, index_2, values = table
    row = bracket(index_1, transition)
    column = bracket(index_2, load)
    share_1 = (transition - index_1[row]) / (index_1[row + 1] - index_1[row])
    share_2 = (load - index_2[column]) / (index_2[column + 1] - index_2[column])

    def at(i, j):
        return values[(row + i) * len(index_2) + column + j]

    low = at(0, 0) + (at(0, 1) - at(0, 0)) * share_2
    high = at(1, 0) + (at(1, 1) - at(1, 0)) * share_2
    return low + (high - low) * share_1


def ratios(library_dir):
    texts = {}
    files = {}
    for role, corner in CORNERS.items():
        files[role] = os.path.join(library_dir, "sky130_fd_sc_hd__%s.lib" % corner)
        with open(files[role]) as handle:
            texts[role] = handle.read()
    found = {"slow": [], "fast": []}
    for short in CELLS:
        cell = "sky130_fd_sc_hd__" + short
        typical = delay_tables(texts["typical"], cell)
        if not typical:
            raise ValueError("%s: no delay tables" % cell)
        for role in found:
            other = delay_tables(texts[role], cell)
            for key, table in typical.items():
                if key not in other:
                    raise ValueError("%s %s: missing at %s" % (cell, key, CORNERS[role]))
                for transition in TRANSITIONS:
                    for load in LOADS:
                        base = lookup(table, transition, load)
                        scaled = lookup(other[key], transition, load)
                        if min(base, scaled) <= 0:
                            raise ValueError("%s %s: delay not positive at %g ns, %g pF" % (cell, key, transition, load))
                        found[role].append(scaled / base)
    result = {}
    for role, values in found.items():
        if not values:
            raise ValueError("no table points for %s" % role)
        mean = math.exp(sum(math.log(value) for value in values) / len(values))
        result[role] = (mean, min(values), max(values), len(values))
    return result, files


def sdc_lines(result, files):
    slow = result["slow"][0]
    fast = result["fast"][0]
    lines = [
        "# SRAM derates, generated by scripts/sram_derates.py: geometric mean of %d cell_rise and cell_fall"
        % result["slow"][3],
        "# ratios of %d sky130hd cells at input transitions of %s ns and loads of %s pF, read from"
        % (len(CELLS), "/".join("%g" % value for value in TRANSITIONS), "/".join("%g" % value for value in LOADS)),
        "# %s, %s and %s." % tuple(os.path.basename(files[role]) for role in ("slow", "typical", "fast")),
        "# Slow over typical %.3f (%.3f to %.3f), fast over typical %.3f (%.3f to %.3f)." % (
            result["slow"][0], result["slow"][1], result["slow"][2],
            result["fast"][0], result["fast"][1], result["fast"][2]),
    ]
    lines.append("set_timing_derate -late -cell_delay %.3f [get_lib_cells */%s]" % (slow, SRAM_CELL))
    lines.append("set_timing_derate -early -cell_delay %.3f [get_lib_cells */%s]" % (fast, SRAM_CELL))
    lines.append("set_timing_derate -late -cell_check %.3f [get_lib_cells */%s]" % (slow, SRAM_CELL))
    lines.append("# The view's hold checks are negative, and sign-off takes an early check derate below 1 as optimistic,")
    lines.append("# so they keep their typical values.")
    lines.append("set_timing_derate -early -cell_check %.3f [get_lib_cells */%s]" % (HOLD_CHECK, SRAM_CELL))
    return lines


def check(paths, result):
    expected = {
        ("late", "cell_delay"): round(result["slow"][0], 3),
        ("early", "cell_delay"): round(result["fast"][0], 3),
        ("late", "cell_check"): round(result["slow"][0], 3),
        ("early", "cell_check"): HOLD_CHECK,
    }
    failed = False
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        seen = set()
        for match in re.finditer(r"^set_timing_derate -(late|early) -(cell_delay|cell_check) ([0-9.]+) "
                                 r"\[get_lib_cells \*/%s\]" % SRAM_CELL, text, re.M):
            key = (match.group(1), match.group(2))
            value = float(match.group(3))
            seen.add(key)
            if not math.isclose(value, expected[key], abs_tol=5e-4):
                print("%s: %s %s derate %.3f, computed %.3f" % (path, key[0], key[1], value, expected[key]))
                failed = True
        for key in expected:
            if key not in seen:
                print("%s: no %s %s derate on %s" % (path, key[0], key[1], SRAM_CELL))
                failed = True
    return not failed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                         "sky130A/libs.ref/sky130_fd_sc_hd/lib"))
    parser.add_argument("--check", nargs="+", metavar="SDC", help="compare the derates in these SDC files")
    arguments = parser.parse_args()
    try:
        result, files = ratios(arguments.lib_dir)
    except (OSError, ValueError, AttributeError) as error:
        print("sram_derates: %s" % error, file=sys.stderr)
        return 2
    if arguments.check:
        try:
            matched = check(arguments.check, result)
        except OSError as error:
            print("sram_derates: %s" % error, file=sys.stderr)
            return 2
        if matched:
            print("sram_derates: match in %s" % " ".join(arguments.check))
            return 0
        return 1
    print("\n".join(sdc_lines(result, files)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
