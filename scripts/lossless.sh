#!/bin/bash
# Lossless-size runs of rxb_tb, too long for the sign-off list
set -u
cd "$(dirname "$0")/.."
root=$(pwd)
out=${1:-${BUILD:-build/lossless}}
seeds=${SEEDS:-4}
bank_seeds=${BANK_SEEDS:-16}
threads=${THREADS:-8}
banks="8 9 10"
tests_8="lossless_a lossless_b lossless_c lossless_d lossless_e lossless_f lossless_g"
tests_9="lossless_e lossless_f lossless_g"
tests_10=$tests_9

# Draws kept beyond the first seeds, because they were the only ones of their test to lose frames on the RTL
# before the staging credit loop and the start bank were mended
kept_lossless_b_8=5
kept_lossless_d_8=23
mkdir -p "$out" || exit 2
out=$(cd "$out" && pwd)

# Builds, one a bank count, side by side
jobs=$((threads / 3))
[ $jobs -ge 1 ] || jobs=1
# The bench never overrides a design parameter, so each bank count builds from a copy of rxb_top whose default
# is that count.
for n in $banks; do
    mkdir -p "$out/banks$n" || exit 2
    rm -f "$out/banks$n/build.status"
    sed "s/^    parameter int NUM_BANKS = 8\$/    parameter int NUM_BANKS = $n/" "$root"/rtl/top/rxb_top.sv \
        > "$out/banks$n/rxb_top.sv" || exit 2
    if [ "$(grep -c "^    parameter int NUM_BANKS = $n\$" "$out/banks$n/rxb_top.sv")" != 1 ]; then
        echo "FAIL build at $n banks: rxb_top's NUM_BANKS default not found"
        exit 1
    fi
    top_files=$(ls "$root"/rtl/top/*.sv | grep -v '/rxb_top\.sv$')
    (
        cd "$out/banks$n" && verilator --binary --timing -j $jobs --top-module rxb_tb -Wno-fatal -GNUM_BANKS=$n \
            "$root"/rtl/lib/*.sv "$root"/rtl/macro/*.sv "$root"/rtl/port/*.sv $top_files rxb_top.sv \
            "$root"/model/ref/rxb_ref_pkg.sv "$root"/tb/rxb_tb.sv > build.log 2>&1
        echo $? > build.status
    ) &
done
wait

failed=0
for n in $banks; do
    status=$(cat "$out/banks$n/build.status" 2>/dev/null)
    if [ "$status" != "0" ]; then
        echo "FAIL build at $n banks, exit status ${status:-missing}, last lines of $out/banks$n/build.log:"
        tail -20 "$out/banks$n/build.log" 2>/dev/null | sed 's/^/    /'
        failed=$((failed + 1))
    elif [ ! -x "$out/banks$n/obj_dir/Vrxb_tb" ]; then
        echo "FAIL build at $n banks: $out/banks$n/obj_dir/Vrxb_tb missing"
        echo 1 > "$out/banks$n/build.status"
        failed=$((failed + 1))
    fi
done

# Run list: bank count, test and seed
runs=()
for n in $banks; do
    tests=tests_$n
    for test in ${!tests}; do
        count=$bank_seeds
        case $test in lossless_[abcd]) count=$seeds ;; esac
        kept=kept_${test}_$n
        for seed in $(seq 1 "$count"); do
            runs+=("$n $test $seed")
        done
        for seed in ${!kept:-}; do
            [ "$seed" -gt "$count" ] && runs+=("$n $test $seed")
        done
    done
done

# Runs, at most one a thread at a time
run() {
    local log=$out/banks$1/$2_seed$3.log
    local start=$SECONDS
    "$out/banks$1/obj_dir/Vrxb_tb" +test=$2 +seed=$3 +period_ns=0.8888 > "$log" 2>&1
    local status=$?
    echo "run time $((SECONDS - start)) s, exit status $status" >> "$log"
}

running=0
for entry in "${runs[@]}"; do
    set -- $entry
    [ "$(cat "$out/banks$1/build.status" 2>/dev/null)" = "0" ] || continue
    rm -f "$out/banks$1/$2_seed$3.log"
    if [ $running -ge "$threads" ]; then
        wait -n
        running=$((running - 1))
    fi
    run "$@" &
    running=$((running + 1))
done
wait

# Verdicts. Verilator's own report lines start with "- " and follow the bench's last line.
passed=0
phases=""
previous=""
for entry in "${runs[@]}"; do
    set -- $entry
    n=$1
    test=$2
    seed=$3
    log=$out/banks$n/${test}_seed$seed.log
    if [ "$n $test" != "$previous" ]; then
        phases=""
        previous="$n $test"
    fi
    draw=""
    took=""
    if [ "$(cat "$out/banks$n/build.status" 2>/dev/null)" != "0" ]; then
        reason="no bench at $n banks"
    elif [ ! -f "$log" ]; then
        reason="no log"
    else
        run_line=$(grep "^run time " "$log" | tail -1)
        status=$(printf '%s' "$run_line" | sed -n 's/.*exit status //p')
        took=$(printf '%s' "$run_line" | sed -n 's/^run time \([0-9]*\) s,.*/ (\1 s)/p')
        verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
        last=$(grep -v -e "^- " -e "^run time " "$log" | tail -1)
        draw=$(grep -m 1 "rx phases" "$log" | sed 's/.*rx phases//')
        if [ -z "$verdict" ]; then
            reason="no BENCH PASS or BENCH FAIL line, exit status ${status:-missing}, last line: $last"
        elif [ "$verdict" != "BENCH PASS" ]; then
            reason=$verdict
        elif [ "$last" != "BENCH PASS" ]; then
            reason="BENCH PASS is not the last line: $last"
        elif [ "$status" != "0" ]; then
            reason="BENCH PASS with exit status ${status:-missing}"
        elif [ -n "$draw" ] && printf '%s' "$phases" | grep -qxF -- "$draw"; then
            reason="rx phases$draw repeat an earlier seed's"
        else
            reason=""
        fi
    fi
    if [ -z "$reason" ]; then
        passed=$((passed + 1))
        echo "PASS $test seed $seed at $n banks$took: $verdict"
    else
        failed=$((failed + 1))
        echo "FAIL $test seed $seed at $n banks$took: $reason"
    fi
    phases="$phases$draw"$'\n'
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
