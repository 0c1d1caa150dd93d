Sailingship-CE implementation plan
==================================

Sailingship-CE is the channel-fading engine that sits between the signal
generator and the output interpolator of the constellation simulator chip.
The chip carries two copies, one per RF output. This plan is the block's
specification together with *Sailingship-CE interface*, which states everything
that is seen at the ports and registers. The block is hardened flat on IHP
SG13G2 at 115 MHz with full scan, fine-grained clock gating and six SRAMs, at
``PATHS = 4``.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 26 28 46

   * - unit
     - module
     - function
   * - sample writer
     - ``sample_writer``
     - input register, slot check and alignment, frame index (modulo 42),
       frame count and trigger flag
   * - addressing
     - ``tap_addressing``
     - history counts, write and read address of every lane RAM, tap
       settings that travel with the tap
   * - path lanes
     - ``path_lane`` x ``PATHS``
     - delay RAM, read capture, tap select, complex multiply, rounding
   * - path adder and accumulator
     - ``path_adder``, ``satellite_accumulator``
     - sum of the lanes, sum over the frame, saturation, output register
   * - gain file
     - ``gain_file``
     - pending and active banks of 12 x ``PATHS`` complex gains, valid bits
   * - fading processor
     - ``fading_processor``, ``markov_chain``, ``sine_rom``
     - update sequencer, one multiply-accumulate, noise and phase adders,
       sine table, state RAM, twelve line-of-sight chains
   * - AHB port and crossing
     - ``ahb_slave``, ``fabric_crossing``, ``control_registers``
     - bus slave, four-phase crossing, settings, status, parameter RAM
   * - wrappers
     - ``delay_ram``, ``state_ram``, ``parameter_ram``, ``clock_gate``,
       ``synchronizer``, ``reset_synchronizer``
     - kit SRAMs, ``sg13g2_slgcp_1``, two-flop synchronizers

Data path
---------

The pipeline is counted from the cycle ``n`` in which a sample is on the
input ports. Edge ``n + k`` is the ``k``-th rising edge after that cycle.

.. list-table::
   :header-rows: 1
   :widths: 12 24 64

   * - edge
     - register
     - work in the cycle before
   * - n+1
     - input register
     - port to flop, slot check
   * - n+2
     - RAM inputs, tap side-band
     - write and read addresses, data and enables reach every lane RAM
   * - n+3
     - read capture
     - RAM port B output straight into a flop beside the pins
   * - n+4
     - operands
     - tap select (RAM word or bypass), gain file read
   * - n+5
     - partial products
     - four 12 x 12 products
   * - n+6
     - lane result
     - rounding to 14 bits, complex sum, contribution mask
   * - n+7
     - path sum
     - sum of the ``PATHS`` lanes
   * - n+8
     - accumulator and output
     - 20-bit accumulate, and at slot 11 the saturated composite

The specification allows 9 cycles from slot 11 to the composite, so one
stage is spare for closure. The accumulator loop closes in one cycle.

Each lane RAM holds a copy of all twelve histories, 42 words per satellite
(504 of 512). Satellite ``s`` writes word ``42s + f`` in frame index ``f``
(the complete-frame count modulo 42), and lane ``p`` reads word
``42s + (f - d) mod 42``. A delay of 0 would read the word being written, so
the read is skipped and the tap takes the registered input sample. The
history counts make every read land on a word written in a complete frame,
so gate-level runs from random RAM contents agree with the model.

Taps that do not contribute hold their operand registers and the gain file
read select, so a disabled satellite or path does not toggle the
multipliers. The input register loads a sample only when a lane records it:
slots 1 to 11 of enabled satellites while some lane runs, and slot 0 while
some lane runs or new settings wait for the frame start. The tap addressing
behind it then stays still in the slots of disabled satellites, and
``in_valid`` stays low, so a held sample is never written or read twice. A read
port shows the selected row directly, and at an edge that can change a row or
a valid bit (a swap, a gain write or an enable event) without a read of that
lane, it copies its value into a 25-bit hold register, which it shows until
the next read. A gain swap therefore never reaches the port of a lane whose
taps are disabled or which does not run. The register loads only at those
edges, behind a clock gate of its own, and the port adds no cycle of latency.

Fading processor
----------------

