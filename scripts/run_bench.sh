#!/usr/bin/env bash
# Build and run the Kushtia-PCE testbench
set -euo pipefail

cd "$(dirname "$0")/.."
build=${BENCH_BUILD:-build/bench}
period_ns=8.695
all_runs="workload idle_start sweep partial sparse stall gain crest registers core_reset csr_reset point_queue state_write reset_phases"
runs="${*:-$all_runs}"
for run in $runs; do
    case " $all_runs " in
        *" $run "*) ;;
        *) echo "usage: scripts/run_bench.sh [RUN ...], RUN one of: $all_runs" >&2; exit 1 ;;
    esac
done

# collect sources
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
models="$models $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v tb/models/sg13g2_slgcp_1.sv"
if [ -n "${RTL_FILES:-}" ]; then
    rtl=$RTL_FILES
elif [ -f design.json ]; then
    rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
    echo "run_bench: design.json not found" >&2
    exit 1
fi
for file in $rtl $models tb/pce_tb.sv tb/pce_tb_points.svh tests/resets/pce_reset_phases.svh; do
    if [ ! -f "$file" ]; then
        echo "run_bench: $file not found" >&2
        exit 1
    fi
done

# build
mkdir -p "$build"
echo "building the testbench in $build/obj"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
    --top-module pce_tb -Itb -Itests/resets -DPCE_RESET_PHASES --timescale 1ns/1ps -DFUNCTIONAL -j 4 -CFLAGS -O1 \
    --Mdir "$build/obj" $models $rtl tb/pce_tb.sv > "$build/build.log" 2>&1 || {
    tail -30 "$build/build.log"
    echo "run_bench: build failed, see $build/build.log" >&2
    exit 1
}

# run
failed=0
total_start=$(date +%s.%N)
for run in $runs; do
    log="$build/$run.log"
    start=$(date +%s.%N)
    status=0
    timeout 120 "$build/obj/Vpce_tb" +test="$run" +period_ns=$period_ns > "$log" 2>&1 || status=$?
    seconds=$(python3 -c "print($(date +%s.%N) - $start)")

    # the last bench line, past the simulator's own report
    last=$(grep -v '^- ' "$log" | tail -1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
        printf '%-12s PASS  %6.2f s  %s\n' "$run" "$seconds" "$(grep -E '^checks' "$log" | tail -1)"
    else
        printf '%-12s FAIL  %6.2f s  exit %s\n' "$run" "$seconds" "$status"
        grep -E '^(ERROR|BENCH FAIL)|%Error' "$log" | head -5 | sed 's/^/    /' || true
        failed=$((failed + 1))
    fi
    grep -E '^FIGURE' "$log" | sed 's/^/    /' || true
done
printf 'total %.2f s, %d failed\n' "$(python3 -c "print($(date +%s.%N) - $total_start)")" "$failed"
[ $failed -eq 0 ]
