#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

check=reset_four_state
bench=tests/reset_four_state_tb.sv
tools=(iverilog vvp openroad python3)
inputs=(design.json)

# setup and cell models
# shellcheck source=scripts/netlist_simulation.sh
source scripts/netlist_simulation.sh "$@"

# one simulation, judged from its log
simulate() {
  local name=$1
  shift
  local log=$work/$name.log
  if ! iverilog -g2012 -DFUNCTIONAL -I tests -s reset_four_state_tb -o "$work/$name.vvp" \
      "$bench" "$@" "${models[@]}" > "$work/$name.compile.log" 2>&1; then
    grep -i "error" "$work/$name.compile.log" | head -5
    echo "$name: does not compile"
    return 1
  fi
  timeout 600 vvp -n "$work/$name.vvp" > "$log" 2>&1
  grep "^reset_four_state_tb:" "$log" | sed "s/^reset_four_state_tb:/$name:/"

  # assertions that evaluate the still unknown state ahead of the reset are counted
  # apart, and any after the window opens fails the run
  local early late
  early=$(awk '/checking from/ {exit} /^(ERROR|FATAL)/ {n++} END {print n + 0}' "$log")
  late=$(awk '/checking from/ {open = 1} open && /^(ERROR|FATAL)/ {n++} END {print n + 0}' "$log")
  if [ "$early" -ne 0 ]; then
    echo "$name: $early assertion messages before the check window, on unknown state, not counted"
  fi
  if ! grep -q "^reset_four_state_tb: end" "$log"; then
    echo "$name: the simulation did not reach its end"
    return 1
  fi
  if [ "$late" -ne 0 ]; then
    grep -A1 "^ERROR\|^FATAL" "$log" | awk '/checking from/ {open = 1} open' | head -6
    echo "$name: $late assertion messages in the check window"
    return 1
  fi
  if ! grep -q "^reset_four_state_tb: [0-9]* cycles checked, 0 unknown values" "$log"; then
    echo "$name: outputs unknown after the reset"
    return 1
  fi
}

placed_netlist() {
  NETLIST_DB=$database NETLIST_EDIT=${2:-} NETLIST_VERILOG=$1 \
    openroad -exit -no_init -no_splash -threads 4 scripts/placed_netlist.tcl > "$1.log" 2>&1
}

# rtl
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
start=$SECONDS
# shellcheck disable=SC2086
simulate rtl $rtl
record $?
echo "rtl: $((SECONDS - start)) s"

# netlist of the layout, named after its database (3_place, 6_final)
layout=$(basename "$database" .odb)
start=$SECONDS
if placed_netlist "$work/$layout.v"; then
  simulate "$layout" "$work/$layout.v"
  record $?
else
  tail -5 "$work/$layout.v.log"
  echo "$layout: the netlist was not written"
  record 1
fi
echo "$layout: $((SECONDS - start)) s"

# edited netlists
if [ "$self_test" -eq 1 ]; then
  for case in tests/cases/reset_*.tcl; do
    name=$(basename "$case" .tcl)
    if ! placed_netlist "$work/$name.v" "$case"; then
      tail -5 "$work/$name.v.log"
      echo "$name: the edit did not run"
      record 1
      continue
    fi
    simulate "$name" "$work/$name.v" > "$work/$name.summary"
    judge_case "$case" $?
  done
fi

finish
