#!/usr/bin/env python3
"""Power of a signed-off database by unit and by kind, at the typical corner on its own workload.

usage: power_report.py RUN_FOLDER NETLIST [--out FILE] [--liberty LIB]
"""
import argparse
import bisect
import collections
import graphlib
import itertools
import json
import os
import pathlib
import re
import sys

LIBERTY = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
# CLK pin slews in the typical timing reports run 0.02 to 0.06 ns, median 0.047 ns.
CLOCK_SLEW_NS = 0.05
DEFINITIONS = f"""\
Combinational cells go to the unit owning most of the registers, clock gates, macros and output
ports that their output reaches through combinational cells (ties: first unit by name); a macro
counts there as its wrapper's unit, its own power is the SRAMs row. The clock tree is every cell
between a clock port and a register or macro clock pin; by sinks, a leaf buffer goes to the unit
of most of its sinks, a buffer above to the one unit below it or else to the shared trunk.
Register clock pins: CLK toggle rate times the CLK energy that OpenSTA sums for an edge leaving
Q as it is (reset and scan off, D = Q, weighted by Q's duty: the when-less table plus the
matching conditional one, at {CLOCK_SLEW_NS} ns slew), at most the flop's internal power. Register data:
the rest of the flop (internal remainder, Q net switching, leakage). Physical: fill, antenna."""
UNITS = [
    (r"g_engine\[(\d+)\]\.u_engine\.(?:ring|g_ring_column)", "engine {} ring"),
    (r"g_engine\[(\d+)\]\.u_engine\.pivot_row", "engine {} pivot row"),
    (r"g_engine\[(\d+)\]\.u_engine\.", "engine {} control"),
    (r"u_decoder\.u_(syndrome|keyequation|chien|forney)\.", "decoder {}"),
    (r"u_decoder\.", "decoder rest"),
    (r"u_selector\.u_(\w+)\.", "selector {}"),
    (r"u_selector\.", "selector"),
    (r"u_injector\.", "injector"),
    (r"u_slots\.", "slot store"),
    (r"u_records\.", "record store"),
    (r"u_stream_(?:in|out)\.|(?:in|out)_", "streams"),
    (r"u_regs\.|reg_", "register port"),
    (r"u_control\.", "control"),
    (r"u_(?:core|cfg)_reset\.", "reset"),
    (r"scan_out", "scan out"),
    (r"spare_", "spares"),
]
KINDS = ["register clock pins", "register data", "combinational", "clock tree", "macros"]
NUMBER = r"-?\d*\.?\d+(?:[eE][-+]?\d+)?"
Group = collections.namedtuple("Group", "kind name attributes groups")


def fail(message):
    sys.exit(f"power_report: {message}")


def unit_of(name):
    for rank, (pattern, label) in enumerate(UNITS):
        match = re.match(pattern, name)
        if match:
            return label.format(*match.groups()), (rank, match.groups())
    fail(f"{name} belongs to no unit")


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/|\\\n", " ", pathlib.Path(path).read_text(), flags=re.S)
    stack = [Group("", "", {}, [])]
    for name, value, kind, argument, opening, closing in re.findall(
            r'(\w+)\s*:\s*("[^"]*"|[^;{}]*);|(\w+)\s*\(([^)]*)\)\s*(\{?)|(\})', text):
        if closing:
            stack.pop()
        elif name or not opening:
            stack[-1].attributes[name or kind] = (value or argument).strip().strip('"')
        else:
            stack[-1].groups.append(Group(kind, argument.strip().strip('"'), {}, []))
            stack.append(stack[-1].groups[-1])
    if len(stack) != 1:
        fail(f"{path}: unbalanced braces")
    return {cell.name: cell for library in stack[0].groups for cell in library.groups if cell.kind == "cell"}


def at_clock_slew(table):
    index, values = ([float(v) for v in re.findall(NUMBER, table.attributes.get(key, ""))]
                     for key in ("index_1", "values"))
    if len(values) == 1 and not index:
        return values[0]
    if len(values) != len(index) or len(index) < 2:
        fail(f"CLK power table {table.name} is not one-dimensional")
    k = min(max(bisect.bisect(index, CLOCK_SLEW_NS), 1), len(index) - 1)
    share = (CLOCK_SLEW_NS - index[k - 1]) / (index[k] - index[k - 1])
    return values[k - 1] + (values[k] - values[k - 1]) * share


