#!/bin/sh
# ============================================================================
# run_rate.sh  Sustained rate of the workload at a given fabric read latency
# ============================================================================
#
# Runs the workload test of a design description's bench through
# tb/tarqeq_gdc_rate_tb.sv, which sets the fabric's read latency in cycles,
# at the core clock period of that description. Fails unless the run passes
# and its samples per cycle are at least RATE_MIN.
#
#   RATE_DESIGN   design description (default design.json)
#   RATE_LATENCY  read latency range in cycles, "MIN MAX" (default "40 49")
#   RATE_MIN      least samples per cycle (default 1.4)
#   RATE_DEPTH    if set, MISS_DEPTH on a copy of the RTL (for the depth sweep)
#   RATE_BUILD    build folder (default build/rate)
#   RATE_REPORT   report file (default $RATE_BUILD/rate.rpt)

set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

design=${RATE_DESIGN:-design.json}
latency=${RATE_LATENCY:-40 49}
least=${RATE_MIN:-1.4}
build=${RATE_BUILD:-build/rate}
report=${RATE_REPORT:-$build/rate.rpt}
depth=${RATE_DEPTH:-}
rate_bench=tb/tarqeq_gdc_rate_tb.sv

set -- $latency
if [ $# -ne 2 ]; then
    echo "run_rate: RATE_LATENCY must be two cycle counts, not '$latency'" >&2
    exit 1
fi
latency_min=$1
latency_max=$2

for file in "$design" "$rate_bench"; do
    if [ ! -f "$file" ]; then
        echo "run_rate: $file not found" >&2
        exit 1
    fi
done

rm -rf "$build"
mkdir -p "$build"

# ----------------------------------------------------------------------------
# RTL copy at another MISS_DEPTH, for the sweep only
# ----------------------------------------------------------------------------

top_file=$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print([f for f in d["files"] if f.endswith("/" + d["top"] + ".v") or f == d["top"] + ".v"][0])' "$design")
if [ -n "$depth" ]; then
    mkdir -p "$build/rtl"
    cp "$top_file" "$build/rtl/"
    copy="$build/rtl/$(basename "$top_file")"
    sed -i "s/^\(    parameter MISS_DEPTH = \)[0-9][0-9]*$/\1$depth/" "$copy"
    if ! grep -q -x "    parameter MISS_DEPTH = $depth" "$copy"; then
        echo "run_rate: no MISS_DEPTH default found in $top_file" >&2
        exit 1
    fi
    top_file_copy=$copy
else
    top_file_copy=$top_file
    depth=$(sed -n 's/^ *parameter *MISS_DEPTH *= *\([0-9]*\).*/\1/p' "$top_file")
fi

# ----------------------------------------------------------------------------
# Design description of the rate run
# ----------------------------------------------------------------------------

python3 - "$design" "$top_file" "$top_file_copy" "$rate_bench" "$latency_min" "$latency_max" "$build/design.json" <<'EOF'
import json, sys
design_file, top_file, top_copy, rate_bench, low, high, out = sys.argv[1:]
design = json.load(open(design_file))
design["files"] = [top_copy if path == top_file else path for path in design["files"]]
bench = design["bench"]
bench["top"] = "tarqeq_gdc_rate_tb"
bench["files"] = bench["files"] + [rate_bench]
bench["plusargs"] = [f"+test=workload +rate_latency_min={low} +rate_latency_max={high}"]
json.dump(design, open(out, "w"), indent=2)
EOF

period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")

status=0
BENCH_DESIGN="$build/design.json" BENCH_BUILD="$build/bench" scripts/run_bench.sh > "$build/bench.log" 2>&1 || status=$?
log="$build/bench/run1.log"

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

python3 - "$log" "$status" "$least" "$design" "$period" "$depth" "$latency_min" "$latency_max" "$report" <<'EOF'
import re, sys
log, status, least, design, period, depth, low, high, report = sys.argv[1:]
try:
    text = open(log).read()
except OSError:
    text = ""
rate = re.findall(r"^FIGURE samples_per_cycle ([0-9.]+)$", text, re.M)
cycles = re.findall(r"^FIGURE cycles ([0-9]+)$", text, re.M)
applied = re.findall(r"^RATE read latency ([0-9]+) to ([0-9]+) cycles$", text, re.M)
seen = re.findall(r"^RATE bursts ([0-9]+), latency seen ([0-9]+) to ([0-9]+) cycles, mean ([0-9.]+)$", text, re.M)
verdict = "BENCH PASS" in text and "BENCH FAIL" not in text and int(status) == 0
problems = []
if not verdict:
    problems.append(f"the bench run did not pass (exit {status})")
if len(rate) != 1 or len(cycles) != 1:
    problems.append("no single samples_per_cycle figure in the log")
if applied != [(low, high)]:
    problems.append(f"the latency range {low} to {high} was not applied")
if len(seen) != 1:
    problems.append("no observed latency line in the log")
elif int(seen[0][1]) < int(low):
    problems.append(f"a burst returned after {seen[0][1]} cycles, under {low}")
lines = [
    f"design description  {design}",
    f"core_clk period     {period} ns",
    f"MISS_DEPTH          {depth}",
    f"read latency        {low} to {high} cycles",
]
if seen:
    lines.append(f"latency seen        {seen[0][1]} to {seen[0][2]} cycles, mean {seen[0][3]}, {seen[0][0]} bursts")
if rate and cycles:
    lines.append(f"frame cycles        {cycles[0]}")
    lines.append(f"samples per cycle   {rate[0]} (least {least})")
    if float(rate[0]) < float(least):
        problems.append(f"{rate[0]} samples per cycle is under {least}")
lines.append("RATE " + ("PASS" if not problems else "FAIL: " + "; ".join(problems)))
open(report, "w").write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if problems else 0)
EOF
