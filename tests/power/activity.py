#!/usr/bin/env python3
"""Register, clock gate and SRAM port activity of a workload run"""

import argparse
import json
import os
import re
import sys

SRAM_MODULE = "cor_sram_2p"
GATE_MODULE = "cor_clock_gate"

# The data phase that takes each read port's word, by instance. A ring read is taken by the
# arbiter's read-valid register one cycle after the enable, a dump read by the AHB data phase.
READ_USE = [
    (r"g_ring\[(\d+)\]\.u_bank_a", "u_arbiter_a.read_valid[{0}]"),
    (r"g_ring\[(\d+)\]\.u_bank_b", "u_arbiter_b.read_valid[{0}]"),
    (r"g_dump\[(\d+)\]\.u_buffer", "u_ahb.data_read_buffer && (u_ahb.data_buffer_index == 1'd{0})"),
]


def fail(message):
    print(f"activity: {message}", file=sys.stderr)
    sys.exit(1)


def children(node):
    for value in node.values():
        if isinstance(value, dict):
            yield value
        elif isinstance(value, list):
            for item in value:
                if isinstance(item, dict):
                    yield item


def find(node, kind):
    if node.get("type") == kind:
        yield node
    for child in children(node):
        yield from find(child, kind)


class Tree:
    def __init__(self, tree_file, rtl_dir):
        self.tree = json.load(open(tree_file))
        meta_file = tree_file.replace(".tree.json", ".tree.meta.json")
        files = json.load(open(meta_file))["files"]
        rtl_root = os.path.realpath(os.path.join(rtl_dir, "rtl")) + os.sep
        self.rtl_letters = {letter for letter, entry in files.items()
                            if entry["realpath"].startswith(rtl_root)}
        self.modules = {module["addr"]: module for module in self.tree["modulesp"]}
        self.by_name = {module["name"]: module for module in self.tree["modulesp"]}
        self.types = {}
        self.collect_types(self.tree)

    def collect_types(self, node):
        if "DTYPE" in node.get("type", ""):
            self.types[node["addr"]] = node
        for child in children(node):
            self.collect_types(child)

    def is_rtl(self, module):
        return module["loc"].split(",")[0] in self.rtl_letters

    def width(self, address):
        dtype = self.types.get(address)
        if dtype is None:
            fail(f"no data type {address} in the tree")
        kind = dtype["type"]
        if kind == "BASICDTYPE":
            if "range" in dtype:
                high, low = (int(x) for x in dtype["range"].split(":"))
                return abs(high - low) + 1
            return {"int": 32, "integer": 32, "shortint": 16, "longint": 64, "byte": 8}.get(dtype.get("keyword"), 1)
        if kind in ("PACKARRAYDTYPE", "UNPACKARRAYDTYPE"):
            return self.elements(dtype) * self.width(dtype["refDTypep"])
        if "refDTypep" in dtype:
            return self.width(dtype["refDTypep"])
        if "subDTypep" in dtype:
            return self.width(dtype["subDTypep"])
        fail(f"cannot size data type {kind}")

    @staticmethod
    def bounds(dtype):
        high, low = (int(x) for x in dtype["declRange"].strip("[]").split(":"))
        return high, low

    def elements(self, dtype):
        high, low = self.bounds(dtype)
        return abs(high - low) + 1

    def expression(self, path, address):
        """A packed expression for a variable, unpacked arrays joined in index order."""
        dtype = self.types[address]
        if dtype["type"] != "UNPACKARRAYDTYPE":
            return path
        first, last = self.bounds(dtype)
        step = 1 if last >= first else -1
        parts = [self.expression(f"{path}[{index}]", dtype["refDTypep"])
                 for index in range(first, last + step, step)]
        return "{" + ", ".join(parts) + "}"

    def instances(self, top):
        """Every instance below the top, as (path, module)."""
        found = []

        def walk(node, prefix, scope):
            kind = node.get("type")
            if kind == "CELL":
                module = self.modules[node["modp"]]
                path = ".".join(scope + [node["name"]])
                found.append((prefix + path, module))
                descend(module, prefix + path + ".")
                return
            if kind in ("BEGIN", "GENBLOCK") and node.get("name") and not node.get("unnamed"):
                scope = scope + [node["name"]]
            for child in children(node):
                walk(child, prefix, scope)

        def descend(module, prefix):
            for statement in module.get("stmtsp", []):
                walk(statement, prefix, [])

        descend(self.by_name[top], "")
        return found

    def registers(self, module):
        """Variables loaded in edge-triggered processes, with their scope and sensitivity."""
        declared = {}

        def walk(node, scope):
            kind = node.get("type")
            if kind == "VAR":
                declared[node["addr"]] = (scope, node)
            if kind in ("BEGIN", "GENBLOCK") and node.get("name") and not node.get("unnamed"):
                scope = scope + [node["name"]]
            if kind == "ALWAYS":
                return
            for child in children(node):
                walk(child, scope)

        for statement in module.get("stmtsp", []):
            walk(statement, [])

        found = {}
        for process in find({"stmtsp": module.get("stmtsp", [])}, "ALWAYS"):
            tree = process.get("sentreep")
            if not tree:
                continue
            senses = []
            for item in find(tree[0] if isinstance(tree, list) else tree, "SENITEM"):
                if item.get("edgeType") not in ("POS", "NEG"):
                    continue
                references = list(find(item, "VARREF"))
                if len(references) != 1:
                    fail(f"{module['name']}: an edge on an expression at {item['loc']}")
                senses.append((item["edgeType"], references[0]["varp"]))
            if not senses:
                continue
            for assign in find(process, "ASSIGNDLY"):
                for side in ("lhsp",):
                    for target in assign.get(side, []):
                        for reference in find(target, "VARREF"):
                            if reference.get("access") != "WR" or reference["varp"] not in declared:
                                continue
                            scope, var = declared[reference["varp"]]
                            # skip the simulator's own history of $past
                            if var["name"].startswith(("_V", "__V")):
                                continue
                            name = ".".join(scope + [var["name"]])
                            found[name] = (var, senses)
        return found, declared


