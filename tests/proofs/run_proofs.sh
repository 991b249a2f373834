#!/bin/sh
# Mutant proofs

# Usage: run_proofs.sh [--faults] [NAME...]
# Each proof must close. With --faults each proof runs with its fault, a weakened rule or a mutant that
# the ports see, and must fail with a trace instead.
set -eu

root=$(pwd)
out=$root/build/proofs
faults=0
if [ "${1:-}" = "--faults" ]; then
    faults=1
    shift
fi

# Name, check module, mutated file, modules copied as the mutant, files of the unit, depth of the
# induction, fault, depth of the fault's bounded check
proofs="
following_gate_clock memory_pipeline_check bank_scheduler.v - applier.v,bank_scheduler.v 2 READ_DATA_ANY_TIME 24
partial_flag_complete memory_pipeline_check bank_scheduler.v - applier.v,bank_scheduler.v 2 PARTIAL_FORWARD_TOO 40
drain_choice_none memory_pipeline_check bank_scheduler.v - applier.v,bank_scheduler.v 2 DRAIN_CHOICE_OWN 24
walker_take_found walker_search_miter walker.v walker walker.v,collision.v,dirty_map.v 4 ANY_LEVEL_ADDRESS 24
image_pop_count egress_queues_miter egress_stage.v merge,egress_stage merge.v,egress_stage.v 6 TAKE_ANY_OFFER 40
"

# Check source of each proof
check_file() {
    case $1 in
        memory_pipeline_check) echo memory_pipeline.sv ;;
        walker_search_miter) echo walker_search.sv ;;
        egress_queues_miter) echo egress_queues.sv ;;
    esac
}

mkdir -p "$out"
: > "$out/results.txt"
echo "$proofs" | while read -r name top file copies unit depth fault fault_depth; do
    [ -n "$name" ] || continue
    if [ $# -gt 0 ] && ! echo " $* " | grep -q " $name "; then
        continue
    fi
    define=$(echo "$name" | tr 'a-z' 'A-Z')
    work=$out/$name
    [ $faults -eq 1 ] && work=$out/$name-fault
    rm -rf "$work"
    mkdir -p "$work"

    # Apply the mutant, which must change exactly one line
    sed -f "tests/mutants/$name.sed" "rtl/shard/$file" > "$work/mutated_$file"
    changed=$(diff "rtl/shard/$file" "$work/mutated_$file" | grep -c '^<' || true)
    if [ "$changed" != 1 ]; then
        echo "$name: the mutant changes $changed lines of rtl/shard/$file, not one"
        echo "FAIL $name" >> "$out/results.txt"
        continue
    fi

    # Copy the modules of a miter's second design under names of their own
    mutant_files=""
    if [ "$copies" != "-" ]; then
        for module in $(echo "$copies" | tr ',' ' '); do
            if [ "$module.v" = "$file" ]; then
                source="$work/mutated_$file"
            else
                source="rtl/shard/$module.v"
            fi
            cp "$source" "$work/${module}_mutant.v"
            for rename in $(echo "$copies" | tr ',' ' '); do
                sed -i "s/\\<$rename\\>/${rename}_mutant/g" "$work/${module}_mutant.v"
            done
            mutant_files="$mutant_files ${module}_mutant.v"
        done
    fi

    # Write the job: induction for the proof, a bounded check for the fault
    unit_files=$(echo "$unit" | tr ',' ' ')
    check=$(check_file "$top")
    if [ $faults -eq 1 ]; then
        mode="mode bmc"
        depth=$fault_depth
        defines="-D$define -D$fault"
    else
        mode="mode prove"
        defines="-D$define"
    fi
    {
        echo "[options]"
        echo "multiclock on"
        echo "$mode"
        echo "depth $depth"
        echo
        echo "[engines]"
        echo "smtbmc yices"
        echo
        echo "[script]"
        echo "read_verilog -formal proof_clock.v"
        echo "read_slang --top $top $defines ICGx1_ASAP7_75t_R.v clock_gate.v $unit_files$mutant_files $check"
        echo "prep -top $top"
        echo
        echo "[files]"
        echo "$root/tests/proofs/proof_clock.v"
        echo "$root/tb/models/ICGx1_ASAP7_75t_R.v"
        echo "$root/rtl/common/clock_gate.v"
        for unit_file in $unit_files; do
            echo "$root/rtl/shard/$unit_file"
        done
        for mutant_file in $mutant_files; do
            echo "$work/$mutant_file"
        done
        for source in "$root"/tests/proofs/*.sv "$root"/tests/proofs/*.svh; do
            echo "$source"
        done
    } > "$work/proof.sby"

    # Run it and judge the status; an undecided or timed-out proof fails
    echo "$name: $mode, depth $depth, $defines"
    started=$(date +%s)
    status=0
    (cd "$work" && timeout "${PROOF_TIMEOUT_S:-1800}" sby -f proof.sby > sby.log 2>&1) || status=$?
    seconds=$(( $(date +%s) - started ))
    verdict=$(grep -o 'DONE ([A-Z]*' "$work/sby.log" | tail -n 1 | sed 's/DONE (//')
    grep 'failed assertion' "$work/sby.log" | head -n 3 || true
    if [ $faults -eq 0 ] && [ "$verdict" = "PASS" ]; then
        echo "$name: proved by induction in $seconds s"
        echo "PASS $name" >> "$out/results.txt"
    elif [ $faults -eq 1 ] && [ "$verdict" = "FAIL" ] && grep 'failed assertion' "$work/sby.log" | grep -q "$check"; then
        echo "$name: the fault $fault fails as it must, trace in $work/proof/engine_0/trace.vcd ($seconds s)"
        echo "PASS $name" >> "$out/results.txt"
    else
        echo "$name: ${verdict:-no verdict} (exit $status) after $seconds s, see $work/sby.log"
        echo "FAIL $name" >> "$out/results.txt"
    fi
done

# Summarize
passed=$(grep -c '^PASS' "$out/results.txt" || true)
failed=$(grep -c '^FAIL' "$out/results.txt" || true)
echo "$passed passed, $failed failed"
test "$failed" -eq 0 && test "$passed" -gt 0
