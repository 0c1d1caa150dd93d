Sailingship-CE verification
===========================

The testbench ``tb/sailingship_ce_tb.sv`` checks the engine against the
reference model in ``model/``. The model is written from the specification
(``doc/interface.rst``) and is bit-exact. For each bench run, the case
generator ``tests/cases/generate.py`` builds a scenario, runs the model on it
and writes three files into ``tests/cases/``: the sample stream, the bus
script and the expected composite samples. The bench plays the first two into
the design and compares every ``composite_valid`` cycle with the third. The
files are generated and committed with their generator; run
``make cases`` to write them again. The ``running`` case has a generator of
its own, described under Running stream below, which ``make cases`` does not
call.

Run files
---------

All numbers are decimal except where the table says hex. Fields are separated
by single spaces, one command per line.

``NAME.samples`` drives the sample port. Every command but ``Y`` takes whole
``clk`` cycles in file order.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - command
     - meaning
   * - ``S slot i q``
     - one cycle with ``sample_valid`` high; ``slot`` is one hex digit,
       ``i`` and ``q`` three hex digits. The ``S`` commands are numbered
       from 0 in file order, and this number is the sample index.
   * - ``G n``
     - ``n`` cycles with ``sample_valid`` low
   * - ``C n``
     - ``n`` cycles with ``rst_n`` low and ``sample_valid`` low; ``rst_n`` is
       high again from the next cycle (``n`` is at least 24, the minimum
       length)
   * - ``Y``
     - ``sample_valid`` low until the bus script reaches its next ``Y``;
       the stream goes on in the cycle after both have arrived

The bench drives a cycle's inputs right after the rising ``clk`` edge that
starts it, and reads the outputs at the falling edge inside the cycle.

``NAME.bus`` drives the AHB-Lite port on ``hclk`` (20 ns). It runs in
parallel with the sample stream.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - command
     - meaning
   * - ``@ n``
     - wait until sample ``n`` is driven; the bench fails if sample
       ``n + 24`` has already been driven, since the case was then timed
       wrongly
   * - ``Y``
     - meet the next ``Y`` of the sample stream
   * - ``W a d``
     - write hex data ``d`` to hex address ``a``, expect OKAY
   * - ``R a d m``
     - read hex address ``a``, expect OKAY and ``(hrdata & m) == d``
   * - ``P a d m``
     - read ``a`` until ``(hrdata & m) == d``, at most 2,000 times
   * - ``E a w s``
     - a transfer to ``a`` with ``hwrite = w`` and ``hsize = s`` that must
       end with the two-cycle ERROR response
   * - ``N a d``
     - write in the first cycle after a fabric reset: it must complete with
       OKAY and no wait state, and have no effect
   * - ``A a d1 d2``
     - read ``a``, expect OKAY and data equal to ``d1`` or ``d2``
   * - ``T a d k r n``
     - write ``d`` to ``a`` and, ``k`` ``hclk`` cycles after its address
       phase, hold reset ``r`` low for ``n`` ``hclk`` cycles (``r`` is ``C``
       for ``rst_n``, ``H`` for ``hresetn``); with ``C`` the transfer must end
       with OKAY or ERROR; with ``H`` the bench drops the transfer
   * - ``U a d k r n``
     - read ``a`` and, ``k`` ``hclk`` cycles after its address phase, hold
       reset ``r`` low for ``n`` ``hclk`` cycles; with ``C`` the transfer must
       end with ERROR, or with OKAY and data ``d``; with ``H`` the bench drops
       the transfer
   * - ``X r n``
     - hold reset ``r`` (``C``, ``H`` or ``B`` for both) low for ``n``
       ``hclk`` cycles, then release it; the next command starts in the
       cycle after the release
   * - ``I n``
     - ``n`` idle ``hclk`` cycles
   * - ``F a name``
     - read ``a`` and print ``FIGURE name value`` with the value in decimal

Both resets are asserted from 100 ns until the bus script's first ``X B n``
ends (see Runs for the first 100 ns).

``NAME.expect`` lists the composite samples, one per line: ``n i q``, where
``n`` is the sample index of the frame's slot 11 and ``i`` and ``q`` are four
hex digits. ``composite_valid`` must be high exactly 8 cycles after each of
these samples was driven, with these values, and in no other cycle. The
bench ends when both scripts and the expected list are done, and a further 50
cycles show no extra composite.

