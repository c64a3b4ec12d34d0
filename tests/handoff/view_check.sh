#!/usr/bin/env bash
# View check on a late model with slow output arcs
set -uo pipefail

cd "$(dirname "$0")/../.."
views=${VIEWS_DIR:-build/handoff/views}
work=build/handoff/tests/view_check
slowdown=20
mkdir -p "$work/views/check"

# Link the SS views and the database's port timing
for file in ostuni_lr.v ostuni_lr_ss.lib ostuni_lr_ss_min.lib check/view_ss.sdc check/database_ss.ports \
    check/database_ss_unloaded.ports; do
  if [ ! -f "$views/$file" ]; then
    echo "FAIL: $views/$file does not exist"
    exit 1
  fi
  ln -sf "$(realpath "$views/$file")" "$work/views/$file"
done

# Make the wb_out clock-to-output arcs slower in the late SS model
echo "view check test: wb_out clock-to-output arcs $slowdown ps slower in the late SS model"
rm -f "$work/views/ostuni_lr_ss.lib"
awk -v slowdown="$slowdown" '
  /pin\("/ {
    bus_pin = ($0 ~ /pin\("wb_out\[/)
  }
  /cell_(rise|fall)\(/ {
    delay = 1
  }
  /(rise|fall)_transition\(/ {
    delay = 0
  }
  bus_pin && delay && /values\("/ {
    match($0, /"[^"]*"/)
    count = split(substr($0, RSTART + 1, RLENGTH - 2), values, ",")
    text = ""
    for (i = 1; i <= count; i++) {
      text = text (i > 1 ? "," : "") sprintf("%.5f", values[i] + slowdown)
    }
    sub(/"[^"]*"/, "\"" text "\"")
    delay = 0
  }
  { print }
' "$views/ostuni_lr_ss.lib" > "$work/views/ostuni_lr_ss.lib"

# Expect the check to fail on the wb_out setup arcs alone
VIEWS_CORNER=ss VIEWS_DIR=$work/views sta -no_init -exit scripts/view_check.tcl > "$work/spoiled.log" 2>&1
status=$?
grep '^view check: worst\|^VIEW' "$work/spoiled.log"
# The check lists the first 20 faults of each load
faults=$(sed -n 's/^VIEW FAIL: \([0-9]*\) port checks.*/\1/p' "$work/spoiled.log")
spoiled=$(grep -c '^view check: wb_out\[[0-9]*\] setup slack differs' "$work/spoiled.log")
others=$(grep '^view check: .* differs\|^view check: .* slack is' "$work/spoiled.log" | grep -vc 'wb_out\[[0-9]*\] setup')
if [ "$status" -ne 0 ] && [ -n "$faults" ] && [ "$spoiled" -gt 0 ] && [ "$others" -eq 0 ]; then
  echo "PASS: the view check failed the slow model with $faults faults, each listed one a wb_out setup arc"
  exit 0
fi
echo "FAIL: the view check gave exit $status with $spoiled listed wb_out setup faults and $others others"
exit 1
