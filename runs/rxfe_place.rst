rxfe placement
==============

The top is placed by ``make place-rxfe`` on the views of the routed partition.
``flow/scripts/scan.tcl`` swaps the flops for their scan twins after the
floorplan and stitches the top's own chains after global placement. Four
placements were needed before the top's logic stayed in its regions.

Tool lines
----------

.. code-block:: text

   scan: 3444 flops swapped to SDFH, 4 kept off the chains
   scan: chain 8 of 3352 flops, scan_in[8] to scan_out[8]
   scan: chain 9 of 92 flops, scan_in[9] to scan_out[9]
   die area  0.000 0.000 321.840 201.960
     centre_column_width_um                   31.182
     centre_row_density_pct                   54.454
   band: worst cut 237 wires on 597 usable M4 and M6 tracks (40%, limit 75%)
   [INFO GPL-0106] Timing-driven: worst slack -4e-09
   [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.0644115, HPWL increase: 29.9522%.
   [WARNING GPL-0999] Revert to iter:  361 overflow: 0.210 HPWL: 257963070

Scan
----

Chain 8 holds every ``clk`` flop of the top and chain 9 every ``pclk`` flop.
The four flops of the two reset synchronizers are kept off. The first stages of
the three bridge synchronizers lie inside their chains (lines 1207, 3430 and
3432 of ``scan_chains.txt``), and both chains end on an ordinary register. Each
chain has an even length, so its scan output is driven through a buffer.

In ``func`` mode the setup of the scan ports is cut in ``flow/rxfe/func.sdc``,
because ``scan_en`` is held at 0 there and no flop selects its scan input. Hold
is still checked. On the first placement, before the cut, the partition scan
inputs had 105 ps of setup slack and the partition scan outputs 52.5 ps, so the
cut hides no miss there.

Diagnosis
---------

The first placement kept the outline of 318.71 x 200.07 um, where the centre
column filled 65% of its rows against the placer's 62%. The placer pushed 198
statistics cells over partitions 0 and 1 into the north end of the west strip,
about 150 um from the rest of ``u_stats``. The adder from the product registers
to the accumulators then missed setup by 239.5 ps, and repair after the tree had
reached only -128 ps after 760 passes when that run was stopped. The floorplan
script now keeps every region at 55% of its rows or less, which gives a die of
321.84 x 201.96 um with a centre column of 31.18 um.

On the new outline, global placement diverged near an overflow of 0.2 in all
three settings tried. Alone it detects this and reverts to its best snapshot.
The routability mode (every net from the band to the column reads as
congestion over the partitions, which block M1 to M6) and the timing mode
(which weighted nets by a slack of -4 ns from the unbuffered netlist) restarted
it and kept the diverged result. Wire length grew from 191,000 um to 615,000 um
with the timing mode, and the Gram-Schmidt and estimator cells were spread over
the whole band. Both modes are now off (``flow/rxfe/config.mk``).

Figures
-------

Slow corner, ideal clocks, parasitics from placement, before the repair that
follows the tree. Cells leave out taps and fill.

.. list-table::
   :header-rows: 1

   * - placement
     - die
     - worst setup
     - failing endpoints
     - cells
   * - column at 65%
     - 318.71 x 200.07 um
     - -239.5 ps (``u_stats/accumulator``)
     - 39
     -
   * - column at 55%, routability and timing modes
     - 321.84 x 201.96 um
     - -880.2 ps (``u_gs_x``)
     - 1,496
     -
   * - timing mode only
     - 321.84 x 201.96 um
     - -587.3 ps (``u_gs_y``)
     - 954
     -
   * - neither mode
     - 321.84 x 201.96 um
     - -68.9 ps (``u_gs_x``, from a coefficient register)
     - 83
     - 43,441 (5,523 um2)

The final build, on the partition routed at 10:14 and with the slew and load
margins of ``flow/rxfe/config.mk``, reverted to the same snapshot of global
placement and reached -35.60 ps (TNS -82.19 ps) with 43,675 cells (5,555 um2).

In the fourth placement the watched paths had slack to spare: the statistics taps
into ``u_stats/increment`` 33.1 ps, the accumulators 145.9 ps, the history read
registers 63.1 ps and the register bank 41.2 ps.

The early drop estimate of this placement (``make ir-rxfe``, 0.70 V, activity
0.5 on the data inputs, 19.4 mW for each partition) is 4.16% on VDD and 3.97%
on VSS, over the top's 1.9%. The worst drop lies in the band between the VDD
bumps at x = 25, 125 and 225 um.
