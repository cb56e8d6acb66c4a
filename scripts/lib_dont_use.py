#!/usr/bin/env python3
"""Copies a Liberty file with dont_use set on the cells of a list, one name a line."""
import re
import sys

liberty, names, output = sys.argv[1:4]
banned = {line.strip() for line in open(names) if line.strip() and not line.startswith("#")}
if not banned:
    sys.exit(f"lib_dont_use: no cell names in {names}")

found = set()
with open(liberty) as source, open(output, "w") as target:
    for line in source:
        target.write(line)
        match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', line)
        if match and match.group(1) in banned:
            target.write("    dont_use : true;\n")
            found.add(match.group(1))

missing = banned - found
if missing:
    sys.exit(f"lib_dont_use: {' '.join(sorted(missing))} not in {liberty}")
print(f"lib_dont_use: {len(found)} cells marked in {output}")
