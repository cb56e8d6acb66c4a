#!/usr/bin/env bash
# Fails unless the power report passes on a plain copy of a sign-off run and rejects each spoiled copy.
#   power_report_bad.sh RUN_FOLDER NETLIST

set -euo pipefail

run=$(realpath "$1")
netlist=$(realpath "$2")
report=$(dirname "$(realpath "$0")")/../../scripts/power_report.py
scratch=$(mktemp -d "${TMPDIR:-/tmp}/power_report_bad.XXXXXX")
trap 'rm -rf "$scratch"' EXIT
failed=0

copy() {
    mkdir -p "$scratch/$1/power" "$scratch/$1/activity"
    cp "$run/report.json" "$scratch/$1/"
    cp "$run/power/instances.tsv" "$run"/power/macro*.lib "$scratch/$1/power/"
    cp "$run/activity/activity.tcl" "$scratch/$1/activity/"
}

run_report() {
    python3 "$report" "$scratch/$1" "$netlist" > "$scratch/$1.out" 2> "$scratch/$1.err"
}

expect_failure() {
    if run_report "$1"; then
        echo "FAIL $1: the report passed"
        failed=1
    elif ! grep -q "$2" "$scratch/$1.err"; then
        echo "FAIL $1: the report failed for another reason: $(tail -n 1 "$scratch/$1.err")"
        failed=1
    else
        echo "PASS $1: $(tail -n 1 "$scratch/$1.err")"
    fi
}

# plain copy
copy plain
if run_report plain; then
    echo "PASS plain: $(head -n 1 "$scratch/plain.out")"
else
    echo "FAIL plain: $(tail -n 1 "$scratch/plain.err")"
    failed=1
fi

# first flop's row cut by eight characters, which still leaves a number
copy row
awk -F'\t' '!cut && $2 ~ /^sg13g2_sdfrbpq/ { $0 = substr($0, 1, length($0) - 8); cut = 1 } { print }' \
    "$run/power/instances.tsv" > "$scratch/row/power/instances.tsv"
expect_failure row "instances.tsv line"

# total moved by 7 mW
copy total
sed -E 's/("power_mw": )[0-9.]+/\1210.31/' "$run/report.json" > "$scratch/total/report.json"
grep -q '"power_mw": 210.31,' "$scratch/total/report.json"
expect_failure total "sign-off reports 210.310 mW"

# middle activity line without its closing brace
copy activity
middle=$(( $(wc -l < "$run/activity/activity.tcl") / 2 ))
awk -v middle="$middle" 'NR == middle { $0 = substr($0, 1, length($0) - 1) } { print }' \
    "$run/activity/activity.tcl" > "$scratch/activity/activity/activity.tcl"
expect_failure activity "activity.tcl line $middle"

exit "$failed"
