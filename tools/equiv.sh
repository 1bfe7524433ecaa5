#!/bin/bash
# Proves a netlist of the flow equal to the RTL, scan held off: equiv.sh NETLIST STAGES_DIR OUT_DIR RTL...
set -euo pipefail
netlist=$(realpath "$1")
stages=$(realpath "$2")
out=$(realpath -m "$3")
shift 3
rtl=$(realpath "$@")
root=$PWD

kit_libraries=$(tclsh tools/kit_libraries.tcl SS)
rm -rf "$out"
mkdir -p "$out/in"
cd "$out"

# LIBRARIES
# The checker reads plain Liberty, so the compressed SS views are unpacked here.
libs=()
for file in $kit_libraries; do
    name=$(basename "${file%.gz}")
    case $file in
        *.gz) zcat "$file" > "in/$name" ;;
        *) cp "$file" "in/$name" ;;
    esac
    libs+=("in/$name")
done

# REFERENCE
lib_flags=()
for lib in "${libs[@]}"; do
    lib_flags+=(--lib "$lib")
done
gatesyn ref --top mre "${lib_flags[@]}" --blackbox fakeram7_2048x39 --blackbox fakeram7_256x32 \
    --remove-port scan_out -o in/ref.v --findings in/ref.findings $rtl > ref.log 2>&1

# CANDIDATE
# The chain outputs are taken off a copy of the netlist, as they are off the reference.
python3 "$root/tools/remove_port.py" scan_out "$netlist" in/net.v

# JOB
# The output FIFO and the register port read arrays past their last entry, where the RTL
# leaves the value open, so an x of the reference takes whatever value the netlist holds.
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: 'mre'"
    echo "verilog_design2_top: 'mre'"
    printf "liberty_files: ["
    printf "'%s', " "${libs[@]}" | sed 's/, $//'
    echo "]"
    echo "mode: replace"
    echo "golden_x: dont_care"
    echo "coarse_cells: true"
    echo "clock: ['clk_core', 'clk_cfg', 'clk_scan0', 'clk_scan1', 'clk_scan2', 'clk_scan3']"
    echo "reset: {rst_core_n: 0, rst_cfg_n: 0}"
    echo "reset_cycles: 48"
    echo "constants: {scan_en: 0, scan_mode: 0}"
    echo "control_rule: off"
    echo "hints: ['$stages']"
    echo "threads: 6"
    echo "budget_wall_s: ${EQUIV_BUDGET_S:-1500}"
    echo "report_json: 'report.json'"
    echo "trace_vcd: 'trace.vcd'"
    echo "log_file: 'equiv.log'"
} > job.yaml

eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep "Verdict" run.log | tail -1
exit ${status:-0}
