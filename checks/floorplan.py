#!/usr/bin/env python3
# ============================================================================
# floorplan.py
# Placed design and flow settings against floorplan targets
# ============================================================================
"""usage: floorplan.py DEF [--netlist SYNTH.v] [--slice-def DEF] [--lef LEF ...]
                    [--settings TCL] [--report FILE] [--verbose]

The level (hje_slice or hje_top) is the DEF's design name. The slice needs
its synthesized netlist for the utilization, and the top needs the slice's
abstract (--lef) and placed DEF (--slice-def) for the slices' size and chains.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

from lefdef import CheckError, placed_box, read_def, read_library, read_settings, unescape  # noqa: E402
from netlist import leaf_cells, read_modules  # noqa: E402

# ============================================================================
# Targets (Design Specification, sections 2, 7 and 8)
# ============================================================================
UTILIZATION = 0.62
DIE_RATIO = 1.30
CHANNEL_MAX_UM = 12.0
SLICE_TOP_LAYER = "M6"
TOP_TOP_LAYER = "M7"
TOP_POWER_LAYERS = ("M8", "M9")
SLICE_CHAINS = 8
TOP_CHAINS = 16
APB_CHAIN = 15
SLICE_INSTANCES = [f"u_slice{index}" for index in range(8)]
SOUTH_PREFIXES = ("m_axi_", "in_", "res_")
WEST_NAMES = ("clk", "rst_n")
WEST_PREFIXES = ("apb_", "scan_")

# The outline is sized from the synthesized cells and SRAMs at 62%, then
# snapped up to 0.432 um in x and 2.16 um in y. At the slice's size that
# lowers the figure by at most 0.8 points, so one point either way is
# allowed and anything further means the outline was not sized at 62%.
UTILIZATION_TOLERANCE = 0.01

# Snapping to 0.432 um and 0.27 um moves the ratio by under 0.002. The
# tolerance of 0.005 passes that and still fails 1.314:1 (666 x 507 um).
DIE_RATIO_TOLERANCE = 0.005

# The shift time follows the longest chain, so no chain may be more than 5%
# over the mean of its level's chains.
CHAIN_SPREAD = 0.05

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")


def dictionary_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", unescape(name))]


class Report:
    def __init__(self):
        self.items = []

    def add(self, name, ok, detail):
        self.items.append((name, bool(ok), detail))

    @property
    def failed(self):
        return [item for item in self.items if not item[1]]


# ============================================================================
# Connectivity
# ============================================================================
class Connectivity:
    def __init__(self, design, library):
        self.design = design
        self.library = library
        self.net_of = {}
        self.drivers = {}
        for net, connections in design.nets.items():
            for inst, pin in connections:
                self.net_of[(inst, pin)] = net

    def direction(self, inst, pin):
        if inst == "PIN":
            port = self.design.pins.get(pin)
            if port is None:
                raise CheckError(f"net names a missing port {pin}")
            # A port that drives the inside is an input of the design
            return "OUTPUT" if port.direction == "INPUT" else "INPUT"
        component = self.design.components.get(inst)
        if component is None:
            raise CheckError(f"net names a missing instance {unescape(inst)}")
        lef_pin = self.library.macro(component.master).pins.get(pin)
        if lef_pin is None:
            raise CheckError(f"{component.master} has no pin {pin}")
        return lef_pin.direction

    def driver(self, net):
        if net not in self.drivers:
            self.drivers[net] = None
            for inst, pin in self.design.nets.get(net, []):
                if self.direction(inst, pin) == "OUTPUT":
                    self.drivers[net] = (inst, pin)
                    break
        return self.drivers[net]

    def is_repeater(self, inst):
        """A buffer or inverter, which a chain or clock may pass through."""
        if inst == "PIN":
            return False
        macro = self.library.macro(self.design.components[inst].master)
        signal = [pin for pin in macro.pins.values() if pin.use not in ("POWER", "GROUND")]
        inputs = [pin for pin in signal if pin.direction == "INPUT"]
        outputs = [pin for pin in signal if pin.direction == "OUTPUT"]
        repeater = macro.name.startswith(("BUF", "INV", "HB", "CKINV", "CKBUF"))
        return repeater and len(inputs) == 1 and len(outputs) == 1

    def output_net(self, inst):
        macro = self.library.macro(self.design.components[inst].master)
        for pin in macro.pins.values():
            if pin.direction == "OUTPUT":
                return self.net_of.get((inst, pin.name))
        return None

    def clock_root(self, inst, pin="CLK"):
        """Port that clocks a pin, traced through repeaters and clock gates."""
        net = self.net_of.get((inst, pin))
        for _ in range(64):
            if net is None:
                return None
            source = self.driver(net)
            if source is None:
                return None
            cell, _ = source
            if cell == "PIN":
                return source[1]
            master = self.design.components[cell].master
            if master.startswith("ICG"):
                net = self.net_of.get((cell, "CLK"))
            elif self.is_repeater(cell):
                macro = self.library.macro(master)
                input_pin = next(pin.name for pin in macro.pins.values() if pin.direction == "INPUT")
                net = self.net_of.get((cell, input_pin))
            else:
                return None
        return None

    def next_element(self, net, block_master):
        """Chain elements fed by a net, through repeaters."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            for inst, pin in self.design.nets.get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out["):
                        found.append(("PIN", pin))
                    continue
                master = self.design.components[inst].master
                if pin == "SI" and SCAN_FLOP.match(master):
                    found.append((inst, pin))
                elif master == block_master and pin.startswith("scan_in["):
                    found.append((inst, pin))
                elif self.direction(inst, pin) == "INPUT" and self.is_repeater(inst):
                    pending.append(self.output_net(inst))
        return found


