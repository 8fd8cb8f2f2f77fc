#!/usr/bin/env python3
"""Run-time copies of the SRAM views for the flow."""

import argparse
import os
import re
import sys

NAME = "sky130_sram_2kbyte_1rw1r_32x512_8"
LIBERTY = NAME + "_TT_1p8V_25C.lib"
LEF = NAME + ".lef"
GATE_AREA = "ANTENNAGATEAREA 0.06 ;"

# Buses carrying the pin limit, and the count of input pins in the LEF
LIMITED_BUSES = {"addr0", "wmask0", "addr1"}
INPUT_PINS = 59


# The 0.04 ns limit on these buses is one that no sky130hd cell meets at the slow corner. The SDC sets
# a limit of its own instead.
def strip_limits(text):
    kept = []
    dropped = set()
    bus = None
    for line in text.splitlines(keepends=True):
        opened = re.match(r"\s*bus\((\w+)\)", line)
        if opened:
            bus = opened.group(1)
        if re.match(r"\s*max_transition\s*:\s*0\.04\s*;", line):
            if bus not in LIMITED_BUSES or bus in dropped:
                raise ValueError("unexpected max_transition in bus %s" % bus)
            dropped.add(bus)
            continue
        kept.append(line)
    if dropped != LIMITED_BUSES:
        raise ValueError("pin limit not found on %s" % ", ".join(sorted(LIMITED_BUSES - dropped)))
    return "".join(kept)


# The kit's LEF has no antenna values, so the router would not see the rule at the macro's inputs.
def add_gate_area(text):
    if "ANTENNAGATEAREA" in text:
        raise ValueError("the LEF already has antenna gate areas")
    count = 0
    lines = []
    for line in text.splitlines(keepends=True):
        lines.append(line)
        if re.match(r"\s*DIRECTION INPUT ;", line):
            indent = line[:len(line) - len(line.lstrip())]
            lines.append(indent + GATE_AREA + "\n")
            count += 1
    if count != INPUT_PINS:
        raise ValueError("%d input pins in the LEF, expected %d" % (count, INPUT_PINS))
    return "".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--out", required=True, help="folder for the copies")
    arguments = parser.parse_args()
    macros = os.path.join(arguments.pdk_root, "sky130A/libs.ref/sky130_sram_macros")
    try:
        with open(os.path.join(macros, "lib", LIBERTY)) as handle:
            liberty = strip_limits(handle.read())
        with open(os.path.join(macros, "lef", LEF)) as handle:
            lef = add_gate_area(handle.read())
        os.makedirs(arguments.out, exist_ok=True)
        for name, text in ((LIBERTY, liberty), (LEF, lef)):
            with open(os.path.join(arguments.out, name + ".tmp"), "w") as handle:
                handle.write(text)
            os.replace(os.path.join(arguments.out, name + ".tmp"), os.path.join(arguments.out, name))
    except (OSError, ValueError) as error:
        print("sram_views: %s" % error, file=sys.stderr)
        return 1
    print("sram_views: %s and %s in %s" % (LIBERTY, LEF, arguments.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
