#!/bin/bash
# ============================================================================
# run_faults.sh  Run deliberately faulty copies of the word reuse model
# ============================================================================
#
# Usage: run_faults.sh [FAULT.patch ...]   (default: every patch in mutants/)
# Exits nonzero unless every faulty copy fails with its expected error.

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${MURPHI_BUILD:-$root/build/murphi}/faults
threads=${MURPHI_FAULT_THREADS:-1}
limit=${MURPHI_TIMEOUT:-300}
model=$here/word_reuse.m

if [ $# -eq 0 ]; then
    set -- "$here"/mutants/*.patch
fi

for tool in rumur cc patch timeout; do
    if ! command -v $tool > /dev/null; then
        echo "FAIL: $tool not found (apt-get install rumur)"
        exit 2
    fi
done

mkdir -p "$build"
failed=0

for fault in "$@"; do
    name=$(basename "$fault" .patch)
    copy=$build/$name.m
    log=$build/$name.log

    # The first line names the fault, the second the error it must raise
    if [ ! -f "$fault" ]; then
        echo "FAIL: $name, no such patch"
        failed=1
        continue
    fi
    if ! head -1 "$fault" | grep -q '^# deliberate model fault'; then
        echo "FAIL: $name, first line does not name a deliberate model fault"
        failed=1
        continue
    fi
    expect=$(sed -n '2s/^# expect: //p' "$fault")
    if [ -z "$expect" ]; then
        echo "FAIL: $name, no expected error on the second line"
        failed=1
        continue
    fi

    # Faulty copy and its verifier. One thread finds the shortest
    # counterexample, the same one on every run.
    if ! patch -s -o "$copy" "$model" "$fault" > "$build/$name.patch.log" 2>&1; then
        echo "FAIL: $name, patch does not apply to the model"
        cat "$build/$name.patch.log"
        failed=1
        continue
    fi
    if ! rumur --deadlock-detection off --threads "$threads" --pack-state off \
            --set-capacity 1000000000 --output "$build/$name.c" "$copy" \
            > "$build/$name.gen" 2>&1; then
        echo "FAIL: $name, rumur could not read the faulty copy"
        cat "$build/$name.gen"
        failed=1
        continue
    fi
    if ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread; then
        echo "FAIL: $name, verifier did not compile"
        failed=1
        continue
    fi

    # Only the expected error with its counterexample counts
    timeout "$limit" "$build/$name" > "$log" 2>&1
    status=$?
    if [ $status -eq 124 ]; then
        echo "FAIL: $name, no result within $limit s"
        failed=1
    elif [ $status -eq 0 ] || grep -q "No error found" "$log"; then
        echo "FAIL: $name, the faulty copy passes"
        failed=1
    elif ! grep -q "The following is the error trace" "$log" ||
         ! grep -q "End of the error trace" "$log"; then
        echo "FAIL: $name, exit $status without a counterexample, see $log"
        failed=1
    elif ! grep -qF -- "$expect" "$log"; then
        echo "FAIL: $name, another error than \"$expect\", see $log"
        grep -m1 -A2 "The following is the error trace" "$log"
        failed=1
    else
        echo "PASS: $name fails with \"$expect\""
    fi
done

exit $failed
