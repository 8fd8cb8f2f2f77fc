"""Read-back of the top's hand-off set against its final database and sign-off's port slacks."""

import argparse
import concurrent.futures
import os
import re
import sys
import tomllib

import klayout.db as kdb
import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from handoff_timing import (CannotRun, MODES, PVTS, SESSION_COMMON, SRAM, TOP, budgets, case_analysis,  # noqa: E402
                            cell_lib, existing, liberty_ports, port_bits, read_slacks, run_session, slack_file,
                            wrapper_constraints, wrapper_script, write_wrapper)
from view_offsets import OUTPUT_CHECK  # noqa: E402

GDS_LAYERS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
GDS_PIN, GDS_LABEL, GDS_BOUNDARY = 16, 5, (235, 4)
DEVICE_LAYERS = ((65, 20), (66, 20))
OBSTRUCTED_LAYERS = ("li1", "met1", "met2", "met3", "met4", "met5")
PARTITION = "pe_cluster"
SPARE_COLUMNS = ["instance", "master", "group", "x_um", "y_um", "orientation", "tied_pins", "tie_net", "open_pins"]


class Check:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
            print(f"FAIL: {message}")
        return condition


# pins of the final database
def database_pins(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, existing(path))
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise CannotRun(f"{path} holds no design")
    block = db.getChip().getBlock()
    if block.getName() != TOP:
        raise CannotRun(f"{path} holds {block.getName()}, not {TOP}")
    die = block.getDieArea()
    pins = {}
    for bterm in block.getBTerms():
        rects = {(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                 for bpin in bterm.getBPins() for box in bpin.getBoxes()}
        pins[bterm.getName()] = {"direction": bterm.getIoType(), "use": bterm.getSigType(), "rects": rects}
    macros = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            macros.setdefault(inst.getMaster().getName(), set()).add(
                (inst.getName(), inst.getLocation()[0], inst.getLocation()[1], inst.getOrient()))
    return {"dbu": block.getDbUnitsPerMicron(), "die": (die.xMin(), die.yMin(), die.xMax(), die.yMax()),
            "pins": pins, "macros": macros}


def edges(die, rects):
    found = set()
    for _, x0, y0, x1, y1 in rects:
        if y1 == die[3]:
            found.add("north")
        if y0 == die[1]:
            found.add("south")
        if x0 == die[0]:
            found.add("west")
        if x1 == die[2]:
            found.add("east")
    return found


# LEF
def read_lef(path, dbu):
    def units(value):
        return round(float(value) * dbu)

    text = open(existing(path)).read()
    macros = re.findall(r"^MACRO\s+(\S+)", text, re.M)
    if macros != [TOP]:
        raise CannotRun(f"{path}: macros {macros}, wanted {TOP} alone")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", text, re.M)
    block_class = re.search(r"^\s*CLASS\s+(\S+)\s*;", text, re.M)
    if size is None:
        raise CannotRun(f"{path}: no SIZE")
    lef = {"size": (units(size.group(1)), units(size.group(2))),
           "origin": (units(origin.group(1)), units(origin.group(2))) if origin else (0, 0),
           "class": block_class.group(1) if block_class else None, "pins": {}, "obstructions": {}}

    # Every line inside a PIN or OBS block is read, and one that is not understood stops the check.
    pin = None
    layer = None
    section = None
    for number, line in enumerate(text.splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if section is None:
            if keyword == "PIN":
                pin = {"direction": None, "use": None, "rects": set()}
                lef["pins"][words[1]] = pin
                section = "pin"
            elif keyword == "OBS":
                section = "obs"
            continue
        if keyword == "END" and section == "pin" and len(words) == 2:
            section = None
        elif keyword == "END" and section == "obs" and len(words) == 1:
            section = None
        elif keyword in ("PORT", "END"):
            continue
        elif keyword == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif keyword == "USE" and section == "pin":
            pin["use"] = words[1]
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT" and len(words) == 5:
            rect = (layer,) + tuple(units(value) for value in words[1:])
            if section == "pin":
                pin["rects"].add(rect)
            else:
                lef["obstructions"].setdefault(layer, set()).add(rect[1:])
        else:
            raise CannotRun(f"{path}:{number}: not understood: {line.strip()}")
    return lef


def check_lef(check, database, lef):
    die = database["die"]
    outline = (die[2] - die[0], die[3] - die[1])
    check.expect(lef["class"] == "BLOCK", f"LEF class {lef['class']}, wanted BLOCK")
    check.expect(lef["size"] == outline and lef["origin"] == (0, 0),
                 f"LEF outline {lef['size']} at {lef['origin']}, database {outline} at (0, 0) (dbu)")
    pins = database["pins"]
    check.expect(set(lef["pins"]) == set(pins),
                 f"LEF pins differ: {sorted(set(lef['pins']) ^ set(pins))[:8]}")
    for name in sorted(set(lef["pins"]) & set(pins)):
        ours, theirs = pins[name], lef["pins"][name]
        check.expect(theirs["direction"] == ours["direction"] and theirs["use"] == ours["use"],
                     f"LEF pin {name}: {theirs['direction']} {theirs['use']}, database {ours['direction']} {ours['use']}")
        check.expect(theirs["rects"] == ours["rects"],
                     f"LEF pin {name}: {sorted(theirs['rects'])[:2]} on {sorted(edges(die, theirs['rects']))}, "
                     f"database {sorted(ours['rects'])[:2]} on {sorted(edges(die, ours['rects']))}")
    for layer in OBSTRUCTED_LAYERS:
        check.expect(lef["obstructions"].get(layer), f"LEF has no obstruction on {layer}")


# GDS
def read_gds(path):
    layout = kdb.Layout()
    layout.read(existing(path))
    top = layout.cell(TOP)
    if top is None:
        raise CannotRun(f"{path} has no cell {TOP}")
    if abs(layout.dbu - 1e-3) > 1e-9:
        raise CannotRun(f"{path}: database unit {layout.dbu} um, wanted 0.001")
    gds = {"tops": [cell.name for cell in layout.top_cells()], "boundary": set(), "pins": {}, "labels": {},
           "macros": {}, "empty": sorted(cell.name for cell in layout.each_cell() if cell.is_empty())}
    index = layout.find_layer(*GDS_BOUNDARY)
    if index is not None:
        for shape in top.shapes(index).each():
            box = shape.bbox()
            gds["boundary"].add((box.left, box.bottom, box.right, box.top))
    for layer, number in GDS_LAYERS.items():
        index = layout.find_layer(number, GDS_PIN)
        if index is not None:
            for shape in top.shapes(index).each():
                box = shape.bbox()
                gds["pins"].setdefault(layer, set()).add((box.left, box.bottom, box.right, box.top))
        index = layout.find_layer(number, GDS_LABEL)
        if index is not None:
            for shape in top.shapes(index).each():
                if shape.is_text():
                    point = shape.text.trans.disp
                    gds["labels"].setdefault(shape.text.string, []).append((layer, point.x, point.y))
    devices = [layout.find_layer(*pair) for pair in DEVICE_LAYERS]
    for inst in top.each_inst():
        cell = inst.cell
        if cell.name not in (SRAM, "pe_cluster"):
            continue
        drawn = any(index is not None and not cell.bbox(index).empty() for index in devices)
        trans = inst.trans
        gds["macros"].setdefault(cell.name, []).append((trans.disp.x, trans.disp.y, trans.rot, trans.is_mirror(), drawn))
    return gds


def check_gds(check, database, gds):
    die = database["die"]
    check.expect(gds["tops"] == [TOP], f"GDS top cells {gds['tops']}, wanted {TOP} alone")
    check.expect(gds["boundary"] == {die}, f"GDS outline {sorted(gds['boundary'])}, database {die}")
    check.expect(not gds["empty"], f"GDS cells without a layout: {gds['empty'][:6]}")

    # pins: every rectangle on its layer's pin purpose, and a label inside one of them
    for name, pin in sorted(database["pins"].items()):
        missing = [rect for rect in pin["rects"] if rect[1:] not in gds["pins"].get(rect[0], set())]
        check.expect(not missing, f"GDS lacks pin {name} at {missing[:2]} on {sorted(edges(die, missing))}")
        labels = gds["labels"].get(name, [])
        placed = [label for label in labels
                  if any(rect[0] == label[0] and rect[1] <= label[1] <= rect[3] and rect[2] <= label[2] <= rect[4]
                         for rect in pin["rects"])]
        check.expect(labels and len(placed) == len(labels),
                     f"GDS labels of {name} at {labels[:2]}, not all on the database's pin {sorted(pin['rects'])[:1]}")
    extra = sorted(set(gds["labels"]) - set(database["pins"]))
    check.expect(not extra, f"GDS labels that are no pin: {extra[:6]}")
    shapes = sum(len(rects) for rects in gds["pins"].values())
    wanted = len({rect for pin in database["pins"].values() for rect in pin["rects"]})
    check.expect(shapes == wanted, f"GDS has {shapes} pin shapes, the database {wanted}")

    # macros: the SRAM and partition layouts are merged in, where the database places them
    for master, insts in sorted(database["macros"].items()):
        placed = sorted(gds["macros"].get(master, []))
        wanted = sorted((x, y, 0, False) for _, x, y, orient in insts if orient == "R0")
        check.expect(len(wanted) == len(insts), f"{master}: placed in orientations other than R0, not compared")
        check.expect([entry[:4] for entry in placed] == wanted,
                     f"GDS places {master} at {[entry[:2] for entry in placed][:4]}, database {[e[:2] for e in wanted][:4]}")
        check.expect(placed and all(entry[4] for entry in placed), f"GDS {master} has no drawn devices")


# netlists
def check_netlists(check, args, database):
    text = open(existing(os.path.join(args.views, f"{TOP}.v"))).read()
    match = re.search(r"^module\s+%s\s*\((.*?)\);(.*?)^endmodule" % TOP, text, re.M | re.S)
    if match is None:
        raise CannotRun(f"{TOP}.v has no module {TOP}")
    bits = set()
    for _, high, low, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);",
                                                  match.group(2), re.M):
        for name in names.replace(",", " ").split():
            if high:
                bits |= {f"{name}[{index}]" for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1)}
            else:
                bits.add(name)
    signal = {name for name, pin in database["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    check.expect(bits == signal, f"netlist and database signal ports differ: {sorted(bits ^ signal)[:8]}")
    partitions = len(re.findall(r"^\s*pe_cluster\s+\S+\s*\(", match.group(2), re.M))
    check.expect(partitions == len(database["macros"].get("pe_cluster", ())),
                 f"netlist holds {partitions} partitions, the database {len(database['macros'].get('pe_cluster', ()))}")
    partition = open(existing(os.path.join(args.views, "pe_cluster.v"))).read()
    check.expect(re.search(r"^module\s+pe_cluster\s*\(", partition, re.M) is not None, "pe_cluster.v has no module pe_cluster")
    print(f"netlist: {len(bits)} signal ports, {partitions} partitions")


def check_geometry(check, args, database):
    lef = read_lef(os.path.join(args.views, f"{TOP}.lef"), database["dbu"])
    check_lef(check, database, lef)
    gds = read_gds(os.path.join(args.views, f"{TOP}.gds"))
    check_gds(check, database, gds)

    # table by edge and layer
    die = database["die"]
    table = {}
    for name, pin in database["pins"].items():
        for rect in pin["rects"]:
            for edge in sorted(edges(die, [rect])) or ["inside"]:
                key = (edge, rect[0], pin["use"])
                row = table.setdefault(key, [0, 0, 0])
                row[0] += 1
                row[1] += rect in lef["pins"].get(name, {}).get("rects", set())
                row[2] += rect[1:] in gds["pins"].get(rect[0], set())
    print(f"\n{'edge':<7} {'layer':<6} {'use':<8} {'database':>9} {'LEF':>6} {'GDS':>6}")
    for (edge, layer, use), (ours, in_lef, in_gds) in sorted(table.items()):
        print(f"{edge:<7} {layer:<6} {use:<8} {ours:>9} {in_lef:>6} {in_gds:>6}")
    def size(width, height):
        return f"{width / database['dbu']:,.2f} x {height / database['dbu']:,.2f} um"

    boundaries = ", ".join(size(box[2] - box[0], box[3] - box[1]) for box in sorted(gds["boundary"])) or "none"
    print(f"outline: database {size(die[2] - die[0], die[3] - die[1])}, LEF {size(*lef['size'])}, GDS {boundaries}")
    print("macros in the GDS: " + ", ".join(f"{master} {len(entries)}" for master, entries in sorted(gds["macros"].items())))


# manifest
def read_manifest(views):
    path = existing(os.path.join(views, "manifest.txt"))
    files, insertion = {}, {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "insertion_delay" and len(words) == 3:
            insertion[words[1]] = float(words[2])
        elif len(words) == 3 and words[0] != "file":
            files[words[0]] = (words[1], words[2])
        elif words != ["file", "view", "corner_or_mode"]:
            raise CannotRun(f"{path}:{number}: not understood: {line.strip()}")
    return files, insertion


def check_manifest(check, args):
    files, insertion = read_manifest(args.views)
    present = set(os.listdir(args.views)) - {"manifest.txt"}
    check.expect(set(files) == present, f"manifest and folder differ: {sorted(set(files) ^ present)}")
    for corner, pvt in PVTS.items():
        name = f"{TOP}_{pvt}.spef"
        check.expect(files.get(name, (None, None))[1] == pvt, f"manifest: {name} not listed at {pvt}")
        name = f"pe_cluster_{pvt}.lib"
        check.expect(files.get(name, (None, None))[1] == pvt, f"manifest: {name} not listed at {pvt}")
        for mode in MODES:
            name = f"{TOP}_{mode}_{pvt}.lib"
            check.expect(files.get(name, (None, None))[1] == f"{mode}/{pvt}", f"manifest: {name} not listed at {mode}/{pvt}")
        check.expect(pvt in insertion, f"manifest: no insertion delay at {pvt}")
    for mode in MODES:
        check.expect(files.get(f"{TOP}_{mode}.sdc", (None, None))[1] == mode, f"manifest: no SDC for mode {mode}")
    for design in (PARTITION, TOP):
        name = f"spares_{design}.tsv"
        check.expect(files.get(name) == ("spares", "all"), f"manifest: {name} not listed as spares for all")
    print(f"manifest: {len(files)} files, insertion delay " + ", ".join(f"{pvt} {value:.3f} ns" for pvt, value in insertion.items()))


# timing sessions
CONSTRAINTS_SESSION = r"""
quiet_read read_liberty {cell_lib}
quiet_read read_liberty {sram_lib}
quiet_read read_liberty {partition_lib}
read_verilog {netlist}
link_design {top}
quiet_read read_spef {spef}
read_sdc {sdc}
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
report_ports
puts "session: done"
"""


def port_group(port, budget, held, pins):
    if pins.get(port, {}).get("use") in ("POWER", "GROUND"):
        return "supply"
    if port in held:
        return "held by case analysis"
    return f"{budget[port]['group']} {budget[port]['direction']}"


def sessions(args, jobs):
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {key: pool.submit(run_session, "sta", script, script[:-4] + ".log") for key, script in jobs.items()}
        return {key: future.result() for key, future in futures.items()}


# The view in a one-instance wrapper, with the budgets counted from the edge at clk plus the manifest's
# insertion delay, against sign-off's slack of each port at every corner. Inputs are compared on setup
# and hold. An output has one delay table, moved for the check that OUTPUT_CHECK names at its corner,
# so its other check is measured and printed but not held to the tolerance.
def check_timing(check, args, database):
    _, insertion = read_manifest(args.views)
    limits = tomllib.load(open(existing(args.limits), "rb"))
    os.makedirs(args.work, exist_ok=True)
    plans, scripts = {}, {}
    for mode in args.modes:
        held = case_analysis(os.path.join(args.constraints, f"{TOP}_{mode}.sdc"))
        for corner, pvt in PVTS.items():
            if pvt not in insertion:
                raise CannotRun(f"manifest: no insertion delay at {pvt}")
            view = os.path.join(args.views, f"{TOP}_{mode}_{pvt}.lib")
            ports = liberty_ports(view)
            bits = port_bits(ports)
            check.expect(set(bits) == set(database["pins"]),
                         f"{mode} {pvt} Liberty and database ports differ: {sorted(set(bits) ^ set(database['pins']))[:8]}")
            wrapper = os.path.join(args.work, f"{TOP}_wrapper.v")
            write_wrapper(ports, wrapper)
            period, setup, hold, budget = budgets(limits, mode, bits)
            scripts[(mode, corner)] = wrapper_script(os.path.join(args.work, f"view_{mode}_{corner}.tcl"), corner, view,
                                                     wrapper, period, setup, hold,
                                                     wrapper_constraints(budget, held, insertion[pvt]))
            plans[(mode, corner)] = (held, budget, read_slacks(slack_file(args.slacks, mode, corner)))
    results = sessions(args, scripts)

    rows, unserved = [], []
    for (mode, corner), (held, budget, signoff) in plans.items():
        ours = results[(mode, corner)]
        for kind, side in (("setup", "max"), ("hold", "min")):
            groups, spans = {}, {}
            for port in sorted(ours):
                if port == "clk":
                    continue
                group = port_group(port, budget, held, database["pins"])
                served = (group in ("supply", "held by case analysis") or budget[port]["direction"] != "output"
                          or OUTPUT_CHECK[corner] == kind)
                row = groups.setdefault((served, group), {"ports": 0, "signoff": float("inf"), "view": float("inf"),
                                                          "worst": 0.0, "untimed": 0, "extra": 0, "port": ""})
                row["ports"] += 1
                if group in ("supply", "held by case analysis"):
                    continue
                if not check.expect(port in signoff["ports"], f"{mode} {corner} {port}: not in sign-off's port slacks"):
                    continue
                theirs, _ = signoff["ports"][port][kind]
                view = ours[port][side]
                timed = (theirs not in ("held", "untimed"), abs(view) < 1e29)
                if not check.expect(timed[1] or not timed[0],
                                    f"{mode} {corner} {kind} {port}: timed in sign-off, untimed through the view"):
                    continue
                if not timed[0]:
                    row["untimed" if not timed[1] else "extra"] += 1
                    continue
                difference = view - theirs
                if served:
                    check.expect(abs(difference) <= args.tolerance,
                                 f"{mode} {corner} {kind} {port}: view {view:.3f} ns, sign-off {theirs:.3f} ns, "
                                 f"{1000 * difference:+.0f} ps beyond {1000 * args.tolerance:.0f}")
                else:
                    span = spans.setdefault(group, [float("inf"), float("-inf")])
                    span[0], span[1] = min(span[0], difference), max(span[1], difference)
                row["signoff"] = min(row["signoff"], theirs)
                row["view"] = min(row["view"], view)
                if abs(difference) >= abs(row["worst"]):
                    row["worst"], row["port"] = difference, port
            for (served, group), row in sorted(groups.items(), key=lambda item: item[0][1]):
                if not served:
                    if row["signoff"] < float("inf"):
                        unserved.append((mode, f"{corner} {kind}", group, row, spans[group]))
                    continue
                if row["signoff"] < float("inf"):
                    group_difference = row["view"] - row["signoff"]
                    check.expect(abs(group_difference) <= args.tolerance,
                                 f"{mode} {corner} {kind} {group}: view {row['view']:.3f} ns, sign-off {row['signoff']:.3f} ns")
                rows.append((mode, f"{corner} {kind}", group, row))

    print(f"\nView in a wrapper against sign-off, within {1000 * args.tolerance:.0f} ps either way")
    print(f"{'mode':<5} {'check':<9} {'port group':<30} {'ports':>5} {'sign-off':>9} {'view ns':>8} "
          f"{'worst ps':>8}  worst port")
    for mode, kind, group, row in rows:
        if group in ("held by case analysis", "supply"):
            print(f"{mode:<5} {kind:<9} {group:<30} {row['ports']:>5}")
            continue
        notes = "".join(f", {row[key]} {text}" for key, text in (("untimed", "untimed"), ("extra", "timed in the view only"))
                        if row[key])
        if row["signoff"] == float("inf"):
            print(f"{mode:<5} {kind:<9} {group:<30} {row['ports']:>5} {'untimed':>9} {'':>8} {'':>8}  {notes[2:]}")
            continue
        print(f"{mode:<5} {kind:<9} {group:<30} {row['ports']:>5} {row['signoff']:>9.3f} {row['view']:>8.3f} "
              f"{1000 * row['worst']:>+8.1f}  {row['port']}{notes}")

    print("\nOutput checks that the view's delay table does not serve, measured and not compared")
    print(f"{'mode':<5} {'check':<9} {'port group':<30} {'ports':>5} {'sign-off':>9} {'view ns':>8} "
          f"{'least ps':>8} {'most ps':>8}  worst port")
    for mode, kind, group, row, (least, most) in unserved:
        print(f"{mode:<5} {kind:<9} {group:<30} {row['ports']:>5} {row['signoff']:>9.3f} {row['view']:>8.3f} "
              f"{1000 * least:>+8.1f} {1000 * most:>+8.1f}  {row['port']}")


# The hand-off SDC of each mode in a fresh session with the hand-off set and the kit's Liberty alone,
# against sign-off's slack of each port.
def check_constraints(check, args, database):
    sram_lib = existing(os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_sram_macros", "lib",
                                     f"{SRAM}_TT_1p8V_25C.lib"))
    os.makedirs(args.work, exist_ok=True)
    scripts, plans = {}, {}
    for mode in args.modes:
        sdc = existing(os.path.join(args.views, f"{TOP}_{mode}.sdc"))
        text = open(sdc).read()
        check.expect("source " not in text and "at_mean_arrival" not in text, f"{sdc} sources a file or asks for an arrival")
        for corner, side in (("ss", "max"), ("ff", "min")):
            pvt = PVTS[corner]
            script = os.path.join(args.work, f"sdc_{mode}_{corner}.tcl")
            with open(script, "w") as handle:
                handle.write(SESSION_COMMON + CONSTRAINTS_SESSION.format(
                    cell_lib=cell_lib(corner), sram_lib=sram_lib,
                    partition_lib=existing(os.path.join(args.views, f"pe_cluster_{pvt}.lib")),
                    netlist=existing(os.path.join(args.views, f"{TOP}.v")), top=TOP,
                    spef=existing(os.path.join(args.views, f"{TOP}_{pvt}.spef")), sdc=sdc))
            scripts[(mode, corner)] = script
            plans[(mode, corner)] = (side, read_slacks(slack_file(args.slacks, mode, corner)))
    results = sessions(args, scripts)

    print(f"\nHand-off SDC against sign-off, port by port, within {1000 * args.sdc_tolerance:.1f} ps")
    print(f"{'mode':<5} {'check':<9} {'ports':>5} {'no path':>7} {'worst ns':>9} {'largest ps':>10}  port")
    for (mode, corner), (side, signoff) in plans.items():
        ours = results[(mode, corner)]
        kind = "setup" if side == "max" else "hold"
        handoff_held = case_analysis(os.path.join(args.views, f"{TOP}_{mode}.sdc"))
        compared, held, largest, worst, where = 0, 0, 0.0, float("inf"), ""
        for port, entry in sorted(signoff["ports"].items()):
            theirs, _ = entry[kind]
            if not check.expect(port in ours, f"{mode} {corner} {port}: not in the hand-off session"):
                continue
            value = ours[port][side]
            # The timer gives a port held at a constant a slack of its own, so the SDC must hold it too.
            if theirs == "held":
                check.expect(port in handoff_held, f"{mode} {kind} {port}: held in sign-off, not by the hand-off SDC")
                held += 1
                continue
            if theirs == "untimed":
                check.expect(abs(value) >= 1e29, f"{mode} {corner} {kind} {port}: untimed in sign-off, "
                                                 f"{value:.4f} ns with the hand-off SDC")
                held += 1
                continue
            difference = value - theirs
            check.expect(abs(difference) <= args.sdc_tolerance,
                         f"{mode} {corner} {kind} {port}: hand-off SDC {value:.4f} ns, sign-off {theirs:.4f} ns")
            compared += 1
            worst = min(worst, value)
            if abs(difference) >= abs(largest):
                largest, where = difference, port
        print(f"{mode:<5} {corner + ' ' + kind:<9} {compared:>5} {held:>7} {worst:>9.3f} {1000 * largest:>+10.2f}  {where}")


# spare cells of each level, against the database the list was written from
def database_spares(path, design):
    db = odb.dbDatabase.create()
    odb.read_db(db, existing(path))
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise CannotRun(f"{path} holds no design")
    block = db.getChip().getBlock()
    if block.getName() != design:
        raise CannotRun(f"{path} holds {block.getName()}, not {design}")
    spares, partitions = {}, {}
    for inst in block.getInsts():
        if inst.getMaster().getName() == PARTITION:
            partitions[inst.getName()] = inst.getOrigin() + [inst.getOrient()]
        if not inst.getName().startswith("spare_"):
            continue
        match = re.match(r"spare_(\d+)_", inst.getName())
        entry = {"master": inst.getMaster().getName(), "group": int(match.group(1)) if match else None,
                 "origin": tuple(inst.getLocation()), "orientation": inst.getOrient(), "tied": set(), "open": set(),
                 "inputs": set(), "nets": set(), "on_tie": set(), "status": inst.getPlacementStatus(), "untouchable": inst.isDoNotTouch()}
        for iterm in inst.getITerms():
            if iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
                continue
            pin = iterm.getMTerm().getName()
            if iterm.isInputSignal():
                entry["inputs"].add(pin)
            if iterm.getNet() is None:
                entry["open"].add(pin)
            else:
                entry["tied"].add(pin)
                entry["nets"].add(iterm.getNet().getName())
                if match and iterm.getNet().getName() == f"spare_{match.group(1)}_low":
                    entry["on_tie"].add(pin)
        entry["tie_net"] = next(iter(entry["nets"])) if len(entry["nets"]) == 1 else sorted(entry["nets"])
        spares[inst.getName()] = entry

    # what each group's tie net connects, spare or not
    tie_nets = {}
    for group in {entry["group"] for entry in spares.values() if entry["group"] is not None}:
        net = block.findNet(f"spare_{group}_low")
        tie_nets[group] = {"drivers": [], "others": []}
        for iterm in net.getITerms() if net else []:
            pin = f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
            if iterm.isOutputSignal():
                tie_nets[group]["drivers"].append(pin)
            elif not iterm.getInst().getName().startswith(f"spare_{group}_"):
                tie_nets[group]["others"].append(pin)
        if net is None or net.getBTerms():
            tie_nets[group]["others"].append("a port" if net else "no net")
    return {"dbu": block.getDbUnitsPerMicron(), "spares": spares, "partitions": partitions, "tie_nets": tie_nets}


def read_spare_list(path, dbu):
    def units(value):
        return round(float(value) * dbu)

    listed = {"first": None, "partitions": {}, "rows": []}
    header = False
    for number, line in enumerate(open(existing(path)), 1):
        line = line.rstrip("\n")
        if listed["first"] is None:
            listed["first"] = line
            continue
        try:
            if line.startswith("# partition "):
                _, _, name, master, word, x, y, orientation = line.split()
                if master != PARTITION or word != "origin":
                    raise ValueError
                listed["partitions"][name] = [units(x), units(y), orientation]
            elif line.startswith("#"):
                continue
            elif not header:
                # A list written after a metal-only fix has a last column that marks the spares it uses.
                columns = line.split("\t")
                if columns not in (SPARE_COLUMNS, SPARE_COLUMNS + ["use"]):
                    raise ValueError
                header = columns
            else:
                fields = line.split("\t")
                if len(fields) != len(header):
                    raise ValueError
                name, master, group, x, y, orientation, tied, tie_net, opened = fields[:9]
                use = fields[9] if len(fields) > 9 else "free"
                if use != "free" and not re.fullmatch(r"used \S+", use):
                    raise ValueError
                listed["rows"].append({"instance": name, "master": master, "group": int(group),
                                       "origin": (units(x), units(y)), "orientation": orientation,
                                       "tied": set(tied.split(",")) - {"-"}, "tie_net": tie_net,
                                       "open": set(opened.split(",")) - {"-"}, "use": use})
        except ValueError:
            raise CannotRun(f"{path}:{number}: not understood: {line.strip()}")
    if not header:
        raise CannotRun(f"{path}: no column header")
    return listed


def check_spare_list(check, design, database, listed, source):
    name = f"spares_{design}.tsv"
    first = re.match(r"# (\S+) spare cells from (\S+), generated by scripts/spare_list\.py$", listed["first"] or "")
    check.expect(first and first.group(1) == design,
                 f"{name}: first line {listed['first']!r}, wanted the {design} database and scripts/spare_list.py")
    spares = database["spares"]
    check.expect(spares, f"{source} has no spare cells")
    check.expect(listed["rows"], f"{name} lists no spare cells")

    # the database's own spares: locked, not to be touched, every input of a free spare on the
    # group's tie net; the list's own rows give the pins of a spare that a fix uses
    used = {row["instance"] for row in listed["rows"] if row["use"] != "free"}
    for instance, entry in sorted(spares.items()):
        tie_net = f"spare_{entry['group']}_low"
        check.expect(entry["group"] is not None, f"{source}: {instance} belongs to no spare group")
        check.expect(entry["status"] == "LOCKED" and entry["untouchable"],
                     f"{source}: {instance} is {entry['status']}{'' if entry['untouchable'] else ' and may be touched'}")
        if instance in used:
            continue
        check.expect(entry["tie_net"] == tie_net and entry["inputs"] <= entry["tied"],
                     f"{source}: {instance} has {sorted(entry['tied'])} on {entry['tie_net']}, "
                     f"inputs {sorted(entry['inputs'])} should all be on {tie_net}")
    for group, net in sorted(database["tie_nets"].items()):
        check.expect(net["drivers"] == [f"spare_{group}_tie/LO"] and not net["others"],
                     f"{source}: spare_{group}_low driven by {net['drivers']}, also on {net['others'][:4]}")

    # the list against the database
    def shown(key, value):
        if key == "origin":
            return f"({value[0] / database['dbu']:.3f}, {value[1] / database['dbu']:.3f}) um"
        return (",".join(sorted(value)) or "-") if isinstance(value, set) else value

    seen = set()
    for row in listed["rows"]:
        instance = row["instance"]
        check.expect(instance not in seen, f"{name}: {instance} listed twice")
        seen.add(instance)
        if not check.expect(instance in spares, f"{name}: {instance} is no spare cell of {source}"):
            continue
        # A used spare's list row gives only its pins on the tie net, and the tie net by name.
        ours_of = dict(spares[instance])
        if instance in used:
            ours_of["tied"] = ours_of["on_tie"]
            ours_of["tie_net"] = f"spare_{ours_of['group']}_low"
        for key in ("master", "group", "origin", "orientation", "tied", "tie_net", "open"):
            ours, theirs = ours_of[key], row[key]
            check.expect(theirs == ours, f"{name}: {instance} {key} {shown(key, theirs)}, database {shown(key, ours)}")
    missing = sorted(set(spares) - seen)
    check.expect(not missing, f"{name}: {len(missing)} spare cells of {source} not listed: {missing[:6]}")

    partitions = database["partitions"]
    check.expect(listed["partitions"] == partitions,
                 f"{name}: partition origins {sorted(listed['partitions'].items())}, database {sorted(partitions.items())}")
    for instance, (_, _, orientation) in sorted(partitions.items()):
        check.expect(orientation == "R0", f"{source}: {instance} placed {orientation}, so its list is no plain offset")


def check_spares(check, args):
    if args.partition_odb is None:
        raise CannotRun("no --partition-odb for the partition's spare list")
    table, totals = [], []
    for design, source in ((PARTITION, args.partition_odb), (TOP, args.odb)):
        database = database_spares(source, design)
        listed = read_spare_list(os.path.join(args.views, f"spares_{design}.tsv"), database["dbu"])
        check_spare_list(check, design, database, listed, source)
        ours = [entry["master"] for entry in database["spares"].values()]
        theirs = [row["master"] for row in listed["rows"]]
        for master in sorted(set(ours) | set(theirs)):
            table.append((design, master, ours.count(master), theirs.count(master)))
        groups = {entry["group"] for entry in database["spares"].values()}
        origins = f", {len(listed['partitions'])} partition origins" if listed["partitions"] else ""
        totals.append(f"{design} {len(ours)} cells in {len(groups)} groups{origins}")

    print(f"\n{'level':<11} {'master':<26} {'database':>9} {'list':>6}")
    for design, master, ours, theirs in table:
        print(f"{design:<11} {master:<26} {ours:>9} {theirs:>6}")
    print("spares: " + ", ".join(totals))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("part", choices=["geometry", "netlist", "manifest", "timing", "constraints", "spares", "all"])
    parser.add_argument("--views", required=True, help="the hand-off folder")
    parser.add_argument("--odb", required=True, help="the top's final database")
    parser.add_argument("--partition-odb", help="the partition's final database, for its spare list")
    parser.add_argument("--slacks", required=True, help="folder of sign-off's port slacks (scripts/port_slack.tcl)")
    parser.add_argument("--limits", default="signoff/yaupon_cpa.limits.toml")
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--work", required=True, help="folder for the sessions' scripts and logs")
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    parser.add_argument("--tolerance", type=float, default=0.020, help="view against sign-off, ns")
    parser.add_argument("--sdc-tolerance", type=float, default=0.001, help="hand-off SDC against sign-off, ns")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    check = Check()
    print(f"check_views: {args.part} of {args.views} against {args.odb}")
    database = database_pins(args.odb)
    if args.part in ("geometry", "all"):
        check_geometry(check, args, database)
    if args.part in ("netlist", "all"):
        check_netlists(check, args, database)
    if args.part in ("manifest", "all"):
        check_manifest(check, args)
    if args.part in ("timing", "all"):
        check_timing(check, args, database)
    if args.part in ("constraints", "all"):
        check_constraints(check, args, database)
    if args.part in ("spares", "all"):
        check_spares(check, args)
    if check.failures:
        print(f"check_views: FAIL, {len(check.failures)} findings")
    else:
        print("check_views: PASS")
    return 1 if check.failures else 0


if __name__ == "__main__":
    try:
        status = main()
    except CannotRun as error:
        print(f"check_views: could not run: {error}")
        status = 2
    except Exception as error:
        print(f"check_views: could not run: {type(error).__name__}: {error}")
        status = 2
    sys.stdout.flush()
    os._exit(status)
