#!/usr/bin/env bash
set -uo pipefail

enable=0
sampling=always
depth=0
relation=
invariants=0
while [ $# -gt 0 ] && [ "${1:0:2}" = -- ]; do
    case "$1" in
        --enable) enable=1 ;;
        --sampled) sampling=sampled ;;
        --induction) depth=$2; shift ;;
        --relation) relation=$2; shift ;;
        --invariants) invariants=1 ;;
        *) echo "unknown option $1" >&2; exit 2 ;;
    esac
    shift
done
if [ $# -lt 3 ]; then
    echo "usage: $0 [--enable] [--sampled] [--induction DEPTH] [--relation FILE] [--invariants] UNIT PATCH|- OUTDIR [REGISTER...]" >&2
    exit 2
fi
unit=$1
patch_file=$2
out=$3
shift 3
keep=("$@")
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
limit=${PROOF_SECONDS:-1200}
start=$(date +%s)
name=rtl
[ "$patch_file" != - ] && name=$(basename "$patch_file" .patch)

fail() {
    echo "FAIL proof $unit $name: $1, $(( $(date +%s) - start )) s"
    exit 1
}

[ -f "$here/$unit.sv" ] || fail "no unit $unit"
[ "$patch_file" = - ] || [ -f "$patch_file" ] || fail "no patch $patch_file"
[ "$patch_file" != - ] || [ $invariants = 1 ] || fail "no mutant to compare"
[ -z "$relation" ] || [ -f "$relation" ] || fail "no relation $relation"
[ -z "$relation" ] || relation=$(realpath "$relation")
rm -rf "$out"
mkdir -p "$out/gate"
out=$(realpath "$out")

# mutant copy of the RTL
cp -rL "$root/rtl" "$out/gate/"
if [ "$patch_file" != - ]; then
    patch -s -p1 -d "$out/gate" < "$(realpath "$patch_file")" > "$out/patch.log" 2>&1 || fail "patch does not apply"
fi
files=$(cd "$root" && python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if not f.endswith("/dedisp.sv")))')

read_unit() {
    echo "read_verilog $here/cells.v"
    echo -n "read_slang --top $unit -j 1 --single-unit --ignore-timing"
    for f in $files; do echo -n " $1/$f"; done
    echo " $here/$unit.sv"
    echo "hierarchy -top $unit"
    echo "proc"
    echo "flatten"
    echo "memory"
    echo "chformal -assert -cover -remove"
    if [ $enable = 1 ]; then
        echo "opt -nodffe -nosdff"
        echo "formalff -declockgate"
        echo "opt_clean"
        echo "select -assert-none t:\$dlatch"
    fi
    echo "opt_clean"
    echo "rename $unit $2"
}

# a unit with clock gates or with clk_cfg runs on the global clock, and clk_core then toggles at
# every step. clk_cfg is free, so it covers every clock no faster than clk_core.
clock=-
grep -q dd_clock_gate "$here/$unit.sv" && [ $enable = 0 ] && clock=in_clk
grep -q clk_cfg "$here/$unit.sv" && clock=in_clk
if [ $invariants = 1 ]; then
    # the unit's own invariants, asserted on the copy with its other assumptions kept
    {
        read_unit "$out/gate" miter
        echo "select -assert-min 1 n:invariant_*"
        echo "chformal -assume2assert n:invariant_*"
        echo "cutpoint -blackbox"
        echo "hierarchy -top miter"
        echo "opt_clean"
        echo "write_rtlil $out/miter.il"
        echo "write_json $out/miter.json"
    } > "$out/miter.ys"
    yosys -ql "$out/miter.log" "$out/miter.ys" 2> /dev/null || fail "unit not built"
    [ $clock != - ] && clock=clk
    python3 -B "$here/equal_start.py" "$out/miter.json" "$out/miter.il" "$out/start.il" rst_n $clock always > "$out/start.log" 2>&1 ||
        fail "$(tail -1 "$out/start.log")"
    echo "$(grep -c 'cell \$check' "$out/start.il") assertions" > "$out/start.log"
else
    {
        read_unit "$root" gold
        echo "design -stash gold"
        read_unit "$out/gate" gate
        echo "design -stash gate"
        echo "design -copy-from gold -as gold gold"
        echo "design -copy-from gate -as gate gate"
        echo "read_verilog -lib $here/cells.v"
        echo "miter -equiv -flatten -make_assert gold gate miter"
        echo "hierarchy -top miter"
        echo "opt_clean"
        [ -n "$relation" ] && echo "read_verilog -formal -sv $relation" && echo "proc"
        echo "write_rtlil $out/miter.il"
        echo "write_json $out/miter.json"
    } > "$out/miter.ys"
    yosys -ql "$out/miter.log" "$out/miter.ys" 2> /dev/null || fail "miter not built"
    python3 -B "$here/equal_start.py" "$out/miter.json" "$out/miter.il" "$out/start.il" in_rst_n $clock $sampling "${keep[@]}" > "$out/start.log" 2>&1 ||
        fail "$(tail -1 "$out/start.log")"
fi

# pdr with z3 for the trace of a failure, or k-induction on z3
{
    echo "[options]"
    echo "mode prove"
    if [ "$depth" -gt 0 ]; then
        echo "depth $depth"
    else
        echo "aigsmt z3"
    fi
    echo "timeout $limit"
    [ $clock != - ] && echo "multiclock on"
    echo
    echo "[engines]"
    if [ "$depth" -gt 0 ]; then
        echo "smtbmc z3"
    else
        # a second -l turns off the anytime schedule that sby asks for. its slices per output are
        # wall-clock time, so the search, and whether it converges, depend on the load.
        echo "abc pdr -l"
    fi
    echo
    echo "[script]"
    echo "read_rtlil start.il"
    echo "read_verilog -formal start.v"
    echo "hierarchy -top miter"
    echo "proc"
    echo "flatten"
    echo
    echo "[files]"
    echo "$out/start.il"
    echo "$here/start.v"
} > "$out/proof.sby"
(cd "$out" && sby -f proof.sby > sby.log 2>&1)
status=$(awk '{print $1}' "$out/proof/status" 2>/dev/null)
summary="$(cat "$out/start.log"), $(( $(date +%s) - start )) s"
held="equivalent from reset"
broken="not equivalent"
if [ $invariants = 1 ]; then
    held="invariants hold from reset"
    broken="an invariant fails"
fi
case "$status" in
    PASS) echo "PASS proof $unit $name: $held; $summary" ;;
    FAIL) fail "$broken, trace in $out/proof" ;;
    *) fail "undecided (${status:-no status}), see $out/sby.log" ;;
esac
