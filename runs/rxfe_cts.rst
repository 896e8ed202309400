rxfe clock tree
===============

The tree of the top is built from the placed database by ``make cts-rxfe``. The
root is the ``clk`` pin at the middle of the south edge. The tree builder uses
BUFx12 only, over clock wires estimated on M5. The two SRAM clock pins and the
four partition clock pins are taken off the clock nets before the tree is built
(``flow/rxfe/pre_cts.tcl``). After it, ``flow/rxfe/post_cts.tcl`` feeds the
partitions through a root buffer at the clock pin and one buffer beside each
partition pin, and balances that feed against the register tree. The SRAM pins
then hang on the nearest leaf of their register tree, the SDC is read again and
setup and hold are repaired at the slow and fast corners with 10 ps of hold
margin.

Tool lines
----------

.. code-block:: text

   cts: 4 partition clock pins and 2 SRAM clock pins off the tree
   [INFO CTS-0098] Clock net "clk_regs"
   [INFO CTS-0099]  Sinks 2730
   [INFO CTS-0100]  Leaf buffers 222
   [INFO CTS-0102]  Path depth 6 - 7
   [INFO CTS-0098] Clock net "pclk"
   [INFO CTS-0099]  Sinks 101
   cts: registers at 332.6 ps, partition pins at 161.1 ps and their registers at 391.6 ps
   cts: registers at 337.3 ps, partition pins at 130.2 ps and their registers at 360.7 ps
   cts: registers at 359.6 ps, partition pins at 130.2 ps and their registers at 360.7 ps
   cts: 2 delay buffers between the clock pin and the later side
   cts: u_hist/u_ram_x/u_macro/clk on clknet_leaf_9_u_hist\/gated_clk, 35.6 um from its buffer
   cts: u_hist/u_ram_y/u_macro/clk on clknet_leaf_10_u_hist\/gated_clk, 3.4 um from its buffer
   [INFO RSZ-0094] Found 85 endpoints with setup violations.
   [INFO RSZ-0046] Found 1060 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2126 hold buffers.

Partition clock
---------------

A partition's own registers are clocked at its clock pin's arrival plus the
view's clock-pin latency. At the slow corner the view of the routed partition
gives 199.2 ps to its first register and 261.8 ps to its last, and the feed is
balanced against their mean, 230.5 ps. The register tree's mean arrival is
measured the way the SDC measures it (``mean_clock_arrival``, midway between
early and late). A buffer goes in at the root of whichever side is early until
the two are within half a step. Here the band's registers were 59 ps early, and
two buffers between the clock pin and the register tree's root brought them to
1.1 ps of the partitions' registers. The first buffer also moved the partition
pins, because it took the tree's root off the pin's net.

A first build on the views of the partition's clock tree stage measured 179.5 ps
for the view and needed five buffers on the partition side instead, so the
balance must be redone whenever the views change. The stage stamp counts the
views among its inputs, which does that.

Figures
-------

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS, slow
     - setup TNS, slow
     - hold WNS, slow
     - hold WNS, fast
     - cells
     - cell area
   * - placed
     - -68.9 ps (ideal clock)
     -
     -
     -
     - 43,441
     - 5,523 um2
   * - tree, before repair
     - -91.3 ps
     - -1,817 ps
     - -89.0 ps (worse corner)
     - -89.0 ps (worse corner)
     -
     -
   * - tree, repaired
     - 1.77 ps
     - 0
     - 12.27 ps
     - 9.71 ps
     - 46,220
     - 5,790 um2

Setup at the fast corner is 314.14 ps. The worst hold miss was a scan input
(``u_gs_x/out_i[9]``), which the flow times because it leaves ``scan_en`` free.
Cells leave out taps and fill.
