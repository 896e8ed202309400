rxfe sign-off
=============

The whole sign-off of the top runs with
``signoff run signoff/rxfe.toml -j 8 --out build/signoff/rxfe_full`` on the
synthesized netlist, the final database and the GDS of ``make final-rxfe``,
with the partition taken from its own passing run (``build/signoff/rxfe_trib``).

First run
---------

The first run read the top of the first route, while the partition was being
rebuilt and its GDS was missing, so drc, lvs, power, ir and levels could not
run.

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 63 s
           fail unread_input: 5 unread inputs not listed under [[allow]] what = "unread_input": paddr[0], paddr[1], pprot[0], pprot[1], pprot[2]
   FAIL  crossings    1 of 2 items passed, 176 s
           fail unlisted/func: 99 crossings with no [[crossing]] entry
   FAIL  slack        41 of 42 items passed, 228 s
           fail setup/func/SS: -0.041427 ns (at least 0), u_bridge/access_address[2]$_DFFE_PP_/QN to u_regs/access_rdata[4]$_DFFE_PP_/D; 12 of 7265 endpoints miss
   FAIL  electrical   1 of 13 items passed, 226 s
           fail slew/func/SS: 108 pins over; worst u_reset_sync/_4_/B 0.4146 ns (at most 0.32)
   FAIL  clocks       14 of 16 items passed, 463 s
           fail slew/func/TT: 166.36 ps (at most 60), u_bridge/rdata_core[24]$_DFFE_PP_/CLK; 1 of 3448 pins over
   FAIL  gatesim      0 of 22 items passed, 432 s
           fail synth/test=workload: fails from seed1, seed2, ones: %Error: trib_regs.sv:405: Assertion failed

.. list-table::
   :header-rows: 1

   * - check
     - diagnosis
     - fix
   * - structure
     - Every access addresses a whole word, so ``paddr[1:0]`` is ignored, and
       ``pprot`` is not used (interface specification).
     - Listed under ``[[allow]]`` in ``signoff/rxfe.toml``.
   * - crossings
     - The bridge's synchronizers, its held request and response fields and
       both reset synchronizers had no entry. The scan inputs count as
       asynchronous in ``func``, because their setup is cut there.
     - ``[[crossing]]`` entries for each, the scan inputs as ``other`` with
       their reason.
   * - slack, electrical, clocks
     - Routed wires longer than estimated, and one register on a branch net of
       the tree (``runs/rxfe_route.rst``).
     - Setup, slew and load margins, stray registers moved to a leaf.
   * - gatesim
     - A check in the partition's RTL ran before its first reset in the
       random-start gate runs.
     - The partition's checks now wait for the first reset.

Final run
---------

The final run read the top built on the partition routed at 10:14. It found no
fault in the checks that the first run could not judge, and every failing item
is one of the open rows of ``signoff/pending``. The run itself ended in
``SIGNOFF FAIL`` only because the pending list still held rows for checks that
now pass (slack, gatesim, power, drc, lvs, levels), which have been removed.

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 159 s
           fail slew/func/SS: 2 pins over; worst u_reset_sync/_4_/B 0.4694 ns (at most 0.32)
   OPEN  clocks       11 of 16 items passed, 317 s
           fail slew/func/TT: 70.195 ps (at most 60), u_regs/access_rdata[26]$_SDFFCE_PN0P_/CLK; 13 of 3448 pins over
           fail port_skew/func/SS/clk: 0.049688 ns (at most 0.047059), out_data[152]$_DFF_P_/CLK at 0.4223, mean 0.3726; 15 of 292 port registers over
   OPEN  ir           1 of 2 items passed, 559 s
           fail drop/VDD: 1.9797 % (at most 1.9), 13.9 mV at clkbuf_leaf_88_clk_regs (284.688, 3.51)
   OPEN  record       0 of 1 items passed, 0 s
   figures: ... cell_area_um2=5873.1 wire_length_um=3.1936e+05 power_mw=147.56 period_ns=0.94118 setup_slack_ns=0.004872 hold_slack_ns=0.004158

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func SS / TT / FF
     - 4.9 ps / 263.7 ps / 314.6 ps
   * - hold slack, func SS / TT / FF
     - 11.0 ps / 8.2 ps / 4.2 ps
   * - setup slack, shift SS
     - 347.4 ps
   * - clock latency, skew, slew
     - 372.6 ps, 85.8 ps, 70.2 ps
   * - port skew
     - 51.0 ps (limit 47.1 ps)
   * - power
     - 147.6 mW, of which 123.7 mW in the partitions and SRAMs
   * - IR drop, VDD
     - 1.98% (13.9 mV, limit 1.9%)
   * - drc
     - 0 markers outside the stock rules, on 139 of 693 windows
   * - cells, cell area, utilization
     - 47,040, 5,873 um2, 87.6% with the partitions

The drop maps of this run are ``runs/rxfe_ir_VDD.png`` and
``runs/rxfe_ir_VSS.png`` (``make pictures-rxfe``). The partitions are drawn
black, since the top's run sees only their pins. The worst VDD drop lies at the
east end of the band, where the nearest VDD bump at the band's height is 60 um
away.

Open items
----------

The slew on the reset synchronizer's bypass comes from ``test_mode``, which
runs about 330 um from its west pin to both reset synchronizers and the four
partitions without a buffer. The flow holds it at 0 by case analysis, and
neither port buffering nor repair touches a constant net. Leaving it free in the
flow, as ``scan_en`` is, or buffering it in a floorplan hook would mend it.
The late port registers are the last 20 output registers of lane 3, at the east
end of the band, 2.6 ps (SS) to 3.9 ps (FF) over the 5% bound. The 13 clock
pins over the slew limit are the register bank's read registers on one leaf of
their clock gate's branch, strung along the 5 um wide west strip. The VDD drop is
0.08 points over the top's share.