Runs
----

``design.json`` lists one bench run per case, selected with ``+test=NAME``.
Every run checks each composite sample against ``NAME.expect`` and prints the
figures below at the end. You run them all on the RTL with
``signoff run signoff/sailingship_ce.toml --only design,bench``, which builds
the bench under Verilator and starts every run from the repository root.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - run
     - what it covers
   * - ``workload``
     - all 12 satellites with 4 paths each, delays from 0 to 41, 520 frames
       at the full input rate (the first gains from frame 128, then six more
       swaps); gives the throughput, the latency, ``UPDATE_CYCLES`` and the
       activity for power
   * - ``idle``
     - every satellite disabled for 140 frames; activity for idle power
   * - ``partial``
     - satellites 0, 3, 6 and 9 with paths 0 and 1; activity for
       partial-load power
   * - ``gaps``
     - the full load with gaps of 1 to 20 cycles inside frames and stops of
       30 cycles after trigger frames; the generator also checks that the
       composites equal those of the same stream without gaps
   * - ``slots``
     - wrong, repeated and out-of-range slots (12 to 15), slot 0 in
       mid-frame, a dropped trigger frame, and ``STATUS.slot_error`` with
       write 1 to clear
   * - ``settings``
     - delay and enable changes between frames and with half a frame in,
       paths of stopped lanes at delays 5 and 41, a satellite switched off
       and on during an update, a delay above 41, and an enable in a
       trigger frame
   * - ``params``
     - every parameter word written and read back, and writes placed at
       several offsets around trigger frames and during updates
   * - ``extremes``
     - edge values that saturate gains, filters and the composite at both
       ends, and every Markov state
   * - ``ahb``
     - reset values, reserved bits, delay clamping, read-only registers,
       back-to-back transfers across both domains, and every kind of ERROR
       response
   * - ``resets``
     - the fabric reset during traffic with a write in the first cycle
       after it, compute resets in mid-frame and between frames with slots
       in the two ignored cycles, and both resets from the bus with half a
       frame in
   * - ``crossing``
     - each reset at its minimum length in each of the first 13 ``hclk``
       cycles of a write and of a read through the crossing, on a setting
       and on a parameter word, then a short stream
   * - ``running``
     - lanes stopped with taps in flight and restarted, a path dropped from
       a running lane, delays moved between 0 and 41, a satellite switched
       off and on, and parameter writes, all while the stream runs

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - figure
     - meaning
   * - ``composite_msps``
     - composite samples per microsecond over the longest run of composites
       that are 12 cycles apart (9.584 at 8.695 ns)
   * - ``latency_cycles``
     - largest distance from slot 11 to its composite sample, 8 when correct
   * - ``cycles``
     - ``clk`` cycles of the whole run
   * - the name of an ``F`` command
     - the value read, printed when the command runs

Running stream
~~~~~~~~~~~~~~

Every other run stops the sample stream at a ``Y`` before it changes
settings, so the taps of the old settings have left the lanes when the new
ones apply. The ``running`` run changes them while the stream runs, so that
lanes stop with taps in flight and the tap and pipeline terms of the lane
gate enable are exercised. Its generator, ``tests/cases/generate_running.py``,
builds the case with the classes of ``generate.py`` and makes the same
checks. You write the three files again with::

    python3 tests/cases/generate_running.py

and ``--check`` compares the committed files with a fresh generation.

A settings change is written behind an ``@`` on slot 0 of the frame before
the one that takes it. That frame has a gap after slot 0 that covers the
latest landing of the writes with 12 cycles to spare (45 cycles for one
write, 72 for two), and slots 1 to 11 and the next slot 0 follow at the full
rate. The writes therefore land before the next frame start at any bus
timing, and the last taps of the old settings are still in the lanes when the
new settings apply. Parameter writes need no gap, because they land before
the next trigger frame at any bus timing. The stream has no ``Y`` after its
start, and the run ends with a read-back under traffic.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - frame
     - change
   * - 132
     - path 1 of satellite 11 dropped, lane 1 runs on
   * - 136
     - delay of path 0 of satellite 11 from 0 to 41
   * - 140
     - lane 3 stops, with satellite 11 alone in its tap flag
   * - 146
     - lane 2 stops, with satellites 9 and 10 in its pipeline
   * - 150
     - ``POWER[11][0]`` halved and ``STEP[5][1]`` rewritten
   * - 196
     - lane 3 restarts, satellite 11 on path 3 at delay 5
   * - 204
     - satellite 8 switched off
   * - 212
     - delay of path 0 of satellite 11 from 41 to 0
   * - 220
     - satellite 8 switched on
   * - 226
     - scintillation ``b`` of satellite 3, ``LOS[1]`` and
       ``THRESHOLD[6][0]`` rewritten
   * - 262
     - delay of path 3 of satellite 11 from 5 to 0
   * - 270
     - lane 3 stops, with a tap at delay 0 alone in its tap flag
   * - 322
     - settings and ``STATUS`` read back

