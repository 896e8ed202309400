ECO 1: refused reads return 0
=============================

The first functional ECO on the released top (release 1.0, ``e796d05``):
a read that ends with ``PSLVERR`` returns 0 (``doc/eco.rst``).

The test first
--------------

The patched bench (``eco/bench_pslverr_data.patch``) checks ``PRDATA`` on
every read that ends with ``PSLVERR`` and adds eight reads at 0 to 7
``pclk`` cycles after ``rst_n`` rises. Run by ``signoff run --only
design,bench`` on release 1.0's RTL (``make eco-bench-release``), it fails
in one run, ``rst_core``, with nine error lines, the first at 8,739 ns:

.. code-block:: text

   FAIL  bench        14 of 15 items passed, 84 s
           fail run/test=rst_core: BENCH FAIL APB 54f8: read ended with PSLVERR and returned 0a5c3e71
   [74849000] ERROR APB 54ec: read ended with PSLVERR and returned 0b000000
   [74850000] ERROR read 1.7 ns after core reset refused, yet returned 0b000000
   reads in the 8 pclk cycles after core reset: 4 refused

The first line is the read that starts while the core is in reset in
``check_core_reset``. The reads in flight when ``rst_n`` falls pass on the
old RTL, because the response register is cleared when a request starts,
and so do the refused snapshot reads of ``memories``, because the core
returns 0 with its own errors. On the patched RTL and bench every run passes
(``bench 15 of 15``), and ``make ci-eco`` passed lock, design, bench and
mutants on the patched copy (mutants 683 s on 3 cores).

The released top rebuilt
------------------------

``make signoff`` of ``e796d05`` ran from an empty build folder (8 threads for
the layouts, 6 for the partition's sign-off beside them). The partition came
out signed off again with the release's figures (SIGNOFF PASS rxfe_trib, 29
passed, setup +10.86 ps, hold +11.38 ps, 29.76 mW), and the top's routed
database has the SHA-256 recorded for release 1.0:

.. code-block:: text

   90b65ae49ea315543eaaa99261931e5b5c6a789c82756b9dc16e40d224ffda07  build/rxfe/results/asap7/rxfe/base/6_final.odb

