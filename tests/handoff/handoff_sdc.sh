#!/usr/bin/env bash
# Standalone SDC check on a changed input budget
set -uo pipefail

cd "$(dirname "$0")/../.."
folder=${HANDOFF_DIR:-build/handoff/ostuni_lr}
check=${HANDOFF_CHECK:-build/handoff/check}
work=build/handoff/tests/handoff_sdc
change=20
mkdir -p "$work/sdc" "$work/check"

for file in "$folder/ostuni_lr_func_ss.sdc" "$check/project_func_ss.slacks"; do
  if [ ! -f "$file" ]; then
    echo "FAIL: $file does not exist"
    exit 1
  fi
done
cp "$check/project_func_ss.slacks" "$work/check/"

# Make the CDEF input budget later
budget=$(sed -n 's/^set_input_delay -clock clk -max \([0-9.]*\) \$cdef_inputs$/\1/p' "$folder/ostuni_lr_func_ss.sdc")
if [ -z "$budget" ]; then
  echo "FAIL: no -max budget of the CDEF inputs in $folder/ostuni_lr_func_ss.sdc"
  exit 1
fi
later=$(awk -v budget="$budget" -v change="$change" 'BEGIN { printf "%.3f", budget + change }')
echo "handoff sdc test: CDEF input budget $budget ps made $later ps"
sed "s/^set_input_delay -clock clk -max $budget \\\$cdef_inputs$/set_input_delay -clock clk -max $later \$cdef_inputs/" \
  "$folder/ostuni_lr_func_ss.sdc" > "$work/sdc/ostuni_lr_func_ss.sdc"

# Expect the check to fail on the CDEF inputs' setup alone
HANDOFF_CORNER=ss HANDOFF_MODES=func HANDOFF_DIR=$work/sdc HANDOFF_CHECK=$work/check \
  HANDOFF_DB=${HANDOFF_DB:-build/cts/6_final.odb} VIEWS_DIR=${VIEWS_DIR:-build/handoff/views} \
  openroad -exit -no_init -threads "${THREADS:-4}" scripts/handoff_sdc_check.tcl > "$work/changed.log" 2>&1
status=$?
grep '^handoff sdc check: [0-9]\|^SDC' "$work/changed.log"

# The check lists the first 20 faults
inputs='^handoff sdc check: cdef_\(data\[[0-9]*\]\|valid\|last\) setup slack'
changed=$(grep -c "$inputs" "$work/changed.log")
others=$(grep '^handoff sdc check: [^ ]* \(setup\|hold\) slack\|timed in one file only' "$work/changed.log" \
  | grep -vc "$inputs")
faults=$(sed -n 's/^SDC FAIL: \([0-9]*\) port slacks.*/\1/p' "$work/changed.log")
if [ "$status" -ne 0 ] && [ -n "$faults" ] && [ "$changed" -gt 0 ] && [ "$others" -eq 0 ]; then
  echo "PASS: the SDC check failed the changed budget with $faults faults, each listed one a CDEF input's setup"
  exit 0
fi
echo "FAIL: the SDC check gave exit $status with $changed listed CDEF setup faults and $others others"
exit 1