A settings change applies at the start of the frame listed. The parameter
writes start in the frame listed and are seen by updates 191 and 255, so they
reach the gains from frames 256 and 320. The run has 336 frames, 4,032
samples and 4,043 sample lines, and takes 8,746 ``clk`` cycles (76 us) in the
bench. It passes on the RTL, and under ``signoff run --only gatesim`` on the
synthesized and final netlists of the development build ``build/e3``, from
the three random starts and from all ones.

The lane stops are timed from the RTL. A sample on the port in cycle ``m``
sets the lane's ``tap_contributes`` in cycle ``m + 2`` and passes the four
flags that make up ``pipeline_busy`` (capture, operand, product and result)
in cycles ``m + 3`` to ``m + 6``. A slot 0 in cycle ``n`` applies its
settings at the end of that cycle, so ``lane_running`` falls in cycle
``n + 1``. At the full rate slot 11 of the old frame is then in the tap flag
and slots 7 to 10 are in the pipeline.

* Lane 3 carries only satellites 2 and 11. When it stops, the tap of slot 11
  is the only one in flight, so the tap term alone holds the gate open in
  cycle ``n + 1``, and the pipeline term alone in ``n + 2`` to ``n + 5``.
* Lane 2 carries only satellites 9 and 10. When it stops, slot 11 leaves the
  tap flag low, and the pipeline term alone holds the gate open in ``n + 1``
  to ``n + 4``.

The generator finds every lane stop from the model and the sample cycles,
prints what each lane holds, and fails unless one stop leaves a tap alone in
the tap flag and another leaves taps in the pipeline with none in the flag.
Each of these taps must have valid gains and a nonzero product, so that the
bench sees it when it is lost.

Stimulus
~~~~~~~~

The bench drives the sample port and ``rst_n`` from the sample stream
0.1 ns after the rising ``clk`` edge, and the AHB inputs 0.1 ns after the
rising ``hclk`` edge. Verilator can let a process woken by an edge update its
nonblocking assignments before the design's flops sample that edge, and the
offset avoids that race. ``hclk`` starts 3.001 ns after time 0, so that its
edges never meet a ``clk`` edge at the 8.695 ns period.

Both resets are held high for the first 100 ns and fall only then, so that
the power-up reset reaches the reset synchronizers as a real falling edge. In
simulation, flops behind a clock gate that stays closed during reset are
cleared by that edge alone, because a reset that is low from time 0 gives no
edge.

In gap, pause and reset cycles the sample port carries slot 15 and data
``0x800``. A sample taken without ``sample_valid`` therefore shows as a slot
error or a wrong sum.

The master ties ``hready`` to ``hreadyout``. Consecutive ``W``, ``R``, ``A``,
``E`` and ``F`` commands run back to back, and each address phase overlaps the
data phase of the transfer before it and is held through its wait states. In
the second cycle of an ERROR response the master replaces the waiting address
phase with IDLE and issues that transfer again afterwards. ``P``, ``N``, ``T``
and ``U`` run alone, with ``htrans`` IDLE during their data phase. Outside
its transfers ``hsel`` alternates between 0 and 1 in every ``hclk`` cycle, so
the slave must qualify a transfer by ``htrans``. A transfer that waits more
than 5,000 cycles fails the run.

After the reset of an ``X``, ``T`` or ``U`` command is released, the next
command starts one ``hclk`` cycle later, and ``N`` is placed in that cycle.
Because the slave ignores transfers in the two cycles after ``hresetn`` rises,
a read placed there returns 0 with OKAY. After a fabric reset (``H`` or ``B``)
a case must therefore idle for two cycles (``I 2``) before it can trust a read,
such as that of ``P 804 0 1``.

