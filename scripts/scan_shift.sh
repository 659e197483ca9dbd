#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

check=scan_shift
bench=tests/scan_shift_tb.sv
tools=(iverilog vvp openroad)
inputs=()

# setup and cell models
# the flush runs in Icarus on the kit's own four-state models, so an unknown that
# enters a chain shows, where Verilator would need every cell rebuilt from the
# Liberty and the clock gate written by hand.
# shellcheck source=scripts/netlist_simulation.sh
source scripts/netlist_simulation.sh "$@"

# trace and flush one netlist, judged from the logs
flush() {
  local name=$1
  local edit=${2:-}
  local netlist=$work/$name.v
  local chains=$work/$name.chains
  local log=$work/$name.log

  NETLIST_DB=$database NETLIST_EDIT=$edit NETLIST_VERILOG=$netlist SCAN_CHAINS=$chains \
    openroad -exit -no_init -no_splash -threads 4 scripts/scan_chains.tcl > "$work/$name.trace.log" 2>&1
  local traced=$?
  grep "^scan_chains:\|^case:" "$work/$name.trace.log" | sed "s/^scan_chains:/$name:/"
  if [ $traced -ne 0 ] || [ ! -s "$chains" ]; then
    echo "$name: the chain trace failed"
    return 1
  fi
  local arguments=()
  while read -r chain length inverted clock; do
    echo "$name: chain $chain has $length flip-flops on $clock"
    arguments+=("+length$chain=$length" "+inverted$chain=$inverted")
  done < "$chains"

  if ! iverilog -g2012 -DFUNCTIONAL -I tests -s scan_shift_tb -o "$work/$name.vvp" \
      "$bench" "$netlist" "${models[@]}" > "$work/$name.compile.log" 2>&1; then
    grep -i "error" "$work/$name.compile.log" | head -5
    echo "$name: does not compile"
    return 1
  fi
  timeout 900 vvp -n "$work/$name.vvp" "${arguments[@]}" > "$log" 2>&1
  grep "^scan_shift_tb:" "$log" | sed "s/^scan_shift_tb:/$name:/"
  if ! grep -q "^scan_shift_tb: end" "$log"; then
    echo "$name: the simulation did not reach its end"
    return 1
  fi
  if ! grep -q "^scan_shift_tb: [0-9]* cycles, 0 of 16 chains fail" "$log"; then
    echo "$name: chains fail the flush"
    return 1
  fi
}

# netlist of the layout, named after its database (3_place, 6_final)
layout=$(basename "$database" .odb)
start=$SECONDS
flush "$layout"
record $?
echo "$layout: $((SECONDS - start)) s"

# edited netlists
if [ "$self_test" -eq 1 ]; then
  for case in tests/cases/scan_*.tcl; do
    name=$(basename "$case" .tcl)
    start=$SECONDS
    flush "$name" "$case" > "$work/$name.summary"
    judge_case "$case" $?
    echo "$name: $((SECONDS - start)) s"
  done
fi

finish
