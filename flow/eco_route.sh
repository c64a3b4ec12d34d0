#!/bin/bash
# Detailed route of the ECO, repeated while a pin stops it
# usage: flow/eco_route.sh LOGS OPENROAD-COMMAND...
# Runs flow/eco_route.tcl when flow/eco.tcl has left nets to route. By default that routes every net
# again from its guides; with ECO_ROUTE_ALL=0 it routes the changed nets around the others' wires.
# The router can then stop with DRT-1231 (a pin without an access point) on a net that kept its
# wires; the pin is added to eco_open_pins.txt, whose nets the next attempt routes again from their
# guides. A run stops after four attempts, on a pin that was opened already, or on any other error.
set -o pipefail
back_end=${BACK_END:-build/cts}
logs=$1
shift
pins=$back_end/eco_open_pins.txt
rm -f $pins
if [ ! -f $back_end/5_2_eco_placed.odb ] || [ -f $back_end/5_3_eco.odb ]; then
  echo "eco_route: no nets to route"
  exit 0
fi
touch $pins
for attempt in 1 2 3 4; do
  log=$logs/eco_route_$attempt.log
  echo "eco_route: attempt $attempt, $(wc -l < $pins) pins opened"
  if "$@" flow/eco_route.tcl 2>&1 | tee $log; then
    exit 0
  fi
  stopped=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$/\1/p' $log | sort -u)
  if [ -z "$stopped" ]; then
    echo "eco_route: attempt $attempt failed, and not on DRT-1231"
    exit 1
  fi
  # Several threads can each report a pin before the run ends
  while read -r pin; do
    if grep -qxF "$pin" $pins; then
      echo "eco_route: pin $pin stopped the route again after its net was opened"
      exit 1
    fi
    echo "$pin" >> $pins
  done <<< "$stopped"
done
echo "eco_route: the route still stops after four attempts"
exit 1
