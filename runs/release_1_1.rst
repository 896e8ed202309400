Release 1.1
===========

Release 1.1 is commit ``ed54a6d`` (the repository keeps no tags). It is
release 1.0 (``e796d05``) with a functional ECO on the released top's routed
database, so that a read that ends with ``PSLVERR`` returns 0
(``doc/eco.rst``, ``runs/rxfe_eco_1.rst``). Between the two commits,
``rtl/``, ``tb/``, ``flow/rxfe/``, ``flow/rxfe_trib/`` and the partition's
and the released top's constraints are unchanged; what changed is the ECO
(``eco/``, ``flow/eco/``, ``flow/eco.mk``, ``designs/rxfe_eco.json``,
``signoff/rxfe_eco.toml``), the top's shared sign-off settings moved from
``signoff/rxfe.toml`` into ``signoff/rxfe_setup.toml``, ``make signoff``'s
steps (``flow/signoff.mk``), the IR-map and figures scripts, the
``lms_level`` case and the ``ROOT_G`` proof (``tests/``), and ``.ci/run``
and ``flow/ci.mk``.

The run
-------

A clone of ``ed54a6d`` in a folder of its own, ``build`` linked to an empty
folder, and one command, started at 05:19 UTC:

.. code-block:: text

   make signoff SIGNOFF_OPTIONS=--release

It used 8 threads for the layouts and the ECO, 6 for the partition's
sign-off beside the top's build, and 7 for each top's sign-off, the released
top's and the ECO'd top's side by side, on a machine with no other run.

What it gave, step by step (times UTC)
--------------------------------------

- Partition: rebuilt from synthesis by 07:03. Its routed database
  ``6_final.odb`` has the SHA-256 of the signed-off partition
  (``be262872``); its synthesis netlist differs from the one in the
  project's build folder only in the source paths of its ``src`` attributes
  (the clone's folder name), and its merged GDS in its bytes, as before.
- Partition sign-off, beside the top's build on 6 threads: ``signoff run
  signoff/rxfe_trib.toml --release`` (07:12 to 07:39) and the plain run
  that flat timing reads (to 08:05):

  .. code-block:: text

     PASS  lock         2 of 2 items passed, 0 s
     PASS  record       16 of 16 items passed, 0 s
     SIGNOFF PASS rxfe_trib: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  Every figure of the release run equals that of the partition's
  step-by-step sign-off (setup +10.86 ps at SS, hold +11.38 ps at FF,
  29.76 mW, IR drop 0.27% a rail); ``record`` compared its figures with
  ``runs/signoff.csv``.
- Released top: synthesis to routed database by 09:19. Its ``6_final.odb``
  has the SHA-256 recorded for release 1.0, and every stage database up to
  the tree that was compared (synthesis, floorplan, placement, tree) equals
  the project's build folder's:

  .. code-block:: text

     90b65ae49ea315543eaaa99261931e5b5c6a789c82756b9dc16e40d224ffda07  build/rxfe/results/asap7/rxfe/base/6_final.odb

- ECO (``make eco-rxfe``, 8 threads, 09:19 to about 09:53): the same lines
  as the step-by-step run of ``67d9f3a`` (39 cells created, 33 matched, 73
  nets to route again, 37 left free; three repair rounds, 12, 1 and 1
  markers to repair, then 0; paths to ``prdata`` +5,751.4 and +5,677.5 ps
  at SS, +67.3 and +75.2 ps at FF, before and after), and the ECO'd
  ``6_final.odb`` has the SHA-256 of the database that was signed off step
  by step:

  .. code-block:: text

     f63d827061c4f7ddce059f45919fc51d94e8ceb942d487df16157bba8a8c8546  build/eco/results/asap7/rxfe/eco/6_final.odb

- Released top's sign-off, beside the ECO on 7 threads (09:19 to 10:12),
  then the project's checks on it:

  .. code-block:: text

     signoff run signoff/rxfe.toml -j 7 --out build/signoff/rxfe_full --release
     PASS  lock         2 of 2 items passed, 0 s
     PASS  mutants      2 of 2 items passed, 2702 s
     PASS  drc          3 of 3 items passed, 3159 s
     PASS  goals        3 of 3 items passed, 0 s
     PASS  record       17 of 17 items passed, 0 s
     SIGNOFF PASS rxfe: 30 passed; not applicable: frozen, antenna, rebuilt, faults

  Worst paths, IR maps (2.18% a rail, both levels at 1.25 times), flat
  timing (func SS setup +6.8 ps, func FF hold +3.8 ps, shift passes),
  ``check-targets`` (SLVT 29.98% of the top's 45,822 cells, utilization
  53.44%, channels 4.03 um, port-register skew 28.7 ps), ``scan-shift`` (2
  and 10 chains), ``xcheck``, the hand-off views in
  ``build/handoff_released`` with their SDC check (8 of 8), the pin order and
  the integration figures passed.
- ECO'd top: hand-off views in ``build/handoff``, then its sign-off on 7
  threads (09:58 to 10:52) and ``make eco-checks`` (to 11:28):

  .. code-block:: text

     signoff run signoff/rxfe_eco.toml -j 7 --out build/signoff/rxfe_eco --release
     PASS  lock         1 of 1 items passed, 0 s
     PASS  frozen       6 of 6 items passed, 295 s
     PASS  routing      6 of 6 items passed, 829 s
     PASS  lvs          7 of 7 items passed, 1065 s
     PASS  drc          3 of 3 items passed, 3208 s
     PASS  goals        7 of 7 items passed, 0 s
     PASS  record       17 of 17 items passed, 0 s
     SIGNOFF PASS rxfe_eco: 31 passed; not applicable: antenna, rebuilt, faults

     flat-timing: func SS setup wns 6.8 ps tns 0.0 ps, hold wns 24.0 ps tns 0.0 ps
     flat-timing: func FF setup wns 300.1 ps tns 0.0 ps, hold wns 3.8 ps tns 0.0 ps
     flat-timing: shift SS setup wns 337.4 ps tns 0.0 ps, hold wns 24.0 ps tns 0.0 ps
     flat-timing: shift FF setup wns 399.1 ps tns 0.0 ps, hold wns 3.8 ps tns 0.0 ps
     PASS SLVT share rxfe 30.04% (13775 of 45861 cells, at most 35%)
     PASS SLVT share all levels 8.35% (18071 of 216361 cells, top and 4 partitions, at most 35%)
     rxfe: 10 passed, 0 failed
     XCHECK PASS
     handoff-sdc-check: 8 passed, 0 failed
     eco-checks: the pin order equals doc/pin_order.rst
     VDD sum of both levels' worsts 15.24 mV (2.18%)
     VSS sum of both levels' worsts 15.29 mV (2.18%)
     eco-checks: every step passed

The run ended:

.. code-block:: text

   signoff-eco-steps: every step passed
   signoff: every step passed
   rel11: make signoff exit 0, 22123 s, ended 2026-12-22T11:28:04Z

22,123 s (6 h 9 min): 1 h 44 min for the partition, 2 h 16 min for the top
to its routed database, 2 h 9 min for the ECO and the two tops' sign-offs
and checks side by side. That is over the six hours that the whole run
was to stay under, by 9 minutes; the ECO's sign-off on 7 threads beside
the released top's (54 minutes, DRC 3,208 s) and ``make eco-checks`` (36
minutes) after it are the longest path of the last part.