One update steps every satellite enabled in the trigger frame. Per satellite
it needs 47 products on the one 18 x 18 multiply-accumulate: 24 for the eight
AR(2) filters, 5 for the line-of-sight gain and 6 for each of the three
diffuse paths. The noise sums and the Doppler phases have adders of their
own, and the state RAM and parameter RAM accesses overlap the products.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - schedule
     - PATHS 3
     - PATHS 4
     - PATHS 5
   * - products per satellite
     - 35
     - 47
     - 59
   * - cycles per satellite
     - 37
     - 49
     - 61
   * - cycles per update, 12 satellites
     - 463
     - 607
     - 751
   * - budget (90% of 768 cycles)
     - 691
     - 691
     - 691

Each satellite takes ``12 x PATHS + 1`` cycles, and the update adds 19 cycles
of pipeline fill and drain, so ``n`` enabled satellites take
``(12 x PATHS + 1) x n + 19`` cycles. The multiply-accumulate has four stages
(operands, carry-save product, accumulator, shift and saturation), so a result
can be an operand four cycles after its last product. Each path's block of 12
cycles holds the six filter products of path ``b``, the four rotation products
of path ``b - 1`` and the two gain products of path ``b - 2``, so the
dependencies never stall the multiplier. At four paths it is busy in 93% of
the update. Five paths would need 751 cycles, more than the budget, which is a
further reason for four. The ``workload`` bench run measures 607 cycles (``UPDATE_CYCLES``). The state RAM
holds four words per satellite and path (``48p + 4s + w``), 192 words at four
paths: the two outputs of each filter in bits 17 to 0 and the Doppler phase of
the path in the spare bits of the first two words. The parameter map is in
*Sailingship-CE interface*.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - instance
     - kit macro
     - use
   * - lane ``p`` ``u_ram``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - delay line; port A writes, port B reads
   * - fading processor ``u_state_ram``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - filter state and Doppler phases
   * - control registers ``u_param_ram``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - parameters, shared by the processor and the fabric

Every RAM sits behind a wrapper that ties the BIST inputs inactive and
``A_DLY`` and ``B_DLY`` to 1, as the datasheet requires. The lane RAM word
uses 24 of its 32 bits, and the unused data and mask bits are tied.

Clocks, resets and test
-----------------------

``clk`` drives everything but the AHB slave and the fabric half of the
crossing, which run on ``hclk``. The crossing is a four-phase request and
acknowledge through two-flop synchronizers, with held address, write data and
read data registers that have no reset. Each reset is synchronized in its own
domain and bypassed in test mode. The compute-in-reset flag is set in the
``hclk`` domain by a reset synchronizer fed from ``rst_n`` and passed through
two more flops, so the AHB logic sees one clean transition.

Clock gating is fine-grained. Each ``sg13g2_slgcp_1`` serves a register group
(a pipeline stage, a pending gain row, the active gain rows of one satellite,
the gain-file valid bits, a settings word, the held bus transfer and the bus
read data). The flops left on the free clock are the synchronizers, the state
machines and the one-bit valid and frame flags of the pipelines, which change
in most cycles of a frame. The lanes' pipeline flags are the exception, since
they sit behind the lane gates described next.

Above the fine gates of the parts that stay still for long stretches sits a
second level of seven region gates. A region gate stops the clock tree below
it, which otherwise toggles in every cycle whether or not the fine gates at
its leaves open:

.. list-table::
   :header-rows: 1
   :widths: 28 32 40

   * - region gate
     - enable
     - behind it
   * - ``u_lane[p].u_lane_gate`` (four)
     - ``lane_running[p]``, the lane's tap flag, or a tap in the lane's
       pipeline
     - the lane's delay RAM, its five stage gates (capture, bypass, operand,
       product and result) and its five pipeline flags
   * - ``u_gains.u_row_gate``
     - ``gain_write`` or the swap
     - the 48 pending-row gates and the 12 active-row gates
   * - ``u_fading.u_busy_gate``
     - ``busy``
     - the 21 stage gates of an update, the LFSR and Markov gates, and the
       three stage gates of the multiply-accumulate
   * - ``u_control.u_request_gate``
     - ``request`` from the crossing
     - the 25 settings-word gates and the held-transfer gate

The enable of every fine gate behind a region gate contains the region's
enable as a factor, so the region gate removes only edges that the fine gate
would block anyway, and no register behind a fine gate sees a different
clock. The lane gate also clocks the lane's RAM and its pipeline flags, which
do lose edges. Every RAM access of a lane
needs ``lane_running[p]`` or a tap flag in that cycle, and the RAM model acts
on a clock edge only when its memory enable is high. The flags are all low
while the gate is shut, and their inputs are low too. Every region enable is
a flop output or a few gates from the settings flops, because the region gate
sits nearer the root than the fine gates and sees its clock edge earlier.
The state-machine flops of the fading processor and the multiply-accumulate's
valid flags stay on the free clock, since they must still clear after
``busy`` falls. ``scan_en`` drives the test enable of both levels, so every
gate is open in shift.

