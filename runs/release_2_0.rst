Release 2.0
===========

Release 2.0 is commit ``7e9af05`` (the repository keeps no tags). It is a new
base of both levels, built from ``rtl/`` with release 1.1's fix folded in and
with the clock gating and flow changes of the power work
(``doc/power.rst``, ``runs/power_trib_7.rst``, ``runs/power_top_4.rst``).
Against the commit at which the two levels were built and signed off step by
step (``46a8ed4`` for the partition, ``f2de0f5`` for the top), it adds
documents, the top's content stamps that hash paths inside the checkout
relative to it (``8387a08``), and the LMS gate proof in ``make ci``
(``7a1eafe``). None of these changes a layout.

The run
-------

A clone of ``7e9af05`` beside the project's own checkout, ``build`` linked to
an empty folder, and one command, started at 09:40:22 UTC:

.. code-block:: text

   make signoff SIGNOFF_OPTIONS=--release

It used 8 threads for the layouts and the top's sign-off and 6 for the
partition's sign-off beside the top's build. A CI run (``.ci/run`` on a
clean clone of the same commit, empty HOME) ran beside the partition's build
for its first 22 minutes.

What it gave, step by step (times UTC)
--------------------------------------

- Partition: rebuilt from synthesis by 10:23, views by 10:26. Its routed
  database has the SHA-256 of the database signed off step by step
  (``9ee27b26``), and so have its synthesis, floorplan, placement and tree
  databases.
- Partition sign-off, beside the top's build on 6 threads: ``signoff run
  signoff/rxfe_trib.toml --release`` (10:26 to 10:38) and the plain run that
  flat timing reads (to 10:51), each:

  .. code-block:: text

     PASS  lock         3 of 3 items passed, 0 s
     PASS  goals        1 of 1 items passed, 0 s
     PASS  record       17 of 17 items passed, 0 s
     figures: ... power_mw=29.146 ... setup_slack_ns=0.023046 hold_slack_ns=0.011847 ... logic_power_mw=17.288
     SIGNOFF PASS rxfe_trib: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

- Top: synthesis to routed database from 10:26 to 11:39 on 8 threads. The
  global-route step replaced two incremental routes that ended with
  congestion (GRT-0116) by fresh global routes, and kept one cut of a long
  clock net; the route step's hold mend buffered the same 15 endpoints as
  in the step-by-step build (hold -0.54 ps at FF before it, +5.70 ps after).
  ``6_final.odb`` has the SHA-256 of the top signed off step by step
  (``58ebecf0``), and so have its synthesis, floorplan, placement, tree and
  routed databases.
- Top sign-off on 8 threads (11:42 to 12:01):

  .. code-block:: text

     signoff run signoff/rxfe.toml -j 8 --out build/signoff/rxfe_full --release
     PASS  lock         3 of 3 items passed, 0 s
     PASS  routing      6 of 6 items passed, 288 s
     PASS  lvs          7 of 7 items passed, 378 s
     PASS  mutants      2 of 2 items passed, 935 s
     PASS  drc          3 of 3 items passed, 1160 s
     PASS  levels       1 of 1 items passed, 0 s
     PASS  goals        3 of 3 items passed, 0 s
     PASS  record       18 of 18 items passed, 0 s
     figures: ... power_mw=142.38 ... setup_slack_ns=0.016226 hold_slack_ns=0.005698 ... logic_power_mw=21.494
     SIGNOFF PASS rxfe: 30 passed; not applicable: frozen, antenna, rebuilt, faults

