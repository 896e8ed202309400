rxfe third build
================

The third build of the top, ``make final-rxfe RXFE_CORES=6`` at commit
``020d2b9``, on the views of the partition rebuilt in the same session
(``rxfe_trib`` sign-off: SIGNOFF PASS, recorded in ``runs/signoff.csv``). It
carries one fix for each open item of the second build
(``runs/rxfe_signoff.rst``). Two trial builds of the top, on views of the
partition's placement and of its clock tree stage, came first; they were
stopped after the tree and decided the fixes below.

Placement
---------

In the first trial the global placement went past an overflow of 0.2
without reverting to its best snapshot, as the second build's had:

.. code-block:: text

   iteration | overflow |   HPWL (um)
         360 |   0.2117 | 2.573040e+05
         400 |   0.2295 | 5.201031e+05
         440 |   0.1348 | 5.842902e+05
   [INFO GPL-1001] Global placement finished at iteration 460

Its wirelength doubled, and pin registers ended up far from their pins: the
register of ``in_data[96]``, whose pin is at x = 265.5 um, stood at
(1.8, 3.8) um, first on scan chain 8 from the west edge. The tree built on it
clocked the port registers over a spread of 206 ps. The placement now stops
at an overflow of 0.2 (``GLOBAL_PLACEMENT_ARGS = -overflow 0.2``) and leaves
the rest to legalization. In the second trial and in this build it stopped at
iteration 365 with 2.60e5 um, and every port register stands beside its pin.

``test_mode``
-------------

The second build's ``test_mode`` net was unbuffered (0.47 ns of slew against
0.32 ns), because the SDC holds it at 0 and neither port buffering nor repair
touches a constant net. The first trial left ``test_mode`` free in the flow's
SDC instead. That opened the reset bypass from ``rst_n`` to every reset pin,
which ``func`` mode does not have, and the repair after the tree stopped at
-309 ps on those paths (``u_gs_y/out_i[20]``). The flow now lifts the case
analysis for the placement's ``repair_design`` alone
(``flow/rxfe/pre_resize.tcl``) and sets it again after
(``flow/rxfe/post_resize.tcl``), which fails if the net is still unbuffered:

.. code-block:: text

   resize: test_mode drives 3 pins, 1 of them buffers

Seen failing once: the same placement repaired without lifting the case
analysis stops with ``resize: test_mode drives 8 pins, 0 of them buffers`` and
``repair_design left the test_mode net unbuffered``.

Clock tree
----------

In the second trial the east end of the band was fed by one buffer
(``clkbuf_5_21_0_clk_regs``) driving 12 leaf buffers over 85 um. Its output came
at 857 ps (slow corner, estimated wires, a clock edge included) and its far
leaves at 980 to 987 ps, against 42 ps from such a buffer to its leaves in the
middle of the band. Lane 3's output registers were then 56 ps after the port
registers' mean, against 47 ps. Cutting that net in two, the far six leaves
on a new buffer at their centre driven from the same parent, brought them to
35 ps. A cut at the west end (``clkbuf_5_3_0_clk_regs``, 71 um) made lane 0 9 ps
later instead, since its new buffer lengthened the parent's net; so a net of
buffers is cut only where the port registers come closer to their mean by at
least 1 ps, and the cut is undone otherwise. Register leaves over 40 um are
always cut, for clock slew. In this build:

.. code-block:: text

   cts: 289 port registers, at most 24.0 ps from their mean
   cts: clkbuf_5_3_0_clk_regs spans 73.2 um; 6 of its 12 buffers to clock_split_1: undone, port registers would be 33.7 ps from their mean
   cts: clkbuf_5_21_0_clk_regs spans 85.7 um; 6 of its 12 buffers to clock_split_4: undone, port registers would be 23.1 ps from their mean
   cts: clkbuf_4_4__f_u_regs\/gated_clk spans 63.6 um; 5 of its 10 registers to clock_split_5: kept
   cts: clkbuf_4_5__f_u_regs\/gated_clk spans 66.6 um; 5 of its 10 registers to clock_split_6: kept
   cts: clkbuf_4_14__f_u_regs\/gated_clk spans 42.0 um; 4 of its 8 registers to clock_split_7: kept
   cts: 3 long clock nets split; port registers at most 24.0 ps from their mean
   cts: 3 delay buffers between the clock pin and the later side
   [INFO RSZ-0032] Inserted 1877 hold buffers.
   slack: slow setup 40.67 ps (tns 0.00) hold 17.69 ps (tns 0.00)
   slack: fast setup 318.13 ps (tns 0.00) hold 9.68 ps (tns 0.00)

This tree came out with the port registers within 24 ps of their mean on
estimated wires, and no cut of a buffer net helped. The three register-bank
leaves were cut. Hold repair inserted 1,877 buffers, against 199 in the second
build; the cause was not traced.

Power grid
----------

The M8 and M9 straps are 1.5 um wide at a 5 um pitch (1.6 um at 10 um before),
1.9 times the metal, against the second build's VDD drop of 1.98% at the east
end of the band. On the first trial's placement the early estimate
(``flow/scripts/ir_estimate.tcl``) gave 12.98% on VDD with the old grid and
10.10% with the new, and 11.00% and 8.31% on VSS. The estimate's activity
propagation puts the top's own logic at about 160 mW, where sign-off's
workload simulation gave about 24 mW, so only the ratio is taken from it.

