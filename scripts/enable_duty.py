#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import subprocess

CLOCK_RESETS = {"clk_core": "rst_core_n", "clk_fabric": "rst_fabric_n", "clk_ring": "rst_ring_n"}
FLOP_TYPES = ("$dff", "$adff", "$dffe", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe", "$dffsr", "$dffsre")
UNARY = {"$not": "~", "$logic_not": "!", "$reduce_and": "&", "$reduce_or": "|", "$reduce_xor": "^",
         "$reduce_xnor": "~^", "$reduce_bool": "|", "$neg": "-", "$pos": "+"}
BINARY = {"$and": "&", "$or": "|", "$xor": "^", "$xnor": "~^", "$logic_and": "&&", "$logic_or": "||",
          "$eq": "==", "$ne": "!=", "$eqx": "===", "$nex": "!==", "$lt": "<", "$le": "<=", "$gt": ">",
          "$ge": ">=", "$add": "+", "$sub": "-", "$mul": "*", "$shl": "<<", "$shr": ">>", "$sshl": "<<<",
          "$sshr": ">>>", "$shift": ">>"}


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--source", default=".")
    parser.add_argument("--test", default="workload")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--period", default="8.695")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--sram-lib", required=True)
    parser.add_argument("--sram-models", nargs="+", required=True)
    return parser.parse_args()


def synthesize(design, work, sram_lib):
    files = " ".join(design["files"])
    script = os.path.join(work, "enables.ys")
    netlist = os.path.join(work, "enables.json")
    with open(script, "w") as out:
        out.write(f"read_liberty -lib {sram_lib}\n")
        out.write(f"read_slang {files} --top {design['top']}\n")
        out.write(f"hierarchy -top {design['top']}\n")
        out.write("proc\nopt -nodffe -nosdff\nopt_dff -nosdff\nopt_clean\nflatten\nopt_clean\n")
        out.write(f"write_json {netlist}\n")
    subprocess.run(["yosys", "-q", "-l", os.path.join(work, "enables.log"), "-s", script], check=True)
    with open(netlist) as data:
        return json.load(data)["modules"][design["top"]]


class Netlist:
    def __init__(self, module):
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.names = collections.defaultdict(list)
        for name, net in module["netnames"].items():
            if net["hide_name"]:
                continue
            offset = net.get("offset", 0)
            upto = net.get("upto", 0)
            width = len(net["bits"])
            for position, bit in enumerate(net["bits"]):
                index = offset + (width - 1 - position if upto else position)
                self.names[bit].append((name, index, width == 1 and offset == 0))
        self.driver = {}
        for cell_name, cell in self.cells.items():
            for port, direction in cell["port_directions"].items():
                if direction == "output":
                    for position, bit in enumerate(cell["connections"][port]):
                        self.driver[bit] = (cell_name, port, position)

    def bit_name(self, bit):
        candidates = self.names.get(bit)
        if not candidates:
            return None
        name, index, scalar = min(candidates, key=lambda item: (item[0].count("."), len(item[0]), item[0]))
        return name if scalar else f"{name}[{index}]"


def reference(name):
    return "sarp_tb.dut." + ".".join(re.findall(r"[^.\[\]]+(?:\[\d+\])*", name))


