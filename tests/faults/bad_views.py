"""Deliberately wrong copy of the top's hand-off set, with one fault in one of its files."""

import argparse
import os
import re
import shutil
import sys

LEF_PIN = "res_valid"
GDS_PIN = "op_valid"
LIB_GROUP = re.compile(r"op_(valid|data\[\d+\])$")
LIB = "yaupon_cpa_func_ss_100C_1v60.lib"
LIB_TT = "yaupon_cpa_func_tt_025C_1v80.lib"
SDC = "yaupon_cpa_func.sdc"
NETLIST_PORT = "res_ready"
MANIFEST_FILE = "yaupon_cpa_tt_025C_1v80.spef"
SHIFT_UM = 10.0
OPTIMISM_NS = 0.050
SDC_SHIFT_NS = 0.010
SPARE_LIST = "spares_pe_cluster.tsv"
SPARE_CELL = "spare_0_nand2_0"
SITE_UM = 0.46


def move_lef_pin(source, target):
    text = open(source).read()
    match = re.search(r"^  PIN %s\n(.*?)^  END %s\n" % (re.escape(LEF_PIN), re.escape(LEF_PIN)), text, re.M | re.S)
    if match is None:
        raise ValueError(f"{source}: no pin {LEF_PIN}")

    def shift(rect):
        x0, y0, x1, y1 = (float(value) for value in rect.group(1).split())
        return f"RECT  {x0 + SHIFT_UM:g} {y0:g} {x1 + SHIFT_UM:g} {y1:g} ;"

    block, count = re.subn(r"RECT\s+([-0-9. ]+?)\s*;", shift, match.group(0))
    if count == 0:
        raise ValueError(f"{source}: pin {LEF_PIN} has no rectangle")
    open(target, "w").write(text[:match.start()] + block + text[match.end():])
    return f"{LEF_PIN}: {count} rectangles moved by {SHIFT_UM} um along x"


def move_gds_pin(source, target):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(source)
    top = layout.cell("yaupon_cpa")
    shift = kdb.Trans(round(SHIFT_UM / layout.dbu), 0)
    moved = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype not in (5, 16):
            continue
        for shape in list(top.shapes(index).each()):
            named = shape.text.string if shape.is_text() else shape.property(1)
            if named == GDS_PIN:
                shape.transform(shift)
                moved += 1
    if moved < 2:
        raise ValueError(f"{source}: pin {GDS_PIN} has {moved} shapes and labels, wanted a shape and a label")
    layout.write(target)
    return f"{GDS_PIN}: {moved} shapes and labels moved by {SHIFT_UM} um along x"


def optimistic_lib_group(source, target):
    text = open(source).read()
    starts = [(match.group(1), match.start()) for match in re.finditer(r'(?:pin|bus)\("([^"]+)"\)\s*\{', text)]
    moved = 0

    def lowered(match):
        return f'{match.group(1)}values("{float(match.group(2)) - OPTIMISM_NS:.5f}")'

    pieces, last = [], 0
    for index, (name, start) in enumerate(starts):
        if not LIB_GROUP.match(name):
            continue
        end = starts[index + 1][1] if index + 1 < len(starts) else len(text)
        block = text[start:end]
        setup = re.search(r"timing_type : setup_rising;.*?\n      \}", block, re.S)
        if setup is None:
            raise ValueError(f"{source}: pin {name} has no setup arc")
        arc, count = re.subn(r'((?:rise|fall)_constraint\(scalar\) \{\s*)values\("([^"]+)"\)', lowered, setup.group(0))
        if count != 2:
            raise ValueError(f"{source}: pin {name} has {count} setup constraints, wanted 2")
        pieces += [text[last:start], block[:setup.start()] + arc + block[setup.end():]]
        last = end
        moved += 1
    if moved < 41:
        raise ValueError(f"{source}: {moved} op link inputs, wanted 41")
    pieces.append(text[last:])
    open(target, "w").write("".join(pieces))
    return f"op link inputs: {moved} setup arcs made {1000 * OPTIMISM_NS:.0f} ps optimistic"


