#!/usr/bin/env bash
# Four-state reset simulation of a netlist: run_xprop.sh NETLIST WORK_DIR CELL_DIR
set -u

netlist=$1
work=$2
cells=$3
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
limit=${XPROP_TIMEOUT:-900}
lengths=${XPROP_RESET_CYCLES:-4 7}
orders=${XPROP_ORDERS:-ring core}
# Ring pin releases after its last sampling edge, in ps, for the runs of the
# order "race" (minimum length only); 30 ps to 870 ps spans one core cycle.
races=${XPROP_RACES-30 150 270 390 510 630 750 870}

fail() {
    echo "XPROP FAIL $*"
    exit 1
}

for tool in iverilog vvp timeout; do
    command -v $tool > /dev/null || fail "$tool not found"
done
[ -f "$netlist" ] || fail "no netlist at $netlist"
ls "$cells"/*.v > /dev/null 2>&1 || fail "no cell models in $cells"
mkdir -p "$work" || fail "cannot create $work"

# Compile
iverilog -g2012 -o "$work/xprop.vvp" -s xprop_tb "$here/xprop_tb.v" "$netlist" \
    "$root/tb/models/fakeram_256x64.sv" "$root/tb/models/fakeram7_256x256.sv" \
    "$cells"/*.v > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; fail "iverilog failed, see $work/compile.log"; }

# One run per reset length and power-up order, side by side
start=$(date +%s)
runs=
for cycles in $lengths; do
    for order in $orders; do
        run=${cycles}_$order
        timeout "$limit" vvp -n "$work/xprop.vvp" +reset_cycles=$cycles +order=$order \
            > "$work/sim_$run.log" 2>&1 &
        echo $! > "$work/sim_$run.pid"
        runs="$runs $run"
    done
done
for release in $races; do
    run=4_race$release
    timeout "$limit" vvp -n "$work/xprop.vvp" +reset_cycles=4 +order=race +ring_release=$release \
        > "$work/sim_$run.log" 2>&1 &
    echo $! > "$work/sim_$run.pid"
    runs="$runs $run"
done
[ -n "$runs" ] || fail "no runs in XPROP_RESET_CYCLES, XPROP_ORDERS and XPROP_RACES"

failed=0
for run in $runs; do
    wait "$(cat "$work/sim_$run.pid")"
    status=$?
    log=$work/sim_$run.log
    case $run in
        *_race*) name="reset ${run%%_*} cycles, ring ${run#*_race} ps late" ;;
        *) name="reset ${run%%_*} cycles, ${run#*_} first" ;;
    esac
    grep -E "^XPROP (PASS|FAIL)" "$log"
    if [ $status -eq 124 ]; then
        echo "XPROP FAIL $name: simulation timed out after $limit s"; failed=1
    elif [ $status -ne 0 ]; then
        echo "XPROP FAIL $name: vvp exited with status $status, see $log"; failed=1
    elif grep -q "^XPROP FAIL" "$log"; then
        failed=1
    elif ! grep -q "^XPROP PASS" "$log"; then
        echo "XPROP FAIL $name: no result line in $log"; failed=1
    fi
done
echo "four-state simulation took $(( $(date +%s) - start )) s"
exit $failed
