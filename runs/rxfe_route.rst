rxfe routing
============

The top is routed from the repaired clock tree by ``make route-rxfe``: global
route on M2 to M7 with clocks from M4, then detailed route, and the final report
reads the extracted parasitics once for each corner. M8 and M9 carry the grid
only. The first route was made on the views of the routed partition written at
07:50, before the partition was rebuilt.

Tool lines
----------

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Total          2302700        541825           23.53%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 392443 um
   [INFO RSZ-0094] Found 46 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 309 hold buffers.
   [INFO DRT-0199]   Number of violations = 17127.
   [INFO DRT-0199]   Number of violations = 3095.
   [INFO DRT-0199]   Number of violations = 2514.
   [INFO DRT-0199]   Number of violations = 74.
   [INFO DRT-0199]   Number of violations = 0.
   slack: slow setup -41.43 ps (tns -191.53) hold 16.14 ps (tns 0.00)
   slack: fast setup 318.15 ps (tns 0.00) hold 6.04 ps (tns 0.00)

Diagnosis
---------

Global route had no overflow, and its repair left -2.75 ps at the slow corner.
After detailed routing the slow corner lost another 39 ps, so 12 endpoints
missed setup. The worst two paths are the register bank's read of the bridge
address (``u_bridge/access_address[2]`` to ``u_regs/access_rdata[4]``,
-41.4 ps) and a Gram-Schmidt coefficient (``u_gs_x/applied_gi[8]`` to
``u_gs_x/i_round_12[2]``, -40.1 ps). Both are driven by small cells into wires
that were longer than estimated, and the bridge's clock arrived 128 ps after the
register bank's. The same wires left 108 pins at the slow corner over the 320 ps
slew limit, by up to 95 ps, and one over its load.

The flow now repairs setup with 40 ps of margin and slew and load with 30% and
10%, and the branches behind the three clock gates are balanced against the
main tree by delay buffers at the gates. On the same placement the tree stage
then ended at 35.03 ps of setup slack at the slow corner (1.77 ps before), with
hold at 14.87 ps and 9.88 ps and the same cell count (46,217 against 46,220).
In that run the history's and the estimator's branches took one buffer each and
the register bank's two, having been 41.7 ps early. The estimator's branch, at
6.7 ps, overshot to 12.2 ps late, so a gate now gets a buffer only while its
registers are more than 10 ps early.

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
     - overflow
     - violations
     - cells
   * - global route
     - -2.75 ps
     - -2.75 ps
     - 13.98 ps
     - 9.99 ps
     - 0
     -
     - 46,566
   * - detailed route and final report
     - -41.43 ps
     - -191.53 ps
     - 16.14 ps
     - 6.04 ps
     - 0
     - 0
     - 46,566

The routed wire length is 318,345 um with 522,390 vias, 1,194 um of it on M7
over the partitions. Detailed routing took 40 minutes on 8 threads and 16.8 GB.
In the final database the watched paths had 3.1 ps (statistics taps), 119.1 ps
(accumulators), 32.4 ps (history read) and -41.4 ps (register bank) of setup
slack.