In ``shift`` both clock ports run at 25 MHz from one tester clock and are
timed together. Full scan uses eight chains of equal length, stitched by
location, with a lockup latch where a chain passes from ``hclk`` to ``clk``
flops, and no chain ends on a synchronizer's first stage.

Clock trunk
~~~~~~~~~~~

``clk`` enters the west edge at mid-height and runs as a trunk along the band
to the east end of the core, about 2,700 um. The insertion delay at the slow
corner must stay within 2.7 ns:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - part of the path to the farthest flop
     - delay (ns)
   * - 7 trunk repeaters every 400 um, Metal4/Metal5, 0.2 ns each
     - 1.40
   * - region gate, on the paths below one
     - 0.30
   * - clock gate
     - 0.30
   * - two levels of leaf buffers
     - 0.40
   * - late derate 5% on the sum
     - 0.12
   * - total (limit 2.7)
     - 2.52

This leaves about 0.2 ns for wire slew and for the RAM clock branches on the
paths below a region gate, and 0.5 ns on the others.

The built tree is not a single trunk but the builder's tree of
``sg13g2_buf_8`` over the whole core, with its balancing buffers. On the
final layout of release 1.0 its latest sink is a gated flop of the sample
writer, at 2.294 ns at slow with the late derate. Its clock path, read with
the early derate, splits as follows:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - part of the path to the latest flop, as built
     - delay (ns)
   * - port and four levels of ``sg13g2_buf_8``
     - 0.68
   * - six balancing buffers (``sg13g2_buf_8``)
     - 0.67
   * - leaf buffer ``sg13g2_buf_4``
     - 0.17
   * - clock gate
     - 0.17
   * - two levels behind the gate
     - 0.33
   * - total, early derate (late derate: 2.294, limit 2.7)
     - 2.08

The balancing buffers take the place that the plan gave to long trunk
repeaters. In release 1.0 no clock path passed more than one gate.

In release 1.1 the tree stage shortens the builder's delay chains until the
latest sink has none on its path, which brought the latest sink from 3.07 to
2.68 ns at the tree stage. On the final layout the latest sink is the
accumulator's ``frame_last`` flop at 2.485 ns, on the ungated tree behind
eleven delay buffers and the ECO's clock-slew buffer, with 0.448 ns of skew
(*Idle and partial-load power for release 1.1*).

In release 1.2 every link of a delay chain that drives only the next delay
buffer becomes a ``sg13g2_buf_4``, and the last link keeps its
``sg13g2_buf_8`` for the tree below it. The chains get slower, so links on
the path of the latest sink are then taken out until that sink is back within
20 ps of where it was. Unlike smaller buffers throughout, this moves the
latest sink by nothing and leaves few sinks early (*Spare cells, the running
run and the metal-only ECO*).
With ``sg13g2_buf_2`` links the routed tree spread to 0.576 ns of skew.

Clock tree
~~~~~~~~~~

The tree is built from ``sg13g2_buf_8`` at the root and ``sg13g2_buf_4`` and
``sg13g2_buf_8`` below it, without dummy loads, because the part ahead of the
clock gates toggles in every load, idle included. The six RAM clocks are
taken off before the tree is built and put back on tree nets near the
registers that drive the RAM, since no fine gate may clock a RAM. A lane RAM
goes back behind its own lane gate, and the two other RAMs on ungated nets.

The builder balances the gated branches against each other only coarsely.
After it, every net whose sinks arrive more than 0.4 ns before the latest
sink gets a ``sg13g2_buf_4`` in front of those sinks, in rounds, and each RAM
gets a buffer of its own beside its clock pins. The window is 0.2 ns
narrower than the 0.6 ns limit because the tree is measured on placement
estimates there, with clock wires on Metal4, and the routed tree differs.

In release 1.0 the part ahead of the gates cost the same in every load, 2.36
mW of the 3.96 mW idle power before the idle work. About 85 of its buffers are the
builder's balancing buffers, which it makes from the root buffer. Smaller
balancing buffers, or a tree from ``sg13g2_buf_4`` alone, put the latest sink
0.6 to 0.8 ns later at placement (3.08 to 3.27 ns) and left 400 to 750 nets
early enough to need a trim buffer, so the tree keeps the builder's choice,
and idle power is cut in the registers instead.

