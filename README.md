# Sailingship-CE

Sailingship-CE is the 12-satellite GNSS channel-fading engine of a
constellation simulator chip. It takes one 12-bit I/Q sample per cycle from
the signal generator, delays every satellite's history along four paths,
multiplies each path by a complex gain from a fading processor (line-of-sight
Markov chains, AR(2) scintillation and Rician diffuse filters, Doppler
phases), and sends one 16-bit I/Q composite sample every 12 cycles to the
output interpolator. An AHB-Lite slave on the fabric clock programs it. The
block is hardened flat on IHP SG13G2 at 115 MHz with full scan, fine-grained
clock gating and six SRAMs.

![layout](runs/final_layout.png)

**Status: not signed off.** `make signoff` has run end to end on commit
`6269e6d`: it rebuilt every stage from an empty build folder to the GDS and
the hand-off views in 32 minutes, and then ran the whole sign-off (no
`--only`) and the project's own checks. The sign-off verdict was SIGNOFF
FAIL, with 30 checks passed and one failed. Every check of the layout,
timing, function and logic passes, DRC and LVS included, in both modes at
the slow, typical and fast corners. The one failure is the planted fault
that must fail the idle power limit, which cannot turn a passing check into
a failing one, because the power check itself fails: idle and partial-load
power on the final netlist are 16.75% and 42.74% of full load in standard
cells, against 15% and 40%. Both stand in `signoff/pending`, and
`runs/signoff_run.rst` records the run. The RTL is frozen at
`PATHS = 4`. The figures below come from that run unless the row says
otherwise.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| setup, `func` and `shift`, slow corner with OCV | 115 MHz (8.695 ns) and 50 MHz; 25 MHz in `shift` | +0.188 ns worst slack (`func`, slow) | sign-off slack |
| hold, `func` and `shift`, every corner | no negative slack | +0.047 ns (fast), +0.210 ns (slow) | sign-off slack |
| composite rate | 9.58 Msps | 9.584 Msps | bench `workload` |
| latency, slot 11 to composite | at most 9 cycles | 8 cycles | bench, every run |
| fading update | within 768 cycles (planned 90%, 691) | 607 cycles | bench `workload` |
| size | about 31,000 cells (ceiling 62,000) | 32,630 cells without ABC buffers (34,257 with them) | synthesis, sign-off size |
| flops behind clock gates | at least 85% | 94.8% (4,947 of 5,218) | `make check-gating` |
| insertion delay, `clk`, slow | at most 2.7 ns | 2.331 ns latest arrival | `make check-clock` |
| skew, `clk`, slow | at most 0.6 ns | 0.554 ns over every register and SRAM clock pin | `make check-clock` |
| idle standard-cell power | at most 15% of full load | 16.75% (open) | `make check-power`, final netlist |
| partial-load power | at most 40% of full load | 42.74% standard cells (open), 23.76% total | `make check-power`, final netlist |
| static IR drop | within 3% per rail | 0.065% (0.78 mV) | sign-off ir |
| utilization, outline | 53% at start, 3:1 | 52.9% at the floorplan (56.0% routed), 2,831.52 x 945.00 um | `make check-floorplan`, sign-off placement |
| full scan | eight balanced chains | 652 to 653 flops, shift simulated through all | `make check-scan` |
| pins | samples north, composite south, the rest west | 170 pins on their edges | `make check-floorplan` |
| DRC, LVS | clean | both pass (density not checked) | sign-off drc, lvs |
| antenna, electrical | clean | both pass | sign-off antenna, electrical |

The design is flat, so flat timing across a hierarchy does not apply. The
sign-off power check reads 32.0 mW for the full workload at the typical
corner, 5.4 mW of it in the clock tree. The power ratios come from the
testbench's workload, idle and partial runs on the final netlist, with the
routed parasitics, at the slow corner. About 2.4 mW of the idle power is the
clock tree ahead of the clock gates and 1.1 mW the clock pins of the 271
flops without a gate, which toggle in every load. `runs/clock_balance.rst`
gives the diagnosis and what was tried.

## Building

The test command, which CI runs, is:

    make ci

It runs the sign-off tool's lock, design, bench, coverage and mutant checks, the flow
through placement and scan stitching, the sign-off tool's early constraint
check on the placed database, the floorplan check and the scan shift
simulation. `make signoff` rebuilds every stage from a clean build folder to
GDS and the hand-off views (about 32 minutes at eight threads), then runs the
full sign-off and, beside it on six threads, the project's own checks. The
sign-off's DRC takes about 29 minutes, and the power check's gate-level
bench about 35 minutes to build, so the target takes over an hour and a half.
`make image` draws the layout, and `make cases` writes the bench's run files
again from the reference model.

The project needs these installed tools: `signoff` (the sign-off command,
whose verdict is the block's sign-off), OpenROAD and OpenSTA, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3 and the IHP
SG13G2 kit in `$PDK_ROOT` with the OpenROAD flow platform files in
`$FLOW_HOME`.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench |
| `model/` | the bit-exact reference model |
| `tests/` | generated bench cases (`cases/`), scan, power and reset harnesses, planted faults |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | the Tcl flow by stage, and the block's settings |
| `scripts/` | the project's own checks and generators |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, verification and design review |
| `runs/` | run table and run records |
