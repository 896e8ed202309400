Top power, attempt 4: the clock-gated top of release 2.0
#########################################################

The clock-gated top (``rtl/`` as in attempts 2 and 3) on the partition of
release 2.0 (attempt 7 rebuilt, ``runs/power_trib_7.rst``), with the causes
of attempt 3's misses taken (``runs/power_top_3.rst``): the cut of long
clock nets after the tree leaves the tree builder's dummy loads on the net
and cuts a register leaf at its widest gap; the setup margin of the flow's
repairs is 50 ps; the clock edits at global route start from a fresh global
route. Built with ``make final-rxfe RXFE_CORES=8`` from synthesis, on an
empty build folder of a new machine.

Build 4a: the incremental routes of the clock edits
===================================================

At ``46a8ed4`` the global-route step stopped, like attempts 2 and 3c, with
congestion (GRT-0116) in an incremental route: the fresh global route before
the edits ended without overflow, the port registers read 44.9 ps from the
registers' mean, and six cuts of long nets were each routed, read 45.3 to
53.0 ps and undone; the seventh trial's incremental route ended with
congestion. The step now replaces an incremental route that ends with
GRT-0116 by a fresh global route of the whole design and goes on
(``grt_edit_end`` in ``flow/rxfe/post_global_route.tcl``); a fresh route that
ends with congestion still stops it. In the next run this happened twice, and
the step ended with one cut kept, one feed buffer raised and one leaf delay:
port registers at most 23.3 ps from the registers' mean after the edits and
22.8 ps after the repairs (release 1.1: 28.7 ps at sign-off).

Routed, build 4a read in the flow's final report +16.28 ps of setup at SS
(release 1.1: +6.76) and -0.54 ps of hold at FF (release 1.1: +3.77).
Sign-off's ``timing`` group (``signoff run signoff/rxfe.toml --only timing``)
gave the same: setup +16.282 ps; hold -0.544 ps on one endpoint,
``u_estimator/coef_gi[3]`` into ``u_gs_x/pending_gi[3]``, in both modes;
port registers 25.1 ps from the mean at SS, 28.6 at TT, 30.5 at FF (limit
47.1); clock slew 57.1 ps at TT (limit 60; attempt 3: 85.9 ps, failed), on
``u_gs_x/applied_minus_h[10]``. Seven endpoints lay under release 1.1's
+3.77 ps, six of them ``u_gs_x/pending_gi[*]``, whose gated branch captures
66 ps after the estimator's registers launch: +9.35 ps at global route after
the repairs, a loss of 9.9 ps in detailed routing where release 1.1 lost 6.3.

The power estimate on build 4a's global route (``make power-estimate-rxfe``)
read 21.428 mW of the top's own logic: tree and gates 2.164 mW (387 buffers,
9 gates), registers 4.248, hold buffers 0.501 (1,670), repair buffers 0.387
(978), port buffers 0.449, other logic 13.679.

Build 4b: a wider hold margin at global route (stopped)
=======================================================

The repair after the clock edits at global route was given a hold margin of
18 ps instead of the flow's 10. It found 1,573 endpoints under 18 ps, added
409 hold buffers to the 100 of the flow's own repair before it, and stopped
at +12.14 ps of hold at FF (setup +44.26 ps at SS), held back on
``u_regs/error_q[1]`` by the setup margin. Against a loss of 9.9 ps in
detailed routing that leaves about +2 ps, still under release 1.1's +3.77,
for about 0.15 mW of buffers. The build was stopped in detailed routing and
the margin taken out again.

Build 4c: hold mended on the routed wires
=========================================

The last hold misses are mended after the detailed route, on the routed
wires' extracted parasitics (``flow/rxfe/post_detail_route.tcl``, in the
flow's route step before the fill): every endpoint under 6 ps of hold at FF
gets a BUFx2 (RVT) in front of its data pin where its setup at SS keeps 10
ps after an allowance of 30 ps for the buffer, only the changed nets lose
their wires and are routed again, and the step stops if any hold miss is
left. Each buffer is made by odb, since the resizer's ``insert_buffer``
stopped in the detailed placer's state there (SIGFPE in
``dpl::Opendp::pointOffMacro``); every other cell is locked while the new
ones are legalised.

On build 4a's routed wires 15 endpoints lay under 6 ps (13 of them
``u_gs_x/pending_*``, one ``boundary_data[59]/SI`` and one ``pin_data[61]``),
each with over 300 ps of setup; the 15 buffers and their nets routed with no
violation in the second detailed route, and the step read +5.70 ps of hold
and +16.23 ps of setup. Sign-off (whole run, ``--record``) then passed every
timing, power, IR and function check but failed ``routing`` (16,687 M2
minimum-area and 7,113 corner-spacing markers among others), ``drc`` and
``lvs`` (four database wires missing from the GDS). Its note named the
cause: no wire had a patch, since extraction drops the router's patches from
the wires in the session that runs it, and this step had extracted in the
route step's own session before the database was written. Its figures:
``power_mw`` 142.38, logic 21.494 mW (-4.3% on release 1.1), setup +16.226
ps, hold +5.698 ps.

