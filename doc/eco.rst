Functional ECO: refused reads return 0
######################################

This page is the procedure for a functional ECO on a released top's routed
database. It last ran at release 1.1 (commit ``ed54a6d``), for the change
described below; its record is ``runs/rxfe_eco_1.rst`` and
``runs/release_1_1.rst``. Release 2.0 is a new base: the change is now in
``rtl/rxfe_apb.sv`` and ``tb/rxfe_tb.sv`` (the specification, "RTL freeze"),
there is no ECO to apply, and neither ``make signoff`` nor ``make ci`` runs
the ECO's stage, configuration or checks. The make rules (``flow/eco.mk``)
and the scripts (``flow/eco/``) stay for the next ECO, which puts its
patches in ``eco/`` and writes its own sign-off configuration, as release 1.1
did (``signoff/rxfe_eco.toml`` and ``designs/rxfe_eco.json`` at
``ed54a6d``).

Release 1.0 returned the previous read's data with ``PSLVERR`` when the top
refused a read because the core was in reset. The interface specification
("Transfers") says that a read that ends with ``PSLVERR`` returns 0. Release
1.1 brought the fix as a functional ECO on the released top's routed
database. The partition, the released RTL and the frozen flow were not
touched, so ``make`` at ``ed54a6d`` still rebuilds release 1.0's top byte for
byte before it applies the ECO.

The change
==========

``rxfe_apb`` takes ``PRDATA`` from the bridge's response register
``response_rdata``. That register is cleared when a request starts, so a read
refused in flight already returned 0. A read refused without a request (the
core in reset when the access starts, or within 32 core cycles after
``rst_n`` rises) left the register holding the previous response.

Two fixes were considered:

* gate the output, ``PRDATA = 0`` while ``refused`` or ``response_error`` is
  set, which adds one gate a bit behind registers that exist and moves none;
* clear ``response_rdata`` when a transfer is refused, which changes the next
  state of 32 registers in ``rxfe_bridge`` and needs ``refused`` across the
  module boundary.

We chose the first. Synthesis gives one three-input AND a bit (the response,
``refused`` inverted and ``response_error`` inverted), with six buffers and
an inverter for the two flags, all on the ``pclk`` side, where the ``prdata`` budget leaves about
6 ns of the 10 ns period. Hold is not at risk, because the paths start at
registers and end at output ports with a minimum output delay of 0.

.. list-table::
   :header-rows: 1

   * - file
     - purpose
   * - ``eco/prdata_zero.patch`` (at ``ed54a6d``)
     - the RTL change in ``rxfe_apb``
   * - ``eco/bench_pslverr_data.patch`` (at ``ed54a6d``)
     - the bench checks ``PRDATA`` on every read that ends with ``PSLVERR``
       and adds reads within the 32 core cycles after ``rst_n`` rises
   * - ``flow/eco/sources.py``
     - applies the patches to a copy of ``rtl/`` and ``tb/`` under
       ``build/eco/src``
   * - ``flow/eco/cone.py``
     - compares the released and the patched synthesis point by point and
       writes the changed cones
   * - ``flow/eco/eco.tcl``
     - brings the cones into the released routed database
   * - ``flow/eco/route.tcl``, ``check.tcl``, ``repair.tcl``
     - the held route's procedures, the router's check over the ECO's area
       and a repair round for what it finds
   * - ``signoff/rxfe_eco.toml`` (at ``ed54a6d``)
     - the ECO'd top's sign-off configuration

The bench check
===============

The bench (patched copy) checks in its APB transfer task that a read that
ends with ``PSLVERR`` returns 0, so every run sees it. The directed cases
are the read in ``rst_core`` that starts while the core is in reset, the
reads with ``rst_n`` falling in flight, eight reads at 0 to 7 ``pclk`` cycles
after ``rst_n`` rises (the first four are refused), and the refused snapshot
reads of ``memories``. On the released RTL the ``rst_core`` run fails (the
first line is ``APB 54f8: read ended with PSLVERR and returned 0a5c3e71``),
and ``make eco-bench-release`` requires that failure in CI. The other runs
pass there, because the core already returns 0 with its own errors.

The ECO stage
=============

``make eco-rxfe`` runs these steps, each again only when the content of its
inputs changed:

#. ``eco-sources`` applies the patches to the copy.
#. ``eco-synth`` synthesizes the copy with the top's own synthesis settings
   and the partition's views as black boxes.
#. ``eco-cone`` flattens both syntheses in Yosys and hashes the logic behind
   every output port and register input back to ports and registers. Gate
   names, drives and threshold voltages do not enter the hash, register and
   port names do. Where the hashes differ, both sides are evaluated from the
   cells' Liberty functions over every pattern of their leaves, and a point
   whose function is unchanged keeps the database's cells. Synthesis of the
   patched ``rxfe_apb`` restructured ``pslverr`` without changing it, and
   that point is kept. The patched netlist's gates behind the changed points
   are the patch.
#. ``eco-rxfe`` runs ``flow/eco/eco.tcl`` on a copy of the released
   ``6_final.odb``, then the flow's final report and GDS merge on the result,
   the layout picture and the paths to the changed ports before and after.