For ``T`` and ``U`` with ``H`` the bench drops the transfer at the first
falling ``hclk`` edge at which ``hresetn`` is low. A transfer that ends
before the reset is accepted with either response.

Further checks
~~~~~~~~~~~~~~

The bench also checks these rules of the specification in every cycle after
the power-up reset:

* ``composite_valid`` is never unknown.
* ``composite_i`` and ``composite_q`` change only with ``composite_valid``.
  While ``rst_n`` is low they hold or read 0, and after the compute reset
  they read 0 until the next composite sample.
* While ``hresetn`` is low, ``hreadyout`` is 1, ``hresp`` is 0 and ``hrdata``
  is 0.
* Outside the data phase of a transfer ``hreadyout`` is 1 and ``hresp`` is 0.
* An ERROR response is exactly one cycle with ``hresp`` 1 and ``hreadyout``
  0, followed by one cycle with both at 1.
* ``N`` completes with OKAY in its first data-phase cycle.

A run that has not ended after three times the cycle count of its sample
file, plus 200,000 ``hclk`` cycles (4 ms) for the bus script, fails with a
watchdog message. A ``Y`` or ``@`` that can never be met, and an expected
sample index beyond the end of the stream, fail at once.

Operand hold
------------

Disabled satellites and paths must hold their multiplier operands and
gain-file reads still. The four lanes are shared by the 12 slots, so the rule
applies per lane and per cycle. A sample that is on the sample port in cycle
``m`` loads the read select of lane ``p`` at the end of cycle ``m + 2`` and
the operand registers of lane ``p`` at the end of cycle ``m + 3``. Unless that
sample is a tap of a satellite that is enabled with path ``p`` enabled in the
sample's frame, the signals below must keep their value across that edge (a
cycle without a sample counts as a disabled tap).

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - signals of lane ``p``
     - in
     - held across the end of
   * - ``read_gain_i``, ``read_gain_q``, ``read_valid`` (lane ``p``'s read
       port)
     - ``gain_file``
     - cycle ``m + 2``
   * - ``operand_sample_i``, ``operand_sample_q``, ``operand_gain_i``,
       ``operand_gain_q``
     - ``path_lane``
     - cycle ``m + 3``

The checker ``tb/operand_hold_checker.sv`` asserts this at every falling
``clk`` edge after the power-up reset, using the settings that the design has
applied. The testbench top ``operand_hold_tb`` (``tb/operand_hold_tb.sv``)
wraps ``sailingship_ce_tb`` and connects the checker by hierarchical names.
The sign-off bench must not reach inside the design, and the netlists lack
these names, so this top runs on the RTL only and is not listed in
``design.json``. You run it with::

    tb/operand_hold.sh [CASE ...] [+hold=operands | +hold=reads]

It builds under Verilator into ``$BUILD_DIR/operand_hold``, plays the
``idle`` and ``partial`` cases unless you name others, and fails a run on a
failed assertion, on a bench failure, or when no cycle was checked. The
``+hold`` plusarg limits the check to the operands or to the reads.

A read port follows its row while nothing can change the row, and at an
edge that can change a row or a valid bit (a swap, a gain write or an enable
event) without a read of that lane, the port's value is copied into a hold
register of the lane, which the port then shows until the next read. A gain
swap of the row that a lane last read therefore never reaches its read port.
In release 1.1 a lane that did not run parked its read select on 15 instead,
which read zeros. That covered stopped lanes but not a running lane whose
next taps are disabled: in ``running`` the read select of lane 2 still
pointed at satellite 10, the swap at the end of frame 127 changed that row,
and ``read_gain_i`` of lane 2 changed from ``000`` to ``ff4`` in ``clk``
cycle 5665, at a tap of satellite 0 whose path 2 is disabled. The same
failure returns when the hold register is never loaded. The first run
of the check, before release 1.1 parked the selects, failed in ``partial``
the same way at every gain swap. ``make check-operand-hold`` plays ``idle``,
``partial`` and ``running``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - result with held read ports
   * - ``idle``
     - passes
   * - ``partial``
     - passes, with the reads and operands of lanes 0 and 1 changing in
       1,056 cycles and held in 4,623, and those of lanes 2 and 3 held in
       all 6,191
   * - ``running``
     - passes

