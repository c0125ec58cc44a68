#!/usr/bin/env python3
"""Power of the final netlist by group and by unit"""

import argparse
import json
import os
import re
import statistics
import sys
from collections import defaultdict

TOLERANCE = 0.001


def fail(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


# Liberty cells

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = set()
        self.clocks = set()
        self.functions = {}
        self.sequential = False
        self.clock_gate = False

    @property
    def kind(self):
        if self.clock_gate:
            return "gate"
        if self.sequential:
            return "register"
        if self.clocks:
            return "macro"
        if len(self.outputs) == 1 and len(self.inputs) == 1:
            function = self.functions.get(next(iter(self.outputs)), "").replace(" ", "")
            source = next(iter(self.inputs))
            if function in (source, f"({source})"):
                return "buffer"
            if function in (f"!{source}", f"({source})'", f"{source}'", f"!({source})"):
                return "inverter"
        if self.outputs and not self.inputs:
            return "tie"
        if not self.outputs:
            return "physical"
        return "logic"


def read_liberty(path, cells):
    if not os.path.isfile(path):
        fail(f"no Liberty file {path}")
    group_pattern = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    attribute_pattern = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    stack = []
    cell = None
    for line in open(path, errors="replace"):
        text = re.sub(r'"[^"]*"', lambda match: match.group(0).replace("{", "").replace("}", ""), line)
        group = group_pattern.match(text)
        if group:
            kind, name = group.group(1), group.group(2).strip()
            stack.append((kind, name))
            if kind == "cell":
                cell = cells.setdefault(name, Cell(name))
            elif cell and kind in ("ff", "latch", "statetable") and len(stack) == 3:
                cell.sequential = True
            opened = text.count("{") - 1
        else:
            opened = text.count("{")
            attribute = attribute_pattern.match(line)
            if attribute and cell and stack:
                key, value = attribute.group(1), attribute.group(2).strip()
                pin = next((name for kind, name in reversed(stack) if kind in ("pin", "bus")), None)
                if key == "clock_gating_integrated_cell":
                    cell.clock_gate = True
                elif pin and len(stack) in (2, 3) and stack[-1][0] in ("pin", "bus"):
                    if key == "direction" and value == "input":
                        cell.inputs.add(pin)
                    elif key == "direction" and value == "output":
                        cell.outputs.add(pin)
                    elif key == "clock" and value == "true":
                        cell.clocks.add(pin)
                    elif key == "function":
                        cell.functions[pin] = value
        for _ in range(opened):
            stack.append(("", ""))
        for _ in range(text.count("}")):
            if stack:
                kind, _ = stack.pop()
                if kind == "cell":
                    cell = None


def liberty_files(power_dir):
    script = os.path.join(power_dir, "power.tcl")
    if not os.path.isfile(script):
        fail(f"no power.tcl in {power_dir}, give the Liberty files with --liberty")
    match = re.search(r"set ::so::libs \[list (.*)\]", open(script).read())
    if not match:
        fail(f"no Liberty list in {script}")
    return re.findall(r'"([^"]+)"', match.group(1))


# netlist

def read_netlist(path):
    if not os.path.isfile(path):
        fail(f"no netlist {path}")
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    escaped = re.compile(r"\\(\S+)\s")
    text = escaped.sub(lambda match: match.group(1).replace(";", "\x00") + " ", text)
    inputs, outputs, instances, aliases = set(), set(), {}, []
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word in ("module", "wire", "endmodule", "supply0", "supply1"):
            if word == "endmodule" and len(statement.split()) > 1:
                statement = statement.split(None, 1)[1]
                word = statement.split(None, 1)[0]
            else:
                continue
        if word in ("input", "output", "inout"):
            match = re.match(r"(\w+)\s*(\[(\d+):(\d+)\])?\s*(.+)", statement)
            for name in match.group(5).split(","):
                name = name.strip()
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    names = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                else:
                    names = [name]
                (inputs if word == "input" else outputs).update(names)
            continue
        if word == "assign":
            left, right = statement[len("assign"):].split("=")
            aliases.append((left.strip(), right.strip()))
            continue
        match = re.match(r"(\S+)\s+(\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            fail(f"cannot read netlist statement: {statement[:80]}")
        cell, name, body = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body, flags=re.S):
            net = net.strip()
            if net.startswith("{"):
                pins[pin] = [part.strip() for part in net.strip("{}").split(",")]
            elif net:
                pins[pin] = [net]
        instances[name.replace("\x00", ";")] = (cell, pins)
    if not instances:
        fail(f"no instances in {path}")
    return inputs, outputs, instances, aliases


class Design:
    def __init__(self, cells, netlist):
        self.inputs, self.outputs, self.instances, aliases = netlist
        parent = {}

        def root(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in aliases:
            parent[root(left)] = root(right)
        self.net = root
        self.cells = cells
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, (cell_name, pins) in self.instances.items():
            cell = cells.get(cell_name)
            if cell is None:
                fail(f"no Liberty cell {cell_name} for {name}")
            for pin, nets in pins.items():
                for net in nets:
                    net = root(net)
                    if pin in cell.outputs:
                        self.drivers[net] = (name, pin)
                    elif pin in cell.inputs:
                        self.loads[net].append((name, pin))

    def kind(self, name):
        return self.cells[self.instances[name][0]].kind

    def input_net(self, name, pin):
        nets = self.instances[name][1].get(pin)
        return self.net(nets[0]) if nets else None

    def trace_clock(self, name, pin, tree):
        """The clock port behind a clock pin, through buffers, inverters and clock gates."""
        net = self.input_net(name, pin)
        path = []
        while net is not None:
            if net in self.inputs:
                for cell in path:
                    tree[cell] = net
                return net, path
            driver = self.drivers.get(net)
            if driver is None:
                return None, path
            cell_name = driver[0]
            kind = self.kind(cell_name)
            if kind in ("buffer", "inverter"):
                source = next(iter(self.cells[self.instances[cell_name][0]].inputs))
            elif kind == "gate":
                source = next(iter(self.cells[self.instances[cell_name][0]].clocks))
            else:
                return None, path
            path.append(cell_name)
            net = self.input_net(cell_name, source)
        return None, path


# power table and sign-off report

def read_power(path):
    if not os.path.isfile(path):
        fail(f"no power table {path}")
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path} does not begin with the expected header")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields, 6 expected")
            try:
                power[fields[0]] = (fields[1], *(float(value) for value in fields[2:]))
            except ValueError:
                fail(f"{path}:{number}: a power is not a number")
    return power


