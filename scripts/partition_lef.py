#!/usr/bin/env python3
"""Run-time copy of the partition's abstract LEF with antenna gate areas on its inputs."""

import argparse
import os
import re
import sys

GATE_AREA = "ANTENNAGATEAREA 0.06 ;"


# The abstract has no antenna values, so neither the router nor check_antennas would see the
# gates behind the partition's inputs. Each input pin gets the area that the SRAM's pins get.
def add_gate_area(text):
    if "ANTENNAGATEAREA" in text:
        raise ValueError("the LEF already has antenna gate areas")
    if len(re.findall(r"^MACRO ", text, re.M)) != 1:
        raise ValueError("expected exactly one MACRO")
    count = 0
    lines = []
    for line in text.splitlines(keepends=True):
        lines.append(line)
        if re.match(r"\s*DIRECTION INPUT ;", line):
            indent = line[:len(line) - len(line.lstrip())]
            lines.append(indent + GATE_AREA + "\n")
            count += 1
    if count == 0:
        raise ValueError("no input pins in the LEF")
    return "".join(lines), count


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lef", help="the partition's abstract")
    parser.add_argument("--out", required=True, help="the copy")
    arguments = parser.parse_args()
    try:
        with open(arguments.lef) as handle:
            text, count = add_gate_area(handle.read())
        os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
        with open(arguments.out + ".tmp", "w") as handle:
            handle.write(text)
        os.replace(arguments.out + ".tmp", arguments.out)
    except (OSError, ValueError) as error:
        print("partition_lef: %s" % error, file=sys.stderr)
        return 1
    print("partition_lef: %d input pins in %s" % (count, arguments.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
