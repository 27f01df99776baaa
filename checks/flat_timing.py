#!/usr/bin/env python3
# ============================================================================
# flat_timing.py
# Flat timing of the top with every slice, by mode and corner
# ============================================================================
"""usage: flat_timing.py [--top NAME] [--netlist V] [--spef SPEF] [--block-netlist V]
                      [--block-spef SPEF] [--block-lib LIB] [--blocks NAMES] [--sdc SDC]
                      [--modes M,M] [--corners C,C] [--out DIR] [--threads N]
                      [--timeout SECONDS]

The defaults are the final netlists and extracted parasitics of both levels
as the sign-off runs leave them, the slice's timing views (--block-lib) and
the top's SDC. In a path, {corner} stands for the corner and {corner_lower}
for its name in lower case. Setup is judged at SS, hold at SS and FF.
"""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = "checks/flat_timing.tcl"
MEAN_SCRIPT = "flow/common/mean_arrival.tcl"
SETUP_CORNERS = ("SS",)
KEYS = ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps")

# ============================================================================
# Drivers without a load
# ============================================================================
# These drive nothing, so the router draws no wire and the extraction writes
# no net for them. A listed driver that gains a load, is annotated or leaves
# the netlist fails, so the list must follow the build. Block entries hold
# for every block instance. The inverters that the scan restitch left in
# each slice were listed until the flow removed them (commit c0133ae).
UNLOADED = {
    "hje_top": {
        "top": {
            "apb_paddr[0]": "byte address bit that the word-aligned registers ignore",
            "apb_paddr[1]": "byte address bit that the word-aligned registers ignore",
        },
        "block": {},
    },
}


# ============================================================================
# Mean clock arrival of the port budgets
# ============================================================================
# The top's SDC counts its port budgets from the mean clock arrival at the
# registers (at_mean_arrival, which names the register nearest the mean as
# the reference pin). In the flat netlist the slices' registers would enter
# that mean, and any reference register brings its own spread of early and
# late arrival into the port paths (flow/common/outside.tcl). Each flat
# session therefore counts the budgets from the mean arrival itself, as the
# same timer measures it on the top alone, each slice by its view, as the
# top's own sign-off run times it (flow/common/mean_arrival.tcl): the mean
# of the top's registers, which the Integration Notes, section 5.1, name.
MEAN_CALL = re.compile(r"\[at_mean_arrival\s+([^\s\]]+)\]")
SDC_COMMENT = re.compile(r"^\s*#")


def mean_clocks(path):
    """Clocks whose budgets the SDC counts from the mean clock arrival."""
    clocks = []
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            if SDC_COMMENT.match(line):
                continue
            for clock in MEAN_CALL.findall(line):
                if clock not in clocks:
                    clocks.append(clock)
            if "at_mean_arrival" in line and not MEAN_CALL.search(line):
                raise ValueError(f"unparsed call of at_mean_arrival in {path}: {line.strip()}")
    return clocks


def read_means(path, clocks):
    """The mean arrival of each clock in ps, as the session on the top wrote it."""
    means = {}
    ended = False
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            words = line.split()
            if words == ["end"]:
                ended = True
            elif len(words) == 3 and words[0] == "mean" and words[1] in clocks and words[1] not in means:
                means[words[1]] = float(words[2])
            else:
                raise ValueError(f"unparsed line in {path}: {line.strip()}")
    if not ended or set(means) != set(clocks):
        raise ValueError(f"{path} is incomplete")
    return means


def read_summary(path):
    values = {}
    ended = False
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            words = line.split()
            if words == ["end"]:
                ended = True
            elif len(words) == 2 and words[0] in KEYS:
                values[words[0]] = float(words[1])
            elif len(words) == 2 and words[0] in ("mode", "corner"):
                continue
            else:
                raise ValueError(f"unparsed line in {path}: {line.strip()}")
    if not ended or any(key not in values for key in KEYS):
        raise ValueError(f"{path} is incomplete")
    return values