def probe(arguments):
    design = json.load(open(os.path.join(arguments.rtl, "design.json")))
    top = design["top"]
    bench = design["bench"]["top"]
    tree = Tree(arguments.tree, arguments.rtl)

    # find the block in the bench
    bench_module = tree.by_name.get(bench)
    if bench_module is None:
        fail(f"no bench module {bench} in the tree")
    cells = [cell for cell in find({"stmtsp": bench_module["stmtsp"]}, "CELL")
             if tree.modules[cell["modp"]]["name"] == top]
    if len(cells) != 1:
        fail(f"expected one instance of {top} in {bench}, found {len(cells)}")
    root = f"{bench}.{cells[0]['name']}"

    signals = []
    index = {}

    def signal(kind, name, expression, width, **extra):
        key = (kind, name)
        if key in index:
            return index[key]
        entry = {"id": f"s{len(signals)}", "kind": kind, "name": name, "expression": expression,
                 "width": width, **extra}
        index[key] = entry["id"]
        signals.append(entry)
        return entry["id"]

    clocks = [clock["port"] for clock in design["clocks"]]
    for port in clocks:
        signal("root", port, f"{root}.{port}", 1)

    # registers of every RTL instance
    modules = [("", tree.by_name[top])] + [(path + ".", module) for path, module in tree.instances(top)]
    for prefix, module in modules:
        if not tree.is_rtl(module):
            continue
        registers, declared = tree.registers(module)
        for name, (var, senses) in sorted(registers.items()):
            clock_ids = []
            for edge, address in senses:
                scope, sense_var = declared[address]
                sense_name = prefix + ".".join(scope + [sense_var["name"]])
                clock_ids.append([edge, signal("sense", sense_name, f"{root}.{sense_name}", 1)])
            path = prefix + name
            signal("register", path, tree.expression(f"{root}.{path}", var["dtypep"]),
                   tree.width(var["dtypep"]), module=module.get("origName", module["name"]),
                   senses=clock_ids)

    # clock gates and SRAM ports
    for path, module in tree.instances(top):
        kind = module.get("origName", module["name"])
        if kind == GATE_MODULE:
            signal("gate_clock", path, f"{root}.{path}.clk", 1)
            signal("gate_enable", path, f"{root}.{path}.enable", 1, clock=index[("gate_clock", path)])
        elif kind == SRAM_MODULE:
            for port in ("a", "b"):
                clock_id = signal("sram_clock", f"{path}.{port}_clk", f"{root}.{path}.{port}_clk", 1)
                signal("sram_enable", f"{path}.{port}_en", f"{root}.{path}.{port}_en", 1,
                       instance=path, port=port, clock=clock_id)
            for pattern, use in READ_USE:
                match = re.fullmatch(pattern, path)
                if match:
                    expression = re.sub(r"\b(u_\w+)", f"{root}.\\1", use.format(*match.groups()))
                    signal("sram_use", f"{path}.b_used", expression, 1, instance=path, port="b",
                           clock=index[("sram_clock", f"{path}.b_clk")])
                    break
            else:
                fail(f"no read use known for the SRAM {path}")

    # write the probe
    lines = ["// Workload trace of registers, clock gates and SRAM ports", "",
             "`timescale 1ns/1ps", "", "module power_probe;",
             "    integer file = 0;", "    longint last = -1;", "    bit ready = 0;",
             "    string name;", ""]
    lines.append("    function automatic void stamp();")
    lines.append("        longint now = longint'($realtime * 1000.0);")
    lines.append("        if (now != last) begin")
    lines.append('            $fwrite(file, "#%0d\\n", now);')
    lines.append("            last = now;")
    lines.append("        end")
    lines.append("    endfunction")
    lines.append("")
    for entry in signals:
        lines.append(f"    wire [{entry['width'] - 1}:0] {entry['id']} = {entry['expression']};")
    lines.append("")
    lines.append("    // open the trace and write its header and first values")
    lines.append("    initial begin")
    lines.append('        if ($value$plusargs("power_vcd=%s", name)) begin')
    lines.append('            file = $fopen(name, "w");')
    lines.append('            if (file == 0) $fatal(1, "power: cannot write %s", name);')
    lines.append('            $display("power: tracing %0d signals into %s", ' + str(len(signals)) + ', name);')
    lines.append('            $fwrite(file, "$timescale 1ps $end\\n$scope module dut $end\\n");')
    for entry in signals:
        lines.append(f'            $fwrite(file, "$var wire {entry["width"]} {entry["id"]} {entry["name"]} $end\\n");')
    lines.append('            $fwrite(file, "$upscope $end\\n$enddefinitions $end\\n");')
    lines.append("            stamp();")
    for entry in signals:
        lines.append(f'            $fwrite(file, "b%b {entry["id"]}\\n", {entry["id"]});')
    lines.append("            ready = 1;")
    lines.append("        end")
    lines.append("    end")
    lines.append("")
    for entry in signals:
        lines.append(f"    always @({entry['id']}) if (ready) begin stamp(); "
                     f"$fwrite(file, \"b%b {entry['id']}\\n\", {entry['id']}); end")
    lines.append("")
    lines.append("    // mark the end, so that a cut trace is seen")
    lines.append("    final if (ready) begin")
    lines.append("        stamp();")
    lines.append('        $fwrite(file, "$comment end of run $end\\n");')
    lines.append("        $fclose(file);")
    lines.append("    end")
    lines.append("endmodule")
    lines.append("")
    lines.append(f"bind {top} power_probe power_probe();")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(arguments.map, "w") as handle:
        json.dump({"root": root, "clocks": clocks, "signals": signals}, handle, indent=1)
    registers = sum(1 for entry in signals if entry["kind"] == "register")
    bits = sum(entry["width"] for entry in signals if entry["kind"] == "register")
    print(f"activity: probe of {len(signals)} signals, {registers} register variables of {bits} bits")


