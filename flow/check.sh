#!/usr/bin/env bash
# the project's test command: each step passes or fails, and the last line counts them
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${NUM_THREADS:-8}"
out=build/checks
mkdir -p "$out"
passed=0
failed=0

step() {
    local name=$1
    shift
    echo "== $name"
    if "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "pass  $name"
    else
        failed=$((failed + 1))
        echo "FAIL  $name (log in $out/$name.log)"
        tail -25 "$out/$name.log"
    fi
}

# the verdict of an --only or --early run is PARTIAL at best, and FAIL exits 1
signoff_partial() {
    signoff run signoff/dedisp.toml -j "$threads" "$@" | tee /dev/stderr | tail -1 | grep -q '^SIGNOFF PARTIAL'
}

floorplan_check() {
    CHECK_STAGE=$1 CHECK_DB=$2 openroad -no_init -no_splash -exit flow/check_floorplan.tcl
}

# the floorplan check must fail on a database with a turned macro and a moved pin
floorplan_fault() {
    CHECK_DB=build/dedisp/place/dedisp.odb FAULT_DB=$out/fault.odb \
        openroad -no_init -no_splash -exit tests/faults/turn_macro.tcl || return 1
    if floorplan_check placed $out/fault.odb > $out/fault_check.log 2>&1; then
        echo "the check passed a database with a turned macro"
        return 1
    fi
    grep -q '^FAIL  row_b' $out/fault_check.log && grep -q '^FAIL  output_corner' $out/fault_check.log
}

step function signoff_partial --only lock,design,bench,coverage,mutants --out build/signoff/function
step place make place NUM_THREADS="$threads"
step early signoff_partial --early build/dedisp/place/dedisp.odb --out build/signoff/early
step floorplan floorplan_check floorplan build/dedisp/floorplan/dedisp.odb
step placed floorplan_check placed build/dedisp/place/dedisp.odb
step floorplan_fault floorplan_fault

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
