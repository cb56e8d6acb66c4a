#!/usr/bin/env bash
# Build and run the whole-block smoke bench; exits nonzero on failure
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/control/smoke${ENGINES:-2}}
rtl=${RTL_DIR:-$root/rtl}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

mkdir -p "$build"

verilator --binary --timing -j 4 --assert \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
    --top-module top_smoke_tb --Mdir "$build" -o top_smoke \
    -GENGINES=${ENGINES:-2} \
    -DFUNCTIONAL \
    "$rtl"/*.sv \
    "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$cells/sg13g2_stdcell.v" \
    "$cells/sg13g2_udp.v" \
    "$root/tests/unit/top_smoke_tb.sv" > "$build/build.log" 2>&1 || {
    tail -40 "$build/build.log"
    exit 1
}

# patterns of the SEED trials from the reference model
PYTHONDONTWRITEBYTECODE=1 python3 "$root/tests/unit/dump_seed_patterns.py" > "$build/seed_patterns.txt"

"$build/top_smoke" +seed_patterns="$build/seed_patterns.txt" | tee "$build/run.log"
grep -q "^SMOKE PASS" "$build/run.log"
