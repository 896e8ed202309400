Partition power, attempt 7: clock gating with a 25 ps setup margin
##################################################################

Commit ``6992f6c``: attempt 6 (the RTL's clock gating, release 1.1's flow
and clock tree, ``runs/power_trib_6.rst``) with the flow's setup margin at
25 ps instead of 15. Attempt 6 routed at +10.64 ps setup at SS, 0.22 ps under
release 1.1's +10.86; its worst paths, like release 1.1's, run from the FIR's
tap registers through their 46-load buffers into the product trees. Attempt 5b
had gained about 4 ps after routing from the same margin for 0.05 mW. Built
with ``make final-rxfe_trib`` (8 threads) from attempt 6's placement, since
the margin is read from the tree on.

.. list-table:: Timing (flow reports; sign-off for the last row)
   :header-rows: 1

   * - stage
     - attempt 6
     - attempt 7
   * - global route, setup SS / hold FF
     - +13.26 / +15.03 ps
     - +23.42 / +15.05 ps
   * - routed, setup SS / hold FF
     - +10.64 / +11.71 ps
     - +14.33 / +12.17 ps
   * - sign-off, setup SS / hold FF
     - +10.64 / +11.72 ps
     - +14.33 / +12.17 ps

Sign-off (``signoff run signoff/rxfe_trib.toml -j 6``, whole run): 27
passed; ``goals`` open (logic power against 16.11 mW, listed in
``signoff/pending``); ``record`` failed only because the new figure
``logic_power_mw`` was not yet in ``runs/signoff.csv``. Figures:
``power_mw`` 29.237, logic 17.380 mW, setup +14.331 ps, hold +12.174 ps,
cell area 5,301.8 um2, 10,840 timed endpoints.

.. list-table:: Sign-off power by kind (mW at TT; ``make power-table-rxfe_trib``)
   :header-rows: 1

   * - kind
     - release 1.1
     - attempt 7
   * - clock tree buffers and gates
     - 2.300 (500 cells, 4 gates)
     - 2.120 (514 cells, 9 gates)
   * - registers
     - 3.377
     - 3.093
   * - hold buffers
     - 0.310 (1,307)
     - 0.342 (1,505)
   * - repair buffers
     - 2.429 (2,666)
     - 2.441 (2,708)
   * - port buffers
     - 0.110
     - 0.110
   * - other logic
     - 9.376
     - 9.273
   * - logic
     - 17.902
     - 17.380 (-2.9%)
   * - leakage, TT / SS
     - 0.037 / 0.29
     - 0.038 / 0.30
   * - cells (taps and fill left out)
     - 42,625
     - 42,323

The margin cost 0.015 mW against attempt 6 (17.365 mW) and gave 3.7 ps of
setup. Setup and hold now stand above release 1.1's, so this is the
partition of release 2.0; its logic power misses the goal of 16.11 mW by
1.27 mW (``signoff/pending``).

A recording run on the same database (``signoff run signoff/rxfe_trib.toml
--record``) wrote these figures, ``logic_power_mw`` among them, to
``runs/signoff.csv`` (SIGNOFF OPEN: only the goal open). A release run on it
(``--release``), with the goal row keeping its figure but not its bound and
the miss listed in ``signoff/pending`` as ``goal:rxfe_trib_logic_power_mw``,
gave SIGNOFF PASS rxfe_trib, 29 passed, ``record`` 17 of 17 and the lock
compared: an item of the project's own in the pending list does not count as
open, and a missed goal is listed there once its three attempts are made.

Attempt 7 rebuilt as the partition of release 2.0
=================================================

The machine was replaced before the release build, so the partition was built
again from the committed files: ``make final-rxfe_trib`` (8 threads) from
synthesis at ``46a8ed4``, whose partition RTL, flow and configuration are
those of ``6992f6c``. The first build of attempt 7 had started from attempt
6's placement. The new build is not the same layout: it routed at +23.05 ps of
setup at SS and +11.85 ps of hold at FF in the flow's final report, against
+14.33 and +12.17 for the first build; at global route the two read +24.47 /
+15.08 and +23.42 / +15.05 ps. Why the two builds of the same inputs differ was
not traced.

Sign-off (``signoff run signoff/rxfe_trib.toml -j 6``, whole run): SIGNOFF
PASS rxfe_trib, 29 passed, ``record`` 17 of 17 against the first build's
figures. Figures: ``power_mw`` 29.146, logic 17.288 mW (-3.4% on release
1.1), setup +23.046 ps, hold +11.847 ps, cell area 5,304.0 um2, 10,840
timed endpoints, 41,218 cells after synthesis. A recording run on the same
database (``--record``, SIGNOFF PASS, 28 passed) wrote them to
``runs/signoff.csv``.

.. list-table:: Sign-off power by kind (mW at TT; ``make power-table-rxfe_trib``)
   :header-rows: 1

   * - kind
     - release 1.1
     - attempt 7, first build
     - attempt 7, release 2.0 build
   * - clock tree buffers and gates
     - 2.300 (500 cells, 4 gates)
     - 2.120 (514 cells, 9 gates)
     - 2.043 (503 cells, 9 gates)
   * - registers
     - 3.377
     - 3.093
     - 3.096
   * - hold buffers
     - 0.310 (1,307)
     - 0.342 (1,505)
     - 0.328 (1,503)
   * - repair buffers
     - 2.429 (2,666)
     - 2.441 (2,708)
     - 2.421 (2,810)
   * - port buffers
     - 0.110
     - 0.110
     - 0.110
   * - other logic
     - 9.376
     - 9.273
     - 9.290
   * - logic
     - 17.902
     - 17.380 (-2.9%)
     - 17.288 (-3.4%)
   * - leakage, TT / SS
     - 0.037 / 0.29
     - 0.038 / 0.30
     - 0.038 / 0.30
   * - cells (taps and fill left out)
     - 42,625
     - 42,323
     - 42,411

This build is the partition whose views the top of release 2.0 is built on
(``runs/power_top_4.rst``).