The planted fault ``lane_ignores_enable`` loads every lane's read select in
every cycle, from whichever tap is in the pipeline, and shows it. The composite samples are
unchanged, since a lane adds only its contributing taps, so the bench still
passes. ``tb/operand_hold.sh partial`` fails with ``read_gain_i`` of lane 2
changed in ``clk`` cycle 3022, at the first tap of satellite 0, whose path 2
is disabled. Tying the operand clock gate open is not caught, because the
read port and the delay RAM output of a lane change only for its
contributing taps, so the operands see no new value.

Region gates
------------

``make check-region-gates`` (``scripts/check_region_gates.sh``) builds the
bench on the RTL under Verilator with ``tests/gating/region_gate_checker.sv``
around it, and plays ``idle``, ``partial``, ``workload`` and ``running``. At
every rising ``clk`` edge with ``scan_en`` low it checks the seven region
gates against what lies behind them:

* while a lane gate is shut, the lane's five stage-gate enables, its RAM's
  ``A_MEN`` and ``B_MEN`` and its pipeline flags (except ``capture_bypass``,
  which is read only with ``capture_contributes`` set) are low;
* while the gain-row gate is shut, every pending-row and active-row enable is
  low, and while the request gate is shut, every settings-word enable and the
  held-transfer enable are low;
* while ``busy`` is low, every gate behind the busy gate is shut and the
  multiply-accumulate's three valid flags are low.

It prints how many cycles each region gate was shut and open, and fails when a
region never shuts where it must: every lane in ``idle``, lanes 2 and 3 in
``partial`` and ``running``, and the gain-row, busy and request gates in every
run. The script also fails when the checker misses one of the 37 gates behind
the region clocks that it finds in the RTL.

The lane gate enable is ``lane_running[p] || tap_contributes[p] ||
pipeline_busy``. For each lane the checker also counts the cycles in which
the lane is stopped and its gate is open because of the tap term alone
(``tap_contributes`` high and ``pipeline_busy`` low) or the pipeline term
alone (the reverse). It prints both counts per lane and in total, and fails
``running`` when either total is 0. The other three runs never stop a lane
with a tap in flight, so their counts are 0.

``make check-region-gates`` on the RTL passes all four runs and gives these
counts in ``running``. They are the cycles worked out under Running stream:
one cycle of the tap term and four of the pipeline term at each stop of lane
3, and four of the pipeline term at the stop of lane 2.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - lane
     - tap term alone
     - pipeline term alone
     - open while stopped
   * - 0
     - 0
     - 0
     - 0
   * - 1
     - 0
     - 0
     - 0
   * - 2
     - 0
     - 4
     - 4
   * - 3
     - 2
     - 8
     - 10
   * - total
     - 2
     - 12
     - 14

To see the zero-count test fail, copy the three ``workload`` files over the
``running`` ones in a copy of the repository and run
``scripts/check_region_gates.sh running`` there. The bench passes and no
region gate check fails, but the run ends with::

    region gates: running, no lane gate was held open by the tap term alone
    region gates: running, no lane gate was held open by the pipeline term alone
    region gates: running, 10461 cycles checked, 2 failures

Three planted faults each remove one term of the lane gate enable. Each was
run in a copy of the repository, under ``signoff run --only bench`` and
``make check-region-gates``.

.. list-table::
   :header-rows: 1
   :widths: 22 16 18 44

   * - fault
     - term removed
     - bench runs that fail
     - first message of ``make check-region-gates``
   * - ``lane_gate_drops_running``
     - ``lane_running[p]``
     - ``partial``, ``gaps``, ``slots``, ``settings``, ``resets``,
       ``crossing``, ``running``
     - ``region gates: partial, lane 0 gate shut but RAM A_MEN is 1``
   * - ``lane_gate_drops_tap``
     - ``tap_contributes[p]``
     - ``running``
     - ``region gates: running, lane 3 gate shut but u_capture_gate enable
       is 1`` in ``clk`` cycle 5970
   * - ``lane_gate_drops_pipeline``
     - ``pipeline_busy``
     - ``running``
     - ``region gates: running, lane 3 gate shut but u_operand_gate enable
       is 1`` in ``clk`` cycle 5971

