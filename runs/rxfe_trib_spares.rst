Partition with spare cells: release 2.1 builds
==============================================

Release 2.1 rebuilds the partition with spare clusters inserted after global
placement (``flow/scripts/spares.tcl``, doc/floorplan.rst "Spare cells").
Synthesis and the floorplan are those of release 2.0, so each build starts at
placement. Each row below is a whole build to the routed database and a
sign-off run of it (``signoff run signoff/rxfe_trib.toml -j 6``).

First build: spare flops on ``clk``
-----------------------------------

The first build (``337fb4a``) put the 60 spare flops' clock pins on ``clk``
for the tree to balance. Sign-off failed ``clocks`` and ``electrical``.

.. code-block:: text

   fail slew/func/TT: 72.693 ps (at most 60), spare59_DFFHQNx1/CLK; 1 of 2702 pins over
   fail slew/func/SS: 9 pins over; worst u_lms/_10445_/A2 0.3221 ns (at most 0.32), u_lms/_07863_/A 0.3221 ns (at most 0.32)

The tree builder hung the two lone flops north of the east snapshot buffer on
the leaf of that buffer's read registers, 22.7 um from the leaf's BUFx12.
Logic power rose from 17.288 to 17.521 mW (+1.35%), of which 0.158 mW is the
clock tree and 0.076 mW the flops' own clock pins, against a budget of 1% for
cells that should only leak. The second build ties the flops' clock pins to
the cluster's TIELO with their other inputs (``128f584``). A tied flop was
checked first on a copy of release 2.0's routed partition: ``constrained``,
``clocks``, ``structure``, ``equiv`` and ``crossings`` passed.

Second build: clock pins tied, slew margin 10%
----------------------------------------------

The data slew of the first build was a placement repair without margin, so
the second build repairs slew with ``SLEW_MARGIN = 10``. Sign-off failed
``electrical`` again, on another net.

.. code-block:: text

   fail slew/func/SS: 7 pins over; worst u_fir/g_output[3].u_products/_6618_/A 0.3213 ns (at most 0.32)
   fail slew/func/FF: 16 pins over; worst u_fir/g_output[3].u_products/_6618_/A 0.3372 ns (at most 0.32)

The net is a placement repair buffer (``u_fir/place6622``, BUFx10) with 46
loads spread over 66 um. Its routed slew came out 11% over the estimate that
the margin was taken against. Hold ended at +10.66 ps at FF, under release
1.1's +11.4 ps, with the 15 ps hold margin at global route. The third build
repairs slew with a 20% margin and mends every endpoint under 14 ps of hold on
the routed wires, as the top does (``flow/rxfe/post_detail_route.tcl``).

.. list-table::
   :header-rows: 1

   * - build
     - setup SS (ps)
     - hold FF (ps)
     - logic power (mW)
     - worst slew SS (ns)
     - cells
     - sign-off
   * - release 2.0 (``7e9af05``)
     - +23.05
     - +11.85
     - 17.288
     - 0.304 (FF)
     - 42,411
     - PASS
   * - 1, flops on ``clk`` (``337fb4a``)
     - +27.53
     - +11.68
     - 17.521
     - 0.322
     - 43,101
     - FAIL, clocks and electrical
   * - 2, clocks tied, slew margin 10% (``128f584``)
     - +17.44
     - +10.66
     - 17.360
     - 0.321
     - 43,132
     - FAIL, electrical
   * - 3, slew margin 20%, hold mended after routing (``6bc1fc6``)
     - +18.84
     - +14.26
     - 17.361
     - 0.264
     - 43,151
     - PASS, 28 checks

Third build: release 2.1's partition
------------------------------------

The route step mended 18 endpoints under 14 ps of hold with a BUFx2 each
(``route-hold: after the detailed route, hold 10.80 ps at FF, setup 18.82 ps
at SS; 18 endpoints under 14 ps``), and the routed partition reads +14.26 ps.
The worst data slew is 0.264 ns at SS. ``signoff run signoff/rxfe_trib.toml
-j 6 --record`` gave SIGNOFF PASS with 28 checks passed. Logic power is 0.4%
over release 2.0's. By kind (``make power-table-rxfe_trib``), the registers
with the 60 spare flops draw 3.093 mW against 3.096 mW, and the clock tree
2.081 mW against 2.043 mW. Setup is 4.2 ps under release 2.0's and 7.9 ps
over release 1.1's. The cut from release 2.0 comes from the placement
around the spare clusters. It was not traced path by path.
