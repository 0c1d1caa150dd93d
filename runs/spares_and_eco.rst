Spare cells, the running run and the metal-only ECO
===================================================

Release 1.2 keeps the design of release 1.1 and adds spare cells to the base
layout, a metal-only ECO stage that uses them, and a bench run in which lanes
stop and start while the sample stream runs. This record covers the
development builds of that work: ``build/b1`` and its ECO ``build/b1-eco``,
and ``build/b2`` with its ECO ``build/b2-eco``. None of them is a release
run. Figures from the final databases come from the flow's own extraction
(``final.tcl``), not from a sign-off run, unless a line says otherwise.

The running run
---------------

The new bench run ``running`` (``tests/cases/generate_running.py``) never
stops the stream after its start. At frame starts the bus drops a path from a
running lane, stops lane 3 with one tap in its tap flag and lane 2 with taps
in its pipeline only, restarts a lane, moves a delay between 0 and 41 both
ways, switches a satellite off and on, and writes gains and fading
parameters. It passed on the RTL of release 1.1, and ``check-region-gates``
counted 2 cycles in which only the tap term and 12 in which only the pipeline
term held a lane gate open. The two planted faults that drop each term fail
the run in the bench and in ``check-region-gates``.

The operand hold check failed on the same run::

    operand hold: running, read_gain_i of lane 2 changed from 000 to ff4 in clk cycle 5665
    (tap: satellite 0 with path 2 disabled)

Lane 2 was running, its read select still pointed at satellite 10, and the
gain swap at the end of frame 127 rewrote that row while the lane's next taps
were disabled. Release 1.1 parked the select of a stopped lane only. The
first fix loaded a hold register after every read. It passed, but in
``build/b1`` it cost 0.55 mW in flops behind gates at full load. The second
fix, in ``build/b2``, loads the hold register only at an edge that can change
a row or a valid bit without a read, which happens a few times in a frame
sequence. Both pass ``idle``, ``partial`` and ``running``, and with the
register never loaded the check fails again at cycle 5665.

Spare cells
-----------

The place stage puts 61 clusters of 13 spare cells and 4 ties (1,037 cells,
13,945 um2) on a diamond lattice of 155 um. In ``build/b1`` the final
database gave:

::

    PASS spares clusters: 61 clusters, each with one cell of every kind and 4 ties
    PASS spares area: 13945 of 732078 um2 of standard cells without fill, 1.90%, limits 1% to 2%
    PASS spares distance: worst distance 143.91 um from FILLER_121_5814 to a complete cluster, limit 150 um
    PASS spares scan: 61 free spare flops clocked from a spare tie, no spare flop on a scan net or chain

``runs/spare_clusters.png`` shows the clusters of ``build/b4`` in red over
the other cells, with the RAMs in grey (``make spare-image``, written by
``flow/spare_image.py``). The clusters in the empty corners and at the east
end serve the fill there, which the distance rule counts as placed cells.

.. image:: spare_clusters.png

The spares left the base's placement timing where it was: the placed
database with spares had the same worst slack as without them (-0.081 ns on
the 1.1 netlist). The first placements with spares showed two faults that
the review of the plan also found (R5-1 and R5-2 in
``doc/design_review.rst``): the clock pins of the spare flops and clock gates
were left open, and ``global_connect`` skipped the supplies of the
``dont_touch`` spares. Both were fixed before ``build/b1``.

Development base build/b1
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - release 1.1
     - build/b1
   * - setup, worst (``func``, slow)
     - +0.154 ns
     - +0.143 ns
   * - hold, worst (fast)
     - +0.046 ns
     - +0.043 ns
   * - ``clk`` insertion and skew, slow
     - 2.485 ns, 0.448 ns
     - 2.343 ns, 0.446 ns
   * - standard cells, without fill
     - 708,258 um2
     - 732,078 um2
   * - full load, standard cells at slow
     - 22.82 mW
     - 23.95 mW
   * - idle, of full load
     - 8.00%
     - 8.96%
   * - partial load, of full load
     - 30.43%
     - 31.26%