Differences from the step-by-step figures
-----------------------------------------

Each sign-off report's figures were compared, one by one, with those of the
step-by-step run (the partition's in the project's build folder, the
released top's at ``b0d2134`` and the ECO'd top's ``--record`` run at
``67d9f3a``): none differs, run times aside. ``record`` compared the main
figures of all three with ``runs/signoff.csv`` and passed. The inputs that
differ in their SHA-256 are the synthesis netlists (their ``src`` attributes
name the clone's folder), the merged GDS files (their bytes differ, as in
release 1.0's runs) and the partition's sign-off report (its run times).
The routed databases are the same to the byte:

.. list-table::
   :header-rows: 1

   * - database
     - SHA-256 (first 8)
   * - partition ``6_final.odb``
     - ``be262872``
   * - released top ``6_final.odb``
     - ``90b65ae4``
   * - ECO'd top ``eco/6_final.odb``
     - ``f63d8270``

Of the files in the repository that the run writes again (the worst paths,
the IR maps and their pictures, the pin order, the integration figures),
only ``doc/integration_figures.rst``'s first line changed: it names the
commit and the released top's LEF in ``build/handoff_released``. That line
was taken into the repository after the run; its table is unchanged.

The main figures of the release (from the ECO'd top's and the partition's
reports of this run): setup +6.763 ps at SS and hold +3.754 ps at FF at the
top, +10.861 ps and +11.384 ps in the partition; 145.79 mW on the workload
with the partitions (29.76 mW each); IR drop 1.474% VDD and 1.477% VSS at
the top, 0.27% in the partition, 2.18% for both levels at 1.25 times the
workload; 45,861 cells in the top and 42,625 in each partition; DRC (on the
windows that sign-off draws) and LVS clean; 39 cells added and 83 nets
rerouted by the ECO.

What the run does not cover
---------------------------

- DRC ran on the windows that sign-off draws (128 of the top's 640 and 36 of
  the partition's 126), not the whole die.
- The lane 3 LMS clock gate stuck open stays a listed mutant survivor
  (``doc/verification.rst``): only the gated clock shows it, and the bench
  may not reach inside the design.
- Margins stay thin (setup +6.8 ps, hold +3.8 ps, worst data slew 0.307 ns
  against 0.32 ns), and figures that rest on the fakeram models are
  estimates.
