#!/usr/bin/env bash
# Column clock gates of the low-power solver engine, in Verilator.
#   solver_engine_gates.sh [RTL_DIR]     (or RTL_DIR=...; default build/lp/src/rtl)
# BUILD_DIR (default build/lp/unit/gates/bench) takes the model, SEED the seed.
# The last line is PASS ... or FAIL ...; the exit status is 0 on a pass, 1 when the
# bench fails, 2 when it cannot be built or run.
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${1:-${RTL_DIR:-$root/build/lp/src/rtl}}
build=${BUILD_DIR:-$root/build/lp/unit/gates/bench}
seed=${SEED:-1}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
bench=$root/tests/unit/lp/solver_engine_gates_tb.sv

verdict() {
    echo "$1"
    exit "$2"
}

for file in gf_mul.sv gf_inverse.sv clock_gate.sv solver_engine.sv; do
    [ -f "$rtl/$file" ] || verdict "FAIL solver_engine_gates: no $rtl/$file (make lp-source?)" 2
done

mkdir -p "$build"
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps \
        -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
        -DFUNCTIONAL --unroll-count 1 \
        --top-module solver_engine_gates_tb -Mdir "$build" -o solver_engine_gates_tb \
        "$rtl/gf_mul.sv" \
        "$rtl/gf_inverse.sv" \
        "$rtl/clock_gate.sv" \
        "$rtl/solver_engine.sv" \
        "$cells/sg13g2_stdcell.v" \
        "$cells/sg13g2_udp.v" \
        "$bench" \
        > "$build/build.log" 2>&1; then
    tail -n 30 "$build/build.log"
    verdict "FAIL solver_engine_gates: the bench did not build on $rtl (see $build/build.log)" 2
fi

status=0
timeout 60 "$build/solver_engine_gates_tb" +verilator+seed+"$seed" +verilator+rand+reset+2 \
    > "$build/run.log" 2>&1 || status=$?
grep -v '^\(PASS\|FAIL\) ' "$build/run.log"
line=$(grep '^\(PASS\|FAIL\) solver_engine_gates_tb' "$build/run.log" | tail -n 1)

if [ $status -eq 0 ] && [[ $line == PASS* ]]; then
    verdict "PASS solver_engine_gates (seed $seed, $rtl): ${line#PASS solver_engine_gates_tb: }" 0
elif [ $status -eq 124 ]; then
    verdict "FAIL solver_engine_gates (seed $seed, $rtl): the simulation ran over 60 s" 1
elif [[ $line == FAIL* ]]; then
    verdict "FAIL solver_engine_gates (seed $seed, $rtl): ${line#FAIL solver_engine_gates_tb: }" 1
else
    verdict "FAIL solver_engine_gates (seed $seed, $rtl): the bench ended with status $status and no verdict" 1
fi
