Release 1.3 development run
===========================

Release 1.3 adds symmetric output saturation and the sticky
``STATUS.output_saturated`` bit as a metal-only change of function on the
release 1.2 layout. This record covers the development builds of commit
``57221c7``'s flow. The release run, ``make signoff`` from a clean checkout,
has not been made yet, and release 1.3 is not signed off: three different
attempts at the gate-level change left the composite bit-0 registers short of
setup at the slow corner, and the best of them misses by 1.313 ns.

All figures below come from ``build/sailingship_ce-eco-saturation``, built
by ``flow/metal_eco.sh`` at eight threads from
``build/sailingship_ce-eco``, the development build of the release 1.2 ECO
layout that equals the release (``runs/release_1_2.rst``), and from the
sign-off run ``signoff run signoff/sailingship_ce-eco-saturation.toml
--record`` (signoff 1.6d) on that build.

Before the change
-----------------

The stage notes the setup slack of every composite register input at slow
on the release 1.2 layout, with its extracted parasitics, and counts the free
spares within 200 um of the composite registers and the gates that drive the
two frame sums, which span (1623, 30) to (2086, 129) um:

.. code-block:: text

   composite_i D slack  1.956 1.952 1.944 1.797 2.034 2.165 2.137 2.168
                        2.244 2.186 2.260 2.027 2.011 2.224 2.133 2.775   (bits 0 to 15)
   composite_q D slack  1.774 1.727 1.687 1.815 1.820 1.817 1.777 2.083
                        1.713 1.781 1.589 1.932 1.908 1.722 1.758 2.846
   before: inv    sg13g2_inv_1       5 free within 200 um
   before: buf    sg13g2_buf_8       5 free within 200 um
   before: nand2  sg13g2_nand2_1     6 free within 200 um
   before: nor2   sg13g2_nor2_1      6 free within 200 um
   before: aoi21  sg13g2_a21oi_1     5 free within 200 um
   before: oai21  sg13g2_o21ai_1     5 free within 200 um
   before: xor2   sg13g2_xor2_1      6 free within 200 um
   before: xnor2  sg13g2_xnor2_1     5 free within 200 um
   before: mux2   sg13g2_mux2_1      6 free within 200 um
   before: flop   sg13g2_dfrbpq_1    5 free within 200 um
   before: gate   sg13g2_slgcp_1     5 free within 200 um
   before: diode0 sg13g2_antennanp   10 free within 200 um
   before: diode1 sg13g2_antennanp   10 free within 200 um

Arrival at slow of the frame-sum bits on that layout, in ns:

.. code-block:: text

   i: 0=4.98 1=5.09 2=5.37 3=5.54 4=5.70 5=5.92 6=6.10 7=6.22 8=6.10 9=6.35
      10=6.62 11=6.79 12=6.49 13=6.60 14=6.71 15=6.73 19=6.72
   q: 0=4.85 1=5.00 2=5.26 3=5.38 4=5.54 5=5.69 6=5.87 7=5.94 8=5.75 9=5.96
      10=6.30 11=6.37 12=6.09 13=6.27 14=6.30 15=6.47 19=6.71
   clamp roots 6.89 to 7.01

