Clock balance, ECO round two and power on the final netlist
============================================================

The clean rebuild of ``1396c9e`` left four misses: hold in ``shift``,
antennas on nine nets, one SRAM output over its capacitance limit and the
0.6 ns skew target. Its power ratios had come from the synthesized netlist.
This round read each miss at its cause and changed the clock tree stage and
the ECO. Every figure below comes from development builds that started from
the stitched database of the clean rebuild, at eight threads, so that they
share its netlist and placement.

Causes
------

``check-clock`` had extracted the final database at nominal RC. Read on the
views' corner SPEFs, as sign-off reads the slow corner, the tree of the
clean rebuild spread over 0.908 ns at slow, from 1.292 ns at the lane 3 RAM
to 2.199 ns at the gain file's gated rows. The RAM clocks hung on ungated
nets 0.3 to 0.5 ns ahead of their registers, and the registers alone spread
over 0.61 ns.

The ``hclk`` tree has 104 sinks at the west end and reached them at 0.52 ns,
against a mean of 1.72 ns for ``clk``. In ``shift`` both ports take one
tester clock, so the shift session of the ECO listed 399 hold endpoints
between the domains, the worst at -0.764 ns:

::

    eco: 399 shift hold endpoints listed in .../eco_shift_hold.txt
    u_control.hold_data[30]$_DFF_P_/D -0.764

The antenna and capacitance misses appeared when the ECO routed the block
again. The nine antenna nets got diodes on the global routes only, and the
long RAM output nets (up to 327 um from pin to capture flop) kept the
parasitics of the whole wire during the ECO's repair, so ``repair_design``
saw no fault that it could mend.

``check-power`` now simulates the final netlist (Verilator, 35 minutes to
build). On the clean rebuild it read idle at 20.7% and partial load at
45.0% of full load in standard cells, against 15% and 40%. The instance
report of the idle run put 3.98 of its 5.55 mW in 293 tree cells ahead of
the clock gates, every one of them ``sg13g2_buf_16``, and 1.01 mW in the
clock pins of 316 flops that have no gate.

Fixes
-----

The tree stage now estimates clock wires on Metal4, where they are routed
(the platform's clock wire put the estimated tree 0.4 ns late), builds the
tree from ``sg13g2_buf_8`` and ``sg13g2_buf_4`` without dummy loads,
delays the ``hclk`` root to the mean ``clk`` arrival with three to seven
cells, and trims the early ``clk`` leaves and the RAM clocks with
``sg13g2_buf_4`` cells until every sink lies within 0.4 ns of the latest in
the estimate. Removing the builder's 85 delay buffers was tried as well. The
trim then needed 1,900 buffers, and the tree ahead of the gates grew from
2.54 to 2.70 mW in the estimate, so the delay buffers stay.

The ECO buffers every RAM output whose net spans more than 200 um at the
pin (24 nets), repairs design rules with a 15% capacitance margin before and
after the setup repair, pads each hold endpoint with as many delay cells as
its miss needs at 0.2 ns a cell, and adds diodes on the detailed routes
until no antenna miss is left (one round sufficed).

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - clean rebuild of ``1396c9e``
     - development build of ``98a8607``
   * - setup, ``func`` slow (sign-off)
     - +0.124 ns
     - +0.188 ns
   * - hold, every mode and corner (sign-off)
     - -0.128 ns (``shift``)
     - +0.047 ns (``func``, fast)
   * - shift hold endpoints before the ECO
     - 399, worst -0.764 ns
     - 62, worst -0.092 ns
   * - antenna nets, capacitance pins (sign-off)
     - 9, 1
     - 0, 0
   * - ``clk`` insertion and skew at slow (``check-clock``)
     - 2.199 ns, 0.908 ns
     - 2.331 ns, 0.554 ns
   * - sign-off clock skew and clock-pin slew
     - 0.593 ns, 109 ps
     - 0.527 ns, 138 ps
   * - clock power, total power (sign-off, typical)
     - 8.51 mW, 35.1 mW
     - 5.44 mW, 32.0 mW
   * - tree ahead of the gates (placement estimate)
     - 3.96 mW
     - 2.54 mW
   * - cell area
     - 735,030 um2
     - 704,218 um2

The sign-off groups timing and layout passed on the development build, with
static IR drop at 0.065%. ``check-power`` on its final netlist read:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - load, slow corner
     - clean rebuild of ``1396c9e``
     - development build of ``98a8607``
   * - workload, standard cells
     - 26.63 mW
     - 23.66 mW
   * - idle, standard cells (limit 15%)
     - 5.52 mW, 20.74%
     - 3.96 mW, 16.75%
   * - partial load, standard cells (limit 40%)
     - 11.99 mW, 45.03%
     - 10.11 mW, 42.74%
   * - partial load, total (limit 40%)
     - 25.92%
     - 23.76%

Both standard-cell ratios stay open. In the idle run 2.43 mW is in the tree
and 1.10 mW in the clock pins of the flops without a gate. The partial run
spends 3.15 mW in the tree, 2.92 mW in flops and 3.76 mW in logic, against
5.20, 7.31 and 10.82 mW at full load. Gating the 271 flops that have no gate
(the crossing's held data, the AHB read data and the gain file's status
bits make 166 of them) would save about 0.5 mW in every load, which brings
idle to about 14.8% but leaves partial load near 41%, so partial load also
needs less logic activity in the lanes and the fading processor at four
satellites. Neither change has been made.
