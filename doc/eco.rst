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

Metal-only ECO on spare cells
=============================

From release 2.1 both levels carry spare clusters in their base layers
(:doc:`floorplan`, "Spare cells"). Release 2.2 is a metal-only ECO on release
2.1's routed top: every cell, its place and the fill stay, and only metal and
via layers change. The change is the history freeze. While ``STATUS.FLOOR_X``
or ``STATUS.FLOOR_Y`` is set, the end of a block writes no record and
``HIST_PTR`` and ``HIST_WRAPPED`` hold (``eco/rtl_hist_freeze.patch``). In the
released synthesis the history's write enable is one top-level net, ``_001_``
(``block_ended & hist_en``), and in the routed top it feeds a single buffer,
``u_hist/wire516``, in front of the history's loads.

The stage
---------

``make eco-rxfe`` runs these steps, each again only when the content of its
inputs changed:

#. ``eco-start`` copies release 2.1's ``6_final.odb``, ``.sdc``, ``.spef``,
   ``.v`` and ``1_2_yosys.v`` to ``build/eco/start``, and refuses a top without
   spare cells. The copy is the ECO's start and the frozen check's.
#. ``eco-sources`` and ``eco-synth`` synthesize the patched copy as at release
   1.1.
#. ``eco-cone`` finds where the patched synthesis departs from the released
   one and writes the new logic in the spare kinds (``build/eco/cone.json``).
#. ``eco-rxfe`` maps the new gates onto spares, moves the loads, routes the
   changed nets with every other net held, runs the check and repair rounds of
   release 1.1, and then the flow's final report and GDS merge.
#. ``eco-paths`` reports the paths through the moved load pins before and
   after, each on its own extraction.

Finding the change
------------------

ABC maps a module differently once other modules gain names, so a fresh
synthesis of the patched RTL also restructured ``rxfe_stats`` (69 more cells)
and the rest of ``rxfe_regs``. ``flow/eco/merge.py`` therefore takes the
released synthesis for every module whose RTL file the patches left alone,
and ``flow/eco/cone.py`` compares that netlist with the released one. Sign-off
still proves the layout against the fresh synthesis (``files.synth``).

Nets of the two netlists are compared by a structural hash first, then on
1,024 random patterns of their leaves (ports and register outputs, named alike
in both). Pairs with equal patterns are checked over every pattern of at most
16 leaves, and larger ones are proved in one Yosys SAT run. From each point
whose function changed, the two netlists are walked back side by side while
both have a gate of the same function. Where they part, the released net is
replaced by the patched logic at the loads that the walk came from. The patched
gates behind it are built down to nets that the released netlist already
computes (by hash, or by function where the check above holds), and each gate
is re-expressed in the spare kinds by a table of decompositions. The table
covers buffers, inverters, AND, OR, NAND and NOR of two to five inputs, XOR,
XNOR, MAJ and the AO and OA families up to AO333 and OA222 with their
inverting forms. Each entry is checked against the cell's Liberty function
before use, and any other cell stops the step with the list of supported ones.
An inverter after a new NAND2, NOR2, AND2 or OR2 becomes its complement, and an
AND or OR tree pairs inputs so that a gate the released netlist has is reused.

For the history freeze the step finds 32 changed points (the history pointer,
the wrap flag, the read state, the clock gate's enable and both SRAMs' address,
enable and write inputs), and:

.. code-block:: text

   cone: 119 of 7628 points differ in structure, 79 of them proved by SAT, 32 changed in function
   cone: {'instance': '_958_', 'pin': 'Y', 'net': '_001_'} replaced by {'gate_net': 'net1'} at every load
   cone: AND2x2 (A=u_regs._0018_, B=u_regs._0019_, Y=net0) for _959_
   cone: AND2x2 (A=net0, B=_001_, Y=net1) for _960_
   cone: 2 gates in the spare kinds, 1 nets replaced

The register bank's flops have only ``QN``, so the NOR of the two flags is an
AND2 of their ``QN`` nets. Synthesis gave an AND3 with an inverter and a NAND2;
the AND3 was split so that ``block_ended & hist_en`` is the released ``_001_``.

Mapping and rewiring
--------------------

A spare is free while its output is open and every input is on its cluster's
tie net. A function may also take a spare of another kind with inputs left on
the tie net, which is logic 0 (AO21 with ``B`` tied for an AND2, NOR2 with
``B`` tied for an inverter). For each gate the six spares with the least
distance to the pins that it joins are candidates, and every combination is
tried for the least total distance (Manhattan, cell centre to the nearest pin
of each net). The loads of the replaced net move as database pins: a buffer
that repair put in front of them moves with its subtree, and a subtree that
holds both loads that move and loads that stay stops the step. Spares, tie
nets and loads that are ``dont_touch`` are cleared for their own change and set
again after it, so used spares stay ``dont_touch``. Nothing is removed: a gate
that loses its last load keeps its inputs.

