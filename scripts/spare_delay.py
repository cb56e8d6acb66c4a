#!/usr/bin/env python3
"""Delay that a fix through a spare cell adds to a path, from the slow Liberty's tables."""

import argparse
import math
import os
import pathlib
import re
import shlex
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from kit_update import parse_liberty  # noqa: E402

SPARE_CELLS = ["sg13g2_buf_4", "sg13g2_inv_2", "sg13g2_nand2_2", "sg13g2_nor2_2", "sg13g2_and2_2",
               "sg13g2_or2_2", "sg13g2_a21oi_1", "sg13g2_o21ai_1", "sg13g2_mux2_1", "sg13g2_xor2_1"]
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")

# A single-pole step takes ln 4 time constants from 20% to 80%, the Liberty's slew points
RAMP = math.log(4.0)

# Installs that the header names by their variable
INSTALL_VARIABLES = ("PDK_ROOT", "FLOW_HOME")


def fail(message):
    sys.exit(f"spare_delay: {message}")


# Header

def named_path(path):
    """An input as the header names it: under $PDK_ROOT or $FLOW_HOME, or as given when relative."""
    if not os.path.isabs(path):
        return shlex.quote(path)
    for form in (os.path.abspath, os.path.realpath):
        for name in INSTALL_VARIABLES:
            root = os.environ.get(name)
            if not root:
                continue
            rest = os.path.relpath(form(path), form(root))
            if rest != os.curdir and not rest.startswith(os.pardir):
                return f"${name}/{shlex.quote(rest)}"
    fail(f"{path} is under neither $PDK_ROOT nor $FLOW_HOME; give it there or relative to the repository")


def header_command(argv, paths):
    """The command line, with each of the inputs named through its variable."""
    words = ["scripts/spare_delay.py"]
    for word in argv:
        option, equals, value = word.partition("=")
        if word in paths:
            words.append(named_path(word))
        elif option.startswith("--") and equals and value in paths:
            words.append(f"{option}={named_path(value)}")
        else:
            words.append(shlex.quote(word))
    return " ".join(words)


# Liberty

def numbers(text):
    return [float(value) for value in re.split(r"[\s,]+", text.strip()) if value]


class Table:
    def __init__(self, group, templates, where):
        template = templates.get(group.args[0], {}) if group.args else {}
        variables = [template.get("variable_1"), template.get("variable_2")]
        first = numbers(" ".join(group.get("index_1", template.get("index_1", []))))
        second = numbers(" ".join(group.get("index_2", template.get("index_2", []))))
        rows = [numbers(row) for row in group.get("values", [])]
        if variables != ["input_net_transition", "total_output_net_capacitance"]:
            fail(f"{where}: table template {group.args} has the axes {variables}")
        if len(rows) != len(first) or any(len(row) != len(second) for row in rows):
            fail(f"{where}: table is not {len(first)} x {len(second)}")
        self.slews, self.loads, self.rows = first, second, rows

    def __call__(self, slew, load):
        row, row_share = bracket(self.slews, slew)
        column, column_share = bracket(self.loads, load)
        lower = self.rows[row]
        upper = self.rows[row + 1]
        low = lower[column] + (lower[column + 1] - lower[column]) * column_share
        high = upper[column] + (upper[column + 1] - upper[column]) * column_share
        return low + (high - low) * row_share


def bracket(points, value):
    """Segment of an axis that holds value, and the share along it; outside the axis the end segment extends."""
    number = 0
    while number < len(points) - 2 and value > points[number + 1]:
        number += 1
    return number, (value - points[number]) / (points[number + 1] - points[number])


