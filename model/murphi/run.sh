#!/bin/sh
# Build and run the Murphi models; exits 1 on any error, time-out or missing tool.
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${MODEL_BUILD_DIR:-$root/build/model}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIME_LIMIT:-300}
mkdir -p "$out"

for tool in rumur cc timeout; do
    command -v $tool >/dev/null || { echo "model: $tool not found"; exit 1; }
done

# check NAME SOURCE EXPECT: EXPECT is "pass" or the assertion text that must fail
check() {
    name=$1
    source=$2
    expect=$3
    log=$out/$name.log
    rumur --quiet --threads "$threads" --deadlock-detection stuck --output "$out/$name.c" "$source"
    cc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread
    status=0
    timeout "$limit" "$out/$name" >"$log" 2>&1 || status=$?
    states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$log" | tail -n 1)
    if [ "$status" -eq 124 ]; then
        echo "FAIL $name: no result in $limit s"
        return 1
    fi
    if [ "$expect" = pass ]; then
        if [ "$status" -eq 0 ] && grep -q "No error found" "$log"; then
            echo "PASS $name: $states states"
            return 0
        fi
        echo "FAIL $name: see $log"
        grep -m 1 -i "failed\|error" "$log" || true
        return 1
    fi
    if [ "$status" -ne 0 ] && grep -q "$expect" "$log"; then
        echo "PASS $name: fails as expected ($expect)"
        return 0
    fi
    echo "FAIL $name: expected \"$expect\", see $log"
    return 1
}

# variant NAME RULE EXPECT: the model with one of its ordering rules turned off
variant() {
    copy=$out/$1.m
    sed "s/^\(  $2 *:\) true;/\1 false;/" "$here/win_alloc.m" >"$copy"
    grep -q "^  $2 *: false;" "$copy" || { echo "FAIL $1: rule $2 not found"; return 1; }
    check "$1" "$copy" "$3"
}

failed=0
check win_alloc "$here/win_alloc.m" pass || failed=1

variant sof_busy SOF_WAITS_CORE_IDLE "beat written after its held rectangle was invalidated" || failed=1
variant sof_reads SOF_WAITS_AXI_IDLE "band beat written after the band was invalidated" || failed=1
variant sof_keeps SOF_INVALIDATES "searched word was never fetched" || failed=1
variant bist_reads BIST_WAITS_AXI_IDLE "band beat written after the band was invalidated" || failed=1
variant reset_reads RESET_DROPS_READS "beat with no .* read tracked" || failed=1
variant no_split SPLIT_AT_PAGE "burst crosses a 4 KB boundary" || failed=1

exit $failed
