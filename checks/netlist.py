# ============================================================================
# netlist.py
# Gate netlist reader shared by the checks
# ============================================================================

import re

from lefdef import CheckError, read_text

MODULE = re.compile(r"^\s*module\s+(\\\S+|\w+)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "logic", "assign", "endmodule",
            "supply0", "supply1", "tri", "wand", "wor", "parameter", "localparam", "specify"}


def read_modules(path):
    """{module: [(cell, instance), ...]} of a structural Verilog netlist."""
    modules = {}
    current = None
    for line in read_text(path).splitlines():
        stripped = line.strip()
        if stripped.startswith(("//", "/*", "*")) or not stripped:
            continue
        match = MODULE.match(line)
        if match:
            current = modules.setdefault(match.group(1), [])
            continue
        if stripped.startswith("endmodule"):
            current = None
            continue
        if current is None or stripped.startswith("."):
            continue
        match = INSTANCE.match(line)
        if match and match.group(1) not in KEYWORDS:
            current.append((match.group(1), match.group(2)))
    if not modules:
        raise CheckError(f"{path} holds no module")
    return modules


def leaf_cells(modules, top):
    """{cell: count} of library cells under a module, through its hierarchy."""
    if top not in modules:
        raise CheckError(f"no module {top} in the netlist")
    memo = {}

    def walk(name, stack):
        if name in memo:
            return memo[name]
        if name in stack:
            raise CheckError(f"module {name} instantiates itself")
        counts = {}
        for cell, _ in modules[name]:
            if cell in modules:
                for leaf, number in walk(cell, stack | {name}).items():
                    counts[leaf] = counts.get(leaf, 0) + number
            else:
                counts[cell] = counts.get(cell, 0) + 1
        memo[name] = counts
        return counts

    return walk(top, frozenset())
