#!/usr/bin/env bash
# Four-state reset check of a routed netlist in the simulator: four_state_netlist.sh NETLIST [+no_reset] [--seed N]
set -euo pipefail
cd "$(dirname "$0")/.."

if [ $# -lt 1 ] || [ ! -f "$1" ]; then
    echo "usage: $0 NETLIST [simulator arguments]" >&2
    exit 2
fi
netlist=$1
shift
build=${FOUR_STATE_DIR:-build/tb/four_state_$(basename "$(dirname "$netlist")")}
mkdir -p "$build"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# Spare outputs
# Every output of the cell model of each spare_* instance, read by hierarchical reference
python3 - "$netlist" "$cells/sg13g2_stdcell.v" > "$build/spare_outputs.svh" <<'EOF'
import re
import sys

netlist, models = sys.argv[1:]

outputs = {}
cell = None
for line in open(models):
    match = re.match(r"\s*module\s+(\w+)", line)
    if match:
        cell = match.group(1)
        outputs[cell] = []
    match = re.match(r"\s*output\s+([^;]+);", line)
    if match and cell:
        outputs[cell] += [name.strip() for name in match.group(1).split(",")]

# A spare whose inputs are all on its cluster's tie nets is unused, and its outputs must be
# known after reset. One that a metal change has connected is logic of the design, whose
# outputs follow its inputs; it is named and left to the design's own checks.
tie_net = re.compile(r"spare_\w+_tie(lo|hi)_\d+_net$")
instances = []
current = None
for line in open(netlist):
    match = re.match(r"\s*(sg13g2_\w+)\s+(spare_\w+)\s*\(", line)
    if match:
        current = [match.group(1), match.group(2), ""]
        instances.append(current)
    if current is not None:
        current[2] += line
        if ");" in line:
            current = None

checks = []
in_use = []
for cell, name, text in instances:
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", text))
    inputs = {pin: net.strip() for pin, net in pins.items() if pin not in outputs[cell]}
    # A spare flop that hangs on a clock leaf but keeps every other input tied is unused
    # too, as in a database whose spare flops are sinks of the clock tree.
    loose = [pin for pin, net in inputs.items() if not tie_net.match(net)]
    if loose and not (cell.startswith("sg13g2_sdf") and loose == ["CLK"]):
        in_use.append(name)
        continue
    for pin in outputs[cell]:
        checks.append(f'check_spare("{name}.{pin}", dut.{name}.{pin});')

print("\n".join(sorted(checks)))
print(f"spare outputs in the netlist: {len(checks)} of unused spares; "
      f"spares in use, left to the design's checks: {len(in_use)} {' '.join(sorted(in_use))}", file=sys.stderr)
EOF

{
    echo "-DFUNCTIONAL"
    echo "-I$build"
    echo "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
    echo "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$cells/sg13g2_stdcell.v"
    echo "$cells/sg13g2_udp.v"
    echo "$netlist"
    echo "tb/four_state_netlist_tb.sv"
} > "$build/files.f"

# The netlist carries no timescale of its own, and the cells' timing stays off so the
# run starts from X with zero-delay cells.
poppy sim -f "$build/files.f" --top four_state_netlist_tb --timescale 1ns/1ps -nospecify --seed 1 \
    --threads 4 --build-threads 4 "$@"
