#!/usr/bin/env bash
set -uo pipefail

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
    echo "usage: $0 [--fault] OUTDIR" >&2
    exit 2
fi
cases=$(cd "$(dirname "$0")/../cases/mutants" && pwd)
faults=$(cd "$(dirname "$0")/../faults" && pwd)
here=$(cd "$(dirname "$0")" && pwd)
group=proved
if [ "$1" = --fault ]; then
    group=fault
    shift
fi
out=$1
mkdir -p "$out"
start=$(date +%s)

# unit, mutant, registers kept apart in the two copies. --enable models the lane clock gate as the
# enable of the lane flops, which holds while every input changes just after the rising edge.
# --sampled compares the data inputs of shared flops only while they are enabled and out of reset.
# --invariants asserts the unit's invariant_ assumptions on the RTL (patch -) or a faulty copy.
# --induction runs k-induction on z3 in place of pdr, and --relation adds the named module's
# assertions between the two copies to the miter.
relation="--relation $here/lane_restart_relation.sv"
offsets_relation="--relation $here/delay_offsets_relation.sv"
proofs=(
    "lane_control $cases/lane_gate_scan_inverted.patch *u_lane.* *u_gate.*"
    "$offsets_relation delay_offsets $cases/offset_coarse_hold_low.patch *offset_coarse *coarse_multiple *group_start* *lane_delay* *fine_offsets *lane_report *set_delay"
    "--invariants --induction 8 history_control -"
    "history_control $cases/history_allow_stage1_open.patch *u_partial.window*"
    "--invariants run_release -"
    "--enable --sampled --induction 12 $relation lane_restart $cases/select_active_no_reset.patch *select_active *select_phase *add_enable *u_lane.* *u_gate.*"
)

# mutants that change the ports or break an invariant, which the same formulations must reject
if [ $group = fault ]; then
    proofs=(
        "lane_control $faults/run_start_low.patch *u_lane.* *u_gate.*"
        "--enable --sampled --induction 12 $relation lane_restart $faults/run_start_low.patch *select_active *select_phase *add_enable *u_lane.* *u_gate.*"
        "--enable --sampled --induction 12 $relation lane_restart $faults/select_reset_missing.patch *select_active *select_phase *add_enable *u_lane.* *u_gate.*"
        "history_control $faults/run_start_low.patch *u_partial.window*"
        "history_control $faults/history_allow_closed.patch *u_partial.window*"
        "--invariants --induction 8 history_control $faults/fetch_unavailable.patch"
        "--invariants run_release $faults/request_guard_short.patch"
        "$offsets_relation delay_offsets $faults/offset_coarse_load_low.patch *offset_coarse *coarse_multiple *group_start* *lane_delay* *fine_offsets *lane_report *set_delay"
    )
fi

# name of a proof, from its unit, mutant and mode
proof_name() {
    local words suffix=
    read -r -a words <<< "$1"
    while [ "${words[0]:0:2}" = -- ]; do
        [ "${words[0]}" = --invariants ] && suffix=.invariants
        [ "${words[0]}" = --induction ] || [ "${words[0]}" = --relation ] && words=("${words[@]:1}")
        words=("${words[@]:1}")
    done
    local patch=rtl
    [ "${words[1]}" != - ] && patch=$(basename "${words[1]}" .patch)
    echo "${words[0]}.$patch$suffix"
}

# pdr runs one solver and k-induction two, so a proof takes one or two of PROOF_JOBS threads
jobs=${PROOF_JOBS:-4}
declare -A threads
busy() {
    local total=0 pid
    for pid in "${!threads[@]}"; do
        if kill -0 "$pid" 2> /dev/null; then
            total=$((total + threads[$pid]))
        else
            unset "threads[$pid]"
        fi
    done
    echo $total
}
for entry in "${proofs[@]}"; do
    read -r -a words <<< "$entry"
    name=$(proof_name "$entry")
    options=()
    while [ "${words[0]:0:2}" = -- ]; do
        options+=("${words[0]}")
        if [ "${words[0]}" = --induction ] || [ "${words[0]}" = --relation ]; then
            options+=("${words[1]}")
            words=("${words[@]:1}")
        fi
        words=("${words[@]:1}")
    done
    need=1
    [[ " ${options[*]} " = *" --induction "* ]] && need=2
    while [ $(( $(busy) + need )) -gt "$jobs" ] && [ "$(busy)" -gt 0 ]; do
        wait -n
    done
    "$here/prove.sh" "${options[@]}" "${words[@]:0:2}" "$out/$name" "${words[@]:2}" > "$out/$name.verdict" 2>&1 &
    threads[$!]=$need
done
wait

passed=0
for entry in "${proofs[@]}"; do
    name=$(proof_name "$entry")
    tail -1 "$out/$name.verdict"
    grep -q '^PASS proof' "$out/$name.verdict" && passed=$((passed + 1))
done
if [ $passed -ne ${#proofs[@]} ]; then
    echo "FAIL proofs: $passed of ${#proofs[@]} proved, $(( $(date +%s) - start )) s"
    exit 1
fi
echo "PASS proofs: ${#proofs[@]} of ${#proofs[@]} proved, $(( $(date +%s) - start )) s"
