#!/bin/bash
# The checks run in two groups side by side, on 4 threads each. The layout
# group builds every input that both groups read before the side group reads
# it, so that no two jobs write one build folder. Results print in the order
# of CHECKS, and a check whose group ended before it fails.
set -u
cd "$(dirname "$0")/.."

log=build/ci
state=$log/state
rm -rf "$state"
mkdir -p "$state"

CHECKS=(
    # specification side
    lock reference_model audit_rejects_bad floorplan_check_rejects_bad flow_slack_rejects_bad
    cell_breakdown_rejects_bad
    # simulations of the RTL and the synthesized netlists
    credit_loop reset_xcheck
    # full-size flow, through detailed routing and the ECO stage
    synthesis flow_lbr_partition flow_nyeri_lbr
    # checks of the layouts
    floorplan_lbr_partition floorplan_nyeri_lbr flow_slack early_lbr_partition early_nyeri_lbr
    cell_audit scan_flush equivalence
    # function at both levels, with coverage
    function_lbr_partition function_nyeri_lbr
)

# runs a check into its log, and then leaves its result: pass or FAIL, and seconds
check() {
    local name=$1
    shift
    local started=$SECONDS
    local result=FAIL
    if "$@" > "$log/$name.log" 2>&1; then
        result=pass
    fi
    echo "$result $((SECONDS - started))" > "$state/$name.part"
    mv "$state/$name.part" "$state/$name"
}

# waits for a check of the layout group, whose process is $layout, to end,
# or for that group to end
after() {
    while [ ! -e "$state/$1" ] && kill -0 "$layout" 2>/dev/null; do
        sleep 5
    done
}

signoff_only() {
    local level=$1
    local groups=$2
    signoff run signoff/$level.toml --only "$groups" -j 4 --out build/signoff/ci_$level
}

signoff_early() {
    local level=$1
    signoff run signoff/$level.toml --early build/$level/place/place.def -j 4
}

expect_failure() {
    ! "$@"
}

layout_group() {
    check synthesis make kit build/checks/cells/cells.txt synth-part synth-top
    check audit_rejects_bad make audit-bad
    check reset_xcheck make reset-xcheck
    check flow_lbr_partition make eco-part
    check flow_nyeri_lbr make eco-top
    check function_lbr_partition signoff_only lbr_partition lock,design,bench,mutants,coverage
}

side_group() {
    check lock signoff lock
    check reference_model tests/run_ref_vectors.sh
    check floorplan_check_rejects_bad make check-floorplan-bad
    check flow_slack_rejects_bad make flow-slack-bad
    check cell_breakdown_rejects_bad make cell-breakdown-bad
    check credit_loop make credit-loop
    check function_nyeri_lbr signoff_only nyeri_lbr lock,design,bench,mutants,coverage
    after flow_nyeri_lbr
    check floorplan_lbr_partition make check-part
    check floorplan_nyeri_lbr make check-top
    check flow_slack make flow-slack
    check early_lbr_partition signoff_early lbr_partition
    check early_nyeri_lbr signoff_early nyeri_lbr
    check cell_audit make audit
    check scan_flush make scan-flush
    check equivalence make equiv
}

echo "ci: ${#CHECKS[@]} checks in two groups side by side; each check's log is in $log"
started=$SECONDS
layout_group &
layout=$!
side_group &
side=$!

passed=0
failed=0
failures=()
for name in "${CHECKS[@]}"; do
    while [ ! -e "$state/$name" ] && { kill -0 "$layout" || kill -0 "$side"; } 2>/dev/null; do
        sleep 5
    done
    if [ -e "$state/$name" ]; then
        read -r result seconds < "$state/$name"
    else
        result=FAIL
        seconds=0
        echo "ci: $name did not run: its group ended before it" > "$log/$name.log"
    fi
    if [ "$result" = pass ]; then
        passed=$((passed + 1))
        printf 'pass  %-28s %5d s\n' "$name" "$seconds"
    else
        failed=$((failed + 1))
        failures+=("$name")
        printf 'FAIL  %-28s %5d s, last lines of %s:\n' "$name" "$seconds" "$log/$name.log"
        tail -n 25 "$log/$name.log" | sed 's/^/   | /'
    fi
done
wait

# a check that a group ran but CHECKS does not list still counts
for file in "$state"/*; do
    name=${file##*/}
    case " ${CHECKS[*]} " in *" $name "*) continue ;; esac
    case $name in *.part) continue ;; esac
    read -r result seconds < "$file"
    if [ "$result" = pass ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("$name")
    fi
    printf '%-4s  %-28s %5d s (not in CHECKS)\n' "$result" "$name" "$seconds"
done

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "ci: wall time $((SECONDS - started)) s"
echo "ci: $passed passed, $failed failed"
test "$failed" -eq 0