def windows_from_log(log):
    """The whole run, and the span of FIGURE lane_msps (records 3 to 6) when the log shows it."""
    windows = [("whole run", 0, None)]
    if log:
        if not os.path.isfile(log):
            fail(f"no bench log {log}")
        times = {}
        for line in open(log):
            match = re.match(r"\[\s*([\d.]+) us\] record (\d+) checked", line)
            if match:
                times[int(match.group(2))] = round(float(match.group(1)) * 1e6)
        if 3 in times and 6 in times:
            windows.append(("records 3 to 6", times[3], times[6]))
    return windows


def count(arguments):
    mapping = json.load(open(arguments.map))
    signals = {entry["id"]: entry for entry in mapping["signals"]}
    windows = windows_from_log(arguments.log)
    if not os.path.isfile(arguments.vcd):
        fail(f"no trace {arguments.vcd}")

    stream = open(arguments.vcd)
    declared = set()
    for line in stream:
        if line.startswith("$var"):
            declared.add(line.split()[3])
        elif line.startswith("$enddefinitions"):
            break
    else:
        fail(f"{arguments.vcd} has no end of definitions")
    missing = set(signals) - declared
    if missing:
        fail(f"{len(missing)} probe signals are not in the trace, for example {sorted(missing)[:3]}")

    roots = {entry["id"]: entry["name"] for entry in signals.values() if entry["kind"] == "root"}
    edge_signals = {entry["id"] for entry in signals.values() if entry["width"] == 1 and entry["kind"] in
                    ("root", "sense", "gate_clock", "sram_clock")}
    registers = [entry for entry in signals.values() if entry["kind"] == "register"]
    window_count = len(windows)
    zeros = lambda: [0] * window_count

    root_edges = {name: zeros() for name in roots.values()}
    sense_edges = {identifier: {"POS": zeros(), "NEG": zeros()} for identifier in edge_signals}
    sense_roots = {identifier: {} for identifier in edge_signals}
    changes = {entry["id"]: zeros() for entry in registers}
    edge_of = {}
    for entry in registers:
        edge_of[entry["id"]] = entry["senses"]
    samples = {entry["id"]: zeros() for entry in signals.values()
               if entry["kind"] in ("gate_enable", "sram_enable", "sram_use")}
    sampled_by = {}
    for entry in signals.values():
        if entry["id"] in samples:
            sampled_by.setdefault(entry["clock"], []).append(entry["id"])

    values = {}
    batch = {}
    now = 0
    end_seen = False
    last_time = 0

    def active(time):
        return [index for index, (_, start, end) in enumerate(windows)
                if time >= start and (end is None or time < end)]

    def settle(time):
        inside = active(time)
        rising = set()
        falling = set()
        for identifier, value in batch.items():
            if identifier in edge_signals:
                old = values.get(identifier)
                if old == "0" and value == "1":
                    rising.add(identifier)
                elif old == "1" and value == "0":
                    falling.add(identifier)
        if inside:
            rising_roots = [roots[identifier] for identifier in rising if identifier in roots]
            for name in rising_roots:
                for index in inside:
                    root_edges[name][index] += 1
            for identifier in rising:
                for index in inside:
                    sense_edges[identifier]["POS"][index] += 1
                for name in rising_roots:
                    sense_roots[identifier][name] = sense_roots[identifier].get(name, 0) + 1
                # sample enables and uses ahead of the edge
                for sampled in sampled_by.get(identifier, ()):
                    if values.get(sampled) == "1":
                        for index in inside:
                            samples[sampled][index] += 1
            for identifier in falling:
                for index in inside:
                    sense_edges[identifier]["NEG"][index] += 1
            for identifier, value in batch.items():
                if identifier in changes and value != values.get(identifier):
                    if any((rising if edge == "POS" else falling).__contains__(sense)
                           for edge, sense in edge_of[identifier]):
                        for index in inside:
                            changes[identifier][index] += 1
        values.update(batch)
        batch.clear()

    for line in stream:
        first = line[:1]
        if first == "#":
            settle(now)
            now = int(line[1:])
            last_time = now
        elif first == "b":
            value, identifier = line[1:].split()
            batch[identifier] = value
        elif first in "01xz":
            batch[line[1:].strip()] = first
        elif line.startswith("$comment end of run"):
            end_seen = True
    settle(now)
    if not end_seen:
        fail(f"{arguments.vcd} ends at {last_time} ps without the end-of-run mark, so it was cut")
    windows = [(name, start, end if end is not None else last_time) for name, start, end in windows]

    # clock of each register: the sense that toggles most, and the root it keeps time with
    def clock_of(entry):
        best = max(entry["senses"], key=lambda sense: sense_edges[sense[1]][sense[0]][0])
        edge, identifier = best
        tally = sense_roots[identifier]
        if not tally:
            fail(f"{entry['name']}: its clock {signals[identifier]['name']} never rose with a block clock")
        root = max(tally, key=tally.get)
        return identifier, edge, root

    banks = {}
    for entry in registers:
        identifier, edge, root = clock_of(entry)
        name = re.sub(arguments.collapse, lambda match: match.group(0).split("[")[0] + "[*]", entry["name"]) \
            if arguments.collapse else entry["name"]
        bank = banks.setdefault(name, {"name": name, "module": entry["module"], "width": entry["width"],
                                       "instances": 0, "clock": root, "clock_signal": signals[identifier]["name"],
                                       "changes": zeros(), "clock_edges": zeros(), "root_edges": zeros()})
        if bank["width"] != entry["width"] or bank["clock"] != root:
            fail(f"{entry['name']} differs in width or clock from the other instances of {name}")
        bank["instances"] += 1
        for index in range(window_count):
            bank["changes"][index] += changes[entry["id"]][index]
            bank["clock_edges"][index] += sense_edges[identifier][edge][index]
            bank["root_edges"][index] += root_edges[root][index]
    for name, edges in root_edges.items():
        if edges[0] == 0:
            fail(f"the block clock {name} never rose in the trace")
    for bank in banks.values():
        bank["clock_on"] = [edges / total for edges, total in zip(bank["clock_edges"], bank["root_edges"])]
        bank["change"] = [change / total for change, total in zip(bank["changes"], bank["root_edges"])]

    def root_for(identifier):
        tally = sense_roots[identifier]
        if not tally:
            fail(f"{signals[identifier]['name']} never rose with a block clock")
        return max(tally, key=tally.get)

    gates = []
    for entry in signals.values():
        if entry["kind"] == "gate_enable":
            root = root_for(entry["clock"])
            gates.append({"instance": entry["name"], "clock": root,
                          "edges": sense_edges[entry["clock"]]["POS"],
                          "enable": [high / edges if edges else 0.0 for high, edges in
                                     zip(samples[entry["id"]], sense_edges[entry["clock"]]["POS"])]})
    ports = []
    for entry in signals.values():
        if entry["kind"] != "sram_enable":
            continue
        root = root_for(entry["clock"])
        edges = root_edges[root]
        used_id = next((other["id"] for other in signals.values() if other["kind"] == "sram_use"
                        and other["instance"] == entry["instance"] and other["port"] == entry["port"]), None)
        enabled = samples[entry["id"]]
        moved = samples[used_id] if used_id else enabled
        ports.append({"instance": entry["instance"], "port": entry["port"], "clock": root,
                      "direction": "read" if used_id else "write",
                      "enabled": [high / total for high, total in zip(enabled, edges)],
                      "moved": [high / total for high, total in zip(moved, edges)]})

    result = {"windows": [{"name": name, "start_ns": start / 1000, "end_ns": end / 1000,
                           "edges": {clock: root_edges[clock][index] for clock in root_edges}}
                          for index, (name, start, end) in enumerate(windows)],
              "banks": sorted(banks.values(), key=lambda bank: bank["name"]),
              "gates": gates, "ports": ports}
    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump(result, handle, indent=1)
    report(result)