``flow/eco/eco.tcl`` works under incremental global routing:

* Each gate of the patch is first matched against the database. A gate whose
  inputs carry signals of the database, through the buffers that repair
  added, and which has a cell of the same function on those signals, uses
  that cell. The others are created as ``eco_N``.
* Each changed output port keeps the chain of buffers in front of it, and the
  first buffer of the chain moves to the new source. Cells that lose their
  last load are removed, back towards the registers.
* Each new cell takes the run of filler cells nearest to the mean position of
  its pins that is wide enough for it, and only those fillers are removed.
  The detailed placer then runs with every other cell locked as a check.
* Slew, load and fanout are repaired with every other net and cell held
  don't-touch.
* Nets whose pins changed lose their wires and are routed again. Nets whose
  wire or via shapes on M1, V1, M2 or V2 touch a new cell's signal pin keep
  their wires but are left free, so that the router can move them out of
  the pin's way; clock nets are never left free. For the detailed route
  every other net is held: its wire is copied into special wires, which the
  router keeps as obstacles, and the wire itself is detached until the
  route is done. The held nets' global-route guides are dropped, and the
  access points of the released route are written afresh, because the
  router stopped with signal 11 while writing them over the old ones.

  How the free nets were chosen, on this top (``runs/rxfe_eco_1.rst``):

  .. list-table::
     :header-rows: 1

     * - nets left free
       - free
       - changed by the router
       - result
     * - none
       - 0
       - 0
       - one M2 short against a held net through 64 iterations; releasing
         that net afterwards left it without usable guides (DRT-0218)
     * - pins within 2 um of a new cell
       - 819
       - 50
       - 0 violations, 123 nets rerouted against the goal of 83
     * - shapes up to M3 within 0.1 um of a new cell
       - 109
       - not counted (the run stopped on an edit of its script)
       -
     * - the same, clock nets held
       - 104
       - 14
       - 0 violations, 87 nets rerouted
     * - shapes up to M2 on a new cell's pins, clock nets held
       - 37
       - 7
       - 0 violations, chosen
     * - shapes up to M2 on a new cell's box, clock nets held
       - 43
       - 6
       - 0 violations (own wire comparison only, not signed off)

  A plain detailed route on the whole database ripped up every region. On
  the partition, with a synthetic 8-bit patch, it had not converged after
  30 minutes, and the held route took about 3 minutes and changed the wires
  of the 18 touched nets only.
* Antennas are checked, the gaps are filled again and the supplies are
  connected.
* The router does not hold its wires to every rule against the held nets'
  special wires: on this top its clean first route left 12 corner-spacing
  violations on M2 and M3 between new or free nets and held ones, most at
  its own min-area patches, which sign-off's routing check found once every
  net was ordinary again. So the router's own check (``drt::check_drc``,
  ``flow/eco/check.tcl``) runs over the area of the routed nets' pins, in a
  session of its own with every net ordinary, first on the released
  database and then on the ECO's. A marker between two nets, one of them
  routed by the ECO, that the released database's check does not give, is
  repaired (``flow/eco/repair.tcl``, a session of its own): the routed net
  loses its wire (between two routed nets, the one that the last round
  routed), the other net gets a keep-out box over the marker, 0.003 um
  wider each way, as a special wire of its own for every later round, every
  other net is held with its guides kept aside, and the route runs again.
  At most eight rounds; the last check must leave nothing to repair. The check gives markers where
  sign-off's check passes, 95 on the released database over the same area,
  80 of them within one net; markers of one net and those of the released
  database are counted, not repaired.

Sign-off
========

At release 1.1, ``signoff/rxfe_eco.toml`` included the same locked limits and
the top's shared settings. Its design was ``designs/rxfe_eco.json``, which
named the patched ``rxfe_apb`` and bench. ``files.synth`` was the patched
synthesis, so that equivalence proved the change on the ECO'd layout. Its
``[frozen]`` table started from the released ``6_final.odb`` and kept ports,
pins, pin order, outline, clock tree and placement, with the cells that the
change adds or replaces listed as exceptions. ``[[goal]]`` rows bounded the
cells added, removed and moved and the nets routed again.

In this procedure a goal is the count that the change needs, read from the
patch before the run, plus a stated allowance, each written beside the row.
Release 1.1's goals were 47 cells added (39 needed, 8 for repair buffers)
and 83 nets rerouted (73 needed, 10 for repair); those held. Its ceiling of
94 removed cells was two fillers for each new cell, but sign-off does not
count fillers, and the change removed no logic cell, so the need was 0 and
the row should have read 0 with its allowance stated. A next ECO counts
only what sign-off counts.

At release 1.1, ``make signoff`` ran the ECO once the released top was
routed, beside the released top's sign-off and checks, then ``signoff run
signoff/rxfe_eco.toml`` and the project's checks on the ECO'd top (``make
eco-checks``): flat timing in both modes at SS and FF, ``check-targets``,
``scan-shift``, ``xcheck`` on the patched synthesis, the hand-off SDC check,
the pin order against :doc:`pin_order` and the IR maps, and ``make
handoff`` handed off the ECO'd top. A next ECO puts those steps back into
``make signoff`` (``git show ed54a6d:flow/signoff.mk``).
