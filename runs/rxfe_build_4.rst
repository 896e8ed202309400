rxfe fourth build
=================

The fourth build of the top puts it at its outline of RTL freeze, 318.924 x
199.260 um (1.6 : 1, 63,549 um\ :sup:`2`), with its own cells and SRAMs at 54%
of the area outside the partitions and channels, against 64,847 um\ :sup:`2`
and 49.0% for the third build. The partition is unchanged. Each attempt below
was run from the third build's netlist to detailed placement on 4 threads and
judged there, with the placed database timed at the slow corner on placement
parasitics and ideal clocks (the flow's own SDC, scan inputs free).

Outline attempts
----------------

The earlier attempt, before freeze, had set a region limit of 70% of the rows:
198 statistics cells went 150 um into the west strip and missed setup by
240 ps, and the outline was then grown until no region exceeded 55%.

At the new outline the band is 2.43 um lower (21.06 um) and the centre column
and west strip 2.59 um narrower between them. The top's own cells divide as
3,349 um\ :sup:`2` for the band (both Gram-Schmidt units, pin and boundary
registers), 1,807 for the centre column (statistics 991, estimator 623, history
228) and 251 for the west strip (bridge 121, register bank 136, APB 9).

A. Rebalanced regions, no fence. The 5.06 um west strip kept its rows and the
column became 28.65 um. The column's rows were 63% full against a placement
density of 62%, and its overflow went into the empty west strip, the nearest
free rows that the placer's density force found:

.. code-block:: text

   unit          band    column    west strip   (um2 of cells)
   u_stats         5.3     974.3      54.2
   u_regs         68.7      29.4      49.6
   u_hist          9.6     217.2      12.4
   worst slack max -209.1   (u_regs/bus_sel[3] to u_regs/access_error, 20 wire buffers)
   tns max -1383.5

B. A fence on the APB side. The whole west strip became an exclusive region
for the APB side and the bridge (132 um\ :sup:`2` in 538 um\ :sup:`2` of rows),
so that nothing else could spill into it. Global placement stopped:

.. code-block:: text

   [INFO GPL-0015] Region area:                   537.732 um^2
   [INFO GPL-0017] Fixed instances area:         1444.936 um^2
   [INFO GPL-0019] Utilization:                    -8.048 %
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

The placer counts 1,445 um\ :sup:`2` of fixed area against the region, nearly
three times its rows. The strip's rows are cut to 3 um by the partition's halo,
so the dummy cells that fill the rest of its box outweigh the rows. A region
whose box is mostly outside rows cannot be sized by its cells alone, so the
fence was dropped for a strip without rows. Keeping rows only at the strip's
south end, sized from the APB side at the placement density (70.5 um), placed
globally but failed legalization on a register-bank flop
(``DPL-0036 u_regs/access_rdata[22]``), which the placer had left in the
strip above those rows.

C. The APB side moves to its pins. The west strip narrows to 3.0 um and has no
rows above the band, so the APB side, the bridge and the register bank are
placed in the band's west end, next to the APB pins at the south end of the
west edge. The column gains 2.06 um (30.71 um) and its rows are 56% full. The
strip carries only the wires of the west pins above the band.

.. code-block:: text

   unit          band    column    west strip
   u_stats         4.5     990.6       -
   u_regs        111.6      18.1       -
   u_hist          2.9     224.3       -
   u_bridge      121.8       -         -
   worst slack max -35.6   (u_gs_x/q_sum_12[58])
   tns max -104.8

.. list-table::
   :header-rows: 1

   * - placement
     - setup WNS / TNS (ps)
     - HPWL (um)
     - repair buffers
     - max displacement
   * - third build (49.0%)
     - -57.1 / -185.9
     - 269,390
     - 730
     - 47.0 um
   * - A
     - -209.1 / -1,383.5
     - 336,205
     - 1,220
     - 74.0 um
   * - B
     - GPL-0305; rows at the south end only: DPL-0036
     -
     -
     -
   * - C
     - -35.6 / -104.8
     - 288,541
     - 669
     - 36.1 um

C's worst paths are the Gram-Schmidt sums that the third build also started
with, 22 ps better. It was carried through the tree, routing and sign-off
(``RXFE_WEST_STRIP = 3.0``, ``RXFE_WEST_ROWS = 0``).

Clock tree
----------

The tree of the third build's settings (stock clustering, BUFx12 over M5) on
placement C left the port registers 56 ps from their mean at the slow corner,
over the 47.1 ps that sign-off allows, and the cuts of long nets could only
bring that to 51.5 ps. The band's west end was the late side:

.. code-block:: text

   port registers by x (um) against their mean (ps), slow corner, after the tree
   0:+42  20:+55  40:+52  80:-9  100:-13  120:-16  ...  240:+0  280:-3  300:+1
   out_data[14] <- clkbuf_leaf_232 (10, 4) <- clkbuf_5_1__f (129, 15) <- clkbuf_4_0_0 (145, 12)

The tree's root stands in the centre column, where most of the top's registers
are, and the west end's leaves hang on a buffer 120 um away. At global route
the same lateness made the worst setup path: ``boundary_data[9]`` at the west
end, clocked 130 ps after ``u_stats/increment[48]`` that it feeds, left
11.5 ps after repair, against 40.0 ps for the third build. The tree was
rebuilt from the same placement with other clustering settings, each on 4
threads:

.. list-table::
   :header-rows: 1

   * - tree
     - port registers from their mean (before and after cuts)
     - hold buffers
     - setup, slow (ps)
   * - stock clustering
     - 56.0, 51.5 ps
     - 1,417
     - 37.3
   * - buffers every 40 um
     - 61.3 ps
     - not run further
     -
   * - clusters of 30 um, buffers every 40 um
     - 37.2, 37.3 ps
     - 1,798
     - 36.6
   * - the same with balanced levels
     - 37.2, 37.3 ps
     - 1,798
     - 36.6
   * - clusters of 20 um, buffers every 40 um
     - 31.8, 31.8 ps
     - 1,566
     - 34.8

The build uses clusters of 20 um with buffers every 40 um. The west end is
still the late side (+41 ps against -29 ps at the band's middle on the
netlist with the statistics' input register, 39.9 ps in all), so the leaves
of the band's middle whose port registers are more than 10 ps early now get a
delay buffer at their input, each kept only where the port registers come
closer to their mean (``flow/rxfe/post_cts.tcl``). On that tree eight leaves
were delayed and the spread fell from 43.2 ps to 36.6 ps, by the same
count as above; the repair after it then has the hold misses that the later
leaves make (-4.0 ps before repair).

Global route and the statistics' input
--------------------------------------

Placement C with the 20 um tree reached global route at -44.6 ps of setup
(slow corner, TNS -81.4 ps), where the third build had +40.0 ps; the repair
before the hold repair had it at +25.6 ps. Every failing endpoint is a product
register of the statistics, fed from a boundary register of lane 0:

.. code-block:: text

   Startpoint: boundary_data[6]$_DFF_P_        clock at 515.1 ps (band, x = 40 um)
   ^ boundary_data[6]$_DFF_P_/QN                98.3   613.3
   v _826_/Y (INVx2_ASAP7_75t_SL)               31.2   644.6
   v wire767/Y (BUFx12f_ASAP7_75t_SL)           33.8   678.4
   v u_stats/wire766/Y (BUFx12f_ASAP7_75t_SL)   81.5   759.9
   ... 17 cells of squarer and adder ...
   Endpoint: u_stats/increment[48]$_DFF_P_      clock at 335 ps (centre column)
   slack (VIOLATED)                                    -44.6

The sample leaves a register 150 um away at the band's west end, whose clock
comes late because that end of the tree is the farthest from its root in the
centre column, and crosses the band in two wire buffers (115 ps) before the
squarer. The wire and the late launch, not the logic, take the path past the
period: the same squarer and adder from a register beside them fit with
margin. Paths out of the statistics had 77.6 ps to spare, so delaying the
statistics' clock instead was tried on the same database: one buffer on each
of its 24 leaves gained 15 ps on the way in and lost 24 ps on the way out, and
a second gained nothing more.

The statistics therefore register their four samples, the valid and the block
start on entry (``rtl/rxfe_stats.sv``), so that the wire across the band has a
cycle of its own. The netlist with that register reached global route at
+37.4 ps of setup (slow) and +9.7 ps of hold (fast) after repair, with SLVT at
30.1% of the top's cells. Every statistic comes one cycle later against the lanes; the
output samples' latency of 14 cycles and the single-cycle accumulators are
unchanged, and the coefficients still load about 100 and 180 cycles after a
block start, long before the next one. The bench passes at the top (15 of 15
runs, latency 14 cycles).

Hold repair of the third build
------------------------------

The third build inserted 1,877 hold buffers. To trace them, its database after
the tree (``4_cts.odb``) was read at the fast corner alone with the flow's SDC
and clock wire model (M5), every buffer named ``hold*`` was taken out (1,534 of
them, the rest having been resized or merged), and each endpoint within the
10 ps hold margin was listed with its startpoint. The needed delay below is the
sum over the endpoints of 10 ps less their slack:

.. code-block:: text

   start                end              pin   endpoints  worst (ps)  needed (ps)
   in_data ports        pin registers    D        128       -57.9       5,419
   partitions           boundary regs    D        146       -18.2       1,552
   u_hist               u_stats          SI        37       -27.9       1,044
   u_regs               u_bridge         SI        15       -40.8         649
   u_regs               u_gs_x           SI        19       -38.0         495
   u_regs               boundary regs    SI        12       -40.0         315
   u_estimator          u_gs_x, u_gs_y   SI        32       -10.5         477
   ... (836 endpoints in all)

* The ADC inputs need most of it. The budget gives them a minimum delay of 0
  against the mean clock arrival, so the input is timed from the reference
  register that the SDC picks (``u_stats/block_sum[27]``, early by 5% OCV) to
  a pin register on another branch of the tree (late by 5%). With no common
  path to credit, that is 25 ps of derate on a 250 ps tree, 8 ps of
  uncertainty, 6 ps of hold time and the 10 ps margin, plus the pin register's
  own offset from the mean (up to 23 ps at the east end of the band), less
  about 10 ps of input buffer and wire. This is the budget's own requirement
  and stays: about three buffers an input.
* The boundary registers take the partitions' outputs with no logic between.
  The partitions' clock feed leaves the register tree at the clock pin, so the
  same 5% derate on both trees is left against the outputs' clock-to-output
  time. That also stays.
* About a third of the scan inputs' need comes from chain hops between clock
  branches: the chain of the top's ``clk`` flops was stitched by location
  alone, and passed between the flops behind the clock gates of
  ``u_estimator``, ``u_hist`` and ``u_regs`` and the free tree: its 3,352
  flops changed clock net 338 times along the chain (placement A, which was
  stitched that way), with up to 40 ps between the branches.

The second build's 199 buffers are the exception: the first build inserted
2,126 and the third 1,877. The second build's databases no longer exist, so
why its repair stopped at 199 with 1,112 endpoints listed was not found.

The fix at the cause that the flow controls is the chain order. With
``SCAN_GROUP_BY_CLOCK = 1`` the flops of each clock net (a gate's output or the
clock itself) form one stretch of the chain, the stretches in west to east
order, and chain 8 now changes clock net 3 times along its 3,352 flops. The
same count of the fourth build's tree, before its repair, by kind of endpoint:

.. code-block:: text

   kind                      third build              fourth build
   in_data to pin register   128 endpoints  5,419 ps  128 endpoints  6,130 ps
   partition to boundary     146            1,552     141            2,880
   scan input, across units  303            4,570      63              295
   scan input, same unit     181              922     235            1,315
   other                      75              482      28              202
   all                       833           12,945     595           10,822

The scan inputs' need across units fell from 4,570 ps to 295 ps. The ports'
and the boundary's need rose with the new tree, whose band registers stand
later against the reference register and the partitions' outputs.


Tree and global route of the final flow
---------------------------------------

The flow of ``bd06574`` (statistics' input register, 20 um clusters, scan by
clock net, delayed port-register leaves) was run in the working build to
global route on 8 threads, ahead of the whole run from a clean checkout, and
stopped there:

.. code-block:: text

   cts: 289 port registers, at most 39.9 ps from their mean
   cts: 3 port register leaves delayed; port registers at most 36.9 ps from their mean
   [INFO RSZ-0032] Inserted 1575 hold buffers.
   slack: slow setup 40.45 ps (tns 0.00) hold 14.64 ps (tns 0.00)
   slack: fast setup 300.95 ps (tns 0.00) hold 9.12 ps (tns 0.00)
   global route: 0 overflow
   [INFO RSZ-0032] Inserted 668 hold buffers.
   slack: slow setup 37.85 ps (tns 0.00) hold 14.46 ps (tns 0.00)
   slack: fast setup 268.31 ps (tns 0.00) hold 10.04 ps (tns 0.00)

In the flow, the leaf delays stop after three leaves, because each is judged
at the worse of the two corners, where a scratch session with the slow corner
alone took eight (43.2 to 36.6 ps).

.. list-table::
   :header-rows: 1

   * - figure
     - third build
     - fourth build, this flow
   * - hold buffers after the tree
     - 1,877
     - 1,575
   * - hold buffers at global route
     - not recorded
     - 668
   * - setup at SS after the tree / at global route
     - 40.7 / 40.0 ps
     - 40.5 / 37.9 ps
   * - hold at FF after the tree / at global route
     - 9.7 / 10.0 ps
     - 9.1 / 10.0 ps
   * - SLVT share of the top's cells at global route
     - 34.6% (final)
     - 30.1% (netlist before the leaf delays)

Detailed route and sign-off
---------------------------

The whole run from a clean checkout (``runs/clean_signoff.rst``) built the top
with the same tree and global route. The detailed route ended with no
violation, and the flow's final report read:

.. code-block:: text

   slack: slow setup 2.49 ps (tns 0.00) hold 24.43 ps (tns 0.00)
   slack: fast setup 273.68 ps (tns 0.00) hold 4.24 ps (tns 0.00)

Setup lost 35.4 ps between global and detailed routing (26 ps in the third
build). A sign-off run of the timing, clock, electrical, power and IR checks on
that layout (``--only``, beside the whole run's own) passed slack in every
mode and corner and failed three items:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   FAIL  clocks       11 of 16 items passed
           fail port_skew/func/SS/clk: 0.078661 ns (at most 0.047059), out_data[6]$_DFF_P_/CLK at 0.4553, mean 0.3766; 72 of 292 port registers over
           fail slew/func/TT: 66.316 ps (at most 60), u_hist/u_ram_x/read_data[47]$_DFF_P_/CLK; 6 of 3482 pins over
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 1 pins over; worst u_stats/xi_0[0]$_DFF_P_/D 0.343 ns (at most 0.32)
   PASS  ir           2 of 2 items passed
   figures: power_mw=145.77 period_ns=0.94118 setup_slack_ns=0.002492 hold_slack_ns=0.003779

.. list-table::
   :header-rows: 1

   * - figure
     - third build (49.0%)
     - fourth build (54% outline)
   * - setup at SS, hold at FF
     - +14.4 ps, +0.7 ps
     - +2.5 ps, +3.8 ps
   * - port-register skew (limit 47.1 ps)
     - 32.0 ps
     - 78.7 ps (36.9 ps estimated after the tree)
   * - clock slew at TT (limit 60 ps)
     - passes
     - 66.3 ps on 6 pins
   * - IR drop of the top (share 1.9%)
     - 1.27% VDD
     - 1.51%
   * - power on the workload
     - 147.1 mW
     - 145.8 mW
   * - SLVT share of the top's cells
     - 34.6%
     - 30.0%

The port registers' skew is the limit. The band's west end is the late side of
the tree after routing, 79 ps after the port registers' mean, where the tree's
estimate on M5 wires had left it 37 ps; the estimate's error grew with the
long wires that feed that end from the centre column. The three items stand
in ``signoff/pending``. Three attempts at the outline now miss (A and B at
placement, C at sign-off), so the outline of 54% is not signed off; the last
signed-off top remains the third build's at 49.0%. A trunk of its own for the
band's west end, or clocking the port registers there from a branch taken off
before the centre column, are the fixes that the routed skew points to; both
change the tree and were not run.
