#!/bin/bash
# Proves one copy of the RTL equal to another, register by register: equiv_rtl.sh GOLDEN_RTL_DIR CANDIDATE_RTL_DIR OUT_DIR
set -euo pipefail
golden=$(realpath "$1")
candidate=$(realpath "$2")
out=$(realpath -m "$3")
root=$PWD

kit_libraries=$(tclsh tools/kit_libraries.tcl SS)
rm -rf "$out"
mkdir -p "$out/in/golden" "$out/in/candidate"
cd "$out"

# LIBRARIES
libs=()
for file in $kit_libraries; do
    name=$(basename "${file%.gz}")
    case $file in
        *.gz) zcat "$file" > "in/$name" ;;
        *) cp "$file" "in/$name" ;;
    esac
    libs+=("in/$name")
done
lib_flags=()
for lib in "${libs[@]}"; do
    lib_flags+=(--lib "$lib")
done

# BOTH DESIGNS IN GATES
# Both copies are written as generic gates before any optimisation of bits, with every register
# under its own name, so that the job can pair them by name. Arrays are read as plain registers in
# both, so that a read past the last entry of the FIFO or of a result copy gets the same fixed
# value whether or not a copy writes the array entry by entry.
for side in golden candidate; do
    gatesyn --top mre "${lib_flags[@]}" --registers keep --undefined fixed --names flat --same-polarity \
        --dump blast=in/$side/rtl.gates.v --stop-after blast \
        $(LC_ALL=C ls "${!side}"/*.v) > $side.log 2>&1
    test -s in/$side/rtl.gates.v || { echo "no gates written for the $side design, see $out/$side.log"; exit 5; }
done

# JOB
# With paired registers each next state is compared in one step from any state that the two
# designs share, so a load term that is missing fails however deep the bench would have to go.
{
    echo "input_paths:"
    echo "  - 'in/golden/rtl.gates.v'"
    echo "  - 'in/candidate/rtl.gates.v'"
    echo "verilog_design1_top: 'mre'"
    echo "verilog_design2_top: 'mre'"
    printf "liberty_files: ["
    printf "'%s', " "${libs[@]}" | sed 's/, $//'
    echo "]"
    echo "registers: paired"
    echo "mode: replace"
    echo "clock_gates: as_enables"
    echo "fine_cells: both"
    echo "clock: ['clk_core', 'clk_cfg', 'clk_scan0', 'clk_scan1', 'clk_scan2', 'clk_scan3']"
    echo "reset: {rst_core_n: 0, rst_cfg_n: 0}"
    echo "reset_cycles: 48"
    echo "constants: {scan_en: 0, scan_mode: 0}"
    echo "control_rule: off"
    echo "threads: 4"
    echo "budget_wall_s: ${EQUIV_BUDGET_S:-1200}"
    echo "report_json: 'report.json'"
    echo "trace_vcd: 'trace.vcd'"
    echo "log_file: 'equiv.log'"
} > job.yaml

eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep "Verdict" run.log | tail -1
cd "$root"
python3 tools/equiv_verdict.py "$out" ${status:-0} > "$out/verdict.txt" || true
exit ${status:-0}
