"""Floorplan, scan and spare-cell targets of a placed database, at the partition or the top."""

import argparse
import collections
import os
import re
import sys

import odb

PARTITION = "pe_cluster"
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
PARTITION_WIDTH_UM = 1456.82
PARTITION_PITCH_UM = 1486.72
MET4_PITCH_UM = 0.92
MAX_CHANNEL_UM = 30.0
MAX_CHAIN_FLOPS = 2000
UTILIZATION = 0.50
UTILIZATION_TOLERANCE = 0.02
CENTRE_SPAN_UM = 150.0
SPARE_PREFIX = "spare_"
SPARE_NAME = re.compile(SPARE_PREFIX + r"(0|[1-9]\d*)_(\w+)")
SPARE_GROUP = {
    "sdfxtp_0": "sky130_fd_sc_hd__sdfxtp_1",
    "mux2_0": "sky130_fd_sc_hd__mux2_2",
    "buf_0": "sky130_fd_sc_hd__buf_4",
    "inv_0": "sky130_fd_sc_hd__inv_2",
    "inv_1": "sky130_fd_sc_hd__inv_2",
    "nand2_0": "sky130_fd_sc_hd__nand2_2",
    "nand2_1": "sky130_fd_sc_hd__nand2_2",
    "nor2_0": "sky130_fd_sc_hd__nor2_2",
    "nor2_1": "sky130_fd_sc_hd__nor2_2",
    "a21oi_0": "sky130_fd_sc_hd__a21oi_2",
    "tie": "sky130_fd_sc_hd__conb_1",
}
PARTITION_SPARE_REACH_UM = 150.0
TOP_SPARE_REACH_UM = 300.0
PATCH_WORDS = {"net": 2, "disconnect": 3, "connect": 4}

PARTITION_SIDES = [
    ("south", r"clk|rst_n|op_\w+|ctl_\w+|part_id|scan_\w+|test_mode"),
    ("north", r"(mem|rx)[01]_\w+"),
    ("west", r"eb_in_\w+|wb_out_\w+"),
    ("east", r"eb_out_\w+|wb_in_\w+"),
]
TOP_SIDES = [
    ("north", r"pix_\w+"),
    ("south", r"op_\w+|status_\w+|res_\w+|clk|rst_n"),
    ("west", r"scan_\w+|test_mode|bist_\w+"),
]
VERTICAL_LAYERS = {"met2", "met4"}
HORIZONTAL_LAYERS = {"met1", "met3"}
PASS_THROUGH = re.compile(r"__(buf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*|inv|clkinv)_\d+$")
# The kit's decap cells are of class CORE, so they are known by name.
PHYSICAL_ONLY = re.compile(r"__(fill|decap|lpflow_decapkapwr|tap\w*|diode|fakediode)_\d+$")


class Check:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
            print(f"FAIL: {message}")
        return condition

    def note(self, message):
        print(f"  {message}")


