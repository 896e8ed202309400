Whole sign-off from a clean checkout
====================================

``make signoff`` of commit ``bd06574``, in a fresh clone whose ``build`` link
points at an empty folder, with the environment that ``.ci/run`` sets
(``FLOW_HOME``, ``PDK_ROOT``, ``TMPDIR=/tmp``):

.. code-block:: text

   make signoff SIGNOFF_THREADS=12 TRIB_SIGNOFF_THREADS=4 SIGNOFF_OPTIONS=--record
   start 2026-12-20T22:15:51Z commit bd06574f8f2cb1c86055c2ae96783c8104b28f15

The partition is built on 8 threads (the flow's setting), the top on 12, and
the partition's sign-off runs on 4 beside the top's build. Two earlier starts
of the same kind were stopped during the partition's build, at ``b9b8eb0``
and ``1c4242b``, when the top's flow changed under them.

Partition
---------

The rebuilt partition equals the signed-off one stage by stage: the databases
after floorplan, placement, tree and global route have the same SHA-256 as
those of the third build (``2b834ee6``, ``3cf657c2``, ``49f021fa``,
``49a4217f``). An earlier start of the same commit's partition had given
another global route (``abd24e72``) while the machine was loaded, so the
route is not certain to repeat under load.

Its recording sign-off (``build/signoff/rxfe_trib_record``, 4 threads, beside
the top's build) ended as the third build's did, with the same figures:

.. code-block:: text

   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=5342.8 wire_length_um=1.8484e+05 power_mw=29.759 period_ns=0.94118 setup_slack_ns=0.010861 hold_slack_ns=0.011384
   SIGNOFF PASS rxfe_trib: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in a clone outside the project's folder, where the
lock it compares against is not present; CI has the same. The plain run that
follows it (``build/signoff/rxfe_trib``, whose parasitics flat timing reads)
compared the figures with the record:

.. code-block:: text

   SIGNOFF PASS rxfe_trib: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``signoff run signoff/rxfe_trib.toml --release`` then ran in the same clone,
on 3 threads beside the top's route.

Top
---

The top's build reached the tree with the same figures as the working build
of the same flow (``runs/rxfe_build_4.rst``): port registers 39.9 ps from
their mean before the leaf delays and 36.9 ps after, 1,575 hold buffers,
+40.45 ps of setup at SS and +9.12 ps of hold at FF.
The top was built on 12 threads to a routed database with no violation (flow
report: +2.49 ps setup at SS, +4.24 ps hold at FF), from 23:48 to 01:32 UTC,
and the whole run's own sign-off of the top started at 01:32. A second run of
the timing, clock, electrical, power and IR checks (``--only``, 4 threads,
``build/signoff/rxfe_quick``) ended at 01:45: slack passes in every mode and
corner, and port-register skew (78.7 ps against 47.1 ps), clock slew at TT
(66.3 ps against 60 ps) and one data pin's slew (0.343 ns against 0.32 ns)
fail (``runs/rxfe_build_4.rst``). The top is therefore not signed off, and
the whole run cannot end in SIGNOFF PASS at the top.

Partition release
-----------------

``signoff run signoff/rxfe_trib.toml --release -j 3`` on the same clone, after
the recording run:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3095 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rxfe_trib: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

It took 3,347 s. The partition passes the release bars on the layout of
``bd06574``. The top's release run was not made, because the top is not
signed off.

Top sign-off of the whole run
-----------------------------

The whole run's own recording sign-off of the top (``build/signoff/rxfe_full``,
12 threads) ended at 02:15 UTC with the same three failures as the partial
run, and every other check passed, DRC and LVS included:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2345 s
           note: the deck ran on 128 of the die's 640 windows; --seed draws others
   PASS  goals        3 of 3 items passed, 0 s
   PASS  lvs          7 of 7 items passed, 1100 s
   FAIL  electrical   11 of 13 items passed, 210 s
           fail slew/func/SS: 1 pins over; worst u_stats/xi_0[0]$_DFF_P_/D 0.343 ns (at most 0.32)
   FAIL  clocks       11 of 16 items passed, 684 s
           fail port_skew/func/SS/clk: 0.078661 ns (at most 0.047059), out_data[6]$_DFF_P_/CLK at 0.4553, mean 0.3766; 72 of 292 port registers over
           fail slew/func/TT: 66.316 ps (at most 60), u_hist/u_ram_x/read_data[47]$_DFF_P_/CLK; 6 of 3482 pins over
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... die_area_um2=63549 core_area_um2=62434 cell_area_um2=5716.5 wire_length_um=3.3224e+05 power_mw=145.77 period_ns=0.94118 setup_slack_ns=0.002492 hold_slack_ns=0.003779 timed_endpoints=15082
   SIGNOFF FAIL rxfe (not signed off): 26 passed; failed: clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

The recorded figures are committed in ``runs/signoff.csv``, so that a run of
the current flow compares against its own layout; the third build's figures
are in that file's history. ``make signoff`` then went on to its own checks
(worst paths, IR maps, flat timing, targets, scan shift, four-state check,
hand-off views and their SDC check, pin order), which had not ended when the
session's time ran out; they are not recorded here, and the run as a whole
ends with the top failed in any case.
