#!/usr/bin/env python3
"""Finds the lanes' read-capture flops on the scan chains and their SRAM macros' pins, for the scan capture test."""

import argparse
import re
import sys

from scan_chains import CHAINS, PARTITION, TOP, ChainError, Design, read_liberty, read_netlists

LANE_MODULE = "mem_lane"
WRAPPER_MODULE = "sram_512x32"
MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
CAPTURE = "capture"
CAPTURE_BITS = 32
LANES = 8

# Macro input pins of port 0 and the lane output that each one must carry
PINS = {
    "csb0": ("sram_cs", 1),
    "web0": ("sram_we", 1),
    "wmask0": ("sram_wmask", 4),
    "addr0": ("sram_addr", 9),
    "din0": ("sram_wdata", 32),
}


# RTL
def instances(text, module):
    """Instances of module in a Verilog text, each as (name, {port: expression})."""
    found = []
    pattern = rf"\b{module}\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)\s*;"
    for match in re.finditer(pattern, text):
        ports = {port: re.sub(r"\s+", "", expression)
                 for port, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(2))}
        found.append((match.group(1), ports))
    return found


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def wrapper_pins(path):
    """Macro pin -> (wrapper port, inverted), read from the wrapper's macro instance."""
    with open(path) as stream:
        text = strip_comments(stream.read())
    macros = instances(text, MACRO)
    if len(macros) != 1:
        raise ChainError(f"{path}: {len(macros)} instances of {MACRO}, expected one")
    macro_name, ports = macros[0]
    pins = {}
    for pin in PINS:
        found = re.fullmatch(r"(~?)(\w+)", ports.get(pin, ""))
        if not found:
            raise ChainError(f"{path}: {macro_name}.{pin} is '{ports.get(pin, '')}', not a wrapper port or its inverse")
        pins[pin] = (found.group(2), found.group(1) == "~")
    return macro_name, pins


def lanes(path, wrapper):
    """(lane instance, wrapper instance) pairs that share the SRAM pin nets in the top's RTL."""
    with open(path) as stream:
        text = strip_comments(stream.read())
    macro_name, pins = wrapper
    lane_instances = instances(text, LANE_MODULE)
    pairs = []
    for wrapper_name, wrapper_ports in instances(text, WRAPPER_MODULE):
        owners = set()
        for pin, (port, _) in pins.items():
            net = wrapper_ports.get(port)
            lane_port = PINS[pin][0]
            owners.add(tuple(name for name, ports in lane_instances if net and ports.get(lane_port) == net))
        if len(owners) != 1 or len(next(iter(owners))) != 1:
            raise ChainError(f"{path}: the pins of {wrapper_name} do not come from exactly one {LANE_MODULE}")
        pairs.append((next(iter(owners))[0], f"{wrapper_name}/{macro_name}"))
    if len(pairs) != LANES or len({lane for lane, _ in pairs}) != LANES:
        raise ChainError(f"{path}: {len(pairs)} lanes with an SRAM, expected {LANES}")
    return sorted(pairs)


