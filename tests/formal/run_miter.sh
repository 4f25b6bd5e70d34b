#!/usr/bin/env bash
# Ingress against one of its mutants in the formal miter:
# run_miter.sh survivor|fault WORK_DIR
set -u

mode=$1
work=$2
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
limit=${FORMAL_TIMEOUT:-300}

case $mode in
    survivor) tag="FORMAL" ;;
    fault)    tag="FORMAL FAULT" ;;
    *)        echo "FORMAL FAIL unknown mode '$mode'"; exit 1 ;;
esac

fail() {
    echo "$tag FAIL $*"
    exit 1
}

for tool in sby yosys yosys-abc timeout; do
    command -v $tool > /dev/null || fail "$tool not found"
done
yosys -q -p "help read_slang" > /dev/null 2>&1 || fail "this Yosys has no read_slang"
mkdir -p "$work" || fail "cannot create $work"

# Mutant
# Survivor 102 of the mutant check inverts '!in_snapshot' in the branch that
# sets synced. The planted fault inverts elem_take in the same condition
# instead, which sets synced between snapshots without a take.
mutant=$work/sfa_ingress_mutant.sv
case $mode in
    survivor) change='s/(!in_snapshot\( \&\& elem_take)\n *synced <=\)/(in_snapshot\1/' ;;
    fault)    change='s/(!in_snapshot \&\& \(elem_take)\n *synced <=\)/(!in_snapshot \&\& !\1/' ;;
esac
sed -e "/if (!in_snapshot && elem_take)\$/{N;$change}" \
    -e 's/^module sfa_ingress$/module sfa_ingress_mutant/' \
    "$root/rtl/sfa_ingress.sv" > "$mutant" || fail "cannot write $mutant"

# The module name and the mutated line must be the only changes, or the
# miter would compare the RTL with itself and pass.
changed=$(diff "$root/rtl/sfa_ingress.sv" "$mutant" | grep -c '^>')
[ "$changed" -eq 2 ] || fail "the mutant changes $(( changed - 1 )) lines of rtl/sfa_ingress.sv instead of 1"
line=$(diff "$root/rtl/sfa_ingress.sv" "$mutant" | grep '^>' | grep -v 'module sfa_ingress_mutant' | sed 's/^> *//')

# Proof
start=$(date +%s)
cd "$root" || fail "cannot enter $root"
rm -rf "$work/sby"
SFA_FORMAL_MUTANT=$mutant timeout "$limit" sby -f -d "$work/sby" "$here/sfa_ingress_miter.sby" > "$work/sby.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
result=$(head -n 1 "$work/sby/status" 2>/dev/null | cut -d ' ' -f 1)
[ $status -eq 124 ] && result="time-out after $limit s"

if [ "$mode" = survivor ]; then
    if [ $status -eq 0 ] && [ "$result" = PASS ]; then
        echo "FORMAL PASS sfa_ingress outputs equal with '$line' for every input, unbounded, in $seconds s"
    else
        fail "sfa_ingress with '$line': ${result:-no result} (sby status $status), see $work/sby.log"
    fi
else
    trace=$work/sby/engine_0/trace.vcd
    step=$(grep -o 'failed assertion .* step [0-9]*' "$work/sby.log" | head -n 1 | grep -o '[0-9]*$')
    if [ "$result" = FAIL ] && [ -s "$trace" ] && [ -n "$step" ]; then
        echo "FORMAL FAULT PASS '$line' caught at step $step of $trace (half a period per step), in $seconds s"
    else
        fail "'$line' not caught: ${result:-no result} (sby status $status), see $work/sby.log"
    fi
fi
