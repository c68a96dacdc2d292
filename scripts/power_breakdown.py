#!/usr/bin/env python3
import argparse
import collections
import json
import re

SIGNOFF_GROUPS = [
    ("clock network", "clock_power_mw", {"clock_buffer", "clock_load", "clock_gate"}),
    ("registers", "sequential_power_mw", {"flop_gated", "flop_enable", "flop_other"}),
    ("combinational", "combinational_power_mw", {"logic", "enable_mux", "repair", "tie", "antenna", "fill", "tap"}),
    ("SRAMs", "macro_power_mw", {"sram"}),
]
KIND_NAMES = {
    "clock_buffer": "clock buffers",
    "clock_load": "dummy loads (clkload)",
    "clock_gate": "clock gates (sg13g2_slgcp_1)",
    "flop_gated": "flops behind a clock gate",
    "flop_enable": "flops with a recirculating enable",
    "flop_other": "other flops",
    "enable_mux": "enable multiplexers",
    "logic": "other combinational cells",
    "repair": "repair and buffer cells of the flow",
    "sram": "SRAMs",
    "tie": "tie cells",
    "antenna": "antenna diodes",
    "fill": "fill cells",
    "tap": "tap cells",
}


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kinds", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--duty")
    parser.add_argument("--minimum-flops", type=int, default=8)
    return parser.parse_args()


def read_table(path):
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        return [dict(zip(header, line.rstrip("\n").split("\t"))) for line in table]


