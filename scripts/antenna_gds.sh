#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

check=antenna_gds
self_test=0
if [ "${1:-}" = "--self-test" ]; then
  self_test=1
  shift
fi
if [ $# -ne 1 ]; then
  echo "$check: usage: $0 [--self-test] GDS"
  exit 1
fi
# the deck writes its report relative to the layout's folder, so every path is
# made absolute
gds=$(realpath -m "$1")
topcell=${ANTENNA_TOPCELL:-shadbush_voq}
flow_dir=${FLOW_DIR:-build/flow}
work=$(realpath -m "${CHECK_DIR:-$flow_dir/checks}/$check")

cannot_run() {
  echo "$check: FAIL, cannot run: $1"
  exit 1
}

# tools and inputs
if [ -z "${PDK_ROOT:-}" ]; then
  cannot_run "PDK_ROOT is not set"
fi
for tool in klayout python3 timeout; do
  command -v "$tool" > /dev/null || cannot_run "$tool is not on PATH"
done
rules=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
for file in "$rules/antenna.drc" "$gds" scripts/antenna_gds_report.py; do
  [ -f "$file" ] || cannot_run "$file is missing"
done
python=${PYTHON_EXE:-python3}
if [ "$self_test" -eq 1 ]; then
  for file in "$rules/layers_def.drc" scripts/antenna_gds_case.py; do
    [ -f "$file" ] || cannot_run "$file is missing"
  done
  "$python" -c "import klayout.db" 2> /dev/null || cannot_run "$python has no klayout module"
fi
rm -rf "$work"
mkdir -p "$work"

# strict copy of the kit's deck
# the kit's deck takes a gate as protected when a diode joins its net on any
# layer, which leaves the wires below that layer unchecked. The copy counts a
# layer's ratio only while no diode of over 0.16 um2 has joined the net up to
# that layer, and never allows the higher limits of a protected gate.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$rules'|" "$rules/antenna.drc" > "$work/strict.drc"
for made in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$rules'"; do
  grep -qF -- "$made" "$work/strict.drc" || cannot_run "the kit's antenna deck has changed form, the strict copy lacks: $made"
done

# one run of the deck and its report
# the deck takes every processor unless told, and a pinned count keeps runs alike
threads=${ANTENNA_THREADS:-4}
minutes=${ANTENNA_TIMEOUT:-150}
run_deck() {
  local label=$1
  local input=$2
  local cell=$3
  local start=$SECONDS
  timeout --kill-after=60 "${minutes}m" klayout -b -r "$work/strict.drc" -rd input="$input" -rd topcell="$cell" \
    -rd report="$work/$label.lyrdb" -rd threads="$threads" > "$work/$label.log" 2>&1
  local status=$?
  echo "$label: deck ran $((SECONDS - start)) s on $threads threads, exit status $status"
  if [ $status -eq 124 ] || [ $status -eq 137 ]; then
    echo "$label: FAIL, cannot run: klayout ran past $minutes minutes"
    return 2
  fi
  if [ $status -ne 0 ]; then
    grep -i "error" "$work/$label.log" | head -3
    echo "$label: FAIL, cannot run: klayout stopped with exit status $status"
    return 2
  fi
  python3 scripts/antenna_gds_report.py "$work/$label.lyrdb" "$label" "$cell"
}

# generated layouts, ahead of the design
# both bad cases must fail on their long Metal3 wire, and the good one pass
if [ "$self_test" -eq 1 ]; then
  "$python" scripts/antenna_gds_case.py "$rules/layers_def.drc" "$work" > "$work/cases.log" 2>&1 \
    || cannot_run "the self-test layouts were not written: $(tail -1 "$work/cases.log")"
  for case in antenna_no_diode:fail antenna_diode_metal4:fail antenna_diode_metal1:pass; do
    name=${case%:*}
    expected=${case#*:}
    run_deck "$name" "$work/$name.gds" "$name" > "$work/$name.summary"
    result=$?
    verdict=$(tail -1 "$work/$name.summary")
    seconds=$(sed -n "s/^$name: deck ran \([0-9]*\) s.*/\1/p" "$work/$name.summary")
    if [ $result -eq 0 ] && [ "$expected" = pass ]; then
      echo "$check: self-test $name passes as expected in $seconds s: $verdict"
    elif [ $result -eq 1 ] && [ "$expected" = fail ] && grep -q "^$name: Ant.b_Metal3 [1-9]" "$work/$name.summary"; then
      echo "$check: self-test $name fails as expected in $seconds s: $(grep "^$name: Ant.b_Metal3 " "$work/$name.summary")"
    else
      grep -v " 0 items" "$work/$name.summary"
      [ "$expected" = fail ] && expected="fail on Ant.b_Metal3"
      cannot_run "self-test $name must $expected, and gave: $verdict"
    fi
  done
fi

# the design
run_deck "$check" "$gds" "$topcell"
[ $? -eq 0 ]
