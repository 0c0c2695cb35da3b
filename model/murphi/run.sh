#!/bin/bash
# ============================================================================
# run.sh  Build and run the Murphi models of the miss protocol
# ============================================================================
#
# Usage: run.sh [MODEL.m ...]   (default: the three models beside this script)
# Exits nonzero unless every model reports "No error found" in time.

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${MURPHI_BUILD:-$root/build/murphi}
threads=${MURPHI_THREADS:-4}
limit=${MURPHI_TIMEOUT:-300}
budget=${MURPHI_BUDGET:-300}

if [ $# -eq 0 ]; then
    set -- "$here/miss_messages.m" "$here/miss_pipeline.m" "$here/word_reuse.m"
fi

for tool in rumur cc timeout; do
    if ! command -v $tool > /dev/null; then
        echo "FAIL: $tool not found (apt-get install rumur)"
        exit 2
    fi
done

mkdir -p "$build"
failed=0
total=0

for model in "$@"; do
    name=$(basename "$model" .m)
    log=$build/$name.log

    # Generate and compile the verifier
    if ! rumur --deadlock-detection off --threads "$threads" --pack-state off \
            --set-capacity 1000000000 --output "$build/$name.c" "$model" \
            > "$build/$name.gen" 2>&1; then
        echo "FAIL: $name, rumur could not read the model"
        cat "$build/$name.gen"
        failed=1
        continue
    fi
    if ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread; then
        echo "FAIL: $name, verifier did not compile"
        failed=1
        continue
    fi

    # Run, a time-out counts as a failure
    start=$(date +%s)
    timeout "$limit" "$build/$name" > "$log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    total=$(( total + seconds ))
    states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$log" | tail -1)

    if [ $status -eq 124 ]; then
        echo "FAIL: $name, no result within $limit s"
        failed=1
    elif [ $status -ne 0 ] || ! grep -q "No error found" "$log"; then
        echo "FAIL: $name, exit $status, see $log"
        grep -m1 -A2 "error" "$log"
        failed=1
    elif [ -z "$states" ]; then
        echo "FAIL: $name, state count missing from $log"
        failed=1
    else
        echo "PASS: $name, $states states in $seconds s on $threads threads"
    fi
done

# All models together must stay within the budget of make model
if [ $total -gt "$budget" ]; then
    echo "FAIL: the models took $total s together, over $budget s"
    failed=1
else
    echo "Models took $total s together, budget $budget s"
fi

exit $failed