def show(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    print(title)
    for row in [header] + rows:
        print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    print()


def mw(watts):
    return f"{watts * 1e3:.3f}"


def uw(watts, count):
    return f"{watts * 1e6 / count:.2f}" if count else "-"


def summed(cells, key):
    power = collections.defaultdict(float)
    count = collections.Counter()
    for cell in cells:
        power[key(cell)] += cell["power"]
        count[key(cell)] += 1
    return power, count


def matching(flops, names):
    pattern = re.compile("|".join(re.escape(name) + r"(\[|\$)" for name in names))
    return [cell for cell in flops if pattern.match(cell["instance"])]


def main():
    args = parse_args()
    power = {row["instance"]: row for row in read_table(args.instances)}
    cells = []
    for row in read_table(args.kinds):
        if row["instance"] not in power:
            raise SystemExit(f"{row['instance']} is not in the power table")
        cells.append(dict(row, power=float(power.pop(row["instance"])["total_w"])))
    if power:
        raise SystemExit(f"{len(power)} instances of the power table are not in the database, first {next(iter(power))}")
    with open(args.report) as data:
        report = json.load(data)["figures"]
    total = sum(cell["power"] for cell in cells)

    # sign-off groups
    by_kind, kind_count = summed(cells, lambda cell: cell["kind"])
    rows = []
    for name, figure, kinds in SIGNOFF_GROUPS:
        group = sum(by_kind[kind] for kind in kinds)
        rows.append([name, mw(group), f"{report[figure]:.3f}", f"{group * 1e3 - report[figure]:+.4f}"])
    rows.append(["total", mw(total), f"{report['power_mw']:.3f}", f"{total * 1e3 - report['power_mw']:+.4f}"])
    show("sign-off groups (mW)", ["group", "sum of instances", "sign-off", "difference"], rows)

    rows = []
    for name, figure, kinds in SIGNOFF_GROUPS:
        for kind in sorted(kinds, key=lambda kind: -by_kind[kind]):
            if kind_count[kind]:
                rows.append([KIND_NAMES[kind], kind_count[kind], mw(by_kind[kind]),
                             f"{100 * by_kind[kind] / total:.1f}", uw(by_kind[kind], kind_count[kind])])
    show("kinds", ["kind", "instances", "mW", "%", "uW each"], rows)

    # clock trees
    tree = [cell for cell in cells if cell["kind"] in ("clock_buffer", "clock_load", "clock_gate")]
    gate_clock = {cell["instance"]: cell["detail"].split()[1] for cell in tree if cell["kind"] == "clock_gate"}

    def branch(cell):
        root_kind, root, level = cell["detail"].split()
        clock = root if root_kind == "port" else gate_clock[root]
        return (clock, "port" if root_kind == "port" else "clock gate", int(level))

    buffers = [cell for cell in tree if cell["kind"] == "clock_buffer"]
    level_power, level_count = summed(buffers, branch)
    rows = [[clock, root, level, level_count[key], mw(level_power[key]), uw(level_power[key], level_count[key])]
            for key in sorted(level_power) for clock, root, level in [key]]
    show("clock buffers by tree level", ["clock", "counted from", "level", "buffers", "mW", "uW each"], rows)

    clock_power, clock_count = summed(tree, lambda cell: (branch(cell)[0], branch(cell)[1], KIND_NAMES[cell["kind"]]))
    rows = [[clock, root, kind, clock_count[key], mw(clock_power[key])]
            for key in sorted(clock_power) for clock, root, kind in [key]]
    show("clock trees", ["clock", "counted from", "kind", "instances", "mW"], rows)

    cell_power, cell_count = summed(tree, lambda cell: (cell["kind"], cell["cell"]))
    rows = [[KIND_NAMES[kind], name, cell_count[(kind, name)], mw(cell_power[(kind, name)]),
             uw(cell_power[(kind, name)], cell_count[(kind, name)])]
            for kind, name in sorted(cell_power, key=lambda key: -cell_power[key])]
    show("clock tree cells by cell", ["kind", "cell", "instances", "mW", "uW each"], rows)

    names = collections.Counter(re.sub(r"\d+", "N", cell["instance"].split(".")[-1]) for cell in buffers)
    show("clock buffer names", ["name", "buffers"], [[name, count] for name, count in names.most_common()])

    gates = sorted((cell for cell in tree if cell["kind"] == "clock_gate"), key=lambda cell: cell["instance"])
    rows = [[cell["instance"], f"{cell['power'] * 1e6:.2f}"] for cell in gates]
    rows.append(["mean", uw(sum(cell["power"] for cell in gates), len(gates))])
    show("clock gates", ["instance", "uW"], rows)

    # registers
    flops = [cell for cell in cells if cell["kind"].startswith("flop_")]
    flop_power, flop_count = summed(flops, lambda cell: (cell["kind"], cell["detail"] if cell["kind"] != "flop_gated" else ""))
    rows = [[KIND_NAMES[kind], detail, flop_count[(kind, detail)], mw(flop_power[(kind, detail)]),
             uw(flop_power[(kind, detail)], flop_count[(kind, detail)])] for kind, detail in sorted(flop_power)]
    show("flops", ["kind", "clock", "flops", "mW", "uW each"], rows)

    gated_power, gated_count = summed([cell for cell in flops if cell["kind"] == "flop_gated"], lambda cell: cell["detail"])
    rows = [[gate, gated_count[gate], mw(gated_power[gate]), uw(gated_power[gate], gated_count[gate])] for gate in sorted(gated_power)]
    show("flops behind each clock gate", ["clock gate", "flops", "mW", "uW each"], rows)

    # enable multiplexers
    muxes = [cell for cell in cells if cell["kind"] == "enable_mux"]
    served = {cell["detail"] for cell in muxes}
    mux_power, mux_count = summed(muxes, lambda cell: cell["cell"])
    rows = [[name, mux_count[name], mw(mux_power[name]), uw(mux_power[name], mux_count[name])]
            for name in sorted(mux_power, key=lambda name: -mux_power[name])]
    all_power = sum(cell["power"] for cell in muxes)
    rows.append(["all", len(muxes), mw(all_power), uw(all_power, len(muxes))])
    rows.append([f"per enabled flop ({len(served)})", "", "", uw(all_power, len(served))])
    show("enable multiplexers", ["cell", "instances", "mW", "uW each"], rows)

    # combinational cells by unit
    logic = [cell for cell in cells if cell["kind"] == "logic"]
    unit_power, unit_count = summed(logic, lambda cell: cell["detail"])
    rows = [[unit, unit_count[unit], mw(unit_power[unit]), uw(unit_power[unit], unit_count[unit])]
            for unit in sorted(unit_power, key=lambda unit: -unit_power[unit])]
    show("combinational cells by unit", ["unit", "cells", "mW", "uW each"], rows)

    repair = [cell for cell in cells if cell["kind"] == "repair"]
    origin_power, origin_count = summed(repair, lambda cell: cell["detail"].split()[0])
    rows = [[origin, origin_count[origin], mw(origin_power[origin]), uw(origin_power[origin], origin_count[origin])]
            for origin in sorted(origin_power, key=lambda origin: -origin_power[origin])]
    show("repair and buffer cells by name", ["name", "cells", "mW", "uW each"], rows)

    unit_power, unit_count = summed(repair, lambda cell: (cell["detail"].split()[0], cell["detail"].split()[1]))
    rows = [[origin, unit, unit_count[(origin, unit)], mw(unit_power[(origin, unit)])]
            for origin, unit in sorted(unit_power, key=lambda key: -unit_power[key])[:15]]
    show("repair and buffer cells by unit that they feed", ["name", "unit", "cells", "mW"], rows)

    rows = [[cell["instance"], f"{cell['power'] * 1e3:.3f}"] for cell in sorted(cells, key=lambda cell: cell["instance"]) if cell["kind"] == "sram"]
    show("SRAMs", ["instance", "mW"], rows)

    # load enable groups
    # Registers that several groups share by name (one enable per array row)
    # are matched together, so only the mean power of their flops is shown.
    if args.duty:
        groups = [group for group in read_table(args.duty) if int(group["flops"]) >= args.minimum_flops]
        sharing = collections.Counter(group["registers"] for group in groups)
        rows = []
        for group in groups:
            registers = group["registers"].split()
            matched = matching(flops, registers)
            if 2 * len(matched) < int(group["flops"]):
                matched = matching(flops, registers + group["aliases"].split())
            found = f"{len(matched)} in {sharing[group['registers']]}" if sharing[group["registers"]] > 1 else len(matched)
            rows.append([group["clock"], group["flops"], found, uw(sum(cell["power"] for cell in matched), len(matched)),
                         f"{100 * float(group['duty']):.3f}", group["gate"] or "-", group["enable_net"], " ".join(registers)])
        show("load enable groups", ["clock", "flops", "netlist flops", "uW each", "duty %", "clock gate", "enable", "registers"], rows)


if __name__ == "__main__":
    main()
