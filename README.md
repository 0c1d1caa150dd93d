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

**Release 1.2, status: signed off.** `make signoff` ran on commit `ca260a3`
in a fresh clone, from empty build folders: it rebuilt the base from the RTL
to the GDS and the hand-off views, built the metal-only ECO from it, and
then ran both sign-off configurations whole with `--release` and the
project's own checks of both layouts. The verdicts were SIGNOFF PASS for the
base, `sailingship_ce` (32 checks passed, 14 of 14 planted faults caught,
`frozen` and `levels` not applicable), and SIGNOFF PASS for the ECO layout,
`sailingship_ce-eco` (33 checks passed, `levels` not applicable); every own
check passed on both layouts, and the target ended with status 0 after
3 hours 52 minutes. `runs/release_1_2.rst` records the run and the earlier
runs of this release. Its hand-off models are kept in `views/release_1_2/`.

**Release 1.3, status: not signed off.** Release 1.3 changes the function in
metal alone, on the release 1.2 layout: the composite I and Q saturate
symmetrically to -32767..+32767 (0x8001..0x7FFF, where releases 1.0 to 1.2
gave 0x8000 for -32768 and below), and the sticky bit `STATUS[4]`
`output_saturated` is set when a loaded composite clips, cleared by writing 1
and by the compute reset (reserved and 0 in earlier releases). The change,
its patches, its own sign-off configuration `sailingship_ce-eco-saturation`
and the three-layout `make signoff` are in place. On the development build
of commit `57221c7`'s flow the configuration gives SIGNOFF OPEN (31 checks
passed, `slack` and `goals` open on the listed miss, `levels` not
applicable), and every own check passes on that layout. After three
different attempts at the gate-level change, the composite bit-0 registers miss setup at slow by 1.313 ns (I) and
0.517 ns (Q). The zero test that tells -32768 from -32767 takes about 40
two-input spares with the flag, while 28 such spares lie within 200 um of
the accumulator, so the change reaches clusters 300 to 550 um away
with size-1 spares. `runs/release_1_3.rst` records the attempts, the change
list, the evidence runs and the figures. The release run from a clean
checkout has not been made.

Open:
- release 1.3 setup at slow, `composite_i[0]` -1.313 ns (listed in
  `signoff/pending`), and with it the release run of 1.3;
- the rule that a new clip wins over a clear in the same cycle is played by
  the patched bench but cannot be observed by it; `equiv` holds the gates to
  the RTL there (`doc/verification.rst`).

Written-down weaknesses are listed in `doc/verification.rst`,
`doc/design_review.rst` and `doc/plan.rst`.

## Releases

| release | commit | verdict | main figures |
|---|---|---|---|
| 1.0 | `1490558` (recorded in `f392e28`) | SIGNOFF PASS, 32 checks, every own check passing | setup +0.069 ns, hold +0.023 ns, 31.2 mW workload at typical, idle 13.72% and partial 34.40% of full load, `clk` insertion 2.294 ns and skew 0.541 ns |
| 1.1 | `78c2c9a` | SIGNOFF PASS, 32 checks, every own check passing | setup +0.154 ns, hold +0.046 ns, 25.8 mW workload at typical, idle 8.00% and partial 30.43% of full load, `clk` insertion 2.485 ns and skew 0.448 ns |
| 1.2 | `ca260a3` | SIGNOFF PASS for the base (32 checks) and for the ECO layout (33 checks), every own check passing on both | base setup +0.196 ns, ECO +0.309 ns, hold +0.046 ns, 25.7 mW workload at typical, idle 7.52% and partial 29.96% of full load, `clk` insertion 2.250 ns and skew 0.400 ns |
| 1.3 | not released (development build of `57221c7`) | SIGNOFF OPEN, 31 checks passed, setup missed and listed, every own check passing; no release run yet | setup -1.313 ns at `composite_i[0]`, hold +0.047 ns, `clk` 2.250 ns and 0.400 ns, gating 98.39%, 74 spares used, 174 nets rerouted, abstract unchanged, 25.8 mW workload at typical, idle 7.55% and partial 30.10% of full load |

Release 1.1 keeps the outline, pins and supply straps of 1.0, so it drops into
the place that the 1.0 abstract defines, and adds a second level of seven
region clock gates that stop the tree below them while the lanes, the gain
rows, the fading update or the settings writes are idle
(`runs/power_recovery.rst`). To rebuild an earlier release, check out its commit
in a clean clone and run `make signoff` there: `git checkout 1490558 && make
signoff` for release 1.0, `git checkout 78c2c9a && make signoff` for
release 1.1 and `git checkout ca260a3 && make signoff` for release 1.2. All
build the base into `build/sailingship_ce`; release 1.2 adds the ECO layout
in `build/sailingship_ce-eco`, and the current `make signoff` adds release
1.3's layout in `build/sailingship_ce-eco-saturation`, built from release
1.2's.

## Targets and results

The figures below come from the release 1.2 run on commit `ca260a3`: the
base layout, and the ECO layout where the row names it. `runs/release_1_2.rst`
records the run, and `runs/release_1_1.rst` the figures of release 1.1. The
release 1.3 development build's figures, which are not signed off, are in
`runs/release_1_3.rst`.