def steady_clock_energy(cell):
    """pJ per CLK toggle that keeps Q at 0 and at 1, the tables summed as OpenSTA sums them."""
    pins = [group for group in cell.groups if group.kind == "pin"]
    clock = next(pin for pin in pins if pin.attributes.get("clock") == "true")
    powers = []
    for power in (group for group in clock.groups if group.kind == "internal_power"):
        when = power.attributes.get("when", "")
        if re.search(r"[+|^(]", when.strip("()")):
            fail(f"{cell.name}: cannot read when {when}")
        tables = [at_clock_slew(table) for table in power.groups if table.kind.endswith("_power")]
        powers.append((re.findall(r"(!?)(\w+)", when), sum(tables) / len(tables)))
    inputs = [pin.name for pin in pins if pin.attributes.get("direction") == "input"]
    energies = {False: [], True: []}
    for values in itertools.product((False, True), repeat=len(inputs) + 1):
        state = dict(zip(inputs + ["Q"], values), Q_N=not values[-1])
        if state.get("RESET_B", True) and not state.get("SCE") and state.get("D") == state["Q"]:
            energies[state["Q"]].append(sum(energy for literals, energy in powers
                                            if all(state[pin] != bool(no) for no, pin in literals)))
    return {q: sum(found) / len(found) for q, found in energies.items()}


