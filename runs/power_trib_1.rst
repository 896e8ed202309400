Partition power, attempt 1: placement without kept repairs, larger clock leaves
################################################################################

Commit ``ff8723e`` (plan in ``doc/power.rst``), partition only, judged at global
route with ``make power-estimate-rxfe_trib`` (the workload on the global-route
netlist, activity on every pin, parasitics from the global route, TT).

Changes against release 1.1:

* ``GPL_KEEP_OVERFLOW = 0``: the timing-driven placement keeps none of its own
  repairs;
* clock tree leaves of up to 24 sinks within 45 um on BUFx6f, BUFx12 above
  (``CTS_ARGS``).

The baseline is release 1.1's partition, built again from ``ed54a6d`` (the
same ``5_1_grt.odb``), estimated the same way.

.. list-table:: At global route (estimate; mW at TT)
   :header-rows: 1

   * - figure
     - release 1.1
     - attempt 1
   * - clock tree buffers
     - 2.388 (500 cells)
     - 1.262 (199 cells)
   * - registers
     - 3.446
     - 3.443
   * - hold buffers
     - 0.328 (1,307)
     - 0.315 (1,314)
   * - repair buffers
     - 2.503
     - 3.002
   * - port buffers
     - 0.112
     - 0.114
   * - other logic
     - 9.745
     - 10.143
   * - logic
     - 18.525
     - 18.281 (-1.3%)
   * - setup at SS, hold at FF (global route)
     - +12.93 ps, +15.00 ps
     - +8.98 ps, +15.06 ps
   * - cells (taps and fill left out)
     - 42,625
     - 41,950
   * - SLVT share
     - 2.52%
     - 5.90%

(The release 1.1 column's hold and repair rows are split by the final kinds;
the estimate's total is unchanged.)

What happened
=============

* The clock tree did what was expected: 54 leaves for the register tree's
  1,293 sinks and 45 for the LMS engine's 1,075 (113 and 91 before), and 1.13
  mW less, more than the 0.9 mW planned. Slack after the tree: +13.8 ps setup
  at SS, +14.8 ps hold at FF.
* Without the kept gain buffers, the placement's own repair (``3_4``) found 425
  slew and 29 capacitance violations and fixed them with 1,115 buffers, of
  which 291 ``load_slew`` and 190 ``wire`` buffers are BUFx16f (1.71 mW
  between them); the gain buffers they replace were mostly BUFx2. Setup repair
  at placement and at global route then upsized 353 cells and swapped 1,634
  to a lower threshold voltage, so other logic rose by 0.40 mW, the SLVT share
  doubled and setup at global route fell by 4 ps, which would leave sign-off
  below release 1.1's +10.9 ps.
* Net: -0.24 mW, far from the 1.79 mW needed. The placement change is taken
  back; the clock tree change stays.

The estimate lies 3.5% above sign-off on release 1.1's partition (18.525
against 17.902 mW); this attempt was not routed or signed off.