def optimistic_sdc_delay(source, target):
    lines = open(source).read().splitlines(keepends=True)
    for index, line in enumerate(lines):
        if line.startswith("set ports [get_ports {op_valid op_data[*] rst_n}]"):
            for offset in range(1, 5):
                match = re.match(r"(set_input_delay -clock clk -max )([-0-9.]+)( \$ports)", lines[index + offset])
                if match:
                    lines[index + offset] = f"{match.group(1)}{float(match.group(2)) - SDC_SHIFT_NS:.4f}{match.group(3)}\n"
                    open(target, "w").writelines(lines)
                    return f"op link input delay {1000 * SDC_SHIFT_NS:.0f} ps smaller"
    raise ValueError(f"{source}: no op link input delay")


def rename_netlist_port(source, target):
    text = open(source).read()
    renamed, count = re.subn(r"\b%s\b" % re.escape(NETLIST_PORT), NETLIST_PORT + "_b", text)
    if count < 2:
        raise ValueError(f"{source}: port {NETLIST_PORT} found {count} times")
    open(target, "w").write(renamed)
    return f"{NETLIST_PORT}: renamed in {count} places"


def drop_manifest_line(source, target):
    lines = open(source).readlines()
    kept = [line for line in lines if not line.startswith(MANIFEST_FILE + " ")]
    if len(kept) != len(lines) - 1:
        raise ValueError(f"{source}: {MANIFEST_FILE} listed {len(lines) - len(kept)} times")
    open(target, "w").writelines(kept)
    return f"{MANIFEST_FILE} left out"


def move_spare_cell(source, target):
    lines = open(source).readlines()
    for index, line in enumerate(lines):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == SPARE_CELL:
            fields[3] = f"{float(fields[3]) + SITE_UM:.3f}"
            lines[index] = "\t".join(fields) + "\n"
            open(target, "w").writelines(lines)
            return f"{SPARE_CELL} moved by one site ({SITE_UM} um) along x"
    raise ValueError(f"{source}: no spare cell {SPARE_CELL}")


def free_used_spare(source, target):
    lines = open(source).readlines()
    for index, line in enumerate(lines):
        fields = line.rstrip("\n").split("\t")
        if len(fields) == 10 and fields[9].startswith("used "):
            fields[9] = "free"
            lines[index] = "\t".join(fields) + "\n"
            open(target, "w").writelines(lines)
            return f"{fields[0]}, which a metal-only fix uses, listed as free"
    raise ValueError(f"{source}: no spare marked as used")


FAULTS = {"lef": ("yaupon_cpa.lef", move_lef_pin), "gds": ("yaupon_cpa.gds", move_gds_pin), "lib": (LIB, optimistic_lib_group),
          "lib-tt": (LIB_TT, optimistic_lib_group), "sdc": (SDC, optimistic_sdc_delay),
          "netlist": ("yaupon_cpa.v", rename_netlist_port), "manifest": ("manifest.txt", drop_manifest_line),
          "spares": (SPARE_LIST, move_spare_cell), "spares-used": ("spares_yaupon_cpa.tsv", free_used_spare)}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("--views", required=True, help="a whole hand-off set")
    parser.add_argument("--out", required=True, help="folder for the wrong copy")
    arguments = parser.parse_args()
    name, make = FAULTS[arguments.fault]
    try:
        shutil.rmtree(arguments.out, ignore_errors=True)
        os.makedirs(arguments.out)

        # Every other file is linked, so that the copy stays small.
        for entry in sorted(os.listdir(arguments.views)):
            if entry != name:
                os.symlink(os.path.abspath(os.path.join(arguments.views, entry)), os.path.join(arguments.out, entry))
        result = make(os.path.join(arguments.views, name), os.path.join(arguments.out, name))
    except (OSError, ValueError) as error:
        print(f"bad_views: {error}", file=sys.stderr)
        return 2
    print(f"bad_views: {arguments.out}/{name}, {result}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
