Sailingship-CE design review
============================

The plan was reviewed against the requirements by readers who had no part in
writing it, working concrete cases through it. A second reading of the plan
added the cases R2-1 to R2-6, and a third reading, of the changes for idle
power (gates on the bus and status registers, an input register that loads
only what a running lane records, parked read selects), added R3-1 to R3-3.
A fourth reading, of the second level of region clock gates in release 1.1,
given only the requirements and the changed clock sections of the plan, added
R4-1 to R4-7. The plan of release 1.2 (spare cells in the base and a
metal-only ECO on it) had a reading before it was taken up, which gave DR-14
to DR-18, and a fresh reading of the spare plan and the ECO stage, before the
base was built, gave the R5 cases. The ``running`` bench run written for
release 1.2 found the case T5-1, and the development builds of release 1.2
found T5-2 to T5-4. The plan of release 1.3 (symmetric output saturation and
the sticky ``STATUS.output_saturated`` bit, as a functional metal-only ECO on
the release 1.2 layout) had one reading before it was taken up, against the
requirements, the repository as released in 1.2 and the sign-off's notes,
which gave DR-19 to DR-23. Nothing was run for that reading, so the slack
and distance figures in its cases are estimates.

Each row gives the failing case, its severity, the fix now in the
specification, and the bench run, timing check or flow run that covers it.
Bench runs are named by their ``+test`` argument (*Sailingship-CE
verification*, Runs). Every bench run named here passes on the RTL and, in
the sign-off gate-level runs, on the synthesized and the final netlist of the
release 1.1 run (*Release 1.1 run*).

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - the gain swap happens when an update ends, so a stream with gaps
       changes gains at another composite sample than the same stream
       without gaps
     - high
     - the active bank is loaded at the next trigger frame, with a sticky
       overrun bit if the update has not ended
     - ``gaps`` (composites equal to the gap-free stream, checked in the
       generator and against the design)
   * - DR-2
     - a pipeline that stalls on a gap strands the last composite when the
       stream stops after slot 11
     - high
     - bubbles travel with a valid bit; only counters, history counts and the
       accumulator hold
     - every run checks the composite 8 cycles after its slot 11; ``gaps``
       stops the stream after slot 11 and has gaps of 1 to 20 cycles
   * - DR-3
     - the first update reads state RAM that was never written, and a compute
       reset leaves old state behind
     - high
     - per-satellite start-from-zero flags, set by reset and by an enable
     - gate-level runs from random memory (``signoff`` gatesim); ``resets``
       compares with the model after a compute reset in mid-traffic
   * - DR-4
     - a reset of one domain changes crossing data, writing 0 to address 0 or
       returning 0 with OKAY
     - high
     - holding registers without reset; compute-in-reset flag; ERROR for a
       transfer that is not acknowledged
     - ``crossing`` (each reset in each cycle of a write and a read),
       ``resets`` (access in the first cycle after each reset)
   * - DR-5
     - a path of a stopped lane, enabled at delay 5, reads lane RAM words
       that were never written
     - high
     - running lanes write every enabled satellite; per-lane history count
     - ``settings`` (a stopped lane's path enabled at delays 5 and 41)
   * - DR-6
     - a fabric write during an update is seen by some satellites and not by
       others, and an enable written mid-update shifts the LFSR sequence
     - high
     - parameter writes held until the update ends; enables latched at the
       trigger frame
     - ``params`` (parameter and enable writes at offsets into an update)
   * - DR-7
     - noise sums and phase advances on the one multiply-accumulate overrun
       768 cycles
     - medium
     - own noise and phase adders; 47 products per satellite, counted in
       multiplier cycles
     - ``workload`` prints ``update_cycles`` and reads ``update_overrun``
       as 0
   * - DR-8
     - a 300 um central column holds the gain file and the writer at 77 to
       82%
     - high
     - lanes 1 and 3 flush east, a column of about 465 um
     - density by band and the trial global route of the first placement in
       *Trial placement at four paths* (56% at most, no overflow); no map image
       is committed
   * - DR-9
     - a fully registered slave cannot insert a wait state or the two-cycle
       ERROR in the first data-phase cycle
     - high
     - address-phase inputs decoded straight into the output flops
     - ``ahb`` (wait states and ERROR cases); AHB input slack in ``func``
   * - DR-10
     - lane RAM input hold at the slow corner fails by about 0.65 ns
     - medium
     - hold budget at the RAM pins, tied masks, RAM clocks from the leaves of
       their drivers, room for delay cells
     - hold slack at every corner in ``signoff``: +0.210 ns slow, +0.047 ns
       fast in ``func`` and ``shift``, with delay cells from the route stage
       and the ECO; each RAM clock is trimmed to its registers' arrival
   * - DR-11
     - two gating levels on the east end exceed the 2.7 ns insertion limit
     - medium
     - one gate on any clock path; trunk stage count derived in the plan
     - ``make check-clock``: 2.33 ns insertion and 0.554 ns skew at slow,
       over every register and RAM clock pin, on the release rebuild
   * - DR-12
     - per-satellite coefficients need 288 parameter words against 256
     - medium
     - shared diffuse coefficients and line-of-sight factors; 210 words at
       four paths
     - ``params`` writes and reads back every parameter word
   * - DR-13
     - a fifth lane RAM has no place in the floorplan
     - low
     - the floorplan is drawn for the chosen ``PATHS``
     - floorplan at ``PATHS = 4``, held by ``make check-floorplan``
   * - DR-14
     - an ECO checked only with ``--only`` ends SIGNOFF PARTIAL and leaves out
       ``structure``, ``gatesim``, ``clocks`` and its goals, so a retired
       buffer with a floating input, or one still on its net, would pass
       ``frozen``, ``equiv``, ``rtl`` and ``lvs``; a ``make signoff`` that runs
       only the base never rebuilds the ECO
     - high
     - ``make signoff`` builds the base, then the ECO from it, and runs both
       configurations whole with ``--release`` and the own checks on both
       layouts; retired cells get their inputs tied; the hand-off views come
       from the ECO layout
     - the release run of both configurations
   * - DR-15
     - the router also moves neighbouring wires and the clock trunks, and the
       tree has 0.215 ns of insertion and 0.152 ns of skew to spare, which
       only the own clock check measures
     - high
     - the touched nets are routed in a scratch session in which every other
       net is a special net; a held signal net that blocks a pin is freed by
       name for a further round, a clock net never, and the stage fails when
       any other net's wiring differs from the base in one word
     - ``check-eco-wiring`` with its planted fault
       ``eco_neighbour_unrouted``, and ``check-clock`` on the ECO layout
   * - DR-16
     - a later ECO rebuilds the base, a changed stage script moves a few
       cells, and its ``frozen`` check compares against that rebuild and
       passes while its metal no longer fits the released base
     - high
     - a sorted list of every base instance with master, place and
       orientation, its digest and the tool versions in ``views/``;
       ``make check-base`` fails when the rebuilt base differs
     - ``check-base`` in the release run, and its planted fault
       ``base_cell_moved`` (one cell moved by one site)
   * - DR-17
     - an ECO net rerouted 150 um to a spare breaks the antenna rule, and no
       cell may be added and ``base_layers`` keeps the fill, so no diode can
       be placed
     - medium
     - two antenna diodes in every spare cluster, tied like the other spare
       inputs, for the ECO to connect
     - the ``antenna`` check of the ECO configuration
   * - DR-18
     - the worst path had 54 ps over the release's +0.10 ns floor; synthesis
       merges equal registers, so operand copies collapse and the buffer
       chain returns, and kept copies of 24 operand bits in four lanes would
       cost about 0.56 mW at full load against 0.41 mW left
     - medium
     - no register copies; the spares leave the base's worst path where it
       was, and the ECO gives that path's fanout to spare strong buffers
     - the worst-path excerpt and the full-load figure of the release run
   * - DR-19
     - a frame sum of exactly -32768: a detector of 0x8000 on the composite
       register's D needs 15 inputs per channel, about 30 two-input spares,
       against about ten NAND2 and ten NOR2 in the accumulator's column, so
       most would come from the lane bands 300 to 700 um away; in series
       with the clamp select behind the adder's last bits it would add an
       estimated 2 to 3 ns on a path whose slack no record gave
     - high
     - the stage notes the slack of every ``composite_i`` and
       ``composite_q`` D on the release 1.2 layout first; the term is
       ``frame[19] AND (negative overflow OR bits 14 to 0 zero)``, a zero
       test of 14 two-input spares per channel beside the carry, joined with
       the existing clamp net at the last gate; each gate takes the nearest
       free spare that can serve its function, placed from the register back
       so that the late end of the tree gets the nearest spares; the finding
       held: after three attempts the bit-0 registers still miss setup by
       1.313 ns (I) and 0.517 ns (Q), because 28 logic spares lie within
       200 um against about 40 gates, and the miss stays open
     - the composite endpoints' slack before and after in the release
       record of release 1.3 (its development run), and the sign-off slack
       of the release 1.3 layout, which fails
   * - DR-20
     - the flag flop's clock pin joins a clock leaf that already has 8
       sinks, and the sign-off holds the fanout limit of 8 on clocks too, so
       ``electrical`` fails, and the same holds for the reset and
       scan-enable nets; the rerouted leaf moves hold at its other sinks,
       with fast hold at +0.047 ns on the release 1.2 layout; a mux2 in front
       of D alone leaves the chain as it was
     - high
     - clock leaf (ungated), reset and scan-enable nets with at most 7 loads,
       nearest the flop; the stage fails on a touched net over the fanout
       limit; arrival and hold of every sink of each rerouted clock net
       before and after; the flop is stitched into chain 7 between two
       neighbouring ``clk`` flops, and the next flop's scan input moves to
       its output
     - ``electrical`` and hold in the release 1.3 sign-off, ``make
       check-clock`` on the release 1.3 layout and ``make check-scan``
       shifting through the stitched flop, and the clock-sink report of
       ``make clock-sinks``
   * - DR-21
     - the bench is at its limit of twelve runs, so a new run fails the
       ``design`` check; the locked bench stops at its first mismatch and
       masks its ``STATUS`` reads to bits 3 to 0, so on the release 1.3
       netlist only ``extremes`` would fail and no read of bit 4 could fail
     - medium
     - the new cases go into ``extremes``, ``ahb`` and ``resets`` of the
       patched copy, and every ``STATUS`` read after a flag event takes bit
       4 in; the evidence is that the locked bench fails ``extremes`` on the
       release 1.3 netlist at its first 0x8000 composite, and that the
       patched bench fails on the release 1.2 netlist
     - the evidence runs in *Release 1.3 development run*, and the mutants of the
       patched RTL in the release 1.3 configuration
   * - DR-22
     - the composite register's D follows the frame sum in every cycle, so a
       partial sum of +40,000 at slot 6 in a frame that ends at +1,000 would
       set the flag, and the accumulator registers have no reset, so a random
       frame sum before the first frame could set it in gate-level
       simulation
     - medium
     - the set term is the clip of I or Q AND ``frame_last``, in the RTL
       patch and in the gates; the flag flop sits in the accumulator's
       column, and its output and clear term are carried to the control
       registers through spare ``sg13g2_buf_8`` at most 450 um apart
     - the partial-sum case and the ``STATUS`` read after reset in the
       patched cases, and gate-level simulation of the patched bench
       (``gatesim`` of the release 1.3 configuration)
   * - DR-23
     - the release 1.2 configuration compares its rebuilt models with
       ``views/``, so once the release 1.3 views are there it fails
       ``rebuilt`` in ``make signoff``; the ECO scripts read ``BASE_DIR``,
       which named the base, so the release 1.3 stage would start from and
       compare with the base, not the release 1.2 layout
     - medium
     - the release 1.2 layout's abstract and models go to
       ``views/release_1_2/`` (``make views-commit-release-1-2``), to which
       its configuration points; the release 1.3 configuration compares
       ``views/``; the release 1.3 stage and its wiring check take the
       release 1.2 build as ``BASE_DIR``
     - ``rebuilt`` passing in all three configurations of the release run,
       with release 1.2's models in ``views/release_1_2/``
   * - T5-1
     - in ``running`` lane 2 runs while its next taps are disabled, its read
       select still points at satellite 10, and the gain swap at the end of
       frame 127 changes that row, so ``read_gain_i`` of lane 2 changes from
       ``000`` to ``ff4`` in ``clk`` cycle 5665 at a disabled tap; parking
       the select on a stopped lane did not cover a running one
     - medium
     - at an edge that can change a row or a valid bit without a read, each
       read port copies its value into a hold register of its own and shows
       it until the next read; a first version that loaded the register at
       every read cost 0.7 mW at full load, over the full-load limit
     - ``make check-operand-hold``, which now plays ``running``
   * - T5-2
     - the scratch session held each net's paths and vias but not the
       router's patches, which the path walk leaves out, so the ECO's new
       wires on ``build/b2-eco`` came too close to five patches and the
       sign-off ``routing`` check found five Metal2 spacing violations that
       the scratch router had not seen
     - high
     - the held shapes include every patch, placed from the encoded wire
     - the sign-off ``routing`` check of the ECO configuration, which then
       passed 6 of 6
   * - T5-3
     - a net that the ECO rerouted to a spare 194 um away broke the antenna
       rule on Metal3 (ratio 227.85 against 200) at ``fanout7824/A``
     - medium
     - the route step checks antennas on the routed nets, and the stage runs
       the change again with the nearest free spare diode joined to each
       such net beside the named pin, at most three passes
     - the ``antenna`` check of the ECO configuration
   * - T5-4
     - on ``build/b4`` fast hold was +0.006 ns at lane 1's RAM
       ``A_DIN[20]``, under the release's 0.03 ns: the base ECO buffered the
       long net behind a hold delay cell, its pad step looked hold endpoints
       up among register pins alone, so no RAM input was ever padded, and the
       pin read over 0.12 ns on the repair session's parasitics, which had not
       seen the split net routed again
     - medium
     - a last step (``flow/eco_hold.sh``) reads the parasitics extracted
       from the routed block, gives every pin under 0.045 ns at fast one
       delay cell, and routes only the changed nets with every other net
       held and compared, adding a diode where a routed net breaks the
       antenna rule; a plain incremental route there moved the clock trunks
       and took skew from 0.400 to 0.641 ns. The first pad step still finds
       no RAM input, and is left so: a trial that let it find them, with
       0.12 ns of margin, missed this pin, whose estimate was over 0.12 ns
     - the sign-off ``slack`` check and the hold goals of both
       configurations in the release run
   * - R5-1
     - the place stage tied only pins of use SIGNAL, and the clock pins of the
       spare flops and clock gates are of use CLOCK, so 122 clock pins were on
       no net and ``signoff --early`` failed ``constrained`` with 61
       unclocked registers
     - high
     - every input of use SIGNAL or CLOCK is tied, 27 pins a cluster on four
       ties
     - ``make check-spares`` (every spare input on a spare tie) and
       ``signoff --early`` in CI
   * - R5-2
     - ``dont_touch`` was set before ``global_connect``, which skips such
       cells, so 976 spare cells had no supply and every later stage kept
       skipping them, while the stage still passed its grid check
     - high
     - the place stage joins the spares to the supplies before it marks them
     - the sign-off ``grid`` and ``lvs`` checks on the base and the ECO
   * - R5-3
     - nothing held the release's slack margins: the sign-off's own bar is
       zero, and a stored rebuild had passed with 0.023 ns of shift hold
     - high
     - four goals in both configurations: setup at least 0.10 ns at the slow
       corner and hold at least 0.03 ns at the fast corner, in both modes
     - the sign-off ``goals`` check of both configurations
   * - R5-4
     - the change named one register, while the worst path has moved between
       rebuilds, so on another base it would rewire a path that is not the
       worst, and it never failed when it found no buffer
     - medium
     - the change takes the base's worst setup path as measured, fails when
       that path has no ``sg13g2_buf_1``, and the ECO has a goal of at least
       one rerouted net
     - ``make metal-eco`` log (``reports/metal_eco.txt``) and the ECO's goals
   * - R5-5
     - ``replace_with_spare`` moved only signal pins, so a spare clock gate
       would have lost its clock, and retired cells were never offered again
     - medium
     - clock pins move too, and any cell of a kind's master that is free
       (inputs on spare ties, output open) serves as a spare; the plan says
       that a spare flop cannot stand in for a scan flop
     - the stage's own run on the release change; the plan, Late changes
   * - R5-6
     - the wiring splice stopped on a net with the trunk's non-default rule,
       so a change on a clock net could not be routed
     - low
     - the splice gives a path its rule from the step after it
     - a trial that rerouted ``clk`` with its rule and a signal net on the
       release 1.1 layout, with 44,989 other nets unchanged
   * - R5-7
     - the plan assumed three-row clusters, but legalization spreads them
       over 21 to 34 um and six to eight rows, and the nearest cell of one
       kind can be 170 um away
     - low
     - the plan states the placed shape and that the distance is measured to
       a cluster's outline
     - ``make check-spares`` on the final databases
   * - R5-8
     - the spares are 2.06% of the standard-cell area when they are
       inserted, over the 2% budget until later stages add cells
     - low
     - the share is judged on the final database, where later stages have
       added the tree, repair and hold buffers, and the plan says so
     - ``make check-spares`` on the final databases
   * - R5-9
     - the ECO stage never failed on routing violations or antennas, and a
       spare diode needs a second routing pass that it does not have
     - low
     - the route step fails on any violation; antennas are left to the
       sign-off ``antenna`` check, and a diode is connected by a second ECO
       round if that check fails
     - the ECO's ``antenna`` and ``routing`` checks
   * - R5-10
     - a plain ``connect`` without ``touch`` in a change keeps the base's
       wiring on a net with new pins, which the wiring comparison passed
     - low
     - the comparison also fails on any untouched net whose pins differ from
       the base
     - ``check-eco-wiring``
   * - R2-1
     - after a compute reset in mid-traffic the writer's slot counter starts
       at 0 while the generator is at slot 7, so every sample is assigned to
       the wrong satellite
     - high
     - after a reset or a slot error the engine drops the partial frame and
       waits for slot 0
     - ``resets`` (stream resumes at slot 7), ``slots``
   * - R2-2
     - a settings write while a frame is half done and the stream has stopped
       either hangs the bus or applies in mid-frame
     - high
     - settings are taken at once into a pending copy and applied at the next
       frame start
     - ``settings`` (write during a half frame with the stream stopped)
   * - R2-3
     - the asynchronously set compute-in-reset flag reaches the AHB state
       machine and output flops through different delays
     - high
     - the flag passes two more ``hclk`` flops before any AHB logic; the
       sample port follows the compute domain's own synchronized reset
     - ``crossing``; ``signoff`` crossings check
   * - R2-4
     - a newly enabled satellite is sent with old or undefined gains for up
       to 127 frames
     - high
     - pending-valid and gains-valid bits per satellite, cleared by reset and
       by an enable
     - ``settings`` (newly enabled satellite silent until its gains)
   * - R2-5
     - a satellite disabled and enabled during an update gets a mixture of
       old and zero state
     - medium
     - start-from-zero flags latched with the enables at the trigger frame
     - ``settings`` (disable and enable during an update)
   * - R2-6
     - a compute reset during a parameter write can corrupt another word
     - medium
     - the parameter RAM is undefined after a compute reset and software
       refills it
     - ``resets`` and ``crossing`` refill before enabling; the model refuses
       undefined words
   * - R3-1
     - a lane that has not run while a satellite was enabled starts when a
       path of that satellite is enabled, and reads a delay-line word that
       it never wrote (from the satellite's history count alone)
     - high
     - none needed: every lane keeps its own history count of frames run
       without a break, and a tap needs its delay within both the
       satellite's and the lane's count (Paths and taps in
       *Sailingship-CE interface*), which the model follows
     - ``settings`` (paths enabled on stopped lanes 2 and 3 at delays 5 and
       41, lane 3 restarted); gate-level runs from random RAM contents
   * - R3-2
     - the input register decides at slot 0 from the settings of the ending
       frame, so a frame that new settings start could lose its slot 0
     - medium
     - none needed: slot 0 loads while a lane runs or settings are pending,
       and the apply at that frame start uses the same registered pending
       flag, so a frame that starts new settings always has its slot 0; a
       write in the cycle of slot 0 applies at the next frame
     - ``settings`` (settings written in a half frame), ``crossing``
       (settings writes cut by slot 0)
   * - R3-3
     - a settings write lands on the edge that applies earlier settings, and
       a clear of the pending flag would leave it unapplied
     - low
     - none needed: a write sets the pending flag ahead of the clear at
       frame start, so it applies at the next frame start
     - ``settings``, ``crossing``
   * - R4-1
     - an update whose ``busy`` falls while the multiply-accumulate still
       holds an operation would lose its last result at a stage gate that the
       busy gate has stopped
     - high
     - none needed: every stage gate of the multiply-accumulate already had
       ``busy`` in its enable in release 1.0, so the busy gate removes no
       edge that those gates pass, and no run shows a valid flag set after
       ``busy`` falls
     - ``check-region-gates`` (no valid flag high while ``busy`` is low, in
       ``idle``, ``partial`` and ``workload``); every update's gains compared
       bit for bit in ``workload``, ``gaps`` and ``settings``
   * - R4-2
     - a lane whose RAM was not written while it stood still is started, and
       its first taps read words that were never written
     - high
     - none needed: the tap needs its delay within the lane's own history
       count, which restarts while the lane does not run (R3-1)
     - ``settings`` (paths enabled on stopped lanes 2 and 3, lane 3
       restarted)
   * - R4-3
     - a second gate on some paths adds about 0.2 ns of insertion, and the
       builder's delay chains, which line up the mean arrival of each gated
       tree, pushed the latest sink to 3.07 ns at the tree stage of the first
       trial, over the 2.7 ns limit, with 559 nets to trim
     - high
     - the tree stage takes out the delay buffers nearest the sinks on the
       path of the latest sink until it has none, then trims the early
       sinks; the trial then gave 2.68 ns and 0.50 ns of skew at the tree
       stage with 34 nets to trim
     - ``check-clock`` and the sign-off's clock checks on the final layout
       (*Release 1.1 run*)
   * - R4-4
     - a region enable stuck at 1 changes no register, so the bench cannot
       see it, and a lane RAM access with its lane gate shut would be lost
       without a bench failure in a run where the output does not depend on
       it
     - medium
     - an own check of every region gate against the enables, RAM enables
       and flags behind it
     - ``check-region-gates``; its planted fault ``lane_gate_drops_running``
   * - R4-5
     - the plan's insertion budget and the gate delays disagree (0.30, 0.2
       and 0.17 ns), and it had no row for a second gate
     - low
     - the budget has a row for the region gate and a total of 2.52 ns
     - *Sailingship-CE implementation plan* (Clock trunk)
   * - R4-6
     - the plan still said that the lane pipeline flags run on the free
       clock, that no register sees a different clock, and that the tree
       ahead of the gates costs the same in every load
     - low
     - the text now says that the lane flags and RAM sit behind the lane gate
       and lose edges there, and gives the cost of the tree for release 1.0
       only
     - *Sailingship-CE implementation plan* (Clocks, resets and test; Clock
       tree)
   * - R4-7
     - the ``hclk`` root delay for shift was set to the mean ``clk`` arrival
       of release 1.0, and the region gates move that mean
     - low
     - none needed: the tree stage measures the mean arrival of both clocks
       on the built tree and delays the ``hclk`` root until they match
     - ``shift`` timing in the sign-off at both corners
