rxfe fifth build
================

The fifth build of the top keeps the fourth build's netlist, outline,
placement and clock tree (the clock tree stage's database is the same to the
byte, SHA-256 ``685d107c``), and balances the tree again at global route
(``flow/rxfe/post_global_route.tcl``). It answers the three items that the
fourth build's sign-off failed: port-register skew 78.7 ps (limit 47.1 ps),
clock slew 66.3 ps at TT on six pins (limit 60 ps) and one data pin's slew
0.343 ns at SS (limit 0.32 ns).

Why the routed skew missed
--------------------------

Two causes, both read from the fourth build's databases.

The reference. Sign-off measures each port register's clock arrival from the
mean arrival of all registers, the same mean that the SDC's port budgets use
(``out_data[6]`` at 455.3 ps against 376.6 ps). ``post_cts.tcl`` measured the
port registers from their own mean, which is 9 to 16 ps later: it read the
tree at 36.9 ps where the same tree was about 50 ps from the registers' mean.

The estimate. One buffer of the tree, ``wire999`` (added by the tree
builder's net repair, so not among the ``clkbuf*`` nets that ``post_cts.tcl``
cuts), fed 16 leaves over 77 um at the band's west end. The placement
estimate, on which the tree is balanced, understates such nets:

.. code-block:: text

   slow corner, clock arrival at the leaf output (ps)   tree     global route   routed
   clkbuf_3_0_0 (148, 33)                               310.7    317.4          301.3
   wire999 (87, 21)                                      349.2    369.8          356.8
   clkbuf_leaf_96 (15, 3), west end                      445.9    503.8          483.6
   clkbuf_leaf_52 (174, 3), band middle                  369.2    378.4          357.0
   leaf_96 - leaf_52                                      76.7    125.4          126.6

The global route's estimate is pessimistic by 10 to 20 ps in absolute terms,
but tracks the routed arrivals relative to each other within 2 ps. On the
fourth build's global route it read the port registers 82.3 ps from the
registers' mean (257 port registers reached through up to eight buffers;
sign-off read 78.7 ps on 292 routed).

What the global-route step does
-------------------------------

``flow/rxfe/post_global_route.tcl`` runs at the end of the flow's global
route, judges every edit on global-route estimates after routing it
incrementally, and measures against the registers' mean at both corners:

- long clock nets: every buffer of the tree, whatever made it, is tried as in
  ``post_cts.tcl`` (the far half of a net of buffers over 40 um moves to a new
  buffer at its centre), kept where the skew falls by 1 ps;
- port register leaves: from the farthest, while over ``RXFE_PORT_LATE``
  (25 ps), a late leaf's nearest untried buffer above it is fed from one
  level higher, and an early leaf within 5 ps of the farthest gets a delay
  buffer; kept where the skew falls by 0.5 ps;
- each SRAM clock pin gets a buffer of its own beside it, fed from its leaf
  buffer's input, so that the SRAM stays at the depth of the flops that
  register its output while the leaf loses its 25 fF;