Exactly -32768 is told apart from -32767 only by a zero test of bits 14 to 0,
15 inputs a channel. With two-input spares that is 14 gates a channel, and
the change needs about 40 logic spares with the flag, against 28 two-input
logic spares (NAND2, NOR2, A21OI, O21AI and MUX2, one of each a cluster)
within 200 um.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - attempt
     - change
     - result at slow
   * - 1 (``83250da``)
     - one zero tree of 15 bits a channel, placed from the register back;
       the flag's set term four gates after the -32768 terms; carried nets
       buffered at even steps
     - setup -7.953 ns (flag D), ``composite_q[0]`` -6.035 ns,
       ``composite_i[0]`` -2.544 ns, the flag's crossing path -0.27 ns
       against its maximum delay; ``equiv`` and ``gatesim`` (24 of 24) pass
   * - 2 (a change script between ``adc8d05`` and ``57221c7`` that was not
       committed)
     - bits 0 to 7 in a zero test of their own, joined with bits 8 to 14 two
       gates ahead of the clamp; the -32768 terms two gates from the flag's D;
       the carried nets' first buffer beside their driver
     - setup -3.586 ns (``composite_q[0]``), ``composite_i[0]`` -3.306 ns,
       flag D -2.697 ns; every other check that ran passed
   * - 3 (``57221c7``)
     - the channel whose bit-0 select lies nearer a free AOI first, the last
       four gates of each channel beside its AOI, and a spare ``buf_8``
       beside every size-1 spare that drives over 150 um
     - setup -1.313 ns (``composite_i[0]``), ``composite_q[0]`` -0.517 ns,
       flag D +0.231 ns, every other composite bit +0.34 to +2.32 ns

In attempt 1 the frame sum bits drove wires of up to 600 um to spares in
clusters at y = 334 and 489 um, across the south lane RAMs' rows, and each
size-1 spare on the way drove 300 to 600 um (0.8 to 1.7 ns a stage). The
``frame_last`` flop drove a 260 um stub to its first carry buffer, which
slowed the frame sum itself. Attempt 2 kept the late bits near, but its early
tree spread over five clusters, and the stages that came back to the
register still drove 300 to 500 um. Attempt 3 keeps the late end of each
channel in one cluster (``composite_q``: cluster 40, ``composite_i``:
cluster 44) and buffers the long nets, and its worst path now runs from
``frame_i[1]`` through a NOR2 in cluster 51, 534 um away, which found no free
buffer within 60 um (1.52 ns), and on through clusters 37, 41, 49 and 44:

.. code-block:: text

   ^ frame_i[1]       _29668_ (xor2_1)        6.220   0.097 pF
   ^ spare_51_nor2/Y  (nor2_1)                7.738   0.105 pF
   v spare_37_oai21/Y (o21ai_1)               8.215
   v spare_37_buf/X   (buf_8)                 8.467
   ^ spare_41_aoi21/Y (a21oi_1)               9.210
   v spare_44_aoi21/Y (a21oi_1)              10.664
   ^ _29712_/Y        (nand2_1)              11.140
     composite_i[0] D required                9.832   slack -1.313

The extra load on the frame sum bits also takes the other composite bits from
+1.59 to +2.85 ns down to +0.34 to +2.32 ns. What limits the change is the
spare provision: one cell of each kind a cluster, clusters 150 to 300 um
apart, and size-1 logic spares. A variant that gathered the early zero test round its last gate, let
the two channels take turns within each level and looked 120 um for a strong
buffer was placed but not routed, because its late NORs still landed 324 to
399 um from their frame-sum bits and its early NORs 240 to 366 um from their
last gate. Closing the miss needs more logic spares near the accumulator,
which only a new base can give.

Change as built
---------------

``eco/saturation.changes`` is the change list of attempt 3, 79 cells: 74
spares used (11 NOR2, 10 A21OI, 8 O21AI, 5 NAND2, 7 MUX2, 1 inverter, 24
``buf_8``, 7 antenna diodes and the flop ``spare_40_flop``), the two bit-0
select NAND2 retired with their inputs tied, and three cells rewired (the
bit-0 output NAND2 of ``composite_i``, which now takes its AOI through a
spare buffer, the AOI22 of ``request_rdata[4]``, and the scan input of
``u_accumulator.accumulator_q[4]``). The route step took four passes: the
first freed 12 held neighbours over three rounds and left five antenna
violations, and the next three each joined spare diodes to the nets named
(five, one and one). ``rerouted_nets.txt`` lists 177 nets, the 165 touched
nets and the 12 freed neighbours, of which the sign-off's ``frozen`` check
counts 174 with wiring other than on the release 1.2 layout.
``eco/saturation.blocked`` leaves out the two spares that the router of
attempt 1 could not reach.

