rxfe_trib routing
=================

The partition is routed on M2 to M6 from the repaired tree by ``make grt-rxfe_trib``
(global route, with repair at both corners on its parasitics) and ``make
route-rxfe_trib`` (detailed route and fill). ``make final-rxfe_trib`` extracts the
routed database, reports slack at each corner and streams the GDS.

First run
---------

Global routing left no overflow, and the congestion and slack were read before the
detailed route was started.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              292353        101699           34.79%             0 /  0 /  0
   M3              364562        161098           44.19%             0 /  0 /  0
   M4              286044         16088            5.62%             0 /  0 /  0
   M5              268700         37222           13.85%             0 /  0 /  0
   M6              176874           102            0.06%             0 /  0 /  0
   slack: slow setup -1.62 ps (tns -3.16) hold 27.80 ps (tns 0.00)
   slack: fast setup 223.08 ps (tns 0.00) hold 10.00 ps (tns 0.00)

The detailed route converged in five iterations (13,894, 3,177, 2,616, 104 and 0
violations) in 32 minutes on 8 threads, with 185,928 um of wire and 436,473 vias. M6
carries almost no signal wire, because its straps stand at 2.16 um over the FIR.

After extraction the slow corner lost 7.4 ps of setup:

.. code-block:: text

   slack: slow setup -9.06 ps (tns -12.25) hold 24.86 ps (tns 0.00)
   slack: fast setup 231.89 ps (tns 0.00) hold 5.86 ps (tns 0.00)

Sign-off read the same figure:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 234 s
           fail setup/func/SS: -0.009057 ns (at least 0), u_fir/active_taps[55]$_SDFF_PP0_/QN
           to u_fir/product_sum[64]$_DFF_P_/D; 5 of 5353 endpoints miss, by 0.01225 ns in all

Diagnosis
---------

The failing paths start at the tap registers behind the FIR's clock gate and end at
the product registers on the free-running tree. With routed wires the gated branch
reaches its registers at 299 ps and the free branch at 223 ps, so these paths lose
76 ps of skew. The tree builder balanced the branches on estimated wires, and the
difference only appears after routing.

Fix
---

Repair after the tree and at global route aims 15 ps above zero for setup
(``SETUP_SLACK_MARGIN = 15``), twice the loss seen between global route and
extraction. The hold margin went from 10 to 15 ps for the same reason (see
rxfe_trib_signoff.rst).

Second run
----------

The partition was built again from the floorplan, with the new margins and the preset
table's own M5 grid, and because the scan script had changed in the meantime.

.. code-block:: text

   stage: rxfe_trib cts slack: slow setup 13.88 ps (tns 0.00) hold 37.75 ps (tns 0.00)
   stage: rxfe_trib cts slack: fast setup 220.19 ps (tns 0.00) hold 14.92 ps (tns 0.00)
   stage: rxfe_trib grt slack: slow setup 12.30 ps (tns 0.00) hold 39.33 ps (tns 0.00)
   stage: rxfe_trib grt slack: fast setup 221.41 ps (tns 0.00) hold 15.00 ps (tns 0.00)
   stage: rxfe_trib grt overflow (H / V / total) 0 /  0 /  0
   stage: rxfe_trib route Number of violations = 0.
   stage: rxfe_trib final slack: slow setup 11.26 ps (tns 0.00) hold 29.91 ps (tns 0.00)
   stage: rxfe_trib final slack: fast setup 222.76 ps (tns 0.00) hold 10.00 ps (tns 0.00)

This time setup lost only 1 ps between global route and extraction, and hold lost 5 ps
at the fast corner. The tree step added 1,325 hold buffers (870 in the first run).

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS, SS
     - hold WNS, FF
     - overflow
     - router violations
     - cells
     - cell area
   * - first
     - -9.06 ps
     - 5.86 ps
     - 0
     - 0
     - 42,504
     - 5,338 um2
   * - second
     - 11.26 ps
     - 10.00 ps
     - 0
     - 0
     - 42,961
     - 5,375 um2
