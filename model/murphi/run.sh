#!/usr/bin/env bash
# Row lifecycle model runs

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
model=$here/sae_rows.m
out=${MURPHI_OUT:-$root/build/murphi}
threads=8
limit=300

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done
mkdir -p "$out"

failures=0

# Build one variant and check its verdict
#   $1 name, $2 expected message or "pass", rest NAME=VALUE constant overrides
run_variant() {
  local name=$1 expect=$2
  shift 2
  local source=$out/$name.m log=$out/$name.log
  cp "$model" "$source"

  # Set each constant, and insist that the line exists
  local pair key value
  for pair in "$@"; do
    key=${pair%%=*}
    value=${pair#*=}
    if ! grep -q "^  $key : .*;$" "$source"; then
      echo "FAIL $name: no constant $key in the model"
      failures=$((failures + 1))
      return
    fi
    sed -i "s/^  $key : .*;$/  $key : $value;/" "$source"
  done

  echo "== $name: $* (expect $expect)"
  if ! rumur --quiet --threads "$threads" --deadlock-detection stuck \
      --colour off --output "$out/$name.c" "$source" > "$out/$name.rumur.log" 2>&1; then
    echo "FAIL $name: rumur could not build the model"
    failures=$((failures + 1))
    return
  fi
  if ! cc -O2 -mcx16 -pthread -o "$out/$name" "$out/$name.c" 2> "$out/$name.cc.log"; then
    echo "FAIL $name: the checker did not compile"
    failures=$((failures + 1))
    return
  fi

  local start=$SECONDS status
  timeout "$limit" "$out/$name" > "$log" 2>&1
  status=$?
  local states
  states=$(grep -E "states, .* rules fired" "$log" | tail -1 | sed 's/^[[:space:]]*//')
  echo "   $states ($((SECONDS - start)) s)"

  if [ "$status" -eq 124 ]; then
    echo "FAIL $name: timed out after $limit s"
    failures=$((failures + 1))
  elif [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q "No error found" "$log"; then
      echo "PASS $name: no error"
    else
      echo "FAIL $name: $(grep -A2 'error trace for' "$log" | sed -n 3p | sed 's/^[[:space:]]*//')"
      failures=$((failures + 1))
    fi
  else
    if grep -q "error(s) found" "$log" && grep -A2 "error trace for" "$log" | grep -qE "$expect"; then
      echo "PASS $name: found \"$expect\" as expected"
    else
      echo "FAIL $name: expected \"$expect\", got: $(grep -A2 'error trace for' "$log" | sed -n 3p | sed 's/^[[:space:]]*//')"
      failures=$((failures + 1))
    fi
  fi
}

# Design as specified
run_variant rows pass
run_variant jobs pass JOBS=3 MAX_ROWS=2 JOB0_ROWS_MIN=1 JOB0_ROWS_MAX=2 \
  JOB1_ROWS_MIN=1 JOB1_ROWS_MAX=2 JOB2_ROWS_MIN=1 JOB2_ROWS_MAX=2

# Broken rules, each of which must be caught
run_variant whole_beat deadlock PARTIAL_ISSUE=false
run_variant no_job_gate "row computed against another job's block" JOB_GATE=false \
  JOBS=3 MAX_ROWS=1 JOB0_ROWS_MIN=1 JOB0_ROWS_MAX=1 JOB1_ROWS_MIN=1 JOB1_ROWS_MAX=1
run_variant no_window_limit "tracker place full|row written into another window's buffer" \
  WINDOW_LIMIT=false
# Windows of two rows, so that one job of five rows holds three windows
run_variant host_third_window deadlock HOST_WINDOW_RULE=false JOBS=1 WINDOW_ROWS=2 \
  JOB1_ROWS_MIN=1 JOB1_ROWS_MAX=1 EMPTY_SLOTS=0
run_variant window_match_any_job "row assigned to another window's buffer" \
  WINDOW_MATCH_CURRENT_JOB=false JOBS=3 MAX_ROWS=1 JOB0_ROWS_MIN=1 JOB0_ROWS_MAX=1 \
  JOB1_ROWS_MIN=1 JOB1_ROWS_MAX=1
run_variant job_end_on_empty "job end flag on the wrong result beat" ROW_CHOICES=3 \
  MAX_ROWS=2 JOB0_ROWS_MIN=2 JOB0_ROWS_MAX=2 JOB1_ROWS_MIN=1 JOB1_ROWS_MAX=1

if [ "$failures" -ne 0 ]; then
  echo "MODEL FAIL: $failures variant(s)"
  exit 1
fi
echo "MODEL PASS"