class Emitter:
    def __init__(self, netlist):
        self.netlist = netlist
        self.wires = {}
        self.order = []
        self.statements = {}
        self.inputs = {}
        self.used = set()

    def bit(self, bit):
        if bit in ("0", "1"):
            return f"1'b{bit}"
        if bit in ("x", "z"):
            return "1'b0"
        name = self.netlist.bit_name(bit)
        if name is not None:
            return reference(name)
        cell_name, port, position = self.netlist.driver[bit]
        wire = self.cell(cell_name)
        self.used.add(wire)
        return f"{wire}[{position}]"

    def vector(self, bits):
        return "{" + ", ".join(self.bit(bit) for bit in reversed(bits)) + "}"

    def cell(self, cell_name):
        if cell_name in self.wires:
            return self.wires[cell_name]
        cell = self.netlist.cells[cell_name]
        kind = cell["type"]
        parameters = {key: int(value, 2) if set(value) <= {"0", "1"} else value
                      for key, value in cell["parameters"].items()}
        connections = cell["connections"]
        wire = f"cone_{len(self.wires)}"
        self.wires[cell_name] = wire
        width = len(connections["Y"])
        outer = self.used
        self.used = set()

        def operand(port):
            text = self.vector(connections[port])
            return f"$signed({text})" if parameters.get(f"{port}_SIGNED") else text

        if kind in UNARY:
            expression = f"{UNARY[kind]}{operand('A')}"
        elif kind in BINARY:
            expression = f"{operand('A')} {BINARY[kind]} {operand('B')}"
        elif kind == "$mux":
            expression = f"{self.bit(connections['S'][0])} ? {self.vector(connections['B'])} : {self.vector(connections['A'])}"
        elif kind == "$pmux":
            expression = self.vector(connections["A"])
            select = connections["S"]
            choices = connections["B"]
            for case in reversed(range(len(select))):
                choice = self.vector(choices[case * width:(case + 1) * width])
                expression = f"{self.bit(select[case])} ? {choice} : ({expression})"
        elif kind == "$bmux":
            select = self.vector(connections["S"])
            choices = self.vector(connections["A"])
            expression = f"{width}'({choices} >> ({select} * {width}))"
        else:
            raise SystemExit(f"enable cone reaches {kind} cell {cell_name}")
        self.statements[wire] = (width, expression)
        self.inputs[wire] = self.used
        self.order.append(wire)
        self.used = outer
        return wire

    def cone(self, bit):
        self.used = set()
        expression = self.bit(bit)
        needed = set()
        pending = list(self.used)
        while pending:
            wire = pending.pop()
            if wire not in needed:
                needed.add(wire)
                pending.extend(self.inputs[wire])
        return expression, [wire for wire in self.order if wire in needed]

    def lines_of(self, bit, seen=None):
        seen = set() if seen is None else seen
        if bit in ("0", "1", "x", "z") or bit in seen or self.netlist.bit_name(bit) is not None:
            return set()
        seen.add(bit)
        cell_name, port, position = self.netlist.driver[bit]
        cell = self.netlist.cells[cell_name]
        found = source_lines(cell)
        for input_port, direction in cell["port_directions"].items():
            if direction == "input":
                for input_bit in cell["connections"][input_port]:
                    found |= self.lines_of(input_bit, seen)
        return found


def cone_leaves(netlist, bit, seen=None):
    seen = set() if seen is None else seen
    if bit in ("0", "1", "x", "z") or bit in seen:
        return set()
    seen.add(bit)
    if netlist.names.get(bit):
        return {name.split(".")[-1] for name, index, scalar in netlist.names[bit]}
    cell = netlist.cells[netlist.driver[bit][0]]
    leaves = set()
    for port, direction in cell["port_directions"].items():
        if direction == "input":
            for input_bit in cell["connections"][port]:
                leaves |= cone_leaves(netlist, input_bit, seen)
    return leaves


def always_block(file_name, line):
    with open(file_name) as source:
        text = source.readlines()
    indent = len(text[line - 1]) - len(text[line - 1].lstrip())
    block = []
    for number in range(line, len(text)):
        current = text[number]
        block.append((number + 1, current.strip()))
        if current.strip() == "end" and len(current) - len(current.lstrip()) == indent:
            break
    return block


def enable_conditions(group, leaves):
    found = []
    for file_name, line in sorted(group["flop_lines"]):
        for number, text in always_block(file_name, line):
            if re.match(r"(end\s+)?(else\s+)?if\s*\(", text) and leaves & set(re.findall(r"\w+", text)):
                found.append((file_name, number, text))
    return found


def gate_enable(group):
    leaf = group["gate"].split(".")[-1]
    for file_name in sorted({file_name for file_name, line in group["flop_lines"]}):
        with open(file_name) as source:
            text = source.read().split("\n")
        for number, line in enumerate(text):
            if re.search(rf"\.gclk\s*\(\s*{re.escape(leaf)}\s*\)", line):
                for back in range(number, max(number - 8, 0), -1):
                    if re.search(r"\.enable\s*\(", text[back]):
                        return [(file_name, back + 1, text[back].strip())]
    return []


def root_clock(netlist, bit, seen=None):
    name = netlist.bit_name(bit)
    if name in netlist.ports:
        return name, None
    seen = set() if seen is None else seen
    seen.add(bit)
    cell_name, port, position = netlist.driver[bit]
    cell = netlist.cells[cell_name]
    if cell["type"] == "$and":
        for input_port in ("A", "B"):
            input_bit = cell["connections"][input_port][0]
            driver = netlist.driver.get(input_bit)
            if driver and netlist.cells[driver[0]]["type"] == "$dlatch":
                continue
            return root_clock(netlist, input_bit, seen)[0], name
    raise SystemExit(f"clock {name} is not a port or a clock gate output")