Every net ahead of the clock gates, and every net that drives only tree
buffers, is routed on Metal4 and Metal5 at double width and spacing. These
nets toggle in every cycle and run furthest, so they are kept clear of
crosstalk. The rule is set at routing, after the tree and its repairs,
because ``repair_timing`` stops with ODB-0445 on a net that carries one, so
the builder itself runs without a rule.

In ``shift`` both clock ports take one tester clock, so the paths between
the domains are timed with the clocks in phase. The ``hclk`` tree serves 104
flops at the west end and would reach them about 1.2 ns before ``clk``
reaches its flops. Its root is therefore delayed by delay cells and buffers
until its mean arrival matches that of ``clk``. In ``func`` this costs
nothing, because the crossings are bounded without clock latency and the
port budgets count from the mean arrival.

Floorplan
---------

The die is 3:1, long and narrow, with the generator to the north and the
interpolator to the south. The core holds the standard cells at 53% with the
six SRAMs. The first estimate, from the plan's cell model, was:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - item
     - area (mm2)
   * - 4,600 scan flops at 63.5 um2
     - 0.29
   * - 26,400 other cells at 11 um2
     - 0.29
   * - four lane RAMs, 685.49 x 219.77 um
     - 0.60
   * - two 1P RAMs, 416.64 x 118.78 um
     - 0.10
   * - total, and at 53% the core
     - 1.28, 2.42

The outline was computed from the synthesized netlist at RTL freeze.
At that synthesis the standard cells took 627,721 um2, counting every
flop at its scan twin's area and including the 5,206 tie cells that hold the
reset pins of flops without a reset, and the SRAMs 701,578 um2, so the core
needs 1,329,298 / 0.53 = 2,508,110 um2. The margins are 42 sites (20.16 um)
and 6 rows (22.68 um), so that rows and tracks share one grid, and the die
height ``H`` follows from ``(3H - 40.32)(H - 45.36) = 2,508,110 um2``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - outline
     - width x height (um)
     - area (mm2)
   * - die
     - 2,831.52 x 945.00
     - 2.676
   * - core
     - 2,791.20 x 899.64
     - 2.511

The outline is 2.996:1 and the floorplan's utilization was 52.94%. Since
then the die is frozen in the block settings (``DIE_WIDTH_UM`` and
``DIE_HEIGHT_UM``), so a later netlist shows up as utilization and the outline
never moves. The floorplan stage and its check report that utilization, 52.84%
after the clock gates were added for idle power and 53.09% in release 1.1. The table
below gives the planned bands. The lane RAMs of lanes 1 and 3 are flush with
the east core edge and lanes 0 and 2 end 1,585 um from the west core edge,
which leaves a central column of 521 um.

.. list-table::
   :header-rows: 1
   :widths: 24 24 28 24

   * - x from the core's west edge (um)
     - north edge
     - band
     - south edge
   * - 0 to 300
     - west pins
     - AHB slave, crossing, ``hclk`` domain
     - west pins
   * - 300 to 900
     - parameter RAM (R0)
     - fading processor, Markov chains
     - state RAM (MX)
   * - 900 to 1,585
     - lane 0 RAM (R0)
     - lanes 0 and 2
     - lane 2 RAM (MX)
   * - 1,585 to 2,106
     - sample pins
     - writer, addressing, gain file, adder, accumulator
     - composite pins
   * - 2,106 to 2,791
     - lane 1 RAM (R0)
     - lanes 1 and 3
     - lane 3 RAM (MX)

The SRAM pins lie on one long edge, so the north RAMs face south (R0) and the
south RAMs are mirrored to face north (MX). No region holds a lane's capture
flops and multipliers under its own RAM. The first placement put lane 0's
logic in the central column and lanes 1 and 3 at the west end of their RAMs,
with 0.86 ns left on the RAM read paths and no routing overflow, so the placer
stays free. The gain file's four read ports and the lane operands run between
the RAMs in the band.

The grid uses Metal1 followpins, Metal5 horizontal straps that also cross
the SRAMs' Metal4 supply pins, and TopMetal1 vertical straps, which are the
block's VDD and VSS pins. Signals use Metal2 to Metal5, and TopMetal2 belongs
to the chip.

Spare cells
-----------

From release 1.2 the base layout carries clusters of spare cells, so that a
late fix can be made in metal alone. The place stage adds them after global
placement, at sites that ``flow/spare_sites.py`` computes from the core and
the macros of the placed database, and the legalizer then settles them with
the rest. Every cluster holds one cell of each kind below, with its inputs
tied low through its own ``sg13g2_tielo`` cells (at most eight pins to a tie,
the Liberty fanout limit), and its outputs open.

