include = ["signoff/sailingship_ce.limits.toml", "signoff/sailingship_ce.design.toml"]
design = "$build/source/design.json"
# The function checks run the patched bench on the patched RTL, and the planted faults run it again
patience = 3

[vars]
build = "build/sailingship_ce-eco-saturation"
start = "build/sailingship_ce-eco"

# Equivalence compares the final netlist with the synthesis of the patched RTL (make metal-eco-saturation)
[files]
synth = "$build/synth/synth.v"
odb = "$build/final/final.odb"
gds = "$build/final/final.gds"

# Metal only on the release 1.2 layout, with a change of function
[frozen]
start = "$start/final/final.odb"
keep = ["base_layers", "pins", "outline"]
reason = "release 1.3 adds symmetric output saturation and the sticky output_saturated status bit in metal alone, with spare gates, a spare flop and spare buffers of the release 1.2 layout; the logic changes, and equiv against the synthesis of the patched RTL stands for it"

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
max = 200

# committed abstract and timing models, which come from the release 1.3 layout
[[rebuilt]]
committed = "views/sailingship_ce.lef"
built = "$build/views/sailingship_ce.lef"

[[rebuilt]]
committed = "views/sailingship_ce_slow.lib"
built = "$build/views/sailingship_ce_slow.lib"

[[rebuilt]]
committed = "views/sailingship_ce_fast.lib"
built = "$build/views/sailingship_ce_fast.lib"

# Faults planted in the change on the final database

# composite_q bit 0 without the -32768 term must differ from the patched synthesis
[[fault]]
name = "saturation_q_term_dropped"
build = "FAULT=q_term openroad -exit -no_init tests/faults/saturation_fault.tcl"
fails = "equiv"
needs = ["build/sailingship_ce-eco-saturation/final/final.odb"]

# the flag's clear term left open at the flag's next-state gate must fail the patched bench on the netlist
[[fault]]
name = "saturation_clear_open"
build = "FAULT=clear_open openroad -exit -no_init tests/faults/saturation_fault.tcl"
fails = "gatesim"
needs = ["build/sailingship_ce-eco-saturation/final/final.odb"]

# a set term that ignores frame_last must differ from the patched synthesis
[[fault]]
name = "saturation_set_unframed"
build = "FAULT=set_unframed openroad -exit -no_init tests/faults/saturation_fault.tcl"
fails = "equiv"
needs = ["build/sailingship_ce-eco-saturation/final/final.odb"]
