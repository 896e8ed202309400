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
linear in current, so that is 2.4% at the workload's own power, shared as 1.9%
for the top and 0.5% for the partition.

The early estimate of the placed top (``make ir-rxfe``, typical corner, 0.70 V,
activity 0.5 on the data inputs, each partition at its sign-off power) reads
3.54% on VDD and 3.08% on VSS for the third build; its activity propagation
overstates the top's own logic, so it serves to compare grids and placements,
not as a figure. The sign-off run of the routed third build on the power-virus
workload (147.1 mW with its partitions) read 1.27% on VDD and 1.14% on VSS,
and that of the fifth build at the 54% outline (145.8 mW) reads 1.47% and
1.48%, within the top's 1.9% share. With the partition's 0.27% on each rail,
both levels at 1.25 times the workload come to 2.18% on each rail in the
fifth build, within the 3% limit (``make check-targets``, ``8986215``). The
second build, with the sparser M8 and M9 straps, read 1.98% and 1.72% at the
top.