def table(title, header, rows):
    text = [[str(value) for value in row] for row in [header, *rows]]
    widths = [max(len(row[i]) for row in text) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = ["  ".join([row[0].ljust(widths[0])] + [v.rjust(w) for v, w in zip(row[1:], widths[1:])])
             for row in text]
    return "\n".join([title, "-" * len(title), "", rule, lines[0], rule, *lines[1:], rule, ""])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run", type=pathlib.Path)
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("--out", type=pathlib.Path)
    parser.add_argument("--liberty", default=LIBERTY)
    args = parser.parse_args()

    # inputs
    try:
        figures = json.loads((args.run / "report.json").read_text())["figures"]
        signoff_mw = float(figures["power_mw"])
        power_lines = (args.run / "power/instances.tsv").read_text().splitlines()
        activity_lines = (args.run / "activity/activity.tcl").read_text().splitlines()
        netlist = args.netlist.read_text()
        library, macro_cells = read_liberty(os.path.expandvars(args.liberty)), {}
        for path in sorted((args.run / "power").glob("macro*.lib")):
            macro_cells.update(read_liberty(path))
    except (OSError, KeyError, ValueError, TypeError) as error:
        fail(f"cannot read the inputs: {type(error).__name__} {error}")
    library.update(macro_cells)

    if power_lines[:1] != ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]:
        fail("instances.tsv does not start with its header")
    power = {}
    for number, line in enumerate(power_lines[1:], 2):
        fields = line.split("\t")
        try:
            internal, switching, leakage, total = map(float, fields[2:])
        except ValueError:
            total = None
        # A cut line can still parse, so the parts must add up to the total.
        if total is None or fields[0] in power or \
                abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-18:
            fail(f"instances.tsv line {number} unreadable: {line[:100]}")
        power[fields[0]] = (fields[1], internal, leakage, total)

    # The file ends in the loop that applies the values; everything above it is values.
    activity = {}
    settings = next((n for n, line in enumerate(activity_lines) if not line.startswith('set "')), 0)
    applier = "\n".join(activity_lines[settings:])
    if not settings or "set_power_pin_activity" not in applier or '\nset "' in applier:
        fail(f"activity.tcl line {settings + 1} is neither a value nor the loop that applies them")
    for number, line in enumerate(activity_lines[:settings], 1):
        match = re.fullmatch(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}', line)
        try:
            activity[re.sub(r"\\(.)", r"\1", match[1])] = (float(match[2]), float(match[3]))
        except (TypeError, ValueError):
            fail(f"activity.tcl line {number} unreadable: {line[:100]}")

    # netlist
    ports = {"input": set(), "output": set()}
    declarations = re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", netlist, re.M)
    for kind, high, low, name in declarations:
        bits = range(min(int(low), int(high)), max(int(low), int(high)) + 1) if high else [None]
        ports[kind].update(name if bit is None else f"{name}[{bit}]" for bit in bits)
    inputs, outputs = ports["input"], ports["output"]
    instances = {}
    for cell, name, body in re.findall(r"^\s*(\w+)\s+\\?(\S+)\s*\(\s*(\..*?)\);", netlist, re.M | re.S):
        if cell not in library:
            fail(f"{name} is a {cell}, which no Liberty holds")
        connections = re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body)
        instances[name] = cell, {pin: [net.strip().lstrip("\\") for net in nets.strip("{}").split(",")
                                       if net.strip()] for pin, nets in connections}

    directions = {cell: {pin.name: pin.attributes.get("direction") for pin in group.groups
                         if pin.kind in ("pin", "bus")} for cell, group in library.items()}
    clock_pins = {cell: {pin.name for pin in group.groups if pin.attributes.get("clock") == "true"}
                  for cell, group in library.items()}
    energy = {cell: steady_clock_energy(library[cell]) for cell in {cell for cell, _ in instances.values()}
              if any(group.kind in ("ff", "latch") for group in library[cell].groups)}
    gates = {cell for cell, group in library.items() if "clock_gating_integrated_cell" in group.attributes}
    driver, loads = {}, collections.defaultdict(list)
    for name, (cell, connections) in instances.items():
        for pin, nets in connections.items():
            if pin not in directions[cell]:
                fail(f"{name}: {cell} has no pin {pin}")
            for net in nets:
                if directions[cell][pin] == "output":
                    driver[net] = name
                else:
                    loads[net].append(name)

    # clock tree, walked back from every clock pin
    registers = {name for name, (cell, _) in instances.items() if cell in energy}
    macros = {name for name, (cell, _) in instances.items() if cell in macro_cells}
    below, direct, has_tree_child, clock_root = collections.defaultdict(set), {}, set(), {}
    for sink in sorted(registers | macros):
        cell, connections = instances[sink]
        for pin in clock_pins[cell] & set(connections):
            net, path = connections[pin][0], []
            while net not in inputs:
                if net not in driver:
                    fail(f"clock pin {sink}.{pin} is undriven")
                source_cell, source_pins = instances[driver[net]]
                ins = [p for p in source_pins if directions[source_cell][p] == "input"]
                if not ins:
                    break
                through = clock_pins[source_cell] if source_cell in gates else ins
                if len(through) != 1:
                    fail(f"clock pin {sink}.{pin} passes {driver[net]} ({source_cell})")
                path.append(driver[net])
                net = source_pins[next(iter(through))][0]
            clock_root[sink] = net if net in inputs else None
            if path:
                direct.setdefault(path[0], collections.Counter())[unit_of(sink)[0]] += 1
                has_tree_child.update(path[1:])
                for source in path:
                    below[source].add(unit_of(sink)[0])
    tree = set(below)

    # combinational cells, by the registers, clock gates, macros and ports they reach
    spares = {name for name in instances if name.startswith("spare_")}
    physical = {name for name, (cell, _) in instances.items() if "output" not in directions[cell].values()}
    combinational = set(instances) - registers - macros - tree - spares - physical
    endpoints = registers | macros | {name for name in tree if instances[name][0] in gates} | outputs
    bit = {name: 1 << index for index, name in enumerate(sorted(endpoints, key=unit_of))}
    unit_masks, rank = collections.defaultdict(int), dict(map(unit_of, spares))
    for name in endpoints:
        unit, rank[unit] = unit_of(name)
        unit_masks[unit] |= bit[name]
    children, cone = {}, collections.defaultdict(int)
    for name in combinational:
        cell, connections = instances[name]
        nets = [net for pin, pin_nets in connections.items() if directions[cell][pin] == "output"
                for net in pin_nets]
        children[name] = {load for net in nets for load in loads[net] if load in combinational}
        for load in [load for net in nets for load in loads[net] + ([net] if net in outputs else [])]:
            cone[name] |= bit.get(load, 0)
    try:
        loads_first = list(graphlib.TopologicalSorter(children).static_order())
    except graphlib.CycleError as error:
        fail(f"combinational loop through {' '.join(error.args[1][:4])}")
    row_of = {}
    for name in loads_first:
        for child in children[name]:
            cone[name] |= cone[child]
        counts = {unit: (cone[name] & mask).bit_count() for unit, mask in unit_masks.items()}
        row_of[name] = min(counts, key=lambda unit: (-counts[unit], unit))
        if not counts[row_of[name]]:
            fail(f"{name} reaches no register, clock gate, macro or port")
    for names, row in [(spares, "spares"), (physical, "physical"), (tree, "clock tree"), (macros, "SRAMs")]:
        row_of.update(dict.fromkeys(names, row))
    row_of.update({name: unit_of(name)[0] for name in registers})

    # power by row and kind
    rows, groups = collections.defaultdict(collections.Counter), collections.defaultdict(list)
    cells, flops, leakage_w = collections.Counter(), collections.Counter(), 0.0
    for name, (cell, internal, leakage, total) in power.items():
        if instances.get(name, (cell,))[0] != cell:
            fail(f"{name} is a {instances[name][0]} in the netlist and a {cell} in instances.tsv")
        if name not in instances and (total or "output" in directions.get(cell, {"": "output"}).values()):
            fail(f"{name} ({cell}) is in instances.tsv, not in the netlist, and not a fill cell")
        row, leakage_w = row_of.get(name, "physical"), leakage_w + leakage
        cells[row] += 1
        if name not in registers:
            kind = "macros" if name in macros else "clock tree" if name in tree else "combinational"
            rows[row][kind] += total
            continue
        clock = next(iter(clock_pins[cell]))
        if f"{name}.{clock}" not in activity or f"{name}.Q" not in activity:
            fail(f"{name} has no activity on {clock} or Q")
        rate, (q_rate, q_duty) = activity[f"{name}.{clock}"][0], activity[f"{name}.Q"]
        pin_energy_pj = q_duty * energy[cell][True] + (1 - q_duty) * energy[cell][False]
        clock_w = min(internal, rate * pin_energy_pj * 1e-12)
        rows[row]["register clock pins"] += clock_w
        rows[row]["register data"] += total - clock_w
        flops[row] += 1
        if not name.startswith("g_engine["):
            port_rate = activity.get(clock_root.get(name), (0.0,))[0]
            groups[re.sub(r"\[\d+\]", "[]", name.split("$")[0])].append(
                (total, rate / port_rate if port_rate else 0.0, rate, q_rate))
    missing = set(instances) - set(power)
    if missing:
        fail(f"{len(missing)} netlist instances have no row in instances.tsv, e.g. {min(missing)}")

    by_sinks, tree_cells = collections.Counter(), collections.Counter()
    for name in tree:
        if name in direct and name not in has_tree_child:
            unit = min(direct[name], key=lambda unit: (-direct[name][unit], unit))
        else:
            unit = next(iter(below[name])) if len(below[name]) == 1 else "shared trunk"
        by_sinks[unit] += power[name][3]
        tree_cells[unit] += 1

    # checks
    kind_totals = {kind: sum(kinds[kind] for kinds in rows.values()) for kind in KINDS}
    grand_mw = 1e3 * sum(kind_totals.values())
    if abs(grand_mw - signoff_mw) > 0.01:
        fail(f"the rows add up to {grand_mw:.3f} mW, sign-off reports {signoff_mw:.3f} mW")
    if abs(sum(by_sinks.values()) - kind_totals["clock tree"]) > 1e-9:
        fail("the clock tree by unit does not add up to the clock tree")

    # report
    def mw(watts):
        return f"{1e3 * watts:.3f}"

    row_order = sorted((row for row in rows if row in rank), key=rank.get)
    row_order += [row for row in ("clock tree", "SRAMs", "physical") if row in rows]
    unit_rows = []
    for row in row_order:
        powers = [mw(rows[row][kind]) if kind in rows[row] else "-" for kind in KINDS]
        unit_rows.append([row, cells[row], flops[row], *powers, mw(sum(rows[row].values()))])
    unit_rows.append(["total", sum(cells.values()), sum(flops.values()), *map(mw, kind_totals.values()),
                      f"{grand_mw:.3f}"])
    tree_rows = [[unit, tree_cells[unit], mw(by_sinks[unit])]
                 for unit in sorted(by_sinks, key=lambda unit: rank.get(unit, (len(UNITS),)))]
    kind_rows = [[kind, mw(kind_totals[kind])] for kind in KINDS]
    kind_rows += [["total", f"{grand_mw:.3f}"], ["of which leakage", mw(leakage_w)]]
    signoff = ", ".join(f"{key.split('_power')[0]} {float(figures[key]):.3f}" for key in
                        ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
                        if key in figures)
    group_rows = [[group, len(members), mw(sum(m[0] for m in members)),
                   f"{sum(m[1] for m in members) / len(members):.3f}",
                   f"{2 * sum(m[3] for m in members) / sum(m[2] for m in members):.4f}"
                   if sum(m[2] for m in members) else "-"] for group, members in groups.items()]
    text = "\n".join([
        f"Power of {args.run} at typical on {float(figures.get('workload_ns', 0)) / 1e3:.1f} us of workload: "
        f"{grand_mw:.3f} mW (sign-off {signoff_mw:.3f} mW)", "", DEFINITIONS, "",
        table("By unit, mW", ["unit", "cells", "registers", *KINDS, "total"], unit_rows),
        table("Clock tree by unit of its sinks", ["unit", "cells", "mW"], tree_rows),
        table("By kind", ["kind", "mW"], kind_rows),
        f"Sign-off's own split, mW: {signoff}; total {signoff_mw:.3f}", "",
        table("Register groups outside the engines, top 25 by power",
              ["group", "flops", "mW", "CLK / port", "Q per edge"],
              sorted(group_rows, key=lambda row: -float(row[2]))[:25])])
    print(text)
    if args.out:
        args.out.write_text(text + "\n")


if __name__ == "__main__":
    main()