| target | specification (release target) | measured | source |
|---|---|---|---|
| setup, `func` and `shift`, slow corner with OCV | 115 MHz (8.695 ns) and 50 MHz; 25 MHz in `shift` (+0.10 ns) | +0.196 ns on the base, +0.309 ns on the ECO layout (`func`, slow) | sign-off slack |
| hold, `func` and `shift`, every corner | no negative slack (+0.03 ns at fast) | +0.046 ns on the base, +0.047 ns on the ECO layout (fast) | sign-off slack |
| composite rate | 9.58 Msps | 9.584 Msps | bench `workload` |
| latency, slot 11 to composite | at most 9 cycles | 8 cycles | bench, every run |
| fading update | within 768 cycles (planned 90%, 691) | 607 cycles | bench `workload` |
| size | about 31,000 cells (ceiling 62,000) | 33,745 cells without buffers and ties (35,450 with them) | sign-off size |
| flops behind clock gates | at least 85% (98%) | 98.40% (5,241 of 5,326), the 61 spare flops left out | `make check-gating` |
| insertion delay, `clk`, slow | at most 2.7 ns | 2.250 ns latest arrival, both layouts | `make check-clock` |
| skew, `clk`, slow | at most 0.6 ns | 0.400 ns over every register and SRAM clock pin | `make check-clock` |
| idle standard-cell power | at most 15% of full load (10%) | 7.52% | `make check-power`, final netlist |
| partial-load power | at most 40% of full load (31%) | 29.96% standard cells, 17.20% total | `make check-power`, final netlist |
| full-load standard-cell power, slow | (at most 23.23 mW) | 22.79 mW | `make check-power`, final netlist |
| workload power, typical | (at most 31.5 mW) | 25.7 mW | sign-off power |
| static IR drop | within 3% per rail | 0.061% (0.73 mV) | sign-off ir |
| outline, utilization | 53% at start, 3:1; die at most 2,676,000 um2 | 2,831.52 x 945.00 um (2,675,786 um2), 53.5% at the floorplan, 57.0% routed | sign-off placement and goals, `make check-floorplan` |
| spare cells | 1% to 2% of the standard-cell area, every cell within 150 um of a cluster | 61 clusters, 1.91%, worst 144.00 um | `make check-spares` |
| full scan | eight balanced chains | 665 to 666 flops, shift simulated through all | `make check-scan` |
| pins | samples north, composite south, the rest west | 170 pins on their edges, and pins and straps as in release 1.0 | `make check-floorplan` |
| DRC, LVS | clean | both pass (density and the kit's extra rules not checked, SRAMs as black boxes) | sign-off drc, lvs |
| antenna, electrical | clean | both pass | sign-off antenna, electrical |

The design is flat, so flat timing across a hierarchy does not apply. The
power ratios come from the testbench's workload, idle and partial runs on the
final netlist, with the routed parasitics, at the slow corner. The whole
engine, with its six SRAMs, draws 2.04 mW when idle and 10.41 mW at partial
load at the typical corner.

## Hand-off

`make views` writes the GDS, the LEF abstract, the final netlist, SPEF at the
slow, typical and fast corners, Liberty timing models at the slow and fast
corners, and the SDC of both modes. `views/` holds the abstract and the two
models of the release 1.3 layout, which is not signed off; the signed-off
hand-off of release 1.2 is in `views/release_1_2/` (the abstract of both is
the same), the base layout's own models are in `views/base/`, and each
sign-off configuration proves its layout's views equal to the committed
ones. Until release 1.3 is signed off, integrate release 1.2.
`doc/integration.rst` is the guide for chip integration.

## Building

The test command, which CI runs, is:

    make ci

It runs the sign-off tool's lock, design, bench, coverage and mutant checks, the flow
through placement and scan stitching, the sign-off tool's early constraint
check on the placed database, the floorplan check, the scan shift
simulation, the operand hold check (disabled satellites and paths hold
their multiplier operands and gain-file reads in the idle and partial runs)
and the region gate check (no region clock gate shuts while a gate, RAM
enable or pipeline flag behind it is active).
`make signoff` rebuilds every stage of the base from a clean build folder to
GDS and the hand-off views (about 80 minutes at eight threads), builds the
metal-only ECO of release 1.2 from it (a few minutes) and release 1.3's from
that (synthesis of the patched RTL, about 45 minutes of ECO routing), and
then runs the three sign-off configurations whole and the project's own
checks on the three layouts, four jobs side by side on four threads each.
Each ECO stage fails when its change list differs from the committed one in
`eco/`. The planted faults and the power
check's gate-level bench take most of that part, so the target takes about
four hours. `--release` is given unless `signoff/pending` holds a row of a
sign-off configuration.
`make power-breakdown` splits the power check's runs by unit and class, and
gives each SRAM's power and accesses.
`make image` draws the layout, `make spare-image` the spare clusters, and
`make cases` writes the bench's run files again from the reference model
(`python3 tests/cases/generate_running.py` writes the `running` run).
`make metal-eco` builds the metal-only ECO from the base into
`build/sailingship_ce-eco`, `make metal-eco-saturation` release 1.3's from it
into `build/sailingship_ce-eco-saturation` (with the patched sources of
`eco/saturation/`, `make saturation-source`), and `make check-spares`,
`make check-base` and `make check-eco-wiring BUILD_DIR=...` check the spares,
the base against its record and an ECO's untouched wiring. CI also runs the
lock, design, bench, coverage and mutant checks of release 1.3's
configuration on its patched sources (`make bench-saturation`).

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
| `views/` | the committed LEF abstract and timing models of the release 1.3 layout, release 1.2's in `release_1_2/`, the base's models in `base/`, and the base instance record |
| `eco/` | the changes of the metal-only ECOs, their committed change lists, and release 1.3's patches in `saturation/` |
| `doc/` | specification, interface, integration guide, verification and design review |
| `runs/` | run table and run records |
