rxfe_trib clock tree
====================

The tree of the partition is built from the placed database by ``make cts-rxfe_trib``.
The tree builder uses BUFx12 only, and clock wires are estimated on M5. The three SRAM
clock pins are taken off the clock net before the tree is built and hung on the nearest
free leaf of the register tree after it. The SDC is then read again, and setup and hold
are repaired at the slow and fast corners with 10 ps of hold margin.

Tool lines
----------

.. code-block:: text

   cts: 3 macro clock pins taken off the tree
   [INFO CTS-0098] Clock net "clk_regs"
   [INFO CTS-0099]  Sinks 1391
   [INFO CTS-0100]  Leaf buffers 108
   [INFO CTS-0102]  Path depth 3 - 4
   [INFO CTS-0098] Clock net "u_lms\/engine_clock"
   [INFO CTS-0099]  Sinks 1147
   [INFO CTS-0100]  Leaf buffers 94
   [INFO CTS-0037] Total number of delay buffers: 8
   cts: u_preset_ram/u_macro/clk on clknet_leaf_25_clk_regs, 11.0 um from its buffer
   cts: u_snap_ram0/u_macro/clk on clknet_leaf_24_clk_regs, 19.5 um from its buffer
   cts: u_snap_ram1/u_macro/clk on clknet_leaf_42_clk_regs, 32.4 um from its buffer
   [INFO RSZ-0094] Found 321 endpoints with setup violations.
   [INFO RSZ-0046] Found 429 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 870 hold buffers.

Diagnosis
---------

The first build passed ``-balance_levels``, which this version of the tree builder
reports as obsolete (CTS-0132). It balances the branches behind the four clock gates
with delay buffers of its own (eight here), so the option was dropped and the tree was
built again with the same result.

Before the repair, the slowest path missed setup by 73.7 ps with the port budgets
counted from the built tree. Most of the 429 hold misses were at scan inputs, at the
register-bus port registers (input delay 0 at the minimum) and at the SRAM write data.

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
     - -2.95 ps
     - -24.5 ps
     - (ideal clock)
     - (ideal clock)
     - 40,906
     - 5,169 um2
   * - tree, before repair
     - -73.7 ps
     - -3,744 ps
     - -34.6 ps (worse corner)
     - -34.6 ps (worse corner)
     - 41,394
     - 5,253 um2
   * - tree, repaired
     - -1.32 ps
     - -1.45 ps
     - 27.8 ps
     - 10.0 ps
     - 42,365
     - 5,325 um2

Second run
----------

With repair aiming 15 ps above zero for both setup and hold, the tree of the rebuilt
partition came out as follows. The SRAM clock pins again joined leaves whose buffers
stand 10 to 33 um away.

.. code-block:: text

   cts: u_preset_ram/u_macro/clk on clknet_leaf_27_clk_regs, 10.3 um from its buffer
   cts: u_snap_ram0/u_macro/clk on clknet_leaf_19_clk_regs, 19.5 um from its buffer
   cts: u_snap_ram1/u_macro/clk on clknet_leaf_42_clk_regs, 32.6 um from its buffer
   [INFO RSZ-0094] Found 326 endpoints with setup violations.
   [INFO RSZ-0046] Found 757 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1325 hold buffers.
   slack: slow setup 13.88 ps (tns 0.00) hold 37.75 ps (tns 0.00)
   slack: fast setup 220.19 ps (tns 0.00) hold 14.92 ps (tns 0.00)

The placed partition had 40,865 cells (5,167 um2) and the repaired tree 42,802 cells
(5,361 um2).
