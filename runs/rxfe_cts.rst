rxfe clock tree
===============

The tree of the top is built from the placed database by ``make cts-rxfe``. The
root is the ``clk`` pin at the middle of the south edge. The tree builder uses
BUFx12 only, over clock wires estimated on M5. The two SRAM clock pins and the
four partition clock pins are taken off the clock nets before the tree is built
(``flow/rxfe/pre_cts.tcl``). After it, ``flow/rxfe/post_cts.tcl`` moves stray
registers off branch nets, feeds the partitions through a root buffer at the
clock pin and one buffer beside each partition pin, and balances that feed and
the branches behind the clock gates against the register tree. The SRAM pins
then hang on the nearest leaf of their register tree, the SDC is read again and
setup and hold are repaired at the slow and fast corners, with 40 ps of setup
margin and 10 ps of hold margin.

The figures below are those of the build on the views of the partition routed
at 10:14. The first build, on the partition routed at 07:48, is described at
the end.

Tool lines
----------

.. code-block:: text

   cts: 4 partition clock pins and 2 SRAM clock pins off the tree
   [INFO CTS-0098] Clock net "clk_regs"
   [INFO CTS-0099]  Sinks 2735
   [INFO CTS-0102]  Path depth 5 - 6
   cts: u_stats/increment\[95\]$_DFF_P_ moved from clknet_4_12_0_clk_regs to clkbuf_leaf_69_clk_regs
   cts: registers at 303.7 ps, partition pins at 161.3 ps and their registers at 396.4 ps
   cts: registers at 308.4 ps, partition pins at 130.4 ps and their registers at 365.5 ps
   cts: registers at 330.6 ps, partition pins at 130.4 ps and their registers at 365.5 ps
   cts: registers at 352.8 ps, partition pins at 130.4 ps and their registers at 365.5 ps
   cts: registers at 375.0 ps, partition pins at 130.4 ps and their registers at 365.5 ps
   cts: 4 delay buffers between the clock pin and the later side
   cts: 462 registers behind u_estimator/u_clock_gate/u_icg are 1.5 ps early
   cts: 215 registers behind u_hist/u_clock_gate/u_icg are -16.0 ps early
   cts: 147 registers behind u_regs/u_clock_gate/u_icg are 9.5 ps early
   cts: u_hist/u_ram_x/u_macro/clk on clknet_leaf_9_u_hist\/gated_clk, 35.1 um from its buffer
   cts: u_hist/u_ram_y/u_macro/clk on clknet_leaf_10_u_hist\/gated_clk, 6.9 um from its buffer
   [INFO RSZ-0094] Found 15 endpoints with setup violations.
   [INFO RSZ-0046] Found 1112 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 199 hold buffers.

Partition clock
---------------

A partition's own registers are clocked at its clock pin's arrival plus the
view's clock-pin latency. At the slow corner the view gives 204.4 ps to the
partition's first register and 265.9 ps to its last, and the feed is balanced
against their mean, 235.1 ps. The register tree's mean arrival is measured the
way the SDC measures it (``mean_clock_arrival``, midway between early and
late). A buffer goes in at the root of whichever side is early until the two
are within half a step. Here the band's registers were 92.7 ps early, and four
buffers between the clock pin and the register tree's root left them 9.5 ps
late. The first buffer also moved the partition pins, because it took the
tree's root off the pin's net.

The balance follows the views. On the views of the partition's clock tree
stage (179.5 ps) a trial build needed five buffers on the partition side
instead, and on the first routed partition (230.5 ps) two on the register side.
The views are inputs of the top's stamps, so a new partition rebuilds the tree.

Figures
-------

Cells leave out taps and fill.

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS, slow
     - setup TNS, slow
     - hold WNS, slow
     - hold WNS, fast
     - cells
     - cell area
   * - placed (ideal clock)
     - -35.60 ps
     - -82.19 ps
     -
     -
     - 43,675
     - 5,555 um2
   * - tree, before repair
     - -44.7 ps
     -
     - -90.8 ps (worse corner)
     - -90.8 ps (worse corner)
     -
     -
   * - tree, repaired
     - 38.15 ps
     - 0
     - 11.03 ps
     - 9.73 ps
     - 46,531
     - 5,829 um2

Setup at the fast corner is 314.64 ps. The worst hold miss before repair was a
scan input (``u_gs_x/out_i[9]``), which the flow times because it leaves
``scan_en`` free.

First build
-----------

On the first routed partition the tree was built without setup margin, stray
register or clock gate balance. Repair then ended at 1.77 ps of setup slack
(slow) and 12.27 ps and 9.71 ps of hold, with 2,126 hold buffers and 46,220
cells (5,790 um2). Routing took 39 ps of that setup slack away and left a
register on a branch net at 166 ps of clock slew (``runs/rxfe_route.rst``).