def trace_chain(connect, chain, block_master):
    """Elements of one chain from scan_in[chain] to scan_out[chain]."""
    port = f"scan_in[{chain}]"
    if port not in connect.design.pins:
        raise CheckError(f"the design has no port {port}")
    net = connect.design.pins[port].net
    elements = []
    seen = set()
    while True:
        successors = connect.next_element(net, block_master)
        if not successors:
            return elements, f"ends at net {unescape(net)} after {len(elements)} elements"
        if len(successors) > 1:
            names = ", ".join(unescape(inst if inst != "PIN" else pin) for inst, pin in successors[:3])
            return elements, f"forks at net {unescape(net)} into {names}"
        inst, pin = successors[0]
        if inst == "PIN":
            if pin != f"scan_out[{chain}]":
                return elements, f"reaches {pin}"
            return elements, None
        if (inst, pin) in seen:
            return elements, f"loops at {unescape(inst)}"
        seen.add((inst, pin))
        elements.append((inst, pin))
        if pin == "SI":
            master = connect.design.components[inst].master
            out_pin = "QN" if "QN" in connect.library.macro(master).pins else "Q"
            net = connect.net_of.get((inst, out_pin))
        else:
            net = connect.net_of.get((inst, pin.replace("scan_in", "scan_out")))
        if net is None:
            return elements, f"{unescape(inst)} drives no net"


# ============================================================================
# Shared items
# ============================================================================
def check_settings(report, settings, expected):
    for name, (test, wanted) in expected.items():
        value = settings.get(name)
        if value is None:
            report.add(f"settings.{name}", False, "not set in the settings script")
            continue
        try:
            ok = test(value)
        except ValueError:
            ok = False
        report.add(f"settings.{name}", ok, f"{value} (wanted {wanted})")


def halo_um(settings):
    try:
        return float(settings.get("macro_halo", "nan"))
    except ValueError:
        return float("nan")


