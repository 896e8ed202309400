Floorplan and power
===================

The outlines were computed from the synthesized netlists until RTL freeze and
are settings from then on: ``RXFE_DIE_SIZE`` for the top and
``FLOORPLAN_CORE_SIZE`` for the partition. The floorplan scripts place the
macros, pins and units around them and print the utilization that results,
and ``make check-floorplan-rxfe`` and ``check-floorplan-rxfe_trib`` hold each
outline to its setting, the top to 1.6 : 1 within 1% and both to their
utilization within a point.

Partition
---------

The core is 66.582 x 173.880 um, sized at freeze so that the cells (each flop
counted at its scan-flop size) and the three macros fill 52% of it, in a tall
outline with every signal pin on the south edge.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells at TAPS = 5
     - 41,839 (5,049 um\ :sup:`2`, macros 790 um\ :sup:`2`)
   * - core
     - 66.69 x 174.15 um (die 68.85 x 176.31 um)
   * - utilization at the floorplan
     - 51.95%

The plan's 51 x 133 um rested on 25,000 cells at 0.11 um\ :sup:`2`. The
netlist came out at 1.8 times that area, because every adder of the products
is mapped to plain gates for speed, so the outline grew with it.

The FIR, DC and AGC data path lies along the south edge next to its pins. The
two snapshot buffers stand upright in the north corners (MY at the west, R0 at
the east), with their pin edges facing the channel that leads to the LMS engine
below them. The preset table sits between them at the middle of the north
edge. Each macro has a 2 um halo, and the rows are cut around it. The pins are
on M5 along the south edge, west to east: ``in_data[0..31]``, ``in_valid``,
``in_block_start``, ``rst_n``, the register-bus inputs, then ``out_data[0..47]``,
``out_valid``, ``out_block_start``, the register-bus outputs and the scan and
test pins, with ``clk`` at the middle. Signals route on M2 to M6.

The partition grid has M1 and M2 followpins and M5 and M6 straps. The M6 straps
are twice as dense (2.16 um pitch) over the southern 35% of the core, where the
FIR multipliers toggle every cycle, as over the rest (4.32 um). The M6 straps
are the partition's supply pins, which the top joins from M7.

Top
---

``flow/scripts/floorplan_top.py`` places the four partitions in a row along
the north edge in lane order, all R0, with a plain channel of 4 um between
partitions 0 and 1 and between 2 and 3. The channels get no rows. The rest of
the core holds three regions:

* a south band under the partitions, for the pin registers, the boundary
  registers and both Gram-Schmidt units (X under partitions 0 and 1, Y under 2
  and 3);
* a centre column between partitions 1 and 2, holding both history SRAMs
  stacked at its north end and pushed east, with the statistics and the
  estimator below them;
* a west strip 3 um wide between the APB pins and partition 0. It has no
  rows above the band and carries the wires of the west pins that stand above
  the band; the APB side, the bridge and the register bank are placed in the
  band's west end beside those pins.

