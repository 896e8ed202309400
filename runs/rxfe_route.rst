rxfe routing
============

The top is routed from the repaired clock tree by ``make route-rxfe``: global
route on M2 to M7 with clocks from M4, then detailed route, and the final report
reads the extracted parasitics once for each corner. M8 and M9 carry the grid
only. The first route was made on the views of the partition routed at 07:48.
The partition was then rebuilt, and the top was built again on its new views
with the fixes below.

First route
-----------

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Total          2302700        541825           23.53%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 17127.
   [INFO DRT-0199]   Number of violations = 0.
   slack: slow setup -41.43 ps (tns -191.53) hold 16.14 ps (tns 0.00)
   slack: fast setup 318.15 ps (tns 0.00) hold 6.04 ps (tns 0.00)

Global route had no overflow, and its repair left -2.75 ps at the slow corner.
After detailed routing the slow corner lost another 39 ps, so 12 endpoints
missed setup. The worst two paths are the register bank's read of the bridge
address (``u_bridge/access_address[2]`` to ``u_regs/access_rdata[4]``,
-41.4 ps) and a Gram-Schmidt coefficient (``u_gs_x/applied_gi[8]`` to
``u_gs_x/i_round_12[2]``, -40.1 ps). Both are driven by small cells into wires
that were longer than estimated, and the bridge's clock arrived 128 ps after the
register bank's. The same wires left 108 pins at the slow corner over the 320 ps
slew limit, by up to 95 ps, and one over its load. A register that the tree
builder had left on a branch net (``u_bridge/rdata_core[24]``) had 166 ps of
clock slew at the typical corner, against 60 ps.

The flow now repairs setup with 40 ps of margin and slew and load with 30% and
10%. Stray registers move to the nearest leaf of their branch, and the branches
behind the three clock gates are balanced against the main tree by delay
buffers at the gates. On the first placement the tree stage then ended at
35.03 ps of setup slack at the slow corner (1.77 ps before), with hold at
14.87 ps and 9.88 ps and the same cell count (46,217 against 46,220). In that
trial the history's and the estimator's branches took one buffer each and the
register bank's two, having been 41.7 ps early. The estimator's branch, at
6.7 ps, overshot to 12.2 ps late, so a gate now gets a buffer only while its
registers are more than 10 ps early.

Final route
-----------

The final build on the views of the partition routed at 10:14 (``make
final-rxfe`` after ``make views-rxfe_trib``, 8 threads) kept every setting
above.

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Total          2302660        543172           23.59%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 393857 um
   slack: slow setup 35.77 ps (tns 0.00) hold 10.66 ps (tns 0.00)
   slack: fast setup 319.59 ps (tns 0.00) hold 9.77 ps (tns 0.00)
   [INFO DRT-0199]   Number of violations = 17057.
   [INFO DRT-0199]   Number of violations = 3151.
   [INFO DRT-0199]   Number of violations = 0.
   slack: slow setup 4.87 ps (tns 0.00) hold 10.99 ps (tns 0.00)
   slack: fast setup 323.66 ps (tns 0.00) hold 4.16 ps (tns 0.00)

Detailed routing took 31 ps of the slow corner's setup slack, close to the
39 ps of the first route, so the 40 ps margin is only just enough. The fast
corner's hold fell from 9.77 ps to 4.16 ps.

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
     - cell area
   * - first route, global
     - -2.75 ps
     - -2.75 ps
     - 13.98 ps
     - 9.99 ps
     - 0
     -
     - 46,566
     - 5,818 um2
   * - first route, final report
     - -41.43 ps
     - -191.53 ps
     - 16.14 ps
     - 6.04 ps
     - 0
     - 0
     - 46,566
     - 5,818 um2
   * - final route, global
     - 35.77 ps
     - 0
     - 10.66 ps
     - 9.77 ps
     - 0
     -
     - 47,040
     - 5,873 um2
   * - final route, final report
     - 4.87 ps
     - 0
     - 10.99 ps
     - 4.16 ps
     - 0
     - 0
     - 47,040
     - 5,873 um2

The routed wire length is 319,357 um with 526,992 vias, 2,078 um of it on M7
over the partitions. Detailed routing took 37 minutes on 8 threads and 16.8 GB.
The routed top is pictured in ``runs/rxfe_route.png`` (clock wires in pale
yellow, M7 wires over the partitions in blue-grey).