def check_keepouts(report, design, library, halo):
    if not halo > 0:
        report.add("keepouts", False, "the settings give no macro_halo")
        return
    margin = round(halo * design.dbu)
    macros = []
    for component in design.components.values():
        macro = library.macro(component.master)
        if macro.is_block:
            macros.append((component, placed_box(component, macro, design.dbu)))
            if component.halo is not None and min(component.halo) < margin:
                report.add("keepouts", False, f"{unescape(component.name)} has a halo under {halo} um")
                return
    intruders = []
    for component in design.components.values():
        macro = library.macro(component.master)
        if macro.is_block or not component.status:
            continue
        x0, y0, x1, y1 = placed_box(component, macro, design.dbu)
        for owner, (mx0, my0, mx1, my1) in macros:
            if x1 > mx0 - margin and x0 < mx1 + margin and y1 > my0 - margin and y0 < my1 + margin:
                intruders.append(f"{unescape(component.name)} at {unescape(owner.name)}")
                break
    report.add("keepouts", not intruders and macros,
               f"{len(macros)} macros, no cell within {halo} um" if not intruders
               else f"{len(intruders)} cells inside a {halo} um keep-out, such as {intruders[0]}")


def check_power_layers(report, design, library, highest, required=()):
    used = set()
    for layers in list(design.special_wires.values()) + list(design.special_vias.values()):
        used.update(layers)
    if not used:
        report.add("layers.power", False, "the DEF has no special wiring")
        return
    top = library.layer_index(highest)
    above = sorted(layer for layer in used if library.layer_index(layer) > top)
    missing = []
    for net in ("VDD", "VSS"):
        for layer in required:
            if not design.special_wires.get(net, {}).get(layer):
                missing.append(f"{net} {layer}")
    ok = not above and not missing
    detail = f"power on {', '.join(sorted(used, key=library.layer_index))}"
    if above:
        detail += f"; above {highest}: {', '.join(above)}"
    if missing:
        detail += f"; no straps for {', '.join(missing)}"
    report.add("layers.power", ok, detail)


def check_pin_layers(report, design, library, highest, supply_highest):
    """Signal pins up to the level's routing layer, supply pins up to its grid's."""
    unplaced = [name for name, pin in design.pins.items() if pin.layer is None or pin.x is None]
    above = []
    for name, pin in design.pins.items():
        if pin.layer is None:
            continue
        limit = supply_highest if pin.use in ("POWER", "GROUND") else highest
        if library.layer_index(pin.layer) > library.layer_index(limit):
            above.append(f"{name} on {pin.layer}")
    problems = []
    if unplaced:
        problems.append(f"{len(unplaced)} pins unplaced, such as {unplaced[0]}")
    if above:
        problems.append(f"{len(above)} pins too high, such as {above[0]}")
    report.add("layers.pins", not problems,
               f"{len(design.pins)} pins, signals at or below {highest}, supplies at or below {supply_highest}"
               if not problems else "; ".join(problems))


def chain_balance(report, name, lengths):
    mean = sum(lengths) / len(lengths)
    longest = max(lengths)
    report.add(name, longest <= (1 + CHAIN_SPREAD) * mean,
               f"lengths {min(lengths)} to {longest}, mean {mean:.0f} (at most {100 * CHAIN_SPREAD:.0f}% over)")


def flops_of(design):
    flops = [name for name, component in design.components.items() if SEQUENTIAL.match(component.master)]
    plain = [name for name in flops if not SCAN_FLOP.match(design.components[name].master)]
    return flops, plain


# ============================================================================
# Slice
# ============================================================================
def slice_utilization(report, design, library, netlist):
    if netlist is None:
        report.add("utilization", False, "no synthesized netlist given (--netlist)")
        return
    modules = read_modules(netlist)
    area = 0.0
    for cell, count in leaf_cells(modules, design.name).items():
        macro = library.macro(cell)
        area += count * macro.width * macro.height
    (x0, y0), (x1, y1) = design.die
    core = (x1 - x0) * (y1 - y0) / design.dbu ** 2
    sized = area / core
    placed = 0.0
    for component in design.components.values():
        macro = library.macro(component.master)
        placed += macro.width * macro.height
    ok = abs(sized - UTILIZATION) <= UTILIZATION_TOLERANCE
    report.add("utilization", ok,
               f"{100 * sized:.1f}% of the core from the synthesized netlist (target {100 * UTILIZATION:.0f}% "
               f"+-{100 * UTILIZATION_TOLERANCE:.0f}), {100 * placed / core:.1f}% as placed")


