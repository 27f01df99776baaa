#!/usr/bin/env python3
# ============================================================================
# pin_order.py
# South-edge pins of the placed top against the committed order
# ============================================================================
"""usage: pin_order.py DEF [LIST]

LIST (flow/top/south_pins.txt by default) names the south-edge pins from west
to east, one a line, with '#' comments. The DEF's pins on the south edge,
taken by the centre of their shapes from west to east, must be exactly those.
"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from lefdef import CheckError, read_def, read_text  # noqa: E402


def read_list(path):
    names = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        if len(line.split()) != 1:
            raise CheckError(f"{path} line {number} is not one pin name: {line}")
        names.append(line)
    if not names:
        raise CheckError(f"{path} names no pin")
    if len(set(names)) != len(names):
        twice = next(name for name in names if names.count(name) > 1)
        raise CheckError(f"{path} names {twice} twice")
    return names


def main():
    if len(sys.argv) not in (2, 3):
        print(__doc__)
        return 2
    def_path = sys.argv[1]
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    list_path = sys.argv[2] if len(sys.argv) == 3 else os.path.join(root, "flow/top/south_pins.txt")

    name = def_path
    try:
        wanted = read_list(list_path)
        design = read_def(def_path, want_nets=False)
        name = design.name
        placed = []
        for pin in design.pins.values():
            if pin.use in ("POWER", "GROUND") or pin.x is None:
                continue
            if design.side_of(pin) == "south":
                x0, _, x1, _ = design.pin_box(pin)
                placed.append((x0 + x1, pin.name))
    except (CheckError, OSError) as error:
        print(f"pin_order {name}: FAIL, {error}")
        return 1

    placed.sort()
    positions = [x for x, _ in placed]
    found = [pin for _, pin in placed]
    problems = []
    missing = [pin for pin in wanted if pin not in design.pins]
    off_edge = [pin for pin in wanted if pin in design.pins and pin not in found]
    extra = [pin for pin in found if pin not in set(wanted)]
    if missing:
        problems.append(f"{len(missing)} listed pins are not in the DEF, such as {missing[0]}")
    if off_edge:
        problems.append(f"{len(off_edge)} listed pins are off the south edge, such as {off_edge[0]}")
    if extra:
        problems.append(f"{len(extra)} south pins are not listed, such as {extra[0]}")
    if len(set(positions)) != len(positions):
        problems.append("two south pins share one position")
    if not problems:
        for index, (pin, listed) in enumerate(zip(found, wanted)):
            if pin != listed:
                problems.append(f"position {index + 1} from the west holds {pin}, the list has {listed}")
                break

    if problems:
        print(f"pin_order {name}: FAIL, {'; '.join(problems)}")
        return 1
    print(f"pin_order {name}: PASS, {len(found)} south pins in the order of {list_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