With ``lane_gate_drops_running`` the bench still passes ``workload``, where
every lane runs in every frame. With either of the two new faults the other
eleven runs pass, and ``running`` fails at the composite of sample 1679,
which is slot 11 of frame 139 and holds the last tap before lane 3 stops
(expected ``001b ffb5``, seen ``001a ffaa``). The pipeline fault is also caught by the
stop of lane 2 alone. With the first stop of lane 3 taken out of the case,
the bench fails at sample 1751 (slot 11 of frame 145) and the check with
``lane 2 gate shut but u_operand_gate enable is 1`` in ``clk`` cycle 6042.
The sign-off configuration lists the three faults with
``make check-region-gates`` as their command.

Mutants
-------

The sign-off's mutant check plays the bench runs against changed copies of
the RTL. On the RTL with the idle-power gates it kept one survivor, number 26,
which removes the reset of the active ``PATH_DELAY`` settings in
``control_registers``. On the RTL of release 1.1 the same mutation is number
27 and again the only survivor. No run can kill it, because nothing reads the active
delays before the first frame start that applies new settings, and that apply
loads the active ``SAT_ENABLE``, ``PATH_ENABLE`` and ``PATH_DELAY`` together
from the pending registers, which keep their reset. Until then every
satellite is disabled, so no lane runs and no tap reads a delay.

Spare cells
-----------

The place stage adds clusters of spare cells for later metal-only changes.
Each cluster holds one cell of every kind in ``SPARE_CLUSTER`` and the
``sg13g2_tielo`` ties that hold their inputs low, at most
``SPARE_TIE_FANOUT`` pins to a tie. The cells are named ``spare_NN_KIND`` and
``spare_NN_tieK``, and the tie nets ``spare_NN_lowK``.

``make check-spares`` (``scripts/check_spares.tcl``) reads the final
database, or the one that ``SPARES_DB`` names, and judges the items below.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - item
     - rule
   * - clusters
     - every cluster holds one cell of each kind, with the master that
       ``SPARE_CLUSTER`` gives, and all of its ties
   * - ties
     - each tie net is driven by its own tie alone and holds at most
       ``SPARE_TIE_FANOUT`` spare pins
   * - state
     - every spare cell is free (each signal and clock input on a spare tie
       net, no output connected) or used (connected into the logic)
   * - area
     - spare cells and their ties take 1% to 2% of the standard-cell area,
       counted with the spares and without fill and decap cells
       (``CORE_SPACER``) and macros
   * - distance
     - every placed standard cell, fill included, lies within 150 um of the
       outline of a complete cluster, measured from the cell's centre along
       x plus y
   * - scan
     - no spare flop has a pin on a ``scan_*`` net or reaches a ``SCD`` pin
       or ``scan_out`` port, and each free spare flop is clocked from a spare
       tie net and fed by no other flop

After a metal-only ECO some spares are used. The check lists them by name
and counts them, and a used cell still counts as present in its cluster. It
prints the clock net of a used spare flop instead of judging it. It also
prints the mix (kind, master, count, free count and area), the worst distance
to a cluster whose every kind is still free, and the figures
``spare_clusters``, ``spare_area_pct`` and ``spare_worst_distance_um``. The
last line is ``PASS spares`` or ``FAIL spares`` with the failed items. A
missing database or spare setting fails the check.

Note that the check finds spares by name alone and tells flops by their
``sg13g2_df`` and ``sg13g2_sdf`` masters. Input pins of other cells on a spare
tie net, such as those of a cell that an ECO retired, are counted and not
failed.

On the final database of the development build ``build/b7`` and on its ECO
layout ``build/b7-eco``, the check passed every item.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - item
     - result
     - figures (``build/b7-eco``)
   * - clusters
     - pass
     - 61 clusters, each with 13 cells and 4 ties
   * - ties
     - pass
     - 244 tie nets, each with at most 8 spare pins
   * - state
     - pass
     - every spare free or used; the ECO uses three ``sg13g2_buf_8``
   * - area
     - pass
     - 13,945 of 730,565 um2 of standard cells without fill, 1.91%
   * - distance
     - pass
     - worst 144.00 um, from ``FILLER_123_5167``
   * - scan
     - pass
     - 61 free spare flops clocked from a spare tie, none on a scan net

The first run of the check, on the placed database ``build/s1/place.odb``,
failed ``state`` and ``scan`` (the place stage tied only pins of use
``SIGNAL``, and OpenROAD gives the clock pins of ``sg13g2_dfrbpq_1`` and
``sg13g2_slgcp_1`` the use ``CLOCK``, so 122 clock pins were open) and
``area`` (2.06% of the placed cells, which lack the tree and hold buffers of
the final layout). The place stage now ties both uses (R5-1), and the share
is counted on the final database.