def pin_side(macro):
    """Edge of a macro (in its own frame) that holds its signal pins."""
    sides = {"west": 0, "east": 0, "south": 0, "north": 0}
    for pin in macro.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        for _, (x0, y0, x1, y1) in pin.rects:
            if x0 <= 0.001:
                sides["west"] += 1
            elif x1 >= macro.width - 0.001:
                sides["east"] += 1
            elif y0 <= 0.001:
                sides["south"] += 1
            elif y1 >= macro.height - 0.001:
                sides["north"] += 1
    return max(sides, key=sides.get)


FLIP_X = {"west": "east", "east": "west", "south": "south", "north": "north"}


def check_slice_macros(report, design, library, settings):
    slot_master = settings.get("slot_master")
    page_master = settings.get("page_master")
    slots = sorted((c for c in design.components.values() if c.master == slot_master),
                   key=lambda c: dictionary_key(c.name))
    pages = sorted((c for c in design.components.values() if c.master == page_master),
                   key=lambda c: dictionary_key(c.name))
    if not slots or len(slots) % 2 or len(pages) != 2:
        report.add("macros", False, f"{len(slots)} {slot_master} and {len(pages)} {page_master}; "
                   "wanted pairs of slot SRAMs and two page SRAMs")
        return

    # Slot s stands in column s from the west, R0 in even columns and MY in
    # odd ones, so that each pair stands back to back. The page SRAMs are MY
    # then R0 from the west, with their pin edges facing each other.
    problems = []
    (die_x0, die_y0), (die_x1, die_y1) = design.die
    xs = [c.x for c in slots]
    if xs != sorted(xs):
        problems.append("slot SRAMs are not in name order from the west")
    if len({c.y for c in slots}) != 1:
        problems.append("slot SRAMs are not in one row")
    for column, component in enumerate(slots):
        wanted = "FN" if column % 2 else "N"
        if component.orient != wanted:
            problems.append(f"{unescape(component.name)} is {component.orient}, wanted {wanted}")
    slot_height = round(library.macro(slot_master).height * design.dbu)
    if slots[0].y + slot_height < (die_y0 + die_y1) / 2:
        problems.append("slot SRAMs are not in the north part")
    for wanted, component in zip(("FN", "N"), pages):
        if component.orient != wanted:
            problems.append(f"{unescape(component.name)} is {component.orient}, wanted {wanted}")
    if pages[0].x > pages[1].x:
        problems.append("page SRAMs are not in name order from the west")
    page_box = placed_box(pages[1], library.macro(page_master), design.dbu)
    if page_box[2] > (die_x0 + die_x1) / 2 or page_box[3] > (die_y0 + die_y1) / 2:
        problems.append("page SRAMs are not in the south-west quarter")

    # Each pin edge must face open space at least a keep-out wide
    halo = round(halo_um(settings) * design.dbu) if halo_um(settings) > 0 else 0
    boxes = [(c, placed_box(c, library.macro(c.master), design.dbu)) for c in slots + pages]
    for component, (x0, y0, x1, y1) in boxes:
        side = pin_side(library.macro(component.master))
        if component.orient in ("FN", "S"):
            side = FLIP_X[side]
        front = {"west": (x0 - halo, y0, x0, y1), "east": (x1, y0, x1 + halo, y1),
                 "south": (x0, y0 - halo, x1, y0), "north": (x0, y1, x1, y1 + halo)}[side]
        blocked = front[0] < die_x0 or front[2] > die_x1 or front[1] < die_y0 or front[3] > die_y1
        for other, (ox0, oy0, ox1, oy1) in boxes:
            if other is not component and front[2] > ox0 and front[0] < ox1 and front[3] > oy0 and front[1] < oy1:
                blocked = True
        if blocked:
            problems.append(f"pin edge of {unescape(component.name)} ({side}) faces no channel")
    report.add("macros", not problems,
               f"{len(slots)} slot SRAMs N/FN in pairs, page SRAMs FN and N in the south-west, pin edges free"
               if not problems else "; ".join(problems[:3]))


