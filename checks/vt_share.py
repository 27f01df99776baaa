#!/usr/bin/env python3
# ============================================================================
# vt_share.py
# Share of SLVT cells in a netlist or DEF
# ============================================================================
"""usage: vt_share.py FILE [--top MODULE]

FILE is a DEF (.def) or a gate netlist (.v). Kit cells are counted by their
threshold voltage. Taps, fillers and decaps are left out, and so are blocks
(SRAMs, and the slices at the top), whose cells the slice's own count holds.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from lefdef import CheckError, read_def  # noqa: E402
from netlist import leaf_cells, read_modules  # noqa: E402

# Design Specification, section 2
SLVT_LIMIT = 0.35

KIT_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(L|SL|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BLOCKS = re.compile(r"^(fakeram\w*|hje_slice)$")


def cell_counts(path, top):
    if path.endswith(".def"):
        design = read_def(path, want_nets=False)
        counts = {}
        for component in design.components.values():
            counts[component.master] = counts.get(component.master, 0) + 1
        return design.name, counts
    modules = read_modules(path)
    if top is None:
        instantiated = {cell for members in modules.values() for cell, _ in members}
        roots = [name for name in modules if name not in instantiated]
        if len(roots) != 1:
            raise CheckError(f"{path} has {len(roots)} top modules; name one with --top")
        top = roots[0]
    return top, leaf_cells(modules, top)


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("file")
    parser.add_argument("--top")
    arguments = parser.parse_args()

    name = arguments.top or arguments.file
    try:
        name, counts = cell_counts(arguments.file, arguments.top)
        by_vt = {"L": 0, "SL": 0, "R": 0}
        unknown = []
        for cell, count in counts.items():
            match = KIT_CELL.match(cell)
            if match:
                if not PHYSICAL.match(match.group(1)):
                    by_vt[match.group(2)] += count
            elif not BLOCKS.match(cell):
                unknown.append(cell)
        if unknown:
            raise CheckError(f"cells of no known library, such as {unknown[0]}")
        total = sum(by_vt.values())
        if not total:
            raise CheckError(f"no kit cells in {arguments.file}")
    except (CheckError, OSError) as error:
        print(f"vt_share {name}: FAIL, {error}")
        return 1

    share = by_vt["SL"] / total
    verdict = "PASS" if share <= SLVT_LIMIT else "FAIL"
    print(f"vt_share {name}: {verdict}, SLVT {100 * share:.1f}% of {total} cells (limit {100 * SLVT_LIMIT:.0f}%), "
          f"LVT {by_vt['L']}, SLVT {by_vt['SL']}, RVT {by_vt['R']}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
