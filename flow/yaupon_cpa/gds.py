#!/usr/bin/env python3
"""GDS of the routed top: the DEF's wiring with the cells' layouts merged in."""

import argparse
import os
import sys

import klayout.db as db

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "sky130hd")
TOP = "yaupon_cpa"


def merge(def_file, lef_files, gds_files, out_file):
    technology = db.Technology()
    technology.load(os.path.join(PLATFORM, "sky130hd.lyt"))
    options = technology.load_layout_options

    # The technology file names its LEFs relative to the DEF's folder. Every LEF is given by its
    # full path instead, so that no via or cell goes missing.
    config = options.lefdef_config
    config.read_lef_with_def = False
    config.lef_files = [os.path.join(PLATFORM, "lef", name)
                        for name in ("sky130_fd_sc_hd.tlef", "sky130_fd_sc_hd_merged.lef")] + lef_files
    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.cell(TOP)
    if top is None:
        raise ValueError("%s has no cell %s" % (def_file, TOP))

    # cells from their layouts
    # The LEF views are emptied and refilled from the GDS files. Vias the DEF made stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in gds_files:
        layout.read(gds)

    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(TOP).copy_tree(top)
    empty = sorted(cell.name for cell in result.each_cell() if cell.is_empty())
    if empty:
        raise ValueError("no layout for %s" % ", ".join(empty))
    orphans = sorted(cell.name for cell in result.each_cell() if cell.name != TOP and cell.parent_cells() == 0)
    if orphans:
        raise ValueError("orphan cells %s" % ", ".join(orphans))
    result.write(out_file + ".tmp.gds")
    os.replace(out_file + ".tmp.gds", out_file)
    return sum(1 for _ in result.each_cell())


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", default=[], help="macro LEFs beside the kit's")
    parser.add_argument("--gds", nargs="+", required=True, help="the cells' layouts")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        for path in [arguments.def_file] + arguments.lef + arguments.gds:
            if not os.path.isfile(path):
                raise ValueError("missing file %s" % path)
        cells = merge(arguments.def_file, [os.path.abspath(path) for path in arguments.lef], arguments.gds,
                      arguments.out)
    except (OSError, ValueError, RuntimeError) as error:
        print("gds: %s" % error, file=sys.stderr)
        return 1
    print("gds: %s with %d cells" % (arguments.out, cells))
    return 0


if __name__ == "__main__":
    sys.exit(main())