# chains
def walk(design, module, start, end, prefix, inverted, order, seen):
    """Appends the flops from port start to port end to order, each with the
    inversion from the chain's scan_in to it; returns the inversion at end."""
    net = start
    while True:
        stops = design.next_stops(module, net, end)
        if len(stops) != 1:
            raise ChainError(f"{module}: the chain from {start} {'forks' if stops else 'ends'} after {len(order)} flops")
        (kind, *rest), parity = stops[0]
        inverted ^= parity
        if kind == "end":
            return inverted
        if kind == "flop":
            path = prefix + rest[0]
            if path in seen:
                raise ChainError(f"{module}: the chain from {start} meets {path} twice")
            seen.add(path)
            order.append((path, inverted))
            net = design.net_at(module, rest[0], "Q")
            where = rest[0]
        else:
            instance, port = rest
            cell, _ = design.modules[module].instances[instance]
            bit = re.fullmatch(r"scan_in\[(\d+)\]", port).group(1)
            inverted = walk(design, cell, f"scan_in[{bit}]", f"scan_out[{bit}]", f"{prefix}{instance}/",
                            inverted, order, seen)
            where = f"{instance}/scan_out[{bit}]"
            net = design.net_at(module, instance, f"scan_out[{bit}]")
        if net is None:
            raise ChainError(f"{module}: {where} drives no net")


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="netlist of yaupon_cpa")
    parser.add_argument("--partition", required=True, help="netlist of pe_cluster")
    parser.add_argument("--liberty", required=True, help="Liberty of the standard cells")
    parser.add_argument("--rtl", required=True, help="RTL folder, for the lanes and the SRAM wrapper")
    parser.add_argument("--out", required=True, help="Verilog include to write for the testbench")
    arguments = parser.parse_args()

    try:
        wrapper = wrapper_pins(f"{arguments.rtl}/{WRAPPER_MODULE}.v")
        pairs = lanes(f"{arguments.rtl}/{TOP}.v", wrapper)
        design = Design(read_netlists([arguments.partition, arguments.top]), read_liberty(arguments.liberty))
        for name in (TOP, PARTITION):
            if name not in design.modules:
                raise ChainError(f"no module {name} in the netlists")
        top = design.modules[TOP]

        # macros
        macros = sorted(name for name, (cell, _) in top.instances.items() if cell == MACRO)
        expected = sorted(macro for _, macro in pairs)
        if macros != expected:
            raise ChainError(f"{TOP}: instances of {MACRO} are {', '.join(macros) or 'missing'}, expected {', '.join(expected)}")
        for macro in macros:
            _, pins = top.instances[macro]
            for pin, (_, width) in PINS.items():
                if len(pins.get(pin, [])) != width:
                    raise ChainError(f"{TOP}: {macro}.{pin} has {len(pins.get(pin, []))} of {width} bits connected")

        # chains
        rows = []
        position = {}
        for chain in range(CHAINS):
            order = []
            inverted = walk(design, TOP, f"scan_in[{chain}]", f"scan_out[{chain}]", "", False, order, set())
            rows.append((chain, len(order), inverted))
            for index, (path, inverted_in) in enumerate(order):
                position[path] = (chain, len(order) - 1 - index, inverted ^ inverted_in)

        # capture flops
        # After the capture edge the flop at index p of a chain of n reaches
        # scan_out at shift n-1-p, inverted as the chain is from its Q onwards.
        captures = []
        for lane, (lane_name, macro) in enumerate(pairs):
            bits = {}
            pattern = re.compile(rf"{re.escape(lane_name)}/{CAPTURE}\[(\d+)\](\$\w+)?")
            for name, (cell, _) in top.instances.items():
                found = pattern.fullmatch(name)
                if found and design.scan_flop(cell):
                    bit = int(found.group(1))
                    if bit in bits:
                        raise ChainError(f"{TOP}: two flops for {lane_name} {CAPTURE}[{bit}], {bits[bit]} and {name}")
                    bits[bit] = name
            missing = sorted(set(range(CAPTURE_BITS)) - set(bits))
            if missing or len(bits) != CAPTURE_BITS:
                raise ChainError(f"{TOP}: {lane_name} has {len(bits)} {CAPTURE} flops, missing bits {missing}")
            for bit, name in sorted(bits.items()):
                if name not in position:
                    raise ChainError(f"{TOP}: {name} is on no chain")
                captures.append((lane, bit, *position[name]))
    except (ChainError, OSError, ValueError, IndexError, KeyError) as problem:
        print(f"SCAN CAPTURE FAIL: {problem}")
        return 1

    with open(arguments.out, "w") as include:
        include.write(f"// Generated by tests/scan/capture_map.py from {arguments.top} and {arguments.partition}\n\n")
        include.write("// Macro pins against the lanes' SRAM outputs\n")
        _, wrapper_ports = wrapper
        for pin, (_, width) in PINS.items():
            bits = str(int(wrapper_ports[pin][1])) * width
            include.write(f"localparam [{width - 1}:0] {pin.upper()}_INVERTED = {width}'b{bits};\n")
        include.write("\n// Pins at the macros, by lane\n")
        for lane, (_, macro) in enumerate(pairs):
            for pin, (_, width) in PINS.items():
                include.write(f"assign {pin}_pins[{width * lane} +: {width}] = dut.{escaped(macro)}.{pin};\n")
        include.write("\ntask load_map;\n  begin\n")
        for lane, (lane_name, macro) in enumerate(pairs):
            include.write(f"    lane_name[{lane}] = \"{lane_name}\";\n")
            include.write(f"    macro_name[{lane}] = \"{macro}\";\n")
        for chain, length, inverted in rows:
            include.write(f"    length[{chain}] = {length};\n")
        include.write("    // lane, bit, chain, shift, inverted\n")
        for lane, bit, chain, shift, inverted in captures:
            include.write(f"    place_capture({lane}, {bit}, {chain}, {shift}, 1'b{int(inverted)});\n")
        include.write("  end\nendtask\n")

    for lane, (lane_name, macro) in enumerate(pairs):
        chains = sorted({chain for row_lane, _, chain, *_ in captures if row_lane == lane})
        print(f"lane {lane}: {lane_name}, {macro}, capture flops on chain {', '.join(map(str, chains))}")
    inversions = ", ".join(f"{pin} {'inverted' if inverted else 'direct'}" for pin, (_, inverted) in wrapper[1].items())
    print(f"macro pins: {inversions}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