Its worst path ran from the writer's satellite register to the enable of the
sample clock gate, with no ``sg13g2_buf_1`` on it, so the first form of the
ECO change (replace the ``sg13g2_buf_1`` of the worst path) stopped with
``the worst setup path of the base has no sg13g2_buf_1``.

Full load rose by 1.13 mW. ``make power-breakdown`` put 0.55 mW of it in the
flops behind gates (the hold registers, clocked at every read), 0.18 mW in
the tree behind the gates, and 0.29 mW in the tree ahead of the gates. The
last came from the builder's delay chains: 126 ``sg13g2_buf_8`` delay
buffers against 99 in release 1.1, and 83 single-load buffers ahead of the
gates against 47.

The delay chains are taken up again under ``build/b3`` and ``build/b4`` below.

ECO on build/b1
---------------

The change in ``eco/release_1_2.tcl`` takes the single-strength gates on the
base's worst setup path that drive at least four loads over 100 um or any
net over 150 um, and gives their fanout to spare strong buffers::

    metal_eco: base worst setup slack 0.143 ns at slow, from u_writer.in_satellite[3]$_DFF_P_/Q to u_addressing.u_sample_gate.u_cell/GATE
    metal_eco: inserted spare_14_buf (sg13g2_buf_8) after _31013_ (sg13g2_inv_1) for 7 loads, 107.5 um away
    metal_eco: inserted spare_10_buf (sg13g2_buf_8) after _31363_ (sg13g2_nand2b_1) for 7 loads, 90.0 um away
    metal_eco: inserted spare_20_buf (sg13g2_buf_8) after _31575_ (sg13g2_a221oi_1) for 2 loads, 107.5 um away
    metal_eco: inserted spare_24_buf (sg13g2_buf_8) after _31826_ (sg13g2_nor2_1) for 3 loads, 59.5 um away
    metal_eco: 12 nets touched

The first route round left three Metal2 spacing violations between new
wiring and held nets at the spares' pins, and the router could not clear
them in 64 iterations with every other net held. The route step now frees
the held signal nets named in such violations for one more round (never a
clock net)::

    eco_route: 3 routing violations
    eco_route: freeing 3 held nets for the next round: _02032_ _03301_ spare_14_low1
    eco_route: round 2
    eco_route: 0 routing violations
    eco_wiring: compared the wiring of 45667 untouched nets with the base, 0 differ

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - build/b1
     - build/b1-eco
   * - the changed path (writer to the sample gate enable)
     - +0.143 ns
     - +0.580 ns
   * - setup, worst (``func``, slow)
     - +0.143 ns
     - +0.205 ns (lane 1 multiplier)
   * - hold, worst (fast)
     - +0.043 ns
     - +0.042 ns
   * - ``clk`` insertion and skew, slow
     - 2.343 ns, 0.446 ns
     - 2.342 ns, 0.446 ns
   * - nets rerouted (sign-off ``frozen``)
     - 
     - 14
   * - cells added, removed, moved, resized
     - 
     - 0, 0, 0, 0

``signoff run signoff/sailingship_ce-eco.toml --only frozen,structure`` on
``build/b1-eco`` passed ``frozen`` (4 of 4) and ``structure`` (7 of 7).
``make check-spares`` on the ECO layout listed the four used buffers and
passed, ``make check-base`` against a record of ``build/b1`` passed on the
ECO layout (140,882 instances, none moved), and ``check-eco-wiring`` failed
once the planted fault unrouted an untouched net::

    eco_wiring: _00000_ wiring differs
    eco_wiring: FAIL untouched nets differ from the base
Development base build/b2
-------------------------

``build/b2`` has the hold registers that load only at a row or valid-bit
change, and the same flow as ``build/b1``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.1
     - build/b1
     - build/b2
   * - setup, worst (``func``, slow)
     - +0.154 ns
     - +0.143 ns
     - +0.202 ns
   * - hold, worst (fast)
     - +0.046 ns
     - +0.043 ns
     - +0.036 ns
   * - ``clk`` insertion and skew, slow
     - 2.485 ns, 0.448 ns
     - 2.343 ns, 0.446 ns
     - 2.260 ns, 0.424 ns
   * - full load, standard cells at slow
     - 22.82 mW
     - 23.95 mW
     - 23.28 mW
   * - idle, of full load
     - 8.00%
     - 8.96%
     - 8.98%
   * - partial load, of full load
     - 30.43%
     - 31.26%
     - 31.23%

