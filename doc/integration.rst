Sailingship-CE integration
==========================

Sailingship-CE is the channel-fading engine of the constellation simulator
chip. It takes one I/Q sample per ``clk`` cycle from the signal generator and
sends one composite sample every 12 cycles to the output interpolator, and the
fabric programs it over AHB-Lite on ``hclk``. It is hardened flat on IHP
SG13G2 as a hard macro with six SRAMs inside. The chip carries two instances,
one per RF output, in a row between the generator to the north and the
interpolator to the south. What the block does at its ports and registers is
specified in *Sailingship-CE interface*. This guide gives what you need to
place, power, clock and time the instances.

Unless a table says otherwise, every figure in this guide comes from the
release build of commit ``78c2c9a`` (``make signoff``, build folder
``build/sailingship_ce``), release 1.1. A figure that rests on another run
names that run.

Changes in release 1.3
----------------------

Release 1.3 is not signed off. Its layout misses setup at the slow corner at
the composite bit-0 registers (-1.313 ns on ``composite_i[0]`` in its
development run, *Release 1.3 development run*), so integrate release 1.2,
whose views are in ``views/release_1_2/``, until it is. Release 1.3 changes
what the block sends and reports, and nothing that you place, power or route
to:

* Composite I and Q saturate symmetrically to -32767 to 32767. A frame sum of
  -32768 or below now gives 0x8001, where earlier releases gave 0x8000, so
  the interpolator never receives 0x8000, and the output side can negate or
  conjugate any composite sample without overflow.
* ``STATUS`` bit 4, ``output_saturated``, is a sticky flag that a clipped
  composite sample sets and a write of 1 clears. In earlier releases the
  bit is reserved and reads 0. Note that software which clears ``STATUS`` by
  writing all ones now clears this bit too.

*Sailingship-CE interface* gives the full behaviour, and its section
Releases 1.0 to 1.2 lists what differs in the earlier releases.
``BLOCK_ID`` is unchanged.

The change is a metal-only ECO on the release 1.2 layout, made with its spare
cells. The outline, the pins, the supply straps, the obstructions and the
LEF abstract stay as in release 1.2, and ``make check-floorplan`` still
holds the built abstract to release 1.0. The GDS differs from release 1.2 in
metal and vias alone. The timing models are new, because the change puts
logic in front of the composite registers and reroutes nets, so take the new
``sailingship_ce_slow.lib`` and ``sailingship_ce_fast.lib`` from ``views/``
once release 1.3 is signed off. The abstract and models of release 1.2 are
kept in ``views/release_1_2/`` for the sign-off of that layout. The new flag
flop joins scan chain 7 (see Test). The slack, clock and power figures of the
release 1.3 layout come from its development run until its release run is
made.

Changes in release 1.2
----------------------

The views of release 1.2 came from its ECO layout, which was the block to
place, and are now kept in ``views/release_1_2/``. For the chip nothing
moved: the outline, the pins, the supply straps and the obstructions stay as
in release 1.0, the LEF abstract equals that of release 1.1 byte for byte,
and ``make check-floorplan`` holds every built abstract to release 1.0. The timing models are new, because the
base is placed and routed again around the spare cells, so take the new
``sailingship_ce_slow.lib`` and ``sailingship_ce_fast.lib``. Their arcs
moved by up to about 1% against those of the base layout, which
``views/base/`` keeps for the sign-off of the base alone.

The base layout carries 61 clusters of spare cells, one of each of these
kinds in every cluster: inverter, ``sg13g2_buf_8``, NAND2, NOR2, and-or and
or-and inverts, XOR, XNOR, MUX2, a flop with reset, a clock gate and two
antenna diodes, with their inputs tied low. Every standard cell lies within
150 um of a cluster, so a late fix can be made in metal alone. Such a fix is
built by the project as a metal-only ECO on the released base (see
*Sailingship-CE implementation plan*, Late changes) and signed off with the
base's cells, fill, pins and outline held frozen. Release 1.2 is itself
delivered as such an ECO: three spare ``sg13g2_buf_8`` take the fanout of the
base's worst setup path, so the GDS of the ECO layout differs from the base
in metal and vias alone. A later change follows the same procedure and gives
you new views with the same abstract and a GDS whose base layers are those of
release 1.2.