The planted fault ``spare_region_removed``
(``tests/faults/remove_spare_region.tcl``) removes every cluster whose middle
lies in the channel between the RAMs of lanes 0 and 1, from x 1605.16 to
2125.87 um and y 699.30 um to the top of the core. On the copy of
``build/s1/place.odb`` it removed clusters 36, 39, 43, 46 and 48, and the
check failed with::

    FAIL spares distance: worst distance 342.87 um from _44895_ to a complete cluster, limit 150 um

Base record
-----------

The base layout must rebuild exactly, so that a metal-only ECO starts from
the layout that was signed off. ``make base-record``
(``scripts/base_record.tcl``) reads the base's final database, or the one
that ``BASE_DB`` names, and writes two files into ``views/``, or into the
folder that ``BASE_RECORD_DIR`` names.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - file
     - contents
   * - ``sailingship_ce_instances.txt.gz``
     - every instance, fill, ties, spares and macros included, as name,
       master, origin x and y in database units and orientation, one per
       line and sorted by name, compressed with ``gzip -n -9`` so that its
       bytes are reproducible
   * - ``sailingship_ce_base.txt``
     - a header that names the command and the database, the instance count,
       the SHA-256 digest of the uncompressed list, and the versions that
       ``openroad -version``, ``yosys -V`` and ``klayout -v`` print

You run it on the release database and commit both files.
``make check-base`` builds the list again from the current base database and
prints both instance counts, both digests, the tool versions of the record
and of the installed tools, and up to 20 differing lines (``-`` for the
record, ``+`` for the rebuild). It ends with ``PASS base``, or with
``FAIL base`` on any instance that differs, on a record whose list does not
match its digest or count, and on a missing file or tool. A change of tool
version alone is printed and not failed. The record holds placement only, so
wiring and connections are left to the layout checks of the sign-off.
Until the record of the release build is in ``views/``, the check fails
because the record is missing.

A record of ``build/e3/final/final.odb`` written into
``build/spares/record`` holds 140,478 instances in 960,019 bytes, with digest
``3376e822675ea388527425b7c1d9999c0b6aec708180cd710d82709f23f895c5``, and
writing it twice gave identical bytes. The check passes on the same database.
The planted fault ``base_cell_moved`` (``tests/faults/move_base_cell.tcl``)
moves the first logic cell by name one site (0.48 um) to the east. On a copy
of that database the check failed with::

    - _29000_ sg13g2_nor2_2 1752000 427140 MX
    + _29000_ sg13g2_nor2_2 1752480 427140 MX
    FAIL base: 1 of 140478 instances differ from the record in build/spares/record, rebuilt list in build/spares/base/reports/sailingship_ce_instances.txt

Metal-only ECO
--------------

The ECO of a release is built by ``make metal-eco`` from the base's final
database into ``build/sailingship_ce-eco`` (see *Sailingship-CE
implementation plan*, Late changes) and signed off by
``signoff/sailingship_ce-eco.toml``. That configuration shares the modes,
scan, crossings and slack goals of the base in
``signoff/sailingship_ce.design.toml``, takes the base's synthesis as
``files.synth``, since a metal-only change keeps the logic, and holds the
base's cells, fill, pins and outline with ``[frozen]``. Its goals allow no
cell to be added, removed, moved or resized, and between 1 and 40 rerouted
nets.

``make check-eco-wiring`` (``flow/eco_wiring.py compare``) reads the ECO's
final database and the base's, and fails when a net that is not in
``rerouted_nets.txt`` (the touched nets and the held nets that the route step
freed) has other pins or other wiring than in the base, compared word by word
in the encoded wire, or when a net is new or gone. A supply net is compared
by its special wiring alone, since its pins follow the cells, which the
sign-off's ``frozen`` check holds in the ECO. The ECO stage runs the
same comparison when it splices the new wiring in. The base flow's last hold
step (``flow/eco_hold.sh``) uses the same route and splice scripts, with the
routed database before its delay cells as the reference, so it fails in the
same way if a net that it did not change is wired differently. ``make signoff`` runs
``check-floorplan`` (on the base's placed stages and the ECO's abstract),
``check-clock``, ``check-scan`` (through the ECO's final netlist against the
base's chain report), ``check-gating`` (on the ECO's final netlist),
``check-power``, ``check-spares`` and ``check-eco-wiring`` on the ECO layout,
beside the base's own checks.

