Release 1.0
===========

Release 1.0 is commit ``e796d05`` (the repository keeps no tags). Its flow,
RTL, constraints and sign-off configurations equal those of ``41d3b74``; the
commits after that changed ``signoff/pending`` (emptied at ``8986215``), the
documents and the records only. The second clone below was pulled to
``8986215`` during its run, before its sign-off steps, so that they read the
emptied pending list.

The build
---------

The released layouts were built in a clone of the project, with ``build``
linked to an empty folder, in two steps:

1. ``make signoff`` of ``bd06574`` from that empty folder
   (``runs/clean_signoff.rst``). It built the partition (the same SHA-256 as
   its third build after floorplan, placement, tree and final stage) and
   signed it off (SIGNOFF PASS rxfe_trib), and built the top through the
   clock tree (the fourth build).
2. The clone brought to ``41d3b74``. The top's stages up to the clock tree
   were up to date by their content stamps (the tree's database was written
   again and came out the same to the byte); global route, detailed route
   and the final stage ran again (the fifth build, ``runs/rxfe_build_5.rst``,
   8 threads). At ``8986215`` the top's recording sign-off and the rest of
   ``make signoff``'s steps ran in that clone: every step passed.

A second clone of ``41d3b74`` with an empty build folder ran the whole ``make
signoff`` from scratch (8 threads for the builds, 4 for the partition's
sign-off), beside the steps above. Its partition signed off with the same
figures (SIGNOFF PASS rxfe_trib, 28 passed), and its top's routed database
``6_final.odb`` has the same SHA-256 as the released one (``90b65ae4``). The
merged GDS files differ in their bytes. Its own recording sign-off of the top
passed (SIGNOFF PASS rxfe, 28 passed, with the same figures), and so did
every later step: flat timing (setup +6.8 ps at SS, hold +3.8 ps at FF),
check-targets, scan-shift (2 and 10 chains), xcheck, the hand-off views and
their SDC check, the pin order and the integration figures; ``make signoff``
ended with "signoff: every step passed" (21,632 s on 8 threads, beside the other runs; its generated tables and figures equal the committed ones).

The release runs
----------------

In the project's folder, at the release commit's flow, with ``build`` linked
to the first clone's build folder, so that ``lock`` is compared against the
specification's lock:

.. code-block:: text

   signoff run signoff/rxfe_trib.toml --release -j 3 --out build/signoff/rxfe_trib_release5
   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rxfe_trib: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/rxfe.toml --release -j 4 --out build/signoff/rxfe_release
   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 6006 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rxfe: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both ran at ``fa1e027`` (flow of ``41d3b74``, ``signoff/pending`` empty).
``record`` compared each run's main figures with ``runs/signoff.csv``. DRC
ran on 128 of the top's 640 windows and on the windows of the partition that
sign-off draws, not the whole die.

What is not in the release
--------------------------

- A read refused because the core is in reset returns the previous read's
  data with ``PSLVERR``, where ``doc/interface.rst`` says 0. The bench does
  not check it.
- DRC covers the windows that sign-off draws.
- Figures that rest on the fakeram models (SRAM timing, power, IR drop) are
  estimates, since their views are typical only.
- Margins are thin at the top: setup +6.8 ps at SS, hold +3.8 ps at FF, worst
  data slew 0.307 ns against 0.32 ns.
