#!/usr/bin/env bash
# Afyon-CABAC bench at other coder copy counts
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=${BENCH_BUILD:-$root/build/bench}/copies
passed=0
failed=0

for copies in 2 3 5; do
    folder="$build/c$copies"
    echo "copies: COPIES $copies in $folder"
    rm -rf "$folder"
    mkdir -p "$folder/rtl"
    cp rtl/*.v "$folder/rtl/"

    # Change only the lane's default; the top instantiates it without an override
    sed -i -E "s/(parameter[[:space:]]+COPIES[[:space:]]*=[[:space:]]*)4\b/\1$copies/" "$folder/rtl/cabac_lane.v"
    if ! grep -Eq "parameter[[:space:]]+COPIES[[:space:]]*=[[:space:]]*$copies\b" "$folder/rtl/cabac_lane.v"; then
        echo "copies: could not set COPIES to $copies in cabac_lane.v"
        failed=$((failed + 1))
        continue
    fi

    tests/run_bench.sh --rtl "$folder/rtl" --build "$folder" --plusargs "+copies=$copies" | tee "$folder/summary.log"
    counts=$(tail -n 1 "$folder/summary.log")
    if [[ "$counts" =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]]; then
        passed=$((passed + BASH_REMATCH[1]))
        failed=$((failed + BASH_REMATCH[2]))
    else
        echo "copies: no result for COPIES $copies"
        failed=$((failed + 1))
    fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