.. list-table::
   :header-rows: 1
   :widths: 12 26 12 50

   * - kind
     - cell
     - area (um2)
     - reason
   * - ``inv``
     - ``sg13g2_inv_1``
     - 5.44
     - polarity fixes, the commonest repair
   * - ``buf``
     - ``sg13g2_buf_8``
     - 23.59
     - a strong driver for a slow or long net, as on the lane operands
   * - ``nand2``, ``nor2``
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 7.26 each
     - the two-input gates that make most of the control logic
   * - ``aoi21``, ``oai21``
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 9.07 each
     - and-or and or-and inverts, the next most common cells, which add a
       term to an enable
   * - ``xor2``, ``xnor2``
     - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - 14.52 each
     - the adder and multiplier cells of the data path
   * - ``mux2``
     - ``sg13g2_mux2_1``
     - 18.14
     - a held value or a bypass
   * - ``flop``
     - ``sg13g2_dfrbpq_1``
     - 48.99
     - a register with reset; the scan twin is not used, because free spare
       flops stay out of the chains, and a change that uses one stitches it
       in through a spare ``mux2``
   * - ``gate``
     - ``sg13g2_slgcp_1``
     - 30.84
     - the clock gate of a new register group
   * - ``diode0``, ``diode1``
     - ``sg13g2_antennanp``
     - 5.44 each
     - an antenna repair on a rerouted net, since a metal-only change cannot
       add a diode
   * - ``tie0`` to ``tie3``
     - ``sg13g2_tielo``
     - 7.26 each
     - the low level on the 27 spare inputs

A cluster takes 228.6 um2. It is inserted in three rows of about 20 um, and
the legalizer then spreads it over the free sites nearby, so that a placed
cluster spans 21 to 34 um and six to eight rows. The gates and ties are
``dont_touch``, so repair leaves them alone. The spare flop is not, because a
``dont_touch`` flop stops the tree builder, and its clock pin is tied low, so
it never takes part in the tree, the scan chains or the gating count.

The sites cover the core with a diamond lattice, so that every point where a
cell can stand lies within 155 um (Manhattan) of a site. Sites that fall on a
macro or its halo move to the nearest free spot, and points that the lattice
then leaves open get sites of their own. The lattice offset that needs the
fewest sites is kept. A cluster reaches at least 5.7 um above and below its
site, so every cell lies within 150 um of a cluster's outline, in the strips
between and beside the RAMs too. The current floorplan gets 61 clusters, 1,037 cells
and 13,945 um2. That is 2.06% of the standard-cell area at insertion and
falls under 2% as the tree, repair and hold buffers are added; the share is
judged on the final database. The distance is measured to a cluster's outline
as placed, so the nearest cell of one kind can lie up to about 170 um away. ``make check-spares``
measures the count, the mix, the share and the worst distance on the final
database.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - path
     - budget
   * - lane RAM read to capture flop
     - 8.695 - 0.26 uncertainty - 6.89 derated access (6.56 + 5%) = 1.55 ns
       for clock spread, wire and setup
   * - 1P RAM read to flop
     - 8.695 - 0.26 - 5.39 (5.13 + 5%) = 3.05 ns
   * - sample input
     - 8.695 - 0.26 - 3.5 outside = 4.9 ns from the port to its register
   * - composite output
     - 8.695 - 0.26 - 3.9 outside = 4.5 ns from the register
   * - AHB
     - 20 - 0.26 - 11 outside = 8.7 ns each way; inputs are decoded into the
       output flops, and outputs leave a flop
   * - crossing
     - ``set_max_delay -ignore_clock_latency`` of one ``clk`` period
   * - insertion delay and skew
     - at most 2.7 ns and 0.6 ns at the slow corner
   * - RAM input hold
     - about 1.03 ns on ``A_DIN`` and 0.85 ns on the addresses at the slow
       corner (0.4 ns at the fast corner), against about 0.43 ns of
       clock-to-output, so delay cells at the RAM pins and RAM clocks taken
       from the leaves of their drivers
   * - idle power
     - at most 15% of full load in standard-cell power
   * - partial-load power
     - at most 40% of full load

Port delays count from the mean clock arrival at the registers. Hold uses
50 ps of uncertainty and is met at both corners.