def unannotated(path):
    """Drivers with no parasitics and those with only part of them."""
    drivers = {"unannotated": [], "partially": []}
    counts = {}
    section = None
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 3 and words[0] == "Found" and words[2] in drivers:
                section = words[2]
                counts[section] = int(words[1])
            elif section and len(words) == 1 and line.startswith(" "):
                drivers[section].append(words[0])
            elif words:
                raise ValueError(f"unparsed line in {path}: {line.strip()}")
    if set(counts) != set(drivers) or any(counts[key] != len(drivers[key]) for key in drivers):
        raise ValueError(f"the counts of unannotated drivers in {path} do not match their names")
    return drivers["unannotated"], drivers["partially"]


def driver_loads(path):
    """Load count of the net of each driver, from report_net."""
    loads = {}
    name = None
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] == "driver" and not line.startswith(" "):
                name = words[1]
                loads[name] = None
            elif name and words[:3] == ["Number", "of", "loads:"] and len(words) == 4:
                loads[name] = int(words[3])
    return loads


def unloaded_list(top, blocks):
    """Listed drivers without a load, each with its reason."""
    entries = UNLOADED.get(top, {})
    listed = dict(entries.get("top", {}))
    for block in blocks:
        for name, reason in entries.get("block", {}).items():
            listed[f"{block}/{name}"] = reason
    return listed


def judge_annotation(prefix, listed):
    """Faults, the count of faulty drivers and of listed ones, for one run."""
    missing, partial = unannotated(prefix + ".annotation.rpt")
    loads = driver_loads(prefix + ".unannotated_nets.rpt")
    faults = []
    unexplained = [name for name in missing if name not in listed]
    if unexplained:
        unloaded = sum(1 for name in unexplained if loads.get(name) == 0)
        faults.append(f"{plural(len(unexplained), 'driver')} without parasitics and not listed "
                      f"({', '.join(unexplained[:3])}{' and more' if len(unexplained) > 3 else ''}; "
                      f"{unloaded} without a load)")
    excused = 0
    for name in missing:
        if name not in listed:
            continue
        if loads.get(name) is None:
            faults.append(f"no load count for listed driver {name}")
        elif loads[name]:
            faults.append(f"listed driver {name} has {plural(loads[name], 'load')}")
        else:
            excused += 1
    for name in sorted(set(listed) - set(missing)):
        faults.append(f"listed driver {name} is annotated or not in the netlist")
    if partial:
        faults.append(f"{plural(len(partial), 'driver')} with part of their parasitics "
                      f"({', '.join(partial[:3])}{' and more' if len(partial) > 3 else ''})")
    return faults, len(missing) + len(partial) - excused, excused


def find_means(arguments, mode, corner, clocks, blocks, prefix):
    """Times the top alone and returns the mean clock arrival of each clock."""
    out = prefix + ".means"
    log = prefix + ".means.log"
    if os.path.exists(out):
        os.remove(out)
    environment = dict(os.environ)
    environment.update({
        "MEAN_TOP": arguments.top,
        "MEAN_NETLIST": arguments.netlist,
        "MEAN_SPEF": arguments.spef.format(corner=corner),
        "MEAN_BLOCK_LIBS": arguments.block_lib.format(corner=corner, corner_lower=corner.lower())
        if blocks else "-",
        "MEAN_SDC": arguments.sdc,
        "MEAN_MODE": mode,
        "MEAN_CORNER": corner,
        "MEAN_CLOCKS": " ".join(clocks),
        "MEAN_OUT": out,
        "MEAN_THREADS": str(arguments.threads),
    })
    run = subprocess.run(["tools/timing_session.sh", MEAN_SCRIPT, log, str(arguments.threads)],
                         env=environment, timeout=arguments.timeout, check=False)
    if run.returncode != 0:
        raise RuntimeError(f"the top alone ended with status {run.returncode} (log {log})")
    return read_means(out, clocks)