The ECO configuration lists three planted faults of its own, because the
RTL, the bench and the check scripts are the base's and their faults run
with the base: ``eco_neighbour_unrouted``
(``tests/faults/move_eco_neighbour.py``) unroutes the first net that the
change left alone and must fail ``check-eco-wiring``,
``eco_clock_pin_delayed`` delays one flop's clock in the ECO layout and must
fail ``check-clock``, and ``eco_spare_region_removed`` removes the clusters
between the north lane RAMs from the ECO layout and must fail
``check-spares``.

Release 1.3 change of function
------------------------------

Release 1.3 is signed off by ``signoff/sailingship_ce-eco-saturation.toml``.
Its design is the patched copy that ``make saturation-source`` writes in
``build/sailingship_ce-eco-saturation/source``: the frozen RTL, model, case
generator and bench with the patches of ``eco/saturation/`` applied, the cases
generated again by the patched generator, and a ``design.json`` that names the
copy. The locked bench and cases stay as they are. The patched bench differs
from the locked one only in the folder that it reads its cases from. The new
stimulus sits in the existing runs ``extremes``, ``ahb`` and ``resets``,
because the bench is at its twelve runs. The generator fails unless
``extremes`` reaches frame sums of exactly -32769, -32768, -32767, +32767 and
+32768 on I alone and on Q alone and an out-of-range partial sum in a frame
whose sum is in range, unless each of the three runs reads the flag both set
and clear, and unless every STATUS read after the flag's first event has bit 4
in its mask. The flag's set, hold, clear by writing 1, no clear by writing 0,
a clear in the same cycle as a new clip, and the compute reset are all
played.

The configuration takes the synthesis of the patched RTL as ``files.synth``,
so ``equiv`` proves the ECO's netlist equal to the changed RTL, and holds the
release 1.2 layout's cells, fill, pins and outline with ``[frozen]``. Its own
planted faults act on the ECO's final database (``tests/faults/saturation_fault.tcl``):

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - fault
     - change to the layout
     - caught by
   * - ``saturation_q_term_dropped``
     - the -32768 term of ``composite_q`` bit 0 tied low at its AOI
     - ``equiv``
   * - ``saturation_clear_open``
     - the kept flag, which carries the clear term from the control
       registers, left open at the mux that forms the held term
     - ``gatesim`` (patched bench on the final netlist, ``extremes``)
   * - ``saturation_set_unframed``
     - the ``frame_last`` input of the framed term held high
     - ``equiv``

The own checks that simulate (``check-power``, ``check-reset-x``,
``check-operand-hold`` and ``check-region-gates``) run on release 1.3 from the
run root ``build/sailingship_ce-eco-saturation/root``, which
``flow/saturation_root.sh`` writes: it holds the copy's ``design.json`` with
the project's own paths and links to the copy's RTL, bench and cases and to
the rest of the project, so that the scripts, including the locked
``tb/operand_hold.sh``, run unchanged on the patched sources. The physical own
checks run as for release 1.2, with the chain report that the ECO stage
writes, and ``check-eco-wiring`` compares every untouched net with the
release 1.2 layout. That chain report keeps the base's ``wire_um`` figure in
each chain's header, which the flag's link does not update; ``check-scan``
reads only the lengths and the flops.

The change is shown both ways on gate-level netlists. The patched bench fails
on release 1.2's netlists (the base synthesis and the release 1.2 ECO
layout) in ``extremes``, ``ahb`` and ``resets`` at their first composite of
-32768 or below, and passes the other nine runs. The locked bench fails on
release 1.3's netlists in ``extremes`` alone, at its first former -32768
composite, because the locked bench masks every STATUS read to bits 3 to 0.
*Release 1.3 development run* gives the lines.

The rule that a new clip wins over a clear in the same cycle is played but
not observed: a clear that loses to the clip and a clear that wins leave the
flag set at the next clip either way, because ``extremes`` clips in every
frame while it clears, and a read that could tell them apart would have to
land in one exact cycle, which the generator cannot fix. ``equiv`` holds the
gates to the RTL, where the event term is ORed after the clear.