Routing
-------

Only the nets whose pins changed lose their wires. Every other net is held as
in release 1.1, and the global and detailed routes run between M2 and the
first of ``ECO_TOP_LAYERS`` (M3, M4, M5, M6, M7) on which the changed nets
route clean. Each try starts from a fresh copy of the start. Four things were
needed on this top:

* The global router checks every pin against its top layer, and the
  partitions' pins are on M5 (GRT-0029). It keeps the flow's layers, and the
  layers above the ECO's get no capacity.
* The global router does not see the vias of special wires. It led the 150 um
  net up a column of the grid's M2 to M5 via stacks, with one gcell (0.57 um)
  to move in, and the detailed router left 46 shorts against VDD and VSS there.
  Each guide of the routed nets above M1 is now widened by 2 um.
* The detailed router's first stubborn-tile iteration (the ninth) took 23 GB
  and 13 minutes for a route between M2 and M3. The route stops after eight
  iterations, and what they leave goes to the next top layer.
* ``set_routing_layers`` is kept in the database, and a database left at the
  ECO's layers stopped the router's own check in a later session (DRT-0415 on
  the first routed net). The flow's layers are set again after each route.
* Nets without a wire (unread input ports, open outputs) were neither held
  nor routed, and the router gave five unread APB inputs a stub each, which
  sign-off counted as rerouted (12 nets against the 7 needed). They are made
  special for the route as well.

Sign-off
--------

``signoff/rxfe_eco.toml`` includes the same limits as the released top, names
``designs/rxfe_eco.json`` (the patched ``rxfe.sv``, ``rxfe_regs.sv`` and bench,
with the run ``history_hold``), and proves equivalence against the patched
synthesis. Its ``[frozen]`` table starts from ``build/eco/start/6_final.odb``
and keeps the base layers, ports, pins, pin order, outline and clock tree, and
every layer from V4 up. M1 cannot be kept, because the V1 vias that reach the
spares' pins add their M1 landing pads. The goals hold cells added, removed,
moved and resized at 0 and nets rerouted at the 7 that the change needs.

Trial on release 2.0
--------------------

Release 2.1's routed top was not built when the stage was written, so it was
tried on a copy of release 2.0's routed top with five spare clusters placed on
filler sites and their tie nets routed by the same held route (LVT cells, no
spare flop). ``make eco-rxfe`` ran on that copy with 2 threads and
``ECO_TOP_LAYERS="M3 M4"``, and took about 30 minutes from synthesis to the paths.

.. list-table::
   :header-rows: 1

   * - figure
     - result
   * - spares used
     - ``spare0_AND2x2`` 0.7 um and ``spare1_AND2x2`` 148.8 um from the
       farthest pin it joins
   * - nets routed again
     - 7 (``_001_``, ``eco_net_0``, ``eco_net_1``, ``spare0_tie``,
       ``spare1_tie``, ``u_regs/_0018_``, ``u_regs/_0019_``)
   * - top layer
     - M3, the first tried: 206, 68, 46 and 0 violations in four iterations
   * - layers of the old and new wires
     - old M2, M3, M4, V1, V2, V3; new M2, M3, V1, V2
   * - check and repair
     - six markers between ``eco_net_0`` and three held nets (corner spacing
       on M2, end-of-line rules on M3), none after one repair round
   * - setup through ``u_hist/wire516/A`` at SS
     - +117.7 ps before, +64.9 ps after (design +16.2 ps before and after)
   * - hold through it at FF
     - +61.1 ps before, +71.1 ps after (design +5.7 ps)

The worst setup path after the ECO starts at ``u_regs/floor_y`` and crosses the
150 um net, which reaches the second AND2 with 164 ps of slew. A hand run of
``eco.tcl`` with M4 as the top layer routed on M2 to M4 and left +94.5 ps on
the same path.

``signoff run --only frozen,goals,equiv`` on the result of ``make eco-rxfe``
passed ``equiv`` (6 of 6) and ``frozen`` (19 of 19: base layers, ports, pins,
pin order, outline, clock tree and every layer from V4 up), and the five ECO
goals (0 cells added, removed, moved and resized, 7 nets rerouted). A first run
with M1 in the frozen layers failed on five V1 landing pads, and one before the
fix for nets without a wire counted 12 nets rerouted. ``goals`` reports the
three goals of the limits file (bench samples and latency, die area) as errors
in such a run, because their figures come from the ``bench`` and ``placement``
groups.

Before the guides were widened, the route between M2 and M3 alone left 84
violations after eight iterations, and the ninth took 23 GB. The stage has
not yet run on release 2.1's top.