Global route
------------

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Total          2294853        549209           23.93%             0 /  0 /  0
   slack: slow setup 40.01 ps (tns 0.00) hold 16.64 ps (tns 0.00)
   slack: fast setup 314.93 ps (tns 0.00) hold 10.01 ps (tns 0.00)

Detailed route and final
------------------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 16210.
   [INFO DRT-0199]   Number of violations = 3035.
   [INFO DRT-0199]   Number of violations = 2530.
   ...
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 0.
   slack: slow setup 14.37 ps (tns 0.00) hold 10.89 ps (tns 0.00)
   slack: fast setup 318.89 ps (tns 0.00) hold 0.68 ps (tns 0.00)

The route took about 55 minutes on 6 cores. Setup lost 26 ps between global
and detailed routing (40.0 to 14.4 ps at the slow corner), inside the 40 ps
margin. Hold at the fast corner came out at 0.68 ps, on the register bank's
read of an estimator coefficient (``u_estimator/coef_h[15]`` to
``u_regs/rdata_q[25]``): met, with no margin to spare.

Sign-off
--------

``signoff run signoff/rxfe.toml -j 8 --out build/signoff/rxfe_full`` on this
build, with the partition's recorded run:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 212 s
           fail pending/*: nothing fails under the pending row rxfe:electrical: remove the row
   PASS  slack        42 of 42 items passed, 213 s
   FAIL  clocks       16 of 18 items passed, 531 s
           fail pending/port_skew/*: nothing fails under the pending row rxfe:clocks:port_skew/*: remove the row
           fail pending/slew/*: nothing fails under the pending row rxfe:clocks:slew/*: remove the row
   PASS  lvs          7 of 7 items passed, 986 s
   FAIL  ir           2 of 3 items passed, 1005 s
           fail pending/drop/VDD: nothing fails under the pending row rxfe:ir:drop/VDD: remove the row
   PASS  drc          3 of 3 items passed, 2832 s
           note: the deck ran on 139 of the die's 693 windows; --seed draws others
   figures: ... cell_area_um2=5841.8 wire_length_um=3.2217e+05 power_mw=147.11 period_ns=0.94118 setup_slack_ns=0.014374 hold_slack_ns=0.000681
   SIGNOFF FAIL rxfe (not signed off): 26 passed; failed: ir, clocks, electrical; open: record

Every check passed on the layout; the three failures are the second build's
pending rows, under which nothing failed any more. They and the record row were
removed, and the run was repeated with ``--record``:

.. code-block:: text

   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=147.11 period_ns=0.94118 setup_slack_ns=0.014374 hold_slack_ns=0.000681 timed_endpoints=14946 exceptions=17 excepted_endpoints=400
   SIGNOFF PASS rxfe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - second build
     - this build
   * - slew on the ``test_mode`` net's loads (limit 0.32 ns)
     - 0.469 ns
     - passes
   * - port-register skew (limit 47.1 ps; ``make check-targets``)
     - 50.9 ps
     - 32.0 ps
   * - clock slew at TT (limit 60 ps)
     - 70.2 ps
     - passes
   * - IR drop VDD / VSS (top's share 1.9%)
     - 1.98% / 1.72%
     - 1.27% / 1.14%
   * - both levels at 1.25 times, VDD / VSS (limit 3%)
     - 2.80% / 2.48%
     - 1.92% / 1.77%
   * - setup at SS / hold at FF
     - 4.9 ps / 4.2 ps
     - 14.4 ps / 0.7 ps
   * - power on the workload
     - 147.6 mW
     - 147.1 mW

Flat timing of both levels in sta (``make flat-timing-all``), every partition
instance with its own parasitics:

.. code-block:: text

   flat-timing: func SS setup wns 13.1 ps tns 0.0 ps, hold wns 10.9 ps tns 0.0 ps
   flat-timing: func FF setup wns 318.5 ps tns 0.0 ps, hold wns 0.7 ps tns 0.0 ps
   flat-timing: shift SS setup wns 351.9 ps tns 0.0 ps, hold wns 10.9 ps tns 0.0 ps
   flat-timing: shift FF setup wns 406.4 ps tns 0.0 ps, hold wns 0.7 ps tns 0.0 ps

The scan shift simulation passed all 2 partition chains and 10 top chains, and
the four-state check read no unknown control output and ID 0x52580005.

The drop maps are ``runs/rxfe_ir_VDD.png`` and ``runs/rxfe_ir_VSS.png``; the
worst paths of both levels are in ``runs/worst_paths.rst``.

Not done in this build: the 1,877 hold buffers (199 in the second build) were
traced only in part. Hold repair after the tree started at -76.5 ps on a scan
input (``u_gs_x/i_carry_12[44]/SI``) and then worked mostly on the pin
registers' D pins (``pin_data[3]`` at -62.7 ps), whose inputs have a minimum
delay of 0 against the registers' mean arrival; why the second build needed
fewer buffers was not found. DRC ran on the 139 windows that sign-off draws,
not on the whole die.