class Cell:
    def __init__(self, group, templates, library_path):
        self.name = group.args[0]
        where = f"{library_path}: {self.name}"
        pins = group.all("pin")
        self.inputs = {}
        for pin in pins:
            if pin.get("direction") != "input":
                continue
            values = [float(pin.get(name)) for name in ("capacitance", "rise_capacitance", "fall_capacitance")
                      if pin.get(name) is not None]
            if not values:
                fail(f"{where}: input {pin.args[0]} has no capacitance")
            self.inputs[pin.args[0]] = max(values)
        outputs = [pin for pin in pins if pin.get("direction") == "output"]
        if not self.inputs or len(outputs) != 1:
            fail(f"{where}: {len(self.inputs)} inputs and {len(outputs)} outputs, where one output is expected")

        # Every input must have a combinational arc with all four tables
        self.arcs = []
        for timing in outputs[0].all("timing"):
            if timing.get("timing_type", "combinational") != "combinational":
                continue
            related = timing.get("related_pin")
            tables = {group.kind: group for group in timing.groups if group.kind in TABLES}
            missing = [kind for kind in TABLES if kind not in tables]
            if missing:
                fail(f"{where}: arc {related} -> {outputs[0].args[0]} has no {' or '.join(missing)} table")
            self.arcs.append({kind: Table(tables[kind], templates, f"{where} {related} {kind}") for kind in TABLES})
        timed = {timing.get("related_pin") for timing in outputs[0].all("timing")}
        for pin in self.inputs:
            if pin not in timed:
                fail(f"{where}: input {pin} has no timing arc to {outputs[0].args[0]}")

    def delay(self, slew, load):
        """Worst delay and worst output slew over every arc, rise and fall."""
        delay = max(max(arc["cell_rise"](slew, load), arc["cell_fall"](slew, load)) for arc in self.arcs)
        transition = max(max(arc["rise_transition"](slew, load), arc["fall_transition"](slew, load))
                         for arc in self.arcs)
        return delay, transition

    def growth(self, before, after):
        """Largest growth of an arc's rise or fall delay from one (slew, load) to another."""
        return max(arc[kind](*after) - arc[kind](*before)
                   for arc in self.arcs for kind in ("cell_rise", "cell_fall"))

    def pin_load(self):
        return max(self.inputs.values())


def read_cells(path, names):
    library = parse_liberty(path)
    units = (library.get("time_unit"), " ".join(library.get("capacitive_load_unit", [])),
             library.get("pulling_resistance_unit"))
    if units != ("1ns", "1 pf", "1kohm"):
        fail(f"{path}: units {units}, where ns, pF and kohm are expected")
    templates = {group.args[0]: group.attributes for group in library.all("lu_table_template")}
    groups = {group.args[0]: group for group in library.all("cell")}
    cells = {}
    for name in names:
        if name not in groups:
            fail(f"{path}: no cell {name}")
        cells[name] = Cell(groups[name], templates, path)
    return cells


# Wire

def read_layers(path, names):
    """Resistance (kohm/um) and capacitance (pF/um) of each layer, in the Liberty's units as set_layer_rc takes them."""
    layers = {}
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if "set_layer_rc" not in words or "-layer" not in words:
            continue
        options = dict(zip(words[words.index("set_layer_rc") + 1::2], words[words.index("set_layer_rc") + 2::2]))
        try:
            layers[options["-layer"]] = (float(options["-resistance"]), float(options["-capacitance"]))
        except (KeyError, ValueError):
            fail(f"{path}: no resistance or capacitance in: {line.strip()}")
    missing = [name for name in names if name not in layers]
    if missing:
        fail(f"{path}: no layer {', '.join(missing)}")
    return [layers[name] for name in names]


class Wire:
    """A route of Manhattan length d in equal legs on the given layers."""

    def __init__(self, layers, length):
        self.legs = [(resistance * length / len(layers), capacitance * length / len(layers))
                     for resistance, capacitance in layers]
        self.capacitance = sum(capacitance for _, capacitance in self.legs)

    def elmore(self, load):
        """Elmore delay from the driver to a pin load at the far end, in the worse order of the legs."""
        worst = 0.0
        for legs in (self.legs, self.legs[::-1]):
            delay = 0.0
            downstream = self.capacitance + load
            for resistance, capacitance in legs:
                delay += resistance * (downstream - capacitance / 2)
                downstream -= capacitance
            worst = max(worst, delay)
        return worst


def ramp(transition, elmore):
    return math.hypot(transition, RAMP * elmore)


# Fix through a spare