def load(path):
    if not os.path.isfile(path):
        raise SystemExit(f"check_floorplan: no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise SystemExit(f"check_floorplan: {path} holds no design")
    return db, db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def base_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def edges(block, bterm):
    die = block.getDieArea()
    found = set()
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if box.yMax() == die.yMax():
                found.add("north")
            if box.yMin() == die.yMin():
                found.add("south")
            if box.xMin() == die.xMin():
                found.add("west")
            if box.xMax() == die.xMax():
                found.add("east")
    return found


def pin_layers(bterm):
    return {box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes()}


def pin_centre(bterm):
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    return (sum(box.xMin() + box.xMax() for box in boxes) / 2 / len(boxes),
            sum(box.yMin() + box.yMax() for box in boxes) / 2 / len(boxes))


def check_pins(check, block, sides):
    die = block.getDieArea()
    centre = (die.xMin() + die.xMax()) / 2
    wrong = []
    placed = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        wanted = [side for side, pattern in sides if re.fullmatch(pattern, base_name(name))]
        if not check.expect(len(wanted) == 1, f"port {name} has no side in the specification's table"):
            continue
        if not check.expect(bterm.getBPins(), f"port {name} has no pin"):
            continue
        found = edges(block, bterm)
        if found != {wanted[0]}:
            wrong.append(f"{name} on {sorted(found) or 'no edge'}, wanted {wanted[0]}")
        layers = pin_layers(bterm)
        allowed = VERTICAL_LAYERS if wanted[0] in ("north", "south") else HORIZONTAL_LAYERS
        if not layers <= allowed:
            wrong.append(f"{name} on layer {sorted(layers)}, which does not suit the {wanted[0]} edge")
        placed[name] = pin_centre(bterm)
    check.expect(not wrong, f"{len(wrong)} pins off their side or layer: " + "; ".join(wrong[:8]))
    return placed, centre


def check_layers(check, db, block, top_layer):
    limit = db.getTech().findLayer(top_layer).getRoutingLevel()
    above = set()

    def level(layer):
        if layer.getType() == "CUT":
            return layer.getUpperLayer().getRoutingLevel()
        return layer.getRoutingLevel()

    for net in block.getNets():
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    layers = [via.getTopLayer(), via.getBottomLayer()]
                else:
                    layers = [sbox.getTechLayer()]
                above |= {layer.getName() for layer in layers if level(layer) > limit}
    for bterm in block.getBTerms():
        above |= {name for name in pin_layers(bterm) if level(db.getTech().findLayer(name)) > limit}
    for obstruction in block.getObstructions():
        layer = obstruction.getBBox().getTechLayer()
        if level(layer) > limit:
            above.add(layer.getName())
    check.expect(not above, f"shapes above {top_layer}: {sorted(above)}")


def flops(block):
    return [inst for inst in block.getInsts() if re.search(r"__e?df\w+_\d+$", inst.getMaster().getName())]


def scan_flops(block):
    return [inst for inst in block.getInsts() if inst.findITerm("SCD") is not None and inst.findITerm("SCE") is not None]


def loads_through_buffers(net):
    """Input pins and output ports that a net reaches, through buffers and inverters."""
    found = []
    seen = set()
    todo = [net]
    while todo:
        current = todo.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                found.append(bterm)
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            master = iterm.getInst().getMaster()
            if PASS_THROUGH.search(master.getName()):
                for other in iterm.getInst().getITerms():
                    if other.isOutputSignal():
                        todo.append(other.getNet())
            else:
                found.append(iterm)
    return found


def trace_chain(block, scan_in, scan_out, partition_lengths):
    """Cells from a scan input port to its scan output port; returns (flops, problem, ids of the cells passed)."""
    count = 0
    visited = set()
    net = block.findBTerm(scan_in).getNet()
    while True:
        nexts = []
        for load in loads_through_buffers(net):
            if isinstance(load, odb.dbBTerm):
                if load.getName().startswith("scan_out"):
                    nexts.append(load)
            elif load.getMTerm().getName() == "SCD":
                nexts.append(load)
            elif load.getInst().getMaster().isBlock() and load.getMTerm().getName().startswith("scan_in"):
                nexts.append(load)
        if len(nexts) != 1:
            names = [n.getName() if isinstance(n, odb.dbBTerm) else n.getInst().getName() for n in nexts]
            return count, f"{scan_in}: after {count} flops the chain reaches {len(nexts)} scan loads {names[:4]}", visited
        step = nexts[0]
        if isinstance(step, odb.dbBTerm):
            if step.getName() != scan_out:
                return count, f"{scan_in} ends at {step.getName()}, not {scan_out}", visited
            return count, None, visited
        inst = step.getInst()
        if inst.getId() in visited:
            return count, f"{scan_in}: the chain loops at {inst.getName()}", visited
        visited.add(inst.getId())
        if inst.getMaster().isBlock():
            pin = step.getMTerm().getName().replace("scan_in", "scan_out")
            count += partition_lengths.get(pin, 0)
            output = inst.findITerm(pin)
        else:
            count += 1
            output = inst.findITerm("Q") or next(i for i in inst.getITerms() if i.isOutputSignal())
        if output is None or output.getNet() is None:
            return count, f"{scan_in}: {inst.getName()} drives no scan output", visited
        net = output.getNet()


def check_enables(check, block, port, cells, pin):
    reached = {iterm.getInst().getId() for iterm in loads_through_buffers(block.findBTerm(port).getNet())
               if isinstance(iterm, odb.dbITerm) and iterm.getMTerm().getName() == pin}
    missing = [inst.getName() for inst in cells if inst.getId() not in reached]
    check.expect(not missing, f"{len(missing)} cells have {pin} off {port}, such as {missing[:3]}")


def check_chains(check, block, chains, partition_lengths=None):
    lengths = []
    reached = set()
    for index in range(chains):
        length, problem, passed = trace_chain(block, f"scan_in[{index}]", f"scan_out[{index}]", partition_lengths or {})
        reached |= passed
        check.expect(problem is None, f"scan chain {index}: {problem}")
        check.expect(length <= MAX_CHAIN_FLOPS, f"scan chain {index} has {length} flops, over {MAX_CHAIN_FLOPS}")
        check.note(f"scan chain {index}: {length} flops")
        lengths.append(length)
    check.expect(block.findBTerm(f"scan_in[{chains}]") is None, f"more than {chains} scan inputs")
    return lengths, reached


def spare_cells(block):
    return [inst for inst in block.getInsts() if inst.getName().startswith(SPARE_PREFIX)]


def cell_area(inst):
    return inst.getMaster().getWidth() * inst.getMaster().getHeight()


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def logic_cells(block):
    """Standard cells other than fill, taps, decaps, diodes and spares."""
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        if not kind.startswith("CORE") or kind in ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL"):
            continue
        if PHYSICAL_ONLY.search(master.getName()) or inst.getName().startswith(SPARE_PREFIX):
            continue
        cells.append(inst)
    return cells


def spare_reach(cells, groups):
    """Largest distance from a cell to its nearest group, as (distance, cell, group number)."""
    # The distance to a group is the distance to its farthest cell. In Manhattan
    # distance that cell is found from the group's extremes of x + y and x - y.
    extremes = []
    for number, members in groups.items():
        points = [centre(inst) for inst in members]
        sums = [x + y for x, y in points]
        differences = [x - y for x, y in points]
        extremes.append((number, max(sums), min(sums), max(differences), min(differences)))
    worst = (0.0, None, None)
    for inst in cells:
        x, y = centre(inst)
        total, difference = x + y, x - y
        distance, number = min((max(high_sum - total, total - low_sum, high_difference - difference,
                                    difference - low_difference), number)
                               for number, high_sum, low_sum, high_difference, low_difference in extremes)
        if distance > worst[0]:
            worst = (distance, inst.getName(), number)
    return worst


def plain_name(name):
    return name.replace("\\[", "[").replace("\\]", "]")


class Patch:
    """Spare pins that a metal-only patch connects, as the patch leaves them."""

    def __init__(self, path):
        if not os.path.isfile(path):
            raise SystemExit(f"check_floorplan: no patch {path}")
        self.name = os.path.basename(path)
        # A disconnected spare pin is back where its group holds it, which None stands for.
        self.pins = {}
        statements = 0
        for number, line in enumerate(open(path), 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if PATCH_WORDS.get(words[0]) != len(words):
                raise SystemExit(f"check_floorplan: {self.name} line {number}: cannot read '{line.strip()}'")
            statements += 1
            if words[0] == "net" or not SPARE_NAME.fullmatch(words[1]):
                continue
            self.pins[(words[1], words[2])] = plain_name(words[3]) if words[0] == "connect" else None
        if not statements:
            raise SystemExit(f"check_floorplan: {self.name} holds no statement")
        self.used = {name for (name, _), net in self.pins.items() if net is not None}


def check_spares(check, block, spares, limit, lengths, reached, patch=None):
    if not check.expect(spares, f"no spare cells: no cell is named {SPARE_PREFIX}*"):
        return
    dbu = block.getDbUnitsPerMicron()
    logic = logic_cells(block)

    # groups and masters
    groups = {}
    misnamed = []
    for inst in spares:
        match = SPARE_NAME.fullmatch(inst.getName())
        if match and match.group(2) in SPARE_GROUP:
            groups.setdefault(int(match.group(1)), {})[match.group(2)] = inst
        else:
            misnamed.append(inst.getName())
    check.note(f"spare groups: {len(groups)}, {len(spares)} cells "
               f"({100 * len(spares) / max(len(logic), 1):.1f}% of {len(logic):,} logic cells)")
    for master, count in sorted(collections.Counter(inst.getMaster().getName() for inst in spares).items()):
        check.note(f"  {master:<28} {count}")
    check.expect(not misnamed, f"{len(misnamed)} spare cells fit no group's names, such as {misnamed[:4]}")
    skipped = sorted(set(range(max(groups, default=-1) + 1)) - set(groups))
    check.expect(not skipped, f"spare groups {skipped[:8]} are missing from the numbering 0 to {max(groups, default=0)}")
    complete = {}
    incomplete = []
    for number, members in sorted(groups.items()):
        problems = [f"no {kind}" for kind in SPARE_GROUP if kind not in members]
        problems += [f"{inst.getName()} is {inst.getMaster().getName()}" for kind, inst in members.items()
                     if inst.getMaster().getName() != SPARE_GROUP[kind]]
        if problems:
            incomplete.append(f"group {number}: {', '.join(problems)}")
        else:
            complete[number] = members.values()
    check.expect(not incomplete, f"{len(incomplete)} spare groups are incomplete: " + "; ".join(incomplete[:6]))

    # used spares
    used = patch.used if patch else set()
    if patch:
        found = {inst.getName(): inst for inst in spares}
        absent = sorted(name for name in used if name not in found)
        check.expect(not absent, f"{len(absent)} spares that {patch.name} connects are not in the database: {absent[:6]}")
        taken = sorted({int(SPARE_NAME.fullmatch(name).group(1)) for name in used})
        check.note(f"spares used by {patch.name}: {len(used)} in group{'s' if len(taken) != 1 else ''} "
                   f"{', '.join(map(str, taken)) or 'none'}")
        for name in sorted(used):
            if name in found:
                pins = [f"{iterm.getMTerm().getName()} {plain_name(iterm.getNet().getName())}"
                        for iterm in found[name].getITerms()
                        if iterm.getNet() is not None and (iterm.isInputSignal() or iterm.isOutputSignal())]
                check.note(f"  {name:<20} {found[name].getMaster().getName():<28} {', '.join(pins)}")
        unknown = [f"{name}/{pin}" for name, pin in patch.pins if name in found and found[name].findITerm(pin) is None]
        check.expect(not unknown, f"{len(unknown)} spare pins in {patch.name} are not on their cells: {unknown[:6]}")
    unlike_patch = []

    # tie nets and open outputs
    off_tie = []
    undriven = []
    strangers = []
    connected = []
    for number, members in sorted(groups.items()):
        low_name = f"{SPARE_PREFIX}{number}_low"
        low = block.findNet(low_name)
        if low is None:
            undriven.append(f"no net {low_name}")
        elif "tie" not in members:
            undriven.append(f"{low_name} has no tie cell")
        own = set()
        for kind, inst in members.items():
            for iterm in inst.getITerms():
                net = iterm.getNet()
                pin = f"{inst.getName()}/{iterm.getMTerm().getName()}"
                tied = iterm.isInputSignal() or kind == "tie" and iterm.getMTerm().getName() == "LO"
                if inst.getName() in used and (tied or iterm.isOutputSignal()):
                    if tied:
                        own.add(iterm.getId())
                    wanted = patch.pins.get((inst.getName(), iterm.getMTerm().getName())) or (low_name if tied else None)
                    actual = plain_name(net.getName()) if net else None
                    if actual != wanted:
                        unlike_patch.append(f"{pin} on {actual or 'no net'}, the patch gives {wanted or 'no net'}")
                    continue
                if iterm.isInputSignal():
                    own.add(iterm.getId())
                    if net is None or net.getName() != low_name:
                        off_tie.append(f"{pin} on {net.getName() if net else 'no net'}")
                elif kind == "tie" and iterm.getMTerm().getName() == "LO":
                    own.add(iterm.getId())
                    if net is None or net.getName() != low_name:
                        undriven.append(f"{pin} drives {net.getName() if net else 'no net'}")
                elif iterm.isOutputSignal() and net is not None:
                    connected.append(f"{pin} drives {net.getName()}")
        if low is not None:
            strangers += [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()} on {low_name}"
                          for iterm in low.getITerms() if iterm.getId() not in own]
            strangers += [f"port {bterm.getName()} on {low_name}" for bterm in low.getBTerms()]
    check.expect(not off_tie, f"{len(off_tie)} spare inputs are off their group's tie net: " + "; ".join(off_tie[:6]))
    check.expect(not undriven, f"{len(undriven)} spare tie nets lack their group's driver: " + "; ".join(undriven[:6]))
    check.expect(not strangers, f"{len(strangers)} pins outside the groups are on spare tie nets: "
                 + "; ".join(strangers[:6]))
    check.expect(not connected, f"{len(connected)} spare outputs are connected: " + "; ".join(connected[:6]))
    if patch:
        check.expect(not unlike_patch, f"{len(unlike_patch)} pins of used spares are not wired as {patch.name} "
                     f"wires them: " + "; ".join(unlike_patch[:6]))

    # scan chains and placement
    chained = [inst.getName() for inst in spares if inst.getId() in reached]
    if check.expect(not chained, f"{len(chained)} spares are on a scan chain, such as {chained[:4]}"):
        check.note(f"spares on the scan chains: none, the traces pass {sum(lengths)} flops "
                   f"in chains of {', '.join(map(str, lengths))}")
    loose = [f"{inst.getName()} {inst.getPlacementStatus()}" for inst in spares
             if not inst.isPlaced() or inst.getPlacementStatus() != "LOCKED"]
    check.expect(not loose, f"{len(loose)} spares are not placed and LOCKED: " + "; ".join(loose[:6]))

    # reach
    # A group with a used spare is no longer complete. Every fix that takes spares lowers the
    # cover that the reach limit sets for the release, so the reach is reported but not failed.
    if used:
        free = {number: members for number, members in complete.items()
                if not any(inst.getName() in used for inst in members)}
        if not free:
            check.note("no complete unused spare group is left, so the spare reach is unknown")
            return
        distance, cell, number = spare_reach(logic, free)
        distance /= dbu
        check.note(f"spare reach over the {len(free)} complete unused groups: {distance:.1f} um from {cell} "
                   f"to group {number}, {'within' if distance <= limit else 'over'} the limit of {limit:.0f} um")
        check.note(f"The reach is not a failure here, because {patch.name} uses spares.")
        return
    if not check.expect(complete, "no complete spare group, so the spare reach is unknown"):
        return
    distance, cell, number = spare_reach(logic, complete)
    distance /= dbu
    check.note(f"spare reach: {distance:.1f} um from {cell} to group {number}, limit {limit:.0f} um")
    check.expect(distance <= limit, f"spare reach {distance:.1f} um from {cell} to group {number}, "
                 f"over the limit of {limit:.0f} um")


def check_partition(check, args):
    db, block = load(args.odb)
    check.expect(block.getName() == PARTITION, f"the design is {block.getName()}, not {PARTITION}")
    die = block.getDieArea()
    width = microns(block, die.dx())
    check.expect(abs(width - PARTITION_WIDTH_UM) < 0.001, f"die width {width:.3f} um, wanted {PARTITION_WIDTH_UM}")
    check.note(f"die {width:.2f} x {microns(block, die.dy()):.2f} um")

    # utilization of the synthesized cells with scan and the spare cells
    spares = spare_cells(block)
    synth_db, synth = load(args.synth)
    area = 0.0
    for inst in synth.getInsts():
        master = inst.getMaster()
        match = re.fullmatch(r"sky130_fd_sc_hd__(e?df\w+)", master.getName())
        if match:
            master = synth_db.findMaster("sky130_fd_sc_hd__s" + match.group(1))
        area += master.getWidth() * master.getHeight()
    synth_dbu = synth.getDbUnitsPerMicron()
    dbu = block.getDbUnitsPerMicron()
    area = area / synth_dbu / synth_dbu + sum(cell_area(inst) for inst in spares) / dbu / dbu
    core = block.getCoreArea()
    utilization = area / (core.area() / dbu / dbu)
    check.note(f"synthesized cells with scan, and the {len(spares)} spare cells as base cells of the design: "
               f"{area:.0f} um2, {100 * utilization:.1f}% of the core")
    check.expect(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"utilization {100 * utilization:.1f}%, wanted {100 * UTILIZATION:.0f}% within "
                 f"{100 * UTILIZATION_TOLERANCE:.0f} points")
    placed = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
                 if inst.getMaster().getType() == "CORE")
    check.note(f"placed cells: {100 * placed / core.area():.1f}% of the core")
    unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
    check.expect(not unplaced, f"{len(unplaced)} cells are not placed, such as {unplaced[:3]}")

    # pins
    placed_pins, centre = check_pins(check, block, PARTITION_SIDES)
    half = (die.xMin() + die.xMax()) / 2
    wrong_half = [name for name, (x, _) in placed_pins.items()
                  if re.match(r"(mem|rx)0_", name) and x > half or re.match(r"(mem|rx)1_", name) and x < half]
    check.expect(not wrong_half, f"north pins in the other SRAM's half: {wrong_half[:6]}")
    span = block.getDbUnitsPerMicron() * CENTRE_SPAN_UM
    off_centre = [name for name, (x, _) in placed_pins.items()
                  if "south" in edges(block, block.findBTerm(name)) and abs(x - centre) > span]
    check.expect(not off_centre, f"south pins more than {CENTRE_SPAN_UM} um from the centre: {off_centre[:6]}")
    if "clk" in placed_pins:
        offset = microns(block, abs(placed_pins["clk"][0] - centre))
        check.expect(offset <= 0.5, f"clk stands {offset:.2f} um from the south edge's centre")
    uneven = []
    for west, east in (("eb_in_", "eb_out_"), ("wb_out_", "wb_in_")):
        for name, (_, y) in placed_pins.items():
            if name.startswith(west):
                other = placed_pins.get(east + name[len(west):])
                if other is None or other[1] != y:
                    uneven.append(name)
    check.expect(not uneven, f"bus pins without a twin at the same height on the other edge: {uneven[:6]}")

    # layers
    check_layers(check, db, block, "met4")
    supplies = [bterm for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")]
    check.expect(len(supplies) == 2, f"{len(supplies)} supply ports, wanted power and ground")
    for bterm in supplies:
        check.expect(pin_layers(bterm) == {"met4"}, f"supply pin {bterm.getName()} on {sorted(pin_layers(bterm))}")

    # scan
    plain = flops(block)
    check.expect(not plain, f"{len(plain)} flops without scan, such as {[i.getName() for i in plain[:3]]}")
    # The spare flops are scan flops with SCE tied low, off the chains.
    spare_ids = {inst.getId() for inst in spares}
    cells = [inst for inst in scan_flops(block) if inst.getId() not in spare_ids]
    lengths, reached = check_chains(check, block, 2)
    check.expect(sum(lengths) == len(cells), f"the chains hold {sum(lengths)} of {len(cells)} scan flops")
    if lengths:
        check.expect(max(lengths) - min(lengths) <= max(1, 0.01 * max(lengths)),
                     f"chains unbalanced: {lengths}")
    check_enables(check, block, "scan_en", cells, "SCE")
    gates = [inst for inst in block.getInsts() if "sdlclkp" in inst.getMaster().getName()]
    check_enables(check, block, "test_mode", gates, "SCE")
    check.note(f"{len(cells)} scan flops besides the spares, {len(gates)} clock gates")

    check_spares(check, block, spares, PARTITION_SPARE_REACH_UM, lengths, reached, args.patch)
    check_settings(check, args.flow)


def check_settings(check, flow):
    config = os.path.join(flow, "config.mk")
    if not check.expect(os.path.isfile(config), f"no flow settings at {config}"):
        return
    text = open(config).read()
    match = re.search(r"^\s*export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)", text, re.M)
    check.expect(match is not None and match.group(1) == "met4",
                 f"{config}: MAX_ROUTING_LAYER is {match.group(1) if match else 'unset'}, wanted met4")
    scripts = [os.path.join(flow, name) for name in sorted(os.listdir(flow)) if name.endswith(".tcl")]
    found = 0
    for script in scripts:
        for line in open(script):
            if line.strip().startswith("set_routing_layers"):
                found += 1
                ranges = re.findall(r"-(signal|clock)\s+(\S+)", line)
                check.expect(ranges and all(value.endswith("-met4") for _, value in ranges),
                             f"{script}: {line.strip()}")
            if re.search(r"-layers?\s+\{?[^}\n]*met5", line):
                check.expect(False, f"{script} puts shapes on met5: {line.strip()}")
    check.expect(found > 0, f"no set_routing_layers in {flow}")


def first_track(block, layer):
    grid = block.findTrackGrid(block.getDataBase().getTech().findLayer(layer))
    if grid is None or not grid.getGridX():
        raise SystemExit(f"check_floorplan: {block.getName()} has no {layer} tracks")
    return grid.getGridX()[0]


def check_top(check, args):
    db, block = load(args.odb)
    dbu = block.getDbUnitsPerMicron()

    # partitions
    partitions = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == PARTITION),
                        key=lambda inst: inst.getLocation()[0])
    check.expect(len(partitions) == 4, f"{len(partitions)} instances of {PARTITION}, wanted 4")
    # The partition's own met4 tracks must fall on the top's: the partition's
    # track offset comes from its database, else it is taken as the top's.
    top_offset = first_track(block, "met4")
    inner_offset = top_offset
    if args.partition_odb:
        _, part = load(args.partition_odb)
        inner_offset = first_track(part, "met4")
    pitch = round(MET4_PITCH_UM * dbu)
    for inst in partitions:
        x, y = inst.getLocation()
        check.expect(inst.getOrient() == "R0", f"{inst.getName()} in orientation {inst.getOrient()}, wanted R0")
        check.expect((x + inner_offset - top_offset) % pitch == 0,
                     f"{inst.getName()} at x = {x / dbu:.3f} um puts its met4 tracks off the top's")
    for west, east in zip(partitions, partitions[1:]):
        pitch = (east.getLocation()[0] - west.getLocation()[0]) / dbu
        channel = (east.getBBox().xMin() - west.getBBox().xMax()) / dbu
        check.expect(abs(pitch - PARTITION_PITCH_UM) < 0.001,
                     f"{west.getName()} to {east.getName()}: pitch {pitch:.3f} um, wanted {PARTITION_PITCH_UM}")
        check.expect(0 < channel <= MAX_CHANNEL_UM,
                     f"{west.getName()} to {east.getName()}: channel {channel:.2f} um, wanted at most {MAX_CHANNEL_UM}")
        check.note(f"{west.getName()} to {east.getName()}: pitch {pitch:.2f} um, channel {channel:.2f} um")

    # SRAMs
    srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == SRAM]
    check.expect(len(srams) == 8, f"{len(srams)} SRAMs, wanted 8")
    turned = [inst.getName() for inst in srams if inst.getOrient() != "R0"]
    check.expect(not turned, f"SRAMs not in orientation N: {turned}")

    # pins
    placed_pins, centre = check_pins(check, block, TOP_SIDES)
    span = dbu * CENTRE_SPAN_UM
    off_centre = [name for name, (x, _) in placed_pins.items()
                  if edges(block, block.findBTerm(name)) & {"north", "south"} and abs(x - centre) > span]
    check.expect(not off_centre, f"north or south pins more than {CENTRE_SPAN_UM} um from the centre: {off_centre[:6]}")

    # layers and scan
    check_layers(check, db, block, "met5")
    lengths = {}
    if args.partition_odb:
        for index in range(2):
            length, problem, _ = trace_chain(part, f"scan_in[{index}]", f"scan_out[{index}]", {})
            check.expect(problem is None, f"partition scan chain {index}: {problem}")
            lengths[f"scan_out[{index}]"] = length
    else:
        check.note("no partition database given: partition flops are not counted in the chains")
    chain_lengths, reached = check_chains(check, block, 10, lengths)
    check_spares(check, block, spare_cells(block), TOP_SPARE_REACH_UM, chain_lengths, reached, args.patch)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("odb", help="placed database")
    parser.add_argument("--level", choices=["partition", "top"], required=True)
    parser.add_argument("--synth", help="synthesized database of the partition (default: 1_synth.odb beside the placed one)")
    parser.add_argument("--flow", default="flow/pe_cluster", help="the partition's flow settings")
    parser.add_argument("--partition-odb", help="the partition's placed database, for chain lengths at the top")
    parser.add_argument("--eco-patch", help="metal-only patch, whose connected spares are checked as used")
    args = parser.parse_args()
    if args.synth is None:
        args.synth = os.path.join(os.path.dirname(args.odb), "1_synth.odb")
    args.patch = Patch(args.eco_patch) if args.eco_patch else None

    check = Check()
    print(f"check_floorplan: {args.level} {args.odb}")
    if args.level == "partition":
        check_partition(check, args)
    else:
        check_top(check, args)
    if check.failures:
        print(f"check_floorplan: FAIL, {len(check.failures)} findings")
    else:
        print("check_floorplan: PASS")
    return 1 if check.failures else 0


if __name__ == "__main__":
    try:
        status = main()
    except SystemExit as stop:
        print(stop.code if isinstance(stop.code, str) else f"check_floorplan: stopped ({stop.code})")
        status = stop.code if isinstance(stop.code, int) else 2
    except Exception as error:
        print(f"check_floorplan: could not run: {type(error).__name__}: {error}")
        status = 2
    sys.stdout.flush()
    os._exit(status)
