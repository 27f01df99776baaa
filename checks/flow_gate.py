#!/usr/bin/env python3
# ============================================================================
# flow_gate.py
# Flow stage reports against the gate of continuous integration
# ============================================================================
"""usage: flow_gate.py [--pending FILE] REPORT...

Each REPORT is the figure list that a layout stage writes (reports/STAGE.gate):
one name and value a line, ended by the line "end". A stage fails on any
count above zero and on negative slack. The pending list may cover a level's
router violations (row LEVEL:routing) and some of its negative slack, and
nothing else. A row LEVEL:slack gives sign-off's figures, and the project's
own row flow-slack-LEVEL gives the flow's own. The routed stages (route,
final, eco) must also give their unrouted nets and router violations.

A slack row covers only the kinds and corners that its reason names, in the
phrases "SS setup -14.7 ps ... (TNS -1.12 ns)" and "FF hold -3.0 ps". At the
finished stages (final, eco) a figure may read at most 15 ps (worst slack)
or 0.5 ns (total) below the figure of a row LEVEL:slack, and not at all
below that of a row flow-slack-LEVEL. A slack row with no such phrase, a
setup phrase without its TNS, or a row flow:LEVEL:slack fails every report
of its level.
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

# Slack rows
# A row LEVEL:slack gives sign-off's figures, while the flow times both
# corners in one session on its own extraction. The flow has read up to
# 10.1 ps below sign-off (slice setup at SS, slice_final_4) and 7.7 ps below
# it (top hold, x33), so a worst slack may read 15 ps below such a row's
# figure and a total 0.5 ns below it. A row flow-slack-LEVEL gives the flow's
# own figures, which a run of the same inputs repeats exactly, so it gets no
# margin.
SIGNOFF_MARGINS_PS = (15.0, 500.0)
FLOW_MARGINS_PS = (0.0, 0.0)
FLOW_ROW_PREFIX = "flow-slack-"

# The top's ECO repairs setup after the route stage (x28: -36.2 ps there and
# -6.6 ps after the ECO), so a row's figures bound the finished stages alone.
# Earlier stages are held to the row's kinds and corners.
FINISHED_STAGES = ("final", "eco")
SLACK_PHRASE = re.compile(r"\b(SS|TT|FF) (setup|hold) ([-+]?\d[\d,]*(?:\.\d+)?) ps\b")
TOTAL_PHRASE = re.compile(r"[^;()]*?\(TNS (-\d[\d,]*(?:\.\d+)?) (ps|ns)\)")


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


def pending_rows(path, level, check):
    """Rows of the level that cover the check, with place, key, reason and margins."""
    rows = []
    if not os.path.exists(path):
        return rows
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split(maxsplit=1)
            if not words or words[0].startswith("#"):
                continue
            place = f"{path}:{number}"
            key = words[0]
            reason = words[1].strip() if len(words) > 1 else ""
            parts = key.split(":")

            # Sign-off reads NAME:CHECK keys as its own
            if parts[0] == "flow":
                raise ValueError(f"{place}: {key}: sign-off reads a key with colons as its own, "
                                 f"so a row of the flow's own figures is keyed {FLOW_ROW_PREFIX}LEVEL")
            if key.startswith(FLOW_ROW_PREFIX):
                if check == "slack" and fnmatch.fnmatchcase(level, key[len(FLOW_ROW_PREFIX):]):
                    rows.append((place, key, reason, FLOW_MARGINS_PS))
                continue
            if len(parts) >= 2 and parts[1] == check and fnmatch.fnmatchcase(level, parts[0]):
                rows.append((place, key, reason, SIGNOFF_MARGINS_PS))
    return rows


def read_number(text):
    return float(text.replace(",", ""))


def slack_waivers(rows):
    """Pending figures by kind and corner, read from the rows' reasons."""
    waivers = {}
    for place, key, reason, margins in rows:
        found = 0
        for phrase in SLACK_PHRASE.finditer(reason):
            corner, kind, text = phrase.groups()
            worst = read_number(text)
            if worst >= 0:
                continue
            total = None
            if kind == "setup":
                match = TOTAL_PHRASE.match(reason, phrase.end())
                if not match:
                    raise ValueError(f"{place}: {key}: '{phrase.group(0)}' has no '(TNS ... ns)' after it")
                total = read_number(match.group(1)) * (1000.0 if match.group(2) == "ns" else 1.0)
            if (kind, corner) in waivers:
                raise ValueError(f"{place}: {key}: {corner} {kind} is given twice")
            waivers[(kind, corner)] = (worst, total, key, margins)
            found += 1
        if not found:
            raise ValueError(f"{place}: {key}: no phrase such as 'SS setup -14.7 ps ... (TNS -1.12 ns)' "
                             f"or 'FF hold -3.0 ps' in its reason")
    return waivers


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
        if check and pending_rows(pending, level, check):
            print(f"note: {level} {stage}: {name} {figures[name]} is pending")
        elif check:
            failures.append(f"{level} {stage}: {name} {figures[name]}, and {pending} has no row {level}:{check}")
        else:
            failures.append(f"{level} {stage}: {name} {figures[name]}")

    corners = sorted({name.rsplit("_", 1)[1] for name in figures if name.startswith(SLACKS)})
    if not corners:
        raise ValueError(f"{path}: no slack of any corner")
    rows = pending_rows(pending, level, "slack")
    waivers = slack_waivers(rows)
    label = f"{level} {stage}"
    for corner in corners:
        for kind in SLACKS:
            name = f"{kind}_{corner}"
            if name not in figures:
                raise ValueError(f"{path}: no {name}")
            try:
                value = float(figures[name])
            except ValueError:
                raise ValueError(f"{path}: {name} is not a number: {figures[name]}") from None
            if value >= 0:
                continue

            family = kind.split("_")[0]
            if not rows:
                failures.append(f"{label}: {name} {value:.1f} ps, and {pending} has no row {level}:slack "
                                f"or {FLOW_ROW_PREFIX}{level}")
                continue
            if (family, corner) not in waivers:
                failures.append(f"{label}: {name} {value:.1f} ps, and no slack row of {level} "
                                f"names {corner} {family}")
                continue

            worst, total, key, (worst_margin, total_margin) = waivers[(family, corner)]
            if stage not in FINISHED_STAGES:
                print(f"note: {label}: {name} {value:.1f} ps is pending ({key}, "
                      f"any size before the last stage)")
                continue
            listed, margin = (total, total_margin) if kind == "setup_tns_ps" else (worst, worst_margin)
            if value < listed - margin:
                beyond = f" by more than {margin:.0f} ps" if margin else ""
                failures.append(f"{label}: {name} {value:.1f} ps, worse than the {listed:.1f} ps of {key}{beyond}")
            else:
                print(f"note: {label}: {name} {value:.1f} ps is pending ({key} {listed:.1f} ps, "
                      f"bound {listed - margin:.1f} ps)")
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