The release targets hold at 0.03 ns at the fast corner. The flow's ECO
stage pads hold endpoints with delay cells in three places: on the routed
block of the route stage, with 0.05 ns of margin, at register inputs only
(the pad step looks its endpoints up among the registers' pins, which leave
out the RAM macros, so it pads no RAM input); from a list of the scan shift
misses; and, after the block is routed again, on the parasitics extracted
from it (``flow/eco_hold.sh``), where every pin under 0.045 ns at the fast
corner, RAM inputs included, gets one delay cell and only its nets are
routed, with every other net held. The last step came from lane 1's RAM
``A_DIN[20]``, which was at +0.006 ns on the routed block of a development
build, behind a buffer that the ECO had put after a hold delay cell. A trial
that let the first pad step find RAM inputs, with 0.12 ns of margin there,
put 18 more delay cells on RAM inputs but not on that pin, whose estimate
there was over 0.12 ns, so it was not kept.

RTL freeze
----------

The RTL is frozen at ``PATHS = 4``. Synthesis gives 32,630 cells without the
buffers that ABC inserts, with 5,218 flops and 187 clock gates, and a
standard-cell area of 540,704 um2 before scan (627,721 um2 with scan flops
and tie cells). With the six SRAMs at 701,578 um2, 53% and 3:1 give a die of
2,831.52 x 945.00 um (2,675,786 um2) and a core of 2,791.20 x 899.64 um. A
later RTL change needs a reason from a report, a review or a failing test,
written in its commit.

Late changes
------------

The frozen design's RTL and flow scripts stay as they are, so that ``make``
rebuilds its base exactly. ``views/`` holds the list of every base instance
with its master, place and orientation, and ``make check-base`` fails when a
rebuilt base differs from it. A change after freeze is a metal-only ECO, made
by the stage ``flow/metal_eco.tcl`` on the final database of the layout
before it, which ``BASE_DIR`` names. Release 1.2 is built on the base in
``build/sailingship_ce-eco`` and signed off by
``signoff/sailingship_ce-eco.toml``. Release 1.3 is built on the release 1.2
layout in ``build/sailingship_ce-eco-saturation`` and signed off by
``signoff/sailingship_ce-eco-saturation.toml``. Each configuration holds the
cells, fill, pins and outline of the layout that its ECO started from.

The stage reads the change from ``eco/``, a Tcl file run in the stage with
these commands at hand:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - command
     - effect
   * - ``replace_with_spare INST KIND``
     - moves every signal and clock net of ``INST`` pin by pin to the
       nearest free spare of ``KIND``, ties the inputs of ``INST`` to the
       nearest spare tie with room and leaves it in place
   * - ``path_buffers MASTER [-from PIN]``
     - lists the cells of ``MASTER`` on the worst setup path at the slow
       corner, of the whole design or from ``PIN``
   * - ``free_spares KIND``, ``tie_low ITERM``, ``touch NET``
     - the steps that the two above are made of, for a change of another kind

A free spare is any cell of the kind's master whose inputs all sit on spare
tie nets and whose output is open, so a cell that one change retires serves
the next. The spare flop has no scan input, so it can take a new register but
cannot stand in for a scan flop of the base.

Every net whose pins change is unrouted, and the stage fails when a net
has other pins than in the base without being in that list. A scratch session reads the patched
DEF, turns every other net into a special net with its wiring as special
wires, so that the router cannot move it, and routes the touched nets alone
(``flow/eco_route.py``). Where the router cannot reach a pin without a
spacing violation against a held wire, the round ends, the held signal nets
named in the violations are freed, and the next round routes them again with
the touched nets. A clock net is never freed, and the stage fails on a fourth
round, on more than 20 freed nets, or on any violation against a clock net.
The freed nets are listed in ``rerouted_nets.txt`` and count among the
rerouted nets of the sign-off. The held shapes include the router's patches
as well as its paths and vias. When a routed net breaks the antenna rule, the
stage (``flow/metal_eco.sh``) applies the change again from the base with
the nearest free spare diode joined to that net beside the named pin, and
routes again, at most three passes. Their new wiring is then written into the patched
database (``flow/eco_wiring.py``), and the stage fails when any other net's
wiring differs from the base in one word. The final, GDS and view steps then
run as for the base, and the hand-off views come from this layout.

The stage fails when a touched net has more loads than the fanout limit of 8.
It writes every cell whose connections changed, with its pins after the
change, into ``reports/change_list.txt``, each marked as a used spare, a
retired cell (output open) or a rewired one. ``make`` then fails unless that
list equals the one committed with the change (``eco/release_1_2.changes``,
``eco/saturation.changes``), so a rebuilt ECO that lands on other cells is
seen at once. After a deliberate change of ``eco/`` or of the layout that it
starts from, ``make change-list`` takes the new list for review and commit.

