#!/usr/bin/env bash
# make signoff: the sign-off command in full on the final layout, then the project's own checks
set -uo pipefail
cd "$(dirname "$0")/.."

# revision: base, eco for the revision with the dm output on the north edge, all for both side by
# side with half of the machine's cores each, and meco and eco_meco for revision 2 as a metal-only
# change of each, which make signoff leaves out
revision="${1:-base}"
threads="${NUM_THREADS:-8}"
if [ "$revision" = all ]; then
    mkdir -p build/checks
    each=$(( ($(nproc) - 1) / 2 ))
    [ "$each" -ge 1 ] || each=1
    # The memory in use is sampled every five seconds. One sign-off run peaks near 10 GB, so two side
    # by side fit the machine and three did not.
    memory=build/checks/memory.tsv
    echo -e "seconds\tused_mb" > $memory
    ( start=$(date +%s); while sleep 5; do
        echo -e "$(( $(date +%s) - start ))\t$(free -m | awk '/^Mem:/ {print $3}')" >> $memory
    done ) &
    sampler=$!
    status=0
    for pair in "base eco"; do
        jobs_of_pair=()
        for name in $pair; do
            NUM_THREADS=$each "$0" "$name" > build/checks/signoff_$name.log 2>&1 &
            jobs_of_pair+=($!)
        done
        for job in "${jobs_of_pair[@]}"; do
            wait "$job" || status=1
        done
    done
    kill $sampler
    for name in base eco; do
        echo "== $name (log in build/checks/signoff_$name.log)"
        grep -E '^(pass|FAIL|SIGNOFF|[a-z_]+: [0-9]+ passed)' build/checks/signoff_$name.log
    done
    awk -F'\t' 'NR > 1 && $2 > peak {peak = $2} END {printf "peak memory in use: %.1f GB of %.1f GB\n", peak / 1024, '"$(free -m | awk '/^Mem:/ {print $2}')"' / 1024}' $memory \
        | tee build/checks/memory.txt
    exit $status
fi
# the constraints' revision, and the start of a metal-only change
constraints=$revision
case "$revision" in
    base)
        config=signoff/dedisp.toml
        final=build/dedisp/close
        ;;
    eco)
        config=signoff/dedisp_eco.toml
        final=build/dedisp_eco/eco_close
        ;;
    meco)
        config=signoff/dedisp_meco.toml
        final=build/dedisp_meco/meco
        constraints=base
        ;;
    eco_meco)
        config=signoff/dedisp_eco_meco.toml
        final=build/dedisp_eco_meco/meco
        constraints=eco
        ;;
    *)
        echo "signoff.sh: unknown revision $revision"
        exit 2
        ;;
esac
name=$(basename "$config" .toml)
out=build/checks/signoff_$revision
[ "$revision" = base ] && out=build/checks/signoff
parasitics=build/signoff/$name/parasitics
export REVISION="$constraints"
rm -rf "$out"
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
    fi
    tail -12 "$out/$name.log"
}

# Only SIGNOFF PASS signs the design off. OPEN means that every failure is on the pending list.
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the figures.
signoff_full() {
    signoff run "$config" -j "$threads" ${SIGNOFF_ARGS:-} | tee /dev/stderr | tail -1 | grep -q '^SIGNOFF PASS'
}

floorplan_check() {
    CHECK_REVISION=$constraints CHECK_STAGE=routed CHECK_DB=$final/dedisp.odb openroad -no_init -no_splash -exit flow/check_floorplan.tcl
}

# the routed floorplan check must fail on a copy with one signal wire on met5
floorplan_fault() {
    CHECK_DB=$final/dedisp.odb FAULT_DB=$out/met5_wire.odb \
        openroad -no_init -no_splash -exit tests/faults/met5_wire.tcl || return 1
    if CHECK_REVISION=$constraints CHECK_STAGE=routed CHECK_DB=$out/met5_wire.odb openroad -no_init -no_splash -exit \
        flow/check_floorplan.tcl > $out/met5_wire_check.log 2>&1; then
        echo "the check passed a signal wire on met5"
        return 1
    fi
    grep -q '^FAIL  signal_layers' $out/met5_wire_check.log
}

