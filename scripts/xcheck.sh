#!/usr/bin/env bash
# ======================================================================
# xcheck.sh -- four-state reset check of a netlist in Icarus
# ======================================================================
# Usage: scripts/xcheck.sh NETLIST [--selftest]
# With --selftest the bench also runs with the resets held unknown, and
# the script fails unless that run reports the unknown outputs.
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:?netlist}
work=build/xcheck
mkdir -p "$work"
test -s "$netlist" || { echo "XCHECK FAIL: no netlist $netlist"; exit 1; }

# Cell models for every threshold flavour, made from the kit's RVT models
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
: > "$work/cells.v"
for flavour in R L SL; do
    for file in "$cells"/asap7sc7p5t_*_RVT_TT_*.v; do
        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" "$file" >> "$work/cells.v"
    done
done

iverilog -g2012 -o "$work/xcheck.vvp" -s xcheck_tb \
    scripts/xcheck_tb.v "$netlist" models/fakeram_256x128.sv models/fakeram7_128x64.sv "$work/cells.v" \
    2> "$work/compile.log" || { tail -20 "$work/compile.log"; echo "XCHECK FAIL: compile"; exit 1; }

timeout 900 vvp -n "$work/xcheck.vvp" > "$work/run.log" 2>&1 || true
grep -E "^XCHECK" "$work/run.log" | head -12
grep -q "^XCHECK PASS" "$work/run.log" || { echo "XCHECK FAIL: see $work/run.log"; exit 1; }

if [ "${2:-}" = "--selftest" ]; then
    timeout 900 vvp -n "$work/xcheck.vvp" +noreset > "$work/selftest.log" 2>&1 || true
    if grep -q "^XCHECK FAIL with" "$work/selftest.log"; then
        echo "XCHECK selftest: unknown resets are reported, as they must be"
    else
        echo "XCHECK FAIL: the selftest without reset did not fail"
        exit 1
    fi
fi
