#!/bin/bash
# Four-state check after reset (Icarus) on the RTL and the synthesized netlist of both levels
set -u
cd "$(dirname "$0")/.."
root=${BUILD:-build}
out=$root/xcheck
lib_dir=$root/flow/lib
port_netlist=$root/rxb_port/1_synth.v
top_netlist=$root/rxb_top/1_synth.v
mkdir -p $out

mode=all
case "${1:-}" in
    "") ;;
    --rtl-only) mode=rtl ;;
    --selftest) mode=selftest ;;
    *) echo "usage: $0 [--rtl-only | --selftest]"; exit 2 ;;
esac

passed=0
failed=0

design_files() {
    python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$1.json
}

top_parameter() {
    [ "$1" = rxb_top ] && echo "-Pxcheck_tb.TOP=1" || echo "-Pxcheck_tb.TOP=0"
}

count() {
    if [ $1 -eq 0 ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
}

# Compile one bench: name, level, view, then the design files
build() {
    local name=$1
    local level=$2
    local view=$3
    shift 3
    if ! iverilog -g2012 $(top_parameter $level) -s xcheck_tb -o $out/$name.vvp "$@" tb/xcheck_tb.sv \
        > $out/$name.compile.log 2>&1; then
        echo "XCHECK FAIL $level $view: Icarus did not compile it, see $out/$name.compile.log"
        grep -v "sorry: constant selects" $out/$name.compile.log | head -20
        return 1
    fi
}

# Run one compiled bench: name, view, stimulus (idle or ignored_x). Prints the bench's report, or only its verdict
# lines for the second stimulus.
run() {
    local name=$1
    local view=$2
    local stimulus=$3
    local log=$out/${name}_$stimulus.log
    local plusargs="+view=$view"
    local lines="^(XCHECK|  [a-z])"
    if [ $stimulus = ignored_x ]; then
        plusargs="$plusargs +ignored_x"
        lines="^XCHECK"
    fi
    vvp -n $out/$name.vvp $plusargs > $log 2>&1
    local status=$?
    grep -E "$lines" $log
    if [ $status -eq 0 ] && ! tail -3 $log | grep -q "^XCHECK PASS"; then
        echo "XCHECK FAIL $name: the bench ended without a verdict, see $log"
        status=1
    fi
    return $status
}

# Both stimuli on one design, counted as two results
check() {
    local name=$1
    local level=$2
    local view=$3
    shift 3
    if build $name $level $view "$@"; then
        run $name $view idle
        count $?
        run $name $view ignored_x
        count $?
    else
        count 1
        count 1
    fi
}

# Cell models
# Yosys writes a model of every SS cell that has a function. The clock gates have none in the Liberty files, so
# each one used gets a latch and an AND, as its clock_gating_integrated_cell type says.
cell_models() {
    local libs=$(ls $lib_dir/*_SS_nldm_*.lib 2>/dev/null)
    if [ -z "$libs" ]; then
        echo "XCHECK FAIL netlist: no SS Liberty files in $lib_dir, make builds them"
        return 1
    fi
    local script=""
    for lib in $libs; do
        script="$script read_liberty -ignore_miss_func $lib;"
    done
    yosys -q -l $out/cells.log -p "$script write_verilog -noattr $out/cells.v" > /dev/null || return 1

    : > $out/clock_gates.v
    for cell in $(grep -sohE "\bICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]+\b" $port_netlist $top_netlist | sort -u); do
        cat >> $out/clock_gates.v <<EOF
module $cell(CLK, ENA, SE, GCLK);
  input CLK, ENA, SE;
  output GCLK;
  reg IQ;
  always @(CLK or ENA or SE)
    if (!CLK) IQ = ENA | SE;
  assign GCLK = CLK & IQ;
endmodule
EOF
    done
}

# A netlist older than its level's sources would check an earlier design
netlist_current() {
    local netlist=$1
    local level=$2
    if [ ! -f $netlist ]; then
        echo "XCHECK FAIL $level netlist: $netlist is missing, make ${level#rxb_}-synth builds it"
        return 1
    fi
    local newer=$(find $(design_files $level) designs/$level.json -newer $netlist | head -1)
    if [ -n "$newer" ]; then
        echo "XCHECK FAIL $level netlist: $newer is newer than $netlist, make ${level#rxb_}-synth rebuilds it"
        return 1
    fi
}

if [ $mode = selftest ]; then
    # The patch goes into copies of the level's files, and exactly one file must change. The check must then
    # exit 1 and print every line of the case's .expect file.
    for case in tests/cases/xcheck_*.sed; do
        level=$(basename $case .sed)
        level=${level#xcheck_}
        dir=$out/selftest/$level
        rm -rf $dir
        files=()
        changed=0
        sources=$(design_files $level)
        [ $level = rxb_top ] && sources="rtl/macro/*.sv $sources"
        for file in $sources; do
            mkdir -p $dir/$(dirname $file)
            sed -f $case $file > $dir/$file
            cmp -s $file $dir/$file || changed=$((changed + 1))
            files+=($dir/$file)
        done
        if [ $changed -ne 1 ]; then
            echo "SELFTEST FAIL $case: the patch changed $changed files, not one"
            count 1
            continue
        fi

        if ! build selftest_$level $level rtl "${files[@]}"; then
            count 1
            continue
        fi
        run selftest_$level rtl idle > $out/selftest_$level.txt
        status=$?
        missing=0
        while read -r line; do
            grep -qF "$line" $out/selftest_$level.txt || { echo "  missing: $line"; missing=1; }
        done < ${case%.sed}.expect
        if [ $status -eq 1 ] && [ $missing -eq 0 ]; then
            echo "SELFTEST PASS $case: the check failed as expected"
            grep -F "XCHECK X" $out/selftest_$level.txt | sed 's/^/  /'
            count 0
        else
            echo "SELFTEST FAIL $case: the check exited $status, see $out/selftest_$level.txt"
            count 1
        fi
    done
    echo "xcheck selftest: $passed passed, $failed failed"
    [ $failed -eq 0 ]
    exit
fi

# RTL
check port_rtl rxb_port rtl $(design_files rxb_port)
check top_rtl rxb_top rtl rtl/macro/*.sv $(design_files rxb_top)

# Netlists
# The partition's netlist stands for each of the four partitions inside the top's, and the macros keep their
# behavioural models.
if [ $mode = rtl ]; then
    echo "XCHECK NOT RUN netlists: --rtl-only"
elif cell_models; then
    if netlist_current $port_netlist rxb_port; then
        check port_netlist rxb_port netlist $out/cells.v $out/clock_gates.v $port_netlist
    else
        count 1
    fi
    if netlist_current $port_netlist rxb_port && netlist_current $top_netlist rxb_top; then
        check top_netlist rxb_top netlist $out/cells.v $out/clock_gates.v rtl/macro/*.sv \
            $port_netlist $top_netlist
    else
        count 1
    fi
else
    count 1
    count 1
fi

echo "xcheck: $passed passed, $failed failed"
[ $failed -eq 0 ]
