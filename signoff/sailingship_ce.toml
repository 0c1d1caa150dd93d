include = ["signoff/sailingship_ce.limits.toml", "signoff/sailingship_ce.design.toml"]
design = "design.json"
# The planted idle_run_loaded fault builds the power check's gate-level bench twice, and under a release
# run's load its second build passed the 60-minute time-out; three times every time-out leaves room
patience = 3

[vars]
build = "build/sailingship_ce"

[files]
synth = "$build/synth/synth.v"
odb = "$build/final/final.odb"
gds = "$build/final/final.gds"

# committed abstract and timing models
# The hand-off models in views/ come from the ECO layout, whose rerouted nets move one input's setup
# arc by about 1%, so the base's own models are kept in views/base/ (make views-commit-base). The
# metal-only ECO leaves the abstract as it is, so both layouts are held to the one in views/.
[[rebuilt]]
committed = "views/sailingship_ce.lef"
built = "$build/views/sailingship_ce.lef"

[[rebuilt]]
committed = "views/base/sailingship_ce_slow.lib"
built = "$build/views/sailingship_ce_slow.lib"

[[rebuilt]]
committed = "views/base/sailingship_ce_fast.lib"
built = "$build/views/sailingship_ce_fast.lib"

# a south lane RAM left at R0 must fail the floorplan check
[[fault]]
name = "south_lane_ram_unmirrored"
build = "openroad -exit -no_init tests/faults/unmirror_lane_ram.tcl"
command = "make check-floorplan"
says = "FAIL lane 2 RAM"
needs = ["build/sailingship_ce/place.odb", "build/sailingship_ce/scan.odb", "build/sailingship_ce/stitch.odb"]

# a pin moved off its edge in the built abstract must fail the floorplan check
[[fault]]
name = "abstract_pin_moved"
build = "python3 tests/faults/move_abstract_pin.py"
command = "make check-floorplan"
says = "FAIL abstract pins"
needs = ["build/sailingship_ce/views/sailingship_ce.lef", "build/sailingship_ce/place.odb", "build/sailingship_ce/scan.odb", "build/sailingship_ce/stitch.odb"]

# a VDD strap shifted by one track in the built abstract must fail the comparison with release 1.0
[[fault]]
name = "abstract_strap_shifted"
build = "python3 tests/faults/shift_abstract_strap.py"
command = "make check-floorplan"
says = "FAIL release 1.0 straps"
needs = ["build/sailingship_ce/views/sailingship_ce.lef", "build/sailingship_ce/place.odb", "build/sailingship_ce/scan.odb", "build/sailingship_ce/stitch.odb"]

# a flop dropped from a scan chain must fail the scan shift
[[fault]]
name = "scan_flop_skipped"
build = "python3 tests/faults/skip_scan_flop.py"
command = "make check-scan"
says = "chain 5 length differs from the report"
needs = ["build/sailingship_ce/stitch.v", "build/sailingship_ce/reports/scan_chains.txt"]

# hreadyout without its reset value must fail the four-state reset check
[[fault]]
name = "hreadyout_unreset"
build = "bash tests/faults/unreset_hreadyout.sh"
command = "make check-reset-x"
says = "FAIL reset_x"

# clock gates mapped to plain buffers must fail the gating share
[[fault]]
name = "clock_gates_bypassed"
build = "python3 tests/faults/bypass_clock_gates.py"
command = "make check-gating"
says = "FAIL gating"
needs = ["build/sailingship_ce/synth/synth.v"]

# one flop clocked through six delay cells must fail the skew limit
[[fault]]
name = "clock_pin_delayed"
build = "openroad -exit -no_init tests/faults/delay_clock_pin.tcl"
command = "make check-clock"
says = "FAIL clock clk"
needs = ["build/sailingship_ce/final/final.odb", "build/sailingship_ce/views/sailingship_ce_slow.spef", "build/sailingship_ce/views/sailingship_ce_fast.spef"]

# an idle run that plays the full workload must fail the idle power limit
[[fault]]
name = "idle_run_loaded"
build = "bash tests/faults/idle_plays_workload.sh"
command = "make check-power"
says = "FAIL power idle standard cells"
needs = ["build/sailingship_ce/views/sailingship_ce.v", "build/sailingship_ce/final/final.odb", "build/sailingship_ce/views/sailingship_ce_slow.spef", "build/sailingship_ce/final/nominal.spef"]

# gain-file reads that follow every tap must fail the operand hold check
[[fault]]
name = "lane_ignores_enable"
build = "bash tests/faults/lane_ignores_enable.sh"
command = "bash tb/operand_hold.sh partial"
says = "operand hold: partial, read_gain_i of lane 2 changed"

# lane gates that ignore lane_running must fail the region gate check
[[fault]]
name = "lane_gate_drops_running"
build = "bash tests/faults/lane_gate_drops_running.sh"
command = "make check-region-gates"
says = "region gates: partial, lane 0 gate shut but RAM A_MEN is 1"

# lane gates that ignore the tap flag must fail the region gate check where a lane stops with slot 11 in its tap flag
[[fault]]
name = "lane_gate_drops_tap"
build = "bash tests/faults/lane_gate_drops_tap.sh"
command = "make check-region-gates"
says = "region gates: running, lane 3 gate shut but u_capture_gate enable is 1"

# lane gates that ignore pipeline_busy must fail the region gate check where a lane stops with taps in its pipeline
[[fault]]
name = "lane_gate_drops_pipeline"
build = "bash tests/faults/lane_gate_drops_pipeline.sh"
command = "make check-region-gates"
says = "region gates: running, lane 3 gate shut but u_operand_gate enable is 1"

# the spare clusters between the north lane RAMs removed must fail the spare distance
[[fault]]
name = "spare_region_removed"
build = "openroad -exit -no_init tests/faults/remove_spare_region.tcl"
command = "make check-spares"
says = "FAIL spares distance: worst distance"
needs = ["build/sailingship_ce/final/final.odb"]

# one standard cell moved by a site must fail the comparison with the base record
[[fault]]
name = "base_cell_moved"
build = "openroad -exit -no_init tests/faults/move_base_cell.tcl"
command = "make check-base"
says = "FAIL base: 1 of"
needs = ["build/sailingship_ce/final/final.odb"]