The band's height comes from its east-west wires. The script places the band's
cells along x at the median of their nets, counts the nets that cross a cut at
each partition's centre and each channel's middle, and holds the worst cut to
75% of the usable M4 and M6 tracks (less those under the M6 straps and the
router's 25% reserve). Until freeze the outline was grown at 1.6 : 1 until the
cells fit. At freeze it became 318.924 x 199.260 um, the top's own cells and
macros at 54% of the area outside the partitions and channels. The band then
takes the 21.06 um that the partitions leave of the height, and the centre
column the width that the partitions, the channels and the west strip leave.
The outline was sized by the floorplan script's estimate of 54%. Measured on
the released floorplan database (``make check-targets``), the cells and SRAMs
fill 53.44% of that area, and that is the figure that the README and the table
below give.

Three placements decided the regions (``runs/rxfe_build_4.rst``). With a
5 um west strip with rows, the centre column's overflow went into the strip,
up to 170 um from its units, and the register bank missed setup by 209 ps at
placement. A fence on the APB side (an exclusive region over the strip) left
the global placer with negative free area (GPL-0305), and rows kept only at
the strip's south end could not legalize a register-bank flop (DPL-0036). With
no rows in the strip and the column 2 um wider, every unit stays in its
region, and the placement is 36 ps short of setup before the tree, against
57 ps for the third build's larger outline. Routing is blocked on M1 to M5
over the partitions, except a 0.3 um strip along their south edge where their
pins are.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 318.924 x 199.260 um (1.601 : 1, 63,549 um\ :sup:`2`)
   * - band height
     - 21.06 um
   * - centre column width
     - 30.71 um
   * - west strip width
     - 3.00 um, no rows above the band
   * - channels
     - 4.03 um
   * - placeable area (outside the partitions and channels)
     - 12,611 um\ :sup:`2`
   * - utilization of the placeable area
     - 53.44% at the floorplan (cells 5,336 and SRAMs 1,404 um\ :sup:`2`, fifth build, ``make check-targets``)
   * - row density (band, column)
     - 55.3%, 56.0%
   * - worst band cut
     - 237 wires, under partition 1, on 539 usable tracks (44%, limit 75%)

Pins are on the south edge, west to east for each lane ``t``:
``in_data[32t..32t+31]``, then the 40 ``out_data`` bits of that lane
(``out_data[40t..40t+39]``), each bus in ascending bit order, with ``clk``,
``rst_n``, ``in_valid``, ``in_block_start`` and ``out_valid`` at the middle.
APB, test and scan pins are on the west edge. Top signals use M2 to M7, and
cross the partitions only on M7, north to south. M8 and M9 carry power only.

Spare cells
-----------

From release 2.1 both levels carry spare cells in their base layers, so that a
functional fix after tape-out can be made in metal and via layers alone. The
spares are placed in clusters, each on one row segment, and every input of a
cluster is tied to the cluster's own ``TIELOx1``. Outputs are left open.

.. list-table::
   :header-rows: 1

   * - cell (LVT)
     - per cluster
     - area (um\ :sup:`2`)
     - leakage at TT (pW)
     - typical use in a fix
   * - ``INVx2``
     - 1
     - 0.058
     - 503
     - inversion, a buffer for a moved load
   * - ``NAND2x1``, ``NOR2x1``
     - 1 each
     - 0.087
     - 426, 403
     - gating an enable, a set or clear term
   * - ``AND2x2``, ``OR2x2``
     - 1 each
     - 0.087
     - 728, 735
     - the same without inversion
   * - ``AO21x1``, ``OA21x2``
     - 1 each
     - 0.087, 0.102
     - 587, 837
     - a hold or priority term on a register's next state
   * - ``AO22x1``
     - 1
     - 0.131
     - 527
     - a 2:1 multiplexer with the inverter
   * - ``XOR2x1``
     - 1
     - 0.175
     - 1,134
     - a parity or compare bit, a polarity change
   * - ``DFFHQNx1``
     - 1
     - 0.292
     - 1,111
     - a new state bit or a retimed enable
   * - ``TIEHIx1``
     - 1
     - 0.044
     - 1
     - a constant 1
   * - ``TIELOx1``
     - 1
     - 0.044
     - 1
     - ties the cluster's inputs, and is the constant 0

A cluster is 4.75 um long and 1.28 um\ :sup:`2`, and leaks about 7 nW at TT.
The kinds are those that fixes of control logic most often need (an enable
gated, a term added to a next state, a multiplexer, a polarity, a state bit).
The library has no two-input multiplexer, so ``AO22x1`` with the inverter
stands in. The drive is the smallest that the flow allows (the ``xp`` sizes
are kept out of every level), and ``INVx2`` rather than ``INVx1`` so that one
spare can drive a load that moves. The spares are LVT, as the flops and most
of the synthesized logic are, so a cone re-expressed in spares times as its
synthesized version did. SLVT is not used, because the spares must not add
to the SLVT share or to leakage.

Reach
~~~~~

A fix joins a spare to the logic around it with at most two new nets, one into
the spare and one out of it. At SS an x1 LVT gate slows by 5.1 ps/fF
(``NAND2x1`` rising, 20 ps input slew), and the flow estimates signal wires at
0.173 fF/um and 32 ohm/um. A spare at a distance ``d`` then adds at most
``2 (5.1 x 0.173 d + 0.5 x 0.0323 x 0.173 d^2) = 1.77 d + 0.0056 d^2`` ps.
We allow a fix 5% of the 941 ps period (47 ps) for that wire, which gives a
reach target of 24 um. Every standard-cell site must lie within 24 um
(Manhattan, site centre to cell centre) of a spare of every kind.

Clusters stand on a grid of tiles of at most 22 um a side over each core. A
cluster at the centroid of its tile's rows reaches the tile's corners at half
the tile's width plus half its height, which is 19.2 um in the partition
(16.6 x 21.7 um tiles) and 21.5 um at the top (21.1 x 21.9 um), and the
rest of the 24 um covers the snap to a free row segment. Where the control
logic holds at least 30% of a tile's cell area after global placement, the
tile takes 2 x 2 clusters, which halves the reach there (about 10 um, 18 ps).
The control logic is ``trib_regs``, the capture and the LMS engine outside its
product arrays in the partition, and the register bank with its APB side, the
estimator and the history at the top. Where rows are cut by macros, a
centroid can leave a site out of reach. The script therefore samples every row
at 1 um and adds a cluster at the free segment nearest the worst site until
every site lies within 20.6 um of a cluster's centre, which is the reach target
less half a cluster and a 1 um allowance for legalization.

Insertion
~~~~~~~~~

``flow/scripts/spares.tcl`` runs in the placement's hook right after the scan
chains are stitched, so the spare flops stay off the chains. It finds the
tiles, the control share and the free row segments by query, so the pattern
follows any placement. Every spare, the tie cells and the tie nets are
``dont_touch``.

The spare flop's clock pin is tied low with its other inputs. A first build
put the flops on ``clk`` for the tree to balance, which costs no clock edit
when a fix uses one. It cost 0.23 mW in the partition (clock tree 0.16 mW,
the flops' own clock pins 0.08 mW), 1.35% of its logic power, against a
budget of 1% for cells that should only leak. The tree builder also hung the
lone flops near the macros on leaves up to 23 um away, and one clock pin
reached 72.7 ps at TT against the 60 ps limit. A fix that needs a flop
instead joins its clock pin to the nearest leaf net of its clock, which adds
one sink to that leaf and a short wire in metal. That changes the clock tree's
sinks, so such an ECO lists the flop under the ``except`` of its
``[frozen]`` table. The release 2.2 change needs no flop.

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - clusters (in control tiles)
     - 60 (40)
     - 47 (22)
   * - spare cells
     - 720
     - 564
   * - spare area, share of the standard-cell area
     - 76.98 um\ :sup:`2`, 1.43%
     - 60.30 um\ :sup:`2`, 1.02%
   * - worst reach of any kind (target 24 um)
     - 22.30 um (``TIEHIx1``)
     - 22.44 um (``NAND2x1``)
   * - SLVT share without and with the spares
     - 2.72%, 2.67%
     - 32.55%, 32.15%
   * - utilization at the floorplan, and placed with the spares
     - 51.46%, 51.41%
     - 54.01%, 55.65% (of the area outside the partitions and channels)

The figures are those of the release 2.1 builds of the partition (``6bc1fc6``)
and the top (``14dbac7``). The outlines are those of release 2.0.
``make check-targets`` reports each
figure of the table from the routed databases and fails on a reach over the
target, on a spare that is not tied or not ``dont_touch``, and on a spare
output with a load.

Power grid and IR drop
----------------------

VDD and VSS bumps alternate in a checkerboard on a 50 um array, with centres at
(25 + 50 i, 25 + 50 j) um from the die origin and VDD where i + j is even. Each
bump lands on the M9 straps under a 16 um pad, and those landing points are the
top's power sources in ``signoff/rxfe.toml``. The top grid has M9 vertical and
M8 horizontal straps under the bumps, M7 straps that reach the partitions' M6
pins and the M5 and M6 straps over the top's own rows, and M1 and M2
followpins.

.. list-table::
   :header-rows: 1

   * - layer
     - strap width
     - pitch
   * - M5
     - 0.12 um
     - 5.4 um
   * - M6
     - 0.288 um
     - 5.4 um
   * - M7
     - 0.544 um
     - 10.8 um
   * - M8, M9
     - 1.5 um
     - 5 um

The M8 and M9 straps of VDD are centred 2.5 um past each multiple of 5 um from
the die origin and those of VSS on each multiple, so every pad covers three or
four straps of its own net, 1.0 um apart from their neighbours, the spacing
that the deck asks between wide M8 and M9 edges. Until the third build of the
top the straps were 1.6 um wide at a 10 um pitch, and the routed top read
1.98% of VDD drop at the east end of the band, 60 um from its nearest VDD
bump; the denser straps carry 1.9 times the metal. On one placed top, the early
estimate fell from 12.98% to 10.10% on VDD and from 11.00% to 8.31% on VSS
with the denser straps (both grids on the same placement; the estimate's
activity propagation overstates the top's own power about sevenfold, so only
the ratio is taken from it). The via arrays between M6 and M7 use a cut pitch of 0.078 um
and those between M8 and M9 0.114 um, because the default arrays break the
deck's via spacing.

The limit is 3% per rail at 1.25 times the power-virus power. Static drop is
linear in current, so that is 2.4% at the stream's own power, shared as 1.9%
for the top and 0.5% for the partition.

The early estimate of the placed top (``make ir-rxfe``, typical corner, 0.70 V,
activity 0.5 on the data inputs, each partition at its sign-off power) reads
3.54% on VDD and 3.08% on VSS for the third build; its activity propagation
overstates the top's own logic, so it serves to compare grids and placements,
not as a figure. The grids were chosen on sign-off runs that took the mean
power of the whole workload run: there the second build, with the sparser M8
and M9 straps, read 1.98% on VDD and 1.72% on VSS at the top, and the third,
with the denser ones, 1.27% and 1.14%.

Sign-off takes the power of the power-virus stream alone. On it the top of
release 2.0 (173.05 mW with its partitions) reads 1.862% on VDD and 1.643% on
VSS, within the top's 1.9% share, and the partition 0.268% and 0.271%. Both
levels at 1.25 times come to 2.663% on VDD and 2.392% on VSS, within the 3%
limit (``make check-targets``, ``runs/power_window.rst``). The top's VDD
margin to its share is 0.04 points, at a clock leaf buffer at the east end of
the south band (313.2, 19.7 um).
