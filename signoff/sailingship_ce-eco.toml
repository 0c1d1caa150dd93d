include = ["signoff/sailingship_ce.limits.toml", "signoff/sailingship_ce.design.toml"]
design = "design.json"

[vars]
build = "build/sailingship_ce-eco"
base = "build/sailingship_ce"

# The ECO changes no logic, so equivalence compares its final netlist with the base's synthesis.
[files]
synth = "$base/synth/synth.v"
odb = "$build/final/final.odb"
gds = "$build/final/final.gds"

# The ECO is metal only: the base's cells, fill, pins and outline stay as they are.
[frozen]
start = "$base/final/final.odb"
keep = ["base_layers", "pins", "outline", "logic"]
reason = "release 1.2 is the base of spare cells and this metal-only change on it, which connects spare buffers and retires the buffers that they replace"

# Metal only, in few nets
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
min = 1
max = 40

# committed abstract and timing models of the release 1.2 layout, kept beside the hand-off views of
# release 1.3 (make views-commit-release-1-2)
[[rebuilt]]
committed = "views/release_1_2/sailingship_ce.lef"
built = "$build/views/sailingship_ce.lef"

[[rebuilt]]
committed = "views/release_1_2/sailingship_ce_slow.lib"
built = "$build/views/sailingship_ce_slow.lib"

[[rebuilt]]
committed = "views/release_1_2/sailingship_ce_fast.lib"
built = "$build/views/sailingship_ce_fast.lib"

# Faults
# The base's planted faults test the RTL, the bench and the own check scripts, which the ECO shares, and
# run with the base. These are the ones that judge what the ECO stage itself writes.

# an untouched net whose wiring differs from the base must fail the ECO's wiring comparison
[[fault]]
name = "eco_neighbour_unrouted"
build = "openroad -python -exit tests/faults/move_eco_neighbour.py"
command = "make check-eco-wiring BUILD_DIR=build/sailingship_ce-eco"
says = "FAIL untouched nets differ from the base"
needs = ["build/sailingship_ce-eco/final/final.odb", "build/sailingship_ce-eco/rerouted_nets.txt", "build/sailingship_ce/final/final.odb"]

# one flop clocked through six delay cells on the ECO layout must fail the skew limit
[[fault]]
name = "eco_clock_pin_delayed"
build = "BUILD_DIR=build/sailingship_ce-eco openroad -exit -no_init tests/faults/delay_clock_pin.tcl"
command = "make check-clock BUILD_DIR=build/sailingship_ce-eco"
says = "FAIL clock clk"
needs = ["build/sailingship_ce-eco/final/final.odb", "build/sailingship_ce-eco/views/sailingship_ce_slow.spef", "build/sailingship_ce-eco/views/sailingship_ce_fast.spef"]

# the spare clusters between the north lane RAMs removed from the ECO layout must fail the spare distance
[[fault]]
name = "eco_spare_region_removed"
build = "SPARES_DB=build/sailingship_ce-eco/final/final.odb openroad -exit -no_init tests/faults/remove_spare_region.tcl"
command = "make check-spares BUILD_DIR=build/sailingship_ce-eco"
says = "FAIL spares: worst distance"
needs = ["build/sailingship_ce-eco/final/final.odb"]
