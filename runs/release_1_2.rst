Release 1.2 run
===============

Release 1.2 is signed off on commit ``ca260a3``. ``make signoff`` ran there at
eight threads, in a fresh clone of the repository, with ``signoff/pending``
empty. It emptied both build folders, rebuilt the base from the RTL to the
GDS and the hand-off views in ``build/sailingship_ce``, built the metal-only
ECO from the base's final database in ``build/sailingship_ce-eco``, and then
started ``signoff run signoff/sailingship_ce.toml --release``,
``signoff run signoff/sailingship_ce-eco.toml --release`` and the project's
own checks of both layouts side by side, four jobs on four threads each.
Both configurations gave SIGNOFF PASS, every own check passed on both
layouts, and ``make signoff`` ended with status 0 after 13,899 s. The
sign-off tool was version 1.6d.

The stages took:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - stage
     - release 1.2, ``ca260a3``
     - first run, ``96697a9``
     - release 1.1
   * - synthesis, floorplan, scan, grid
     - 41 s
     - 47 s
     - 34 s
   * - placement with the spare clusters, scan stitching
     - 180 s
     - 236 s
     - 131 s
   * - clock tree
     - 533 s
     - 629 s
     - 359 s
   * - routing
     - 1,081 s
     - 1,310 s
     - 926 s
   * - ECO (shift session, repair and fanout split)
     - 2,057 s
     - 2,427 s
     - 1,226 s
   * - last hold step on the routed block
     - 143 s
     - 158 s
     - none
   * - final, GDS, five views
     - 213 s
     - 209 s
     - 175 s
   * - metal-only ECO, its final, GDS and five views
     - 329 s
     - 330 s
     - none
   * - sign-off, ECO configuration
     - 1,062 s
     - 1,032 s (rerun at ``130d1ed``)
     - none
   * - sign-off, base configuration
     - 9,319 s (faults 8,144 s)
     - 8,006 s (rerun at ``130d1ed``, faults 6,971 s)
     - 6,707 s
   * - ``make check-power``, base and ECO layout
     - 3,471 s and 3,943 s
     - not recorded
     - not recorded

The two builds differ only in time, which follows the machine's load: the
base equals the development build ``build/b7`` of the same flow, and the
ECO layout equals ``build/b7-eco``. The sign-off's ``rebuilt`` check of
each configuration found the rebuilt LEF and timing models equal to those
committed in ``views/`` and ``views/base/``, its ``record`` check found
every figure as recorded in ``runs/signoff.csv``, and ``make check-base``
found the base's 140,889 instances equal to the committed record
(sha256 ``e1ad7080...``).

Sign-off verdicts
-----------------

The base configuration::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  lock         3 of 3 items passed, 1 s
    ...
    PASS  slack        42 of 42 items passed, 666 s
    ...
    PASS  drc          3 of 3 items passed, 892 s
    PASS  mutants      2 of 2 items passed, 1027 s
    PASS  rtl          7 of 7 items passed, 1168 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       14 of 14 items passed, 8144 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sailingship_ce: 32 passed; not applicable: frozen, levels

Every check passed: rebuilt, lock, design, size, structure, placement,
crossings, bench, antenna, equiv, grid, coverage, lvs, routing, macros,
power, parasitics, electrical, corners, slack, ir, constrained, clocks,
exceptions, sdc, gatesim, drc, mutants, rtl, goals, faults and record.
``frozen`` does not apply to the base, which freezes nothing, and ``levels``
does not apply to a flat block. All 14 planted faults were caught, among
them ``idle_run_loaded``, which ``make check-power`` failed with
``FAIL power idle standard cells``, and the three lane gate faults, which
``make check-region-gates`` failed. ``patience = 3`` gave that fault's two
gate-level bench builds three times the tool's time-out.

The ECO configuration::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  lock         2 of 2 items passed, 1 s
    ...
    PASS  frozen       4 of 4 items passed, 250 s
    PASS  slack        42 of 42 items passed, 265 s
    ...
    PASS  drc          3 of 3 items passed, 922 s
    PASS  rtl          7 of 7 items passed, 934 s
    PASS  mutants      2 of 2 items passed, 990 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        13 of 13 items passed, 0 s
    PASS  faults       3 of 3 items passed, 64 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sailingship_ce-eco: 33 passed; not applicable: levels