A later functional change is built the same way from one checkout:

1. Write the RTL change as a patch in ``eco/`` and apply it to a copy of the
   RTL. A change that alters what the ports or registers show also patches
   the reference model, the case generator and the bench in the copy, and
   the cases are generated again there from the patched model. The locked
   bench, model and cases of the checkout stay as they are. The bench may
   have at most twelve runs, so while it has twelve, the new stimulus goes
   into existing runs, and every check in them that can see a changed value
   (a register mask, for example) is widened to take it in.
2. Synthesize the copy with ``flow/synth.tcl``, and compare it with the
   base's synthesis to find the registers whose next-state logic changed.
3. Write the change file in ``eco/``: for each changed cone, take a free
   spare of each gate kind with ``replace_with_spare`` or with
   ``free_spares`` and plain ``connect`` calls, and retire the gates that
   the cone no longer needs. New registers take spare flops, and a new
   register group takes a spare clock gate. Antenna diodes of the clusters
   serve rerouted nets that break the rule.
4. Give the change a sign-off configuration of its own, whose ``design`` is
   the copy's ``design.json`` and whose ``files.synth`` is the new synthesis,
   so that the bench and equivalence judge the changed RTL. Its ``[frozen]``
   table starts from the previous layout and leaves ``logic`` out. The
   previous layout's models move to a folder of their own, to which its
   configuration points, and the new configuration compares ``views/``.
5. Show the change both ways: the locked bench must fail on the new netlist
   where the outputs changed, and the patched bench must fail on the old one.
6. Run ``make signoff``, which rebuilds the base, checks it against the
   record, builds each ECO from the layout before it and signs off every
   configuration.

Release 1.3 change
------------------

Release 1.3 makes the composite saturation symmetric and adds the sticky bit
``STATUS.output_saturated`` (*Sailingship-CE interface*, Status bits). It is
a functional metal-only ECO on the release 1.2 layout.

The RTL patches in ``eco/saturation/`` clamp the accumulator's output at
-32767 and give the accumulator a ``composite_clip`` output (``frame_last``
and a frame sum out of range), which sets the flag in
``control_registers``. The patches of the model, the case generator and the
bench go with them. ``make saturation-source`` applies them, with fuzz off,
to a copy in ``build/sailingship_ce-eco-saturation/source``, generates the
cases again there, checks that the ``running`` case still agrees with the
patched model and writes a ``design.json`` that names the copy. The patched
bench reads its cases from the copy. The new stimulus goes into
``extremes``, ``ahb`` and ``resets``. ``flow/saturation_root.sh`` then
writes the run root ``build/sailingship_ce-eco-saturation/root``, where the
copy takes the place of the RTL, model, bench and cases beside links to the
rest of the project, so that the own checks that simulate run on release 1.3
from there (``make own-checks-saturation``).

``make metal-eco-saturation`` synthesizes the copy and runs the stage with
``BASE_DIR`` set to ``build/sailingship_ce-eco`` and the change
``eco/saturation.tcl``, then the final, GDS and view steps and
``make clock-sinks``. The stage thus starts from the release 1.2 layout, and
its wiring comparison and ``check-eco-wiring`` hold every untouched net to
that layout, not to the base. Its change list is ``eco/saturation.changes``.

Logic
~~~~~

Synthesis builds bits 0 to 14 of each composite register as
``NAND(NAND(in_range, frame[b]), not_positive)``, where ``in_range`` is low
only on a negative overflow and ``not_positive`` only on a positive one. The
sums that now give 0x8001 are those of the term::

    negative = frame[19] AND (negative overflow OR frame[14:0] == 0)

The zero test of bits 14 to 0 takes 14 two-input spare gates per channel.
On the release 1.2 layout bits 0 to 7 settle at slow between 4.9 and 6.2 ns,
bits 8 to 14 and the sign between 5.8 and 6.8 ns, and the clamp nets at about
7.0 ns. Bits 0 to 7 therefore get a zero test of their own (four NORs of bit
pairs, two NANDs and a NOR), and bit 8 joins it through an AND-NOT. Bits 9
to 14 go through three NORs of pairs, and two NANDs join the pairs and the
early test. The clamp joins at the next gate, an OAI21::

    term     = NOT((nonzero_9_12 OR nonzero_13_14_0_8) AND in_range)
    negative = frame[19] AND term

