Runs
====

One row for each run that decided something. Slack is at the slow corner in
``func`` unless the row says otherwise, and the area is the standard-cell
area without fill. Runs before the final database use estimated or
global-route parasitics, as the stage column says.

.. list-table::
   :header-rows: 1
   :widths: 16 10 14 9 9 13 8 8 13

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area (um2)
   * - trial placement (``trial_placement.rst``)
     - 9de228a
     - placement
     - -0.083
     - -0.379
     - not run
     - 0 (trial)
     - not run
     - 627,721
   * - first tree, 100 um (``first_route.rst``)
     - before 1396c9e
     - clock tree
     - -0.289
     - -3.18
     - -1.068 fast
     - not run
     - not run
     - not recorded
   * - tree variants, 300 um kept
     - before 1396c9e
     - clock tree
     - -0.142
     - -0.143
     - +0.052
     - not run
     - not run
     - not recorded
   * - hold on placement parasitics
     - before 1396c9e
     - global route
     - -0.004
     - not recorded
     - -0.439
     - 0
     - not run
     - not recorded
   * - delay cells at hold endpoints
     - before 1396c9e
     - final (sign-off reading)
     - +0.078
     - 0
     - +0.179 (shift -0.761)
     - 0
     - 0
     - 728,040
   * - first ECO
     - 1396c9e
     - final after ECO
     - -0.004
     - -0.004
     - +0.208 (shift -0.132 fast)
     - 0
     - 0 (LVS pass)
     - 735,060
   * - clean rebuild (``release_rebuild.rst``)
     - 1396c9e
     - final, GDS, views
     - +0.124
     - 0
     - +0.049 fast (shift -0.128)
     - 0
     - 0 (LVS pass)
     - 735,030
   * - clock balance, ECO round two (``clock_balance.rst``)
     - 98a8607
     - final (development build)
     - +0.188
     - 0
     - +0.047 fast (shift met)
     - 0
     - not run
     - 704,218
   * - release rebuild, ``make signoff`` (``signoff_run.rst``)
     - 6269e6d
     - whole sign-off run
     - +0.188
     - 0
     - +0.047 fast (shift met)
     - 0
     - 0 (LVS pass)
     - 704,218
   * - tree variants for idle power (``power_closure.rst``)
     - 6269e6d
     - clock tree (stopped)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
   * - register gating for idle power (``power_closure.rst``)
     - 00cfdb8
     - final (development build)
     - +0.064
     - 0
     - +0.028 fast (shift not read)
     - 0
     - not run
     - 702,911
   * - release 1.0, ``make signoff`` (``release_1_0.rst``)
     - 1490558
     - whole sign-off run
     - +0.069
     - 0
     - +0.023 fast (shift)
     - 0
     - 0 (LVS pass)
     - 702,929
   * - region gates, first tree (``power_recovery.rst``)
     - a14447c (working tree)
     - clock tree, latest sink 3.066 ns
     - -0.029
     - -0.029
     - +0.050 fast
     - not run
     - not run
     - not recorded
   * - tree options, shortened delay chains (``power_recovery.rst``)
     - a14447c
     - clock tree, latest sink 2.678 ns
     - -0.101
     - -0.101
     - +0.050 fast
     - not run
     - not run
     - not recorded
   * - region gates, development build ``build/e2`` (``power_recovery.rst``)
     - a14447c
     - final
     - -0.079
     - -0.079
     - +0.047 fast
     - 0
     - not run
     - not recorded
   * - long-net buffers in the ECO, ``build/e3`` (``power_recovery.rst``)
     - 3bac542
     - final, and a sign-off reading without DRC and faults that failed
       only clock-pin slew (155 ps on 6 pins at typical)
     - +0.222
     - 0
     - +0.048 fast
     - 0
     - 0 (LVS pass)
     - 708,206
   * - release 1.1, ``make signoff`` (``release_1_1.rst``)
     - 78c2c9a
     - whole sign-off run
     - +0.154
     - 0
     - +0.046 fast
     - 0
     - 0 (LVS pass)
     - 708,258
   * - spares and hold registers loaded at every read, ``build/b1`` (``spares_and_eco.rst``)
     - c5981f1
     - final
     - +0.143
     - 0
     - +0.043 fast
     - 0
     - not run
     - 732,078
   * - metal-only ECO on ``build/b1``, four spare buffers
     - 207da7c
     - final of the ECO; sign-off ``frozen`` and ``structure`` pass
     - +0.205
     - 0
     - +0.042 fast
     - 0
     - not run
     - 732,078
   * - hold registers loaded at row changes, ``build/b2``
     - 207da7c
     - final; sign-off reading without faults failed ``antenna`` (1 net)
       and ``electrical`` (1 pin), all else passed, DRC and LVS included
     - +0.202
     - 0
     - +0.036 fast
     - 0
     - 0 (LVS pass)
     - 731,695
   * - metal-only ECO on ``build/b2``, three spare buffers
     - 207da7c
     - final of the ECO; sign-off reading failed ``routing`` (5 Metal2
       spacing) and ``antenna``, both mended in ``fc63ddd``
     - +0.275
     - 0
     - +0.036 fast
     - 0
     - 5, then 0
     - 731,695
   * - ``sg13g2_buf_2`` delay-chain links, ``build/b3``
     - before fc63ddd
     - final; power met, setup and skew not
     - +0.073
     - 0
     - +0.035 fast
     - 0
     - not run
     - 729,861
   * - ``sg13g2_buf_4`` delay-chain links, ``build/b4``
     - fc63ddd
     - final; sign-off reading of ``antenna``, ``electrical``, ``slack``
       and ``clocks`` passed; power targets met (22.787 mW)
     - +0.195
     - 0
     - +0.006 fast
     - 0
     - not run
     - 730,526
   * - metal-only ECO on ``build/b4``
     - fc63ddd
     - final of the ECO; ``routing``, ``antenna``, ``frozen``,
       ``electrical`` and ``slack`` passed
     - +0.309
     - 0
     - +0.006 fast
     - 0
     - 0
     - 730,526
   * - last hold step on the routed block, ``build/b7``
     - 7fa6654
     - final; sign-off without faults, coverage and mutants: 26 checks
       passed, DRC and LVS included; ``goals`` and ``record`` failed only
       on pending rows under which nothing failed any more
     - +0.196
     - 0
     - +0.046 fast
     - 0
     - 0 (LVS pass)
     - 730,565
   * - metal-only ECO on ``build/b7``
     - 7fa6654
     - final of the ECO; ``bench``, ``size``, ``frozen``, ``placement``,
       ``routing``, ``power``, ``slack``, ``constrained``, ``exceptions``,
       ``rebuilt`` and ``goals`` passed
     - +0.309
     - 0
     - +0.047 fast
     - 0
     - not run
     - 730,565
   * - release 1.2, ``make signoff`` (``release_1_2.rst``)
     - ca260a3
     - whole sign-off runs of the base and the ECO layout
     - +0.196 base, +0.309 ECO
     - 0
     - +0.046 fast base, +0.047 fast ECO
     - 0
     - 0 (LVS pass)
     - 730,565
   * - release 1.3 change, attempt 1 (``release_1_3.rst``)
     - 83250da, routed with the route step of adc8d05
     - final of the ECO on the release 1.2 layout; ``equiv`` and ``gatesim``
       passed
     - -7.953
     - -16.532
     - +0.047 fast
     - 0
     - not run
     - 730,565
   * - release 1.3 change, attempt 2 (``release_1_3.rst``)
     - adc8d05 with a change script that was not committed
     - final and part of the sign-off; every check that ran passed but
       ``slack``
     - -3.586
     - -10.552
     - +0.047 fast
     - 0
     - 0 (LVS pass)
     - 730,565
   * - release 1.3 change, attempt 3 (``release_1_3.rst``)
     - 57221c7
     - final and the whole sign-off of its configuration
     - -1.313
     - -2.550
     - +0.047 fast
     - 0
     - see the record
     - 730,565