The hold registers took 0.67 mW off full load, but ``build/b2`` still misses
the full-load target by 0.05 mW and the partial-load target by 0.23 points.
Its tree has 140 of the builder's ``sg13g2_buf_8`` delay buffers, which the
placement estimate puts at 1.107 mW with the clock's activity.

Its worst path runs from the writer's satellite register to lane 1's RAM
address, with three ``sg13g2_buf_1`` on nets of four to eight loads. The ECO
replaced them::

    metal_eco: replaced fanout7830 (sg13g2_buf_1) by spare_20_buf (sg13g2_buf_8), 58.2 um away
    metal_eco: replaced fanout7684 (sg13g2_buf_1) by spare_14_buf (sg13g2_buf_8), 29.9 um away
    metal_eco: replaced fanout5438 (sg13g2_buf_1) by spare_24_buf (sg13g2_buf_8), 193.7 um away
    eco_route: freeing 1 held nets for the next round: spare_14_low1
    eco_wiring: compared the wiring of 45637 untouched nets with the base, 0 differ

Setup went from +0.202 to +0.275 ns, hold stayed at +0.036 ns, and the tree
was unchanged (2.260 ns, 0.424 ns).

``signoff run --only logic,layout,decks,timing`` on both layouts of
``build/b2`` then showed what the flow's own checks had not:

* The ECO layout failed ``routing`` with five Metal2 spacing violations, each
  between a rerouted net and a held one, for example
  ``_01921_ and _03379_ at 810.240 670.505 um``, and ``drc`` with the same
  five as M2.b (0.21 um). The scratch session had held
  each net's paths and vias, but the path walk leaves out the router's
  patches, so the router placed new wires beside patches that it could not
  see. With the patches held too (620,417 held shapes against 549,630), the
  check passed 6 of 6.
* The rerouted ``net7830`` broke the antenna rule at ``fanout7824/A`` (ratio
  227.85 against 200). The route step now checks antennas, and the stage ran
  a second pass that joined ``spare_17_diode1``, 91.9 um away, to the net,
  after which no routed net broke the rule.
* Both layouts failed ``antenna`` on ``eco_fanout_net9764`` (218.87), a net
  that the base ECO splits under the fanout limit after its diode rounds, and
  ``electrical`` on ``hold9376/X``, a hold delay cell at the start of a long
  net to two wire buffers (329 fF against 300). The base ECO now adds diode
  rounds after the split and gives a long net behind a delay cell a buffer.
* Everything else that ran passed on both layouts: ``size``, ``structure``,
  ``equiv``, ``rtl``, ``crossings``, ``grid``, ``placement``, ``macros``,
  ``parasitics``, ``corners``, ``slack`` (42 of 42), ``clocks``,
  ``constrained``, ``sdc``, ``exceptions``, ``power``, ``ir``, ``lvs``, and
  ``drc`` on the base and ``frozen`` (4 of 4) on the ECO. The groups
  ``function`` and ``project`` (bench, gate-level runs, coverage, mutants,
  goals, faults, record, rebuilt) were not run on these builds.

Delay chains: build/b3 and build/b4
-----------------------------------

Both builds start from the placed and stitched database of ``build/b2``. A
first trial made every inner link of the builder's delay chains a
``sg13g2_buf_2`` and then shortened the chains on the latest sink's path
until that sink had none, as release 1.1 does. The slower chains made the
shortening take out 86 buffers, and the trim rounds then had to delay 972 leaf
nets (2,308 tree buffers, 0.600 ns of skew at the tree stage), so it was
stopped there.

