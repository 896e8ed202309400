Integration notes
=================

The chip takes the top ``rxfe`` as one hard block: the four placed partitions
``rxfe_trib``, the two history SRAMs and the top's own logic, routed up to M7
under a power grid that reaches M9. Sixteen slices stand side by side in a
column of the chip, beside the dispersion equalizer. These notes add what
integration needs to :doc:`spec`, :doc:`interface`, :doc:`clocking`,
:doc:`floorplan` and :doc:`verification`, and do not repeat them. Figures that
change with the layout are collected in the last section, "Figures of the
current build", and the text refers to that table.

Outline and layers
------------------

The outline is a rectangle. The four partitions stand in a row along its north
edge, all R0, with the south band under them, the centre column between
partitions 1 and 2 holding both history SRAMs at its north end, and the west
strip beside the APB pins (:doc:`floorplan`, "Top"). The outline, the
partition origins and the SRAM places are in the figures table.

.. csv-table::
   :header: "layers", "top", "partitions", "chip"

   "M1", "cell pins, followpins", "cell pins, followpins", "blocked"
   "M2 to M6", "signals, M2 followpins, M5 and M6 straps over the top's rows", "signals, M2 followpins, M5 and M6 straps (the M6 straps are the partition's supply pins)", "blocked"
   "M7", "signals, straps down to the partitions' M6 pins", "not used", "blocked"
   "M8, M9", "power only", "not used", "the bumps land on M9"

The top routes its signals on M2 to M7 (M1 carries no signal wire) and its
clocks from M4 up. The partition's abstract blocks M1 to M6 over its core, and
the top adds its own blockage on M1 to M5 over each partition, except a 0.3 um
strip along the partition's south edge where its pins are. A top net therefore
crosses a partition only on M7, which runs north-south.

The abstract ``rxfe.lef`` blocks M1 to M9 over the whole outline except a
narrow margin along the north and east edges, so no chip wire can cross a
slice.

Place in the column
-------------------

.. csv-table::
   :header: "edge", "layer", "pins"

   "south", "M5", "``in_data`` and ``out_data`` lane by lane under each partition, with ``in_valid``, ``in_block_start``, ``clk``, ``rst_n`` and ``out_valid`` at the middle"
   "west", "M4", "scan and test, ``pclk``, ``presetn`` and the APB, packed from the south end"
   "north, east", "", "none"

Every pin with its position is listed in :doc:`pin_order`, which
``scripts/pin_order.py`` writes from the routed databases. The north and east
edges can abut a neighbour directly. The south edge needs room for the 288
wires of the ADC and equalizer buses and five single wires, and the west edge
for 116 wires of APB, test and scan. The orientation and the pitch along the
column follow from the bumps.

Bumps and supply
----------------

VDD and VSS bumps alternate in a checkerboard on a 50 um array, with centres at
(25 + 50 i, 25 + 50 j) um from the slice's origin and VDD where i + j is even.
Each bump lands on the M9 straps under a 16 um pad. The M8 and M9 straps are
1.5 um wide at a 5 um pitch per net, VDD centred 2.5 um past each multiple of
5 um from the die origin and VSS on each multiple (``flow/rxfe/pdn.tcl``), so a
VDD pad lands on four VDD straps and a VSS pad on three VSS straps. These
landing points are the supply points of the top's sign-off
(``signoff/rxfe.toml``, written by ``make ir-rxfe`` for the outline at hand).
The straps of every layer are tabled in :doc:`floorplan`, "Power grid and IR
drop".

For the chip this means:

* every slice is placed R0 with its origin on the chip's 50 um bump grid. The
  outline is not a multiple of 50 um (nor of 5 um), so a mirrored or rotated
  slice would put its straps and landing points beside the bumps;
* with one checkerboard over the whole chip, neighbouring slices in the column
  must be an even number of bump pitches apart (a multiple of 100 um), or VDD
  and VSS swap under every second slice;
* the bumps over a slice are those of the array whose pads fit its outline
  (figures table).

The supply current is the sign-off power on the power-virus stream divided by
the nominal 0.7 V, and the same current returns through VSS. That power is
taken at TT in ``func`` mode over the 16,385 cycles of the stream of
``+test=workload`` alone (``[power]`` ``from_ns`` and ``to_ns``), without the
reset, idle cycles and APB groups around it. The figures table gives the
current at the stream's own power and at 1.25 times, per rail and per VDD
bump.

