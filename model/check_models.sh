#!/usr/bin/env bash
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
build=${BUILD:-$here/../build/model}
threads=${THREADS:-4}
time_limit=${TIME_LIMIT:-300}
passed=0
failed=0
mkdir -p "$build"

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "models: FAIL, $tool not found"
    exit 1
  fi
done

# check NAME MODEL DEADLOCK EXPECT EDIT
# EXPECT is pass, or a pattern that the first error of a broken variant must
# match, so that a variant stopped by an unrelated error does not count. A
# broken variant runs on one thread, so that its trace is a shortest one.
check() {
  local name=$1 model=$2 deadlock=$3 expect=$4 edit=$5
  local source=$build/$name.m log=$build/$name.log verdict message
  local run_threads=$threads
  [ "$expect" != pass ] && run_threads=1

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
  message=$(grep -A 2 'error trace for the error' "$log" | sed -n '3p' | sed 's/^[[:space:]]*//')

  if [ "$status" -eq 124 ]; then
    verdict="FAIL, cut at ${time_limit} s"
  elif [ -z "$states" ]; then
    verdict="FAIL, no state count in the log (exit $status)"
  elif [ "$expect" = pass ] && [ "$status" -eq 0 ] && grep -q 'No error found' "$log"; then
    verdict="ok, no error"
  elif [ "$expect" = pass ]; then
    verdict="FAIL, expected the model to pass"
  elif [ "$status" -ne 0 ] && grep -q 'error(s) found' "$log" && grep -Eq -- "$expect" <<< "$message"; then
    verdict="ok, error found as expected"
  elif [ -n "$message" ]; then
    verdict="FAIL, expected an error matching '$expect'"
  else
    verdict="FAIL, expected the model to fail"
  fi

  echo "$name: $verdict (${states:-no state count}, ${seconds} s)"
  if [ -n "$message" ]; then
    echo "    $message"
    grep -E '^Rule ' "$log" | sed 's/^Rule /    /; s/ fired\.$//'
  fi
  case $verdict in
    ok*) passed=$((passed + 1)) ;;
    *) failed=$((failed + 1)) ;;
  esac
}

# PIPELINE
lost='drain returned a word other than|idle banks hold the shadow sums'
check pipeline update_pipeline stuck pass ''
check pipeline_no_forwarding update_pipeline stuck "$lost" 's/FORWARD_PATHS : 2;/FORWARD_PATHS : 0;/'
check pipeline_wr1_only update_pipeline stuck "$lost" 's/FORWARD_PATHS : 2;/FORWARD_PATHS : 1;/'
check pipeline_older_wins update_pipeline stuck "$lost" 's/YOUNGER_WINS : true;/YOUNGER_WINS : false;/'
check pipeline_row_compare update_pipeline stuck "$lost" 's/COMPARE_BANK : true;/COMPARE_BANK : false;/'
check pipeline_no_pair_select update_pipeline stuck "$lost" 's/PAIR_SELECT : true;/PAIR_SELECT : false;/'

# WORD PROTOCOL
check protocol word_protocol stuck pass ''
check protocol_no_idle_wait word_protocol stuck 'read reached port A outside functional mode' 's/WAIT_FOR_IDLE : true;/WAIT_FOR_IDLE : false;/'
check protocol_early_open word_protocol stuck 'idle word holds exactly the updates read' 's/OPEN_AFTER_CLEAR : true;/OPEN_AFTER_CLEAR : false;/'

echo "models: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