def check_slice_pins(report, design):
    signal = {name: pin for name, pin in design.pins.items() if pin.use not in ("POWER", "GROUND")}
    wrong = [name for name, pin in signal.items() if pin.x is None or design.side_of(pin) != "south"]
    report.add("pins", signal and not wrong,
               f"{len(signal)} signal pins, all on the south edge" if not wrong
               else f"{len(wrong)} of {len(signal)} signal pins off the south edge, such as {wrong[0]}")


def check_slice_scan(report, connect):
    design = connect.design
    flops, plain = flops_of(design)
    report.add("scan.flops", flops and not plain,
               f"{len(flops)} flops, all scan flops" if not plain
               else f"{len(plain)} flops without scan, such as {unescape(plain[0])}")
    chained = {}
    lengths = []
    problems = []
    for chain in range(SLICE_CHAINS):
        elements, fault = trace_chain(connect, chain, None)
        if fault:
            problems.append(f"chain {chain} {fault}")
        lengths.append(len(elements))
        for inst, _ in elements:
            chained[inst] = chained.get(inst, 0) + 1
            root = connect.clock_root(inst)
            if root != "clk":
                problems.append(f"chain {chain}: {unescape(inst)} is clocked from {root}")
    extra = [f"scan_in[{index}]" for index in range(SLICE_CHAINS, 64) if f"scan_in[{index}]" in design.pins]
    if extra:
        problems.append(f"{len(extra)} chains beyond {SLICE_CHAINS}")
    missing = [name for name in flops if name not in chained]
    twice = [name for name, count in chained.items() if count > 1]
    if missing:
        problems.append(f"{len(missing)} flops on no chain, such as {unescape(missing[0])}")
    if twice:
        problems.append(f"{len(twice)} flops on two chains")
    report.add("scan.chains", not problems,
               f"{SLICE_CHAINS} chains from scan_in to scan_out, {sum(lengths)} flops, all clocked by clk"
               if not problems else "; ".join(problems[:3]))
    if not problems:
        chain_balance(report, "scan.balance", lengths)


def check_slice(report, design, library, settings, netlist):
    check_settings(report, settings, {
        "utilization": (lambda value: abs(float(value) - UTILIZATION) < 1e-6, f"{UTILIZATION}"),
        "max_layer": (lambda value: value == SLICE_TOP_LAYER, SLICE_TOP_LAYER),
        "scan_chains": (lambda value: int(value) == SLICE_CHAINS, f"{SLICE_CHAINS}"),
        "macro_halo": (lambda value: float(value) > 0, "a keep-out"),
    })
    slice_utilization(report, design, library, netlist)
    check_slice_macros(report, design, library, settings)
    check_keepouts(report, design, library, halo_um(settings))
    check_slice_pins(report, design)
    check_pin_layers(report, design, library, SLICE_TOP_LAYER, SLICE_TOP_LAYER)
    check_power_layers(report, design, library, SLICE_TOP_LAYER)
    check_slice_scan(report, Connectivity(design, library))


# ============================================================================
# Top
# ============================================================================
def check_outline(report, design):
    (x0, y0), (x1, y1) = design.die
    width = (x1 - x0) / design.dbu
    height = (y1 - y0) / design.dbu
    ratio = width / height
    ok = abs(ratio - DIE_RATIO) <= DIE_RATIO_TOLERANCE and width > height
    report.add("outline", ok, f"{width:.3f} x {height:.3f} um, {ratio:.4f}:1 (target {DIE_RATIO}:1 "
               f"+-{DIE_RATIO_TOLERANCE}, long side south)")


