"""Power by unit from the sign-off table, each unnamed cell going to the one unit of its fan-out cone, else of its fan-in cone, else to Unattributed."""

import argparse
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

RULE = ("Cells are grouped by their instance name. A cell without a unit's name goes to the unit "
        "of the registers and named cells in its fan-out cone up to the next registers, if that "
        "is a single unit, else to the single unit of its fan-in cone, else to Unattributed. "
        "Clock tree cells are those that drive a net reaching a clock pin. A partition counts "
        "with the total of its own sign-off run.")

# Units by instance name, first match wins, per top module
# A pattern with a group names one row per value of the group.
UNITS = {
    "evcat_quad": [
        ("Lane", r"u_lane\."),
        ("Class bus register", r"u_surface\.u_scheduler\.g_bus\[\d+\]\.class_register\["),
        ("Scheduler, other", r"u_surface\.u_scheduler\."),
        ("Engine {}", r"u_surface\.g_engine\[(\d+)\]\."),
        ("Banks, other than SRAMs", r"u_surface\.g_bank\[\d+\]\."),
        ("Result", r"u_surface\.u_result\."),
        ("Registers", r"u_registers\."),
        ("Reset synchronizer", r"u_reset_sync\."),
        ("Scan lockup latches", r"scan_lockup_\d+$"),
    ],
    "evcat_chip": [
        ("Host receiver", r"u_host_rx\."),
        ("Registers", r"u_registers\."),
        ("Merge", r"u_merge\."),
        ("Tracker position registers", r"u_tracker\.(unit|pair)_[xy]\[\d+\]\[\d+\]\$"),
        ("Tracker, other", r"u_tracker\."),
        ("Record queue", r"u_record_queue\."),
        ("Host transmitter", r"u_host_tx\."),
        ("Clocks and resets", r"u_clocks\."),
        ("Scan lockup latches", r"scan_lockup_\d+$"),
    ],
}

# Rows by cell, ahead of the units
SRAM = re.compile(r"RM_IHPSG13_")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_")
PAD = re.compile(r"sg13g2_IOPad")
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna|Filler|Corner)|bondpad_")
MUX_SELECT = {"S", "S0", "S1"}

TOLERANCE_MW = 0.0005


class Failure(Exception):
    pass


# Liberty: pin directions, clock pins, sequential cells
LIB_CELL = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
LIB_PIN = re.compile(r'^\s*(?:pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)')
LIB_DIRECTION = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?')
LIB_CLOCK = re.compile(r'^\s*clock\s*:\s*"?true"?')
LIB_SEQUENTIAL = re.compile(r'^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(|clock_gating_integrated_cell')


def read_liberty(paths):
    cells = {}
    for path in paths:
        if not Path(path).is_file():
            raise Failure(f"no Liberty file {path}")
        cell = pin = None
        with open(path, errors="replace") as handle:
            for line in handle:
                match = LIB_CELL.match(line)
                if match:
                    cell = cells.setdefault(match.group(1), {"direction": {}, "clock": set(), "sequential": False})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = LIB_PIN.match(line)
                if match:
                    pin = match.group(1)
                    continue
                match = LIB_DIRECTION.match(line)
                if match and pin:
                    cell["direction"].setdefault(pin, match.group(1))
                elif pin and LIB_CLOCK.match(line):
                    cell["clock"].add(pin)
                elif LIB_SEQUENTIAL.search(line):
                    cell["sequential"] = True
    return cells


def pin_direction(cells, master, pin):
    directions = cells[master]["direction"]
    if pin in directions:
        return directions[pin]
    return directions.get(re.sub(r"\[\d+\]$", "", pin))


# DEF: components, ports and the connections of each signal net
DEF_CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    if not Path(path).is_file():
        raise Failure(f"no layout {path}")
    components = {}
    ports = {}
    nets = {}
    section = None
    net = None
    in_header = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            word = text.split(" ", 1)[0]
            if word in ("COMPONENTS", "PINS", "NETS") and text.endswith(";"):
                section = word
                continue
            if word == "END":
                section = None
                net = None
                continue

            if section == "COMPONENTS" and text.startswith("- "):
                fields = text.split()
                components[unescape(fields[1])] = fields[2]
            elif section == "PINS" and text.startswith("- "):
                direction = re.search(r"\+ DIRECTION (\S+)", text)
                ports[unescape(text.split()[1])] = direction.group(1) if direction else None
            elif section == "NETS":
                if text.startswith("- "):
                    fields = text.split(None, 2)
                    net = unescape(fields[1])
                    nets[net] = []
                    in_header = True
                    text = fields[2] if len(fields) > 2 else ""
                if net is None or not in_header:
                    continue
                end = min([index for index in (text.find("+"), text.find(";")) if index >= 0], default=-1)
                if end >= 0:
                    in_header = False
                    text = text[:end]
                for component, pin in DEF_CONNECTION.findall(text):
                    nets[net].append((unescape(component), unescape(pin)))
    if not components or not nets:
        raise Failure(f"{path}: no components or nets read")
    return components, ports, nets


