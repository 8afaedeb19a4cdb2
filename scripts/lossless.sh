#!/bin/bash
# Lossless-size runs of rxb_tb, too long for the sign-off list
set -u
cd "$(dirname "$0")/.."
root=$(pwd)
out=${1:-${BUILD:-build/lossless}}
seeds=${SEEDS:-4}
threads=${THREADS:-8}
tests="lossless_a lossless_b lossless_c lossless_d"

# Draws kept beyond the first seeds, because they were the only ones of their test to lose frames on the RTL
# before the staging credit loop and the start bank were mended
kept_lossless_b=5
kept_lossless_d=23
mkdir -p "$out" || exit 2
out=$(cd "$out" && pwd)

# Build
if ! (cd "$out" && verilator --binary --timing -j "$threads" --top-module rxb_tb -Wno-fatal \
        "$root"/rtl/lib/*.sv "$root"/rtl/macro/*.sv "$root"/rtl/port/*.sv "$root"/rtl/top/*.sv \
        "$root"/model/ref/rxb_ref_pkg.sv "$root"/tb/rxb_tb.sv) > "$out/build.log" 2>&1; then
    echo "FAIL build, last lines of $out/build.log:"
    tail -20 "$out/build.log" | sed 's/^/    /'
    exit 1
fi
bench=$out/obj_dir/Vrxb_tb
if [ ! -x "$bench" ]; then
    echo "FAIL build: $bench missing"
    exit 1
fi

# Runs. Verilator's own report lines start with "- " and follow the bench's last line.
passed=0
failed=0
for test in $tests; do
    phases=""
    kept=kept_$test
    extra=${!kept:-}
    if [ -n "$extra" ] && [ "$extra" -le "$seeds" ]; then
        extra=""
    fi
    for seed in $(seq 1 "$seeds") $extra; do
        log=$out/${test}_seed$seed.log
        start=$SECONDS
        "$bench" +test=$test +seed=$seed +period_ns=0.8888 > "$log" 2>&1
        status=$?
        echo "run time $((SECONDS - start)) s, exit status $status" >> "$log"
        verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
        last=$(grep -v -e "^- " -e "^run time " "$log" | tail -1)
        draw=$(grep -m 1 "rx phases" "$log" | sed 's/.*rx phases//')
        if [ -z "$verdict" ]; then
            reason="no BENCH PASS or BENCH FAIL line, exit status $status, last line: $last"
        elif [ "$verdict" != "BENCH PASS" ]; then
            reason=$verdict
        elif [ "$last" != "BENCH PASS" ]; then
            reason="BENCH PASS is not the last line: $last"
        elif [ $status -ne 0 ]; then
            reason="BENCH PASS with exit status $status"
        elif [ -n "$draw" ] && printf '%s' "$phases" | grep -qxF -- "$draw"; then
            reason="rx phases$draw repeat an earlier seed's"
        else
            reason=""
        fi
        if [ -z "$reason" ]; then
            passed=$((passed + 1))
            echo "PASS $test seed $seed: $verdict"
        else
            failed=$((failed + 1))
            echo "FAIL $test seed $seed: $reason"
        fi
        phases="$phases$draw"$'\n'
    done
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
