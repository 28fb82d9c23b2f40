#!/usr/bin/env bash
# Four-state reset check of pce
set -uo pipefail

cd "$(dirname "$0")/.."
build=build/checks/xcheck
start=$(date +%s)

fail() {
    echo "XCHECK FAIL: $*"
    exit 1
}

# collect sources
for tool in iverilog vvp; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
models="$models $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v tests/scan/sg13g2_slgcp_1.v"
if [ -n "${RTL_FILES:-}" ]; then
    rtl=$RTL_FILES
    echo "xcheck: RTL from RTL_FILES"
else
    rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
        || fail "cannot read the file list in design.json"
fi
bench=tests/xcheck/pce_xcheck_tb.sv
for file in $rtl $models $bench; do
    [ -f "$file" ] || fail "$file not found"
done

# compile the RTL
mkdir -p "$build"
echo "xcheck: compiling $(echo $rtl | wc -w) RTL files with Icarus"
# Icarus skips the concurrent assertions it cannot evaluate, so they are not checked here.
iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -s pce_xcheck_tb -o "$build/pce_xcheck.vvp" \
    $models $rtl $bench > "$build/compile.log" 2>&1 || {
    tail -20 "$build/compile.log"
    fail "iverilog could not compile, see $build/compile.log"
}
echo "xcheck: $(grep -c 'sorry' "$build/compile.log") compiler notices in $build/compile.log"

# simulate
echo "xcheck: simulating"
timeout 600 vvp -n "$build/pce_xcheck.vvp" > "$build/simulation.log" 2>&1
status=$?
grep '^xcheck:' "$build/simulation.log"
seconds=$(( $(date +%s) - start ))
first_fail=$(grep -m1 '^XCHECK FAIL' "$build/simulation.log")
if [ -n "$first_fail" ]; then
    echo "$first_fail"
    exit 1
fi
[ $status -eq 124 ] && fail "simulation timed out after 600 s"
[ $status -eq 0 ] || fail "vvp exited with $status, see $build/simulation.log"
grep -qx 'XCHECK PASS' "$build/simulation.log" || fail "the testbench did not finish, see $build/simulation.log"
echo "xcheck: done in $seconds s"
echo "XCHECK PASS"
