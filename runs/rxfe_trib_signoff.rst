rxfe_trib sign-off
==================

The whole sign-off ran on the first routed partition with
``signoff run signoff/rxfe_trib.toml -j 8 --out build/signoff/rxfe_trib_full`` in 15
minutes.

First run
---------

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 40 s
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
   FAIL  slack        35 of 36 items passed, 234 s
           fail setup/func/SS: -0.009057 ns (at least 0), u_fir/active_taps[55]$_SDFF_PP0_/QN to
           u_fir/product_sum[64]$_DFF_P_/D; 5 of 5353 endpoints miss, by 0.01225 ns in all
   FAIL  ir           1 of 2 items passed, 772 s
           fail drop/VDD: 0.54486 % (at most 0.5), 3.81 mV at u_preset_ram/u_macro (34.425, 172.32)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for rxfe_trib: run once with --record, and commit it
   SIGNOFF FAIL rxfe_trib (not signed off): 24 passed; failed: structure, ir, slack, record

Every other check passed, among them drc (no marker outside the stock rules), lvs,
routing, equiv, rtl, gatesim, clocks (skew 51 ps, port skew 17 ps, clock slew 46 ps) and
power (29.6 mW, of which 11.9 mW in the three SRAMs). Hold was 5.9 ps at FF, 13.4 ps at TT
and 24.9 ps at SS.

Diagnosis and fixes
-------------------

.. list-table::
   :header-rows: 1

   * - check
     - diagnosis
     - fix
   * - structure
     - ``test_mode`` only bypasses reset synchronizers, and the partition has none, so the
       port is read by nothing.
     - An ``[[allow]]`` entry with its reason. ``--only structure`` then passed (7 of 7).
   * - slack
     - The gated tap registers are clocked 76 ps after the free-running product registers
       once the wires are routed (see rxfe_trib_route.rst).
     - Repair aims 15 ps above zero for setup after the tree and at global route.
   * - ir
     - The drop is at the preset table alone; every other node is within 1.2 mV. The
       64x28 is 6 um tall, so only two M6 straps cross it, and the seven core M5 straps
       over it make 14 vias to M6. The snapshot buffers, 42 um tall, have 40 each.
     - A grid of its own over the 64x28 with M5 straps at 0.54 um. In a drop analysis of
       the floorplan with the SRAM's power alone, this took its drop from 4.10 to 1.96 mV.
   * - record
     - The project has no recorded figures for the partition yet.
     - The run on the final layout records them (``--record``).

The hold margin of the repair was raised from 10 to 15 ps as well. The extracted
partition read hold 4 ps worse than global route did, and flat timing at the top reads it
4 to 6 ps worse again, so 5.9 ps at FF left no room.
