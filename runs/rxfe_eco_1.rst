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

The run that routed: nets whose pins lie within 2 um of a new cell keep
their wires and guides and are left free (819 nets), every other net is
held. The first route reached 0 violations:

.. code-block:: text

   eco: 39 cells created, 33 matched in the database
   eco: 32 points moved to their new sources
   eco: 0 dead cells and 0 empty nets removed
   eco: 51 fillers taken out for 39 new cells
   eco: 73 nets to route again
   eco: 819 nets near the new cells left free
   eco: 45492 nets held as they are for the detailed route
   [INFO DRT-0199]   Number of violations = 0.
   eco: cells added 39 (fillers 66 more), removed 27 (0 swept, 51 fillers), resized 24, moved 0, nets routed again 73, antenna violations 0

The stage took about 25 minutes on 8 threads (load, patch and hold 5,
detailed route 15, final report and GDS merge 5).

The frozen check
----------------

``signoff run signoff/rxfe_eco.toml --only frozen`` on the routed ECO:

.. code-block:: text

   pass ports, pins, pin_order, outline, clock_tree, placement: 0 changes
   figures: cells_added=39 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=123

Sign-off counts no fillers, so ``except`` is empty (a first try listed the
27 fillers that the ECO removed by name, and failed with "27 frozen.except
names that match no change"). ``cells_added`` is the 39 that the goals
expected. ``nets_rerouted`` is 123 against the goal's 83, fixed before the
run: the router changed the wires of 50 of the 819 free nets beside the new
cells. The goal stays as it was fixed, so the ECO's sign-off will fail it
until the route frees fewer nets (only those that a violation names, which
needs a working release, see above).

Paths before and after
----------------------

Before the ECO, on the released database and its own extraction (``make
eco-paths``): setup to ``prdata[15]`` at the slow corner +5,751.4 ps, hold
to ``prdata[0]`` at the fast corner +67.3 ps; the design's worst are +6.8 ps
and +3.8 ps. The same script on the ECO'd database did not run in this
session (its first version called ``sta::corners``, which OpenSTA lacks).

Not run
-------

The ECO'd top's whole sign-off, the project's checks on it (``make
eco-checks``), its hand-off views, power and IR before and after, DRC and
LVS, and the release 1.1 run were not run in this session: the released
layouts were rebuilt from an empty folder first (4 h 20 min), and the route
above ended at 21:17 (session time 5 h 50 min).
