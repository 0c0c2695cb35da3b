#!/bin/sh
# ============================================================================
# run_bench.sh  Build the testbench and run every bench run
# ============================================================================

set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

design=${BENCH_DESIGN:-design.json}
build=${BENCH_BUILD:-build/bench}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
jobs=${BENCH_JOBS:-2}
limit=${BENCH_TIMEOUT:-300}

# ----------------------------------------------------------------------------
# Sources and runs from the design description
# ----------------------------------------------------------------------------

if [ ! -f "$design" ]; then
    echo "run_bench: $design not found" >&2
    exit 1
fi

query() {
    python3 - "$design" "$1" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
bench = design.get("bench") or {}
what = sys.argv[2]
if what == "files":
    print(" ".join(design["files"] + bench["files"]))
elif what == "inc":
    print(" ".join("-I" + path for path in (design.get("inc") or []) + (bench.get("inc") or [])))
elif what == "top":
    print(bench["top"])
elif what == "period":
    clocks = design.get("clocks") or []
    print(clocks[0]["period_ns"] if clocks else 7.407)
elif what == "macros":
    print(" ".join(design.get("macros") or []))
elif what == "runs":
    for entry in bench["plusargs"]:
        print(entry)
EOF
}

sources=$(query files)
includes=$(query inc)
top=$(query top)
period=$(query period)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# Kit models as libraries, so that only the cells and macros in use are built
models="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
for macro in $(query macros); do
    models="$models $kit/sg13g2_sram/verilog/$macro.v"
done

libraries=""
for model in $models; do
    if [ ! -f "$model" ]; then
        echo "run_bench: model $model not found" >&2
        exit 1
    fi
    libraries="$libraries -v $model"
done

# The simulator's Verilator-compatible front end, named by make
verilate=${VERILATE:-verilator}

mkdir -p "$build"
echo "run_bench: building $top into $build/obj"
# shellcheck disable=SC2086
$verilate --binary --timing --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --x-initial unique --x-assign unique \
    --top-module "$top" --Mdir "$build/obj" -j "$jobs" \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    $includes $sources $libraries >"$build/build.log" 2>&1 || {
    grep -m 5 '%Error' "$build/build.log" >&2 || tail -20 "$build/build.log" >&2
    exit 1
}

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

failed=0
number=0
query runs >"$build/runs.txt"
while IFS= read -r arguments; do
    number=$((number + 1))
    name=$(echo "$arguments" | sed 's/^+//; s/ +/,/g')
    log="$build/run$number.log"
    status=0
    started=$(date +%s.%N)
    # shellcheck disable=SC2086
    timeout "$limit" "$build/obj/V$top" $arguments "+period_ns=$period" >"$log" 2>&1 </dev/null || status=$?
    wall=$(awk -v end="$(date +%s.%N)" -v start="$started" 'BEGIN { print end - start }')
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1 || true)
    seconds=$(printf '%.3f' "$wall")
    if [ "$status" -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -q -E 'BENCH FAIL|%Error' "$log"; then
        failed=$((failed + 1))
        first=$(grep -m 1 -E 'BENCH FAIL|%Error' "$log" || echo "exit status $status")
        printf '%-24s %6s s  %s\n' "$name" "${seconds:-?}" "${verdict:-no verdict}"
        printf '%-24s %6s    first error: %s\n' "" "" "$first"
    else
        printf '%-24s %6s s  %s\n' "$name" "${seconds:-?}" "$verdict"
    fi
done <"$build/runs.txt"

if [ "$failed" -ne 0 ]; then
    echo "run_bench: $failed of $number runs failed"
    exit 1
fi
echo "run_bench: all $number runs passed"
