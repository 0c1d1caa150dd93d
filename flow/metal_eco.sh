#!/usr/bin/env bash
# Metal-only ECO passes

set -uo pipefail
build=$BUILD_DIR
threads=${NUM_THREADS:-8}

# Apply the change, route it, and go round again while a routed net breaks the antenna rule or cannot
# reach a spare's pin without a violation against a clock net
# Each pass starts from the base, with the pins that need a spare diode and the spares to leave out
# listed by the passes before.
rm -f "$build/antenna_pins.txt" "$build/blocked_spares.txt" "$build/neighbour_nets.txt"
for pass in 1 2 3 4; do
    echo "metal_eco: pass $pass"
    openroad -exit -no_init -no_splash -threads "$threads" flow/metal_eco.tcl || exit 1
    openroad -python -exit -threads "$threads" flow/eco_route.py
    status=$?
    if [[ $status -eq 0 ]]; then
        echo "metal_eco: splicing the routed nets into the patched database"
        openroad -python -exit flow/eco_wiring.py splice
        exit $?
    fi
    if [[ $status -ne 4 && $status -ne 5 ]]; then
        echo "metal_eco: FAIL the route step ended with status $status"
        exit 1
    fi
done
echo "metal_eco: FAIL antenna or clock net violations remain after four passes"
exit 1
