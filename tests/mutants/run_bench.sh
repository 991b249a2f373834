#!/bin/sh
# Testbench runs on a mutant

# Usage: run_bench.sh [--jobs N] NAME...
# Builds the testbench over a copy of the RTL with tests/mutants/NAME.sed applied (design for the RTL as it
# stands), runs every entry of design.json's bench plusargs and reports which runs fail.
set -eu

root=$(pwd)
jobs=4
if [ "${1:-}" = "--jobs" ]; then
    jobs=$2
    shift 2
fi

mkdir -p build/mutants
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > build/mutants/plusargs.txt

for name in "$@"; do
    work=$root/build/mutants/$name
    rm -rf "$work"
    mkdir -p "$work/log"
    cp -r rtl "$work/rtl"

    # Apply the mutant to the one file that it changes
    if [ "$name" != "design" ]; then
        changed=""
        for file in rtl/shard/*.v rtl/top/*.v rtl/common/*.v; do
            sed -f "tests/mutants/$name.sed" "$file" > "$work/mutated.v"
            if ! cmp -s "$file" "$work/mutated.v"; then
                changed="$changed $file"
                cp "$work/mutated.v" "$work/$file"
            fi
        done
        if [ "$(echo $changed | wc -w)" != 1 ]; then
            echo "$name: the mutant changes${changed:- no file}, not one file"
            exit 1
        fi
        echo "$name: mutant applied to$changed"
    fi

    # Build without optimization, since every run takes only seconds
    echo "$name: building the testbench"
    sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' | sed "s|rtl/|$work/rtl/|g")
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
        --x-initial unique --x-assign unique --top-module publisher_tb --Mdir "$work/obj" -o bench -j "$jobs" \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" tb/models/*.v $sources tb/publisher_tb.sv > "$work/build.log" 2>&1 \
        || { echo "$name: build failed, see $work/build.log"; exit 1; }

    # Run every entry, as the sign-off bench check does, several at a time
    number=0
    while read -r plusargs; do
        number=$((number + 1))
        "$work/obj/bench" $plusargs +period_ns=1 > "$work/log/run$number.log" 2>&1 &
        if [ $((number % jobs)) -eq 0 ]; then
            wait
        fi
    done < build/mutants/plusargs.txt
    wait

    caught=""
    number=0
    while read -r plusargs; do
        number=$((number + 1))
        log=$work/log/run$number.log
        if grep -q '^BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
            echo "$name: $plusargs passes"
        else
            echo "$name: $plusargs fails: $(grep -m 1 'ERROR' "$log" | cut -c 1-160)"
            caught="$caught $number"
        fi
    done < build/mutants/plusargs.txt
    if [ -n "$caught" ] && [ "$name" = "design" ]; then
        echo "design: fails run(s)$caught"
        exit 1
    elif [ -n "$caught" ]; then
        echo "$name: caught by run(s)$caught"
    else
        echo "$name: passes every run"
    fi
done
