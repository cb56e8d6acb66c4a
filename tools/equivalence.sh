#!/usr/bin/env bash
# Equivalence of a netlist of the flow with the RTL: equivalence.sh DESIGN [EDIT.tcl]
# Exits 0 when equivalent, 1 when not, and otherwise when no verdict was reached.
set -euo pipefail
cd "$(dirname "$0")/.."

design=$1
edit=${2:-}
run=${EQUIV_RUN:-$(basename "${design%.*}")}
threads=${EQUIV_THREADS:-4}
hints=${EQUIV_HINTS:-build/synth/stages}

for input in "$design" "$hints/ladder.txt" ${edit:+"$edit"}; do
    if [ ! -e "$input" ]; then
        echo "equivalence: missing $input" >&2
        exit 3
    fi
done

# The checker refuses paths through a symbolic link and inputs in its own folder, so it
# runs in the resolved build folder and its inputs go one level down.
work=$(realpath -m build)/equivalence/$run
rm -rf "$work"
mkdir -p "$work/inputs"
design=$(realpath "$design")
hints=$(realpath "$hints")
edit=${edit:+$(realpath "$edit")}
sources=$(realpath ${EQUIV_SOURCES:-rtl/*.sv})

prepare_failed() {
    echo "equivalence: writing the $1 failed, see $work/$1.log" >&2
    tail -n 20 "$work/$1.log" >&2
    exit 3
}

# Reference
# scan_out is tied low in the RTL and carries the chains in the netlist, so it is taken
# off both sides.
words=(${DESIGN_PARAMETERS:-})
parameters=()
for ((index = 0; index < ${#words[@]}; index += 2)); do
    parameters+=(-G "${words[index]}=${words[index + 1]}")
done
# The checker runs in its own folder, so a Liberty named from the project's root is
# given by its full path.
LIB_SLOW=$(realpath "$LIB_SLOW")
MACRO_LIBS_SLOW=$(realpath $MACRO_LIBS_SLOW | paste -sd' ' -)
libraries=()
for library in $LIB_SLOW $MACRO_LIBS_SLOW; do
    libraries+=(--lib "$library")
done
gatesyn ref --top "$DESIGN_NAME" "${parameters[@]}" "${libraries[@]}" --remove-port scan_out \
    --threads "$threads" --findings "$work/inputs/reference_findings.txt" \
    -o "$work/inputs/reference.v" $sources > "$work/reference.log" 2>&1 ||
    prepare_failed reference

# Netlist
cat > "$work/netlist.tcl" <<'EOF'
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_liberty $::env(LIB_SLOW)
foreach lib $::env(MACRO_LIBS_SLOW) {
    read_liberty $lib
}
if {[string match *.odb $::env(EQUIV_DESIGN)]} {
    read_db $::env(EQUIV_DESIGN)
} else {
    read_verilog $::env(EQUIV_DESIGN)
    link_design $::env(DESIGN_NAME)
}
set block [ord::get_db_block]

if {$::env(EQUIV_EDIT) ne ""} {
    source $::env(EQUIV_EDIT)
}

# The layout holds the nets of the ports with their buffers, so the hold is taken off first.
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        if {[$bterm getNet] ne "NULL"} {
            [$bterm getNet] setDoNotTouch 0
        }
        odb::dbBTerm_destroy $bterm
    }
}

# Fill and decap cells hold no logic.
write_verilog -remove_cells [get_lib_cells {sg13g2_fill_* sg13g2_decap_*}] $::env(EQUIV_NETLIST)
EOF
EQUIV_DESIGN=$design EQUIV_EDIT=$edit EQUIV_NETLIST=$work/inputs/netlist.v \
    laypnr -exit -no_init -no_splash -threads "$threads" "$work/netlist.tcl" > "$work/netlist.log" 2>&1 ||
    prepare_failed netlist

# Job
# Scan is held off as in normal operation. With two clocks the pulse and crossing
# guards are turned off, so glitches on clocks and resets and the clock domain
# crossings are not checked here. The synthesis stages only guide the search, so stages
# from an older run can slow the check down but never make it pass.
budget=${EQUIV_BUDGET_S:-1800}
cd "$work"
cat > job.yaml <<EOF
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: '$DESIGN_NAME'
verilog_design2_top: '$DESIGN_NAME'
liberty_files: [$(printf "'%s', " $LIB_SLOW $MACRO_LIBS_SLOW | sed 's/, $//')]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'cfg_clk']
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
hints: ['$hints']
threads: $threads
budget_wall_s: $budget
report_json: report.json
log_file: eqcheck.log
EOF

# Check
start=$(date +%s)
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
echo $(($(date +%s) - start)) > eqcheck.time
echo "$status" > eqcheck.status

tail -n 20 eqcheck.out
case $status in
    0) echo "equivalence: $run is equivalent to the RTL ($(cat eqcheck.time) s)" ;;
    1) echo "equivalence: $run differs from the RTL, see $work/eqcheck.out" >&2 ;;
    2) echo "equivalence: no answer for $run, which counts as a failure, see $work/eqcheck.out" >&2 ;;
    *) echo "equivalence: no verdict for $run (exit $status), see $work/eqcheck.out" >&2 ;;
esac
exit "$status"
