rxfe_trib sign-off
==================

The whole sign-off ran on the first routed partition with
``signoff run signoff/rxfe_trib.toml -j 8 --out build/signoff/rxfe_trib_full`` in 15
minutes.

First run
---------

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 40 s
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
   FAIL  slack        35 of 36 items passed, 234 s
           fail setup/func/SS: -0.009057 ns (at least 0), u_fir/active_taps[55]$_SDFF_PP0_/QN to
           u_fir/product_sum[64]$_DFF_P_/D; 5 of 5353 endpoints miss, by 0.01225 ns in all
   FAIL  ir           1 of 2 items passed, 772 s
           fail drop/VDD: 0.54486 % (at most 0.5), 3.81 mV at u_preset_ram/u_macro (34.425, 172.32)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for rxfe_trib: run once with --record, and commit it
   SIGNOFF FAIL rxfe_trib (not signed off): 24 passed; failed: structure, ir, slack, record

Every other check passed, among them drc (no marker outside the stock rules), lvs,
routing, equiv, rtl, gatesim, clocks (skew 51 ps, port skew 17 ps, clock slew 46 ps) and
power (29.6 mW, of which 11.9 mW in the three SRAMs). Hold was 5.9 ps at FF, 13.4 ps at TT
and 24.9 ps at SS.

Diagnosis and fixes
-------------------

.. list-table::
   :header-rows: 1

   * - check
     - diagnosis
     - fix
   * - structure
     - ``test_mode`` only bypasses reset synchronizers, and the partition has none, so the
       port is read by nothing.
     - An ``[[allow]]`` entry with its reason. ``--only structure`` then passed (7 of 7).
   * - slack
     - The gated tap registers are clocked 76 ps after the free-running product registers
       once the wires are routed (see rxfe_trib_route.rst).
     - Repair aims 15 ps above zero for setup after the tree and at global route.
   * - ir
     - The drop is at the preset table alone, and every other node is within 1.2 mV. The
       64x28 is 6 um tall, so only two M6 straps cross it, and the seven core M5 straps
       over it make 14 vias to M6. The snapshot buffers, 42 um tall, have 40 each.
     - A grid of its own over the 64x28 with M5 straps at 0.54 um. In a drop analysis of
       the floorplan with the SRAM's power alone, this took its drop from 4.10 to 1.96 mV.
   * - record
     - The project has no recorded figures for the partition yet.
     - The run on the final layout records them (``--record``).

The hold margin of the repair was raised from 10 to 15 ps as well. The extracted
partition read hold 4 ps worse than global route did, and flat timing at the top reads it
4 to 6 ps worse again, so 5.9 ps at FF left no room.

Second layout
-------------

The checks that failed were run again on the second layout, from a scratch copy of the
configuration that names its files:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 174 s
   PASS  power        3 of 3 items passed, 441 s
   PASS  ir           2 of 2 items passed, 539 s
   figures: power_mw=29.849 period_ns=0.94118 setup_slack_ns=0.011257 hold_slack_ns=0.009997

.. list-table::
   :header-rows: 1

   * - figure
     - first layout
     - second layout
   * - setup slack, SS
     - -9.1 ps
     - 11.3 ps
   * - hold slack, FF
     - 5.9 ps
     - 10.0 ps
   * - hold slack, TT
     - 13.4 ps
     - 19.6 ps
   * - drop on VDD
     - 3.81 mV (0.54%)
     - 1.85 mV (0.26%)
   * - power
     - 29.6 mW
     - 29.8 mW

Final run
---------

The partition was then built once more in its own folder by ``make final-rxfe_trib``,
after a global connection was added to the placement step. Every figure of the layout
came out as in the second run. The whole sign-off then passed, and its figures were
recorded in runs/signoff.csv:

.. code-block:: text

   signoff run signoff/rxfe_trib.toml -j 8 --record --out build/signoff/rxfe_trib
   SIGNOFF PASS rxfe_trib: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS
     - 11.3 ps
   * - hold slack, func, FF / TT / SS
     - 10.0 / 19.6 / 29.9 ps
   * - setup slack, shift, SS
     - 3.73 ns
   * - clock latency, skew, port skew, clock slew
     - 253 ps, 34 ps, 15 ps, 45 ps
   * - drop on VDD
     - 1.85 mV (0.26%)
   * - power
     - 29.8 mW, of which 11.9 mW in the SRAMs
   * - placed cells, cell area, utilization
     - 42,961, 5,375 um2, 53.6%
   * - wire, vias
     - 186,244 um, 438,606
   * - DRC markers, router violations
     - 0, 0

The drop maps of this run are runs/rxfe_trib_ir_VDD.png and runs/rxfe_trib_ir_VSS.png
(``make pictures-rxfe_trib``). Full red stands for the drop that 99.5% of the nodes stay
within (about 0.46 mV), and the three SRAMs show as single points. Apart from the SRAMs,
the FIR in the west half draws the most. The worst nodes on VDD are the preset table
(1.83 mV) and the row just south of its halo (1.76 mV at y = 167.13 um), where the grid
generator removed nine M2 to M5 via stacks that met the preset table's grid (PDN-0195).

The RTL was changed in its assertions alone while this run went on, so the content stamps
now call for a new synthesis. A synthesis of the new RTL gave the same 2,642 registers
and 0.3% less cell area than the one the layout was built from. The rtl check compared
the final netlist with the new RTL and passed, with one of 8,159 compare points resting on
random cycles.

Third build
-----------

The partition was rebuilt from synthesis at commit ``5b1781d`` (the stamps
called for it after the assertion-only RTL change; the partition's flow was not
changed) and signed off twice on the same layout, the second time with
``--record``:

.. code-block:: text

   stage: rxfe_trib route Number of violations = 0.
   stage: rxfe_trib final slack: slow setup 10.86 ps (tns 0.00) hold 33.05 ps (tns 0.00)
   stage: rxfe_trib final slack: fast setup 224.35 ps (tns 0.00) hold 11.38 ps (tns 0.00)
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=41712 cell_area_um2=5342.8 wire_length_um=1.8484e+05 power_mw=29.759 setup_slack_ns=0.010861 hold_slack_ns=0.011384
   SIGNOFF PASS rxfe_trib: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

IR drop was 0.27% on each rail (1.88 mV VDD, 1.89 mV VSS), and the drop maps
were drawn again from this run. The run with ``--record`` left no SPEF in its
folder; flat timing took the partition's parasitics from the first run of the
same layout, whose netlist is identical.