def read_activity(path):
    rates = {}
    if not os.path.isfile(path):
        fail(f"no sign-off activity {path}")
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for line in open(path):
        match = pattern.match(line)
        if match:
            rates[match.group(1).replace("\\", "")] = float(match.group(2))
    return rates


def read_clocks(power_dir):
    clocks = {}
    log = os.path.join(power_dir, "clocks.log")
    if not os.path.isfile(log):
        fail(f"no clocks.log in {power_dir}")
    for line in open(log):
        if line.startswith("CLOCK "):
            _, name, period, _ = line.split()
            clocks[name] = float(period)
    if not clocks:
        fail(f"no clocks in {log}")
    return clocks


# reports

def table(title, header, rows):
    print(f".. list-table:: {title}\n   :header-rows: 1\n")
    for row in [header] + rows:
        print("   * - " + "\n     - ".join(str(cell) for cell in row))
    print()


def milliwatts(watts):
    return f"{watts * 1e3:.3f}"


def physical(cell_name, cells):
    cell = cells.get(cell_name)
    return bool(re.search(r"fill|tap|antenna|decap", cell_name)) or (cell is not None and cell.kind == "physical")


def unit_of(name):
    """The unit that a hierarchical instance name places a cell in, or None for a flat name."""
    if "." not in name:
        return None
    first = name.split(".", 1)[0]
    lane = re.match(r"(g_lane\[\d+\])\.", name)
    if lane:
        return f"{lane.group(1)}.u_lane"
    if first.startswith("g_ring["):
        return "ring banks"
    if first.startswith("g_dump["):
        return "dump buffers"
    if first.startswith("u_"):
        return first
    return "top-level glue"


