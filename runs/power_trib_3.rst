Partition power, attempt 3: recovery at global route and denser placement
#########################################################################

Attempt 2's clock tree, with ``PLACE_DENSITY`` 0.70 (from 0.62), repair margins
of 25 ps for setup and 17 ps for hold (from 15 and 15), and ``repair_timing
-recover_power 100`` after the global route's repairs, in
``flow/scripts/post_global_route.tcl`` (settings in a working copy of
``84844ca``; not committed, since the attempt was dropped). Judged at global
route only.

The first run stopped in the flow's own ``RECOVER_POWER`` step: its
``report_power`` needs ``-scene`` with the slow and fast corners loaded
(STA-0103). The recovery then ran in the partition's ``post_global_route.tcl``.

.. list-table:: At global route (estimate; mW at TT)
   :header-rows: 1

   * - figure
     - release 1.1
     - attempt 2
     - attempt 3
   * - clock tree buffers
     - 2.388
     - 1.264
     - 1.251
   * - registers
     - 3.446
     - 3.440
     - 3.422
   * - hold buffers
     - 0.328 (1,307)
     - 0.328 (1,306)
     - 0.399 (1,822)
   * - repair buffers
     - 2.503
     - 2.531
     - 2.504
   * - other logic and port buffers
     - 9.857
     - 9.896
     - 9.815
   * - logic
     - 18.525
     - 17.461
     - 17.393
   * - setup at SS, hold at FF
     - +12.93, +15.00 ps
     - +14.33, +15.01 ps
     - +3.27, +15.21 ps

What happened
=============

* The recovery resized 1,585 cells and took setup at global route from
  about +25 ps to +3.27 ps. Its ``-setup_margin`` does not bound it; on a copy
  of attempt 2's global route, ``-slack_margin 0.025`` still took setup from
  +14.3 to +7.2 ps and hold from +15.0 to +13.5 ps (1,612 cells resized).
* The denser placement and the recovery together took 0.08 mW from the
  datapath; the 17 ps hold margin added 516 hold buffers (0.07 mW).
* Net -0.07 mW against attempt 2, and setup far under release 1.1's. Dropped.
  Downsizing has little to take here (most datapath cells are of the smallest
  size of their function, ``doc/power.rst``), and the placement's wire was
  not the lever its estimate suggested.