``build/b3`` takes links out only until the latest sink is back within 20 ps
of where it was. At the tree stage it made 92 links small, took 8 out, and
trimmed 5 nets, and the placement estimate of the delay buffers' power fell
from 1.107 to 0.638 mW. On the routed and extracted layout, though, the
``sg13g2_buf_2`` links spread the tree:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - build/b2
     - build/b3 (``sg13g2_buf_2`` links)
   * - setup, worst (``func``, slow)
     - +0.202 ns
     - +0.073 ns
   * - hold, worst (fast)
     - +0.036 ns
     - +0.035 ns
   * - ``clk`` insertion and skew, slow
     - 2.260 ns, 0.424 ns
     - 2.289 ns, 0.576 ns
   * - full load, standard cells at slow
     - 23.28 mW
     - 22.73 mW
   * - idle, of full load
     - 8.98%
     - 7.33%
   * - partial load, of full load
     - 31.23%
     - 29.82%

The power targets were met with room, but setup fell under the release's
0.10 ns and the skew came within 24 ps of its limit. ``build/b4`` uses
``sg13g2_buf_4`` links, which drive the wires between links harder; at the
tree stage it made 92 links small, took 25 out and reached 2.498 ns with
0.400 ns of skew. It also has the base ECO's new steps: diode rounds after
the fanout split (one violation after the split, none after one round) and a
buffer on every long net behind a hold delay cell (51 long nets buffered).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - build/b4
     - build/b4-eco
   * - setup, worst (``func``, slow)
     - +0.195 ns
     - +0.309 ns
   * - hold, worst (fast, both modes)
     - +0.006 ns
     - +0.006 ns
   * - ``clk`` insertion and skew, slow (``check-clock``)
     - 2.250 ns, 0.400 ns
     - 2.250 ns, 0.400 ns
   * - spares (``check-spares``)
     - 1.91%, worst 144.00 um
     - 
   * - power (``check-power``, final netlist at slow)
     - full load 22.787 mW, idle 7.52%, partial 29.96%: passes
     - not run

``make check-power`` on ``build/b4`` passed every power target of the
release: full load 22.787 mW of standard cells at slow (target 23.23 mW),
idle 7.52% and partial load 29.96% of full load (targets 10% and 31%), and
partial load 17.20% with the SRAMs. So the third attempt at the power
targets, ``sg13g2_buf_4`` links in the delay chains, met them with setup and
skew kept.

``signoff run --only antenna,electrical,slack,clocks`` on ``build/b4``
passed all four (1, 19, 42 and 16 items), so the base ECO's new steps cleared
the antenna and capacitance misses of ``build/b2``. The ECO replaced the same
three buffers as on ``build/b2`` and routed them in one round with no
violation and no antenna miss. On the ECO layout the sign-off passed
``routing`` (6 of 6), ``antenna``, ``frozen`` (4 of 4, with 0 cells added,
removed, moved or resized and 11 nets rerouted), ``electrical`` (19 of 19)
and ``slack`` (42 of 42), and ``check-eco-wiring`` found the 45,616 untouched
nets as in the base.

Hold at the fast corner fell to +0.006 ns, under the release's 0.03 ns, on
the path from ``u_writer.in_sample[20]`` to lane 1's RAM ``A_DIN[20]``::

    0.142    0.876 ^ u_writer.in_sample[20]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
    0.244    1.120 ^ hold9334/X (sg13g2_dlygate4sd3_1)
    0.093    1.213 ^ long_net9690/X (sg13g2_buf_4)
    0.140    1.353 ^ wire7856/X (sg13g2_buf_8)
    0.373    1.352   library hold time
    0.006   slack (MET)

The new buffer behind the hold delay cell took away the slow edge that the
delay cell had on the long wire, and the hold pads, judged on estimated
parasitics with 0.05 ns of margin, did not see it. A trial, ``build/b5``, ran the base ECO again from the routed database of
``build/b4`` with a wider hold margin (0.12 ns) for RAM inputs in the hold
pad step. It placed 49 delay cells against 31, but not on this pin, and the
path came out at +0.001 ns, so the change was not kept. Its log shows why: ``33 hold endpoints not found among the register
inputs``. The pad step looks its endpoints up among the registers' data
pins, which leave out the RAM inputs, so a RAM pin is never padded there.
The next attempt must look the RAM input pins up too, or keep the buffer off
nets whose delay cell serves hold.

