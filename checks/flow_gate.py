#!/usr/bin/env python3
# ============================================================================
# flow_gate.py
# Flow stage reports against the gate of continuous integration
# ============================================================================
"""usage: flow_gate.py [--pending FILE] REPORT...

Each REPORT is the figure list that a layout stage writes (reports/STAGE.gate):
one name and value a line, ended by the line "end". A stage fails on any
count above zero and on negative slack. The pending list may cover a level's
negative slack (row LEVEL:slack) and its router violations (row
LEVEL:routing), and nothing else. The routed stages (route, final, eco) must
also give their unrouted nets and router violations.
"""

import argparse
import fnmatch
import os
import re
import sys

COUNTS = (
    "unconstrained_endpoints",
    "unmatched_constraints",
    "illegal_macros",
    "placement_violations",
    "unconnected_supply_pins",
    "power_grid_faults",
)
ROUTED_COUNTS = ("unrouted_nets", "drc_violations")
ROUTED_STAGES = ("route", "final", "eco")
SLACKS = ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps")

# Figures that a pending row can cover, by the check named in the row
PENDING_CHECKS = {"drc_violations": "routing"}


def read_report(path):
    """Figures of one report; ValueError on anything that is not one."""
    figures = {}
    ended = False
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if ended:
                raise ValueError(f"{path}:{number}: text after 'end'")
            if words == ["end"]:
                ended = True
                continue
            if len(words) != 2 or not re.fullmatch(r"[a-z_]+(_[A-Z]+)?", words[0]):
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
            if words[0] in figures:
                raise ValueError(f"{path}:{number}: {words[0]} given twice")
            figures[words[0]] = words[1]
    if not ended:
        raise ValueError(f"{path}: no 'end' line, the report is cut short")
    return figures


def pending_row(path, level, check):
    """Whether the pending list has a row LEVEL:CHECK for the level."""
    if not os.path.exists(path):
        return False
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            parts = words[0].split(":")
            if len(parts) >= 2 and parts[1] == check and fnmatch.fnmatchcase(level, parts[0]):
                return True
    return False


def judge(path, pending):
    """Failures of one report, as text lines."""
    figures = read_report(path)
    failures = []
    for name in ("level", "stage"):
        if name not in figures:
            raise ValueError(f"{path}: no {name}")
    level = figures["level"]
    stage = figures["stage"]

    counts = list(COUNTS)
    if stage in ROUTED_STAGES:
        counts += ROUTED_COUNTS
    for name in counts:
        if name not in figures:
            raise ValueError(f"{path}: no {name}")
        if not re.fullmatch(r"\d+", figures[name]):
            raise ValueError(f"{path}: {name} is not a count: {figures[name]}")
        if int(figures[name]) == 0:
            continue
        check = PENDING_CHECKS.get(name)
        if check and pending_row(pending, level, check):
            print(f"note: {level} {stage}: {name} {figures[name]} is pending")
        elif check:
            failures.append(f"{level} {stage}: {name} {figures[name]}, and {pending} has no row {level}:{check}")
        else:
            failures.append(f"{level} {stage}: {name} {figures[name]}")

    corners = sorted({name.rsplit("_", 1)[1] for name in figures if name.startswith(SLACKS)})
    if not corners:
        raise ValueError(f"{path}: no slack of any corner")
    slack_pending = pending_row(pending, level, "slack")
    for corner in corners:
        for kind in SLACKS:
            name = f"{kind}_{corner}"
            if name not in figures:
                raise ValueError(f"{path}: no {name}")
            try:
                value = float(figures[name])
            except ValueError:
                raise ValueError(f"{path}: {name} is not a number: {figures[name]}") from None
            if value < 0 and not slack_pending:
                failures.append(f"{level} {stage}: {name} {value:.1f} ps, and {pending} has no row {level}:slack")
            elif value < 0:
                print(f"note: {level} {stage}: {name} {value:.1f} ps is pending")
    return f"{level} {stage}", failures


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("reports", nargs="+")
    arguments = parser.parse_args()

    failed = 0
    for path in arguments.reports:
        if not os.path.isfile(path):
            print(f"FAIL  {path}: missing file")
            failed += 1
            continue
        try:
            name, failures = judge(path, arguments.pending)
        except (ValueError, UnicodeDecodeError) as error:
            print(f"FAIL  {error}")
            failed += 1
            continue
        if failures:
            failed += 1
            for failure in failures:
                print(f"FAIL  {failure}")
        else:
            print(f"ok    {name}")

    if failed:
        print(f"flow gate: FAIL, {failed} of {len(arguments.reports)} reports")
        sys.exit(1)
    print(f"flow gate: PASS, {len(arguments.reports)} reports")


if __name__ == "__main__":
    main()
