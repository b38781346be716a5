#!/bin/bash
# Runs every landing check, keeps going after a failure, and ends with a
# count of passed and failed checks.
set -u
cd "$(dirname "$0")/.."

log=build/ci
mkdir -p "$log"
passed=0
failed=0
failures=()

check() {
    local name=$1
    shift
    local started=$SECONDS
    echo "== $name"
    if "$@" > "$log/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "   pass ($((SECONDS - started)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAIL ($((SECONDS - started)) s), last lines of $log/$name.log:"
        tail -n 25 "$log/$name.log" | sed 's/^/   | /'
    fi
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

# specification side
check lock signoff lock
check reference_model tests/run_ref_vectors.sh
check audit_rejects_bad make audit-bad
check floorplan_check_rejects_bad make check-floorplan-bad
check flow_slack_rejects_bad expect_failure python3 scripts/flow_slack.py --build tests/cases/flow_slack_bad bad_level

# function at both levels, with line and branch coverage
check function_lbr_partition signoff_only lbr_partition lock,design,bench,mutants,coverage
check function_nyeri_lbr signoff_only nyeri_lbr lock,design,bench,mutants,coverage

# full-size flow, through detailed routing where a level routes
check flow_lbr_partition make eco-part
check flow_nyeri_lbr make eco-top
check floorplan_lbr_partition make check-part
check floorplan_nyeri_lbr make check-top
check flow_slack python3 scripts/flow_slack.py lbr_partition nyeri_lbr
check early_lbr_partition signoff_early lbr_partition
check early_nyeri_lbr signoff_early nyeri_lbr
check cell_audit make audit
check credit_loop make credit-loop
check reset_xcheck make reset-xcheck
check scan_flush make scan-flush
check equivalence make equiv

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
test "$failed" -eq 0
