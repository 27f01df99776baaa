#!/usr/bin/env python3
# ============================================================================
# cell_counts.py
# Cells per instance of a hierarchical gate netlist
# ============================================================================
"""Counts the library cells under each instance of a netlist's top module.

usage: cell_counts.py NETLIST TOP [DEPTH]

Every instance down to DEPTH levels (2 by default) gets a line with its
cells, its flip-flops and its module. Wrappers of SRAMs and clock gates
count as the cells that they hold.
"""

import re
import sys
from collections import defaultdict

MODULE = re.compile(r"^\s*module\s+(\S+?)\s*\(")
INSTANCE = re.compile(r"^\s*(\\?\S+)\s+(\\?\S+)\s*\(")
KEYWORDS = {"input", "output", "inout", "wire", "assign", "module", "endmodule", "reg"}


def read_netlist(path):
    modules = {}
    current = None
    with open(path, encoding="utf-8") as text:
        for line in text:
            match = MODULE.match(line)
            if match:
                current = modules.setdefault(match.group(1), [])
                continue
            if line.strip().startswith("endmodule"):
                current = None
                continue
            if current is None:
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS and not line.lstrip().startswith("."):
                current.append((match.group(1), match.group(2)))
    return modules


def totals(modules, name, memo):
    if name in memo:
        return memo[name]
    cells = flops = 0
    for cell, _ in modules.get(name, []):
        if cell in modules:
            sub_cells, sub_flops = totals(modules, cell, memo)
            cells += sub_cells
            flops += sub_flops
        else:
            cells += 1
            if re.match(r"^(S?DFF|SDF)", cell):
                flops += 1
    memo[name] = (cells, flops)
    return memo[name]


def walk(modules, name, path, depth, memo, rows):
    children = [(cell, instance) for cell, instance in modules.get(name, []) if cell in modules]
    family = defaultdict(list)
    for cell, instance in children:
        family[cell.split("$")[0]].append((cell, instance))
    for module, members in family.items():
        if len(members) > 4:
            cells = sum(totals(modules, cell, memo)[0] for cell, _ in members)
            flops = sum(totals(modules, cell, memo)[1] for cell, _ in members)
            rows.append((f"{path}({len(members)} x {module})", module, cells, flops))
            continue
        for cell, instance in members:
            cells, flops = totals(modules, cell, memo)
            rows.append((path + instance.lstrip("\\"), cell, cells, flops))
            if depth > 1:
                walk(modules, cell, path + instance.lstrip("\\") + "/", depth - 1, memo, rows)


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    modules = read_netlist(sys.argv[1])
    top = sys.argv[2]
    if top not in modules:
        sys.exit(f"cell_counts.py: no module {top} in {sys.argv[1]}")
    depth = int(sys.argv[3]) if len(sys.argv) == 4 else 2
    memo = {}
    rows = []
    walk(modules, top, "", depth, memo, rows)
    cells, flops = totals(modules, top, memo)
    own = cells - sum(row[2] for row in rows if "/" not in row[0])
    print(f"{'instance':48} {'module':28} {'cells':>8} {'flops':>7}")
    for path, module, count, flop_count in rows:
        print(f"{path:48} {module.split('$')[0]:28} {count:8d} {flop_count:7d}")
    print(f"{'(own logic of ' + top + ')':48} {'':28} {own:8d}")
    print(f"{'total':48} {top:28} {cells:8d} {flops:7d}")


if __name__ == "__main__":
    main()
