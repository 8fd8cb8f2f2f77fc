"""Port budgets, sign-off's port slacks and the one-instance wrapper of the top's Liberty view."""

import fnmatch
import os
import re
import subprocess

TOP = "yaupon_cpa"
PVTS = {"ss": "ss_100C_1v60", "tt": "tt_025C_1v80", "ff": "ff_n40C_1v95"}
PARTITION_CORNERS = {"ss": "slow", "tt": "typ", "ff": "fast"}
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
MODES = ("func", "scan", "bist")
CHECKS = {"max": "setup", "min": "hold"}
UNTIMED = 1e29


class CannotRun(Exception):
    pass


def existing(path):
    if not os.path.isfile(path):
        raise CannotRun(f"missing file {path}")
    return path


def base_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def cell_lib(corner):
    return existing(os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_fd_sc_hd", "lib",
                                 f"sky130_fd_sc_hd__{PVTS[corner]}.lib"))


# sign-off's port slacks, as scripts/port_slack.tcl writes them
def read_slacks(path):
    ports, insertion, reference = {}, None, None
    ended = False
    for number, line in enumerate(open(existing(path)), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "insertion" and len(words) == 4:
            insertion = float(words[3])
        elif words[0] == "reference" and len(words) == 6:
            reference = (words[3], float(words[4]), float(words[5]))
        elif words[0] == "port" and len(words) == 6 and words[3] in ("setup", "hold"):
            value = words[4] if words[4] in ("held", "untimed") else float(words[4])
            ports.setdefault(words[1], {"direction": words[2]})[words[3]] = (value, words[5])
        elif words[0] == "end" and len(words) == 2:
            ended = True
        else:
            raise CannotRun(f"{path}:{number}: not understood: {line.strip()}")
    if not ended or insertion is None or reference is None or not ports:
        raise CannotRun(f"{path}: incomplete (end line, insertion, reference or ports missing)")
    return {"ports": ports, "insertion": insertion, "reference": reference}


def slack_file(folder, mode, corner):
    return os.path.join(folder, f"slack_{mode}_{corner}.txt")


# Liberty ports, for the wrapper
def liberty_ports(path):
    text = open(existing(path)).read()
    cells = re.findall(r"^\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", text, re.M)
    if cells != [TOP]:
        raise CannotRun(f"{path}: cells {cells}, wanted {TOP} alone")
    types = {name: (int(high), int(low)) for name, high, low in re.findall(
        r"type\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^}]*?bit_from\s*:\s*(\d+)\s*;[^}]*?bit_to\s*:\s*(\d+)\s*;", text)}
    ports = {}
    for name, bus_type, direction in re.findall(
            r"bus\(\s*\"(\w+)\"\s*\)\s*\{\s*bus_type\s*:\s*(\w+)\s*;\s*direction\s*:\s*(\w+)\s*;", text):
        if bus_type not in types:
            raise CannotRun(f"{path}: bus {name} of unknown type {bus_type}")
        ports[name] = (direction, types[bus_type])
    for name, direction in re.findall(r"pin\(\s*\"(\w+)\"\s*\)\s*\{\s*direction\s*:\s*(\w+)\s*;", text):
        ports[name] = (direction, None)
    return ports


def port_bits(ports):
    bits = {}
    for name, (direction, span) in ports.items():
        if span is None:
            bits[name] = direction
        else:
            for index in range(min(span), max(span) + 1):
                bits[f"{name}[{index}]"] = direction
    return bits


def write_wrapper(ports, path):
    lines = [f"module {TOP}_wrapper ({', '.join(sorted(ports))});"]
    for name, (direction, span) in sorted(ports.items()):
        lines.append(f"  {direction} {f'[{span[0]}:{span[1]}] ' if span else ''}{name};")
    connections = ", ".join(f".{name}({name})" for name in sorted(ports))
    lines += [f"  {TOP} u_block ({connections});", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# port budgets from the locked limits
def first_entry(entries, port, mode, keys):
    for entry in entries:
        names = entry.get("name")
        names = [names] if isinstance(names, str) else names
        if "modes" in entry and mode not in entry["modes"]:
            continue
        if not any(fnmatch.fnmatchcase(base_name(port), pattern) or fnmatch.fnmatchcase(port, pattern)
                   for pattern in names):
            continue
        for key in keys:
            if key in entry:
                return entry, key
    return None, None


def budgets(limits, mode, bits):
    timing = limits.get("timing", {})
    clocks = [entry for entry in timing.get("clock", []) if entry.get("name") == "clk"
              and ("modes" not in entry or mode in entry["modes"])]
    if not clocks:
        raise CannotRun(f"limits: no clock clk in mode {mode}")
    period = clocks[0]["period_ns"]
    hold, setup = clocks[0]["uncertainty_ns"]
    entries = timing.get("port", [])
    ports = {}
    for port, direction in sorted(bits.items()):
        side = "input" if direction == "input" else "output"
        entry, key = first_entry(entries, port, mode, (f"{side}_ns", f"{side}_pct"))
        driver_entry, _ = first_entry(entries, port, mode, ("driver",))
        load_entry, _ = first_entry(entries, port, mode, ("load_ff",))
        delays = None
        if entry is not None:
            low, high = entry[key]
            delays = (low, high) if key.endswith("_ns") else (low * period / 100, high * period / 100)
        names = entry["name"] if entry else ["no budget"]
        ports[port] = {"direction": side, "delays": delays,
                       "group": ", ".join([names] if isinstance(names, str) else names),
                       "driver": driver_entry["driver"] if driver_entry else None,
                       "load": load_entry["load_ff"] / 1000 if load_entry and side == "output" else None}
    return period, setup, hold, ports


def case_analysis(sdc):
    held = {}
    for number, line in enumerate(open(existing(sdc)), 1):
        if not line.strip().startswith("set_case_analysis"):
            continue
        match = re.fullmatch(r"\s*set_case_analysis\s+([01])\s+\[get_ports\s+\{?([^\]}]+)\}?\]\s*", line)
        if match is None:
            raise CannotRun(f"{sdc}:{number}: not understood: {line.strip()}")
        for port in match.group(2).split():
            held[port] = match.group(1)
    return held


# timing sessions
SESSION_COMMON = r"""
proc report_ports {} {
    foreach port [get_ports *] {
        puts "port [get_full_name $port] [get_property $port direction] [get_property $port slack_max] [get_property $port slack_min]"
    }
}

# A warning while a view or the parasitics are read stops the session.
proc quiet_read {command args} {
    sta::redirect_string_begin
    set failed [catch {$command {*}$args} message]
    set text [sta::redirect_string_end]
    set kept {}
    foreach line [split $text "\n"] {
        # Nets named after a source line (file.v:155) keep a colon that the SPEF reader takes as a pin
        # delimiter. They stay without parasitics on both sides.
        if {[regexp {STA-1650\] .* net (\S+) not found} $line -> net] && [string first : $net] >= 0} continue
        if {[string trim $line] ne ""} { lappend kept $line }
    }
    if {$failed || [llength $kept]} {
        puts "session: $command [lindex $args end]: [join [lrange [concat [list $message] $kept] 0 4] {; }]"
        exit 1
    }
}
"""

WRAPPER_SESSION = r"""
quiet_read read_liberty {cell_lib}
quiet_read read_liberty {view_lib}
quiet_read read_verilog {wrapper}
link_design {top}_wrapper
create_clock -name clk -period {period} [get_ports clk]
set_propagated_clock [get_clocks clk]
set_clock_uncertainty -setup {setup} [get_clocks clk]
set_clock_uncertainty -hold {hold} [get_clocks clk]
{constraints}
report_ports
puts "session: done"
"""


def run_session(tool, script, log):
    with open(log, "w") as handle:
        try:
            result = subprocess.run([tool, "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=1800)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{script}: time-out, see {log}")
    text = open(log).read()
    if result.returncode != 0 or "session: done" not in text:
        tail = [line for line in text.splitlines() if line.startswith(("session:", "Error"))][-3:]
        raise CannotRun(f"{script}: status {result.returncode}, {'; '.join(tail) or 'see ' + log}")
    slacks = {}
    for line in text.splitlines():
        if line.startswith("port "):
            words = line.split()
            if len(words) != 5:
                raise CannotRun(f"{log}: not understood: {line}")
            values = [float("inf") if value == "INF" else float(value) for value in words[3:5]]
            slacks[words[1]] = {"direction": words[2], "max": values[0], "min": values[1]}
    if not slacks:
        raise CannotRun(f"{log}: no port slacks")
    return slacks


def wrapper_constraints(ports, held, insertion):
    """The budgets count from the edge at the block's clk pin plus the insertion delay, both at the clk port here."""
    lines = []
    for port, value in sorted(held.items()):
        lines.append(f"set_case_analysis {value} [get_ports {{{port}}}]")
    for port, budget in sorted(ports.items()):
        selection = f"[get_ports {{{port}}}]"
        if budget["driver"]:
            lines.append(f"set_driving_cell -lib_cell {budget['driver']} -pin X {selection}")
        if budget["load"] is not None:
            lines.append(f"set_load {budget['load']:.4f} {selection}")
        if budget["delays"] is None or port == "clk":
            continue
        # An input delay adds the insertion delay, and an output delay, which the required time subtracts, takes it off.
        low, high = budget["delays"]
        if budget["direction"] == "input":
            lines.append(f"set_input_delay -clock clk -max {insertion + high:.4f} {selection}")
            lines.append(f"set_input_delay -clock clk -min {insertion + low:.4f} {selection}")
        else:
            lines.append(f"set_output_delay -clock clk -max {high - insertion:.4f} {selection}")
            lines.append(f"set_output_delay -clock clk -min {low - insertion:.4f} {selection}")
    return "\n".join(lines)


def wrapper_script(path, corner, view_lib, wrapper, period, setup, hold, constraints):
    with open(path, "w") as handle:
        handle.write(SESSION_COMMON + WRAPPER_SESSION.format(
            cell_lib=cell_lib(corner), view_lib=existing(view_lib), wrapper=wrapper, top=TOP, period=period,
            setup=setup, hold=hold, constraints=constraints))
    return path