The flag flop ``spare_40_flop`` is clocked from ``clock_slew_net9640``,
reset from ``net7637`` (4 loads each before) and its scan mux select is on
``net8958`` (5 loads before). It joins scan chain 7 after position 414,
before ``u_accumulator.accumulator_q[4]``, and the chain has 666 flops.
``make clock-sinks`` gave, for the rerouted leaf:

.. code-block:: text

   release 1.2 layout                        release 1.3 layout
   sink                   arrival  hold      arrival  hold
   spare_40_flop          -        -         2.129    1.450
   u_adder.sum_active     2.119    1.125     2.129    1.123
   u_accumulator.frame_first  2.119  1.122   2.128    1.122
   u_accumulator.first_delay[3] 2.118 1.121  2.128    1.120
   u_accumulator.composite_valid 2.121 1.359 2.130    1.355

Sign-off run
------------

``signoff run signoff/sailingship_ce-eco-saturation.toml --record`` on the
attempt 3 layout gave SIGNOFF FAIL with 29 checks passed and ``levels`` not
applicable. ``slack`` and ``goals`` failed on the setup miss:

.. code-block:: text

   FAIL  slack  fail setup/func/slow_1p08V_125C: -1.3135 ns (at least 0),
                u_accumulator.frame_last$_DFF_PN0_/Q to u_accumulator.composite_i[0]$_DFF_PN0_/D;
                3 of 11090 endpoints miss, by 2.55 ns in all
   FAIL  goals  fail setup_slack_func_slow_1p08V_125C_ns: -1.3135 (at least 0.1)

