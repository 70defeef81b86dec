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

# revision 2's bench, coverage and mutants on its patched copy of the sources
signoff_rev2() {
    make rev2 > "$out/rev2_sources.log" 2>&1 || { cat "$out/rev2_sources.log"; return 1; }
    signoff run signoff/dedisp_meco.toml -j "$threads" "$@" | tee /dev/stderr | tail -1 | grep -q '^SIGNOFF PARTIAL'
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

# the spare sets' check must fail on a copy with one of the writer's sets moved 400 um away
spares_fault() {
    CHECK_DB=build/dedisp/spares/dedisp.odb FAULT_DB=$out/far_spares.odb \
        openroad -no_init -no_splash -exit tests/faults/far_spares.tcl || return 1
    if CHECK_SPARES=1 floorplan_check placed $out/far_spares.odb > $out/far_spares_check.log 2>&1; then
        echo "the check passed a writer spare set 400 um from its unit"
        return 1
    fi
    grep -q '^FAIL  spares_writer' $out/far_spares_check.log
}

# the crossing check must fail on a copy of the RTL in which rst_core_n clears read_data_hold
crossings_fault() {
    local copy=$out/held_reset
    rm -rf "$copy"
    mkdir -p "$copy"
    cp -r rtl "$copy/"
    patch -d "$copy" -p1 --no-backup-if-mismatch --quiet < tests/faults/held_reset.patch || return 1
    sed "s|\"rtl/|\"$copy/rtl/|" design.json > "$copy/design.json"
    if python3 flow/check_crossings.py "$copy/design.json" > "$out/held_reset_check.log" 2>&1; then
        echo "the check passed a held register cleared by its own domain's reset"
        return 1
    fi
    grep -q '^FAIL  held_reset: u_cfg.read_data_hold ' "$out/held_reset_check.log"
}

crossings() {
    python3 flow/check_crossings.py design.json || return 1
    make rev2 > "$out/crossings_rev2.log" 2>&1 || { cat "$out/crossings_rev2.log"; return 1; }
    python3 flow/check_crossings.py build/rev2/design.json
}

# the layer check must fail on a copy of the scripts in which global routing reaches met5
layers_fault() {
    local copy=$out/signal_met5
    rm -rf "$copy"
    mkdir -p "$copy/flow" "$copy/eco"
    cp flow/*.tcl "$copy/flow/"
    cp eco/*.tcl "$copy/eco/"
    patch -d "$copy" -p1 --no-backup-if-mismatch --quiet < tests/faults/signal_met5.patch || return 1
    if CHECK_SCRIPTS="$copy/flow $copy/eco" tclsh flow/check_layers.tcl > "$out/signal_met5_check.log" 2>&1; then
        echo "the check passed a script that routes signals on met5"
        return 1
    fi
    grep -q "^FAIL  routing_layers: $copy/flow/groute.tcl:" "$out/signal_met5_check.log"
}

step crossings crossings
step crossings_fault crossings_fault
step layers tclsh flow/check_layers.tcl
step layers_fault layers_fault
step function signoff_partial --only lock,design,bench,coverage,mutants --out build/signoff/function
step function_rev2 signoff_rev2 --only design,bench,coverage,mutants --out build/signoff/function_rev2
step place make place spares NUM_THREADS="$threads"
step early signoff_partial --early build/dedisp/place/dedisp.odb --out build/signoff/early
step floorplan floorplan_check floorplan build/dedisp/floorplan/dedisp.odb
step placed floorplan_check placed build/dedisp/place/dedisp.odb
step spares env CHECK_SPARES=1 CHECK_STAGE=placed CHECK_DB=build/dedisp/spares/dedisp.odb \
    openroad -no_init -no_splash -exit flow/check_floorplan.tcl
step floorplan_fault floorplan_fault
step spares_fault spares_fault

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
