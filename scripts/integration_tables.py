"""Tables of the integration notes, written from one run's build."""

# python3 scripts/integration_tables.py --build build --run "T17 and P12" --commit HASH --out doc/generated
#
# Pins are read from the hand-off LEF, which the hand-off writes from the top's final database and its
# read-back compares with that database pin by pin, so plain python3 serves and no openroad session is
# needed. The SRAM placements, which the LEF does not hold, are read from the top's final DEF.

import argparse
import collections
import glob
import hashlib
import json
import math
import os
import re
import sys
import tomllib

TOP = "yaupon_cpa"
PARTITION = "pe_cluster"
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
MODES = ("func", "scan", "bist")
PARTITION_MODES = ("func", "scan")
PVTS = {"ss": "ss_100C_1v60", "tt": "tt_025C_1v80", "ff": "ff_n40C_1v95"}
FLAT_CORNERS = {"setup": "slow", "hold": "fast"}
CHECK_CORNERS = {"setup": "ss", "hold": "ff"}

TOP_GROUPS = (
    ("pixel in", ("pix_valid", "pix_data[*]")),
    ("pixel out", ("pix_ready",)),
    ("op link in", ("op_valid", "op_data[*]")),
    ("op link out", ("op_ready",)),
    ("status", ("status_*",)),
    ("result out", ("res_valid", "res_data[*]")),
    ("result in", ("res_ready",)),
    ("reset", ("rst_n",)),
)
WEST_PINS = ("scan_en", "scan_in", "scan_out", "test_mode", "bist_en", "bist_start", "bist_done", "bist_fail")

# Keys as the flat check writes them in its boundary files.
PARTITION_GROUPS = (
    ("op_in", "op link and reset in", "``op_*``, ``rst_n``", ("op_valid", "op_data[*]", "rst_n")),
    ("ctl_in", "control in", "``ctl_stall``, ``ctl_gor``", ("ctl_stall", "ctl_gor")),
    ("ctl_out", "control out", "``ctl_stall_req``, ``ctl_pending``, ``ctl_send_busy``, ``ctl_msg_error``",
     ("ctl_stall_req", "ctl_pending", "ctl_send_busy", "ctl_msg_error")),
    ("part_id", "partition number in", "``part_id``", ("part_id[*]",)),
    ("mem_cs", "memory selects out", "``mem*_cs``", ("mem?_cs",)),
    ("mem_out", "memory requests out", "``mem*_we``, ``_addr``, ``_wmask``, ``_wdata``",
     ("mem?_we", "mem?_addr[*]", "mem?_wmask[*]", "mem?_wdata[*]")),
    ("mem_rdata", "memory read data in", "``mem*_rdata``", ("mem?_rdata[*]",)),
    ("rx_out", "receive heads out", "``rx*_valid``, ``_slot``, ``_data``", ("rx?_valid[*]", "rx?_slot[*]", "rx?_data[*]")),
    ("rx_pop", "receive pops in", "``rx*_pop``", ("rx?_pop[*]",)),
    ("lane_in", "lanes in", "``eb_in_*``, ``wb_in_*``", ("eb_in_*", "wb_in_*")),
    ("lane_out", "lanes out", "``eb_out_*``, ``wb_out_*``", ("eb_out_*", "wb_out_*")),
    ("scan_in", "scan and test in", "``scan_en``, ``scan_in``, ``test_mode``", ("scan_en", "scan_in[*]", "test_mode")),
    ("scan_out", "scan out", "``scan_out``", ("scan_out[*]",)),
)


class CannotRun(Exception):
    pass


def existing(path):
    if not os.path.isfile(path):
        raise CannotRun(f"missing file {path}")
    return path


def numbered_lines(path):
    with open(existing(path)) as handle:
        for number, line in enumerate(handle, 1):
            yield number, line.rstrip("\n")


def not_understood(path, number, line):
    return CannotRun(f"{path}:{number}: not understood: {line.strip()}")


