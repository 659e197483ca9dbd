#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

check=reset_clear_timing
self_test=0
if [ "${1:-}" = "--self-test" ]; then
  self_test=1
  shift
fi
if [ $# -ne 1 ] && [ $# -ne 3 ]; then
  echo "$check: usage: $0 [--self-test] DATABASE [SLOW_SPEF FAST_SPEF]"
  exit 1
fi
database=$1
slow_spef=${2:-}
fast_spef=${3:-}
flow_dir=${FLOW_DIR:-build/flow}
work=${CHECK_DIR:-$flow_dir/checks}/$check
modes=(func bist)

# tools and inputs
missing=0
for tool in openroad awk; do
  if ! command -v "$tool" > /dev/null; then
    echo "$check: $tool is not on PATH"
    missing=1
  fi
done
for file in "$database" $slow_spef $fast_spef flow/scripts/common.tcl scripts/$check.tcl; do
  if [ ! -f "$file" ]; then
    echo "$check: $file is missing"
    missing=1
  fi
done
for mode in "${modes[@]}"; do
  if [ ! -f "constraints/shadbush_voq_$mode.sdc" ]; then
    echo "$check: constraints/shadbush_voq_$mode.sdc is missing"
    missing=1
  fi
done
if [ "$missing" -ne 0 ]; then
  echo "$check: FAIL, cannot run"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"

# one session for each mode, both corners in it
measure() {
  local name=$1
  local mode=$2
  local edit=${3:-}
  RESET_DB=$database RESET_MODE=$mode RESET_EDIT=$edit RESET_TABLE=$work/$name.$mode.paths \
    RESET_SPEF_SLOW=$slow_spef RESET_SPEF_FAST=$fast_spef \
    openroad -exit -no_init -no_splash -threads 4 scripts/$check.tcl > "$work/$name.$mode.log" 2>&1
  local status=$?
  grep "^$check:" "$work/$name.$mode.log"
  if [ $status -ne 0 ] || [ ! -s "$work/$name.$mode.paths" ]; then
    grep "^Error\|^\[ERROR" "$work/$name.$mode.log" | head -3
    echo "$check: $name, mode $mode did not run"
    return 1
  fi
}

# table and verdict from the paths
# a row is mode, corner, check, reset, port, slack, arrival at the clear pin and
# at the port, and the register
judge() {
  local name=$1
  shift
  awk -v check="$check" -v name="$name" '
    NF != 9 || $6 !~ /^-?[0-9.]+$/ { print check ": unread path row: " $0; bad = 1; next }
    {
      key = $1 " " $2 " " $3 " " $4
      if (!(key in count)) {
        order[++keys] = key
        worst[key] = $6; port[key] = $5; clear[key] = $7; arrival[key] = $8; register[key] = $9
      }
      count[key]++
      if ($6 < worst[key]) {
        worst[key] = $6; port[key] = $5; clear[key] = $7; arrival[key] = $8; register[key] = $9
      }
      if ($6 < 0) {
        failing[key]++
        over[++misses] = sprintf("%s: mode %s %s %s, %s reset to %s slack %.3f ns (clear pin at %.3f, port at %.3f, %s)", name, $1, $2, $3, $4, $5, $6, $7, $8, $9)
      }
    }
    END {
      if (bad || keys == 0) { print check ": " name ", no paths read"; exit 1 }
      printf "%-5s %-5s %-6s %-5s %6s %9s %-18s %9s %9s\n", "mode", "corner", "check", "reset", "ports", "failing", "worst port", "slack ns", "port ns"
      for (i = 1; i <= keys; i++) {
        key = order[i]
        split(key, part, " ")
        printf "%-5s %-5s %-6s %-5s %6d %9d %-18s %9.3f %9.3f\n", part[1], part[2], part[3], part[4], count[key], failing[key], port[key], worst[key], arrival[key]
      }
      for (i = 1; i <= misses && i <= 40; i++) {
        print over[i]
      }
      if (misses > 40) {
        printf "%s: and %d more failing paths\n", name, misses - 40
      }
      if (misses) {
        printf "%s: %s FAIL, %d clear paths to output ports miss their budget\n", check, name, misses
        exit 1
      }
      printf "%s: %s PASS, every clear path to an output port meets its budget\n", check, name
    }' "$@"
}

status=0

# database in each mode
ran=1
tables=()
for mode in "${modes[@]}"; do
  if ! measure design "$mode"; then
    ran=0
  fi
  tables+=("$work/design.$mode.paths")
done
if [ "$ran" -eq 1 ]; then
  judge design "${tables[@]}"
  status=$?
else
  echo "$check: design FAIL, cannot run"
  status=1
fi

# edited databases, functional mode only
# each case must fail with the line that it expects. Cases take placement
# parasitics, since a SPEF of the layout does not know their edited nets. Their
# names leave out the reset_ prefix, whose cases the four-state check runs.
if [ "$self_test" -eq 1 ]; then
  for case in tests/cases/clear_timing_*.tcl; do
    name=$(basename "$case" .tcl)
    expected=$(sed -n 's/^# expect: //p' "$case")
    if ! slow_spef='' fast_spef='' measure "$name" func "$case" > "$work/$name.summary"; then
      cat "$work/$name.summary"
      echo "$name: the edited database could not be measured"
      status=1
    elif judge "$name" "$work/$name.func.paths" >> "$work/$name.summary"; then
      echo "$name: the check passed the edited database"
      status=1
    elif ! grep -qF -- "$expected" "$work/$name.summary"; then
      cat "$work/$name.summary"
      echo "$name: the check failed without the line: $expected"
      status=1
    else
      echo "$name: fails as expected: $(grep -F -- "$expected" "$work/$name.summary" | head -1)"
    fi
  done
fi

exit $status