The layouts took from 15:30 to 19:49 on a shared machine. The rest of that
``make signoff`` (the released top's own sign-off and checks) was stopped
there, to give its cores to the ECO.

Synthesis and the patch
-----------------------

The patched RTL's synthesis (``make eco-synth``) took about 5 minutes.
Against the released synthesis, ``flow/eco/cone.py`` found 33 points whose
logic hashes differ: ``prdata[31:0]`` and ``pslverr``. Yosys had
restructured ``pslverr`` inside ``rxfe_apb`` (an AOI21 where the release has
an AND3) without changing its function, which the Liberty evaluation over
its three leaves showed, so it is kept:

.. code-block:: text

   cone: ('port', 'pslverr', 0) differs in structure only, kept
   cone: 32 of 7610 points changed
   cone: 72 cells: 2 AND3x1_ASAP7_75t_R, 30 AND3x1_ASAP7_75t_SL, 6 BUFx2_ASAP7_75t_SL, 30 INVx1_ASAP7_75t_R, 3 INVx1_ASAP7_75t_SL, 1 INVx2_ASAP7_75t_SL

Each bit is ``AND3(refused QN through a buffer, the response inverter,
the error flag inverted twice)``. The 33 inverters behind the response and
error registers are in the released netlist.

The ECO stage
-------------

The first hash counted drive and threshold voltage, and every re-sized gate
of ``rxfe_apb`` showed as a change. The second, on functions, still showed
``pslverr``, which led to the Liberty evaluation. On the partition's routed
database, with a synthetic 8-bit patch:

* the inverters behind the registers were not matched, because repair had
  put buffers on the registers' ``QN`` (``hold9408``, ``place8026``); the
  match now looks through buffers;
* taking out every filler within 4 um of a new cell removed 2,951 fillers
  for 17 cells (ASAP7 rows are 0.27 um high); each cell now takes the
  nearest filler run wide enough, 12 fillers for 9 cells;
* a plain ``detailed_route`` on the whole database ripped up every region:
  iteration 0 took 17 minutes with 144 violations left and iteration 1 had
  not ended after 15 more, so it was stopped. Holding every other net as
  special wires routed the change in about 3 minutes with 0 violations, but
  the router then stopped with signal 11 while writing access points back
  over the released ones (``dbITerm::setAccessPoint``), and a separate
  ``pin_access`` with ``-no_pin_access`` was as slow as the plain route.
  Removing the old access points first worked, and so did detaching each
  held net's wire, which the router had otherwise replaced by nothing: the
  routed partition then differed from its start in the wires of the 18
  touched nets only.

On the top, ``eco.tcl`` created 39 cells and matched 33 in the database,
moved 32 port buffers to their new sources, swept nothing, took out 51
fillers and routed 73 nets again, as the goals had been set from the patch.
The first detailed route left one short on M2 between a new net and the held
net ``u_bridge/_0595_``, which 16 and then 64 iterations did not remove.
Releasing that net for a second route failed three ways (its own guides
written back, an incremental global route after reconnecting a pin, a global
route of the free nets): each time the router stopped with DRT-0218, its
guides not reaching its pins.

The first run that routed (``7280ef8``): nets whose pins lie within 2 um of
a new cell keep their wires and guides and are left free (819 nets), every
other net is held. The first route reached 0 violations, but the router
changed the wires of 50 of the free nets, and ``signoff run --only frozen``
counted 123 nets rerouted against the goal of 83, fixed before the run.
Sign-off counts no fillers, so ``except`` is empty (a first try listed the
27 fillers that the ECO removed by name, and failed with "27 frozen.except
names that match no change").

Fewer free nets
---------------

The goal stayed as it was fixed; the route had to free fewer nets. More
runs followed, each from the released database (``make eco-rxfe``, 8
threads):

* Nets with wire or via shapes up to M3 within 0.1 um of a new cell's box:
  109 nets, five of them clock nets. Its route reached 0 violations, but
  the run stopped before writing the database: its script had been edited
  while it ran, and ``openroad`` reads its script as it goes ("invalid
  command name putrerouted"). The stage now runs a copy of the script.
  Clock nets are now never left free. Again with the clock nets held, 104
  nets were free, 0 violations, and the frozen check counted 87 nets
  rerouted. The router had changed 14 free nets; a comparison of their old
  wires with the new cells (a one-off script, not kept) showed 13
  of them lying on a new cell on M2 or M3.
* Nets whose shapes on M1, V1, M2 or V2 touch a new cell's signal pin (the
  default now): 37 free. Beside it, the same rule on the cells' whole boxes
  freed 43 nets; its route was also clean, and it was not carried further.

The chosen rule's run (``b0d2134``):

.. code-block:: text

   eco: 39 cells created, 33 matched in the database
   eco: 32 points moved to their new sources
   eco: 0 dead cells and 0 empty nets removed
   eco: 51 fillers taken out for 39 new cells
   eco: 73 nets to route again
   eco: free nets are those with shapes up to routing level 2 on the new cells' pins, widened by 0.0 um
   eco: 37 nets on the new cells left free (nets_free.txt)
   eco: 46274 nets held as they are for the detailed route
   [INFO DRT-0199]   Number of violations = 81.
   [INFO DRT-0199]   Number of violations = 14.
   [INFO DRT-0199]   Number of violations = 14.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 851 um.
   Total number of vias = 1576.
   [INFO DRT-0267] cpu time = 00:14:36, elapsed time = 00:02:47, memory = 5213.03 (MB), peak = 6319.46 (MB)
   eco: cells added 39 (fillers 66 more), removed 27 (0 swept, 51 fillers), resized 24, moved 0, nets routed again 73, antenna violations 0

(``removed 27`` and ``resized 24`` count filler cells: the stage's own
counts include them, sign-off's do not.) The stage took 28 minutes on 8
threads, of which the detailed route 3. The frozen check:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   figures: cells_added=39 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=83

83 equals the goal's ceiling. The goal allowed 10 nets beyond the 73 that
the patch needs, for repair; repair added nothing, and the 10 are free
nets that the router changed (``acknowledge``, ``net358``, ``net985``,
``u_bridge/_0108_``, ``_0266_``, ``_0595_``, ``_0600_``, ``_0605_``,
``u_bridge/u_acknowledge_sync/_0_``, ``u_gs_x/_00383_``), by the DEF
files that sign-off writes. The clock nets' wires are unchanged (their
names differ in the DEF only by the escape of ``/``; the netlists name them
alike).

Paths before and after
----------------------

``make eco-paths`` on the run of ``b0d2134``, each database on its own
extraction (the design's worst at SS and FF are +6.8 ps and +3.8 ps):

.. code-block:: text

   eco-paths: before slow max to prdata[15] slack 5751.4 ps (design 6.8 ps)
   eco-paths: before fast min to prdata[0] slack 67.3 ps (design 3.8 ps)
   eco-paths: after slow max to prdata[16] slack 5678.3 ps (design 6.8 ps)
   eco-paths: after fast min to prdata[7] slack 75.3 ps (design 3.8 ps)

The worst setup slack to ``prdata`` fell by 73 ps with the AND3 gates and
stays above 5.6 ns; the worst hold slack to it at FF rose by 8 ps.

The first whole sign-off: corner spacing
----------------------------------------

``signoff run signoff/rxfe_eco.toml --record`` on that database (at
``b0d2134``) passed every group it reached but ``routing`` (lock, design,
placement, size, structure, equivalence, bench, crossings, grid, frozen,
parasitics, electrical, slack, corners, coverage, clocks, constrained,
exceptions, sdc, macros, power, gate-level simulation, IR, LVS, RTL,
mutants):

.. code-block:: text

   FAIL  routing      5 of 7 items passed, 1302 s
           fail rules/Corner_Spacing/M2: 3 ...: clknet_leaf_0_clk_regs and eco_net_2 at 6.689 9.279 um, eco_net_22 and u_gs_x/_02759_ at 16.625 8.811 um, response_rdata[29] and u_bridge/request at 2.622 2.907 um
           fail rules/Corner_Spacing/M3: 9 ...: acknowledge and u_gs_x/_10252_ at 11.115 13.668 um, eco_net_1 and u_gs_x/_10281_ at 11.763 9.822 um, eco_net_13 and u_gs_x/_02902_ at 15.975 9.120 um and 6 more

Each of the 12 lies between a net that the ECO routed and a held one (ASAP7's
M2 and M3 want 0.020 um between convex corners, 0.002 more than the plain
spacing). The router had reported 0 violations: it does not hold its wires
to that rule against the held nets' special wires. Two of them are at the
router's own min-area patches (``RECT`` items of a wire, which the wire path
iterator that copies held wires does not return either). The run went on to
its end: its DRC failed on the same corners (M2.S.6 once and M3.S.6 six
times, "Min. corner-to-corner spacing ... 20nm", on the 128 windows that it
drew), and the other groups passed, ``goals`` included (nets rerouted 83
against 83):

.. code-block:: text

   SIGNOFF FAIL rxfe_eco (not signed off): 28 passed; failed: routing, drc; not applicable: antenna, rebuilt, faults, record

Its ``--record`` had written its figures to ``runs/signoff.csv``; they were
not kept.

A first repair inside the ECO's session ran ``drt::check_drc`` after the
route and found 4 markers, none of the 12: the check reads only nets with
guides, and the held nets' guides had been dropped. A check in a session of
its own with every net's guides removed (``flow/eco/check.tcl``) found the
12, among 110 markers over the area of the routed nets' pins; on the
released database it gives 95 there, where sign-off passes: 80 of a single
net and 15 between two nets, 2 of those corner-spacing markers. So only a
marker between two or more nets that names a net routed by the ECO and that
the released database's check does not give is repaired
(``flow/eco/repair.tcl``): the routed net loses its wire, the held net gets
a keep-out box over the marker, and every other net is held.

Keep-out boxes 0.02 um wider than the marker left two shorts at new pins
(``eco_net_2`` against its box on the clock net, ``eco_net_22`` against a
held net) after 16 iterations, and that run was stopped. With boxes
0.003 um wider (enough for the 0.002 um of the rule):

.. code-block:: text

   eco-check: 110 markers over -1.904 -0.853 71.103 39.404 um, 12 to repair
   eco-repair: 12 nets routed again (response_rdata\[29\] eco_net_2 net985 eco_net_27 eco_net_30 eco_net_36 eco_net_1 acknowledge response_rdata\[18\] u_bridge/u_acknowledge_sync/_0_ eco_net_22 eco_net_13), 12 keep-out boxes, 46372 nets held
   eco-check: 99 markers over -1.904 -0.853 71.103 39.404 um, 1 to repair
   eco-repair: 2 nets routed again (response_rdata\[12\] eco_net_1), 12 keep-out boxes, 46382 nets held
   eco-check: 99 markers over -1.904 -0.853 71.103 39.404 um, 1 to repair
   eco-repair: 2 nets routed again (u_gs_x/_00383_ eco_net_1), 12 keep-out boxes, 46381 nets held
   eco-check: 98 markers over -1.904 -0.853 71.103 39.404 um, 0 to repair

The second and third rounds' markers lay between two routed nets (a repaired
net against one that the round before had held), and both were routed
again. Each repair round took about 5 minutes (the route 2). That database
then passed ``frozen`` (83 nets rerouted) but failed ``routing`` on two
opens, ``response_rdata[12]`` and ``u_gs_x/_00383_``, the nets of the second
and third rounds: holding a net had dropped its guides for good, and a net
routed without guides came out open. Held nets now keep their guides aside
and get them back after each route. The same three rounds then left two
new corner-spacing markers around ``u_gs_x/_00383_``: each net routed again
can meet another held corner. Between two routed nets, only the one that the
last round routed is now routed again, the other gets the keep-out box, and
up to eight rounds run.

The ECO that was signed off
---------------------------

``make eco-rxfe`` at ``67d9f3a`` (8 threads), from the released database:

.. code-block:: text

   eco: 39 cells created, 33 matched in the database
   eco: 73 nets to route again
   eco: 37 nets on the new cells left free (nets_free.txt)
   eco: 46274 nets held as they are for the detailed route
   [INFO DRT-0199]   Number of violations = 0.
   eco: cells added 39 (fillers 66 more), removed 27 (0 swept, 51 fillers), resized 24, moved 0, nets routed again 73, antenna violations 0
   eco-check: 110 markers over -1.904 -0.853 71.103 39.404 um, 12 to repair
   eco-repair: 12 nets routed again (response_rdata\[29\] eco_net_2 net985 eco_net_27 eco_net_30 eco_net_36 eco_net_1 acknowledge response_rdata\[18\] u_bridge/u_acknowledge_sync/_0_ eco_net_22 eco_net_13), 12 keep-out boxes, 46372 nets held
   eco-check: 99 markers over -1.904 -0.853 71.103 39.404 um, 1 to repair
   eco-repair: 1 nets routed again (eco_net_1), 13 keep-out boxes, 46383 nets held
   eco-check: 99 markers over -1.904 -0.853 71.103 39.404 um, 1 to repair
   eco-repair: 1 nets routed again (eco_net_1), 14 keep-out boxes, 46383 nets held
   eco-check: 98 markers over -1.904 -0.853 71.103 39.404 um, 0 to repair
   eco-paths: before slow max to prdata[15] slack 5751.4 ps (design 6.8 ps)
   eco-paths: before fast min to prdata[0] slack 67.3 ps (design 3.8 ps)
   eco-paths: after slow max to prdata[16] slack 5677.5 ps (design 6.8 ps)
   eco-paths: after fast min to prdata[7] slack 75.2 ps (design 3.8 ps)

The stage took 34 minutes: the ECO's own session 8, the checks and three
repair rounds 16, the final report, GDS merge and paths 10. The last check
leaves 98 markers where the released database's check gives 95 over the
same area: four more within the new net ``eco_net_24`` (metal spacing and
end-of-line keep-out on M3 at 3.96, 8.429 um, of the kind that the check
gives within released nets where sign-off passes; the first whole sign-off
above, on the same route of that net, did not report it), and one
corner-spacing marker of the released database is gone with the rerouted
``response_rdata[19]``.

The ECO's sign-off
------------------

``signoff run signoff/rxfe_eco.toml --record -j 8`` at ``67d9f3a`` on that
database:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed, 2981 s
   PASS  goals        7 of 7 items passed
   SIGNOFF PASS rxfe_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

``equiv`` proves the ECO'd layout's netlist against the patched RTL's
synthesis, and ``gatesim`` runs the patched bench on it (22 of 22). The
goals: cells added 39 (at most 47), removed 0 (at most 94), moved 0 (at
most 0), nets rerouted 83 (at most 83). ``--record`` wrote the 15 main
figures to ``runs/signoff.csv`` (``rxfe_eco`` rows).

Before and after, each from its own sign-off run (the released top's at
``b0d2134``, SIGNOFF PASS rxfe, 30 passed, figures equal to release 1.0's):

.. list-table::
   :header-rows: 1

   * - figure
     - released top
     - ECO'd top
   * - setup slack at SS (func)
     - +6.763 ps
     - +6.763 ps
   * - hold slack at FF (func)
     - +3.773 ps
     - +3.754 ps
   * - power on the workload at TT
     - 145.794 mW
     - 145.795 mW
   * - IR drop, VDD and VSS
     - 1.4736% and 1.4769%
     - 1.4736% and 1.4769%
   * - placed cells, cell area
     - 45,822, 5,723.47 um2
     - 45,861, 5,726.76 um2
   * - wire length
     - 332,588 um
     - 332,751 um
   * - DRC (128 of 640 windows), LVS
     - 0 judged violations, pass
     - 0 judged violations, pass (0 shorts, 0 of 46,397 nets open)

The worst setup and hold paths are the design's own and do not pass
through the new cells (``make eco-paths`` above); hold at FF moved by
0.02 ps with the new extraction around the held wires. The mutants check
passed with the survivor that ``doc/verification.rst`` lists (the lane 1 FIR
tap clock gate inverted).

The project's checks on the ECO'd top
-------------------------------------

``make eco-checks`` at ``1ed1903``, with the fix below (the ECO's hand-off
views from ``make eco-views`` in ``build/handoff``):

.. code-block:: text

   flat-timing: func SS setup wns 6.8 ps tns 0.0 ps, hold wns 24.0 ps tns 0.0 ps
   flat-timing: func FF setup wns 300.1 ps tns 0.0 ps, hold wns 3.8 ps tns 0.0 ps
   flat-timing: shift SS setup wns 337.4 ps tns 0.0 ps, hold wns 24.0 ps tns 0.0 ps
   flat-timing: shift FF setup wns 399.1 ps tns 0.0 ps, hold wns 3.8 ps tns 0.0 ps
   PASS port register skew rxfe 28.7 ps (at most 47.1 ps), whole tree 62.3 ps
   PASS IR drop VDD 2.177% (1.25 x (top 1.474% + partition 0.268%), at most 3%)
   PASS IR drop VSS 2.184% (1.25 x (top 1.477% + partition 0.271%), at most 3%)
   rxfe: 10 passed, 0 failed
   XCHECK PASS
   handoff-sdc-check: rxfe func SS pass: worst setup slack 6.8 ps, sign-off 6.8 ps, difference -0.0 ps (limit 18.8 ps)
   handoff-sdc-check: rxfe func FF pass: worst hold slack 3.8 ps, sign-off 3.8 ps, difference -0.0 ps (limit 18.8 ps)
   eco-checks: the pin order equals doc/pin_order.rst
   VDD sum of both levels' worsts 15.24 mV (2.18%)
   VSS sum of both levels' worsts 15.29 mV (2.18%)

``check-targets`` (SLVT share 30.04% at the top, 45,861 cells), ``scan-shift``
(the top's 10 chains on the ECO's netlist), ``xcheck`` (on the patched
synthesis), the hand-off SDC check (every mode and corner of both levels),
the pin order (equal to the released table) and the IR maps
(``runs/rxfe_eco_ir_full_VDD.png``, ``_VSS.png``, ``runs/rxfe_eco_ir_full.txt``;
1.84% and 1.85% on the map of the whole top, as released) pass. The first
whole run failed only in ``ir-maps``: ``scripts/ir_map_top.py`` refused the
ECO's sign-off report, which names the released database (the frozen start)
beside the ECO's. It now takes the database given with ``--top-odb`` and
still checks its SHA-256 against the run's inputs; ``eco-checks`` gives the
ECO's. With that fix the second whole ``make eco-checks`` ended "eco-checks:
every step passed" (the lines above are from it, 30 minutes).

What is not done
----------------

When this record was written, the release 1.1 run, one whole ``make
signoff`` from a clean checkout with an empty build folder
(``SIGNOFF_OPTIONS=--release``), had not been made; it was made later, at
``ed54a6d``, and passed every step (``runs/release_1_1.rst``). Before it, its
steps ran one by one above, the released top's in the order that ``make
signoff`` gives them (SIGNOFF PASS rxfe, 30 passed, and every check, at
``b0d2134``). The new target's own control flow (the partition's sign-off in
the background, the ECO's branch beside the released top's steps, the
status files and the list of failed steps) was run in a scratch clone with
a stand-in for ``make`` that only prints its arguments: with every step
passing it ended "signoff: every step passed"; with the ECO's branch, its
``eco-views`` or its ``eco-checks`` failing, it named them and failed. A
failing ECO branch that printed no list of its own had lost its name; it is
now named ``signoff-eco-steps``.
