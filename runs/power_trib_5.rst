Partition power, attempt 5: two clock trees to the routed database
##################################################################

Two variants built side by side from release 1.1's placement (settings of
``4b21b1d``), each to the routed database, each measured with sign-off's power
check (``signoff run signoff/rxfe_trib.toml --only power``):

* 5a: leaves of up to 19 sinks within 45 um, BUFx12 throughout, margins 15 ps
  for setup and hold (release 1.1's);
* 5b: attempt 2's tree (leaves of up to 24 sinks on BUFx6f) with a setup
  margin of 25 ps and hold at 15 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - attempt 2
     - 5a
     - 5b
   * - clock tree at global route (estimate)
     - 2.388 mW, 500 cells
     - 1.264 mW, 199 cells
     - 1.667 mW, 235 cells
     - 1.264 mW, 199 cells
   * - logic at global route (estimate)
     - 18.525 mW
     - 17.461 mW
     - 17.812 mW
     - 17.516 mW
   * - logic, sign-off's power check
     - 17.902 mW
     - 16.877 mW (-5.7%)
     - 17.200 mW (-3.9%)
     - 16.931 mW (-5.4%)
   * - setup at SS, global route / routed
     - +12.93 / +10.86 ps
     - +14.33 / +3.32 ps
     - +12.91 / -5.39 ps
     - +22.45 / +7.25 ps
   * - hold at FF, global route / routed
     - +15.00 / +11.38 ps
     - +15.01 / +11.12 ps
     - +15.06 / +9.11 ps
     - +15.02 / +11.57 ps

What happened
=============

* The leaf cell is not the cause. 5a keeps BUFx12 and still lost 18 ps of
  setup after routing, on the same kind of path as attempt 2
  (``u_fir/g_output[0].samples[13]`` to ``u_fir/product_sum[94]``, -5.39 ps):
  the launch leaf of 19 sinks sits under a level-three buffer driving 10
  leaves (26.7 fF) and the capture leaf under a lighter one. With about half
  as many leaves, the branches that meet on the FIR's products differ more
  after routing than the global route's estimate shows, and release 1.1's
  smaller leaves kept that difference to 2 ps.
* 5b bought back 4 ps with the larger setup margin at 0.05 mW, and ended at
  +7.25 ps, still 3.6 ps under release 1.1's +10.86 ps. Its hold (+11.57 ps)
  is above release 1.1's.
* The estimate lay 3.4% to 3.6% above sign-off in every build.

Neither variant keeps release 1.1's timing, so the partition's clock tree goes
back to release 1.1's settings. Closing the 3.6 ps of 5b would need the clock
tree balanced on the routed database (or its estimate corrected for the
leaves' lower-layer wire), which this flow does not do for the partition.
