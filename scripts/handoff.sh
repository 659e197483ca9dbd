#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

flow_dir=${FLOW_DIR:-build/flow}
flow_home=${FLOW_HOME:-/opt/orfs/flow}

# release 1.2's layout, or an ECO's, whose sign-off run, logs, stages and
# documents carry its name
eco=${HANDOFF_ECO:-}
signoff_dir=build/signoff${eco:+/$eco-checks}
run_dir=build/signoff/shadbush_voq${eco:+-$eco}
documents=${eco:+build/$eco/source/}doc
handoff_dir=${HANDOFF_DIR:-build/handoff}
run_name=${HANDOFF_RUN:-the build in $(realpath build)}
database=$flow_dir/6_final.odb
openroad="openroad -exit -no_splash -threads 4"

fail() {
  echo "handoff: $*"
  exit 1
}

for tool in openroad python3 git sha256sum; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
for file in "$database" "$flow_dir/6_final.gds" "$run_dir/report.json" "$signoff_dir/summary.txt"; do
  [ -s "$file" ] || fail "$file is missing or empty; make signoff writes the sign-off run"
done

# sign-off run of this layout
# the run lists the hash of every file that it read, by the path that
# design.json gives, so the layout's entry is found by the file that it names
for file in 6_final.odb 6_final.gds; do
  read_hash=$(python3 -c "
import json, os, sys
inputs = json.load(open(sys.argv[1]))['inputs']
target = os.path.realpath(sys.argv[2])
print(''.join(value for key, value in inputs.items() if os.path.realpath(key) == target))" \
    "$run_dir/report.json" "$flow_dir/$file")
  hash=$(sha256sum "$flow_dir/$file" | cut -d " " -f 1)
  [ "$read_hash" = "$hash" ] || fail "the sign-off run in $run_dir did not read this $flow_dir/$file; run make signoff"
done
verdict=$(grep "^SIGNOFF " "$signoff_dir/summary.txt" | tail -n 1)
signoff_commit=$(sed -n "s/^commit //p" "$signoff_dir/summary.txt" | head -n 1)
[ -n "$verdict" ] && [ -n "$signoff_commit" ] || fail "$signoff_dir/summary.txt has no verdict or no commit"

# commit of each stage
# a stage's stamp holds the hash of every input, so the scripts that made a
# file are this checkout's unless the stamp names a file that has changed since
stamp_dir=${STAMP_DIR:-build/flow/stamps}
commit=$(git rev-parse --short HEAD)
git diff --quiet HEAD -- . ':!runs' || commit="$commit with local changes"
made_by() {
  local changed=""
  local stage
  for stage in "$@"; do
    changed+=$(grep -v "  build/\|  /" "$stamp_dir/$stage.sha256" | sha256sum -c 2> /dev/null \
      | sed -n "s/: FAILED.*$//p" | tr "\n" " ")
  done
  if [ -z "$changed" ]; then
    echo "commit $commit"
  else
    echo "commit $commit, except $(echo $changed | tr " " "\n" | sort -u | paste -s -d " " | sed "s/ /, /g"), which changed since"
  fi
}
stages="synth floorplan scan pdn place cts route eco close antenna final"
[ -z "$eco" ] || stages="$stages eco_source eco_stage eco_antenna eco_final"
for stage in $stages ${eco:+eco_}views ${eco:+eco_}modes; do
  [ -f "$stamp_dir/$stage.sha256" ] || fail "no stamp of the $stage stage in $stamp_dir"
done
layout_commit=$(made_by $stages)
views_commit=$(made_by ${eco:+eco_}views)
modes_commit=$(made_by ${eco:+eco_}modes)

rm -rf "$handoff_dir"
mkdir -p "$handoff_dir/reports"
manifest=()
add() {
  local source=$1
  local name=$2
  shift 2
  [ -s "$source" ] || fail "$source is missing or empty"
  cp "$source" "$handoff_dir/$name" || fail "cannot copy $source"
  manifest+=("$name|$*")
}

# layout, netlist and views
add "$flow_dir/6_final.gds" shadbush_voq.gds "final stage, $layout_commit"
add "$flow_dir/6_final.v" shadbush_voq.v "final stage, $layout_commit"
add "$flow_dir/handoff/shadbush_voq.lef" shadbush_voq.lef "views, $views_commit"
for corner in slow fast; do
  add "$flow_dir/handoff/shadbush_voq_$corner.lib" "shadbush_voq_$corner.lib" "views, $views_commit"
done
add "$flow_dir/handoff/shadbush_voq.sdc" shadbush_voq_func.sdc "views, $views_commit"
for mode in shift bist; do
  add "$flow_dir/modes/$mode/handoff/shadbush_voq.sdc" "shadbush_voq_$mode.sdc" "views of the $mode mode, $modes_commit"
done

# parasitics of every corner, as sign-off extracted them
for corner in slow typ fast; do
  spef=("$run_dir"/parasitics/${corner}_*.spef)
  [ ${#spef[@]} -eq 1 ] && [ -f "${spef[0]}" ] || fail "no single $corner SPEF in $run_dir/parasitics"
  add "${spef[0]}" "shadbush_voq_$corner.spef" "sign-off extraction $(basename "${spef[0]}" .spef), commit $signoff_commit"
done

# grid, IR drop and current density
for net in VDD VSS; do
  add "$run_dir/grid/$net.log" "reports/grid_$net.log" "sign-off grid check, commit $signoff_commit"
  add "$run_dir/ir/$net.log" "reports/ir_$net.log" "sign-off IR check at the workload's power, commit $signoff_commit"
done
$openroad -python scripts/current_density.py "$database" "$run_dir" "$flow_home/platforms/ihp-sg13g2/lef/sg13g2_tech.lef" \
  2>&1 | grep -v "^\[INFO\|^\[WARNING ORD-0039\]" > "$handoff_dir/reports/current_density.txt"
for line in "worst strap:" "worst via:" "VDD: worst IR drop" "VSS: worst IR drop"; do
  grep -q "^$line" "$handoff_dir/reports/current_density.txt" \
    || fail "the current density report has no '$line' line: $(tail -n 1 "$handoff_dir/reports/current_density.txt")"
done
manifest+=("reports/current_density.txt|scripts/current_density.py at 1.25 times the workload's power, commit $commit")

# tables of the integration notes
for corner in slow fast; do
  spef=("$run_dir"/parasitics/${corner}_*.spef)
  TABLES_CORNER=$corner TABLES_DB=$database TABLES_SPEF=${spef[0]} TABLES_OUT=$handoff_dir/reports/slack_$corner.tsv \
    $openroad -no_init scripts/integration_tables.tcl > "$handoff_dir/reports/slack_$corner.log" 2>&1 \
    || fail "the $corner timing session failed: $(tail -n 1 "$handoff_dir/reports/slack_$corner.log")"
done
$openroad -python scripts/integration_tables.py "$database" "$signoff_dir" \
  "$handoff_dir/reports/slack_slow.tsv" "$handoff_dir/reports/slack_fast.tsv" --run-dir "$run_dir" \
  --output "$handoff_dir/reports/integration_tables.rst" --compare "$documents/integration.rst" \
  > "$handoff_dir/reports/integration_tables.log" 2>&1
tables=$(grep "^integration_tables: $documents" "$handoff_dir/reports/integration_tables.log")
[ -n "$tables" ] || fail "the integration tables failed: $(tail -n 1 "$handoff_dir/reports/integration_tables.log")"
rm "$handoff_dir"/reports/slack_*
manifest+=("reports/integration_tables.rst|scripts/integration_tables.* on the final database and the sign-off run, commit $commit")

# masks of an ECO
# the layers whose shapes the ECO stage changed, as its log gives them
if [ -n "$eco" ]; then
  eco_log=build/flow/logs/eco_$eco.log
  antenna_log=build/flow/logs/eco_${eco}_antenna.log
  masks=$(grep -m 1 "^eco: shapes changed by layer: " "$eco_log") || fail "$eco_log has no list of changed layers"
  spares=$(grep -m 1 "^eco: [0-9]* spares used" "$eco_log") || fail "$eco_log has no count of spares"
  repair=$(grep -m 1 "^eco antenna: shapes changed by layer: " "$antenna_log") \
    || fail "$antenna_log has no list of changed layers"
  printf "%s\n%s\n%s\n" "${masks#eco: }" "${spares#eco: }" "antenna stage: ${repair#eco antenna: }" \
    > "$handoff_dir/reports/masks.txt"
  manifest+=("reports/masks.txt|the logs of the ECO stage and its antenna stage, $layout_commit")
fi

# exit criteria on the final netlist
# the sign-off run simulates every bench run on the final netlist from several
# seeds, and each of these lines must stand in every one of its logs
criteria=()
quote() {
  local test=$1
  local pattern=$2
  local logs=("$run_dir/gatesim/final/run.test=$test".*.log)
  [ -f "${logs[0]}" ] || fail "no final-netlist log of the $test run in $run_dir/gatesim/final"
  local first=""
  local log line
  for log in "${logs[@]}"; do
    line=$(grep -m 1 "$pattern" "$log") || fail "$log has no line '$pattern'"
    if [ -z "$first" ]; then
      first=$line
    elif [ "$line" != "$first" ]; then
      fail "the $test runs differ: '$first' against '$line' in $log"
    fi
  done
  criteria+=("$first|${logs[0]#"$run_dir/"}, the same in all ${#logs[@]} logs of the run")
}
quote workload "^FIGURE throughput_pct "
quote latency "^FIGURE uncontended_latency_cycles "
quote "bist,seed=7" "^BENCH PASS"
scan_log=$signoff_dir/scan_shift.log
[ "$scan_log" -nt "$database" ] || fail "$scan_log is missing or older than $database; make signoff writes it"
scan_line=$(grep -m 1 ": [0-9]* cycles, 0 of 16 chains fail$" "$scan_log") || fail "$scan_log has no flush of all 16 chains"
criteria+=("$scan_line|$scan_log (scripts/scan_shift.sh on $(realpath -s --relative-to=. "$database"))")

# every file present and not empty
for entry in "${manifest[@]}"; do
  name=${entry%%|*}
  [ -s "$handoff_dir/$name" ] || fail "$handoff_dir/$name is missing or empty"
done

{
  echo "Hand-off of shadbush_voq from $run_name, written $(date -u "+%Y-%m-%d %H:%M") UTC at commit $commit."
  echo "Layout: $(realpath -s --relative-to=. "$database") (sha256 $(sha256sum "$database" | cut -c 1-16)), which the sign-off run read."
  echo "Sign-off run: $run_dir at commit $signoff_commit."
  echo "Verdict: $verdict"
  echo "Integration notes: ${tables#integration_tables: }"
  echo
  printf "%-32s %12s  %s\n" file bytes "made by"
  for entry in "${manifest[@]}"; do
    name=${entry%%|*}
    printf "%-32s %12s  %s\n" "$name" "$(stat -c %s "$handoff_dir/$name")" "${entry#*|}"
  done
  echo
  echo "Exit criteria on the final netlist, from the sign-off run's gate-level simulation ($run_dir/gatesim/final) and make signoff:"
  for entry in "${criteria[@]}"; do
    echo "  ${entry%%|*}"
    echo "      ${entry#*|}"
  done
  echo "The bist run ends in BENCH PASS only when BIST_STATUS reads done and pass with no failing macro after the march over all 16 macros."
} > "$handoff_dir/manifest.txt"
cat "$handoff_dir/manifest.txt"
