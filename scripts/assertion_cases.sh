#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

check=assertion_cases
work=${CHECK_DIR:-build/flow/checks}/$check
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
primitives=$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
macro=$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
macro_core=$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

passed=0
failed=0
finish() {
  echo "$check: $passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
}

record() {
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

# tools and inputs
for tool in verilator patch python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "$check: $tool is not on PATH"
    failed=$((failed + 1))
  fi
done
for file in design.json "$cells" "$primitives" "$macro" "$macro_core"; do
  if [ ! -f "$file" ]; then
    echo "$check: $file is missing"
    failed=$((failed + 1))
  fi
done
cases=(tests/cases/*.patch)
if [ ! -f "${cases[0]}" ]; then
  echo "$check: no patch in tests/cases"
  failed=$((failed + 1))
fi
if [ "$failed" -ne 0 ]; then
  finish
fi
rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)
verilator --version

# bench run and sources
read -r plusargs period files < <(python3 - << 'EOF'
import json
design = json.load(open("design.json"))
runs = [run for run in design["bench"]["plusargs"] if "+test=bist" in run.split()]
period = design["clocks"][0]["period_ns"]
files = design["files"] + design["bench"]["files"]
print(",".join(runs[0].split()) if runs else "-", period, ",".join(files))
EOF
)
if [ -z "${plusargs:-}" ] || [ "$plusargs" = "-" ]; then
  echo "$check: design.json has no +test=bist run"
  failed=$((failed + 1))
  finish
fi
IFS=, read -r -a plusargs <<< "$plusargs"
IFS=, read -r -a files <<< "$files"
echo "run: ${plusargs[*]} +period_ns=$period"

models=("$primitives" "$cells" "$macro" "$macro_core")

# one copy of the sources, built and run
# The C++ is compiled without optimization, which takes the build from about five minutes
# to half a minute, while the run still ends within seconds.
simulate() {
  local name=$1
  local copy=$work/$name
  mkdir -p "$copy"
  cp -r rtl tb "$copy"
  if [ -n "${2:-}" ] && ! patch -s -p1 -F 0 -d "$copy" --no-backup-if-mismatch -f < "$2" > "$copy/patch.log" 2>&1; then
    cat "$copy/patch.log"
    echo "$name: the patch does not apply"
    return 2
  fi
  if ! (cd "$copy" && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      -Wno-SPECIFYIGN -Wno-ZERODLY -DFUNCTIONAL --build-jobs 4 --output-split 20000 \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir obj --top-module shadbush_voq_tb \
      -o bench -Itb -Irtl "${models[@]}" "${files[@]}") > "$copy/build.log" 2>&1; then
    grep "%Error" "$copy/build.log" | head -5
    echo "$name: the bench does not build"
    return 2
  fi
  (cd "$copy" && timeout 300 obj/bench "${plusargs[@]}" "+period_ns=$period") > "$copy/run.log" 2>&1
  return 0
}

# first failure in a log
first_failure() {
  grep -m1 "BENCH FAIL\|%Error\|Assertion failed" "$1"
}

# rtl as it stands
start=$SECONDS
if simulate rtl; then
  log=$work/rtl/run.log
  if grep -q "Assertion failed\|%Error\|BENCH FAIL" "$log" || [ "$(grep "^BENCH" "$log" | tail -1)" != "BENCH PASS" ]; then
    first_failure "$log"
    echo "rtl: the BIST run does not pass"
    record 1
  else
    echo "rtl: BENCH PASS, no assertion fired ($((SECONDS - start)) s)"
    record 0
  fi
else
  record 1
fi

# edited copies
for case in "${cases[@]}"; do
  name=$(basename "$case" .patch)
  expected=$(sed -n '1s/^# expect: //p' "$case")
  start=$SECONDS
  if [ -z "$expected" ]; then
    echo "$name: the first line names no assertion"
    record 1
    continue
  fi
  if ! simulate "$name" "$case"; then
    record 1
    continue
  fi
  log=$work/$name/run.log
  hit=$(grep -m1 "Assertion failed in [^ ]*\.$expected: " "$log")
  if [ -z "$hit" ]; then
    first_failure "$log" || tail -3 "$log"
    echo "$name: the run ended without $expected"
    record 1
    continue
  fi
  echo "$name: fires as expected: $hit ($((SECONDS - start)) s)"
  earlier=$(sed -n "/Assertion failed in [^ ]*\.$expected: /q;/BENCH FAIL/p" "$log" | wc -l)
  if [ "$earlier" -ne 0 ]; then
    echo "$name: $earlier bench failures came first, the first: $(first_failure "$log")"
  fi
  record 0
done

finish
