#!/bin/sh
# Murphi model runs
set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${MURPHI_BUILD:-$here/../../build/murphi}
limit=300
failures=0

# Check the tools
for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "FAIL: $tool not found (install the rumur package and a C compiler)"
    exit 2
  fi
done
mkdir -p "$build" || exit 2

# Build and run one model.  The expected result is "pass" or a pattern of the
# errors that the counterexample may report.  The verifier's threads race, so
# the first error found can differ from run to run.
check() {
  name=$1
  source=$2
  expect=$3
  echo "== $name: generating the verifier"
  if ! rumur --threads 4 --deadlock-detection stuck --set-capacity 1073741824 \
      --output "$build/$name.c" "$source" >"$build/$name.gen.log" 2>&1; then
    echo "FAIL: $name: rumur rejected the model (see $build/$name.gen.log)"
    failures=$((failures + 1))
    return
  fi
  if ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
      >"$build/$name.cc.log" 2>&1; then
    echo "FAIL: $name: compile failed (see $build/$name.cc.log)"
    failures=$((failures + 1))
    return
  fi

  echo "== $name: checking (limit $limit s)"
  start=$(date +%s)
  timeout "$limit" "$build/$name" >"$build/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$build/$name.log" | tail -1)

  if [ "$status" -eq 124 ]; then
    echo "FAIL: $name: ran past $limit s"
    failures=$((failures + 1))
  elif [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
      echo "PASS: $name: $states, ${seconds} s"
    else
      echo "FAIL: $name: $(grep -A2 'error trace for' "$build/$name.log" | tail -1 | sed 's/^[[:space:]]*//')"
      failures=$((failures + 1))
    fi
  else
    if [ "$status" -ne 0 ] && grep -A2 'error trace for' "$build/$name.log" | grep -Eq "$expect"; then
      found=$(grep -A2 'error trace for' "$build/$name.log" | tail -1 | sed 's/^[[:space:]]*//')
      echo "PASS: $name: counterexample found as expected ($found), $states"
    else
      echo "FAIL: $name: expected the counterexample \"$expect\" (see $build/$name.log)"
      failures=$((failures + 1))
    fi
  fi
}

# Write a copy of a model with one constant changed.
variant() {
  source=$1
  constant=$2
  value=$3
  copy="$build/$(basename "$source" .m)_$constant.m"
  sed "s/^  $constant: [^;]*;/  $constant: $value;/" "$source" >"$copy"
  # Return no file when the constant is missing, so that the check fails.
  if cmp -s "$source" "$copy"; then
    echo "FAIL: constant $constant not found in $source" >&2
    return
  fi
  echo "$copy"
}

messages=$here/messages.m
pipeline=$here/pipeline.m

# Check the design rules
check messages "$messages" pass
check pipeline "$pipeline" pass

# Reproduce each counterexample with its rule taken out
check messages_end_asof "$(variant "$messages" END_AT_CURSOR_NULL false)" \
  "joiner: delta for an order it does not hold|joiner book equals"
check messages_copy "$(variant "$messages" LATER_COPY_WINS false)" \
  "joiner: ORDER for a handle it holds"
check messages_pass_stamp "$(variant "$messages" PASS_STAMP false)" \
  "joiner: PASS_START before any delta STAMP"
check messages_join_at_pass "$(variant "$messages" JOIN_AT_PASS_START true)" \
  "joiner: stamp extension wrong|joiner book equals"
check messages_order "$(variant "$messages" DELTAS_FIRST false)" \
  "joiner: PASS_START before any delta STAMP"
check messages_hold "$(variant "$messages" HOLD_ENDS_WITH_EVENT false)" \
  "egress: image beat ahead of a delta with no event on its way"
check messages_stamp_beat "$(variant "$messages" STAMP_SHARES_BEAT false)" \
  "egress: STAMP in another beat than its message"
check pipeline_forward "$(variant "$pipeline" FORWARD_ISSUING false)" \
  "level read misses an earlier write"
check pipeline_walker_forward "$(variant "$pipeline" WALKER_FORWARD false)" \
  "level read misses an earlier write"
check pipeline_fixup "$(variant "$pipeline" CURSOR_FIXUP false)" \
  "walker: read an order not on its level|joiner: "
check pipeline_stall "$(variant "$pipeline" BANK_STALL false)" \
  "posted-write buffer overflow"
check pipeline_map "$(variant "$pipeline" CLEAR_DELAY 3)" \
  "level map marks every level that holds orders"

if [ "$failures" -ne 0 ]; then
  echo "FAIL: $failures model check(s) failed"
  exit 1
fi
echo "PASS: all model checks"