def fix(driver, spare, load_pin, wire, slew, next_stages):
    """One fix: the driver takes the wire out to the spare, the spare drives the wire back to a pin."""
    spare_pin = spare.pin_load()
    driver_load = load_pin + wire.capacitance + spare_pin
    driver_growth = driver.growth((slew, load_pin), (slew, driver_load))
    _, driver_transition = driver.delay(slew, driver_load)
    out = wire.elmore(spare_pin)
    spare_slew = max(slew, ramp(driver_transition, out))
    spare_delay, spare_transition = spare.delay(spare_slew, wire.capacitance + load_pin)
    back = wire.elmore(load_pin)
    arrival_slew = ramp(spare_transition, back)

    # The next stage was timed at the nominal slew and now sees the fix's, from one pin
    # to a net as long as the fix's
    next_growth = 0.0
    for stage in next_stages:
        for load in (load_pin, wire.capacitance + load_pin):
            next_growth = max(next_growth, stage.growth((slew, load), (arrival_slew, load)))

    added = driver_growth + out + spare_delay + back
    return {
        "pin": spare_pin, "driver": driver_growth, "out": out, "spare_slew": spare_slew, "spare": spare_delay,
        "back": back, "added": added, "slew": arrival_slew, "next": next_growth, "total": added + next_growth,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True, help="slow-corner Liberty")
    parser.add_argument("--layer-rc", required=True, help="set_layer_rc file of the slow corner")
    parser.add_argument("--near", type=float, required=True, help="near cluster distance, um")
    parser.add_argument("--remote", type=float, required=True, help="remote cluster distance, um")
    parser.add_argument("--remote-source", default="", help="where the remote distance comes from")
    parser.add_argument("--layers", default="Metal2,Metal3")
    parser.add_argument("--driver", default="sg13g2_nand2_2", help="the path's driver")
    parser.add_argument("--load-cell", default="sg13g2_nand2_2", help="cell whose input the spare drives")
    parser.add_argument("--slew", type=float, default=0.3, help="input slew, ns")
    parser.add_argument("--output", help="file for the table")
    args = parser.parse_args()
    command = header_command(sys.argv[1:], {args.liberty, args.layer_rc})

    layer_names = args.layers.split(",")
    layers = read_layers(args.layer_rc, layer_names)
    names = list(dict.fromkeys(SPARE_CELLS + [args.driver, args.load_cell]))
    cells = read_cells(pathlib.Path(args.liberty), names)
    driver = cells[args.driver]
    load_pin = cells[args.load_cell].pin_load()
    next_stages = [cells[name] for name in SPARE_CELLS]
    distances = [("near", args.near), ("remote", args.remote)]

    lines = [f"Generated by {command}", ""]
    lines.append("Slow corner. Wire in equal legs on " + " and ".join(
        f"{name} ({resistance * 1000:.3f} ohm/um, {capacitance * 1000:.4f} fF/um)"
        for name, (resistance, capacitance) in zip(layer_names, layers)) + ".")
    lines.append(f"Input slew {args.slew:.3f} ns. The path's driver is {args.driver}, whose own load is one "
                 f"{args.load_cell} input ({load_pin * 1000:.2f} fF), the pin that the spare drives at the end.")
    lines.append("Delays in ns, capacitance in fF. Every figure is the worst over the cell's arcs, rise and fall.")
    for label, length in distances:
        detail = f", {args.remote_source}" if label == "remote" and args.remote_source else ""
        lines.append(f"{label}: {length:.0f} um each way{detail}, "
                     f"{Wire(layers, length).capacitance * 1000:.2f} fF of wire each way")

    worst = {}
    heading = (f"{'cell':16s} {'dist':>6s} {'pin':>5s} {'driver':>7s} {'out':>6s} {'slew in':>7s} {'spare':>6s} "
               f"{'back':>6s} {'added':>6s} {'slew':>6s} {'next':>6s} {'total':>6s}")
    for label, length in distances:
        wire = Wire(layers, length)
        lines += ["", heading]
        for name in SPARE_CELLS:
            result = fix(driver, cells[name], load_pin, wire, args.slew, next_stages)
            lines.append(f"{name:16s} {length:6.0f} {result['pin'] * 1000:5.2f} {result['driver']:7.3f} "
                         f"{result['out']:6.3f} {result['spare_slew']:7.3f} {result['spare']:6.3f} "
                         f"{result['back']:6.3f} {result['added']:6.3f} {result['slew']:6.3f} "
                         f"{result['next']:6.3f} {result['total']:6.3f}")
            if label not in worst or result["total"] > worst[label][1]["total"]:
                worst[label] = (name, result)

    lines += ["", "Columns: pin is the spare's largest input capacitance, driver the growth of the driver's delay,",
              "out and back the wires' Elmore delays, slew in the spare's input slew (never below the nominal),",
              "spare its delay, added their sum, slew the slew at the far pin, next the growth of the next",
              "stage's delay at that slew, and total the slack that a path needs for the fix.", ""]
    for label, length in distances:
        name, result = worst[label]
        lines.append(f"slack needed, {label} cluster ({length:.0f} um): {result['total']:.3f} ns "
                     f"({name}: {result['added']:.3f} added, {result['next']:.3f} at the next stage)")

    lines += ["", "Left out: crosstalk, vias, a route longer than the Manhattan distance, the wire that the fix",
              "takes away, the wire's resistive shielding (the table sees all of its capacitance, which overstates",
              "the cell's delay), a second spare such as the cluster's buffer driving the wire back, and hold at",
              "the fast corner. The next stage is taken as the worst of the cells above, and a slew below the",
              "nominal one is given no credit."]

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.output:
        pathlib.Path(args.output).write_text(text)


if __name__ == "__main__":
    main()
