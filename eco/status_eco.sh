#!/bin/bash
# The status handshake ECO's edit and routing, in rounds (run by make status-eco, from the
# project's root, with the flow's variables in the environment).
#   edit    eco/status_eco.tcl on a copy of the strap ECO's database: the patch's cells and pins,
#           the sweep, placement with pin access, and diodes at the pins that earlier rounds
#           found near an antenna limit; the changed nets lose their wires
#   route   eco/held_route.py: the changed nets routed with every other net held
# A round whose routed nets read no pin above 90% of an antenna limit ends the loop; the pins
# that a round finds get diodes in the next, from the same start. Three rounds of diodes at most.
# 6_1_edit.log is the last round's edit.
#   splice  eco/status_splice.py: the routed wires copied into the edited database
set -euo pipefail
: "${STATUS_BUILD:?}" "${STATUS_START:?}" "${STATUS_CONES:?}" "${STATUS_THREADS:?}"
pins=$STATUS_BUILD/6_1_diode.pins
: > "$pins"
log=$STATUS_BUILD/6_1_eco.log
: > "$log"
run() {
  local name=$1
  shift
  if ! "$@" > "$STATUS_BUILD/$name.log" 2>&1; then
    tail -20 "$STATUS_BUILD/$name.log"
    echo "status_eco: $name failed, see $STATUS_BUILD/$name.log" >&2
    exit 1
  fi
  cat "$STATUS_BUILD/$name.log" >> "$log"
}
for round in 0 1 2 3; do
  echo "status_eco: round $round, $(wc -l < "$pins") diode pins" | tee -a "$log"
  STATUS_STEP=edit STATUS_DIODE_PINS=$pins run 6_1_edit_$round \
    openroad -threads "$STATUS_THREADS" -no_init -no_splash -exit eco/status_eco.tcl
  run 6_1_route_$round openroad -python -threads "$STATUS_THREADS" -no_init -no_splash -exit eco/held_route.py
  if [ ! -s "$STATUS_BUILD/6_1_route.antenna" ]; then
    break
  fi
  if [ "$round" = 3 ]; then
    echo "status_eco: pins still near an antenna limit after three rounds of diodes:" >&2
    cat "$STATUS_BUILD/6_1_route.antenna" >&2
    exit 1
  fi
  sort -u "$pins" "$STATUS_BUILD/6_1_route.antenna" > "$pins.new"
  mv "$pins.new" "$pins"
done
cp "$STATUS_BUILD/6_1_edit_$round.log" "$STATUS_BUILD/6_1_edit.log"
run 6_1_splice openroad -python -threads "$STATUS_THREADS" -no_init -no_splash -exit eco/status_splice.py
