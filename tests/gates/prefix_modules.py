#!/usr/bin/env python3
"""Copy of a netlist whose modules, all but the top, carry a prefix, so that two levels' netlists can be compiled together."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--top", required=True)
    parser.add_argument("--prefix", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as stream:
        lines = stream.read().split("\n")

    # Synthesis writes each module header and each instance on a line that
    # starts with the module's name, escaped names ending at a space.
    header = re.compile(r"^module\s+(\\\S+|[A-Za-z_][\w$]*)")
    names = {found.group(1) for line in lines if (found := header.match(line))}
    names.discard(arguments.top)

    def renamed(name):
        return "\\" + arguments.prefix + name[1:] if name.startswith("\\") else arguments.prefix + name

    out = []
    for line in lines:
        found = header.match(line)
        if found and found.group(1) in names:
            line = line[:found.start(1)] + renamed(found.group(1)) + line[found.end(1):]
        else:
            indent = len(line) - len(line.lstrip())
            first = line[indent:].split(" ", 1)[0]
            if first in names:
                line = line[:indent] + renamed(first) + line[indent + len(first):]
        out.append(line)

    with open(arguments.out, "w") as stream:
        stream.write("\n".join(out))
    print(f"{arguments.out}: {len(names)} modules renamed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
