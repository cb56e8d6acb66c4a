#!/usr/bin/env python3
"""Holds a layout to another's outline, macro places, pins and power grid: same_floorplan.py REFERENCE.def DESIGN.def"""
import re
import sys


def read(path):
    parts = {"outline": [], "macros": [], "pins": [], "grid": []}
    section = None
    with open(path) as source:
        for line in source:
            if line.startswith("DIEAREA"):
                parts["outline"].append(line.strip())
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("PINS"):
                section = "pins"
            elif line.startswith("SPECIALNETS"):
                section = "grid"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                fields = line.split()
                if len(fields) > 2 and fields[0] == "-" and not fields[2].startswith("sg13g2_"):
                    parts["macros"].append(" ".join(line.split()))
            elif section in ("pins", "grid"):
                parts[section].append(" ".join(line.split()))
    for name, lines in parts.items():
        if not lines:
            sys.exit(f"same_floorplan: no {name} in {path}")
    return parts


reference = read(sys.argv[1])
design = read(sys.argv[2])
failed = 0
for name in reference:
    left, right = reference[name], design[name]
    differing = sum(1 for a, b in zip(left, right) if a != b) + abs(len(left) - len(right))
    verdict = "pass" if differing == 0 else "FAIL"
    failed += differing != 0
    first = next((f"; first: {a} | {b}" for a, b in zip(left, right) if a != b), "")
    print(f"{verdict}  {name}: {len(right)} lines against {len(left)}, {differing} differ{first if differing else ''}")
print("same floorplan: " + ("all passed" if not failed else f"{failed} failed"))
sys.exit(1 if failed else 0)