where the AND is a mux2 whose data input takes the term, since the sign
settles first. An AOI21 spare then replaces the bit-0 select NAND of each
register and gives ``NOT((in_range AND frame[0]) OR negative)``, so bit 0 is
forced to 1. The NAND is retired with its inputs tied and stays as a spare.
New loads go on the clamp nets ahead of their fanout buffers, which are
full.

The flag's next state is formed so that the two -32768 terms, which settle
last, pass two gates:

.. code-block:: text

   framed   = frame_last AND NOT scan_en
   held     = scan_en ? chain : keep
   D        = NAND(OAI21(negative_i, negative_q, framed),
                   AOI21(framed, positive_i OR positive_q, held))

``keep`` is ``flag AND NOT(write_status AND wdata[4])``, formed beside the
control registers from the complement of ``write_status`` that the
``slot_error`` flag already uses and the existing inverter of
``request_wdata[4]``, so a clip in the same cycle wins over the clear. In
the status read, the AOI22 in front of ``request_rdata[4]`` took bit 4 of
words 0, 2 and 3 under a NOR3 select that left the status word out. A spare
NOR2 takes that select without its status-word term, and a spare mux2 puts
the flag on the AOI22's data input when the status word is read.

Each gate takes the nearest free spare that can serve its function:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - function
     - spares that serve it
   * - NOR
     - ``nor2``, or ``aoi21`` with A1 and A2 joined
   * - NAND
     - ``nand2``, ``oai21`` with A2 low, or ``aoi21`` with B1 low
   * - AND, OR, AND-NOT
     - ``mux2``
   * - AOI21, OAI21, MUX2
     - ``aoi21``, ``oai21``, ``mux2``
   * - inverter, buffer
     - ``inv`` or ``xnor2`` with B low, ``buf``

The gates are placed from the register back to the frame sum, one level of
both channels at a time, starting with the channel whose bit-0 select lies
nearer a free AOI21. The last four gates of each channel's term target that
AOI21, so that they share its cluster, and the early zero test reaches
furthest. A size-1 spare that drives a net longer than 150 um gets the free
``buf_8`` within 60 um of it, where there is one. Spares that the router
could not reach without a violation against a clock wire, or between two
touched nets, are named by the route step and left out when the stage
applies the change again; ``eco/saturation.blocked`` lists the two that
were found.

Flag flop and scan
~~~~~~~~~~~~~~~~~~

The flag is the free spare ``sg13g2_dfrbpq_1`` nearest the two -32768
terms, in the accumulator's column, placed before the rest of the zero tests
with the NAND2 and OAI21 that its terms pass, so that only the flag and its
clear term travel to the control registers.
Its clock is the nearest leaf that comes from ``clk`` through buffers and
inverters alone, with no clock gate, its reset the nearest net of the compute
reset, and its scan mux select the nearest net of ``scan_en``. Each of the
three nets has at most 7 loads before the new pin joins it, since the
sign-off holds the fanout limit of 8 on clock nets too. The stage notes the
arrival at slow and the hold slack at fast of every sink of the chosen leaf,
and ``make clock-sinks`` writes both for every sink of every rerouted clock
net, on the release 1.2 layout and on the release 1.3 layout.

The spare flop has no scan input, so a spare mux2 ahead of its D (the
``held`` term above) takes the chain while ``scan_en`` is high, when
``framed`` is low. It is stitched into scan chain 7, one of
the shortest chains at 665 flops, between the two neighbouring ``clk`` flops
whose link it lengthens least, and the scan input of the next flop moves to
the flag's output. The stage writes the chain report with the flag in its
place, and ``check-scan`` shifts through it.

The flag and its clear term run between the accumulator's column and the
control registers, about 1,900 um apart, and ``frame_last`` runs about
1,000 um to the flag. Each of these nets is carried through spare
``sg13g2_buf_8``, the first beside its driver and the others along the line
at most 450 um apart, since the size-1 spare gates and the flops would be
slow on such a wire.

``check-spares`` holds the 150 um limit to the clusters as placed, used
cells included, because a metal-only change cannot move a cluster and takes
its spares where its logic sits. It also reports the worst distance to a
cluster with every kind still free, which shows how far the next change may
have to reach. A used spare flop may sit on a chain, and only free ones must
stay off.

The development record of release 1.3 gives the slack of the composite
endpoints before and after the change, the three attempts, the spares used with their distances, the rerouted nets
and the clock sinks. The configuration's own planted faults drop the -32768
term of ``composite_q`` and let the set term ignore ``frame_last``, which
equivalence must find, and leave the kept flag, which carries the clear
term, open, which the gate-level bench must find.
