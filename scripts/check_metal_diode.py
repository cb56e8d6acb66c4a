#!/usr/bin/env python3
"""Checks a metal-only change's antenna repair by spare diodes.

    check_metal_diode.py EDITS_REPORT NETLIST NET

EDITS_REPORT is the change's edit report (reports/metal_edits.rpt). The check passes
when exactly one spare diode was taken, for NET, and the netlist joins that diode's
pin A to NET; when the router and the antenna check found nothing; and when no cell
changed. Any line that is missing or can't be read fails it.
"""

import re
import sys


def fail(message):
    print(f"metal diode check failed: {message}")
    sys.exit(1)


def report_fields(path):
    fields = {}
    patterns = {
        "diodes": re.compile(r"^diodes taken (\d+): ?(.*)$"),
        "router": re.compile(r"^router violations (\d+)$"),
        "antennas": re.compile(r"^antenna violations (\d+)$"),
        "changed": re.compile(r"^cells changed (\d+)$"),
    }
    with open(path) as report:
        for line in report:
            line = line.rstrip("\n")
            for name, pattern in patterns.items():
                match = pattern.match(line)
                if match:
                    if name in fields:
                        fail(f"{path} has two '{name}' lines")
                    fields[name] = match.groups()
    for name in patterns:
        if name not in fields:
            fail(f"{path} has no '{name}' line")
    return fields


def diode_pins(netlist, diode):
    """The connection list of one instance of the netlist, as pin -> net."""
    text = open(netlist).read()
    match = re.search(r"\bsg13g2_antennanp\s+\\?" + re.escape(diode) + r"\s*\((.*?)\);", text, re.S)
    if not match:
        fail(f"{netlist} has no sg13g2_antennanp named {diode}")
    return {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^)]*)\)", match.group(1))}


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        sys.exit(2)
    report, netlist, net = sys.argv[1:]
    fields = report_fields(report)
    for name in ("router", "antennas", "changed"):
        if int(fields[name][0]) != 0:
            fail(f"{name} is {fields[name][0]}, not 0")
    count, pairs = fields["diodes"]
    words = pairs.split()
    if int(count) != 1 or len(words) != 2 or words[0] != net:
        fail(f"expected one diode for {net}, the report gives {count}: {pairs or 'none'}")
    diode = words[1]
    if not re.fullmatch(r"spare_\w+_antennanp_\d+", diode):
        fail(f"{diode} is not a spare diode")
    pins = diode_pins(netlist, diode)
    if pins.get("A") != net:
        fail(f"{diode}/A is on {pins.get('A') or 'no net'}, not {net}")
    print(f"metal diode check passed: {diode} joins {net}; 0 router and antenna violations, "
          f"0 cells changed")


if __name__ == "__main__":
    main()
