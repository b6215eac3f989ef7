#!/usr/bin/env bash
# ======================================================================
# netlist_sim.sh -- scan flush and VDD_SW power cycle in Icarus
# ======================================================================
# Usage: scripts/netlist_sim.sh scan|power DESIGN WORK
# DESIGN is a netlist (.v) or a database (.odb). Each check also runs its
# bad inputs, which must fail.
set -uo pipefail

check=${1:-}
design=${2:-}
work=${3:-}
root=$(cd "$(dirname "$0")/.." && pwd)
cpus=${CHECK_CPUS:-13-14}
first=${cpus%%[-,]*}
second=${cpus##*[-,]}
limit=${CHECK_TIMEOUT:-1200}
label=$(echo "$check" | tr a-z A-Z)
start=$(date +%s)

fail() {
    echo "$label FAIL: $*"
    exit 1
}

case "$check" in
    scan)  bench=scan_flush_tb  ; include=scan_flush.svh ;;
    power) bench=power_cycle_tb ; include=power_cycle.svh ;;
    *)     label=CHECK; fail "the first argument must be scan or power" ;;
esac
[ -n "$design" ] && [ -n "$work" ] || fail "usage: netlist_sim.sh $check DESIGN WORK"
[ -s "$design" ] || fail "no design $design"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for tool in iverilog vvp python3 taskset timeout; do
    command -v "$tool" > /dev/null || fail "no $tool on PATH"
done
mkdir -p "$work"
work=$(cd "$work" && pwd)
rm -f "$work"/*.log "$work"/*.trace "$work"/*.vvp

# ------------------------------------------------------------ netlist
case "$design" in
    *.odb)
        command -v openroad > /dev/null || fail "no openroad on PATH"
        NETLIST_DB=$design NETLIST_OUT=$work/netlist.v \
            taskset -c "$cpus" openroad -no_init -no_splash -threads 2 -exit "$root/scripts/write_netlist.tcl" \
            > "$work/netlist.log" 2>&1 || { tail -5 "$work/netlist.log"; fail "netlist not written from $design"; }
        netlist=$work/netlist.v
        ;;
    *.v)
        netlist=$design
        ;;
    *)
        fail "$design is neither a netlist (.v) nor a database (.odb)"
        ;;
esac

# ------------------------------------------------------------ models and tracing
python3 "$root/scripts/sim_cells.py" "$FLOW_HOME/platforms/asap7/verilog/stdcell" "$work/cells.v" \
    || fail "cell models"
if [ "$check" = scan ]; then
    python3 "$root/scripts/netlist_index.py" "$netlist" --scan "$work/chains.txt" "$work/$include" \
        > "$work/index.log" 2>&1
else
    python3 "$root/scripts/netlist_index.py" "$netlist" --power "$work/power.txt" "$work/$include" \
        > "$work/index.log" 2>&1
fi
status=$?
grep -v '^netlist:' "$work/index.log"
[ $status -eq 0 ] || fail "netlist tracing"

# ------------------------------------------------------------ compile
taskset -c "$cpus" iverilog -g2012 -o "$work/sim.vvp" -s "$bench" -I "$work" \
    "$root/tb/$bench.sv" "$netlist" "$root/models/fakeram_256x128.sv" "$root/models/fakeram7_128x64.sv" \
    "$work/cells.v" > "$work/compile.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -s "$work/sim.vvp" ]; then
    grep -v 'sorry: ifnone' "$work/compile.log" | tail -10
    fail "compile"
fi

# ------------------------------------------------------------ runs
# Two runs at a time, one on each core given
run() {
    local core=$1 name=$2
    shift 2
    (cd "$work" && timeout "$limit" taskset -c "$core" vvp -n sim.vvp "$@" > "$name.log" 2>&1
     echo $? > "$name.status") &
}

# A run passes with one PASS line, no FAIL line and a clean exit
passed() {
    [ "$(cat "$work/$2.status" 2>/dev/null)" = 0 ] &&
        [ "$(grep -c "^$1 PASS" "$work/$2.log")" = 1 ] && ! grep -q "^$1 FAIL" "$work/$2.log"
}

# A bad input passes the check only by failing it
failed() {
    [ "$(cat "$work/$2.status" 2>/dev/null)" = 0 ] && grep -q "^$1 FAIL" "$work/$2.log"
}

result=0
if [ "$check" = scan ]; then
    run "$first" shift
    run "$second" break_chain +break_chain
    wait
    run "$first" scan_mode_low +scan_mode_low
    wait
    grep -E '^SCAN (chain|clamp|PASS|FAIL|error)' "$work/shift.log" | head -30
    passed SCAN shift || { echo "SCAN FAIL: shift run, see $work/shift.log"; result=1; }
    for selftest in break_chain scan_mode_low; do
        if failed SCAN "$selftest"; then
            echo "SCAN selftest $selftest: fails as it must ($(grep -m1 '^SCAN error' "$work/$selftest.log"))"
        else
            echo "SCAN FAIL: selftest $selftest did not fail, see $work/$selftest.log"
            result=1
        fi
    done
else
    run "$first" rail_on +rail_kept +trace=rail_on.trace
    run "$second" cycle +trace=cycle.trace
    wait
    run "$first" broken_clamp +broken_clamp +trace=broken_clamp.trace
    wait
    grep -E '^POWER' "$work/cycle.log" | head -40
    passed POWER cycle || { echo "POWER FAIL: power-cycle run, see $work/cycle.log"; result=1; }
    passed POWER rail_on || { echo "POWER FAIL: run with the rail on, see $work/rail_on.log"; result=1; }
    python3 "$root/scripts/trace_compare.py" "$work/rail_on.trace" "$work/cycle.trace" "$work/power.txt" || result=1
    if failed POWER broken_clamp &&
        ! python3 "$root/scripts/trace_compare.py" "$work/rail_on.trace" "$work/broken_clamp.trace" \
            "$work/power.txt" > "$work/broken_clamp.compare"; then
        echo "POWER selftest broken_clamp: fails as it must ($(grep -m1 '^POWER error' "$work/broken_clamp.log"))"
    else
        echo "POWER FAIL: selftest broken_clamp did not fail, see $work/broken_clamp.log"
        result=1
    fi
fi

elapsed=$(( $(date +%s) - start ))
if [ $result -eq 0 ]; then
    echo "$label PASS on $design in $elapsed s"
else
    echo "$label FAIL on $design in $elapsed s"
fi
exit $result