def spare_group(name, design, cells):
    """Spare cells form a group of their own: in use where an output drives a load, else unused.
    The tie cells that hold the unused inputs count as unused."""
    if not name.startswith("spare_c"):
        return None
    if re.match(r"spare_c\d+_tieoff_", name):
        return "Spare cells, unused"
    cell_name, pins = design.instances[name]
    for pin in cells[cell_name].outputs:
        for net in pins.get(pin, []):
            if design.loads.get(design.net(net)):
                return "Spare cells, in use"
    return "Spare cells, unused"


def bank_of(name):
    base = re.sub(r"\$_.*$", "", name)
    base = re.sub(r"(\[\d+\])+$", "", base)
    return re.sub(r"g_lane\[\d+\]", "g_lane[*]", base)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("power_dir", help="sign-off power folder with instances.tsv")
    parser.add_argument("--netlist", help="final netlist (default: ../layout/final.v)")
    parser.add_argument("--report", help="sign-off report.json (default: ../report.json)")
    parser.add_argument("--liberty", nargs="+", help="Liberty files (default: those of power.tcl)")
    parser.add_argument("--activity", help="register activity from tests/power/activity.py")
    parser.add_argument("--json", help="write the figures here too")
    arguments = parser.parse_args()

    power_dir = arguments.power_dir.rstrip("/")
    signoff_dir = os.path.dirname(os.path.abspath(power_dir))
    netlist_file = arguments.netlist or os.path.join(signoff_dir, "layout", "final.v")
    report_file = arguments.report or os.path.join(signoff_dir, "report.json")
    if not os.path.isfile(report_file):
        fail(f"no sign-off report {report_file}")
    figures = json.load(open(report_file))["figures"]
    if "power_mw" not in figures:
        fail(f"no power_mw in {report_file}")
    power_mw = figures["power_mw"]

    # read the inputs
    cells = {}
    for library in arguments.liberty or liberty_files(power_dir):
        read_liberty(library, cells)
    power = read_power(os.path.join(power_dir, "instances.tsv"))
    design = Design(cells, read_netlist(netlist_file))
    clocks = read_clocks(power_dir)
    print(f"power_breakdown: {len(design.instances)} instances in {netlist_file}, "
          f"{len(power)} in the power table, power_mw {power_mw:.3f}", file=sys.stderr)
    # fill and antenna cells are in the layout but not in the netlist
    missing = set(design.instances) - set(power)
    extra = {name for name in set(power) - set(design.instances) if not physical(power[name][0], cells)}
    if missing or extra:
        fail(f"{len(missing)} netlist instances have no power and {len(extra)} powers no instance, "
             f"for example {sorted(missing | extra)[:3]}")

    # trace the clock pins
    tree = {}
    clock_of = {}
    sinks = defaultdict(int)
    leaf_buffers = set()
    behind_gate = set()
    for name, (cell_name, pins) in design.instances.items():
        cell = cells[cell_name]
        if cell.kind not in ("register", "gate", "macro"):
            continue
        for pin in sorted(cell.clocks):
            if pin not in pins:
                continue
            root, path = design.trace_clock(name, pin, tree)
            if root is None:
                continue
            if root not in clocks:
                fail(f"{name}/{pin} is clocked from {root}, which the sign-off lists no clock for")
            clock_of.setdefault(name, root)
            if cell.kind == "gate":
                continue
            sinks[root] += 1
            if path:
                leaf_buffers.add(path[0])
            gate = next((index for index, step in enumerate(path) if design.kind(step) == "gate"), None)
            if gate is not None:
                behind_gate.add(name)
                behind_gate.update(path[:gate])
    unclocked = [name for name, (cell_name, _) in design.instances.items()
                 if cells[cell_name].kind == "register" and name not in clock_of]
    if unclocked:
        fail(f"{len(unclocked)} registers trace to no clock, for example {unclocked[:3]}")

    # sum the power by group
    groups = defaultdict(float)
    order = []

    def add(group, watts):
        if group not in groups:
            order.append(group)
        groups[group] += watts

    for clock in clocks:
        add(f"Clock tree, {clock}", 0.0)
    for name, (cell_name, *_, total) in power.items():
        if cell_name not in cells:
            fail(f"no Liberty cell {cell_name} for {name}")
        kind = cells[cell_name].kind
        spare = spare_group(name, design, cells) if name in design.instances else None
        if spare:
            add(spare, total)
        elif kind == "gate":
            add("Clock gates", total)
        elif name in tree:
            label = f"Clock tree, {tree[name]}"
            add(label + (", behind clock gates" if name in behind_gate else ""), total)
        elif kind == "register":
            add(f"Registers, {clock_of[name]}" + (", behind clock gates" if name in behind_gate else ""), total)
        elif kind == "macro":
            add("SRAM, ring banks" if name.startswith("g_ring[") else "SRAM, dump buffers", total)
        elif physical(cell_name, cells):
            add("Fill, tap and antenna cells", total)
        elif kind == "tie":
            add("Combinational, tie cells", total)
        elif kind in ("buffer", "inverter"):
            add("Combinational, buffers and inverters", total)
        else:
            add("Combinational, logic gates", total)
    total_w = sum(groups.values())
    ranks = ["Clock tree", "Clock gates", "Registers", "Combinational", "Spare", "SRAM", "Fill"]
    rows = [[group, milliwatts(groups[group]), f"{100 * groups[group] / total_w:.1f}"]
            for group in sorted(order, key=lambda group: (next(index for index, rank in enumerate(ranks)
                                                               if group.startswith(rank)), group))]
    rows.append(["Total", milliwatts(total_w), "100.0"])
    table("Power by group, typical corner", ["Group", "Power (mW)", "Share (%)"], rows)
    tree_total = sum(watts for group, watts in groups.items() if group.startswith("Clock"))
    print(f"Clock trees and gates add up to {tree_total * 1e3:.3f} mW, against clock_power_mw "
          f"{figures.get('clock_power_mw', float('nan')):.3f} of the sign-off report.\n")

    # share the power out by unit: by name, else by the registers, macros and gates that a cell feeds
    named = {name: (spare_group(name, design, cells) or "").lower() or unit_of(name) for name in design.instances}
    endpoints = [name for name, unit in named.items() if unit and design.kind(name) in ("register", "gate", "macro")]
    endpoint_bit = {name: 1 << index for index, name in enumerate(endpoints)}
    unit_masks = defaultdict(int)
    for name in endpoints:
        unit_masks[named[name]] |= endpoint_bit[name]
    reach = {}

    def reach_of(start):
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in reach:
                continue
            cell_name, pins = design.instances[name]
            cell = cells[cell_name]
            fanout = []
            for pin in cell.outputs:
                for net in pins.get(pin, []):
                    fanout.extend(load for load, _ in design.loads.get(design.net(net), []))
            if not expanded:
                stack.append((name, True))
                for load in fanout:
                    if load not in reach and load not in endpoint_bit:
                        stack.append((load, False))
                continue
            bits = 0
            if name in endpoint_bit:
                bits = endpoint_bit[name]
            for load in fanout:
                if load in endpoint_bit:
                    bits |= endpoint_bit[load]
                    if design.kind(load) == "gate" and load != name:
                        bits |= reach_of(load)
                else:
                    bits |= reach.get(load, 0)
            reach[name] = bits
        return reach[start]

    units = defaultdict(lambda: defaultdict(float))
    unassigned = 0.0
    for name, (cell_name, *_, total) in power.items():
        kind = cells[cell_name].kind
        column = ("Clock gates" if kind == "gate" else "Clock tree" if name in tree else
                  "Registers" if kind == "register" else "SRAM" if kind == "macro" else
                  "Physical" if physical(cell_name, cells) else
                  "Combinational")
        if column == "Physical":
            units["fill, tap and antenna cells"][column] += total
            continue
        spare = spare_group(name, design, cells) if name in design.instances else None
        if spare:
            units[spare.lower()][column] += total
            continue
        unit = named[name]
        if unit is not None and (column != "Clock tree"):
            units[unit][column] += total
            continue
        bits = reach_of(name)
        weights = {unit: (bits & mask).bit_count() for unit, mask in unit_masks.items()}
        count = sum(weights.values())
        if count == 0:
            units["top-level glue"][column] += total
            unassigned += total
            continue
        for unit, weight in weights.items():
            if weight:
                units[unit][column] += total * weight / count
    columns = ["Registers", "Combinational", "Clock tree", "Clock gates", "SRAM", "Physical"]
    unit_rows = []
    unit_total = 0.0
    for unit in sorted(units, key=lambda unit: -sum(units[unit].values())):
        row_total = sum(units[unit].values())
        unit_total += row_total
        unit_rows.append([unit] + [milliwatts(units[unit].get(column, 0.0)) for column in columns]
                         + [milliwatts(row_total)])
    unit_rows.append(["Total"] + [milliwatts(sum(units[unit].get(column, 0.0) for unit in units))
                                  for column in columns] + [milliwatts(unit_total)])
    table("Power by unit, typical corner (mW)", ["Unit"] + columns + ["Total"], unit_rows)
    print(f"Cells that feed no register, macro or gate went to the top-level glue: {unassigned * 1e3:.3f} mW.\n")

    # list the registers by bank, with the saving from gating them
    result = {"power_mw": power_mw, "groups_mw": {group: watts * 1e3 for group, watts in groups.items()},
              "units_mw": {unit: {column: watts * 1e3 for column, watts in values.items()}
                           for unit, values in units.items()}}
    if arguments.activity:
        result["banks"] = banks(arguments.activity, power, design, cells, clocks, clock_of, tree,
                                leaf_buffers, behind_gate, sinks, signoff_dir)

    # check the totals against the sign-off figure
    for label, value in (("groups", total_w), ("units", unit_total)):
        error = abs(value * 1e3 - power_mw) / power_mw
        print(f"Total of the {label}: {value * 1e3:.3f} mW against power_mw {power_mw:.3f} "
              f"({100 * error:.4f}% apart).")
        if error > TOLERANCE:
            fail(f"the {label} add up to {value * 1e3:.3f} mW, more than 0.1% from power_mw {power_mw:.3f}")
    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump(result, handle, indent=1)