The sign-off figures of the two layouts:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - base
     - ECO layout
   * - worst setup slack, ``func`` at slow
     - +0.196 ns
     - +0.309 ns
   * - worst hold slack, fast
     - +0.046 ns
     - +0.047 ns
   * - workload power at typical
     - 25.68 mW
     - 25.69 mW
   * - standard-cell area without fill
     - 730,565 um2
     - 730,565 um2
   * - wire length
     - 2,249,600 um
     - 2,250,300 um
   * - timed endpoints, exceptions, endpoints under exceptions
     - 25,165, 16, 1,018
     - 25,165, 16, 1,018

Own checks
----------

Every own check passed on both layouts in the same ``make signoff``:

.. code-block:: text

   base layout
   check_floorplan: 48 passed, 0 failed
   PASS power idle standard cells: 7.52% of full load at slow, limit 10%
   PASS power partial standard cells: 29.96% of full load at slow, limit 31%
   PASS power partial total: 17.20% of full load at slow, limit 40%
   PASS power full load standard cells: 22.788 mW at slow, limit 23.23 mW
   INFO power idle total: 2.04 mW at typ, standard cells and the six SRAMs
   INFO power partial total: 10.41 mW at typ, standard cells and the six SRAMs
   PASS clock clk: insertion delay 2.250 ns (limit 2.7), skew 0.400 ns (limit 0.6) at slow
   PASS clock hclk: insertion delay 2.264 ns (limit 2.7), skew 0.153 ns (limit 0.6) at slow
   PASS gating: 98.40% of flops behind clock gates, limit 85%
   PASS reset_x: no unknown output in 2000 clk cycles after reset
   scan_shift: 0 errors in eight chains of 665 to 666 flops
   operand_hold: 3 runs, 0 failed
   region_gates: 4 runs, 0 failed
   PASS spares area: 13945 of 730565 um2 of standard cells without fill, 1.91%, limits 1% to 2%
   PASS spares distance: worst distance 144.00 um from FILLER_123_5167 to a complete cluster, limit 150 um
   PASS base: 140889 instances as in the record, sha256 e1ad7080c44009ca181a5ba94de3f4a2964a249c6fd71b0d4972950c8bffeecc

   ECO layout
   check_floorplan: 48 passed, 0 failed
   PASS clock clk: insertion delay 2.250 ns (limit 2.7), skew 0.400 ns (limit 0.6) at slow
   PASS clock hclk: insertion delay 2.264 ns (limit 2.7), skew 0.153 ns (limit 0.6) at slow
   scan_shift: 0 errors in eight chains of 665 to 666 flops (the ECO netlist against the base's chain report)
   PASS gating: 98.40% of flops behind clock gates, limit 85%
   PASS power idle standard cells: 7.52% of full load at slow, limit 10%
   PASS power partial standard cells: 29.96% of full load at slow, limit 31%
   PASS power partial total: 17.20% of full load at slow, limit 40%
   PASS power full load standard cells: 22.798 mW at slow, limit 23.23 mW
   PASS spares
   eco_wiring: compared the wiring of 45618 untouched nets with the base, 0 differ

Earlier runs of this release
----------------------------

The first ``make signoff`` of this release ran on commit ``96697a9`` in the
same way and built the same base and ECO layout. Every own check passed on
both, with the figures above. The ECO configuration failed one planted
fault, ``eco_clock_pin_delayed`` (``the command exited with 0 and did not
print 'FAIL clock clk'``): the fault script
``tests/faults/delay_clock_pin.tcl`` took the first flop of the database,
which is now the spare flop ``spare_60_flop``, whose clock pin is on a spare
tie, so the six delay cells went on no clock and the clock check passed.
The base configuration's ``clock_pin_delayed`` uses the same script, so its
run was stopped in the faults check, after 30 of its other checks had
passed. Commit ``130d1ed`` makes the script skip spare flops and changes
nothing else that a build reads; on a copy of the ECO layout the fault now
delays ``u_accumulator.accumulator_i[0]`` and ``check-clock`` fails.

Both configurations were then run again whole with ``--release``, at
``130d1ed``, on the same build in the same clone, while the own checks of
the first run went on. The ECO configuration gave SIGNOFF PASS with 33
checks. The base configuration gave SIGNOFF FAIL::

    PASS  goals        7 of 7 items passed, 0 s
    ERROR faults       13 of 14 items passed, 6971 s
            error idle_run_loaded: bash had not finished after 60 minutes (patience = 3 triples every time-out)
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL sailingship_ce (not signed off): 31 passed; failed: faults; not applicable: frozen, levels

The planted fault ``idle_run_loaded`` runs ``make check-power`` in a copy of
the project, once without the fault and once with it, and each run builds
the gate-level bench under Verilator. Beside the other runs, the first took
54 minutes and the second passed the 60-minute time-out, so the check could
not decide. Commit ``ca260a3`` set ``patience = 3`` in the base
configuration, which the tool's message names, and the release run above
is the first with it.

Spare cells
-----------

The place stage puts 61 clusters on a diamond lattice over the standard-cell
area, the strips between and beside the RAMs included, each with one cell of
every kind below and four ``sg13g2_tielo`` that hold their inputs low.
``make check-spares`` read these figures from the final database of the base
and of the ECO layout.

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - kind
     - master
     - cells
     - area (um2)
   * - inverter
     - ``sg13g2_inv_1``
     - 61
     - 332
   * - strong buffer
     - ``sg13g2_buf_8``
     - 61
     - 1,439
   * - NAND2
     - ``sg13g2_nand2_1``
     - 61
     - 443
   * - NOR2
     - ``sg13g2_nor2_1``
     - 61
     - 443
   * - and-or invert
     - ``sg13g2_a21oi_1``
     - 61
     - 553
   * - or-and invert
     - ``sg13g2_o21ai_1``
     - 61
     - 553
   * - XOR
     - ``sg13g2_xor2_1``
     - 61
     - 885
   * - XNOR
     - ``sg13g2_xnor2_1``
     - 61
     - 885
   * - MUX2
     - ``sg13g2_mux2_1``
     - 61
     - 1,107
   * - flop with reset
     - ``sg13g2_dfrbpq_1``
     - 61
     - 2,988
   * - clock gate
     - ``sg13g2_slgcp_1``
     - 61
     - 1,882
   * - antenna diode (two kinds)
     - ``sg13g2_antennanp``
     - 122
     - 664
   * - tie low
     - ``sg13g2_tielo``
     - 244
     - 1,771
   * - all
     - 
     - 1,037
     - 13,945

They take 1.91% of the 730,565 um2 of standard cells without fill, and the
worst distance from a placed cell to a complete cluster is 144.00 um (limit
150 um). The 61 spare flops are on no scan chain, which keep eight chains of
665 to 666 flops, and ``check-gating`` leaves them out of its share. The
ECO uses three of the 61 strong buffers, which leaves 58 clusters with every
kind free; the worst distance to one of those is 258.57 um, from
``hold9464``, so a second change near spares 14, 20 and 24 takes its
buffers from a neighbouring cluster.

.. image:: spare_clusters.png

The picture comes from ``make spare-image`` on the build of the first run on
``96697a9``, which equals the release run's.

ECO of this release
-------------------

``eco/release_1_2.tcl`` takes the base's worst setup path, a path from
``u_writer.in_satellite[0]`` into lane 1's RAM ``B_ADDR[7]``, and gives each
``sg13g2_buf_1`` that drives four or more loads over at least 100 um on it
to the nearest free spare ``sg13g2_buf_8``. The stage replaced three buffers,
routed 11 nets in one round with every other net held, and found no
routing or antenna violation.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - base
     - ECO
   * - worst setup slack, ``func`` at slow (sign-off)
     - +0.196 ns
     - +0.309 ns
   * - worst hold slack, fast (sign-off)
     - +0.046 ns
     - +0.047 ns
   * - buffers replaced
     - 
     - ``fanout7830`` by ``spare_20_buf`` (58.2 um away),
       ``fanout7684`` by ``spare_14_buf`` (29.9 um), ``fanout5438`` by
       ``spare_24_buf`` (193.7 um)
   * - ``frozen``: base layers, pins, outline, logic
     - 
     - 0 changes each
   * - cells added, removed, moved, resized
     - 
     - 0, 0, 0, 0
   * - nets rerouted (goal 1 to 40)
     - 
     - 11
   * - untouched nets with the base's wiring (``check-eco-wiring``)
     - 
     - 45,618, none differing
   * - ``clk`` insertion and skew at slow (``check-clock``)
     - 2.250 ns, 0.400 ns
     - 2.250 ns, 0.400 ns

The base's worst path before the ECO (``final`` report, slow corner)::

    Startpoint: u_writer.in_satellite[0]$_DFF_P_
     3  0.036  0.201  0.483  2.423 v u_writer.in_satellite[0]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
     4  0.092  0.246  0.375  2.797 v fanout7831/X (sg13g2_buf_2)
     4  0.042  0.221  0.342  3.140 v fanout7830/X (sg13g2_buf_1)
     ...
     8  0.048  0.309  0.387  5.073 ^ fanout7684/X (sg13g2_buf_1)
     8  0.048  0.308  0.413  5.486 ^ fanout7683/X (sg13g2_buf_1)
     ...
     7  0.046  0.295  0.303  7.780 ^ fanout5438/X (sg13g2_buf_1)
     8  0.035  0.229  0.353  8.134 ^ fanout5437/X (sg13g2_buf_1)
     ...
     1  0.287  1.407  1.024 10.241 v _31214_/Y (sg13g2_nand2_2)
     1  0.050  0.129  0.650 10.891 v wire5352/X (sg13g2_buf_4)
                         10.900 v u_lane[1].u_ram.u_macro/B_ADDR[7]
                          0.580   library setup time
                          0.196   slack (MET)

The worst setup path of the ECO layout (``final`` report, slow corner) runs
from lane 1's operand register into its multiplier::

    2.085  ^ u_lane[1].u_path.operand_gain_q[9]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
    0.698  2.784 ^ u_lane[1].u_path.operand_gain_q[9]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
    0.468  3.251 ^ fanout6598/X (sg13g2_buf_2)
    0.310  3.561 v _47898_/Y (sg13g2_inv_2)
    0.527  4.089 v fanout6083/X (sg13g2_buf_1)
    ...
    0.522  5.053 ^ fanout5739/X (sg13g2_buf_1)
    0.532  5.585 ^ fanout5737/X (sg13g2_buf_1)
    0.356  5.941 ^ fanout5736/X (sg13g2_buf_1)
    0.345  6.287 ^ fanout5735/X (sg13g2_buf_1)
    ... 19 gates of the multiplier ...
    0.129  9.753 ^ _48770_/Y (sg13g2_a21oi_1)
           9.754 ^ u_lane[1].u_path.product_qq[22]$_DFF_P_/D
          10.407   clock at the capture flop, after 0.260 ns of uncertainty
          -0.345   library setup time
           0.309   slack (MET)

Its own string of four ``sg13g2_buf_1`` is what a later metal-only fix would
take next, from the same kind of spares.

Hold
----

Fast hold was +0.006 ns on the development build ``build/b4`` of the flow
before this release's last hold step. The step (``flow/eco_hold.sh``) read
the parasitics extracted after the base ECO's reroute, found two pins under
0.045 ns at fast, lane 1's RAM ``A_DIN[20]`` at +0.006 ns and lane 0's at
+0.037 ns, gave each one ``sg13g2_dlygate4sd3_1``, routed the four changed
nets with every other net held, and in a second pass put a new diode beside
the one pin whose net broke the antenna rule. The 45,625 other nets kept
their wiring. Sign-off reads +0.046 ns on the base and +0.047 ns on the ECO
layout.

Power, release 1.1 and 1.2
--------------------------

Both columns come from ``make check-power`` on the release run's final
netlist of the base at slow, with the slow SPEF, and the sign-off's power
check at typical.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.1
     - release 1.2
     - limit
   * - idle, standard cells, share of full load
     - 8.00%
     - 7.52%
     - 10% (specification 15%)
   * - partial load, standard cells, share of full load
     - 30.43%
     - 29.96%
     - 31% (specification 40%)
   * - partial load with SRAMs, share of full load
     - 17.42%
     - 17.20%
     - 40%
   * - full load, standard cells at slow
     - 22.82 mW
     - 22.79 mW (22.80 mW on the ECO layout)
     - 23.23 mW
   * - workload at typical, sign-off power check
     - 25.8 mW
     - 25.7 mW
     - 31.5 mW

``make power-breakdown`` on the development build ``build/b7``, whose
netlist equals the release run's, splits full load (22.79 mW) into the four
lanes 12.94 mW, the fading processor 3.42 mW, the gain file 2.45 mW, writer
and tap addressing 1.79 mW, the path adder and accumulator 1.13 mW and the
clock tree ahead of the gates 0.93 mW (release 1.1: 14.80, 3.41, 0.54, 1.76,
1.11 and 1.07 mW). The breakdown assigns cells to units by their instance
names; the shift of about 1.9 mW from the lanes to the gain file, whose total
is unchanged, was not traced cell by cell. The tree ahead of the gates fell
by 0.14 mW with the ``sg13g2_buf_4`` links of the delay chains.

Layout
------

The ECO layout, drawn by ``make image`` from the build of the first run on
``96697a9``, which equals the release run's:

.. image:: final_layout.png
