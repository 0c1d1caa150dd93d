#!/usr/bin/env bash
# Pad the hold misses left on the routed block, routing only the changed nets
# The routed ECO database is kept as the reference: flow/eco_route.py routes the changed nets with every
# other net held, and flow/eco_wiring.py splices their wiring in and fails if any other net's wiring
# differs from the reference. A pass whose routed nets break the antenna rule lists their pins, and the
# next pass starts again from the reference with a diode beside each.

set -uo pipefail
build=$BUILD_DIR
threads=${NUM_THREADS:-8}
work=$build/eco_hold
export ECO_HOLD_DIR=$work
export ECO_HOLD_ANTENNA_PINS=$build/eco_hold_antenna_pins.txt
rm -f "$ECO_HOLD_ANTENNA_PINS"
for pass in 1 2 3; do
    echo "eco_hold: pass $pass"
    rm -rf "$work"
    mkdir -p "$work/final" "$work/reports"
    cp "$build/eco.odb" "$work/final/final.odb"
    openroad -exit -no_init -no_splash -threads "$threads" flow/eco_hold.tcl || exit 1
    if [[ ! -s $work/touched_nets.txt ]]; then
        echo "eco_hold: nothing to pad, eco.odb stays as it is"
        exit 0
    fi
    BUILD_DIR=$work openroad -python -exit -threads "$threads" flow/eco_route.py
    status=$?
    if [[ $status -eq 0 ]]; then
        BUILD_DIR=$work BASE_DIR=$work openroad -python -exit flow/eco_wiring.py splice || exit 1
        cp "$work/eco.odb" "$build/eco.odb"
        echo "eco_hold: wrote $build/eco.odb"
        exit 0
    fi
    if [[ $status -ne 4 ]]; then
        echo "eco_hold: FAIL the route step ended with status $status"
        exit 1
    fi
    cat "$work/antenna_pins.txt" >> "$ECO_HOLD_ANTENNA_PINS"
done
echo "eco_hold: FAIL antenna violations remain after three passes"
exit 1