# Sign-off table and total
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def read_table(path):
    if not Path(path).is_file():
        raise Failure(f"no power table {path}")
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise Failure(f"{path}: header is not {' '.join(COLUMNS)}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(COLUMNS):
                    raise ValueError
                power = [float(value) for value in fields[2:]]
                if not all(math.isfinite(value) for value in power):
                    raise ValueError
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed line: {line.strip()[:100]}")
            if abs(sum(power[:3]) - power[3]) > 1e-12 + 1e-6 * abs(power[3]):
                raise Failure(f"{path}:{number}: total is not the sum of its parts")
            if fields[0] in rows:
                raise Failure(f"{path}:{number}: instance {fields[0]} given twice")
            rows[fields[0]] = (fields[1], power[3] * 1e3)
    if not rows:
        raise Failure(f"{path}: no rows")
    return rows


def read_report(path):
    if not Path(path).is_file():
        raise Failure(f"no sign-off report {path}")
    try:
        report = json.loads(Path(path).read_text())
        return report["top"], float(report["figures"]["power_mw"])
    except (ValueError, KeyError, TypeError):
        raise Failure(f"{path}: no top or power_mw figure")


# Netlist graph and clock nets
class Netlist:
    def __init__(self, components, ports, nets, cells):
        self.master = components
        self.driver = {}
        self.sinks = defaultdict(list)
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(list)
        self.clock_pins = []
        for net, connections in nets.items():
            for component, pin in connections:
                if component == "PIN":
                    if ports.get(pin) == "INPUT":
                        self.driver[net] = None
                    continue
                if component not in components:
                    raise Failure(f"net {net} names an unknown component {component}")
                master = components[component]
                if master not in cells:
                    raise Failure(f"no Liberty view of {master} ({component} is on net {net})")
                direction = pin_direction(cells, master, pin)
                if direction == "output":
                    if self.driver.get(net) is not None:
                        raise Failure(f"net {net} has two drivers")
                    self.driver[net] = component
                    self.outputs[component].append(net)
                elif direction in ("input", "inout"):
                    self.sinks[net].append(component)
                    self.inputs[component].append((net, pin))
                    if pin in cells[master]["clock"]:
                        self.clock_pins.append(net)
                else:
                    raise Failure(f"no direction for pin {pin} of {master}")
        self.clock_nets = self.trace_clocks(cells)

    def trace_clocks(self, cells):
        # Back from every clock pin, through combinational cells other than mux
        # selects and through the clock input of a clock gate. A net from a tie
        # cell is a constant, not a clock.
        clock_nets = set()
        stack = list(self.clock_pins)
        while stack:
            net = stack.pop()
            if net in clock_nets:
                continue
            component = self.driver.get(net)
            if component is not None and not self.inputs[component]:
                continue
            clock_nets.add(net)
            if component is None:
                continue
            master = self.master[component]
            if PAD.match(master):
                continue
            if cells[master]["sequential"]:
                stack.extend(net for net, pin in self.inputs[component]
                             if CLOCK_GATE.match(master) and pin in cells[master]["clock"])
                continue
            stack.extend(net for net, pin in self.inputs[component] if pin not in MUX_SELECT)
        return clock_nets


def cone_units(netlist, start, home, boundary, forward):
    """Units of the named cells that bound the cone from start, through unnamed cells."""
    found = set()
    seen = {start}
    stack = [start]
    while stack:
        component = stack.pop()
        if forward:
            neighbours = [sink for net in netlist.outputs[component] for sink in netlist.sinks[net]]
        else:
            neighbours = [netlist.driver.get(net) for net, _ in netlist.inputs[component]]
        for neighbour in neighbours:
            if neighbour is None or neighbour in seen:
                continue
            seen.add(neighbour)
            if home.get(neighbour):
                found.add(home[neighbour])
            elif neighbour not in boundary:
                stack.append(neighbour)
    return found


# Grouping of one level
def unit_of(name, patterns, rank):
    for index, (label, pattern) in enumerate(patterns):
        match = pattern.match(name)
        if match:
            if "{}" in label:
                label = label.format(*match.groups())
            rank.setdefault(label, (index, label))
            return label
    return None


def group_level(folder, cells, partitions):
    table = read_table(folder / "power" / "instances.tsv")
    top, signoff_mw = read_report(folder / "report.json")
    if top not in UNITS:
        raise Failure(f"{folder}: no unit list for the top {top}")
    components, ports, nets = read_def(folder / "layout" / "final.def")

    # A row that the layout lacks can't be traced, so it stays unattributed.
    problems = []
    absent = [name for name in table if name not in components]
    missing = [name for name in components if name not in table]
    differing = [name for name, (master, _) in table.items() if name in components and components[name] != master]
    if absent:
        problems.append(f"{len(absent)} rows name no instance of the layout (first {absent[0]})")
    if missing:
        problems.append(f"{len(missing)} instances of the layout have no row (first {missing[0]})")
    if differing:
        problems.append(f"{len(differing)} rows give another cell than the layout (first {differing[0]})")
    netlist = Netlist(components, ports, nets, cells)

    patterns = [(label, re.compile(pattern)) for label, pattern in UNITS[top]]
    rank = {}
    home = {name: unit_of(name, patterns, rank) for name in components}

    # Rows by cell
    special = {}
    for name, master in components.items():
        if master in partitions:
            special[name] = f"Partition {name}"
        elif SRAM.match(master):
            special[name] = "SRAM macros"
        elif CLOCK_GATE.match(master):
            special[name] = "Clock gates"
        elif PAD.match(master):
            special[name] = "Pads"
        elif PHYSICAL.match(master):
            special[name] = "Fill, antenna and bond pad cells"
        elif master not in cells:
            raise Failure(f"no Liberty view of {master} ({name})")
        elif (not cells[master]["sequential"] and netlist.inputs[name]
              and any(net in netlist.clock_nets for net in netlist.outputs[name])):
            special[name] = "Clock tree"
    boundary = set(special) | {name for name, master in components.items()
                               if name not in special and cells[master]["sequential"]}

    groups = defaultdict(lambda: {"cells": 0, "mw": 0.0, "rule_mw": 0.0})
    unnamed_registers = 0
    for name, (master, power_mw) in table.items():
        by_rule = False
        if name not in components:
            group = "Unattributed"
        elif name in special:
            group = special[name]
            if master in partitions:
                power_mw += partitions[master]
        elif home[name]:
            group = home[name]
        else:
            by_rule = True
            unnamed_registers += cells[master]["sequential"]
            units = cone_units(netlist, name, home, boundary, forward=True)
            if len(units) != 1:
                units = cone_units(netlist, name, home, boundary, forward=False)
            group = units.pop() if len(units) == 1 else "Unattributed"
        groups[group]["cells"] += 1
        groups[group]["mw"] += power_mw
        if by_rule:
            groups[group]["rule_mw"] += power_mw

    units = sorted({home[name] for name in components if home[name]}, key=rank.get)
    order = (sorted(group for group in groups if group.startswith("Partition "))
             + ["SRAM macros", "Clock tree", "Clock gates", "Pads"] + units
             + ["Fill, antenna and bond pad cells", "Unattributed"])
    rows = [(group, groups[group]) for group in order if group in groups]
    return top, signoff_mw, rows, unnamed_registers, problems


def print_level(level, top, signoff_mw, rows, unnamed_registers, problems):
    total_mw = sum(row["mw"] for _, row in rows)
    width = max(len(group) for group, _ in rows + [("Unattributed", None)])
    rule = "=" * width + "  =======  =========  =======  ============"
    print(f"{level} ({top}), typical corner, workload activity")
    print()
    print(rule)
    print(f"{'Group':{width}}  {'Cells':>7}  {'mW':>9}  {'Share':>7}  {'By rule, mW':>12}")
    print(rule)
    print(f"{'Total':{width}}  {sum(row['cells'] for _, row in rows):7d}  {total_mw:9.3f}  {100.0:6.1f}%  "
          f"{sum(row['rule_mw'] for _, row in rows):12.3f}")
    for group, row in rows:
        share = 100.0 * row["mw"] / total_mw if total_mw else 0.0
        print(f"{group:{width}}  {row['cells']:7d}  {row['mw']:9.3f}  {share:6.1f}%  {row['rule_mw']:12.3f}")
    print(rule)
    print()
    if unnamed_registers:
        print(f"note: {unnamed_registers} registers without a unit's name were grouped by the rule")
    difference = total_mw - signoff_mw
    verdict = "PASS" if abs(difference) <= TOLERANCE_MW else "FAIL"
    print(f"{verdict}  {level}: groups sum to {total_mw:.4f} mW against the sign-off total of "
          f"{signoff_mw:.4f} mW ({difference:+.6f} mW)")
    for problem in problems:
        print(f"FAIL  {level}: {problem}")
    print()
    return verdict == "PASS" and not problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="+", help="sign-off folders, partitions ahead of the levels that hold them")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file for pin directions and clock pins")
    args = parser.parse_args()

    print(RULE)
    print()
    passed = True
    partitions = {}
    try:
        cells = read_liberty(args.lib)
    except Failure as failure:
        print(f"FAIL  {failure}")
        return 1
    for folder in map(Path, args.levels):
        try:
            top, signoff_mw, rows, unnamed_registers, problems = group_level(folder, cells, partitions)
        except Failure as failure:
            print(f"FAIL  {folder.name}: {failure}")
            passed = False
            continue
        passed &= print_level(folder.name, top, signoff_mw, rows, unnamed_registers, problems)
        partitions[top] = signoff_mw
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