- The project's checks (12:01 to 12:22): worst paths, the IR maps of the
  whole top, flat timing, ``check-targets``, ``scan-shift``, ``xcheck``, the
  hand-off views with their SDC check, the pin order and the integration
  figures:

  .. code-block:: text

     flat-timing: func SS setup wns 16.2 ps tns 0.0 ps, hold wns 24.4 ps tns 0.0 ps
     flat-timing: func FF setup wns 320.9 ps tns 0.0 ps, hold wns 5.7 ps tns 0.0 ps
     flat-timing: shift SS setup wns 337.5 ps tns 0.0 ps, hold wns 24.4 ps tns 0.0 ps
     flat-timing: shift FF setup wns 398.7 ps tns 0.0 ps, hold wns 5.7 ps tns 0.0 ps
     PASS SLVT share rxfe 32.99% (15069 of 45676 cells, at most 35%)
     PASS SLVT share all levels 8.92% (19197 of 215320 cells, top and 4 partitions, at most 35%)
     PASS port register skew rxfe 30.4 ps (at most 47.1 ps), whole tree 104.6 ps
     PASS IR drop VDD 2.186% (1.25 x (top 1.481% + partition 0.268%), at most 3%)
     PASS IR drop VSS 2.007% (1.25 x (top 1.335% + partition 0.271%), at most 3%)
     PASS slice logic power 90.648 mW (top 21.494 + 4 x partition 17.288, at most 84.66 mW); a miss listed in signoff/pending: ...
     rxfe_trib: 2 passed, 0 failed
     rxfe: 10 passed, 0 failed
     XCHECK PASS
     handoff-sdc-check: 8 passed, 0 failed
     pin_order: every check passed
     signoff: every step passed

  The slice's logic power is a miss of the goal that ``signoff/pending``
  lists; ``check-targets`` let the run go on and printed it as PASS. Since
  ``148fd58`` it prints such a listed miss as MISS.

The run ended at 12:22:40 with exit status 0: 9,738 s (2 h 42 min), 43
minutes for the partition, 73 for the top to its routed database, 19 for the
top's sign-off and 21 for the checks. Release 1.1's run took 6 h 9 min with
the ECO's steps in it.

A first run, started at 08:24 in a clone outside the project's work folder,
was stopped at 09:40 after the partition's sign-off: there sign-off's
``lock`` check found no locked files and reported itself not applicable. Its
partition was the same to the byte as well.

Differences from the step-by-step figures
-----------------------------------------

Every figure of both sign-off reports equals that of the step-by-step runs,
run times aside, and ``record`` compared the main figures with
``runs/signoff.csv``. The routed databases are the same to the byte:

.. list-table::
   :header-rows: 1

   * - database
     - SHA-256 (first 8)
   * - partition ``6_final.odb``
     - ``9ee27b26``
   * - top ``6_final.odb``
     - ``58ebecf0``

The global-route databases (``5_1_grt.odb``) of both levels differ from those
left in the project's build folder, whose global-route stages were run again
by hand during the power work; the detailed routes that follow are equal.
Of the files in the repository that the run writes again (worst paths, IR
maps and pictures, pin order, integration figures), only the first line of
``doc/integration_figures.rst`` changed: it names the commit. The power tables
(``make power-table-LEVEL`` on this run's reports) equal those of
``runs/power_trib_7.rst`` and ``runs/power_top_4.rst``.

.. list-table:: Release 2.0 against release 1.1 (sign-off, mW at TT on the workload unless named)
   :header-rows: 1

   * - figure
     - release 1.1
     - release 2.0
   * - partition logic
     - 17.902
     - 17.288 (-3.4%)
   * - top's own logic
     - 22.459
     - 21.494 (-4.3%)
   * - slice logic (top and four partitions)
     - 94.07
     - 90.648 (-3.6%)
   * - partition setup at SS / hold at FF
     - +10.86 / +11.38 ps
     - +23.05 / +11.85 ps
   * - top setup at SS / hold at FF (sign-off and flat)
     - +6.76 / +3.77 ps
     - +16.23 / +5.70 ps
   * - worst data slew (limit 0.32 ns)
     - 0.307 ns
     - 0.304 ns (partition, FF), 0.288 ns at the top
   * - IR drop, both levels at 1.25 times
     - 2.18% VDD, 2.18% VSS
     - 2.19% VDD, 2.01% VSS
   * - cells, partition / top (taps and fill left out)
     - 42,625 / 45,861
     - 42,411 / 45,676
   * - SLVT share, top / all levels
     - 30.04% / 8.35%
     - 32.99% / 8.92%

What the run does not cover
---------------------------

- The power goals (partition at most 16.11 mW, top at most 20.21 mW, slice
  at most 84.66 mW) are missed and listed in ``signoff/pending``; each
  level's goal row records its figure without its bound.
- DRC ran on the windows that sign-off draws (128 of the top's 640 and 36 of
  the partition's 126), not the whole die.
- Figures that rest on the fakeram models (SRAM timing, power, IR drop) are
  estimates.
