#!/usr/bin/env python3
# Functional ECO edits from the patched netlist and the released layout

import argparse
import collections
import hashlib
import itertools
import os
import random
import re
import subprocess
import sys
import tempfile

BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
ANTENNA = re.compile(r"^sg13g2_antenna")
TIE = {"sg13g2_tiehi": 1, "sg13g2_tielo": 0}
TIE_CELL = {1: ("sg13g2_tiehi", "L_HI"), 0: ("sg13g2_tielo", "L_LO")}


def base(master):
    return re.sub(r"_\d+$", "", master)


def liberty_functions(paths):
    """Output pin functions of every combinational cell, as Python expressions on integers."""
    functions = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1).strip()
                    if re.search(r"\b(IQ|IQN|int_\w+)\b", text):
                        continue
                    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
                    expression = re.sub(r"\b1\b", "MASK", expression)
                    functions[(cell, pin)] = compile(expression, f"{cell}/{pin}", "eval")
    return functions


# Random patterns: uniform, sparse and dense bits, so that wide comparisons with zero or
# all ones are also exercised.
PATTERN_BITS = 1024
MASK = (1 << (3 * PATTERN_BITS)) - 1


def leaf_pattern(key):
    seed = int.from_bytes(hashlib.sha256(repr(key).encode()).digest()[:8], "little")
    generator = random.Random(seed)
    uniform = generator.getrandbits(PATTERN_BITS)
    sparse = generator.getrandbits(PATTERN_BITS) & generator.getrandbits(PATTERN_BITS)
    sparse &= generator.getrandbits(PATTERN_BITS) & generator.getrandbits(PATTERN_BITS)
    dense = ~(generator.getrandbits(PATTERN_BITS) & generator.getrandbits(PATTERN_BITS)
              & generator.getrandbits(PATTERN_BITS) & generator.getrandbits(PATTERN_BITS))
    dense &= (1 << PATTERN_BITS) - 1
    return uniform | (sparse << PATTERN_BITS) | (dense << (2 * PATTERN_BITS))


def simulate(netlist, functions, values, net):
    """Value of a net on every pattern, from the leaves up."""
    stack = [net]
    while stack:
        current = stack[-1]
        if current in values:
            stack.pop()
            continue
        driver = netlist.driver.get(current)
        if driver is None:
            values[current] = 0
            stack.pop()
            continue
        inst, mterm = driver
        role = "input" if inst == "" else netlist.role(inst)
        if role == "input":
            values[current] = leaf_pattern(("input", mterm))
        elif role in ("register", "macro"):
            values[current] = leaf_pattern((role, register_name(inst), mterm))
        else:
            inputs = netlist.inputs(inst)
            waiting = [n for _, n in inputs if n != "-" and n not in values]
            if waiting:
                stack.extend(waiting)
                continue
            arguments = {pin: values.get(n, 0) for pin, n in inputs}
            arguments["MASK"] = MASK
            key = (netlist.master[inst], mterm)
            if key not in functions:
                raise SystemExit(f"eco: no function for {key[0]}/{key[1]}")
            values[current] = eval(functions[key], {}, arguments) & MASK
        stack.pop()
    return values[net]