# the revision's floorplan check must fail on the base, whose dm output pins are on the east edge
pin_fault() {
    if CHECK_REVISION=eco CHECK_STAGE=routed CHECK_DB=build/dedisp/close/dedisp.odb openroad -no_init -no_splash \
        -exit flow/check_floorplan.tcl > $out/east_pins_check.log 2>&1; then
        echo "the check passed the dm output pins on the east edge"
        return 1
    fi
    grep -q '^FAIL  pin_sides' $out/east_pins_check.log && grep -q '^FAIL  output_order' $out/east_pins_check.log
}

# the clock slew check must fail on a copy with one leaf buffer weakened
clock_slew_fault() {
    CHECK_DB=$final/dedisp.odb FAULT_DB=$out/weak_clock.odb \
        openroad -no_init -no_splash -exit tests/faults/weak_clock.tcl || return 1
    # On the routed copy the smaller cell leaves its wire off the pin, so the copy is judged with
    # placement estimates, where only the slew can fail it.
    if CHECK_DB=$out/weak_clock.odb CHECK_OUT=$out/weak_clock CHECK_PARASITICS=placement \
        NUM_THREADS="$threads" flow/clock_slew.sh; then
        echo "the check passed a tree with a weakened leaf buffer"
        return 1
    fi
    grep -q 'clock pins over their slew limit' $out/weak_clock/ss_100C_1v60/func/clock_slew.rpt
}

# The spread of clk_core arrival over every register and sram clock pin at the slow corner, on
# sign-off's own extraction, and the worst slew at any pin of its tree, against the bounds that the
# plan's clock-tree section gives, and the estimated against the extracted wire of every stretch of
# the trunk and its legs.
arrival_bound=0.45
arrival_slew_bound=0.45
clock_arrival() {
    ARRIVAL_DB=$final/dedisp.odb ARRIVAL_SPEF=$parasitics/ss_100C_1v60.spef ARRIVAL_OUT=$out/clock_arrival \
        ARRIVAL_BOUND=$arrival_bound ARRIVAL_SLEW_BOUND=$arrival_slew_bound ARRIVAL_STRETCHES=1 NUM_THREADS="$threads" \
        openroad -no_init -no_splash -exit flow/clock_arrival.tcl || return 1
    python3 flow/stretches.py $out/clock_arrival/stretches.tsv $final/dedisp.def $parasitics/ss_100C_1v60.spef \
        $out/clock_arrival/stretches.rpt > /dev/null || return 1
    cat $out/clock_arrival/arrival.rpt
}

# the arrival check must fail on a copy with one leaf buffer swapped for a delay cell
clock_arrival_fault() {
    CHECK_DB=$final/dedisp.odb FAULT_DB=$out/late_leaf.odb \
        openroad -no_init -no_splash -exit tests/faults/late_leaf.tcl || return 1
    if ARRIVAL_DB=$out/late_leaf.odb ARRIVAL_SPEF=$parasitics/ss_100C_1v60.spef ARRIVAL_OUT=$out/late_leaf \
        ARRIVAL_BOUND=$arrival_bound ARRIVAL_SLEW_BOUND=$arrival_slew_bound NUM_THREADS="$threads" \
        openroad -no_init -no_splash -exit flow/clock_arrival.tcl \
        > $out/late_leaf.log 2>&1; then
        echo "the check passed a tree with a leaf 1 ns late"
        return 1
    fi
    grep -q '^FAIL  spread .* over the bound' $out/late_leaf.log
}

step signoff signoff_full
step clock_arrival clock_arrival
step scan_shift tests/gate/scan_shift.sh "$final/dedisp.v" "$out/scan_shift"
step four_state tests/gate/xcheck.sh "$final/dedisp.v" "$out/four_state"
step clock_slew env CHECK_DB="$final/dedisp.odb" CHECK_OUT="$out/clock_slew" NUM_THREADS="$threads" flow/clock_slew.sh
step routed floorplan_check

# The deliberate faults of the own checks run on the two revisions that the metal-only changes
# start from.
case "$revision" in
    base|eco)
        step clock_arrival_fault clock_arrival_fault
        step gate_faults tests/gate/faults.sh "$final/dedisp.v" "$out/gate_faults"
        step clock_slew_fault clock_slew_fault
        step routed_fault floorplan_fault
        ;;
esac
if [ "$revision" = eco ]; then
    step pin_fault pin_fault
fi

echo "$revision: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
