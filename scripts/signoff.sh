#!/bin/bash
# make signoff: the sign-off command on each level, then the project's own checks on the final layouts.
# An own check that fails must have a row in signoff/pending under its key (no colon), or this run fails.
set -u
cd "$(dirname "$0")/.."
threads=${THREADS:-8}
out=build/own_checks
mkdir -p $out
passed=0
failed=0
unlisted=0

# One own check: its key, then the command. A failure is counted either way and is unlisted without a pending row.
check() {
    local key=$1
    shift
    local log=$out/${key//\//_}.log
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $key ($((SECONDS - start)) s)"
        return
    fi
    failed=$((failed + 1))
    if grep -q "^$key " signoff/pending 2>/dev/null; then
        echo "FAIL $key ($((SECONDS - start)) s), listed in signoff/pending"
    else
        unlisted=$((unlisted + 1))
        echo "FAIL $key ($((SECONDS - start)) s), not listed in signoff/pending; last lines of $log:"
    fi
    tail -10 "$log" | sed 's/^/    /'
}

# The sign-off command, whole, on each level: the partition first, since the top reads its report.
# SIGNOFF OPEN and SIGNOFF PASS exit 0; anything else fails this run.
for level in rxb_port rxb_top; do
    check signoff_run/$level signoff run signoff/$level.toml -j $threads
done

# Own checks on the final layouts
check scan_shift/rxb_port scripts/scan_shift.sh rxb_port build/rxb_port/6_final.v
check scan_shift/rxb_top scripts/scan_shift.sh rxb_top build/rxb_top/6_final.v build/rxb_port/6_final.v
check xcheck scripts/xcheck.sh
check lossless make lossless
check metrics/levels make level-metrics
check metrics/hold_table make hold-table
check metrics/clocks make clock-check
check metrics/schedule_table make clock-schedule-table
check metrics/flat make flat-sta
for level in rxb_port rxb_top; do
    check check_floorplan/$level env LEVEL=$level BUILD_DIR=build/$level PORT_DIR=build/rxb_port LAYOUT=build/$level/4_place.odb \
        openroad -threads $threads -no_init -exit scripts/check_floorplan.tcl
done

echo "$passed passed, $failed failed, $unlisted of them not in signoff/pending"
[ $unlisted -eq 0 ]
