#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

check=port_register_clock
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
modes=(func shift bist)

# the specification's skew target over the port registers at the slow corner
skew_limit_ps=150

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
  CLOCK_DB=$database CLOCK_MODE=$mode CLOCK_EDIT=$edit CLOCK_TABLE=$work/$name.$mode.arrivals \
    CLOCK_SPEF_SLOW=$slow_spef CLOCK_SPEF_FAST=$fast_spef \
    openroad -exit -no_init -no_splash -threads 4 scripts/$check.tcl > "$work/$name.$mode.log" 2>&1
  local status=$?
  grep "^$check:\|^case:" "$work/$name.$mode.log" | grep -v "^$check: utilization"
  if [ $status -ne 0 ] || [ ! -s "$work/$name.$mode.arrivals" ]; then
    grep "^Error\|^\[ERROR" "$work/$name.$mode.log" | head -3
    echo "$check: $name, mode $mode did not run"
    return 1
  fi
}

# table and verdict from the arrivals
# a row is mode, corner and clock, with its earliest and latest register and a port of each
judge() {
  local name=$1
  shift
  awk -v limit="$skew_limit_ps" -v check="$check" -v name="$name" '
    NF != 6 { print check ": unread arrival row: " $0; bad = 1; next }
    {
      key = $1 " " $2 " " $3
      if (!(key in count)) {
        order[++keys] = key
        low[key] = $4; high[key] = $4
        early[key] = "at " $6 " (" $5 ")"; late[key] = "at " $6 " (" $5 ")"
      }
      count[key]++
      sum[key] += $4
      if ($4 < low[key]) { low[key] = $4; early[key] = "at " $6 " (" $5 ")" }
      if ($4 > high[key]) { high[key] = $4; late[key] = "at " $6 " (" $5 ")" }
    }
    END {
      if (bad || keys == 0) { print check ": " name ", no arrivals read"; exit 1 }
      printf "%-6s %-6s %-9s %9s %8s %8s %8s %10s\n", "mode", "corner", "clock", "registers", "min ns", "mean ns", "max ns", "spread ps"
      worst = 0
      for (i = 1; i <= keys; i++) {
        key = order[i]
        split(key, part, " ")
        spread = 1000 * (high[key] - low[key])
        printf "%-6s %-6s %-9s %9d %8.3f %8.3f %8.3f %10.0f\n", part[1], part[2], part[3], count[key], low[key], sum[key] / count[key], high[key], spread
        if (part[2] == "slow" && spread > limit) {
          over[++misses] = sprintf("%s: mode %s clock %s spread %.0f ps, earliest %s, latest %s", name, part[1], part[3], spread, early[key], late[key])
        }
        if (part[2] == "slow" && spread > worst) {
          worst = spread
        }
      }
      for (i = 1; i <= misses; i++) {
        print over[i]
      }
      if (misses) {
        printf "%s: %s FAIL, slow-corner port-register skew %.0f ps, over %d ps\n", check, name, worst, limit
        exit 1
      }
      printf "%s: %s PASS, slow-corner port-register skew %.0f ps, within %d ps\n", check, name, worst, limit
    }' "$@"
}

status=0

# database in every mode
ran=1
arrivals=()
for mode in "${modes[@]}"; do
  if ! measure design "$mode"; then
    ran=0
  fi
  arrivals+=("$work/design.$mode.arrivals")
done
if [ "$ran" -eq 1 ]; then
  judge design "${arrivals[@]}"
  status=$?
  if ! grep "^$check: utilization" "$work/design.func.log"; then
    echo "$check: design FAIL, no utilization in $work/design.func.log"
    status=1
  fi
  echo "$check: utilization is reported only, since the specification sets 48% at the floorplan and no bar after it"
else
  echo "$check: design FAIL, cannot run"
  status=1
fi

# edited databases, functional mode only
# each case must fail with the line that it expects. Cases take placement
# parasitics, since a SPEF of the layout does not know their edited nets.
if [ "$self_test" -eq 1 ]; then
  for case in tests/cases/${check}_*.tcl; do
    name=$(basename "$case" .tcl)
    expected=$(sed -n 's/^# expect: //p' "$case")
    if ! slow_spef='' fast_spef='' measure "$name" func "$case" > "$work/$name.summary" \
        || ! awk 'END { exit NR == 0 }' "$work/$name.func.arrivals"; then
      cat "$work/$name.summary"
      echo "$name: the edited database could not be measured"
      status=1
    elif judge "$name" "$work/$name.func.arrivals" >> "$work/$name.summary"; then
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