def check_slices(report, design, library, slice_master):
    found = {c.name: c for c in design.components.values() if c.master == slice_master}
    if sorted(found) != sorted(SLICE_INSTANCES):
        report.add("slices", False, f"instances of {slice_master}: {', '.join(sorted(found)) or 'none'}")
        return
    macro = library.macro(slice_master)
    width = round(macro.width * design.dbu)
    height = round(macro.height * design.dbu)
    problems = []
    for name in SLICE_INSTANCES:
        if found[name].orient != "N":
            problems.append(f"{name} is {found[name].orient}, not R0")
        if found[name].status not in ("FIXED", "PLACED"):
            problems.append(f"{name} is not placed")
    south = [found[name] for name in SLICE_INSTANCES[:4]]
    north = [found[name] for name in SLICE_INSTANCES[4:]]
    for row, members in (("south", south), ("north", north)):
        if len({c.y for c in members}) != 1:
            problems.append(f"the {row} row is not level")
        if [c.x for c in members] != sorted(c.x for c in members):
            problems.append(f"the {row} row is not in name order from the west")
    if north[0].y <= south[0].y:
        problems.append("u_slice4 to u_slice7 are not north of u_slice0 to u_slice3")
    if [c.x for c in north] != [c.x for c in south]:
        problems.append("the rows are not in the same columns")
    report.add("slices", not problems, "eight slices R0, u_slice0-3 south and u_slice4-7 north, west to east"
               if not problems else "; ".join(problems[:3]))
    if problems:
        return

    gaps = [(south[index + 1].x - south[index].x - width) / design.dbu for index in range(3)]
    gaps.append((north[0].y - south[0].y - height) / design.dbu)
    ok = all(0 < gap <= CHANNEL_MAX_UM + 1e-9 for gap in gaps)
    report.add("channels", ok, f"columns {', '.join(f'{gap:.3f}' for gap in gaps[:3])} um, rows {gaps[3]:.3f} um "
               f"(at most {CHANNEL_MAX_UM} um)")


def check_top_pins(report, design):
    problems = []
    south = west = 0
    for name, pin in design.pins.items():
        if pin.use in ("POWER", "GROUND"):
            continue
        if name.startswith(SOUTH_PREFIXES):
            wanted = "south"
            south += 1
        elif name in WEST_NAMES or name.startswith(WEST_PREFIXES):
            wanted = "west"
            west += 1
        else:
            problems.append(f"{name} belongs to no interface")
            continue
        if pin.x is None:
            problems.append(f"{name} is not placed")
        elif design.side_of(pin) != wanted:
            problems.append(f"{name} is on the {design.side_of(pin)} side, not {wanted}")
    report.add("pins", not problems and south and west,
               f"{south} pins south, {west} pins west" if not problems
               else f"{len(problems)} pins misplaced, such as {problems[0]}")


def slice_chain_lengths(slice_def, library):
    if slice_def is None:
        raise CheckError("the top needs the slice's placed DEF (--slice-def) for its chain lengths")
    design = read_def(slice_def)
    connect = Connectivity(design, library)
    lengths = []
    for chain in range(SLICE_CHAINS):
        elements, fault = trace_chain(connect, chain, None)
        if fault:
            raise CheckError(f"slice chain {chain} {fault} in {slice_def}")
        lengths.append(len(elements))
    return lengths


def check_top_scan(report, connect, slice_master, slice_lengths):
    design = connect.design
    flops, plain = flops_of(design)
    report.add("scan.flops", flops and not plain,
               f"{len(flops)} top flops, all scan flops" if not plain
               else f"{len(plain)} flops without scan, such as {unescape(plain[0])}")
    problems = []
    for name in SLICE_INSTANCES:
        root = connect.clock_root(name, "clk")
        if root != "clk":
            problems.append(f"{name} is clocked from {root}")
    chained = {}
    segments = {}
    lengths = []
    for chain in range(TOP_CHAINS):
        elements, fault = trace_chain(connect, chain, slice_master)
        if fault:
            problems.append(f"chain {chain} {fault}")
        wanted = "apb_pclk" if chain == APB_CHAIN else "clk"
        length = 0
        for inst, pin in elements:
            if pin == "SI":
                chained[inst] = chained.get(inst, 0) + 1
                length += 1
                root = connect.clock_root(inst)
            else:
                segments[(inst, pin)] = segments.get((inst, pin), 0) + 1
                length += slice_lengths[int(pin[len("scan_in["):-1])]
                root = "clk"
            if root != wanted:
                problems.append(f"chain {chain}: {unescape(inst)} is clocked from {root}, not {wanted}")
        lengths.append(length)
    missing = [name for name in flops if name not in chained]
    if missing:
        problems.append(f"{len(missing)} flops on no chain, such as {unescape(missing[0])}")
    wanted_segments = {(name, f"scan_in[{index}]") for name in SLICE_INSTANCES for index in range(SLICE_CHAINS)}
    if set(segments) != wanted_segments or any(count != 1 for count in segments.values()):
        problems.append(f"{len(segments)} slice chains on the top's chains, wanted each of "
                        f"{len(wanted_segments)} exactly once")
    report.add("scan.chains", not problems,
               f"{TOP_CHAINS} chains, chain {APB_CHAIN} apb_pclk only, the rest clk with all "
               f"{len(wanted_segments)} slice chains, {sum(lengths)} flops" if not problems
               else "; ".join(problems[:3]))
    if not problems:
        chain_balance(report, "scan.balance", lengths[:APB_CHAIN])