def plural(count, noun):
    return f"{count} {noun}{'' if count == 1 else 's'}"


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--top", default="hje_top")
    parser.add_argument("--netlist", default="build/signoff/hje_top/layout/final.v")
    parser.add_argument("--spef", default="build/signoff/hje_top/parasitics/{corner}.spef")
    parser.add_argument("--block-netlist", default="build/signoff/hje_slice/layout/final.v")
    parser.add_argument("--block-spef", default="build/signoff/hje_slice/parasitics/{corner}.spef")
    parser.add_argument("--blocks", default=" ".join(f"u_slice{index}" for index in range(8)))
    parser.add_argument("--sdc", default="flow/constraints/hje_top.sdc")
    parser.add_argument("--block-lib", default="build/hje_slice/hje_slice_{corner_lower}.lib")
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--corners", default="SS,FF")
    parser.add_argument("--out", default="build/checks/flat_timing")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=1800.0)
    arguments = parser.parse_args()
    for name in ("netlist", "spef", "block_netlist", "block_spef", "block_lib", "sdc", "out"):
        setattr(arguments, name, os.path.relpath(os.path.abspath(getattr(arguments, name)), ROOT))
    os.chdir(ROOT)

    top = arguments.top
    blocks = arguments.blocks.split()
    modes = arguments.modes.split(",")
    corners = arguments.corners.split(",")

    # Every input must be there: a missing one fails the check
    needed = [arguments.netlist, arguments.sdc, SCRIPT]
    if blocks:
        needed.append(arguments.block_netlist)
    for corner in corners:
        needed.append(arguments.spef.format(corner=corner))
        if blocks:
            needed.append(arguments.block_spef.format(corner=corner))
    # Budgets from the mean clock arrival need the top timed alone first, with
    # each block by its view
    clocks = mean_clocks(arguments.sdc) if os.path.isfile(arguments.sdc) else []
    if clocks:
        needed.append(MEAN_SCRIPT)
        if blocks:
            needed.extend(arguments.block_lib.format(corner=corner, corner_lower=corner.lower()) for corner in corners)
    missing = [path for path in needed if not os.path.isfile(path)]
    if missing:
        print(f"flat_timing {top}: FAIL, missing input {missing[0]}"
              f"{f' and {len(missing) - 1} more' if len(missing) > 1 else ''} "
              "(both levels must be routed and extracted first)")
        return 1

    os.makedirs(arguments.out, exist_ok=True)
    netlists = ([arguments.block_netlist] if blocks else []) + [arguments.netlist]
    listed = unloaded_list(top, blocks)
    rows = []
    failures = []
    mean_rows = []
    for mode in modes:
        for corner in corners:
            label = f"{mode} {corner}"
            prefix = os.path.join(arguments.out, f"{mode}_{corner}")
            log = prefix + ".log"
            for stale in (prefix + ".summary", prefix + ".annotation.rpt", prefix + ".unannotated_nets.rpt"):
                if os.path.exists(stale):
                    os.remove(stale)
            means = ""
            if clocks:
                try:
                    found = find_means(arguments, mode, corner, clocks, blocks, prefix)
                except (OSError, ValueError, RuntimeError, subprocess.TimeoutExpired) as error:
                    failures.append(f"{label}: {error}")
                    rows.append((mode, corner, None, None, None))
                    continue
                means = " ".join(f"{clock} {value:.3f}" for clock, value in found.items())
                mean_rows.append((mode, corner, found))
            environment = dict(os.environ)
            environment.update({
                "FLAT_MEANS": means,
                "FLAT_TOP": top,
                "FLAT_NETLISTS": " ".join(netlists),
                "FLAT_SPEF": arguments.spef.format(corner=corner),
                "FLAT_BLOCK_SPEF": arguments.block_spef.format(corner=corner) if blocks else "",
                "FLAT_BLOCKS": " ".join(blocks),
                "FLAT_SDC": arguments.sdc,
                "FLAT_MODE": mode,
                "FLAT_CORNER": corner,
                "FLAT_OUT": arguments.out,
                "FLAT_THREADS": str(arguments.threads),
            })
            try:
                run = subprocess.run(["tools/timing_session.sh", SCRIPT, log, str(arguments.threads)],
                                     env=environment, timeout=arguments.timeout, check=False)
            except subprocess.TimeoutExpired:
                failures.append(f"{label} ran past {arguments.timeout:.0f} s")
                rows.append((mode, corner, None, None, None))
                continue
            if run.returncode != 0:
                failures.append(f"{label} ended with status {run.returncode} (log {log})")
                rows.append((mode, corner, None, None, None))
                continue
            try:
                values = read_summary(prefix + ".summary")
                annotation_faults, count, excused = judge_annotation(prefix, listed)
            except (OSError, ValueError) as error:
                failures.append(f"{label}: {error}")
                rows.append((mode, corner, None, None, None))
                continue
            rows.append((mode, corner, values, count, excused))
            if corner in SETUP_CORNERS and values["setup_wns_ps"] < 0:
                failures.append(f"{label} setup {values['setup_wns_ps']:.1f} ps")
            if values["hold_wns_ps"] < 0:
                failures.append(f"{label} hold {values['hold_wns_ps']:.1f} ps")
            failures.extend(f"{label}: {fault}" for fault in annotation_faults)

    report = os.path.join(arguments.out, "flat_timing.rpt")
    with open(report, "w", encoding="utf-8") as handle:
        handle.write(f"Flat timing of {top}")
        handle.write(f" with {len(blocks)} blocks ({' '.join(blocks)})\n" if blocks else "\n")
        handle.write(f"Netlists: {' '.join(netlists)}\nConstraints: {arguments.sdc}\n")
        if mean_rows:
            handle.write("Port budgets count from the mean clock arrival at the top's registers:\n")
            for mode, corner, found in mean_rows:
                for clock, value in found.items():
                    handle.write(f"  {mode:6} {corner:6} {clock:10} {value:9.1f} ps\n")
        else:
            handle.write("Port budgets count as the constraints give them (no mean clock arrival)\n")
        handle.write("\n")
        handle.write(f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>12} {'hold WNS':>10} "
                     f"{'hold TNS':>12} {'unannotated':>11} {'listed':>6}\n")
        for mode, corner, values, count, excused in rows:
            if values is None:
                handle.write(f"{mode:6} {corner:6} {'no result':>10}\n")
                continue
            if corner in SETUP_CORNERS:
                setup = f"{values['setup_wns_ps']:10.1f} {values['setup_tns_ps']:12.1f}"
            else:
                setup = f"{'-':>10} {'-':>12}"
            handle.write(f"{mode:6} {corner:6} {setup} {values['hold_wns_ps']:10.1f} "
                         f"{values['hold_tns_ps']:12.1f} {count:11d} {excused:6d}\n")
        handle.write("\nTimes in ps. Setup is judged at SS only. Unannotated counts the drivers\n"
                     "without parasitics that are faults, listed those without a load that\n"
                     "the check lists.\n")
        entries = UNLOADED.get(top, {})
        names = list(entries.get("top", {})) + (list(entries.get("block", {})) if blocks else [])
        if names:
            width = max(len(name) for name in names)
            handle.write(f"\nListed drivers without a load, {len(listed)} in all:\n")
            for name, reason in entries.get("top", {}).items():
                handle.write(f"  {name:{width}}  {reason}\n")
            if blocks and entries.get("block"):
                handle.write("In each block:\n")
                for name, reason in entries["block"].items():
                    handle.write(f"  {name:{width}}  {reason}\n")
        for failure in failures:
            handle.write(f"fault: {failure}\n")

    if failures:
        print(f"flat_timing {top}: FAIL, {'; '.join(failures[:3])}"
              f"{f' and {len(failures) - 3} more' if len(failures) > 3 else ''} (report {report})")
        return 1
    worst_setup = min(values["setup_wns_ps"] for _, corner, values, _, _ in rows if corner in SETUP_CORNERS) \
        if any(corner in SETUP_CORNERS for corner in corners) else float("nan")
    worst_hold = min(values["hold_wns_ps"] for _, _, values, _, _ in rows)
    print(f"flat_timing {top}: PASS, {len(rows)} mode and corner runs, worst setup {worst_setup:.1f} ps, "
          f"worst hold {worst_hold:.1f} ps, {len(listed)} listed drivers without a load (report {report})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
