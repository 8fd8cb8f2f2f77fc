#!/usr/bin/env python3
"""Verdict table of make signoff, from the sign-off reports, the step status files and the pending list."""

import argparse
import fnmatch
import json
import os
import re
import sys

# The release's two levels, each with its own sign-off
LEVELS = ("pe_cluster", "yaupon_cpa")
STEPS = (
    "pe_cluster-skew", "check-layouts", "check-flat-timing", "check-sram-paths", "check-test-ports", "check-pop-pair",
    "check-tap-latency", "check-scan", "check-scan-capture", "check-reset-x", "check-bist-gates", "check-bench-gates",
    "handoff",
)

# project steps and their own pending keys
PENDING_KEYS = {"check-flat-timing": "flat_skew"}

PENDING_LINE = re.compile(r"^(\S+)\s+(\S.*)$")
DETAIL_WIDTH = 80


class Row:
    def __init__(self, name, status, result, detail=""):
        self.name = name
        self.status = status
        self.result = result
        self.detail = detail if len(detail) <= DETAIL_WIDTH else detail[:DETAIL_WIDTH - 3] + "..."

    def passes(self):
        return self.result == "PASS"


def read_status(path):
    try:
        with open(path) as handle:
            text = handle.read().strip()
    except OSError:
        return None, "no status file"
    if not re.fullmatch(r"\d+", text):
        return None, f"status file holds {text[:40]!r}, not an exit status"
    return int(text), ""


def read_pending(path, rows):
    entries = {}
    if not os.path.exists(path):
        return entries
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            match = PENDING_LINE.match(line.strip())
            if not match:
                rows.append(Row(f"{path}:{number}", "-", "FAIL", "not KEY followed by its figure and reason"))
                continue
            entries[match.group(1)] = match.group(2)
    return entries


def covering_keys(pending, level, name, check):
    keys = []
    for key in pending:
        parts = key.split(":", 2)
        if len(parts) < 2 or parts[1] != check:
            continue
        if parts[0] == level or fnmatch.fnmatchcase(name, parts[0]):
            keys.append(key)
    return keys


def open_result(keys):
    return f"open ({', '.join(keys)})" if keys else "open"


def check_row(level, name, check, entry, pending, used):
    word = entry.get("status") if isinstance(entry, dict) else None
    if word == "pass":
        return None
    row_name = f"{level} {check}"
    if not isinstance(word, str):
        return Row(row_name, "-", "FAIL", "the report gives no status")

    keys = covering_keys(pending, level, name, check)
    notes = entry.get("notes") or []
    failed = [item.get("name", "?") for item in entry.get("items", []) if item.get("status") != "pass"]
    failed_text = f"{len(failed)} of {len(entry.get('items', []))} items, " + ", ".join(failed[:3]) if failed else ""

    # A check with nothing to judge counts as met in sign-off's own verdict.
    if word == "n/a":
        return Row(row_name, word, "PASS", notes[0] if notes else "")

    if word == "open":
        used.update(keys)
        return Row(row_name, word, open_result(keys), failed_text if keys else "no key of the pending list covers it")
    if word == "fail":
        return Row(row_name, word, "FAIL", failed_text or (notes[0] if notes else ""))
    return Row(row_name, word, "FAIL", f"sign-off status {word!r}")


def level_rows(level, report_folder, status_folder, pending, used):
    path = os.path.join(report_folder, level, "report.json")
    row_name = f"{level} sign-off"
    try:
        with open(path) as handle:
            report = json.load(handle)
        verdict = report["verdict"]
        checks = report["checks"]
        name = report.get("name", level)
        if not isinstance(verdict, str) or not isinstance(checks, dict):
            raise TypeError("verdict or checks of the wrong type")
    except OSError as error:
        return [Row(row_name, "-", "FAIL", f"no {level}/report.json ({error.strerror})")]
    except (ValueError, KeyError, TypeError) as error:
        return [Row(row_name, "-", "FAIL", f"{level}/report.json not understood ({error})")]

    rows = []
    level_used = set()
    for check, entry in checks.items():
        row = check_row(level, name, check, entry, pending, level_used)
        if row:
            rows.append(row)
    used.update(level_used)

    # The run's exit status guards against a report left from an earlier run.
    run, problem = read_status(os.path.join(status_folder, f"signoff-{level}.status"))
    if run is None:
        verdict_row = Row(row_name, verdict, "FAIL", f"signoff run: {problem}")
    elif run != 0:
        verdict_row = Row(row_name, verdict, "FAIL", f"signoff run exited {run}")
    elif verdict == "PASS":
        verdict_row = Row(row_name, verdict, "PASS")
    elif verdict == "OPEN":
        keys = [key for key in pending if key in level_used]
        verdict_row = Row(row_name, verdict, open_result(keys), "all that fails is on the pending list")
    else:
        verdict_row = Row(row_name, verdict, "FAIL", f"verdict {verdict}")
    return [verdict_row] + rows


def step_row(step, status_folder, pending, used, detail=""):
    code, problem = read_status(os.path.join(status_folder, f"{step}.status"))
    if code is None:
        return Row(step, "-", "FAIL", problem)
    if code == 0:
        return Row(step, "0", "PASS", detail)
    key = PENDING_KEYS.get(step)
    if key in pending:
        used.add(key)
        return Row(step, str(code), f"open ({key})", pending[key])
    return Row(step, str(code), "FAIL", detail or f"exited {code}")


def print_table(rows):
    headings = ("row", "status", "result", "detail")
    cells = [headings] + [(row.name, row.status, row.result, row.detail) for row in rows]
    widths = [max(len(line[column]) for line in cells) for column in range(3)]
    for number, line in enumerate(cells):
        print(("  ".join(text.ljust(width) for text, width in zip(line, widths)) + "  " + line[3]).rstrip())
        if number == 0:
            print("  ".join("-" * width for width in widths) + "  " + "-" * len(headings[3]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", default="build/signoff", help="folder of LEVEL/report.json")
    parser.add_argument("--status", default="build/checks/status", help="folder of STEP.status files")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    rows = []
    pending = read_pending(args.pending, rows)
    used = set()

    for level in LEVELS:
        rows += level_rows(level, args.reports, args.status, pending, used)
    for step in STEPS:
        rows.append(step_row(step, args.status, pending, used))

    # status files of no known step
    known = {f"{step}.status" for step in STEPS} | {f"signoff-{level}.status" for level in LEVELS}
    if os.path.isdir(args.status):
        for file_name in sorted(os.listdir(args.status)):
            if file_name.endswith(".status") and file_name not in known:
                rows.append(step_row(file_name[:-len(".status")], args.status, pending, used,
                                     "not a step this summary knows"))

    print_table(rows)

    for key in pending:
        if key not in used:
            print(f"note: pending key {key} matches no row that fails, so it is stale once its item is met")

    failing = [row for row in rows if not row.passes()]
    if failing:
        names = ", ".join(f"{row.name} {row.result}" for row in failing)
        print(f"make signoff: FAIL on {len(failing)} of {len(rows)} rows: {names}")
        return 1
    print(f"make signoff: PASS, all {len(rows)} rows pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