def glob_regex(pattern):
    parts = [".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern]
    return re.compile("^" + "".join(parts) + "$")


def matches(name, patterns):
    return any(glob_regex(pattern).match(name) for pattern in patterns)


def split_bit(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def port_key(name):
    base, index = split_bit(name)
    return (base, -1 if index is None else index)


# formatting
def dimension(value):
    text = f"{value:g}"
    return text if "." in text else text + ".0"


def ns(value, digits=3):
    return f"{value:+.{digits}f}"


def um(value):
    return f"{value:,.2f}"


def literal(name):
    return f"``{name}``"


def slack_text(value, port=None):
    if isinstance(value, str):
        return value
    return f"{ns(value)} ({literal(port)})" if port else ns(value)


def bus_text(base, indices):
    if indices == [None]:
        return base
    indices = sorted(indices)
    if indices == list(range(indices[0], indices[-1] + 1)):
        return f"{base}[{indices[-1]}:{indices[0]}]" if len(indices) > 1 else f"{base}[{indices[0]}]"
    return f"{base}[{','.join(str(index) for index in reversed(indices))}]"


class Table:
    def __init__(self, title, header, widths=None):
        self.title, self.header, self.widths, self.rows = title, header, widths, []

    def add(self, *cells):
        if len(cells) != len(self.header):
            raise CannotRun(f"table {self.title}: a row of {len(cells)} cells for {len(self.header)} columns")
        self.rows.append([str(cell) for cell in cells])

    def render(self):
        if not self.rows:
            raise CannotRun(f"table {self.title}: no rows")
        lines = [f".. list-table:: {self.title}", "   :header-rows: 1"]
        if self.widths:
            lines.append(f"   :widths: {' '.join(str(width) for width in self.widths)}")
        lines.append("")
        for row in [self.header] + self.rows:
            for position, cell in enumerate(row):
                lead = "   * -" if position == 0 else "     -"
                lines.append(f"{lead} {cell}" if cell else lead)
        return "\n".join(lines)


class Output:
    def __init__(self, folder, origin):
        self.folder, self.origin, self.files = folder, origin, {}

    def add(self, name, *blocks):
        self.files[name] = blocks

    def write(self):
        os.makedirs(self.folder, exist_ok=True)
        for name, blocks in self.files.items():
            parts = [self.origin]
            for block in blocks:
                parts.append(block.render() if isinstance(block, Table) else block)
            with open(os.path.join(self.folder, name), "w") as handle:
                handle.write("\n\n".join(parts) + "\n")
            print(f"integration_tables: {os.path.join(self.folder, name)}")


def substitutions(values):
    return "\n".join(f".. |{name}| replace:: {text}" for name, text in values)


# LEF
def read_lef(path):
    macro, size, pins, pin, section = None, None, {}, None, None
    layer = None
    for number, line in numbered_lines(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if pin is not None:
            if words[0] == "END" and words[1:] == [pin]:
                pin = None
            elif words[0] == "DIRECTION" and len(words) == 2:
                pins[pin]["direction"] = words[1].lower()
            elif words[0] == "USE" and len(words) == 2:
                pins[pin]["use"] = words[1]
            elif words[0] in ("PORT", "SHAPE") or words == ["END"]:
                pass
            elif words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
            elif words[0] == "RECT" and len(words) == 5 and layer:
                pins[pin]["rects"].append((layer, *(float(word) for word in words[1:])))
            else:
                raise not_understood(path, number, line)
        elif section == "OBS":
            if words == ["END"]:
                section = None
            elif words[0] not in ("LAYER", "RECT"):
                raise not_understood(path, number, line)
        elif section == "UNITS":
            if words == ["END", "UNITS"]:
                section = None
            elif words[0] != "DATABASE":
                raise not_understood(path, number, line)
        elif words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "FOREIGN", "CLASS", "ORIGIN", "SYMMETRY"):
            pass
        elif words[0] == "UNITS":
            section = "UNITS"
        elif words[0] == "MACRO" and len(words) == 2 and macro is None:
            macro = words[1]
        elif words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and len(words) == 2:
            pin = words[1]
            pins[pin] = {"rects": []}
        elif words == ["OBS"]:
            section = "OBS"
        elif words[0] == "END" and (words[1:] == [macro] or words[1:] == ["LIBRARY"]):
            pass
        else:
            raise not_understood(path, number, line)
    if macro is None or size is None or not pins:
        raise CannotRun(f"{path}: no macro, size or pins")
    for name, entry in pins.items():
        if "direction" not in entry or "use" not in entry or not entry["rects"]:
            raise CannotRun(f"{path}: pin {name} lacks a direction, use or shape")
    return {"macro": macro, "size": size, "pins": pins}


def rect_edge(lef, rect, name):
    width, height = lef["size"]
    _, x0, y0, x1, y1 = rect
    if y0 == 0:
        return "south"
    if y1 == height:
        return "north"
    if x0 == 0:
        return "west"
    if x1 == width:
        return "east"
    raise CannotRun(f"pin {name} of {lef['macro']} has a shape off the die edges")


def signal_pins(lef):
    found = {}
    for name, entry in lef["pins"].items():
        if entry["use"] != "SIGNAL":
            continue
        if len(entry["rects"]) != 1:
            raise CannotRun(f"signal pin {name} of {lef['macro']} has {len(entry['rects'])} shapes, one expected")
        rect = entry["rects"][0]
        edge = rect_edge(lef, rect, name)
        along = (rect[2] + rect[4]) / 2 if edge in ("west", "east") else (rect[1] + rect[3]) / 2
        found[name] = {"direction": entry["direction"], "edge": edge, "layer": rect[0], "along": along,
                       "size": (round(rect[3] - rect[1], 3), round(rect[4] - rect[2], 3))}
    return found


# DEF, for the SRAM placements
def sram_places(path):
    scale, places, inside = None, {}, False
    component = re.compile(r"^\s*-\s+(\S+)\s+" + SRAM + r"\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for number, line in numbered_lines(path):
        if scale is None and line.startswith("UNITS DISTANCE MICRONS"):
            scale = int(line.split()[3])
        elif line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and SRAM in line:
            match = component.match(line)
            if match is None:
                raise not_understood(path, number, line)
            places[match.group(1)] = (int(match.group(2)), int(match.group(3)), match.group(4))
    if scale is None or not places:
        raise CannotRun(f"{path}: no units or no {SRAM} placement")
    return {name: (x / scale, y / scale, orient) for name, (x, y, orient) in places.items()}


# constraints
def read_sdc(path):
    period, uncertainty, held, budgets, ports = None, {}, {}, [], None
    for number, line in numbered_lines(path):
        text = line.strip()
        if text.startswith("set period "):
            period = float(text.split()[2])
        elif text.startswith("set_clock_uncertainty"):
            match = re.fullmatch(r"set_clock_uncertainty -(setup|hold) ([\d.]+) \[get_clocks clk\]", text)
            if match is None:
                raise not_understood(path, number, line)
            uncertainty[match.group(1)] = float(match.group(2))
        elif text.startswith("set_case_analysis"):
            match = re.fullmatch(r"set_case_analysis ([01]) \[get_ports (\S+)\]", text)
            if match is None:
                raise not_understood(path, number, line)
            held[match.group(2)] = match.group(1)
        elif text.startswith("set ports "):
            match = re.fullmatch(r"set ports \[get_ports (?:\{([^}]+)\}|([^\s{}\[\]]+))\]", text)
            if match is None:
                raise not_understood(path, number, line)
            ports = (match.group(1) or match.group(2)).split()
        elif re.match(r"set_(input|output)_delay", text):
            match = re.fullmatch(r"set_(input|output)_delay \{\*\}\$outside -(max|min) (.+) \$ports", text)
            if match is None or ports is None or period is None:
                raise not_understood(path, number, line)
            direction, side, value = match.groups()
            share = re.fullmatch(r"\[expr \{([\d.]+) \* \$period\}\]", value)
            if share:
                delay, fraction = float(share.group(1)) * period, float(share.group(1))
            elif re.fullmatch(r"[\d.]+", value):
                delay, fraction = float(value), None
            else:
                raise not_understood(path, number, line)
            if side == "max":
                budgets.append({"patterns": ports, "direction": direction, "ns": delay, "share": fraction})
    if period is None or set(uncertainty) != {"setup", "hold"} or not budgets:
        raise CannotRun(f"{path}: no period, clock uncertainty or port budget")
    return {"path": path, "period": period, "uncertainty": uncertainty, "held": held, "budgets": budgets}


def port_budget(sdc, port, direction):
    for budget in sdc["budgets"]:
        if budget["direction"] == direction and matches(port, budget["patterns"]):
            return budget
    raise CannotRun(f"{sdc['path']}: no {direction} delay for {port}")


def delay_text(value):
    text = f"{value:.2f}"
    return text[:-1] if text.endswith("0") else text


def budget_text(budget):
    if budget["share"] is None:
        return f"{delay_text(budget['ns'])} ns"
    return f"{budget['share'] * 100:g}% ({delay_text(budget['ns'])} ns)"


def check_inputs(report, level, paths):
    inputs = report.get("inputs", {})
    for path in paths:
        if path not in inputs:
            raise CannotRun(f"the sign-off report of {level} does not list {path} among its inputs")
        with open(existing(path), "rb") as handle:
            if hashlib.sha256(handle.read()).hexdigest() != inputs[path]:
                raise CannotRun(f"{path} differs from the file that sign-off of {level} read in this run")


# sign-off reports
def read_report(path):
    with open(existing(path)) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            raise CannotRun(f"{path}: {error}")
    for key in ("verdict", "figures", "checks", "inputs", "name"):
        if key not in report:
            raise CannotRun(f"{path}: no {key}")
    report["path"] = path
    return report


def figure(report, key):
    if key not in report["figures"]:
        raise CannotRun(f"{report['path']}: no figure {key}")
    return float(report["figures"][key])


def report_item(report, check, name):
    items = report["checks"].get(check, {}).get("items", [])
    for item in items:
        if item["name"] == name:
            return item["text"]
    raise CannotRun(f"{report['path']}: no item {name} in check {check}")


def worst_path(path):
    """Startpoint, endpoint and slack of the first path in an OpenSTA report_checks report."""
    start = end = slack = launch = None
    arrived = False
    lines = [line for _, line in numbered_lines(path)]
    for index, line in enumerate(lines):
        if start is None and line.startswith("Startpoint: "):
            text = line[len("Startpoint: "):]
            if "(" not in text and index + 1 < len(lines):
                text += " " + lines[index + 1].strip()
            start = (text.split()[0], "port" if re.search(r"\((input|output) port", text) else "cell")
        elif start and end is None and line.startswith("Endpoint: "):
            text = line[len("Endpoint: "):]
            if "(" not in text and index + 1 < len(lines):
                text += " " + lines[index + 1].strip()
            end = (text.split()[0], "port" if re.search(r"\((input|output) port", text) else "cell")
        elif start and not arrived:
            # A partition or macro as startpoint is shown by its output pin, the last of its pins before the arrival.
            match = re.search(r"[\^v] (\S+) \(([^)]+)\)$", line)
            if match and match.group(1).startswith(start[0] + "/") and not match.group(2).startswith("sky130_fd_sc"):
                launch = match.group(1)
            arrived = "data arrival time" in line
        if re.match(r"^\s*-?[\d.]+\s+slack \((MET|VIOLATED)\)", line):
            slack = float(line.split()[0])
            break
    if start is None or end is None or slack is None:
        raise CannotRun(f"{path}: no startpoint, endpoint or slack in its first path")
    if launch:
        start = (launch, start[1])
    return {"start": start, "end": end, "slack": slack}


def point_text(point, level):
    name, kind = point
    if kind != "port":
        return literal(name)
    return f"{literal(name)} (port)" if level == TOP else f"{literal(name)} (partition port)"


# port slacks as sign-off times them
def read_slacks(path, mode, pvt):
    ports, insertion, reference, count = {}, None, None, None
    for number, line in numbered_lines(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if count is not None:
            raise not_understood(path, number, line)
        if words[0] == "insertion" and len(words) == 4 and words[1:3] == [mode, pvt]:
            insertion = float(words[3])
        elif words[0] == "reference" and len(words) == 6 and words[1:3] == [mode, pvt]:
            reference = (words[3], float(words[4]), float(words[5]))
        elif words[0] == "port" and len(words) == 6 and words[3] in ("setup", "hold") \
                and words[2] in ("input", "output"):
            if words[4] == "held" and words[5] in ("0", "1"):
                value = f"held at {words[5]}"
            elif words[4] == "untimed" and words[5] == "-":
                value = "untimed"
            elif re.fullmatch(r"-?\d+\.\d+", words[4]):
                value = float(words[4])
            else:
                raise not_understood(path, number, line)
            entry = ports.setdefault(words[1], {"direction": words[2]})
            if words[3] in entry:
                raise CannotRun(f"{path}:{number}: {words[1]} {words[3]} listed twice")
            entry[words[3]] = value
        elif words[0] == "end" and len(words) == 2 and words[1].isdigit():
            count = int(words[1])
        else:
            raise not_understood(path, number, line)
    if count is None or insertion is None or reference is None:
        raise CannotRun(f"{path}: no end, insertion or reference line")
    timed = sum(isinstance(entry.get(check), float) for entry in ports.values() for check in ("setup", "hold"))
    if timed != count:
        raise CannotRun(f"{path}: {timed} timed checks, the end line says {count}")
    return {"ports": ports, "insertion": insertion, "reference": reference}


def worst_of(slacks, ports, check):
    values = [(slacks["ports"][port][check], port) for port in ports]
    timed = [entry for entry in values if isinstance(entry[0], float)]
    if timed:
        return min(timed, key=lambda entry: (entry[0], port_key(entry[1])))
    states = sorted({value for value, _ in values})
    return (states[0], None) if len(states) == 1 else (" or ".join(states), None)


# hand-off read-back
def read_check_log(path):
    views, unserved, sdc, verdict = [], [], [], None
    view_tolerance = sdc_tolerance = None
    section = None
    view_row = re.compile(r"^(func|scan|bist)\s+(ss|tt|ff) (setup|hold)\s+(.+?)\s+(\d+)"
                          r"(?:\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([+-][\d.]+)\s+(.+))?$")
    unserved_row = re.compile(r"^(func|scan|bist)\s+(ss|tt|ff) (setup|hold)\s+(.+? output)\s+(\d+)\s+(-?[\d.]+)"
                              r"\s+(-?[\d.]+)\s+([+-][\d.]+)\s+([+-][\d.]+)\s+(\S+)$")
    sdc_row = re.compile(r"^(func|scan|bist)\s+(ss|tt|ff) (setup|hold)\s+(\d+)\s+(\d+)\s+(-?[\d.]+)\s+([+-][\d.]+)\s+(\S+)$")
    for number, line in numbered_lines(path):
        match = re.fullmatch(r"View in a wrapper against sign-off, within (\d+) ps either way", line)
        if match:
            view_tolerance, section = float(match.group(1)), "views"
            continue
        if line == "Output checks that the view's delay table does not serve, measured and not compared":
            section = "unserved"
            continue
        match = re.fullmatch(r"Hand-off SDC against sign-off, port by port, within ([\d.]+) ps", line)
        if match:
            sdc_tolerance, section = float(match.group(1)), "sdc"
            continue
        match = re.fullmatch(r"check_views: (PASS|FAIL)", line)
        if match:
            verdict, section = match.group(1), None
            continue
        if section is None:
            continue
        if not line.strip():
            section = None
        elif line.startswith("mode "):
            continue
        elif section == "views":
            match = view_row.match(line)
            if match is None:
                raise not_understood(path, number, line)
            views.append(match.groups())
        elif section == "unserved":
            match = unserved_row.match(line)
            if match is None:
                raise not_understood(path, number, line)
            unserved.append(match.groups())
        else:
            match = sdc_row.match(line)
            if match is None:
                raise not_understood(path, number, line)
            sdc.append(match.groups())
    if verdict is None or not views or not sdc:
        raise CannotRun(f"{path}: no view table, SDC table or check_views verdict")
    if not unserved:
        raise CannotRun(f"{path}: no table of the output checks measured and not compared, or no row in it")
    return {"views": views, "unserved": unserved, "sdc": sdc, "verdict": verdict,
            "view_tolerance": view_tolerance, "sdc_tolerance": sdc_tolerance}


def read_manifest(path):
    files, insertion = [], {}
    for number, line in numbered_lines(path):
        words = line.split()
        if not words or words[0].startswith("#") or words == ["file", "view", "corner_or_mode"]:
            continue
        if words[0] == "insertion_delay" and len(words) == 3:
            insertion[words[1]] = float(words[2])
        elif len(words) == 3:
            files.append(words)
        else:
            raise not_understood(path, number, line)
    if set(insertion) != set(PVTS.values()) or not files:
        raise CannotRun(f"{path}: no file list or no insertion delay at every corner")
    return {"files": files, "insertion": insertion}


def read_view_mean(path, mode, pvt):
    values = []
    for number, line in numbered_lines(path):
        words = line.split()
        if not words:
            continue
        if len(words) == 4 and words[:3] == ["view_clock_arrival", mode, pvt]:
            values.append(float(words[3]))
        else:
            raise not_understood(path, number, line)
    if len(values) != 1:
        raise CannotRun(f"{path}: {len(values)} view_clock_arrival lines, one expected")
    return values[0]


# flat timing
def read_flat_log(path, mode, check):
    corner = FLAT_CORNERS[check]
    found = {"verdicts": {}, "ends": {"earliest": [], "latest": []}, "unreached": [], "stray": []}
    patterns = {
        "title": r"Flat (setup|hold), mode (\w+), corner (\w+), partition in mode (\w+), parasitics (\S+)",
        "header": r"mode/check\s+flat wns\s+flat tns\s+(\S+)\s+(\S+)\s+flat-own",
        "figures": r"(\w+)/(setup|hold)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)",
        "worst": r"worst path (\S+) to (\S+)",
        "report": r"worst paths in (\S+)",
        "clock": r"clock clk at default: (\d+) sinks \((\d+) not reached\), insertion delay ([\d.]+) to ([\d.]+) ns, "
                 r"mean ([\d.]+) ns, skew ([\d.]+) ns",
        "end": r"  (earliest|latest)\s+([\d.]+) ns\s+(\S+)",
        "boundary": r"boundary groups in (\S+)",
        "verdict": r"verdict (\w+) (-?[\d.]+) (ns|pins), limit (\S+) (?:ns|pins): (pass|FAIL)",
        "result": r"FLAT (PASS|FAIL): (.+)",
        "reference": r"port reference (\S+): late arrival (-?[\d.]+) ns, mean of all sinks (-?[\d.]+) ns",
        "reference_before": r"port reference before parasitics (\S+): late arrival (-?[\d.]+) ns on the extracted tree",
        "unreached": r"not reached: (\S+)(?: \((expected, tied SRAM port 1 clock|stopped at \S+ in mode \w+)\))?",
        "stray": r"(?:not a clock sink|reached): (\S+) \(expected as a tied SRAM port 1 clock\)",
        "arrivals": r"clock arrivals in (\S+)",
    }
    for number, line in numbered_lines(path):
        if not line.strip():
            continue
        for kind, pattern in patterns.items():
            match = re.fullmatch(pattern, line)
            if match:
                break
        else:
            raise not_understood(path, number, line)
        if kind == "title":
            if match.group(1) != check or match.group(2) != mode or match.group(3) != corner:
                raise CannotRun(f"{path}:{number}: {check} in {mode} at {corner} expected: {line}")
            found["partition_mode"] = match.group(4)
        elif kind == "header":
            found["levels"] = (match.group(1), match.group(2))
        elif kind == "figures":
            if match.group(1) != mode or match.group(2) != check:
                raise not_understood(path, number, line)
            found["flat"], found["total"], found["partition"], found["top"], found["gap"] = \
                (float(value) for value in match.groups()[2:])
        elif kind == "worst":
            found["path"] = (match.group(1), match.group(2))
        elif kind == "clock":
            found["clock"] = {"sinks": int(match.group(1)), "missed": int(match.group(2)),
                              "first": float(match.group(3)), "last": float(match.group(4)),
                              "mean": float(match.group(5)), "skew": float(match.group(6))}
        elif kind == "end":
            found["ends"][match.group(1)].append((float(match.group(2)), match.group(3)))
        elif kind == "verdict":
            found["verdicts"][match.group(1)] = (float(match.group(2)), float(match.group(4)), match.group(5))
        elif kind == "result":
            found["result"] = match.group(0)
        elif kind == "reference":
            found["reference"] = (match.group(1), float(match.group(2)), float(match.group(3)))
        elif kind == "reference_before":
            found["reference_before"] = (match.group(1), float(match.group(2)))
        elif kind == "unreached":
            found["unreached"].append((match.group(1), match.group(2) or ""))
        elif kind == "stray":
            found["stray"].append(match.group(1))
    for key in ("partition_mode", "levels", "flat", "path", "result"):
        if key not in found:
            raise CannotRun(f"{path}: no {key} line")
    if check not in found["verdicts"]:
        raise CannotRun(f"{path}: no {check} verdict")
    if check == "setup" and ("clock" not in found or "skew" not in found["verdicts"]):
        raise CannotRun(f"{path}: no flat clock skew")
    if "unreached" not in found["verdicts"] or "reference" not in found or "reference_before" not in found:
        raise CannotRun(f"{path}: no unreached pin verdict, or no port reference after and before the parasitics")
    if check == "setup" and found["clock"]["missed"] != len(found["unreached"]):
        raise CannotRun(f"{path}: {found['clock']['missed']} pins not reached, {len(found['unreached'])} named")
    return found


def read_boundary(path, mode, check, keys):
    corner = FLAT_CORNERS[check]
    groups, count = {}, None
    for number, line in numbered_lines(path):
        words = line.split()
        if not words:
            continue
        if count is not None:
            raise not_understood(path, number, line)
        if words[0] == "boundary" and words[1:4] == [mode, corner, check] and words[4] in keys:
            if words[4] in groups:
                raise CannotRun(f"{path}:{number}: group {words[4]} listed twice")
            if len(words) == 7 and re.fullmatch(r"-?\d+\.\d+", words[5]):
                groups[words[4]] = (float(words[5]), words[6])
            elif len(words) == 6 and words[5] in ("held", "untimed"):
                groups[words[4]] = (words[5], None)
            else:
                raise not_understood(path, number, line)
        elif words[0] == "end" and len(words) == 2 and words[1].isdigit():
            count = int(words[1])
        else:
            raise not_understood(path, number, line)
    if count is None:
        raise CannotRun(f"{path}: no end line")
    if count != len(groups) or set(groups) != set(keys):
        raise CannotRun(f"{path}: {len(groups)} groups ({count} by its end line), wanted {', '.join(keys)}")
    return groups


# project checks
def read_sram_paths(path):
    rows, limit, verdict, kinds = {}, None, None, None
    section = None
    for number, line in numbered_lines(path):
        if not line.strip():
            continue
        match = re.fullmatch(r"SRAM setup slack, mode func, slow corner, .*, limit ([\d.]+) ns", line)
        if match:
            limit = float(match.group(1))
            continue
        if re.fullmatch(r"sram\s+address\s+write data\s+read capture\s+control\s+verdict", line):
            kinds, section = ("address", "write data", "read capture", "control"), "rows"
            continue
        if line == "Startpoints of the worst paths":
            section = "starts"
            continue
        match = re.fullmatch(r"SRAM PATHS (PASS|FAIL).*", line)
        if match:
            verdict = match.group(1)
            continue
        if section == "rows":
            match = re.fullmatch(r"(u_mem_\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(\S+)", line)
            if match is None:
                raise not_understood(path, number, line)
            rows[match.group(1)] = dict(zip(kinds, (float(value) for value in match.groups()[1:5])))
        elif section == "starts":
            if not re.fullmatch(r"(address|write_data|read_capture|control)\s+\S.*", line):
                raise not_understood(path, number, line)
        else:
            raise not_understood(path, number, line)
    if limit is None or verdict is None or len(rows) != 8:
        raise CannotRun(f"{path}: no limit, verdict or table of eight SRAMs")
    return {"rows": rows, "limit": limit, "verdict": verdict, "kinds": kinds}


def read_chains(path):
    chains = {}
    for number, line in numbered_lines(path):
        words = line.split()
        if not words or words[0] == "#":
            continue
        if len(words) == 3 and all(word.isdigit() for word in words):
            chains[int(words[0])] = (int(words[1]), int(words[2]))
        else:
            raise not_understood(path, number, line)
    if sorted(chains) != list(range(10)):
        raise CannotRun(f"{path}: chains {sorted(chains)}, wanted 0 to 9")
    return chains


def read_scan_run(path):
    shifted, verdict = {}, None
    for number, line in numbered_lines(path):
        if line.startswith("chain "):
            match = re.fullmatch(r"chain (\d+): (\d+) flops, (\d+) bits compared", line)
            if match is None:
                raise not_understood(path, number, line)
            shifted[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
        elif line.startswith("SCAN "):
            verdict = line
    if verdict is None or sorted(shifted) != list(range(10)):
        raise CannotRun(f"{path}: no verdict or not every chain of 0 to 9")
    return {"chains": shifted, "verdict": verdict}


def read_scan_capture(path):
    found = {}
    for number, line in numbered_lines(path):
        if line.startswith("figure: ") and "SRAM input pins" in line:
            match = re.fullmatch(r"figure: (\d+) SRAM input pins, (\d+) seen at 0 and at 1 \(([\d.]+)%\) in (\d+) "
                                 r"patterns; rarest value (\d+) times \((.+)\)", line)
            if match is None:
                raise not_understood(path, number, line)
            found["pins"] = match.groups()
        elif line.startswith("figure: "):
            match = re.fullmatch(r"figure: (\d+) capture bits compared, (\d+) mismatches", line)
            if match is None:
                raise not_understood(path, number, line)
            found["bits"] = match.groups()
        elif line.startswith("SCAN CAPTURE "):
            match = re.fullmatch(r"SCAN CAPTURE (PASS|FAIL): (\d+) capture flops matched their SRAM pins in (\d+) patterns",
                                 line)
            if match is None:
                raise not_understood(path, number, line)
            found["verdict"] = match.groups()
    if set(found) != {"pins", "bits", "verdict"}:
        raise CannotRun(f"{path}: no pin, bit or verdict line")
    return found


def read_top_chains(path):
    units = collections.Counter()
    for number, line in numbered_lines(path):
        words = line.split()
        if not words:
            continue
        if len(words) != 2 or words[0] not in ("8", "9"):
            raise not_understood(path, number, line)
        name = words[1].replace("\\", "")
        if "/" not in name:
            unit = "top level"
        elif re.match(r"u_lane_\d+/capture\[", name):
            unit = "lane capture registers"
        elif name.startswith("u_lane_"):
            unit = "rest of the lanes"
        else:
            unit = literal(name.split("/")[0])
        units[(unit, int(words[0]))] += 1
    if not units:
        raise CannotRun(f"{path}: no flops")
    return units


def read_bist_run(path):
    found = {"fault": "none", "checks": {}, "verdict": None}
    for number, line in numbered_lines(path):
        if line.startswith("fault: "):
            found["fault"] = line[len("fault: "):]
        elif line == "expecting a clean run":
            pass
        elif line.startswith("CHECK "):
            match = re.fullmatch(r"CHECK (\w+) (PASS|FAIL): (.+)", line)
            if match is None:
                raise not_understood(path, number, line)
            found["checks"].setdefault(match.group(1), []).append((match.group(2), match.group(3)))
        elif line.startswith("BIST "):
            match = re.fullmatch(r"BIST (PASS|FAIL): (.+)", line)
            if match is None or found["verdict"]:
                raise not_understood(path, number, line)
            found["verdict"] = match.group(1)
    if found["verdict"] is None or set(found["checks"]) != {"cycles", "done", "march", "readback", "result"}:
        raise CannotRun(f"{path}: no BIST verdict or not every check reported")
    done = found["checks"]["done"][0][1]
    match = re.match(r"bist_done rose at cycle (\d+) of the run", done)
    found["done"] = f"{int(match.group(1)):,}" if match else "none"
    match = re.match(r"bist_fail ([01]{8}), expected ([01]{8})", found["checks"]["result"][0][1])
    if match is None:
        raise CannotRun(f"{path}: the result check gives no bist_fail value")
    for key, value in (("fail", match.group(1)), ("expected", match.group(2))):
        bits = [7 - position for position, bit in enumerate(value) if bit == "1"]
        found[key] = ", ".join(f"bit {bit}" for bit in sorted(bits)) if bits else "clear"
    found["failed"] = sorted({name for name, results in found["checks"].items()
                              if any(status == "FAIL" for status, _ in results)})
    match = re.search(r"expected (\d+) port cycles", found["checks"]["cycles"][0][1])
    found["port_cycles"] = int(match.group(1)) if match else None
    return found


def read_taps(path, corner):
    spread = verdict = None
    for number, line in numbered_lines(path):
        if line.startswith("all sinks"):
            match = re.fullmatch(r"all sinks at (\w+) \(partitions with ([\d.]+) ns of latency\): ([\d.]+) to ([\d.]+) ns, "
                                 r"spread ([\d.]+) ns", line)
            if match is None or match.group(1) != corner:
                raise not_understood(path, number, line)
            spread = tuple(float(value) for value in match.groups()[1:])
        elif line.startswith("TAP "):
            verdict = line.split()[1].rstrip(":")
    if spread is None or verdict is None:
        raise CannotRun(f"{path}: no spread or verdict line")
    return spread, verdict


def read_spare_list(path, level):
    """Cells by master and each group's lower-left corner, from a hand-off spare list."""
    masters = collections.Counter()
    groups = {}
    origins = {}
    header = None
    for number, line in numbered_lines(existing(path)):
        if number == 1 and not line.startswith(f"# {level} spare cells from "):
            raise CannotRun(f"{path} line 1: not a spare list of {level}")
        found = re.fullmatch(r"# partition (u_cluster_\d+) \S+ origin (\S+) (\S+) R0", line)
        if found:
            origins[found.group(1)] = (float(found.group(2)), float(found.group(3)))
            continue
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            header = fields
            if fields[:6] != ["instance", "master", "group", "x_um", "y_um", "orientation"]:
                raise CannotRun(f"{path} line {number}: not the list's header")
            continue
        if len(fields) != len(header):
            raise not_understood(path, number, line)
        group = int(fields[2])
        masters[fields[1]] += 1
        x, y = float(fields[3]), float(fields[4])
        low_x, low_y = groups.get(group, (x, y))
        groups[group] = (min(low_x, x), min(low_y, y))
    if not masters:
        raise CannotRun(f"{path}: no spare cells")
    return {"masters": masters, "groups": groups, "origins": origins}


def read_pending(path):
    rows = {}
    for number, line in numbered_lines(path):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split(None, 1)
        if len(words) != 2:
            raise not_understood(path, number, line)
        rows[words[0]] = words[1]
    return rows


# tables
def run_tables(args, reports, check_log):
    run = Table("Run", ["item", "value"], [30, 70])
    run.add("run", args.run)
    run.add("commit", args.commit)
    run.add("build folder", args.build_text)
    if args.flat_text:
        run.add("flat timing", args.flat_text)
    verdicts = Table("Sign-off verdicts", ["level", "verdict", "checks passed", "not applicable", "failed or open"],
                     [20, 14, 18, 18, 30])
    for level in (PARTITION, TOP):
        statuses = collections.Counter(entry["status"] for entry in reports[level]["checks"].values())
        other = ", ".join(f"{count} {status}" for status, count in sorted(statuses.items())
                          if status not in ("pass", "n/a"))
        verdicts.add(literal(level), reports[level]["verdict"], statuses["pass"], statuses["n/a"], other or "none")
    verdicts.add("hand-off read-back", check_log["verdict"], "", "", "")
    return run, substitutions([("run", args.run)]), verdicts


def block_table(top_lef, reports, sdcs):
    table = Table("Block", ["item", "value"], [40, 60])
    width, height = top_lef["size"]
    table.add("outline", f"{um(width)} x {um(height)} um, origin at the lower left corner")
    top = reports[TOP]
    table.add("core", f"{um(figure(top, 'core_width_um'))} x {um(figure(top, 'core_height_um'))} um")
    partition = reports[PARTITION]
    table.add(f"partition {literal(PARTITION)}, placed four times",
              f"{um(figure(partition, 'die_width_um'))} x {um(figure(partition, 'die_height_um'))} um")
    for mode in MODES:
        table.add(f"clock period, {literal(mode)}", f"{delay_text(sdcs[TOP][mode]['period'])} ns")
    return table


def pin_tables(lef, pins):
    shapes = Table("Signal pin shapes", ["edge", "layer", "pins", "size (um)", "usual pitch (um)"], [12, 12, 10, 40, 26])
    edges = {}
    for name, pin in pins.items():
        edges.setdefault(pin["edge"], []).append(name)
    tables = []
    for edge in ("south", "north", "west", "east"):
        if edge not in edges:
            continue
        names = sorted(edges[edge], key=lambda name: pins[name]["along"])
        layers = {pins[name]["layer"] for name in names}
        if len(layers) != 1:
            raise CannotRun(f"{edge} signal pins on several layers: {sorted(layers)}")
        layer = layers.pop()
        sizes = collections.Counter(pins[name]["size"] for name in names)
        size_text = ", ".join(f"{dimension(w)} x {dimension(h)} ({count})" for (w, h), count in sizes.most_common())
        positions = [pins[name]["along"] for name in names]
        pitches = collections.Counter(round(b - a, 2) for a, b in zip(positions, positions[1:]))
        shapes.add(edge, layer, len(names), size_text, f"{pitches.most_common(1)[0][0]:g}" if pitches else "")

        # Bus bits more than 100 um apart along the edge get rows of their own.
        buses = collections.defaultdict(list)
        for name in names:
            base, index = split_bit(name)
            buses[base].append((pins[name]["along"], index, name))
        rows = []
        for base, bits in buses.items():
            bits.sort()
            cluster = [bits[0]]
            for bit in bits[1:]:
                if bit[0] - cluster[-1][0] > 100.0:
                    rows.append((base, cluster))
                    cluster = []
                cluster.append(bit)
            rows.append((base, cluster))
        coordinate = "x" if edge in ("south", "north") else "y"
        width, height = lef["size"]
        place = {"south": "y = 0", "north": f"y = {um(height)}", "west": "x = 0", "east": f"x = {um(width)}"}[edge]
        table = Table(f"{edge.capitalize()} edge, {layer}, {place}", ["pins", "dir", f"{coordinate} (um)"], [34, 10, 56])
        for base, cluster in sorted(rows, key=lambda row: row[1][0][0]):
            indices = [index for _, index, _ in cluster]
            direction = {"input": "in", "output": "out", "inout": "inout"}[pins[cluster[0][2]]["direction"]]
            if len(cluster) == 1:
                table.add(literal(cluster[0][2]), direction, um(cluster[0][0]))
                continue
            monotonic = indices in (sorted(indices), sorted(indices, reverse=True))
            order = f", bit {indices[0]} lowest" if monotonic else ""
            table.add(literal(bus_text(base, indices)), direction, f"{um(cluster[0][0])} to {um(cluster[-1][0])}{order}")
        tables.append(table)
    return [shapes] + tables


def port_tables(pins, slacks, sdcs):
    grouped = {}
    for name in pins:
        if name == "clk":
            continue
        groups = [label for label, patterns in TOP_GROUPS if matches(name, patterns)]
        if len(groups) > 1:
            raise CannotRun(f"port {name} falls in several groups: {', '.join(groups)}")
        if groups:
            grouped.setdefault(groups[0], []).append(name)
        elif pins[name]["edge"] != "west" or split_bit(name)[0] not in WEST_PINS:
            raise CannotRun(f"port {name} on the {pins[name]['edge']} edge is in no port group")
    for mode in MODES:
        for check, corner in CHECK_CORNERS.items():
            listed = set(slacks[mode][corner]["ports"])
            missing = sorted(set(pins) - {"clk"} - listed)
            if missing:
                raise CannotRun(f"port slacks of {mode} at {corner} lack {', '.join(missing[:5])}")
            for name in pins:
                if name != "clk" and check not in slacks[mode][corner]["ports"][name]:
                    raise CannotRun(f"port slacks of {mode} at {corner} give no {check} of {name}")

    budgets = Table("Port budgets of the top, setup at ss and hold at ff",
                    ["ports", "edge", "dir", "budget", "mode", "setup slack, ss (ns)", "hold slack, ff (ns)"],
                    [22, 8, 6, 10, 8, 23, 23])
    for label, patterns in TOP_GROUPS:
        names = sorted(grouped.get(label, []), key=port_key)
        if not names:
            raise CannotRun(f"no port of group {label} in the LEF")
        edges = {pins[name]["edge"] for name in names}
        directions = {pins[name]["direction"] for name in names}
        if len(edges) != 1 or len(directions) != 1:
            raise CannotRun(f"group {label} spans edges {sorted(edges)} or directions {sorted(directions)}")
        direction = directions.pop()
        buses = collections.defaultdict(list)
        for name in names:
            base, index = split_bit(name)
            buses[base].append(index)
        shown = ", ".join(literal(bus_text(base, indices)) for base, indices in buses.items()) \
            if len(buses) <= 2 else ", ".join(literal(pattern) for pattern in patterns)
        first = True
        for mode in MODES:
            texts = {budget_text(port_budget(sdcs[mode], name, direction)) for name in names}
            if len(texts) != 1:
                raise CannotRun(f"group {label} has several budgets in {mode}: {sorted(texts)}")
            setup = worst_of(slacks[mode]["ss"], names, "setup")
            hold = worst_of(slacks[mode]["ff"], names, "hold")
            if all(isinstance(value, str) and value.startswith("held") for value, _ in (setup, hold)):
                continue
            budgets.add(f"{label}: {shown}" if first else "", edges.pop() if first else "",
                        {"input": "in", "output": "out"}[direction] if first else "",
                        texts.pop(), literal(mode), slack_text(*setup), slack_text(*hold))
            first = False

    west = [name for name in pins if pins[name]["edge"] == "west"]
    west.sort(key=lambda name: (WEST_PINS.index(split_bit(name)[0]), port_key(name)))
    shares = {budget_text(port_budget(sdcs[mode], name, pins[name]["direction"]))
              for mode in MODES for name in west}
    header = ["pin", "dir"]
    for mode in MODES:
        header += [f"{mode} setup", f"{mode} hold"]
    title = "West test pins, setup at ss and hold at ff (ns), budget " + \
        ", ".join(sorted({text.split(" (")[0] for text in shares})) + " of the mode's period"
    table = Table(title, header, [16, 6] + [13] * 6)
    for name in west:
        cells = [literal(name), {"input": "in", "output": "out"}[pins[name]["direction"]]]
        for mode in MODES:
            cells.append(slack_text(slacks[mode]["ss"]["ports"][name]["setup"]))
            cells.append(slack_text(slacks[mode]["ff"]["ports"][name]["hold"]))
        table.add(*cells)
    return budgets, table


def clock_tables(reports, manifest, view_means, flat_setup, taps):
    def arrival(mode, corner):
        return figure(reports[TOP], f"clock_arrival_clk_{mode}_{PVTS[corner]}_ns")

    for corner, pvt in PVTS.items():
        if abs(manifest["insertion"][pvt] - arrival("func", corner)) > 0.0001:
            raise CannotRun(f"the manifest's insertion delay at {pvt} ({manifest['insertion'][pvt]:.4f} ns) is not "
                            f"sign-off's ({arrival('func', corner):.4f} ns)")
    insertion = Table("Insertion delay, edge at clk to the registers' mean arrival (ns)",
                      ["figure", "ss", "tt", "ff"], [52, 16, 16, 16])
    for mode in MODES:
        insertion.add(f"sign-off, {literal(mode)}", *(f"{arrival(mode, corner):.3f}" for corner in PVTS))
    insertion.add("hand-off manifest, ``insertion_delay``", *(f"{manifest['insertion'][pvt]:.3f}" for pvt in PVTS.values()))
    insertion.add("view session, ideal edge at clk, ``func``", *(f"{view_means['func'][corner]:.3f}" for corner in PVTS))
    insertion.add("sign-off ``func`` less view session",
                  *(f"{arrival('func', corner) - view_means['func'][corner]:.3f}" for corner in PVTS))
    insertion.add("sign-off ``bist`` less ``func``, in ps",
                  *(f"{1000 * (arrival('bist', corner) - arrival('func', corner)):+.1f}" for corner in PVTS))

    figures = Table("Clock figures from sign-off", ["figure", literal(TOP), literal(PARTITION)], [50, 25, 25])
    figures.add("clock skew at ss (ns)", *(f"{figure(reports[level], 'clock_skew_ns'):.3f}" for level in (TOP, PARTITION)))
    figures.add("port skew, worst of the modes (ns)",
                *(f"{figure(reports[level], 'port_skew_ns'):.3f}" for level in (TOP, PARTITION)))
    figures.add("clock slew at tt (ps)", *(f"{figure(reports[level], 'clock_slew_ps'):.1f}" for level in (TOP, PARTITION)))
    figures.add("clock pins, ``func``",
                *(f"{int(report_item(reports[level], 'clocks', 'tree/func').split()[0]):,}" for level in (TOP, PARTITION)))

    flat = Table("Flat clock skew over both levels at ss", ["mode", "clock pins", "arrival (ns)", "skew (ns)", "limit (ns)",
                                                            "earliest", "latest"], [8, 14, 16, 9, 9, 22, 22])
    for mode in MODES:
        clock = flat_setup[mode]["clock"]
        skew, limit, _ = flat_setup[mode]["verdicts"]["skew"]
        ends = flat_setup[mode]["ends"]
        if not ends["earliest"] or not ends["latest"]:
            raise CannotRun(f"flat setup log of {mode}: no earliest or latest clock pin")
        tied = sum(1 for _, reason in flat_setup[mode]["unreached"] if reason.startswith("expected"))
        gated = sum(1 for _, reason in flat_setup[mode]["unreached"] if reason.startswith("stopped"))
        other = clock["missed"] - tied - gated
        pins_text = f"{clock['sinks']:,}" + (f" ({clock['missed']} not reached: {tied} tied SRAM clocks"
                                             + (f", {gated} behind gates that the mode holds" if gated else "")
                                             + (f", {other} **other**" if other else "") + ")" if clock["missed"] else "")
        flat.add(literal(mode), pins_text, f"{clock['first']:.3f} to {clock['last']:.3f}, mean {clock['mean']:.3f}",
                 f"{skew:.3f}", f"{limit:g}", literal(ends["earliest"][0][1]), literal(ends["latest"][0][1]))

    reference = Table("Port reference of the flat check at ss, picked on the extracted tree and on a tree without wires",
                      ["mode", "register, extracted tree", "arrival (ns)", "mean (ns)", "register, without wires",
                       "arrival (ns)"], [8, 30, 10, 10, 30, 12])
    for mode in MODES:
        after, late, mean = flat_setup[mode]["reference"]
        before, before_late = flat_setup[mode]["reference_before"]
        reference.add(literal(mode), literal(after), f"{late:.3f}", f"{mean:.3f}", literal(before), f"{before_late:.3f}")

    tap = Table("Clock taps of the top, partitions counted with their views' latency",
                ["corner", "partition latency (ns)", "all sinks (ns)", "spread (ns)", "verdict"], [10, 22, 30, 16, 12])
    for corner in PVTS:
        (latency, first, last, spread), verdict = taps[corner]
        tap.add(corner, f"{latency:.3f}", f"{first:.3f} to {last:.3f}", f"{spread:.3f}", verdict)
    return insertion, figures, flat, reference, tap


def view_tables(manifest, check_log, slacks):
    files = Table("Hand-off files, as the manifest lists them", ["file", "view", "corner or mode"], [50, 20, 30])
    for name, view, scope in manifest["files"]:
        files.add(literal(name), view, scope)

    readback = Table("Read-back of the views and the hand-off SDC against sign-off's port slacks",
                     ["mode", f"views, largest difference (ps), tolerance {check_log['view_tolerance']:g} ps",
                      f"SDC, largest difference (ps), tolerance {check_log['sdc_tolerance']:g} ps"], [12, 44, 44])
    for mode in MODES:
        rows = [row for row in check_log["views"] if row[0] == mode and row[5] is not None]
        sdc_rows = [row for row in check_log["sdc"] if row[0] == mode]
        if not rows or not sdc_rows:
            raise CannotRun(f"check log: no read-back rows of {mode}")
        view = max(rows, key=lambda row: abs(float(row[7])))
        sdc = max(sdc_rows, key=lambda row: abs(float(row[6])))
        view_port = view[8].split(",")[0]
        readback.add(literal(mode), f"{abs(float(view[7])):.1f}, {view[1]} {view[2]}, {literal(view[3])} "
                                    f"({literal(view_port)})",
                     f"{abs(float(sdc[6])):.2f}, {sdc[1]} {sdc[2]} ({literal(sdc[7])})")

    reference = Table("Reference register of the hand-off SDC, arrival of the rising edge (ns)",
                      ["mode", "corner", "register", "early", "late", "mean"], [8, 8, 48, 12, 12, 12])
    for mode in MODES:
        for corner in ("ss", "ff"):
            pin, early, late = slacks[mode][corner]["reference"]
            reference.add(literal(mode), corner, literal(pin), f"{early:.3f}", f"{late:.3f}",
                          f"{slacks[mode][corner]['insertion']:.3f}")
    return files, readback, reference


# The notes call these checks optimistic, so a view slack below sign-off's stops the generator rather
# than print a figure that contradicts the text.
def output_check_table(check_log, run):
    table = Table(f"Output checks that a view does not serve, view slack less sign-off slack in run {run} (ps)",
                  ["mode", "corner and check", "least", "most", "output at most"], [12, 20, 18, 18, 32])
    for mode in MODES:
        for corner in PVTS:
            rows = [row for row in check_log["unserved"] if row[:2] == (mode, corner)]
            compared = [row for row in check_log["views"]
                        if row[:2] == (mode, corner) and row[3].endswith(" output") and row[5] is not None]
            checks = {row[2] for row in rows}
            if len(checks) != 1 or checks & {row[2] for row in compared}:
                raise CannotRun(f"check log: {mode} at {corner} has measured-only output rows of {sorted(checks)}, "
                                f"one check other than the compared one wanted")
            measured = {row[3]: row[4] for row in rows}
            if measured != {row[3]: row[4] for row in compared}:
                raise CannotRun(f"check log: {mode} at {corner} measures the output groups {measured}, "
                                f"not those it compares")
            check = checks.pop()
            least = min(float(row[7]) for row in rows)
            if least < 0:
                raise CannotRun(f"check log: {mode} {corner} {check}, a view slack {-least:.1f} ps below sign-off's")
            most = max(rows, key=lambda row: float(row[8]))
            table.add(literal(mode), f"{corner} {check}", f"{least:.1f}", f"{float(most[8]):.1f}", literal(most[9]))
    return table


def power_tables(lef, sources, reports):
    width, height = lef["size"]
    supply = Table("Supply pins", ["edge", "layer", "net", "pins", "strap (um)", "first at (um)", "pitch (um)",
                                   "sign-off sources"], [9, 8, 8, 8, 11, 16, 12, 14])
    placed = collections.Counter()
    for net, points in sources.items():
        for layer, x, y in points:
            edge = "south" if y < 2 else "north" if y > height - 2 else "west" if x < 2 else "east" if x > width - 2 else None
            if edge is None:
                raise CannotRun(f"power source of {net} at ({x}, {y}) lies on no die edge")
            placed[(edge, layer, net)] += 1
    rows = collections.defaultdict(list)
    for net in ("VDD", "VSS"):
        if net not in lef["pins"]:
            raise CannotRun(f"no supply pin {net} in the LEF")
        for rect in lef["pins"][net]["rects"]:
            edge = rect_edge(lef, rect, net)
            along, span = ((rect[1] + rect[3]) / 2, rect[3] - rect[1]) if edge in ("south", "north") \
                else ((rect[2] + rect[4]) / 2, rect[4] - rect[2])
            rows[(edge, rect[0], net)].append((along, round(span, 3)))
    for key in sorted(rows, key=lambda key: (("south", "north", "west", "east").index(key[0]), key[1], key[2])):
        points = sorted(rows[key])
        pitches = collections.Counter(round(b[0] - a[0], 2) for a, b in zip(points, points[1:]))
        spans = sorted({span for _, span in points})
        coordinate = "x" if key[0] in ("south", "north") else "y"
        supply.add(key[0], key[1], key[2], len(points), ", ".join(f"{span:g}" for span in spans),
                   f"{coordinate} = {um(points[0][0])}", f"{pitches.most_common(1)[0][0]:g}" if pitches else "",
                   placed.get(key, 0))
    if sum(placed.values()) != sum(placed.get(key, 0) for key in rows):
        raise CannotRun("a power source lies on no supply pin's edge and layer")

    power = Table("Power on the workload run", ["level", "total (mW)", "current (mA)", "hard macros (mW)", "clock (mW)",
                                                "registers (mW)", "logic (mW)", "run, mode and corner"],
                  [14, 10, 10, 10, 9, 11, 9, 27])
    for level in (TOP, PARTITION):
        report = reports[level]
        text = report_item(report, "power", "total")
        match = re.fullmatch(r"[\d.]+ mW on the run (\S+), mode (\w+), corner (\w+_(\d)v(\d+))", text)
        if match is None:
            raise CannotRun(f"{report['path']}: power total not understood: {text}")
        volts = float(f"{match.group(4)}.{match.group(5)}")
        total = figure(report, "power_mw")
        power.add(literal(level), f"{total:.1f}", f"{total / volts:.1f}", f"{figure(report, 'macro_power_mw'):.1f}",
                  f"{figure(report, 'clock_power_mw'):.1f}", f"{figure(report, 'sequential_power_mw'):.1f}",
                  f"{figure(report, 'combinational_power_mw'):.1f}",
                  f"{match.group(1)}, {literal(match.group(2))}, {match.group(3)}")

    drop = Table("Static IR drop", ["level", "rail", "drop (%)", "drop (mV)", "limit (%)", "worst at"], [14, 10, 12, 12, 12, 40])
    for level in (TOP, PARTITION):
        report = reports[level]
        items = [item for item in report["checks"].get("ir", {}).get("items", []) if item["name"].startswith("drop/")]
        if len(items) != 2:
            raise CannotRun(f"{report['path']}: {len(items)} IR drop items, two expected")
        for item in items:
            match = re.fullmatch(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)", item["text"])
            if match is None:
                raise CannotRun(f"{report['path']}: IR drop item not understood: {item['text']}")
            drop.add(literal(level), literal(item["name"].split("/")[1]), match.group(1), match.group(3), match.group(2),
                     f"{literal(match.group(4))} ({um(float(match.group(5)))}, {um(float(match.group(6)))})")
    return supply, power, drop


def scan_tables(pins, chains, scan_run, capture, units):
    table = Table("Scan chains", ["chain", "flops", "inverted", "bits shifted", "flops of", "``scan_in`` y (um)",
                                  "``scan_out`` y (um)"], [8, 10, 10, 12, 24, 18, 18])
    for chain in range(10):
        flops, inverted = chains[chain]
        traced, shifted = scan_run["chains"][chain]
        if traced != flops:
            raise CannotRun(f"chain {chain}: {flops} flops traced, {traced} in the shift run")
        owner = f"partition {chain // 2} (``u_cluster_{chain // 2}``)" if chain < 8 else "the top"
        ends = []
        for port in (f"scan_in[{chain}]", f"scan_out[{chain}]"):
            if port not in pins:
                raise CannotRun(f"no pin {port} in the LEF")
            ends.append(um(pins[port]["along"]))
        table.add(chain, f"{flops:,}", inverted, shifted, owner, *ends)

    split = Table("Flops of the top in chains 8 and 9", ["flops", "chain 8", "chain 9"], [50, 25, 25])
    for unit in sorted({unit for unit, _ in units}, key=lambda unit: (-(units[(unit, 8)] + units[(unit, 9)]), unit)):
        split.add(unit, units[(unit, 8)], units[(unit, 9)])

    pin_count, seen, percent, patterns, rarest, rarest_pin = capture["pins"]
    bits, mismatches = capture["bits"]
    verdict, flops, capture_patterns = capture["verdict"]
    checks = Table("Scan runs on the final netlists", ["run", "result"], [30, 70])
    checks.add("shift", scan_run["verdict"])
    checks.add("capture", f"{verdict}: {flops} capture flops in {capture_patterns} patterns, {int(bits):,} bits "
                          f"compared, {mismatches} mismatches")
    checks.add("SRAM input pins seen at 0 and at 1", f"{seen} of {pin_count}, the rarest value {rarest} times "
                                                      f"({literal(rarest_pin)})")
    return table, split, checks


def spare_tables(spares):
    partition, top = spares[PARTITION], spares[TOP]
    copies = len(top["origins"])
    if copies != 4:
        raise CannotRun(f"the top's spare list gives {copies} partition origins, wanted 4")
    table = Table("Spare cells by level", ["master", f"``{PARTITION}`` (each copy)", f"``{PARTITION}`` (four copies)",
                                           f"``{TOP}`` (own)", "whole block"], [32, 17, 17, 17, 17])
    for master in sorted(set(partition["masters"]) | set(top["masters"])):
        own, inner = top["masters"][master], partition["masters"][master]
        table.add(literal(master), inner, copies * inner, own, copies * inner + own)
    inner, own = sum(partition["masters"].values()), sum(top["masters"].values())
    table.add("cells", inner, copies * inner, own, copies * inner + own)
    inner, own = len(partition["groups"]), len(top["groups"])
    table.add("groups", inner, copies * inner, own, copies * inner + own)

    places = []
    for level, frame in ((PARTITION, "the partition"), (TOP, "the die")):
        place = Table(f"Spare groups of ``{level}``, lower-left corner in {frame}", ["group", "x (um)", "y (um)"],
                      [20, 40, 40])
        for group, (x, y) in sorted(spares[level]["groups"].items()):
            place.add(group, um(x), um(y))
        places.append(place)
    return table, *places


def bist_tables(pins, places, runs):
    order = sorted(places, key=lambda name: places[name][0])
    expected = [f"u_mem_{index}/u_macro" for index in range(8)]
    if order != expected:
        raise CannotRun(f"SRAMs from west to east are {', '.join(order)}, not u_mem_0 to u_mem_7")
    bits = Table("``bist_fail`` bits", ["bit", "pin y (um)", "SRAM", "SRAM origin x (um)", "PEs"], [10, 20, 24, 20, 26])
    for index in range(8):
        port = f"bist_fail[{index}]"
        if port not in pins:
            raise CannotRun(f"no pin {port} in the LEF")
        bits.add(index, um(pins[port]["along"]), literal(f"u_mem_{index}"), um(places[expected[index]][0]),
                 f"{4 * index} to {4 * index + 3}")

    table = Table("Gate-level BIST runs on the final netlists",
                  ["run", "fault", "``bist_done`` at cycle", "``bist_fail``", "expected ``bist_fail``", "checks failed"],
                  [14, 30, 12, 10, 12, 22])
    for name in sorted(runs, key=lambda name: (name != "clean", name)):
        run = runs[name]
        table.add(name, run["fault"], run["done"], run["fail"], run["expected"], ", ".join(run["failed"]) or "none")
    if runs["clean"]["port_cycles"] is None:
        raise CannotRun("the clean BIST run gives no port cycle count")
    return bits, table


def sram_tables(sdc_path, paths, kit):
    derates, basis = {}, None
    for number, line in numbered_lines(sdc_path):
        match = re.fullmatch(r"set_timing_derate -(late|early) -cell_(delay|check) ([\d.]+) \[get_lib_cells \*/" + SRAM + r"\]",
                             line.strip())
        if match:
            derates[(match.group(1), match.group(2))] = float(match.group(3))
        elif line.startswith("# Slow over typical"):
            basis = re.fullmatch(r"# Slow over typical ([\d.]+) \(([\d.]+) to ([\d.]+)\), fast over typical ([\d.]+) "
                                 r"\(([\d.]+) to ([\d.]+)\)\.", line)
            if basis is None:
                raise not_understood(sdc_path, number, line)
    if len(derates) != 4 or basis is None:
        raise CannotRun(f"{sdc_path}: not every SRAM derate or its basis found")
    if derates[("late", "delay")] != derates[("late", "check")]:
        raise CannotRun(f"{sdc_path}: the SRAM's late delay and check derates differ")
    table = Table("Derates on the SRAM in the functional SDC", ["derate", "value", "basis"], [40, 15, 45])
    table.add("late cell delay and late check", f"{derates[('late', 'delay')]:.3f}",
              f"slow over typical, {basis.group(2)} to {basis.group(3)} over the cells sampled")
    table.add("early cell delay", f"{derates[('early', 'delay')]:.3f}",
              f"fast over typical, {basis.group(5)} to {basis.group(6)}")
    table.add("early check", f"{derates[('early', 'check')]:.3f}",
              "the view's hold checks are negative and keep their typical values")

    slacks = Table(f"SRAM path setup slack at ss in ``func`` (estimates), limit {paths['limit']:.1f} ns",
                   ["SRAM pins", "least (ns)", "most (ns)", "room over the limit (ns)"], [34, 24, 18, 24])
    labels = {"address": "address", "write data": "write data", "read capture": "read capture",
              "control": "chip select, write enable, byte mask"}
    for kind in paths["kinds"]:
        values = sorted((row[kind], name) for name, row in paths["rows"].items())
        slacks.add(labels[kind], f"{values[0][0]:.3f} ({literal(values[0][1])})", f"{values[-1][0]:.3f}",
                   f"{values[0][0] - paths['limit']:.3f}")
    views = sorted(os.path.basename(path) for path in glob.glob(os.path.join(kit, f"{SRAM}*.lib")))
    if not views:
        raise CannotRun(f"no Liberty view of {SRAM} in {kit}")
    return table, slacks, views


def partition_tables(partition_lef, sdcs, boundary, flat_logs):
    pins = signal_pins(partition_lef)
    members = {key: [] for key, *_ in PARTITION_GROUPS}
    for name in pins:
        if name == "clk":
            continue
        keys = [key for key, _, _, patterns in PARTITION_GROUPS if matches(name, patterns)]
        if len(keys) != 1:
            raise CannotRun(f"partition port {name} falls in {len(keys)} boundary groups")
        members[keys[0]].append(name)
    table = Table("Partition budgets and flat slack at the boundary, setup at ss and hold at ff",
                  ["ports", "share", "mode", "setup slack, ss (ns)", "hold slack, ff (ns)"], [34, 12, 8, 23, 23])
    for key, label, shown, _ in PARTITION_GROUPS:
        names = members[key]
        if not names:
            raise CannotRun(f"boundary group {key} has no port in the partition LEF")
        first = True
        for mode in PARTITION_MODES:
            sdc = sdcs[PARTITION][mode]
            found = {(port_budget(sdc, name, pins[name]["direction"])["share"]) for name in names}
            if len(found) != 1 or None in found:
                raise CannotRun(f"boundary group {key}: budgets {sorted(found, key=str)} in {sdc['path']}, one share wanted")
            share = found.pop()
            setup = boundary[mode]["setup"][key]
            hold = boundary[mode]["hold"][key]
            table.add(f"{label}: {shown}" if first else "", f"{share * 100:g}%", literal(mode),
                      slack_text(*setup), slack_text(*hold))
            first = False

    flat = Table("Flat timing over both levels", ["mode", "check", "flat (ns)", f"{PARTITION} alone (ns)",
                                                  f"{TOP} alone (ns)", "worst flat path"], [8, 8, 10, 12, 12, 50])
    for mode in MODES:
        for check in ("setup", "hold"):
            log = flat_logs[mode][check]
            if log["levels"] != (PARTITION, TOP):
                raise CannotRun(f"flat {check} log of {mode}: levels {log['levels']}")
            flat.add(literal(mode), f"{check}, {CHECK_CORNERS[check]}", ns(log["flat"]), ns(log["partition"]),
                     ns(log["top"]), f"{literal(log['path'][0])} to {literal(log['path'][1])}")
    return table, flat


def margin_tables(reports, paths, sdcs):
    table = Table("Least slack of each mode in sign-off, setup at ss and hold at ff",
                  ["level", "mode", "check", "slack (ns)", "startpoint", "endpoint"], [13, 8, 8, 10, 30, 31])
    least = {}
    for level, modes in ((TOP, MODES), (PARTITION, PARTITION_MODES)):
        for mode in modes:
            for check, corner in CHECK_CORNERS.items():
                path = paths[level][mode][check]
                value = figure(reports[level], f"{check}_slack_{mode}_{PVTS[corner]}_ns")
                if abs(path["slack"] - value) > 0.0001:
                    raise CannotRun(f"the worst {check} path of {level} in {mode} has {path['slack']:.4f} ns, "
                                    f"its report {value:.4f} ns")
                table.add(literal(level), literal(mode), check, ns(value), point_text(path["start"], level),
                          point_text(path["end"], level))
                best = least.get((level, check))
                if best is None or value < best[0]:
                    least[(level, check)] = (value, mode)

    own = {}
    for level, modes in ((TOP, MODES), (PARTITION, PARTITION_MODES)):
        for mode in modes:
            for check in ("setup", "hold"):
                own.setdefault(check, set()).add(sdcs[level][mode]["uncertainty"][check])
    if any(len(values) != 1 for values in own.values()):
        raise CannotRun(f"the levels' SDCs set different clock uncertainties: {own}")

    limits = Table("Clock uncertainty that a chip may apply at the block's clk pin",
                   ["check", "inside the block (ps)", "least margin (ps)", "its path", "largest at clk, rounded down (ps)"],
                   [8, 14, 20, 40, 18])
    values = []
    for check in ("setup", "hold"):
        level, (slack, mode) = min(((level, least[(level, check)]) for level in (TOP, PARTITION)), key=lambda entry: entry[1][0])
        inside = own[check].pop() * 1000
        largest = math.floor(inside + slack * 1000)
        path = paths[level][mode][check]
        limits.add(check, f"{inside:g}", f"{slack * 1000:.1f}, {literal(level)} in {literal(mode)}",
                   f"{point_text(path['start'], level)} to {point_text(path['end'], level)}", largest)
        values += [(f"{check} excess", f"{slack * 1000:.1f} ps"), (f"{check} limit", f"{largest} ps")]
    for (level, check), (slack, mode) in least.items():
        name = "top" if level == TOP else "partition"
        values.append((f"{name} {check}", f"{ns(slack)} ns"))
        path = paths[level][mode][check]
        values.append((f"{name} {check} path", f"{point_text(path['start'], level)} to {point_text(path['end'], level)}"))
    return table, limits, substitutions(values)


def open_tables(flat_setup, pending, reports, paths, views):
    table = Table("Open items", ["item", "this run", "limit", "open items list"], [20, 35, 20, 25])
    clock = flat_setup["func"]["clock"]
    skew, limit, verdict = flat_setup["func"]["verdicts"]["skew"]
    listed = ""
    if verdict == "FAIL" or "flat_skew" in pending:
        if "flat_skew" not in pending:
            raise CannotRun("the flat skew fails, and the open items list has no flat_skew row")
        match = re.match(r"([\d.]+) ns\b.*\brun (\S+?)\.?$", pending["flat_skew"])
        if match is None:
            raise CannotRun(f"the open items list's flat_skew row gives no figure and run: {pending['flat_skew']}")
        listed = f"{match.group(1)} ns (run {match.group(2)})"
    table.add("flat clock skew at ss", f"{skew:.3f} ns, {clock['first']:.3f} to {clock['last']:.3f} ns over "
                                       f"{clock['sinks']:,} clock pins ({verdict.lower()})", f"{limit:g} ns", listed)
    partition = reports[PARTITION]
    goal = re.fullmatch(r"([\d.e+]+) \(at most ([\d.e+]+)\)", report_item(partition, "goals", "die_area_um2"))
    if goal is None:
        raise CannotRun(f"{partition['path']}: die area goal not understood")
    table.add("partition outline", f"{um(figure(partition, 'die_width_um'))} x {um(figure(partition, 'die_height_um'))} um, "
                                   f"{figure(partition, 'die_area_um2'):,.0f} um2", f"{float(goal.group(2)):,.0f} um2", "")
    values = sorted((row[kind], kind, name) for name, row in paths["rows"].items() for kind in paths["kinds"])
    table.add("SRAM timing view", ", ".join(literal(view) for view in views) + f", least path slack {values[0][0]:.3f} ns "
              f"({values[0][1]}, {literal(values[0][2])}, estimate)", f"{paths['limit']:.1f} ns", "")
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build", help="the run's build folder")
    parser.add_argument("--flat", help="flat timing folder, BUILD/checks/flat by default")
    parser.add_argument("--run", required=True, help='the run\'s name, such as "T17 and P12"')
    parser.add_argument("--commit", required=True, help="commit of the run")
    parser.add_argument("--out", default="doc/generated")
    parser.add_argument("--top-signoff", default=TOP,
                        help="the top's sign-off folder under BUILD/signoff, such as a metal-only fix's")
    args = parser.parse_args()
    build = args.build
    flat_dir = args.flat or os.path.join(build, "checks", "flat")
    if not os.path.isdir(build):
        raise CannotRun(f"no build folder {build}")
    args.build_text = build
    args.flat_text = None
    if args.flat is not None:
        inside = os.path.realpath(args.flat).startswith(os.path.realpath(build) + os.sep)
        args.flat_text = args.flat if inside else "a folder outside the build (option --flat)"

    # inputs
    folders = {TOP: args.top_signoff, PARTITION: PARTITION}
    reports = {level: read_report(os.path.join(build, "signoff", folders[level], "report.json")) for level in (TOP, PARTITION)}
    sdcs = {TOP: {}, PARTITION: {}}
    for level, modes in ((TOP, MODES), (PARTITION, PARTITION_MODES)):
        paths = [f"constraints/{level}_{mode}.sdc" for mode in modes]
        check_inputs(reports[level], level, paths)
        for mode, path in zip(modes, paths):
            sdcs[level][mode] = read_sdc(path)
    top_lef = read_lef(os.path.join(build, "handoff", f"{TOP}.lef"))
    if top_lef["macro"] != TOP:
        raise CannotRun(f"the hand-off LEF holds {top_lef['macro']}, not {TOP}")
    pins = signal_pins(top_lef)
    partition_lef = read_lef(os.path.join(build, PARTITION, f"{PARTITION}.lef"))
    work = os.path.join(build, "handoff_work")
    slacks = {mode: {corner: read_slacks(os.path.join(work, f"slack_{mode}_{corner}.txt"), mode, pvt)
                     for corner, pvt in PVTS.items()} for mode in MODES}
    view_means = {mode: {corner: read_view_mean(os.path.join(work, f"view_mean_{mode}_{pvt}.txt"), mode, pvt)
                         for corner, pvt in PVTS.items()} for mode in MODES}
    check_log = read_check_log(os.path.join(work, "check.log"))
    manifest = read_manifest(os.path.join(build, "handoff", "manifest.txt"))
    worst = {}
    for level, modes in ((TOP, MODES), (PARTITION, PARTITION_MODES)):
        worst[level] = {mode: {check: worst_path(os.path.join(build, "signoff", folders[level], "timing", mode, PVTS[corner],
                                                              f"{check}.rpt"))
                               for check, corner in CHECK_CORNERS.items()} for mode in modes}
    flat_logs = {mode: {check: read_flat_log(os.path.join(flat_dir, f"{mode}_{corner}.log"), mode, check)
                        for check, corner in FLAT_CORNERS.items()} for mode in MODES}
    keys = [key for key, *_ in PARTITION_GROUPS]
    boundary = {mode: {check: read_boundary(os.path.join(flat_dir, f"{mode}_{corner}.boundary"), mode, check, keys)
                       for check, corner in FLAT_CORNERS.items()} for mode in PARTITION_MODES}
    checks = os.path.join(build, "checks")
    sram_paths = read_sram_paths(os.path.join(checks, "sram_paths.log"))
    chains = read_chains(os.path.join(checks, "scan", "chains.txt"))
    scan_run = read_scan_run(os.path.join(checks, "scan", "run.log"))
    capture = read_scan_capture(os.path.join(checks, "scan_capture", "run.log"))
    units = read_top_chains(os.path.join(build, TOP, "scan_chains.txt"))
    gate_logs = [path for path in glob.glob(os.path.join(checks, "gates", "*.log")) if not path.endswith("compile.log")]
    runs = {os.path.basename(path)[:-4]: read_bist_run(path) for path in gate_logs}
    if "clean" not in runs:
        raise CannotRun(f"missing file {os.path.join(checks, 'gates', 'clean.log')}")
    taps = {corner: read_taps(os.path.join(checks, "taps", f"{corner}.log"), corner) for corner in PVTS}
    places = sram_places(os.path.join(build, TOP, "final.def"))
    with open(existing(os.path.join(build, TOP, "power_sources.toml")), "rb") as handle:
        try:
            sources = tomllib.load(handle).get("sources", {})
        except tomllib.TOMLDecodeError as error:
            raise CannotRun(f"{handle.name}: {error}")
    if set(sources) != {"VDD", "VSS"}:
        raise CannotRun(f"power sources of nets {sorted(sources)}, wanted VDD and VSS")
    pending = read_pending(os.path.join("signoff", "pending"))
    spares = {level: read_spare_list(os.path.join(build, "handoff", f"spares_{level}.tsv"), level)
              for level in (PARTITION, TOP)}

    # tables
    flat_setup = {mode: flat_logs[mode]["setup"] for mode in MODES}
    derates, sram_slacks, sram_views = sram_tables(sdcs[TOP]["func"]["path"], sram_paths,
                                                   os.path.join(build, TOP, "kit"))
    origin = (f".. Generated by scripts/integration_tables.py from run {args.run}, commit {args.commit},\n"
              f"   build folder {args.build_text}" + (f", flat timing from {args.flat_text}" if args.flat_text else "") + ".\n"
              "   Do not edit this file. Run the generator again on the run's build instead.")
    output = Output(args.out, origin)
    output.add("run.rst", *run_tables(args, reports, check_log), block_table(top_lef, reports, sdcs))
    output.add("pins.rst", *pin_tables(top_lef, pins))
    output.add("ports.rst", *port_tables(pins, slacks, {mode: sdcs[TOP][mode] for mode in MODES}))
    output.add("clock.rst", *clock_tables(reports, manifest, view_means, flat_setup, taps))
    output.add("views.rst", *view_tables(manifest, check_log, slacks))
    output.add("output_checks.rst", output_check_table(check_log, args.run))
    output.add("power.rst", *power_tables(top_lef, sources, reports))
    output.add("scan.rst", *scan_tables(pins, chains, scan_run, capture, units))
    output.add("bist.rst", *bist_tables(pins, places, runs))
    output.add("spares.rst", *spare_tables(spares))
    output.add("sram.rst", derates, sram_slacks)
    output.add("partition.rst", *partition_tables(partition_lef, sdcs, boundary, flat_logs))
    output.add("margins.rst", *margin_tables(reports, worst, sdcs))
    output.add("open_items.rst", open_tables(flat_setup, pending, reports, sram_paths, sram_views))
    output.write()


if __name__ == "__main__":
    try:
        main()
    except CannotRun as error:
        sys.exit(f"integration_tables: {error}")
    except (KeyError, IndexError, ValueError) as error:
        sys.exit(f"integration_tables: an input lacks an entry or holds a value not understood: {error!r}")
