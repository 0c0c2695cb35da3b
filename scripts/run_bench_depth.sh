#!/bin/sh
# ============================================================================
# run_bench_depth.sh  Bench runs on a copy of the RTL at another MISS_DEPTH
# ============================================================================

set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

depth=${BENCH_DEPTH:-24}
build=${BENCH_BUILD:-build/bench_depth$depth}
top_file=rtl/tarqeq_gdc.v

# ----------------------------------------------------------------------------
# RTL copy with the top's default changed
# ----------------------------------------------------------------------------

# The bench may not override parameters, so the default is edited on a copy
mkdir -p "$build/rtl"
rm -f "$build"/rtl/*.v
cp rtl/*.v "$build/rtl/"
sed -i "s/^\(    parameter MISS_DEPTH = \)[0-9][0-9]*$/\1$depth/" "$build/$top_file"
if ! grep -q -x "    parameter MISS_DEPTH = $depth" "$build/$top_file"; then
    echo "run_bench_depth: no MISS_DEPTH default found in $top_file" >&2
    exit 1
fi

# ----------------------------------------------------------------------------
# Design description of the copy, with the runs that need the depth
# ----------------------------------------------------------------------------

python3 - design.json "$build" "$build/design.json" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
build = sys.argv[2]
design["files"] = [f"{build}/{path}" if path.startswith("rtl/") else path for path in design["files"]]
design["bench"]["plusargs"] = ["+test=missheavy", "+test=workload"]
json.dump(design, open(sys.argv[3], "w"), indent=2)
EOF

echo "run_bench_depth: MISS_DEPTH $depth"
BENCH_DESIGN="$build/design.json" BENCH_BUILD="$build/bench" scripts/run_bench.sh
