#!/usr/bin/env bash
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
build=${BUILD:-$here/../build/model}
threads=${THREADS:-4}
time_limit=${TIME_LIMIT:-300}
passed=0
failed=0
mkdir -p "$build"

# check NAME MODEL DEADLOCK EXPECT EDIT
# A broken variant runs on one thread, so that its trace is a shortest one.
check() {
  local name=$1 model=$2 deadlock=$3 expect=$4 edit=$5
  local source=$build/$name.m log=$build/$name.log verdict
  local run_threads=$threads
  [ "$expect" = fail ] && run_threads=1

  sed "$edit" "$here/$model.m" > "$source"
  if [ -n "$edit" ] && cmp -s "$source" "$here/$model.m"; then
    echo "$name: FAIL, the variant edit matched nothing"
    failed=$((failed + 1))
    return
  fi

  if ! rumur --quiet --threads "$run_threads" --deadlock-detection "$deadlock" \
         --output "$build/$name.c" "$source" \
     || ! cc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread; then
    echo "$name: FAIL, the verifier did not build"
    failed=$((failed + 1))
    return
  fi

  local start=$SECONDS
  timeout "$time_limit" "$build/$name" > "$log" 2>&1
  local status=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -n 1)

  if [ "$status" -eq 124 ]; then
    verdict="FAIL, cut at ${time_limit} s"
  elif [ "$expect" = pass ] && [ "$status" -eq 0 ] && grep -q 'No error found' "$log"; then
    verdict="ok, no error"
  elif [ "$expect" = fail ] && [ "$status" -ne 0 ] && grep -q 'error(s) found' "$log"; then
    verdict="ok, error found as expected"
  else
    verdict="FAIL, expected the model to $expect"
  fi

  echo "$name: $verdict ($states, ${seconds} s)"
  if grep -q 'error(s) found' "$log"; then
    grep -A 2 'error trace for the error' "$log" | sed -n '3p'
    grep -E '^Rule ' "$log" | sed 's/^Rule /    /; s/ fired\.$//'
  fi
  case $verdict in
    ok*) passed=$((passed + 1)) ;;
    *) failed=$((failed + 1)) ;;
  esac
}

# PIPELINE
check pipeline update_pipeline off pass ''
check pipeline_wr1_only update_pipeline off fail 's/FORWARD_PATHS : 2;/FORWARD_PATHS : 1;/'
check pipeline_older_wins update_pipeline off fail 's/YOUNGER_WINS : true;/YOUNGER_WINS : false;/'
check pipeline_row_compare update_pipeline off fail 's/COMPARE_BANK : true;/COMPARE_BANK : false;/'

# WORD PROTOCOL
check protocol word_protocol stuck pass ''
check protocol_no_idle_wait word_protocol stuck fail 's/WAIT_FOR_IDLE : true;/WAIT_FOR_IDLE : false;/'
check protocol_early_open word_protocol stuck fail 's/OPEN_AFTER_CLEAR : true;/OPEN_AFTER_CLEAR : false;/'

echo "models: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