- the new cells are legalised, the SDC is read again (the budgets follow the
  tree's mean), and setup and hold, then slew and load, are repaired again.

The tree there drops from level 2 to level 3 through a buffer 35 um away and
back (``clkbuf_2_0_0`` at (148, 31), ``clkbuf_2_0_1`` at (148, 66),
``clkbuf_3_0_0`` at (148, 33)), which costs the west half about 70 ps without
covering any distance. Raising a level-3 buffer skips it.

The step was first run on a copy of the fourth build's global-route database
(4 and 6 threads), which found two faults before the build: names of new
buffers that ``post_cts.tcl`` had already used, and ``EST-0104``
(inconsistent parasitics state) in the repair after trials whose buffers had
been destroyed, cured by estimating from the placement once and then from the
global route again. Its sequence there:

.. code-block:: text

   grt: 257 port registers, at most 82.3 ps from the registers' mean
   grt: wire999 spans 96.8 um; 8 of its 16 buffers to clock_split_9: kept, ... 57.4 ps
   grt: clock_split_9 fed past clkbuf_3_0_0_clk_regs undone, ... would be 65.3 ps
   grt: clkbuf_3_0_0_clk_regs fed past clkbuf_2_0_1_clk_regs, ... 38.1 ps
   grt: clkbuf_2_0_1_clk_regs fed past clkbuf_2_0_0_clk_regs, ... 32.2 ps
   grt: clkbuf_leaf_77_clk_regs delayed, ... 30.1 ps
   grt: clkbuf_leaf_78_clk_regs delayed, ... 26.8 ps
   grt: port registers at most 27.0 ps from the registers' mean after repair
   slack: slow setup 40.03 ps (tns 0.00) hold 28.58 ps (tns 0.00)
   slack: fast setup 301.10 ps (tns 0.00) hold 10.00 ps (tns 0.00)

Raising the buffer that feeds the west end's far leaves by one level put
190 um of wire on its new parent and was undone; raising the level-3 buffer
above it is what skips the detour.

Global route of the build
-------------------------

In the build itself (clean checkout of ``bd06574``'s build folder, brought to
``41d3b74``; the stages up to the tree were up to date by their content
stamps, 8 threads), the flow's own global route and repair matched the fourth
build's (overflow 0, 668 hold buffers), and the step then read:

.. code-block:: text

   grt: 257 port registers, at most 82.8 ps from the registers' mean
   grt: wire999 spans 96.8 um; 8 of its 16 buffers to clock_split_9: kept, ... 78.0 ps
   grt: clock_split_9 fed past clkbuf_3_0_0_clk_regs, ... 66.1 ps
   grt: clkbuf_3_1_0_clk_regs fed past clkbuf_2_0_1_clk_regs, ... 63.9 ps
   grt: clkbuf_3_0_0_clk_regs fed past clkbuf_2_0_1_clk_regs, ... 50.8 ps
   grt: clkbuf_2_0_1_clk_regs fed past clkbuf_2_0_0_clk_regs, ... 31.6 ps
   grt: clkbuf_leaf_77_clk_regs delayed, ... 23.2 ps
   grt: u_hist/u_ram_x/u_macro/clk moved from clkbuf_leaf_4_u_hist\/gated_clk to a buffer of its own
   grt: u_hist/u_ram_y/u_macro/clk moved from clkbuf_leaf_5_u_hist\/gated_clk to a buffer of its own
   [INFO RSZ-0032] Inserted 56 hold buffers.
   [INFO RSZ-0038] Inserted 10 buffers in 13 nets.
   grt: port registers at most 23.4 ps from the registers' mean after repair
   slack: slow setup 40.07 ps (tns 0.00) hold 25.15 ps (tns 0.00)
   slack: fast setup 294.39 ps (tns 0.00) hold 10.09 ps (tns 0.00)

The cut of ``wire999`` came out differently from the trial on the copied
database (78.0 against 57.4 ps): the copy was loaded from the written
database, the build judged it in the global route's own session, and the new
long net was routed differently. The later edits reached a lower skew in the
build. The step took 418 s, the whole global route 22 min.

Detailed route and the three items
----------------------------------

The detailed route took 76 min on 8 threads (beside a second build on the
same machine) and ended with no violation (332,587 um of wire, 526,955 vias).
The flow's final report read setup +6.76 ps at the slow corner and hold
+3.77 ps at the fast corner (the fourth build: +2.49 and +4.24 ps).

A sign-off run of the slack, clock and electrical checks on that layout
(``signoff run signoff/rxfe.toml --only slack,clocks,electrical``, at
``41d3b74``) passed all three items that had failed, and failed only the
pending rows under which nothing failed any more:

.. code-block:: text

   port_skew/func/SS/clk  0.028731 ns (at most 0.047059), pin_valid at 0.3329, mean 0.3616; 0 of 292 port registers over
   port_skew/func/TT/clk  0.025329 ns (at most 0.047059)
   port_skew/func/FF/clk  0.023487 ns (at most 0.047059)
   slew/func/TT           50.529 ps (at most 60), u_stats/accumulator[77]/CLK; 0 of 3482 pins over
   slew/func/SS           0 pins over; worst output366/Y 0.3069 ns (at most 0.32)
   setup/func/SS          0.006763 ns, u_regs/bus_addr[2] to u_hist/word[10]
   hold/func/FF           0.003773 ns, u_gs_x/i_carry_12[33] to u_gs_x/i_sum_12[33]/SI
   fail pending/port_skew/*: nothing fails under the pending row rxfe:clocks:port_skew/*: remove the row

The port registers' extreme is now on the early side (``pin_valid``, 28.7 ps
before the mean); the check reports only the extreme, so how late the latest
ones are was not read. The rows were removed
from ``signoff/pending``, which is now empty.

.. list-table::
   :header-rows: 1

   * - routed top
     - port-register skew, SS
     - clock slew, TT
     - worst data slew, SS
     - setup SS / hold FF
   * - fourth build
     - 78.7 ps
     - 66.3 ps
     - 0.343 ns
     - +2.49 / +3.78 ps
   * - fifth build
     - 28.7 ps
     - 50.5 ps
     - 0.307 ns
     - +6.76 / +3.77 ps

Weaknesses of the step
----------------------

- ``post_cts.tcl`` still balances the port registers against their own mean;
  only the global-route step uses the registers' mean that sign-off and the
  budgets use. Its leaf delays were made against the wrong reference and the
  global-route step then corrects them.
- The port registers are found through up to eight buffers or inverters. Hold
  buffers at the inputs make longer chains, so 257 of sign-off's 292 port
  registers are judged. On the fourth build's routed top the missing 35 lay
  between the extremes of the 257 (the 289 found through 64 cells had the same
  earliest and latest registers).
- The outcome of a cut depends on how the new net is routed incrementally: the
  same cut read 57.4 ps on a copy of the database and 78.0 ps in the build.
- The worst data slew, 0.307 ns against 0.32 ns, has 4% of margin.

Sign-off of the build
---------------------

The rows were removed from ``signoff/pending`` (``8986215``), and the top's
recording sign-off and the rest of ``make signoff``'s steps then ran in the
same checkout, 6 threads beside the second build below, with the partition's
sign-off of the clean run of ``bd06574`` in place (its layout and inputs are
unchanged):

.. code-block:: text

   signoff run signoff/rxfe.toml -j 6 --out build/signoff/rxfe_full --record
   PASS  drc          3 of 3 items passed, 4005 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... die_area_um2=63549 core_area_um2=62434 cell_area_um2=5723.5 wire_length_um=3.3259e+05 power_mw=145.79 period_ns=0.94118 setup_slack_ns=0.006763 hold_slack_ns=0.003773 ...
   SIGNOFF PASS rxfe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

   flat-timing: func SS setup wns 6.8 ps tns 0.0 ps, hold wns 24.0 ps tns 0.0 ps
   flat-timing: func FF setup wns 300.1 ps tns 0.0 ps, hold wns 3.8 ps tns 0.0 ps
   flat-timing: shift SS setup wns 337.4 ps tns 0.0 ps, hold wns 24.0 ps tns 0.0 ps
   flat-timing: shift FF setup wns 399.1 ps tns 0.0 ps, hold wns 3.8 ps tns 0.0 ps
   PASS SLVT share rxfe 29.98% (13738 of 45822 cells, at most 35%)
   PASS utilization rxfe 53.44% (cells 5336 + macros 1404 over 12611 um2 outside the partitions and channels, 54 +/- 1%)
   PASS port register skew rxfe 28.7 ps (at most 47.1 ps), whole tree 62.3 ps
   PASS IR drop VDD 2.177% (1.25 x (top 1.474% + partition 0.268%), at most 3%)
   PASS IR drop VSS 2.184% (1.25 x (top 1.477% + partition 0.271%), at most 3%)
   rxfe: 10 passed, 0 failed                     (scan-shift)
   XCHECK PASS
   handoff-sdc-check: 8 passed, 0 failed
   integration_figures: 26 figures in doc/integration_figures.rst

``lock`` is not applicable in a clone outside the project's folder; the
release runs below ran in the project's folder, where it is compared. DRC ran
on 128 of the die's 640 windows that sign-off draws.
