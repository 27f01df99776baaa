#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Shift simulation through every chain of a stitched netlist
# ============================================================================
"""usage: scan_shift.py LEVEL NETLIST [--slice-netlist NETLIST] [--out DIR]
                     [--timeout SECONDS]

LEVEL is hje_slice or hje_top. The top's netlist needs the slice's beside it.
A pattern is shifted through every chain from an unknown state. Each chain's
length is the number of edges before its output turns known, and every later
output bit must repeat the input bit of that many edges before.
"""

import argparse
import glob
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from lefdef import CheckError, kit_dir  # noqa: E402
from netlist import leaf_cells, read_modules  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = "checks/scan_shift_tb.sv"
CHAINS = {"hje_slice": 8, "hje_top": 16}
SCAN_FLOP = re.compile(r"^SDF[HL]x")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL|ASYNC_DFF)")

# Known bits each chain must return, as the bench's TAIL
TAIL = 256

LINE = re.compile(r"^SCAN (\d+) ([01xzXZ]+) ([01xzXZ]+)$")
END = re.compile(r"^SCAN END (\d+)$")


def cell_models(out):
    """Run-time copies of the kit's cell models, one for each threshold voltage."""
    source = os.path.join(kit_dir(), "verilog", "stdcell")
    files = sorted(glob.glob(os.path.join(source, "asap7sc7p5t_*.v"))) + [os.path.join(source, "empty.v")]
    if len(files) < 2 or not all(os.path.isfile(path) for path in files):
        raise CheckError(f"no cell models in {source}")
    folder = os.path.join(out, "cells")
    os.makedirs(folder, exist_ok=True)
    copies = []
    for path in files:
        with open(path, encoding="utf-8", errors="replace") as handle:
            text = handle.read()
        for tag in ("R", "L", "SL"):
            target = os.path.join(folder, f"{tag}_{os.path.basename(path)}")
            with open(target, "w", encoding="utf-8") as handle:
                handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{tag}", text))
            copies.append(target)
    return copies


def read_log(path, chains):
    inputs = [[] for _ in range(chains)]
    outputs = [[] for _ in range(chains)]
    ended = False
    with open(path, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            line = line.strip()
            match = LINE.match(line)
            if match:
                cycle, driven, seen = match.groups()
                if int(cycle) != len(inputs[0]) or len(driven) != chains or len(seen) != chains:
                    raise CheckError(f"unparsed shift line: {line}")
                for chain in range(chains):
                    inputs[chain].append(driven[chains - 1 - chain])
                    outputs[chain].append(seen[chains - 1 - chain].lower())
            elif END.match(line):
                ended = True
            elif line.startswith("SCAN"):
                raise CheckError(f"unparsed bench line: {line}")
    if not ended:
        raise CheckError("the bench did not reach its end")
    return inputs, outputs


def chain_length(driven, seen):
    """(length, fault) of one chain from its driven and seen bits."""
    known = [bit in "01" for bit in seen]
    if not any(known):
        return None, "never turned known"
    length = len(seen) - known[::-1].index(False) if not all(known) else 0
    if length >= len(seen):
        return None, "never turned known"
    if length == 0:
        return None, "was known before any edge"
    if len(seen) - length < TAIL:
        return None, f"gave only {len(seen) - length} known bits"
    # ASAP7's scan flops have QN alone, so a chain may invert as a whole
    inverted = int(seen[length]) ^ int(driven[0])
    for cycle in range(length, len(seen)):
        if int(seen[cycle]) != int(driven[cycle - length]) ^ inverted:
            return length, f"returned a wrong bit at cycle {cycle}"
    return length, None


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("level", choices=sorted(CHAINS))
    parser.add_argument("netlist")
    parser.add_argument("--slice-netlist")
    parser.add_argument("--out")
    parser.add_argument("--timeout", type=float, default=3600.0)
    arguments = parser.parse_args()
    level = arguments.level
    chains = CHAINS[level]
    out = os.path.abspath(arguments.out or os.path.join(ROOT, "build", "checks", "scan_shift", level))
    netlist = os.path.abspath(arguments.netlist)
    slice_netlist = os.path.abspath(arguments.slice_netlist) if arguments.slice_netlist else None
    os.chdir(ROOT)

    try:
        netlists = [netlist]
        if level == "hje_top":
            if not slice_netlist:
                raise CheckError("the top needs the slice's netlist (--slice-netlist)")
            netlists.insert(0, slice_netlist)
        modules = {}
        for path in netlists:
            modules.update(read_modules(path))
        cells = leaf_cells(modules, level)
        flops = sum(count for cell, count in cells.items() if SCAN_FLOP.match(cell))
        plain = sum(count for cell, count in cells.items() if PLAIN_FLOP.match(cell))
        if not flops:
            raise CheckError(f"no scan flops in {netlist}")
        os.makedirs(out, exist_ok=True)
        sources = cell_models(out) + sorted(glob.glob("sim/fakeram*.sv")) + netlists + [BENCH]
    except (CheckError, OSError) as error:
        print(f"scan_shift {level}: FAIL, {error}")
        return 1

    file_list = os.path.join(out, "files.f")
    with open(file_list, "w", encoding="utf-8") as handle:
        handle.write("\n".join(sources) + "\n")
    log = os.path.join(out, "simulation.log")
    words = [f"SCAN_CHAINS={chains}", f"+max_cycles={flops + TAIL + 16}"]
    if level == "hje_top":
        words.append("SCAN_TOP=1")
    try:
        run = subprocess.run(["tools/simulate.sh", file_list, "scan_shift_tb", log] + words,
                             timeout=arguments.timeout, check=False)
    except subprocess.TimeoutExpired:
        print(f"scan_shift {level}: FAIL, the simulation ran past {arguments.timeout:.0f} s (log {log})")
        return 1
    if run.returncode != 0:
        print(f"scan_shift {level}: FAIL, the simulation ended with status {run.returncode} (log {log})")
        return 1

    try:
        inputs, outputs = read_log(log, chains)
    except (CheckError, OSError) as error:
        print(f"scan_shift {level}: FAIL, {error} (log {log})")
        return 1

    lengths = []
    faults = []
    for chain in range(chains):
        length, fault = chain_length(inputs[chain], outputs[chain])
        lengths.append(length)
        if fault:
            faults.append(f"chain {chain} {fault}")
    if not faults and sum(lengths) != flops:
        faults.append(f"the chains hold {sum(lengths)} flops, the netlist {flops} scan flops")
    if plain:
        faults.append(f"{plain} flops have no scan")

    report = os.path.join(out, "chains.rpt")
    with open(report, "w", encoding="utf-8") as handle:
        handle.write(f"scan shift of {' and '.join(netlists)}\n")
        for chain, length in enumerate(lengths):
            handle.write(f"chain {chain:2d}: {length if length is not None else '-':>6} flops\n")
        handle.write(f"scan flops in the netlist: {flops}\n")
        for fault in faults:
            handle.write(f"fault: {fault}\n")

    if faults:
        print(f"scan_shift {level}: FAIL, {'; '.join(faults[:3])} (report {report})")
        return 1
    print(f"scan_shift {level}: PASS, {chains} chains shift {flops} flops, "
          f"{min(lengths)} to {max(lengths)} a chain")
    return 0


if __name__ == "__main__":
    sys.exit(main())
