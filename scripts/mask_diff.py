"""Layer-by-layer XOR of two layouts of one top cell, which fails unless only metal layers differ."""

import argparse
import os
import sys
import time

import klayout.db as kdb

LAYER_NAMES = {
    (22, 21): "cfom.maskAdd", (22, 22): "cfom.maskDrop", (33, 42): "cp1m.maskDrop", (33, 43): "cp1m.maskAdd",
    (64, 5): "nwell.label", (64, 16): "nwell.pin", (64, 18): "dnwell", (64, 20): "nwell", (64, 44): "pwell",
    (64, 59): "pwell.label",
    (65, 5): "tap.label", (65, 6): "diff.label", (65, 16): "diff.pin", (65, 20): "diff", (65, 44): "tap",
    (65, 48): "tap.pin",
    (66, 5): "poly.label", (66, 15): "poly.short", (66, 16): "poly.pin", (66, 20): "poly", (66, 44): "licon1",
    (66, 58): "licon1.pin", (66, 83): "poly.model",
    (67, 5): "li1.label", (67, 16): "li1.pin", (67, 20): "li1", (67, 44): "mcon", (67, 48): "mcon.pin",
    (68, 5): "met1.label", (68, 16): "met1.pin", (68, 20): "met1", (68, 44): "via", (68, 58): "via.pin",
    (69, 5): "met2.label", (69, 16): "met2.pin", (69, 20): "met2", (69, 44): "via2", (69, 58): "via2.pin",
    (70, 5): "met3.label", (70, 16): "met3.pin", (70, 20): "met3", (70, 44): "via3", (70, 48): "via3.pin",
    (71, 5): "met4.label", (71, 16): "met4.pin", (71, 20): "met4", (71, 44): "via4", (71, 48): "via4.pin",
    (72, 5): "met5.label", (72, 16): "met5.pin", (72, 20): "met5",
    (75, 20): "hvi", (78, 44): "hvtp", (81, 2): "areaid.core", (81, 4): "areaid.standardc",
    (81, 23): "areaid.diode", (83, 44): "text", (93, 44): "nsdm", (94, 20): "psdm", (95, 20): "npc",
    (122, 16): "pwell.pin", (125, 44): "lvtn", (235, 0): "prBoundary", (235, 4): "prBoundary.boundary",
}
# mcon and via4 share their GDS layers with li1 and met4 and are told apart by these datatypes.
CUT_DATATYPES = {41, 44, 48, 58, 60}


class CannotRun(Exception):
    pass


def metal_only(layer, datatype):
    """mcon, met1 to met4 and the vias between them, with every datatype of those layers."""
    if layer in (68, 69, 70):
        return True
    if layer == 67:
        return datatype in CUT_DATATYPES
    if layer == 71:
        return datatype not in CUT_DATATYPES
    return False


def load(path, top_name):
    if not os.path.isfile(path):
        raise CannotRun(f"no layout {path}")
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise CannotRun(f"{path} holds no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise CannotRun(f"{path} holds {len(tops)} top cells, so the top must be named with --top")
        top = tops[0]
    return layout, top


def layers(layout):
    return {(info.layer, info.datatype) for info in layout.layer_infos()}


def text_layers(layout, top):
    found = set()
    for index in [top.cell_index()] + list(top.called_cells()):
        cell = layout.cell(index)
        for layer in layout.layer_indexes():
            if next(iter(cell.shapes(layer).each(kdb.Shapes.STexts)), None) is not None:
                info = layout.get_info(layer)
                found.add((info.layer, info.datatype))
    return found


def region(layout, top, key, store, texts=False):
    # A layer that only the other layout holds is made here, empty, so that both sides are deep.
    shapes = top.begin_shapes_rec(layout.layer(*key))
    if texts:
        shapes.shape_flags = kdb.Shapes.STexts
    return kdb.Region(shapes, store)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="layout before the change")
    parser.add_argument("--changed", required=True, help="layout after the change")
    parser.add_argument("--top", help="top cell (default: the base layout's only top cell)")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    start = time.time()

    base, base_top = load(arguments.base, arguments.top)
    changed, changed_top = load(arguments.changed, arguments.top or base_top.name)
    if abs(base.dbu - changed.dbu) > 1e-9:
        raise CannotRun(f"database units differ: {base.dbu} um against {changed.dbu} um")
    print(f"mask_diff: {base_top.name} of {arguments.base} against {arguments.changed}")

    # Deep regions keep the hierarchy, so the partitions and SRAMs that both layouts share are
    # compared once per cell.
    store = kdb.DeepShapeStore()
    store.threads = arguments.threads
    # Labels are compared apart from the polygons, as 2 x 2 dbu boxes that carry their text. Each
    # side is taken from the other only where the texts agree, so a renamed label counts too.
    label_store = kdb.DeepShapeStore()
    label_store.threads = arguments.threads
    label_store.text_enlargement = 1
    label_store.text_property_name = "text"
    same_text = kdb.PropertyConstraint.SamePropertiesConstraintDrop
    labelled = text_layers(base, base_top) | text_layers(changed, changed_top)

    print(f"{'layer':<20} {'gds':>7} {'shapes':>8} {'area_um2':>14} {'labels':>7}  result")
    outside = []
    changed_layers = []
    for key in sorted(layers(base) | layers(changed)):
        difference = (region(base, base_top, key, store) ^ region(changed, changed_top, key, store)).merged()
        count = difference.count()
        area = difference.area() * base.dbu * base.dbu
        labels = 0
        if key in labelled:
            before = region(base, base_top, key, label_store, texts=True)
            after = region(changed, changed_top, key, label_store, texts=True)
            labels = before.not_(after, same_text).count() + after.not_(before, same_text).count()
        name = LAYER_NAMES.get(key, "-")
        tag = f"{name} {key[0]}/{key[1]}" if name != "-" else f"{key[0]}/{key[1]}"
        if not count and not labels:
            result = "same"
        elif metal_only(*key):
            result = "changed"
            changed_layers.append(tag)
        else:
            result = "FAIL"
            outside.append(tag)
        print(f"{name:<20} {key[0]:>3}/{key[1]:<3} {count:>8} {area:>14.6f} {labels if key in labelled else '-':>7}  {result}")

    elapsed = time.time() - start
    if outside:
        print(f"mask_diff: FAIL, {len(outside)} layers outside the metal-only set differ: {', '.join(outside)} "
              f"({elapsed:.0f} s)")
        return 1
    print(f"mask_diff: PASS, {len(changed_layers)} layers differ, all in the metal-only set"
          f"{': ' + ', '.join(changed_layers) if changed_layers else ''} ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except CannotRun as error:
        print(f"mask_diff: FAIL, {error}")
        status = 2
    except Exception as error:
        print(f"mask_diff: FAIL, could not run: {type(error).__name__}: {error}")
        status = 2
    sys.exit(status)