class Miter:
    """Two cones in one CNF, joined at the leaves by name, for the SAT solver."""

    def __init__(self, functions):
        self.functions = functions
        self.count = 0
        self.clauses = []
        self.leaves = {}
        self.tables = {}

    def variable(self):
        self.count += 1
        return self.count

    def table(self, master, mterm, pins):
        key = (master, mterm)
        if key not in self.tables:
            rows = []
            for bits in itertools.product((0, 1), repeat=len(pins)):
                arguments = dict(zip(pins, bits))
                arguments["MASK"] = 1
                rows.append((bits, eval(self.functions[key], {}, arguments) & 1))
            self.tables[key] = rows
        return self.tables[key]

    def encode(self, netlist, memo, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            inst, mterm = driver if driver else ("", "")
            role = "undriven" if driver is None else ("input" if inst == "" else netlist.role(inst))
            if role in ("undriven", "input", "register", "macro"):
                key = (role, mterm if role == "input" else current if role == "undriven" else register_name(inst), mterm)
                if key not in self.leaves:
                    self.leaves[key] = self.variable()
                memo[current] = self.leaves[key]
            elif role == "tie":
                memo[current] = self.variable()
                self.clauses.append([memo[current] if TIE[netlist.master[inst]] else -memo[current]])
            else:
                inputs = [(pin, n) for pin, n in netlist.inputs(inst) if n != "-"]
                waiting = [n for _, n in inputs if n not in memo]
                if waiting:
                    stack.extend(waiting)
                    continue
                output = self.variable()
                pins = [pin for pin, _ in inputs]
                for bits, value in self.table(netlist.master[inst], mterm, pins):
                    clause = [-memo[n] if bit else memo[n] for bit, (_, n) in zip(bits, inputs)]
                    clause.append(output if value else -output)
                    self.clauses.append(clause)
                memo[current] = output
            stack.pop()
        return memo[net]

    def differ(self, left, right):
        """True if some input makes the two variables differ; the solver must decide."""
        clauses = self.clauses + [[left, right], [-left, -right]]
        with tempfile.NamedTemporaryFile("w", suffix=".cnf", delete=False) as handle:
            handle.write(f"p cnf {self.count} {len(clauses)}\n")
            for clause in clauses:
                handle.write(" ".join(map(str, clause)) + " 0\n")
            path = handle.name
        try:
            result = subprocess.run(["z3", "-dimacs", "-T:120", path], capture_output=True, text=True)
        finally:
            os.unlink(path)
        answers = re.findall(r"^s (SATISFIABLE|UNSATISFIABLE)$", result.stdout, re.M)
        if len(answers) != 1:
            raise SystemExit(f"eco: the SAT solver did not decide ({result.stdout.strip()[:200]} {result.stderr.strip()})")
        return answers[0] == "SATISFIABLE"


def register_name(inst):
    """A register's name without the cell-type suffix that synthesis appends ($_DFF_PP0_)."""
    return inst.split("$", 1)[0]


class Netlist:
    """One dump of cells, pins and ports, as flow/eco_dump.tcl writes it."""

    def __init__(self, path):
        self.master = {}
        self.kind = {}
        self.pins = collections.defaultdict(dict)
        self.ports = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "I":
                    self.master[fields[1]] = fields[2]
                    self.kind[fields[1]] = fields[3]
                elif fields[0] == "P":
                    inst, mterm, direction, net = fields[1:5]
                    self.pins[inst][mterm] = (direction, net)
                    if net == "-":
                        continue
                    if direction == "OUTPUT":
                        self.driver[net] = (inst, mterm)
                    else:
                        self.loads[net].append((inst, mterm))
                elif fields[0] == "B":
                    port, direction, net = fields[1:4]
                    self.ports[port] = (direction, net)
                    if direction == "INPUT":
                        self.driver[net] = ("", port)
                    else:
                        self.loads[net].append(("", port))
                else:
                    raise SystemExit(f"eco: unreadable line in {path}: {line.strip()}")
        print(f"eco: {path}: {len(self.master)} cells, {len(self.ports)} ports")

    def role(self, inst):
        master = self.master[inst]
        if self.kind[inst] in ("register", "macro"):
            return self.kind[inst]
        if master in TIE:
            return "tie"
        if BUFFER.match(master):
            return "buffer"
        if ANTENNA.match(master):
            return "antenna"
        return "logic"

    def inputs(self, inst):
        return sorted((mterm, net) for mterm, (direction, net) in self.pins[inst].items() if direction == "INPUT")


class Signatures:
    """Structural keys of nets, shared between netlists so that equal logic gets equal numbers.
    Registers, macros and ports are matched by name, buffers are looked through and drive
    strengths are ignored."""

    def __init__(self):
        self.table = {}

    def number(self, key):
        return self.table.setdefault(key, len(self.table))

    def of(self, netlist, memo, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            key, waiting = self.key(netlist, memo, current)
            if waiting:
                stack.extend(waiting)
                continue
            memo[current] = self.number(key)
            stack.pop()
        return memo[net]

    def key(self, netlist, memo, net):
        if net not in netlist.driver:
            return ("undriven", net), []
        inst, mterm = netlist.driver[net]
        if inst == "":
            return ("input", mterm), []
        role = netlist.role(inst)
        if role in ("register", "macro"):
            return (role, register_name(inst), mterm), []
        if role == "tie":
            return ("constant", TIE[netlist.master[inst]]), []
        inputs = netlist.inputs(inst)
        waiting = [input_net for _, input_net in inputs if input_net != "-" and input_net not in memo]
        if waiting:
            return None, waiting
        if role == "buffer":
            return ("same", memo[inputs[0][1]]), []
        return ("gate", base(netlist.master[inst]), mterm,
                tuple((pin, memo.get(input_net, -1)) for pin, input_net in inputs)), []


def endpoints(netlist):
    """Register and macro inputs, and output ports, with the net that each one reads."""
    points = {}
    for inst, kind in netlist.kind.items():
        if kind not in ("register", "macro"):
            continue
        for mterm, (direction, net) in netlist.pins[inst].items():
            if direction == "INPUT":
                points[(register_name(inst), mterm)] = net
    for port, (direction, net) in netlist.ports.items():
        if direction == "OUTPUT":
            points[("", port)] = net
    return points


def varied(value):
    """True if a pattern vector is far from constant in two of its three families, so that
    equal vectors can stand for equal functions."""
    families = 0
    for family in range(3):
        ones = bin((value >> (family * PATTERN_BITS)) & ((1 << PATTERN_BITS) - 1)).count("1")
        if 16 <= ones <= PATTERN_BITS - 16:
            families += 1
    return families >= 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="dump of the patched synthesis")
    parser.add_argument("--layout", required=True, help="dump of the released routed database")
    parser.add_argument("--liberty", action="append", required=True, help="cell library for the cell functions")
    parser.add_argument("--tcl", required=True, help="edit script to write")
    parser.add_argument("--report", required=True, help="summary to write")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--scope", action="append", default=[],
                        help="instance prefix of a changed module; its registers are proved one by one")
    parser.add_argument("--skip-port", action="append", default=[], help="output port left as it is")
    args = parser.parse_args()

    new = Netlist(args.new)
    layout = Netlist(args.layout)
    functions = liberty_functions(args.liberty)
    print(f"eco: {len(functions)} cell functions")

    # Register and port names must match, because the cones are joined at them.
    layout_registers = {register_name(inst): inst for inst, kind in layout.kind.items() if kind in ("register", "macro")}
    registers_new = {register_name(inst) for inst, kind in new.kind.items() if kind in ("register", "macro")}
    if registers_new != set(layout_registers):
        added = sorted(registers_new - set(layout_registers))[:10]
        removed = sorted(set(layout_registers) - registers_new)[:10]
        raise SystemExit(f"eco: the patch adds registers {added} or removes {removed}, which this ECO does not place")
    if set(new.ports) != set(layout.ports):
        raise SystemExit("eco: the patch changes the ports")

    # Find the pin of the layout that each endpoint stands for: an output port is read at the
    # input of its first buffer from the logic.
    def layout_pin(point):
        name, mterm = point
        if name:
            inst = layout_registers[name]
            if mterm not in layout.pins[inst]:
                raise SystemExit(f"eco: {name}/{mterm} is not in the layout")
            return inst, mterm
        net = layout.ports[mterm][1]
        pin = None
        while net in layout.driver and layout.driver[net][0] and layout.role(layout.driver[net][0]) == "buffer":
            buffer = layout.driver[net][0]
            pin = (buffer, [m for m, (d, _) in layout.pins[buffer].items() if d == "INPUT"][0])
            net = layout.pins[buffer][pin[1]][1]
        if pin is None:
            raise SystemExit(f"eco: output port {mterm} has no buffer in the layout")
        return pin

    # Compare every endpoint of the patched netlist with the layout on random patterns. Where
    # they agree but the structure differs, prove it, for the outputs, the macro pins and the
    # registers of the changed modules. Registers elsewhere read only unchanged logic; the
    # equivalence check of the finished layout covers them.
    points_new = {point: net for point, net in endpoints(new).items()
                  if not (point[0] == "" and any(re.fullmatch(p.replace("*", ".*"), point[1]) for p in args.skip_port))}
    values_new = {}
    values_layout = {}
    signatures = Signatures()
    memo_new, memo_layout = {}, {}
    changed = []
    proved = 0
    for point, net in sorted(points_new.items()):
        inst, mterm = layout_pin(point)
        layout_net = layout.pins[inst][mterm][1]
        if simulate(new, functions, values_new, net) != simulate(layout, functions, values_layout, layout_net):
            changed.append(point)
            continue
        if signatures.of(new, memo_new, net) == signatures.of(layout, memo_layout, layout_net):
            continue
        in_scope = point[0] == "" or layout.kind[inst] == "macro" \
            or any(point[0].startswith(prefix) for prefix in args.scope)
        if not in_scope:
            continue
        miter = Miter(functions)
        if miter.differ(miter.encode(new, {}, net), miter.encode(layout, {}, layout_net)):
            changed.append(point)
        else:
            proved += 1
    print(f"eco: {len(points_new)} endpoints, {len(changed)} changed, {proved} proved equal by the SAT solver")
    for name, mterm in changed:
        print(f"eco:   changed {name + '/' + mterm if name else 'port ' + mterm}")

    # Index the layout's nets by structure and by function, preferring the net at a gate.
    by_signature = {}
    by_value = {}
    for net, (inst, mterm) in layout.driver.items():
        number = signatures.of(layout, memo_layout, net)
        value = simulate(layout, functions, values_layout, net)
        at_buffer = inst and layout.role(inst) in ("buffer", "antenna")
        if at_buffer:
            by_signature.setdefault(number, net)
            by_value.setdefault(value, net)
        else:
            by_signature[number] = net
            by_value[value] = net
    # Read an input port behind its input buffer, because sign-off wants a buffer on each port.
    for port, (direction, net) in layout.ports.items():
        if direction != "INPUT":
            continue
        buffers = [inst for inst, _ in layout.loads[net] if inst and layout.role(inst) == "buffer"]
        if buffers:
            output = [n for m, (d, n) in layout.pins[buffers[0]].items() if d == "OUTPUT"][0]
            by_signature[signatures.of(layout, memo_layout, net)] = output
            by_value[values_layout[net]] = output

    cells = []
    nets = []
    connections = []
    realized = {}
    refuted = set()
    reused = collections.Counter()

    def constant_of(net):
        driver = new.driver.get(net, ("", ""))[0]
        if driver and new.role(driver) == "tie":
            return TIE[new.master[driver]]
        return None

    # Give each load of a constant a tie cell of its own, as the layout does.
    def new_tie(value):
        master, mterm = TIE_CELL[value]
        name = f"{args.prefix}_cell_{len(cells)}"
        output = f"{args.prefix}_net_{len(nets)}"
        cells.append((name, master))
        nets.append(output)
        connections.append((name, mterm, output))
        return output

    # Build the new cone of a net from the leaves up, reusing what the layout has.
    def realize(net):
        if constant_of(net) is not None:
            return new_tie(constant_of(net))
        stack = [net]
        while stack:
            current = stack[-1]
            if current in realized:
                stack.pop()
                continue
            number = signatures.of(new, memo_new, current)
            value = simulate(new, functions, values_new, current)
            if number in by_signature:
                realized[current] = by_signature[number]
                reused["structure"] += 1
                stack.pop()
                continue
            # Take a net of equal patterns only once the solver has proved it equal.
            if varied(value) and value in by_value and value not in refuted:
                miter = Miter(functions)
                if not miter.differ(miter.encode(new, {}, current), miter.encode(layout, {}, by_value[value])):
                    realized[current] = by_value[value]
                    reused["function"] += 1
                    stack.pop()
                    continue
                refuted.add(value)
            inst, mterm = new.driver.get(current, (None, None))
            if inst is None or inst == "" or new.role(inst) in ("register", "macro"):
                raise SystemExit(f"eco: net {current} of the patched netlist has no match in the layout")
            inputs = [n for _, n in new.inputs(inst) if n != "-"]
            waiting = [n for n in inputs if n not in realized and constant_of(n) is None]
            if waiting:
                stack.extend(waiting)
                continue
            name = f"{args.prefix}_cell_{len(cells)}"
            output = f"{args.prefix}_net_{len(nets)}"
            cells.append((name, new.master[inst]))
            nets.append(output)
            for pin, input_net in new.inputs(inst):
                if input_net == "-":
                    continue
                value_in = constant_of(input_net)
                connections.append((name, pin, realized[input_net] if value_in is None else new_tie(value_in)))
            connections.append((name, mterm, output))
            realized[current] = output
            by_signature[number] = output
            stack.pop()
        return realized[net]

    reconnects = []
    for point in changed:
        inst, mterm = layout_pin(point)
        target = realize(points_new[point])
        current = layout.pins[inst][mterm][1]
        if current == target:
            raise SystemExit(f"eco: {inst}/{mterm} differs but maps to its own net {current}")
        reconnects.append((inst, mterm, current, target))
    print(f"eco: nets reused by structure {reused['structure']}, by function {reused['function']}")

    # Sweep the cells that only fed the old cones.
    loads = {net: list(pins) for net, pins in layout.loads.items()}
    for inst, mterm, current, target in reconnects:
        loads[current].remove((inst, mterm))
    removed = []
    dead = [current for _, _, current, _ in reconnects]
    used = {net for _, _, net in connections}
    while dead:
        net = dead.pop()
        if net in used or net not in layout.driver:
            continue
        readers = [pin for pin in loads.get(net, []) if not (pin[0] and layout.role(pin[0]) == "antenna")]
        if readers:
            continue
        inst, _ = layout.driver[net]
        if not inst or layout.role(inst) not in ("logic", "buffer", "tie") or inst in removed:
            continue
        removed.append(inst)
        removed.extend(pin[0] for pin in loads.get(net, []) if pin[0])
        for pin, input_net in layout.inputs(inst):
            if input_net != "-":
                loads[input_net].remove((inst, pin))
                dead.append(input_net)

    # edit script
    with open(args.tcl, "w") as handle:
        handle.write("# Functional ECO edits, written by flow/eco_cones.py\n")
        for name, master in cells:
            handle.write(f"eco_add_cell {{{name}}} {master}\n")
        for net in nets:
            handle.write(f"eco_add_net {{{net}}}\n")
        for inst, pin, net in connections:
            handle.write(f"eco_connect {{{inst}}} {pin} {{{net}}}\n")
        for inst, mterm, current, target in reconnects:
            handle.write(f"eco_reconnect {{{inst}}} {mterm} {{{target}}}\n")
        for inst in removed:
            handle.write(f"eco_remove_cell {{{inst}}}\n")

    # summary
    with open(args.report, "w") as handle:
        handle.write(f"endpoints {len(points_new)}\n")
        handle.write(f"endpoints_changed {len(changed)}\n")
        for name, mterm in changed:
            handle.write(f"  {name + '/' + mterm if name else 'port ' + mterm}\n")
        handle.write(f"nets_reused_by_structure {reused['structure']}\n")
        handle.write(f"nets_reused_by_function {reused['function']}\n")
        handle.write(f"cells_added {len(cells)}\n")
        for name, master in cells:
            handle.write(f"  {name} {master}\n")
        handle.write(f"cells_removed {len(removed)}\n")
        for inst in removed:
            handle.write(f"  {inst} {layout.master[inst]}\n")
        handle.write(f"pins_reconnected {len(reconnects)}\n")
        for inst, mterm, current, target in reconnects:
            handle.write(f"  {inst}/{mterm}: {current} -> {target}\n")
    print(f"eco: {len(cells)} cells to add, {len(removed)} to remove, {len(reconnects)} pins to reconnect")
    return 0


if __name__ == "__main__":
    sys.exit(main())
