#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

flow_dir=${FLOW_DIR:-build/flow}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
jobs=${NUM_CORES:-4}

# the release's configuration, or an ECO's with its own layout; an ECO's logs
# and pending keys carry its name
config=${SIGNOFF_CONFIG:-signoff/shadbush_voq.toml}
eco=${SIGNOFF_ECO:-}
name=shadbush_voq${eco:+-$eco}
suffix=${eco:+_$eco}
run_dir=build/signoff/$name
database=$flow_dir/6_final.odb
log_dir=build/signoff${eco:+/$eco-checks}
summary=$log_dir/summary.txt

for tool in signoff openroad git; do
  if ! command -v "$tool" > /dev/null; then
    echo "signoff_checks: $tool is not on PATH"
    exit 1
  fi
done
if [ ! -f "$database" ]; then
  echo "signoff_checks: no final database $database"
  exit 1
fi
mkdir -p build/signoff "$log_dir"

# the sign-off command
# its verdict is read from the last line, since an open run also exits with 0;
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the figures
# shellcheck disable=SC2086
signoff run "$config" -j "$jobs" ${SIGNOFF_ARGS:-} 2>&1 | tee "$log_dir/signoff.log"
verdict=$(grep "^SIGNOFF " "$log_dir/signoff.log" | tail -n 1)
if [ -z "$verdict" ]; then
  verdict="SIGNOFF (no verdict line)"
fi

# own checks
# each runs on the final layout; a check that fails is failed here unless
# signoff/pending holds a row under its key
declare -A results
own_check() {
  local key=$1
  shift
  echo "== $key: $*"
  "$@" 2>&1 | tee "$log_dir/$key.log"
  if [ "${PIPESTATUS[0]}" -eq 0 ]; then
    results[$key]=pass
  else
    results[$key]=fail
  fi
}

slow_spef=$(ls "$run_dir"/parasitics/*slow*.spef 2> /dev/null | head -n 1)
fast_spef=$(ls "$run_dir"/parasitics/*fast*.spef 2> /dev/null | head -n 1)
spef=()
if [ -n "$slow_spef" ] && [ -n "$fast_spef" ]; then
  spef=("$slow_spef" "$fast_spef")
fi

own_check scan_shift bash scripts/scan_shift.sh --self-test "$database"
own_check reset_four_state bash scripts/reset_four_state.sh --self-test "$database"
own_check port_register_skew bash scripts/port_register_clock.sh --self-test "$database" "${spef[@]}"
own_check reset_clear_timing bash scripts/reset_clear_timing.sh --self-test "$database" "${spef[@]}"
own_check current_density openroad -exit -no_splash -threads 4 -python scripts/current_density.py \
  --self-test "$database" "$run_dir" "$flow_home/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"
# the floorplan rules compare the layout with release 1.2's floorplan stage,
# which an ECO keeps
own_check floorplan_final env FLOW_DIR=build/flow bash scripts/check_floorplan_cases.sh "$database"
own_check spare_cells bash scripts/spare_cells.sh --self-test "$database"
# the GDS with the macros' own metal and gates, by the kit's antenna deck in a
# stricter form, which sign-off's antenna check does not read
own_check antenna_gds bash scripts/antenna_gds.sh --self-test "$flow_dir/6_final.gds"

# summary
status=0
{
  echo "commit $(git rev-parse --short HEAD)$(git diff --quiet HEAD -- . ':!runs' || echo ' with local changes')"
  echo "$verdict"
  for key in scan_shift reset_four_state port_register_skew reset_clear_timing current_density floorplan_final spare_cells antenna_gds; do
    row=$(awk -v key="$key$suffix" '$1 == key' signoff/pending)
    if [ "${results[$key]}" = pass ]; then
      echo "$key$suffix pass"
      if [ -n "$row" ]; then
        echo "$key$suffix: passes, so its row in signoff/pending must go"
        status=1
      fi
    elif [ -n "$row" ]; then
      echo "$key$suffix fail (pending)"
    else
      echo "$key$suffix fail"
      status=1
    fi
  done
} | tee "$summary"
if grep -q "fail$\|must go$" "$summary"; then
  status=1
fi
case $verdict in
  "SIGNOFF PASS"* | "SIGNOFF OPEN"*) ;;
  *) status=1 ;;
esac
exit $status