A second trial, ``build/b6``, let the pad step find RAM inputs, with 0.12 ns
of margin there. Its repair session then padded 25 RAM inputs (49 delay
cells against 31), with estimated hold from 0.006 ns at the parameter RAM's
``A_DIN[31]`` to 0.118 ns, but not lane 1's ``A_DIN[20]``, whose estimate
there was over 0.12 ns: the repair session times a net that it has just
split on the route stage's extracted wires, and only the routed block shows
the miss. The trial was stopped and not kept.

The cure is a last step on the routed block, ``flow/eco_hold.sh``. It reads
the parasitics extracted after the reroute (``eco_after_*.spef``), gives each
pin under 0.045 ns at the fast corner one ``sg13g2_dlygate4sd3_1`` where the
pin has 1 ns of setup to spare, and routes the changed nets in a scratch
session with every other net held, through the metal ECO's route and splice
scripts, with the routed database before the pads as the reference. A first
version that ran ``global_route -start_incremental`` and ``detailed_route``
on the loaded block (``build/b4h``, on ``build/b4``'s ECO database) padded
the right pins but moved the clock trunks: setup fell to +0.108 ns, fast hold
to +0.004 ns, and ``clk`` skew rose from 0.400 to 0.641 ns. With the held
route, the step's first pass found one antenna violation on the net into a
new delay cell, and its second pass put a new diode beside that pin and
routed clean.

``build/b7`` is ``build/b4`` to its ECO database, then the new step at eight
threads, then the final, GDS and view steps: the flow of this release.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure (``final`` report)
     - build/b4
     - build/b7
   * - setup, worst, slow
     - +0.195 ns
     - +0.196 ns
   * - hold, worst, fast
     - +0.006 ns
     - +0.046 ns
   * - hold, worst, slow
     - +0.049 ns
     - +0.080 ns
   * - ``clk`` insertion and skew, slow
     - 2.250 ns, 0.400 ns
     - 2.250 ns, 0.400 ns
   * - pins padded by the last step
     - 
     - 2 (lane 1 and lane 0 ``A_DIN[20]``, at +0.006 and +0.037 ns), one
       diode
   * - untouched nets compared with the reference
     - 
     - 45,625, none differing

``make check-base`` and ``make check-spares`` pass on ``build/b7`` (140,889
instances, 1.909% of spares, worst distance 144.00 um).

Where the lane cells of release 1.1 went
----------------------------------------

Release 1.1 made each lane 235 cells larger in synthesis (3,661 to 3,896 in
the ``path_lane`` module, 3,900 a lane with its gate and enable at the top),
while its logic gained only the OR of four flags. Both releases' own
``make synth`` was run on clean exports of ``1490558`` and ``78c2c9a``, with
byte-identical synthesis scripts and settings, and every combinational cell
of a lane was grouped by the registers that its fanout reaches.

.. list-table::
   :header-rows: 1
   :widths: 50 15 15 20

   * - group, one lane
     - 1.0
     - 1.1
     - change
   * - multiplier (cone of the ``product_*`` registers)
     - 3,163
     - 3,397
     - +234
   * - rounding and complex add (cone of ``result_*``)
     - 270
     - 270
     - 0
   * - operand sample mux, enables and flags
     - 32
     - 32
     - 0
   * - ``pipeline_busy`` (one ``sg13g2_or4_1``)
     - 0
     - 1
     - +1
   * - flops and clock gates
     - 196
     - 196
     - 0
   * - lane gate and its enable at the top level
     - 0
     - 4
     - +4

Only five cells a lane come from the RTL change. The other 234 are the
multiplier mapped differently by ABC: before ABC the lane's gate-level
netlist has the same counts in both releases except three ``$_OR_`` cells,
and equivalent inputs move the multiplier by as much (a reordered but
identical netlist gives 3,900 cells for the 1.0 RTL and 3,986 for the 1.1
RTL, and an extra output tied to 0 adds 162 to 1.0). The four 12 x 12
products of one lane map to 680 to 786 cells each. The change by cell type is
mostly ``sg13g2_nand2_1`` (+100), ``sg13g2_nand3_1`` (+94), inverters (+38)
and stronger buffers (+41 of ``buf_2`` to ``buf_8``, -24 of ``buf_1`` and
``buf_16``), against fewer ``a22oi``, ``xnor2`` and ``xor2`` cells. Which
step inside ABC turns a reordered input into another mapping was not traced.