The IR drop limit is 3% per rail at 1.25 times the power-virus power. Static
drop is linear in current, so this is 2.4% at the stream's own power, shared
as 1.9% for the top and 0.5% for the partition (:doc:`floorplan`, "Power grid
and IR drop", and ``signoff/*.limits.toml``). Both levels are analysed with
ideal sources at the landing points, and the documents give the chip's side of
the bumps (bumps, package and any redistribution layer) no share of the 3%. A
drop there adds to the slice's own. The current build stays below the limit by
the margin in the figures table, but that margin is not a share.

Clocks
------

``clk`` enters at the middle of the south edge and ``pclk`` on the west edge.
Periods, uncertainties and the crossings between them are in
:doc:`clocking`, "Clocks".

We give the slice's insertion delay as the mean arrival of each clock at its
port registers (the registers right behind the input ports and in front of the
output ports), with the routed parasitics. The port budgets count from that
mean, so the chip's tree treats it as the slice's clock latency: the flops that
drive ``in_data`` and capture ``out_data`` are balanced to the ``clk`` pin plus
this delay, not to the pin. The hand-off Liberty carries the delay in its arcs.
The means at SS, TT and FF are in the figures table.

.. csv-table::
   :header: "ports", "mode", "max delay outside", "min", "clock"

   "``in_data``, ``in_valid``, ``in_block_start``", "``func``, ``shift``", "420 ps input", "0", "``clk``"
   "``out_data``, ``out_valid``", "``func``, ``shift``", "470 ps output", "0", "``clk``"
   "``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``, ``pstrb``, ``pprot``", "``func``, ``shift``", "4.0 ns input", "0", "``pclk``"
   "``prdata``, ``pready``, ``pslverr``", "``func``, ``shift``", "4.0 ns output", "0", "``pclk``"
   "``scan_in``, ``scan_out`` 0 to 8 (9)", "``func``", "420 ps input, 470 ps output, setup cut", "0", "``clk`` (``pclk``)"
   "``scan_in``, ``scan_out`` 0 to 8 (9)", "``shift``", "4.0 ns, 40% of the 10 ns shift period", "0", "``clk`` (``pclk``)"
   "``rst_n``, ``presetn``", "``func``, ``shift``", "0.941 ns from the pin, no hold check", "", ""

Every budget counts from the mean clock arrival at the port registers
(``flow/rxfe/func.sdc`` and ``shift.sdc``). In ``shift`` the functional ports
keep their functional budgets at the 10 ns shift clock. A minimum of 0 means
that an input must not change before the clock reaches the port registers at
their mean. An output may change as soon as the clock reaches the port
registers, so the chip's capturing flops must need no hold time beyond that
point.

The skew of the port registers is measured against their own mean arrival, with
a bound of 5% of the period (47.1 ps) for ``clk`` and 0.5 ns for ``pclk``.
Sign-off times each register with its own arrival, so the spread is inside the
slice's share, and the chip sees only the mean.

Resets
------

``rst_n`` and ``presetn`` assert asynchronously and are released through their
own two-flop synchronizers on ``clk`` and ``pclk``. Behind the synchronizers
every register is reset synchronously (the synchronizer flops are the only ones
with an asynchronous reset), so each clock must run while its reset is low and
for a few cycles after. ``rst_n`` must stay low across at least one rising edge
of ``clk``. The order of release inside the core is in
:doc:`clocking`, "Resets", and the rules for APB accesses across a reset in
:doc:`interface`, "Resets". Counting the first ``clk`` edge that sees
``rst_n`` high as edge 1:

* edges 1 and 2 release the synchronizer and edge 3 raises the partitions'
  ``rst_n``. Edge 4 releases the partitions, behind their boundary register,
  and the top's own registers. The word sampled at edge 5 is the first one
  taken, and it leaves ``out_data`` after edge 18;
* the bridge holds the core's reset state for 32 more core cycles and passes it
  to the APB side through a two-flop synchronizer on ``pclk``. Until then every
  APB access ends after one wait state with ``PSLVERR``, that is for about 36
  core cycles and two ``pclk`` cycles after ``rst_n`` rises;
* ``presetn`` releases the APB side two ``pclk`` edges after it rises, and
  nothing else.

The two resets are independent and need no order. We assert both at power-up
and release them in either order, and software then reads ``ID`` until a read
ends without ``PSLVERR``. ``test_mode`` must be 0 in ``func``. At 1 it bypasses
both synchronizers, so that the tester drives the resets directly.

.. csv-table:: Outputs in the first cycle after a reset ends
   :header: "port", "after ``rst_n``", "after ``presetn``"

   "``out_valid``", "low, falling with ``rst_n`` ahead of any clock edge, until the first word taken leaves after edge 18", "unchanged"
   "``out_data``", "not reset, undefined until ``out_valid`` rises", "unchanged"
   "``pready``", "unchanged. Accesses end after one wait state with ``PSLVERR`` until the core has settled.", "0 (cleared at the first ``pclk`` edge after ``presetn`` falls) until the first transfer after the release completes"
   "``pslverr``", "high only together with ``pready``, as above", "0"
   "``prdata``", "unchanged", "not reset. It keeps its last value (undefined after power-up) until the next transfer starts."
   "``scan_out``", "not reset", "not reset"

Software must ignore ``prdata`` whenever ``PSLVERR`` is high.

In the layout every ``scan_out`` is driven by the last flop of its chain, and
the chains end on data registers, so in ``func`` the pins toggle with the data
and have no reset value. The RTL ties ``scan_out`` to 0, so a chip simulation
on the RTL shows 0 where the netlist shows data. Outside ``shift`` the chip
leaves them unobserved.

Register programming
--------------------

Lane ``t`` has its registers at ``B = 0x4000 + 0x1000 t`` and the top at
0x0000. The fields and reset values are in :doc:`interface`, "Top registers"
and "Partition registers". From reset to adapting:

1. With ``test_mode`` and ``scan_en`` at 0 and both clocks running, assert
   ``rst_n`` and ``presetn`` and release them.
2. Read ``ID`` (0x0000) until the read ends without ``PSLVERR``. It returns
   0x52580005.
3. Set ``EMA_SHIFT`` (0x000C), ``GS_SCALE`` (0x0010) and ``POWER_FLOOR``
   (0x0014) if their reset values do not suit. ``CTRL`` (0x0004) stays 0.
4. In each lane, write the four words of preset ``i`` to ``B + 0x400 + 16 i +
   4 m`` (m = 0 to 3), each with all four strobes, then write ``i`` to
   ``PRESET_LOAD`` (``B + 0x020``). The working taps take the preset about 7
   cycles later (``PRESET_BUSY``, bit 7 of ``STATUS`` at ``B + 0x004``), and
   the FIR applies it from the next block start.
5. In each lane, set ``DC_SHIFT`` (``B + 0x008``), ``AGC_TARGET``
   (``B + 0x00C``), ``AGC_SHIFT`` (``B + 0x010``), ``AGC_GAIN``
   (``B + 0x014``) and ``MU_SHIFT`` (``B + 0x01C``).
6. Calibrate. Write ``CTRL`` (``B + 0x000``) = 0x17 (``ADAPT_EN``, ``DC_EN``,
   ``AGC_EN``, ``FREEZE``). With complete blocks arriving, each block runs a
   pass and counts ``PASS_COUNT`` (``B + 0x030``) up, and the taps stay as
   loaded. After each pass read ``SUM[k]`` (``B + 0x0C0 + 4 k``) and
   ``LMS_LEVEL`` (``B + 0x024``). Over 16 passes, ``TARGET[k] = trunc(64 *
   sum of SUM[k] / sum of LMS_LEVEL)``, a 16-bit signed value, written to
   ``B + 0x080 + 4 k`` for k = 0 to 4. Six partition reads over the 100 MHz
   APB take longer than a block, while the sums change at the end of every
   pass, so a lane can be held (step 9) to read one pass's set whole.
7. Adapt. Write ``CTRL`` = 0x07 (``FREEZE`` cleared). The pass over block n
   sets the taps of block n + 2.
8. Write the top's ``CTRL`` (0x0004) = 0x3 (``EST_EN``, ``HIST_EN``). The
   first estimate follows the next complete block, and its coefficients apply
   at the block start after their load. ``STATUS`` (0x0008) reports
   ``FRAMING``, ``FLOOR_X`` and ``FLOOR_Y``, cleared by writing 1.
9. To read a snapshot, set ``HOLD`` (bit 3) by a read-modify-write of the
   lane's ``CTRL`` and poll ``STATUS`` until ``HELD`` (bit 1), which needs a
   block start. ``CUR_BUF`` (bit 2) names the buffer written last, ``FULL0``
   and ``FULL1`` (bits 3, 4) the complete ones. Buffer 0 reads at ``B + 0x800
   + 4 a`` and buffer 1 at ``B + 0xC00 + 4 a``. Clearing ``HOLD`` clears both
   full flags, and adaptation resumes on a block captured after the release.
   Snapshot accesses while ``HELD`` is 0 end with ``PSLVERR``.
10. History records of X are read at 0x1000 + 8 r and of Y at 0x1800 + 8 r,
    low word first, with ``HIST_PTR`` (0x0018) naming the next record written.

Hand-off views
--------------

``make handoff-views`` writes the views of the last build into
``build/handoff/``, one folder a level, with ``SHA256SUMS`` over both (the
view logs left out). The views of the current build were made from
``020d2b9``.

.. csv-table::
   :header: "view", "``rxfe/``", "``rxfe_trib/``", "corners"

   "GDS", "``rxfe.gds``, the partitions merged", "``rxfe_trib.gds``", ""
   "abstract", "``rxfe.lef``", "``rxfe_trib.lef``", ""
   "Liberty", "``rxfe_ss.lib``, ``rxfe_tt.lib``, ``rxfe_ff.lib``", "``rxfe_trib_ss.lib``, ``_tt``, ``_ff``", "SS, TT, FF, one session a corner"
   "netlist", "``rxfe.v``", "``rxfe_trib.v``", ""
   "parasitics", "``rxfe.spef``", "``rxfe_trib.spef``", "one extraction for all corners"
   "constraints", "``rxfe_func.sdc``, ``rxfe_shift.sdc``", "``rxfe_trib_func.sdc``, ``rxfe_trib_shift.sdc``", "both modes"

The top's netlist instantiates ``rxfe_trib`` and the SRAM masters, so a chip
netlist needs ``rxfe_trib.v`` as well. The top's Liberty at each corner is
built on the partition's Liberty of the same corner and on the SRAM's single
typical Liberty. It is written from the routed database and SPEF in ``func``
with the port driver removed, so shift timing of the chip uses the netlist,
the SPEF and ``rxfe_shift.sdc``. The SDCs are stand-alone plain SDC, written by
``make handoff-sdc`` from the routed layout: every value that the flow's SDC
computes is written out. The port budgets count from the clock pin of the one
register whose arrival is nearest the mean at every corner
(``-reference_pin``), and a comment above each group gives the mean arrival at
SS, TT and FF. A reference pin keeps the budgets right at every corner and
under the chip's own clock tree, where fixed numbers would need one file a
corner. ``make handoff-sdc-check`` reads each SDC back in ``sta`` with the
hand-off netlist and SPEF and holds the worst slack and the slack of every
endpoint to the sign-off run within 2% of the period. Sign-off assumed a
``BUFx4_ASAP7_75t_L`` driving every input and 10 fF on every output, as the
SDCs state.

The kit's clock gate ``ICGx1_ASAP7_75t_R`` conditions its clock arc on
``(ENA) + (!ENA * SE)`` in its Liberty, and ``sta`` then drops the arc, which
leaves every gated register untimed in ``shift``. Sign-off, the flat timing
and the hand-off check read a copy of that Liberty without the condition, and
chip timing must do the same.

The kit's fakeram macros have no layout, so the 14 SRAM cells are empty in
both GDS files, and DRC and LVS of the slice cover none of their insides. The
chip must put in real memories with the same abstracts (``fakeram7_256x32``,
``fakeram7_64x28``, ``fakeram_256x64``).

What is an estimate
-------------------

The fakeram Liberty is typical only and serves every corner, with a 10%
derate on its arcs in both SDCs. Every figure that rests on it is an estimate:

* the setup and hold slack of every path that starts or ends at an SRAM, at
  every corner (figures table);
* the SRAM power. Sign-off counts for each macro the power that its fakeram
  Liberty gives on the workload's activity (its internal power and leakage)
  plus the specification's per-access figure from the limits files (1.2 mW a
  ``fakeram7_256x32``, 0.5 mW a ``fakeram7_64x28`` and 2.0 mW a
  ``fakeram_256x64``, ``power.macro_mw`` in ``signoff/*.limits.toml``). For a
  partition's three macros that is 8.96 mW from Liberty and 2.9 mW from the
  limits, 11.86 mW in all at release 1.1, not the limits' 2.9 mW alone
  (:doc:`power`). The SRAMs are about a third of the workload power (figures
  table), so the power, the supply currents and the IR drop of both levels are
  estimates as well.

Figures of the current build
----------------------------

The runs are named as follows:

* *top sign-off*: the top's fifth build (54% outline, flow of ``41d3b74``),
  signed off in ``build/signoff/rxfe_full`` and recorded in
  ``runs/signoff.csv`` at ``8986215``;
* *partition sign-off*: the partition's third build, rebuilt identically from
  a clean checkout of ``bd06574`` and signed off in
  ``build/signoff/rxfe_trib``;
* *layout*: the top's routed fifth build (``6_final.odb``) and its hand-off
  abstract;
* *check-targets* and *flat-timing*: ``make check-targets`` and ``make
  flat-timing-all`` on both sign-off runs, ``8986215``;
* *derived*: computed from the rows named.

``make integration-figures`` (``scripts/integration_figures.py``) writes the
table from these runs after each build, and it is not edited by hand.

.. include:: integration_figures.rst