``faults`` failed too, because the fault script still named two nets of
attempt 1's change. With the names of attempt 3 (commit ``a0c9e6a``), the
whole configuration ran again without ``--record`` and gave SIGNOFF OPEN:
31 checks passed, ``slack`` and ``goals`` open on the rows of
``signoff/pending``, ``levels`` not applicable, and ``record`` equal to the
recorded figures. The faults were caught as listed: ``saturation_q_term_dropped`` and ``saturation_set_unframed`` by
``equiv`` (the next state of ``composite_q[0]`` and of
``output_saturated_flag`` differ from the patched synthesis), and
``saturation_clear_open`` by ``gatesim`` (``extremes`` on the final netlist:
"bus line 690 (R 404 0 13): read 00000018, expected 00000000 under mask
00000013"). Every other check passed, among them:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - figure
   * - ``equiv``
     - 5,331 of 5,331 registers' next states, 67 of 67 outputs, 1,556 macro
       inputs equal to the synthesis of the patched RTL
   * - ``frozen``
     - ``base_layers``, ``pins`` and ``outline`` unchanged against the
       release 1.2 layout; 0 cells added, removed, moved or resized, 174 nets
       rerouted
   * - ``bench``, ``gatesim``
     - 16 of 16 and 24 of 24 (patched bench on the patched RTL, synthesis and
       final netlist)
   * - ``coverage``, ``mutants``
     - 99.737% of lines, 99.484% of branches; 29 of 30 and 20 of 20 mutants
   * - ``electrical``, ``antenna``, ``drc``, ``lvs``
     - pass; worst slew 0.513 ns of 0.595 ns, worst capacitance 283.9 fF of
       300 fF, worst fanout 4 of 8
   * - hold, ``shift`` setup
     - +0.047 ns at fast in ``func``; +17.655 ns in ``shift`` at slow
   * - ``power``, ``ir``
     - 25.76 mW on the workload at typical; 0.061% (0.734 mV) static drop
   * - ``rebuilt``
     - the committed abstract and models in ``views/`` equal the built ones

``make own-checks-saturation`` passed every check on the same layout:

.. code-block:: text

   PASS clock clk: insertion delay 2.250 ns (limit 2.7), skew 0.400 ns (limit 0.6) at slow
   PASS clock hclk: insertion delay 2.264 ns (limit 2.7), skew 0.153 ns (limit 0.6) at slow
   scan_shift: 0 errors in eight chains of 665 to 666 flops (5,327 flops with the flag)
   PASS gating: 98.39% of flops behind clock gates (5,241 of 5,327, the flag counted)
   PASS spares distance: worst distance 144.00 um from FILLER_123_5167 to a complete cluster
   check_spares: 77 of 793 spare cells used (release 1.2's three and this change's 74),
                 33 of 61 clusters with every kind free
   eco_wiring: PASS untouched nets keep the base's wiring (the release 1.2 layout)
   PASS reset_x, operand_hold idle, partial and running, region_gates idle, partial,
        workload and running (patched RTL, bench and cases)

Power of release 1.2 and of the release 1.3 candidate, from ``check-power``
on each final netlist with its parasitics at slow, and from the sign-off's
``power`` at typical:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.2
     - release 1.3 candidate
     - target
   * - idle standard cells, share of full load
     - 7.52%
     - 7.55%
     - at most 10%
   * - partial load standard cells
     - 29.96%
     - 30.10%
     - at most 31%
   * - partial load with the SRAMs
     - 17.20%
     - 17.28%
     - at most 40%
   * - full load standard cells at slow
     - 22.798 mW
     - 22.889 mW
     - at most 23.23 mW
   * - workload at typical
     - 25.69 mW
     - 25.76 mW
     - at most 31.5 mW

``runs/release_1_3_spares.png`` draws the spare clusters of the candidate,
free cells in red and used ones in green. The layout picture of the README
(``runs/final_layout.png``) shows the cells without the metal, so it is the
same for this metal-only change.

Evidence
--------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - run
     - result
   * - patched bench on the patched RTL (``--only design,bench,coverage,mutants``)
     - bench 16 of 16, coverage 99.737% of lines and 99.484% of branches,
       mutants 29 of 30 and 20 of 20 in control logic; the survivor,
       ``u_control.path_delay`` never reset, is frozen logic, and no drawn
       mutant fell in the new logic
   * - patched bench on the release 1.3 netlists (``gatesim``, attempt 3)
     - passes, see the sign-off run below
   * - patched bench on release 1.2's netlists (base synthesis and the
       release 1.2 ECO layout)
     - ``extremes``, ``ahb`` and ``resets`` fail from every start, the other
       nine runs pass. First mismatches: ``extremes`` "sample 1547, cycle
       5660: expected 9f09 8001, seen 9f09 8000"; ``ahb`` "sample 1552,
       cycle 7241: expected 8001 7fff, seen 8000 7fff"; ``resets`` "sample
       6651, cycle 17502: expected 8001 7fff, seen 8000 7fff"
   * - locked bench on release 1.3's netlists (the patched synthesis and
       attempt 3's layout; attempt 1's gave the same lines)
     - ``extremes`` fails from every start at "sample 1547, cycle 5660:
       expected 9f09 8000, seen 9f09 8001", its first former -32768
       composite; the other eleven runs pass on both netlists
   * - patched bench on the frozen RTL
     - the same three runs fail at the same samples as on release 1.2's
       netlists

The release 1.2 ECO configuration, whose models now sit in
``views/release_1_2/`` and whose wiring fault now names its build folder,
passed ``--only rebuilt,faults`` on its development build (``rebuilt`` 3 of
3, ``faults`` 3 of 3).

``check-gating`` changed to count a spare flop that a change has clocked.
Run by hand on a copy of the base's synthesis with the fault
``clock_gates_bypassed`` planted, it still fails ("FAIL gating: 0.00% of
flops behind clock gates"); the base configuration's own fault run under the
new flow has not been made.

Not run yet: the release run.