def check_top(report, design, library, settings, slice_def):
    slice_master = settings.get("slice_master", "hje_slice")
    check_settings(report, settings, {
        "die_ratio": (lambda value: abs(float(value) - DIE_RATIO) < 1e-6, f"{DIE_RATIO}"),
        "slice_channel": (lambda value: 0 < float(value) <= CHANNEL_MAX_UM, f"at most {CHANNEL_MAX_UM}"),
        "max_layer": (lambda value: value == TOP_TOP_LAYER, TOP_TOP_LAYER),
        "slice_chains": (lambda value: int(value) == SLICE_CHAINS, f"{SLICE_CHAINS}"),
        "macro_halo": (lambda value: float(value) > 0, "a keep-out"),
    })
    check_outline(report, design)
    check_slices(report, design, library, slice_master)
    check_keepouts(report, design, library, halo_um(settings))
    check_top_pins(report, design)
    check_pin_layers(report, design, library, TOP_TOP_LAYER, TOP_POWER_LAYERS[-1])
    check_power_layers(report, design, library, TOP_POWER_LAYERS[-1], TOP_POWER_LAYERS)
    check_top_scan(report, Connectivity(design, library), slice_master, slice_chain_lengths(slice_def, library))


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--netlist")
    parser.add_argument("--slice-def")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--settings")
    parser.add_argument("--report")
    parser.add_argument("--verbose", action="store_true")
    arguments = parser.parse_args()

    report = Report()
    level = ""
    try:
        library = read_library(arguments.lef)
        design = read_def(arguments.def_file)
        level = design.name
        if level == "hje_slice":
            settings = read_settings(arguments.settings or os.path.join(ROOT, "flow/slice/settings.tcl"))
            check_slice(report, design, library, settings, arguments.netlist)
        elif level == "hje_top":
            settings = read_settings(arguments.settings or os.path.join(ROOT, "flow/top/settings.tcl"))
            check_top(report, design, library, settings, arguments.slice_def)
        else:
            raise CheckError(f"{arguments.def_file} holds {level or 'no design'}, not hje_slice or hje_top")
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"floorplan {level or arguments.def_file}: FAIL, {error}")
        return 1

    lines = [f"{'ok  ' if ok else 'FAIL'} {name:18} {detail}" for name, ok, detail in report.items]
    if arguments.report:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
        with open(arguments.report, "w", encoding="utf-8") as handle:
            handle.write(f"floorplan check of {arguments.def_file}\n")
            handle.write("\n".join(lines) + "\n")
    for line, (_, ok, _) in zip(lines, report.items):
        if arguments.verbose or not ok:
            print(line)
    failed = report.failed
    if failed:
        print(f"floorplan {level}: FAIL, {len(failed)} of {len(report.items)} items "
              f"({', '.join(name for name, _, _ in failed)})")
        return 1
    print(f"floorplan {level}: PASS, {len(report.items)} items")
    return 0


if __name__ == "__main__":
    sys.exit(main())