The step now reads the timing in a session of its own
(``flow/rxfe/route_hold_check.tcl``) on a copy of the database that it
writes, so the route step's session never extracts. In a trial on build 4c's
routed database with a hold uncertainty of 30 ps added to the SDC and a setup
guard so high that only endpoints without a setup path got a buffer (two),
that session first stopped with SIGSEGV in
``sta::Properties::getProperty``: the path ends of the hold search were read
after the setup searches had freed them. It now reads them first; the same
trial then gave 3,785 endpoints under 6 ps, -16.30 ps of hold, and the step
stopped the flow with "hold misses are left at FF", as it should.

Build 4d: the release 2.0 top
=============================

Commit ``f2de0f5`` (the route step again from build 4c's global route; the
global route and everything before it equal build 4a's). The route step's
hook read 15 endpoints under 6 ps on the routed wires, the same as in 4c,
buffered all of them and read +5.70 ps of hold at FF and +16.23 ps of setup
at SS after the second detailed route, which ended with no violation.

Sign-off (``make signoff-rxfe SIGNOFF_OPTIONS=--record``, whole run on 11
threads, 21 minutes): SIGNOFF PASS rxfe, 29 passed, ``routing``, ``lvs`` and
``drc`` included; its figures are in ``runs/signoff.csv``. Flat timing
(``make flat-timing-all``) passed in both modes at SS and FF (func: setup
+16.2 ps at SS, hold +5.7 ps at FF). ``make check-targets`` passed: SLVT
32.99% of the top's cells, 8.92% of all levels; port registers 30.4 ps from
the registers' mean at most; IR drop at 1.25 times 2.186% VDD and 2.007% VSS;
the slice's logic power as a miss listed in ``signoff/pending``.

.. list-table:: The top's own cells at sign-off (mW at TT; ``make power-table-rxfe``)
   :header-rows: 1

   * - kind
     - release 1.1
     - attempt 3
     - attempt 4 (build 4d)
   * - clock tree buffers and gates
     - 2.530 (256 cells, 3 gates)
     - 2.228 (379 cells, 9 gates)
     - 2.153 (387 cells, 9 gates)
   * - registers
     - 5.216
     - 4.198
     - 4.215
   * - hold buffers
     - 0.883 (2,299)
     - 0.803 (1,898)
     - 0.626 (1,670)
   * - repair buffers
     - 0.366 (834)
     - 0.455 (942)
     - 0.407 (993, the hold step's 15 among them)
   * - port buffers
     - 0.436
     - 0.445
     - 0.442
   * - other logic
     - 13.028
     - 13.665
     - 13.652
   * - logic
     - 22.459
     - 21.794 (-3.0%)
     - 21.494 (-4.3%)
   * - leakage, TT / SS
     - 0.161 / 0.944
     - 0.174 / 1.017
     - 0.176 / 1.030

.. list-table:: Timing, clocks and drop (sign-off unless named)
   :header-rows: 1

   * - figure
     - release 1.1
     - attempt 4 (build 4d)
   * - setup at SS, global route / routed
     - +40.07 / +6.76 ps
     - +46.01 / +16.23 ps
   * - hold at FF, global route / routed
     - +10.09 / +3.77 ps
     - +9.35 / +5.70 ps (-0.54 before the hold step)
   * - port registers from the registers' mean
     - 28.7 ps
     - 25.1 ps at SS, 28.6 at TT, 30.5 at FF
   * - clock slew at TT (limit 60 ps)
     - 50.5 ps
     - 57.1 ps
   * - worst data slew (limit 0.32 ns)
     - 0.307 ns (the partition's)
     - 0.288 ns at SS; the partition's 0.304 ns at FF
   * - IR drop, own share (limit 1.9%)
     - 1.47% VDD, 1.48% VSS
     - 1.48% VDD, 1.34% VSS
   * - cells (taps and fill left out)
     - 45,861
     - 45,676

Estimate against sign-off: the global-route estimate (21.428 mW, build 4a's
global route, which build 4d shares) lay 0.3% under sign-off's 21.494 mW.
The slice draws 21.494 + 4 x 17.288 = 90.648 mW of logic, 3.6% under release
1.1's 94.07 mW; the goal was 84.66 mW. Against release 1.1 the registers drew
1.00 mW less, the tree 0.38 mW less and the hold buffers 0.26 mW less (629
fewer); the Gram-Schmidt datapath drew 0.62 mW more, as in attempt 3.
