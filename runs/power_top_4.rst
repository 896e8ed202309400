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
