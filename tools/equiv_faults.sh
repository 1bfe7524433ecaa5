#!/bin/bash
# Proves the netlist equal, then seeds each fault into a copy and expects the job to fail:
# equiv_faults.sh NETLIST STAGES_DIR OUT_DIR FAULT_FILE... -- RTL...
set -uo pipefail
netlist=$1
stages=$2
out=$3
shift 3
faults=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    faults+=("$1")
    shift
done
[ $# -gt 1 ] || { echo "equiv_faults.sh: no RTL after --"; exit 1; }
shift
[ ${#faults[@]} -gt 0 ] || { echo "equiv_faults.sh: no fault files"; exit 1; }
rtl=("$@")

# The faults get a shorter budget than the true netlist, since a fault far from the ports can
# run to the end of it without an answer, which fails the job as well.
fault_budget=${EQUIV_FAULT_BUDGET_S:-300}

rm -rf "$out"
mkdir -p "$out"
summary=$out/summary.txt
printf "%-28s %-4s %-15s %7s  %s\n" run exit verdict wall detail > "$summary"

# ONE RUN
run() {
    local name=$1 candidate=$2 budget=$3 start status=0 wall
    start=$(date +%s.%N)
    env ${budget:+EQUIV_BUDGET_S=$budget} tools/equiv.sh "$candidate" "$stages" "$out/$name" "${rtl[@]}" \
        > "$out/$name.log" 2>&1 || status=$?
    wall=$(echo "$(date +%s.%N) - $start" | bc)
    # A verdict that the report does not bear out counts as no verdict.
    verdict=$(python3 tools/equiv_verdict.py "$out/$name" $status) || status=99
    [ -n "$verdict" ] || verdict="UNREAD	no verdict could be read"
    printf "%-28s %-4s %-15s %5.0f s  %s\n" "$name" $status "${verdict%%	*}" "$wall" "${verdict#*	}" >> "$summary"
    return $status
}

# TRUE NETLIST
# At the job's own budget.
if ! run true "$netlist" ""; then
    echo "FAIL: the true netlist did not prove equal, so no fault was run" >> "$summary"
    cat "$summary"
    exit 1
fi

# SEEDED FAULTS
failed=0
# Exit 1 (a difference) and 2 (no answer) are failures of the job that the fault caused. A pass,
# a refused netlist or a run that could not start fails the target.
for fault in "${faults[@]}"; do
    name=$(basename "$fault" .fault)
    if ! python3 scripts/seed_fault.py "$fault" "$netlist" "$out/$name.v" > "$out/$name.seed" 2>&1; then
        printf "%-28s %-4s %-15s %7s  %s\n" "$name" - NOT-SEEDED - "$(tail -1 "$out/$name.seed")" >> "$summary"
        failed=1
        continue
    fi
    run "$name" "$out/$name.v" "$fault_budget"
    case $? in
        1|2) ;;
        *) failed=1 ;;
    esac
done

if [ $failed -eq 0 ]; then
    echo "PASS: the true netlist proved equal and each of the ${#faults[@]} seeded faults failed the job" >> "$summary"
else
    echo "FAIL: a seeded fault was not seeded, passed the job or did not run to a verdict" >> "$summary"
fi
cat "$summary"
exit $failed
