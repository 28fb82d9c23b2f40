#!/usr/bin/env bash
# Own checks on bad inputs
set -uo pipefail

cd "$(dirname "$0")/.."
build=build/checks/probes
placed=${PROBE_DATABASE:-build/flow/results/ihp-sg13g2/pce/base/3_place.odb}
place_done=${PROBE_PLACE_DONE:-build/flow/place.done}
place_wait=${PROBE_PLACE_WAIT:-7200}
start=$(date +%s)
results=()
failed=0

# Keep to two CPUs, since flow runs share the machine. The checks start more threads than that on their own.
cpus=${PROBE_CPUS:-$(python3 -c 'import os; print(",".join(str(cpu) for cpu in sorted(os.sched_getaffinity(0))[-2:]))')}
echo "probe: running on CPUs $cpus, inputs in $build"

# Take the probe folder for this run alone, since a second run would clear it midway
mkdir -p "$(dirname "$build")"
exec 9> "$build.lock"
if ! flock -n 9; then
    echo "probe: another probe run holds $build.lock, waiting up to 3600 s"
    flock -w 3600 9 || { echo "PROBES FAIL: $build.lock still held"; exit 1; }
fi
rm -rf "$build"
mkdir -p "$build"

# Run one check on its bad input and look for its failure message
probe() {
    local name=$1 pattern=$2 seconds=$3
    shift 3
    local log=$build/$name.log
    local began=$(date +%s)
    echo "probe: $name"
    taskset -c "$cpus" timeout "$seconds" "$@" 2>&1 | tee "$log" | sed -u 's/^/    /'
    local status=${PIPESTATUS[0]}
    local elapsed=$(( $(date +%s) - began ))
    local line
    line=$(grep -Em1 "$pattern" "$log" | sed 's/^[[:space:]]*//')
    if [ "$status" -ne 0 ] && [ "$status" -ne 124 ] && [ -n "$line" ]; then
        results+=("$(printf '%-14s pass  %4d s  expected failure seen: %s' "$name" "$elapsed" "$line")")
    else
        results+=("$(printf '%-14s FAIL  %4d s  expected failure not seen, exit %d, see %s' "$name" "$elapsed" "$status" "$log")")
        failed=1
    fi
}

# Count a probe that could not start as failed
broken() {
    local name=$1 reason=$2
    echo "probe: $name cannot run, $reason"
    results+=("$(printf '%-14s FAIL     0 s  cannot run, %s' "$name" "$reason")")
    failed=1
}

# Copy the RTL file list with exactly one edit in one file and print the new list
mutate() {
    local name=$1 file=$2 old=$3 new=$4
    local folder=$build/$name/rtl
    local list=""
    local sources
    sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || return 1
    mkdir -p "$folder"
    for source in $sources; do
        cp "$source" "$folder/" || return 1
        list="$list $folder/$(basename "$source")"
    done
    python3 - "$folder/$(basename "$file")" "$old" "$new" >&2 <<'EOF' || return 1
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"probe: {old.strip()} occurs {text.count(old)} times in {path}")
open(path, "w").write(text.replace(old, new))
print(f"probe: {path}: {old.strip()} -> {new.strip() or 'removed'}")
EOF
    echo "$list"
}

# Reset check with csr_error left without reset
# The registers behind seq_ready and east_valid load from reset state at every edge, so they are known again
# before the testbench starts looking. csr_error only loads on a response and stays unknown until then.
if rtl=$(mutate xcheck rtl/pce_csr_front.sv "      csr_error <= 1'b0;
" ""); then
    probe xcheck "^XCHECK FAIL: csr_error at" 900 env RTL_FILES="$rtl" bash scripts/xcheck_reset.sh
else
    broken xcheck "the RTL copy could not be made"
fi

# Correction deadline with correction_valid one register late
# integral_valid is loop_update registered, so taking it adds exactly one stage to the valid.
if ! grep -q BENCH_BUILD scripts/run_bench.sh; then
    broken deadline "scripts/run_bench.sh builds only in build/bench"
elif rtl=$(mutate deadline rtl/pce_tracker.sv "      correction_valid <= loop_update;" \
        "      correction_valid <= integral_valid;"); then
    probe deadline "Assertion failed in [[:alnum:]_.]*correction_deadline" 1800 \
        env BENCH_BUILD="$build/deadline/bench" RTL_FILES="$rtl" bash scripts/run_bench.sh idle_start
else
    broken deadline "the RTL copy could not be made"
fi

# Density check on a report with a block rule failing, and on one where the density rules did not run
probe density_block "^DENSITY FAIL: rule/M3Fil.h on the block's Metal3" 60 \
    python3 scripts/density_check.py tests/cases/density/block_rule_fails.json
probe density_unrun "^DENSITY FAIL: rule/TM2.c did not fail" 60 \
    python3 scripts/density_check.py tests/cases/density/density_not_run.json
# Timing estimate with the fill, on figures where the fill costs more setup than sign-off left
probe fill_timing "^FILL TIMING FAIL: setup estimated at -0.030 ns" 60 \
    python3 scripts/fill_timing_check.py tests/cases/fill_timing/report.json tests/cases/fill_timing

# Wait for the placement
waited=0
while [ ! -f "$place_done" ] && [ $waited -lt "$place_wait" ]; do
    [ $((waited % 60)) -eq 0 ] && echo "probe: waiting for $place_done, $waited s so far"
    sleep 10
    waited=$((waited + 10))
done

if [ ! -f "$place_done" ] || [ ! -f "$placed" ]; then
    for name in scan_swap scan_drop scan_sce scan_log floorplan; do
        broken $name "no placed database ($place_done or $placed missing)"
    done
else
    # Scan shift with one chain fault each
    probe scan_swap "^SCAN FAIL: 100 scan flops in no chain" 3600 \
        python3 scripts/scan_shift_check.py "$placed" --inject swap --build "$build/scan_swap"
    probe scan_drop "^SCAN FAIL: 1 scan flops in no chain" 3600 \
        python3 scripts/scan_shift_check.py "$placed" --inject drop --build "$build/scan_drop"
    probe scan_sce "^SCAN FAIL: chain 0 scan_out is not scan_in delayed" 3600 \
        python3 scripts/scan_shift_check.py "$placed" --inject sce --build "$build/scan_sce"
    # Scan shift given a placement log without the stitching report
    : > "$build/no_stitching.log"
    probe scan_log "^SCAN FAIL: no stitching report in" 3600 \
        python3 scripts/scan_shift_check.py "$placed" --build "$build/scan_log" --stitch-log "$build/no_stitching.log"

    # Floorplan with a south state SRAM in R0
    echo "probe: writing $build/flipped.odb"
    PCE_DATABASE=$placed PCE_PROBE_DATABASE=$build/flipped.odb taskset -c "$cpus" timeout 900 \
        openroad -exit -no_init -no_splash -threads 1 scripts/probe_flip_macro.tcl 2>&1 | tee "$build/flip.log"
    if [ "${PIPESTATUS[0]}" -eq 0 ] && [ -f "$build/flipped.odb" ]; then
        probe floorplan "^check_floorplan: FAIL \S+ faces its pins into the south core edge" 1800 \
            python3 scripts/check_floorplan.py build/flow --database "$PWD/$build/flipped.odb"
    else
        broken floorplan "openroad did not write $build/flipped.odb, see $build/flip.log"
    fi
fi

# Report
echo "probe: results after $(( $(date +%s) - start )) s"
printf '%s\n' "${results[@]}"
if [ $failed -ne 0 ]; then
    echo "PROBES FAIL"
    exit 1
fi
echo "PROBES PASS"