def banks(activity_file, power, design, cells, clocks, clock_of, tree, leaf_buffers, behind_gate, sinks,
          signoff_dir):
    if not os.path.isfile(activity_file):
        fail(f"no activity file {activity_file}")
    activity = json.load(open(activity_file))
    rates = read_activity(os.path.join(signoff_dir, "activity", "activity.tcl"))
    frequency = {clock: 1.0 / period for clock, period in clocks.items()}

    # clock-pin energy: a register whose D and Q pins never toggle spends its internal power on the clock
    quiet = defaultdict(list)
    for name, root in clock_of.items():
        cell_name, pins = design.instances[name]
        if cells[cell_name].kind != "register" or name in behind_gate:
            continue
        toggles = [rates.get(f"{name}.{pin}") for pin in ("D", "Q") if pin in pins]
        if len(toggles) == 2 and all(rate == 0.0 for rate in toggles):
            quiet[root].append(power[name][1] / frequency[root])
    pin_energy = {clock: statistics.median(values) for clock, values in quiet.items() if values}
    tree_power = defaultdict(float)
    leaf_power = defaultdict(float)
    for name, root in tree.items():
        if design.kind(name) == "gate":
            continue
        tree_power[root] += power[name][4]
        if name in leaf_buffers:
            leaf_power[root] += power[name][4]
    tree_energy = {clock: tree_power[clock] / (sinks[clock] * frequency[clock]) for clock in clocks if sinks[clock]}
    leaf_energy = {clock: leaf_power[clock] / (sinks[clock] * frequency[clock]) for clock in clocks if sinks[clock]}
    gates = [name for name in design.instances if design.kind(name) == "gate"]
    if not gates:
        fail("no clock gate in the netlist to take the cost of a gate from")
    gate_power = statistics.mean(power[name][4] for name in gates)
    driver_power = {}
    for clock in clocks:
        leaves = [power[name][4] for name in leaf_buffers if tree.get(name) == clock and name not in behind_gate]
        driver_power[clock] = statistics.mean(leaves) if leaves else 0.0

    table("Clock energies of the gating estimate, typical corner",
          ["Clock", "Sinks", "Tree (mW)", "Leaf buffers (mW)", "E_tree (fJ)", "E_leaf (fJ)",
           "E_pin of still registers (fJ)", "Leaf buffer (uW)"],
          [[clock, sinks[clock], f"{tree_power[clock] * 1e3:.3f}", f"{leaf_power[clock] * 1e3:.3f}",
            f"{tree_energy.get(clock, 0.0) * 1e15:.1f}", f"{leaf_energy.get(clock, 0.0) * 1e15:.1f}",
            f"{pin_energy.get(clock, float('nan')) * 1e15:.1f} ({len(quiet[clock])})",
            f"{driver_power[clock] * 1e6:.1f}"] for clock in clocks])
    print(f"One clock gate costs {gate_power * 1e6:.1f} uW (the mean of the {len(gates)} clock gates).\n")

    # registers of the netlist by bank
    netlist_banks = defaultdict(lambda: [0, 0.0, 0.0])
    for name, (cell_name, internal, _, _, total) in power.items():
        if cells[cell_name].kind == "register":
            entry = netlist_banks[bank_of(name)]
            entry[0] += 1
            entry[1] += internal
            entry[2] += total
    figures = []
    candidates = [0.0, 0.0]
    matched = set()
    for bank in activity["banks"]:
        bits, internal, watts = netlist_banks.get(bank["name"], (0, 0.0, 0.0))
        matched.add(bank["name"])
        clock = bank["clock"]
        change = bank["change"][0]
        clock_on = bank["clock_on"][0]
        pin = internal / (bits * frequency[clock] * clock_on) if bits else 0.0
        cost = bank["instances"] * (gate_power + driver_power.get(clock, 0.0))
        idle = max(clock_on - change, 0.0)
        saving = [bits * (pin + extra.get(clock, 0.0)) * frequency[clock] * idle - cost
                  for extra in (tree_energy, leaf_energy)]
        candidate = bank["width"] >= 8 and change < 0.5 and bits > 0
        if candidate:
            candidates = [total + value for total, value in zip(candidates, saving)]
        figures.append({**bank, "netlist_bits": bits, "power_mw": watts * 1e3, "pin_fj": pin * 1e15,
                        "saving_mw": saving[0] * 1e3, "saving_leaf_mw": saving[1] * 1e3, "candidate": candidate})
    figures.sort(key=lambda bank: -bank["power_mw"])
    rows = [[bank["name"], bank["width"], bank["instances"], bank["netlist_bits"],
             bank["clock"] + (", gated" if bank["clock_on"][0] < 0.999 else ""), f"{bank['clock_on'][0]:.3f}",
             f"{bank['change'][0]:.4f}", f"{bank['power_mw']:.3f}", f"{bank['pin_fj']:.1f}",
             f"{bank['saving_mw']:.3f}", f"{bank['saving_leaf_mw']:.3f}", "yes" if bank["candidate"] else ""]
            for bank in figures]
    table("Register banks by power, typical corner",
          ["Bank", "Width", "Instances", "Netlist bits", "Clock", "Clock on", "Change", "Power (mW)",
           "E_pin (fJ)", "Saving (mW)", "Saving, leaves only (mW)", "Candidate"], rows)
    left = [name for name in netlist_banks if name not in matched]
    left_power = sum(netlist_banks[name][1] for name in left)
    print(f"Netlist registers outside every RTL bank: {sum(netlist_banks[name][0] for name in left)} "
          f"({left_power * 1e3:.3f} mW){': ' + ', '.join(sorted(left)) if left else ''}.\n")
    count = sum(1 for bank in figures if bank["candidate"])
    print(f"Gating the {count} candidate banks (8 bits or more, change under 0.5) saves "
          f"{candidates[0] * 1e3:.3f} mW with E_tree, or {candidates[1] * 1e3:.3f} mW with the leaf buffers alone.\n")
    return {"still_pin_energy_fj": {clock: value * 1e15 for clock, value in pin_energy.items()},
            "tree_energy_fj": {clock: value * 1e15 for clock, value in tree_energy.items()},
            "leaf_energy_fj": {clock: value * 1e15 for clock, value in leaf_energy.items()},
            "gate_uw": gate_power * 1e6, "driver_uw": {clock: value * 1e6 for clock, value in driver_power.items()},
            "candidates_mw": candidates[0] * 1e3, "candidates_leaf_mw": candidates[1] * 1e3, "banks": figures}


if __name__ == "__main__":
    main()