The figures that move, from the release runs (for release 1.2, the ECO
layout, which is the one handed off, in the release build of commit
``ca260a3``, ``make signoff``, build folder ``build/sailingship_ce-eco``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - release 1.1
     - release 1.2
   * - setup slack, worst (``func``, slow)
     - +0.154 ns
     - +0.309 ns
   * - hold slack, worst (fast)
     - +0.046 ns
     - +0.047 ns
   * - ``clk`` insertion delay and spread, slow
     - 2.485 ns, 0.448 ns
     - 2.250 ns, 0.400 ns
   * - ``clk`` pin capacitance, slow model
     - 0.1428 pF
     - 0.1312 pF
   * - workload power at typical (sign-off)
     - 25.8 mW
     - 25.7 mW
   * - static IR drop
     - 0.072% (0.87 mV)
     - 0.061% (0.73 mV)

Changes in release 1.1
----------------------

Release 1.1 takes clock power out of an idle or lightly loaded engine. A
second level of region clock gates stops the clock tree of each lane (with
its delay RAM), of the gain rows, of the fading update and of the settings
writes while they are idle. For the chip nothing changes in the outline, the
pins, the supply straps or the obstructions: the abstract equals that of
release 1.0 byte for byte, and ``make check-floorplan`` fails on any move of a
pin or strap. The timing models change, because the port registers now sit
behind a tree of another shape, so take the new ``views/`` models. The
figures that move are:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - release 1.0
     - release 1.1
   * - setup slack, worst (``func``, slow)
     - +0.069 ns
     - +0.154 ns
   * - hold slack, worst (fast)
     - +0.023 ns
     - +0.046 ns
   * - ``clk`` insertion delay and spread, slow
     - 2.294 ns, 0.541 ns
     - 2.485 ns, 0.448 ns
   * - ``clk`` pin capacitance, slow model
     - 0.1634 pF
     - 0.1428 pF
   * - workload power at typical (sign-off)
     - 31.2 mW
     - 25.8 mW
   * - whole engine at typical, idle and partial load
     - 3.86 mW, 11.80 mW
     - 2.19 mW, 10.57 mW
   * - static IR drop
     - 0.061% (0.73 mV)
     - 0.072% (0.87 mV)


Hand-off views
--------------

``make views`` writes the views from the final database into
``build/sailingship_ce/views/``, after the GDS. The abstract and the two
timing models are also committed in ``views/``. The sign-off's ``rebuilt``
check proves that the committed copies equal the ones just built, and
``make views-commit`` copies the built ones into ``views/`` after a release
build. The views come from the layout of the latest release, which for
release 1.3 is ``build/sailingship_ce-eco-saturation``
(``make views-commit BUILD_DIR=build/sailingship_ce-eco-saturation``). The
earlier layouts keep their own models for their own sign-off:
``make views-commit-release-1-2`` copies the abstract and timing models of
the release 1.2 layout (``build/sailingship_ce-eco``) into
``views/release_1_2/``, and ``make views-commit-base`` copies the base
layout's timing models into ``views/base/``.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - file
     - contents
   * - ``final/final.gds``
     - layout, SRAMs merged from the kit
   * - ``views/sailingship_ce.lef``
     - abstract with the outline, pins, supply straps and obstructions (committed)
   * - ``views/sailingship_ce.v``
     - final netlist, with scan stitched and the clock tree
   * - ``views/sailingship_ce_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - parasitics of the routed block at each corner
   * - ``views/sailingship_ce_slow.lib``, ``_fast.lib``
     - timing models at 1.08 V and 125 C, and at 1.32 V and -40 C (committed)
   * - ``views/sailingship_ce_func.sdc``, ``_shift.sdc``
     - the block's constraints in each mode, written flat

The kit's extraction rules are nominal only. The typical SPEF is the
extraction itself, and the slow and fast SPEFs scale its capacitance by 1.12
and 0.88. The models contain timing only, with no power. The first line of the
LEF and of each model names the make target that wrote it.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - size (um)
     - from the block's origin (um)
   * - die (LEF ``SIZE``)
     - 2,831.52 x 945.00
     - (0, 0) to (2,831.52, 945.00)
   * - core
     - 2,791.20 x 899.64
     - (20.16, 22.68) to (2,811.36, 922.32)

The abstract obstructs Metal1 to Metal5 and TopMetal1 over the whole outline,
and has no shape on TopMetal2, which is yours. The pins sit on the edges
inside these obstructions.

Place the two instances side by side with their east edges abutting, the
western one at R0 and the eastern one mirrored (MY), so that each instance's
west edge faces outward. Nothing of the block lies within 19.9 um of its east
edge in the GDS (the last well shapes end at x = 2,811.60 um), so the
abutted pair keeps about 40 um between the two layouts and needs no gap. The
pair is 5,663.04 x 945.00 um. In the mirrored instance a pin at ``x`` in the
LEF lies at ``2,831.52 - x`` from that instance's west edge.

The other edges carry pins and need a routing channel between the block and
its neighbours:

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - edge
     - neighbour
     - channel
   * - north
     - signal generator
     - 29 sample nets arrive on Metal4. If the generator's pins do not line
       up with the block's, each net needs one horizontal Metal3 track
       (0.42 um pitch) for its jog, so leave at least 13 um.
   * - south
     - interpolator
     - 33 composite nets leave on Metal4. One Metal3 track each needs at
       least 14 um.
   * - west (outer ends of the pair)
     - fabric, clock and reset sources, tester
     - 108 nets leave straight to the west on Metal3. Keep your cells out of
       a channel wide enough for them to fan out to the fabric.
   * - east
     - the other instance
     - none, the edges abut

Pins
----

Positions are the centres of the pin shapes in ``views/sailingship_ce.lef``,
measured from the block's origin at R0. Every signal pin is one shape. North
and south pins are 0.20 x 0.72 um on Metal4, west pins 0.72 x 0.20 um on
Metal3, and ``clk`` is 0.30 x 0.60 um.

.. list-table::
   :header-rows: 1
   :widths: 12 34 10 12 32

   * - edge
     - ports
     - pins
     - layer
     - position (um)
   * - north
     - ``sample_i``, ``sample_q``, ``sample_slot``, ``sample_valid``
     - 29
     - Metal4
     - x = 1,607.04 to 1,674.24, y = 945.00
   * - south
     - ``composite_i``, ``composite_q``, ``composite_valid``
     - 33
     - Metal4
     - x = 1,607.04 to 1,683.84, y = 0
   * - west
     - ``clk``
     - 1
     - Metal3
     - y = 472.50
   * - west
     - ``hclk``, ``rst_n``, ``hresetn``, ``test_mode``, ``scan_en``
     - 5
     - Metal3
     - y = 329.28 to 417.48
   * - west
     - AHB-Lite inputs and outputs
     - 86
     - Metal3
     - y = 314.58 to 503.58 (``htrans[0]``, which is not read, at 923.58)
   * - west
     - ``scan_in[7:0]``
     - 8
     - Metal3
     - y = 906.78 to 921.48
   * - west
     - ``scan_out[7:0]``
     - 8
     - Metal3
     - y = 20.58 to 35.28

The north and south pins lie over the central column, between the lane RAMs,
where the sample writer and the accumulator are placed. The LEF gives each
pin's exact place. ``make check-floorplan`` fails when a pin of the built LEF
is off its edge, its column or its layer. It also fails when the outline, a
pin or a supply strap of the built LEF differs from release 1.0, whose pins
and straps are kept in ``views/release_1_0_edge.txt`` (``make edge-reference``).

The abstract carries no antenna values. Your antenna check therefore cannot
see the gates behind the block's inputs, or the drivers behind its outputs,
so put an ``sg13g2_antennanp`` diode beside each input pin and beside each
gate that an output drives, before global routing.

Power
-----

The block's supply pins are its TopMetal1 straps. They run north to south from
y = 22.46 to 922.54 um and are 2.20 um wide. There are 37 for ``VDD``, the
first at x = 70.46 um, and 37 for ``VSS``, the first at x = 32.66 um, each
net on a 75.6 um pitch, so ``VDD`` and ``VSS`` alternate every 37.8 um. Below
them the block's own grid uses Metal5 straps and Metal1 rails, and the Metal5
straps also feed the SRAMs.

Run your TopMetal2 grid east to west over the instances and drop vias onto
every strap it crosses. In OpenROAD a macro grid over the instances with only
``add_pdn_connect -layers {TopMetal1 TopMetal2}`` does this. The kit's rule
TM2.bR applies to your grid, straps and rings included. Keep 5 um between
TopMetal2 lines where one is wider than 5 um and they run side by side for
over 50 um.

The 3% static IR-drop limit of each rail is shared between the chip and the
block, since their drops add. With every strap held at the supply voltage over
its full length, the block's drop is 0.072% (0.87 mV) at the workload power
of the sign-off's power check (25.8 mW at the typical corner). Your grid,
from the bumps to the straps of each instance, must keep its own drop within
the remaining 2.928%.

Clocks
------

``clk`` (115 MHz, 8.695 ns) and ``hclk`` (50 MHz, 20 ns) enter on the west
edge, ``clk`` at mid-height (y = 472.50 um) and ``hclk`` at y = 417.48 um.
In the pair the two ``clk`` pins are 5,663 um apart, at the outer ends, so
your tree must reach both ends of the row. ``hclk`` is asynchronous to
``clk`` in functional mode. Every path between them inside the block passes a
synchronizer or a held register, so declare the two clocks asynchronous at
the chip and do not time between them.

The block's tree starts at the pin. The insertion delay below is the latest
arrival at any register or SRAM clock pin, and the spread the difference to
the earliest, measured on the final layout with its extracted wires, from the
pin driven by an ``sg13g2_buf_8``, with 5% OCV
(``reports/final_clock_tree.txt``). The pin capacitance comes from the timing
models.

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 20 20 20

   * - clock
     - corner
     - sinks
     - insertion delay (ns)
     - spread (ns)
     - pin capacitance (pF)
   * - ``clk``
     - slow
     - 5,129
     - 2.485
     - 0.448
     - 0.1428
   * - ``clk``
     - fast
     - 5,129
     - 1.052
     - 0.221
     - 0.1188
   * - ``hclk``
     - slow
     - 104
     - 2.518
     - 0.092
     - 0.0221
   * - ``hclk``
     - fast
     - 104
     - 1.057
     - 0.036
     - 0.0186

The port budgets below count from the mean arrival at the block's registers,
so balance your tree so that the registers that drive and take the block's
ports are clocked at about the block's mean insertion. ``hclk`` is delayed
inside the block to the ``clk`` mean, so that both trees arrive together in
scan shift. The models carry the insertion delay on their ``clk`` and
``hclk`` pins as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs,
written without the driving cell.

Port timing
-----------

The block was signed off with these budgets outside it. Your logic between a
port and its register at the chip must fit within them. The minimum delay
outside is 0 in every row, which the block's hold timing assumed.

.. list-table::
   :header-rows: 1
   :widths: 30 12 22 36

   * - ports
     - clock
     - outside the block (ns)
     - note
   * - ``sample_*``
     - ``clk``
     - 3.5 input delay
     - adjacent generator
   * - ``composite_*``
     - ``clk``
     - 3.9 output delay
     - each output leaves a flop
   * - AHB-Lite inputs and outputs
     - ``hclk``
     - 11.0 each way
     - distant fabric, and each output leaves a flop
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 3.478 (40% of the period)
     - functional mode
   * - ``rst_n``, ``hresetn``
     - none
     - 8.695 to every register
     - asynchronous assertion, released through synchronizers
   * - every port in scan shift
     - tester clock
     - 16.0 of 40 ns
     - both clock ports on one clock

The block assumed an ``sg13g2_buf_8`` driving each clock port, an
``sg13g2_buf_2`` driving every other input, and 10 fF on every output
(``constraints/func.sdc``). Both clocks carry 0.26 ns of setup and 0.05 ns of
hold uncertainty.

The timing models hold a setup and a hold arc on every input and a
clock-to-output arc on every output, all against the block's clock pins. They
therefore include the block's own insertion delay, and your static timing
analysis checks the budgets above against your real launch and capture
registers. The models were written from the ``func`` constraints without their
driving cells, one corner per OpenROAD session. ``test_mode`` and ``scan_en``
are held at 0 in ``func``, so the models give them no arcs.

The SDC views let you time the block itself with its netlist and a corner's
SPEF, for example in flat timing of the chip. They hold the port budgets
against a named register clock pin near the mean arrival, so they read in any
OpenSTA session without the sign-off tool's helper.

Resets
------

Both resets are active low, asserted asynchronously and released through
synchronizers in their own domains. *Sailingship-CE interface* (Resets)
gives the full behaviour.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - reset
     - minimum low
     - what it does alone
   * - ``rst_n``
     - 10 ``hclk`` cycles (200 ns)
     - resets the compute domain and leaves the parameter RAM undefined. The
       AHB slave runs on, answers ``BLOCK_ID`` and ``BLOCK_STATUS``, and ends
       every other transfer with ERROR while
       ``BLOCK_STATUS.compute_in_reset`` is 1.
   * - ``hresetn``
     - 4 ``hclk`` cycles (80 ns)
     - resets the AHB slave and the fabric half of the crossing. Samples,
       composites and fading updates go on.
   * - both
     - 10 ``hclk`` cycles
     - power-up reset, with the effects of each

The minimum lengths count ``hclk`` cycles with both clocks running, because
the releases and the compute-in-reset flag are clocked. After a compute reset,
program the block in this order:

#. Wait until ``BLOCK_STATUS.compute_in_reset`` reads 0.
#. Write every parameter RAM word that you use, since the reset can interrupt
   a write and leaves the RAM undefined.
#. Write ``PATH_DELAY`` and ``PATH_ENABLE``.
#. Write ``SAT_ENABLE`` last.

Test
----

Full scan uses eight chains, stitched by location (``reports/scan_chains.txt``).
Every chain runs from ``scan_in[i]`` to ``scan_out[i]``.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - chains
     - flops each
     - clocks
   * - 0, 1, 2, 4, 5 and 7
     - 666
     - ``clk``
   * - 6
     - 665
     - ``clk``
   * - 3
     - 666
     - the 103 ``hclk`` flops first, then lockup latch ``scan_lockup_3``,
       then ``clk`` flops

The lockup latch is an ``sg13g2_dllrq_1`` on ``hclk`` with its reset tied
high. It is open while ``hclk`` is low, so the last ``hclk`` bit holds through
the next rising edge of ``clk``. Chain 7 had 665 flops up to release 1.2. In
release 1.3 the flag flop of ``STATUS.output_saturated`` joins it between two
neighbouring ``clk`` flops, through a spare ``sg13g2_mux2_1`` in front of its
D, and the chain report of the release 1.3 layout gives its place.

Shift runs at 25 MHz with ``test_mode`` and ``scan_en`` both at 1.
``scan_en`` selects the scan input of every flop and opens every clock gate,
and ``test_mode`` bypasses the reset synchronizers, so that ``rst_n`` and
``hresetn`` reach the flops directly. Drive ``clk`` and
``hclk`` from the one tester clock with the same delay to the block's pins,
since shift was signed off with the two in phase. In functional use both
``test_mode`` and ``scan_en`` must be 0.

What was run for the release
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - item
     - status at the release build
   * - DRC and LVS
     - both pass on the block's GDS with the kit's decks, the SRAMs taken as
       black boxes. Density was not checked at block level, so your chip
       DRC, with fill, must cover it.
   * - timing
     - setup and hold pass in ``func`` and ``shift`` at the slow, typical
       and fast corners with 5% OCV, on parasitics that the sign-off
       extracted and scaled as the SPEFs above are
   * - equivalence
     - the final netlist is proved equal to the synthesized one with
       ``scan_en`` at 0, and ``scan_out`` is not compared. Against the RTL,
       243 of 17,308 compare points (SRAM read addresses and product bits)
       rest on 20,000 random cycles instead of a proof.
   * - power
     - measured on the final netlist with routed parasitics, at the typical
       corner by the sign-off (25.8 mW workload) and at the slow and typical
       corners by ``make check-power``. The fast corner was not measured, and
       glitch power is left out.
   * - IR drop
     - static only, with ideal supplies on the TopMetal1 straps. Dynamic drop
       was not analysed.
   * - open rows
     - none: ``signoff/pending`` is empty, and the release run's verdict
       and the project's own checks are in *Release 1.1 run*