def instance_files(design):
    modules = {os.path.splitext(os.path.basename(file_name))[0]: file_name for file_name in design["files"]}
    files = {"": modules[design["top"]]}
    for file_name in design["files"]:
        with open(file_name) as source:
            for module, instance in re.findall(r"^\s*(\w+)\s+(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(", source.read(), re.M):
                if module in modules:
                    files[instance] = modules[module]
    return files


def declared_in(name, files):
    parents = [re.sub(r"\[\d+\]$", "", part) for part in name.split(".")[:-1]]
    for part in reversed(parents):
        if part in files:
            return files[part]
    return files[""]


def register_name(netlist, bits, source_file, files, assigned):
    names = set()
    for bit in bits:
        candidates = netlist.names.get(bit, [])
        if candidates:
            names.add(min(candidates, key=lambda item: (declared_in(item[0], files) != source_file,
                                                         item[0].split(".")[-1] not in assigned,
                                                         item[0].count("."), len(item[0])))[0])
    return sorted(names)


def source_lines(cell):
    lines = set()
    for source in cell["attributes"].get("src", "").split("|"):
        match = re.match(r"(.+):(\d+)\.", source)
        if match:
            lines.add((match.group(1), int(match.group(2))))
    return lines


def find_groups(netlist, files):
    groups = collections.OrderedDict()
    for cell_name, cell in sorted(netlist.cells.items()):
        if cell["type"] not in FLOP_TYPES:
            continue
        connections = cell["connections"]
        clock = connections["CLK"][0]
        enable = connections["EN"][0] if "EN" in connections else None
        polarity = int(cell["parameters"].get("EN_POLARITY", "1"), 2) if enable is not None else 1
        port, gate = root_clock(netlist, clock)
        if enable is None and gate is None:
            continue
        key = (clock, enable, polarity)
        group = groups.setdefault(key, {"clock": port, "gate": gate, "gate_bit": clock, "enable": enable,
                                        "polarity": polarity, "flops": 0, "registers": set(), "aliases": set(),
                                        "flop_lines": set()})
        group["flops"] += len(connections["Q"])
        source_file = min(source_lines(cell))[0]
        assigned = set()
        for file_name, line in source_lines(cell):
            for number, text in always_block(file_name, line):
                assigned.update(re.findall(r"(\w+)\s*(?:\[[^]]*\]\s*)*<=", text))
        group["registers"].update(register_name(netlist, connections["Q"], source_file, files, assigned))
        group["aliases"].update(name for bit in connections["Q"] for name, index, scalar in netlist.names.get(bit, []))
        group["flop_lines"].update(source_lines(cell))
    return list(groups.values())


def source_text(file_name, line):
    with open(file_name) as source:
        return source.readlines()[line - 1].strip()


def write_counter(netlist, groups, path):
    emitter = Emitter(netlist)
    body = []
    for number, group in enumerate(groups):
        clock_ref = reference(netlist.bit_name(group["gate_bit"]))
        cones = []
        if group["enable"] is None:
            asserted = "1'b1"
        else:
            level = "" if group["polarity"] else "!"
            expression, cones = emitter.cone(group["enable"])
            asserted = f"{level}{expression}"

        # the cone is evaluated in the clock's own process so that it sees the values the flops sample
        body.append(f"  always @(posedge {clock_ref}) begin : group_{number}")
        for wire in cones:
            body.append(f"    logic [{emitter.statements[wire][0] - 1}:0] {wire};")
        for wire in cones:
            body.append(f"    {wire} = {emitter.statements[wire][1]};")
        body.append(f"    if (started[\"{group['clock']}\"] && {asserted})")
        body.append(f"      loads[{number}]++;")
        body.append("  end")
        body.append("")
    with open(path, "w") as out:
        out.write("module enable_duty_count;\n\n")
        out.write(f"  longint loads [{len(groups)}];\n")
        out.write("  longint cycles [string];\n")
        out.write("  bit started [string];\n\n")
        for clock, reset in CLOCK_RESETS.items():
            out.write(f"  initial started[\"{clock}\"] = 0;\n")
            out.write(f"  initial cycles[\"{clock}\"] = 0;\n")
            out.write(f"  always @(posedge {reference(reset)}) started[\"{clock}\"] = 1;\n")
            out.write(f"  always @(posedge {reference(clock)}) if (started[\"{clock}\"]) cycles[\"{clock}\"]++;\n\n")
        out.write("  initial foreach (loads[i]) loads[i] = 0;\n\n")
        out.write("\n".join(body) + "\n")
        out.write("  final begin\n")
        for clock in CLOCK_RESETS:
            out.write(f"    $display(\"CYCLES {clock} %0d\", cycles[\"{clock}\"]);\n")
        out.write("    foreach (loads[i]) $display(\"LOADS %0d %0d\", i, loads[i]);\n")
        out.write("  end\n\nendmodule\n\n")
        out.write("bind sarp_tb enable_duty_count enable_duty_count ();\n")
    for group in groups:
        group["enable_lines"] = emitter.lines_of(group["enable"]) if group["enable"] is not None else set()
        if group["enable"] is not None:
            group["enable_name"] = netlist.bit_name(group["enable"])