def table(title, header, rows):
    print(f".. list-table:: {title}\n   :header-rows: 1\n")
    for row in [header] + rows:
        print("   * - " + "\n     - ".join(str(cell) for cell in row))
    print()


def report(result):
    windows = result["windows"]
    table("Measurement windows", ["Window", "From (ns)", "To (ns)"] + [f"{clock} edges" for clock in windows[0]["edges"]],
          [[window["name"], f"{window['start_ns']:.3f}", f"{window['end_ns']:.3f}"]
           + [window["edges"][clock] for clock in window["edges"]] for window in windows])
    names = [window["name"] for window in windows]
    table("Register banks", ["Bank", "Width", "Instances", "Clock", "Clock on"]
          + [f"Changes, {name}" for name in names],
          [[bank["name"], bank["width"], bank["instances"], bank["clock"], f"{bank['clock_on'][0]:.3f}"]
           + [f"{value:.4f}" for value in bank["change"]] for bank in result["banks"]])
    table("Clock gates", ["Instance", "Clock"] + [f"Enable high, {name}" for name in names],
          [[gate["instance"], gate["clock"]] + [f"{value:.4f}" for value in gate["enable"]]
           for gate in result["gates"]])
    table("SRAM ports", ["Instance", "Port", "Clock", "Use"]
          + [f"Enabled, {name}" for name in names] + [f"Moved, {name}" for name in names],
          [[port["instance"], port["port"], port["clock"], port["direction"]]
           + [f"{value:.4f}" for value in port["enabled"]] + [f"{value:.4f}" for value in port["moved"]]
           for port in result["ports"]])
    bits = sum(bank["width"] * bank["instances"] for bank in result["banks"])
    print(f"activity: {len(result['banks'])} banks of {bits} bits, {len(result['gates'])} clock gates, "
          f"{len(result['ports'])} SRAM ports")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("probe", help="write the trace probe from the elaborated tree")
    make.add_argument("--tree", required=True)
    make.add_argument("--rtl", required=True)
    make.add_argument("--out", required=True)
    make.add_argument("--map", required=True)
    measure = commands.add_parser("count", help="count loads, enables and moves in a trace")
    measure.add_argument("--map", required=True)
    measure.add_argument("--vcd", required=True)
    measure.add_argument("--log")
    measure.add_argument("--json")
    measure.add_argument("--collapse", default=r"g_lane\[\d+\]",
                         help="generate blocks whose instances are reported once")
    arguments = parser.parse_args()
    for name in ("tree", "map") if arguments.command == "probe" else ("map",):
        path = getattr(arguments, name)
        if arguments.command == "probe" and name == "map":
            continue
        if not os.path.isfile(path):
            fail(f"no {name} file {path}")
    probe(arguments) if arguments.command == "probe" else count(arguments)


if __name__ == "__main__":
    main()