def simulate(design, work, counter, args):
    bench = design["bench"]
    obj = os.path.join(work, "obj")
    command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-DFUNCTIONAL",
               "--x-initial", "unique", "--x-assign", "unique", "-j", args.threads,
               "--Mdir", obj, "--top-module", bench["top"], "-o", "bench", "-Itb", "-Irtl"]
    command += args.sram_models + design["files"] + bench["files"] + [counter]
    subprocess.run(command, check=True, stdout=open(os.path.join(work, "build.log"), "w"), stderr=subprocess.STDOUT)
    log = os.path.join(work, "run.log")
    run = [os.path.join(obj, "bench"), f"+verilator+seed+{args.seed}", f"+test={args.test}", f"+period_ns={args.period}"]
    subprocess.run(run, check=True, stdout=open(log, "w"), stderr=subprocess.STDOUT)
    with open(log) as text:
        return text.read()


def main():
    args = parse_args()
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    os.chdir(args.source)
    with open("design.json") as data:
        design = json.load(data)
    netlist = Netlist(synthesize(design, args.work, args.sram_lib))
    groups = find_groups(netlist, instance_files(design))
    counter = os.path.join(args.work, "enable_duty_count.sv")
    write_counter(netlist, groups, counter)
    log = simulate(design, args.work, counter, args)
    if "BENCH PASS" not in log:
        raise SystemExit(f"testbench did not pass, see {args.work}/run.log")

    cycles = {clock: int(count) for clock, count in re.findall(r"^CYCLES (\S+) (\d+)", log, re.M)}
    loads = {int(number): int(count) for number, count in re.findall(r"^LOADS (\d+) (\d+)", log, re.M)}
    gate_open = {}
    for number, group in enumerate(groups):
        group["loads"] = loads[number]
        group["duty"] = loads[number] / cycles[group["clock"]]
        if group["enable"] is None:
            gate_open[group["gate"]] = group["duty"]
    groups.sort(key=lambda group: (-group["flops"], group["clock"], group["gate"] or "", group.get("enable_name") or ""))

    table = os.path.join(args.work, "duty.tsv")
    columns = ["clock", "gate", "gate_duty", "flops", "registers", "enable_net", "enable_source", "enable_text",
               "register_source", "loads", "cycles", "duty", "aliases"]
    with open(table, "w") as out:
        out.write("\t".join(columns) + "\n")
        for group in groups:
            if group["enable"] is None:
                enable_net = "(clock gate)"
                conditions = gate_enable(group)
            else:
                enable_net = group.get("enable_name") or "(unnamed)"
                conditions = enable_conditions(group, cone_leaves(netlist, group["enable"]))
                if not conditions or group.get("enable_name"):
                    for file_name, line in sorted(group["enable_lines"]):
                        conditions.append((file_name, line, source_text(file_name, line)))
                if group.get("enable_name") and group["enable"] in netlist.driver:
                    driver = netlist.cells[netlist.driver[group["enable"]][0]]
                    if driver["type"] not in FLOP_TYPES:
                        for file_name, line in sorted(source_lines(driver)):
                            conditions.append((file_name, line, source_text(file_name, line)))
            unique = []
            for condition in conditions:
                if condition not in unique:
                    unique.append(condition)
            enable_source = " ".join(f"{file_name}:{line}" for file_name, line, text in unique)
            enable_text = " | ".join(text for file_name, line, text in unique)
            register_source = " ".join(f"{file_name}:{line}" for file_name, line in sorted(group["flop_lines"]))
            row = [group["clock"], group["gate"] or "", f"{gate_open.get(group['gate'], 1.0):.6f}" if group["gate"] else "",
                   str(group["flops"]), " ".join(sorted(group["registers"])), enable_net, enable_source, enable_text,
                   register_source, str(group["loads"]),
                   str(cycles[group["clock"]]), f"{group['duty']:.6f}", " ".join(sorted(group["aliases"]))]
            out.write("\t".join(row) + "\n")
    print(f"{len(groups)} groups written to {table}")


if __name__ == "__main__":
    main()
