Power and IR drop on the power-virus stream
===========================================

Sign-off took its power from the mean of the whole workload run, about
22 us. Only the stream of ``tests/cases/workload`` is the power virus:
16,385 cycles with ``in_valid`` high on every one. The rest of the run,
about 30% of it, is reset, idle cycles and the two APB groups, in which the
data path holds still while the clock tree runs. The power, the supply
currents and the IR drop of both levels therefore rested on a figure below
the power-virus power.

Fix
---

``[power]`` of both configurations now carries ``from_ns = 2370.637`` and
``to_ns = 17805.307``, the drive point of the first stream word and that of
the first idle cycle after the last. ``scripts/workload_window.py`` finds
them in the bench's RTL run (a probe module above the bench, Verilator), and
``make workload-window`` compares both configurations with it; it is part of
``make ci`` and ``make signoff``. The window holds 16,385 rising edges of
``clk`` in 15,434.670 ns: the bench rounds the half period to the
picosecond, so a cycle lasts 0.942 ns.

.. code-block:: text

   workload-window: from_ns = 2370.637, to_ns = 17805.307 (16385 cycles, 15434.670 ns)
   PASS signoff/rxfe_trib.toml: [power] window equals the stream
   PASS signoff/rxfe_setup.toml: [power] window equals the stream

The check failed on a copy with ``to_ns = 22000`` and on a copy without
``from_ns``. ``make check-targets`` now fails where a report's
``workload_ns`` differs from its configuration's window by over 1 ns (seen
on a copy of a report with 22,000 ns). The global-route estimate
(``scripts/power_sim.py``) stops the run once at each end of the window and
takes the difference of the two SAIF readings, because Verilator's SAIF
counts from time 0 whatever ``$dumpvars`` or ``$dumpoff`` say (seen on a
small module). On the partition's placed netlist that gave 350,661 nets and
1.998 clock transitions a period. On release 2.1's partition at global route
(``make power-estimate-rxfe_trib``, 9 min 32 s on 4 threads) it gave
24.043 mW of logic, 3.3% over sign-off's 23.283 mW on the routed database of
the same build.

Runs
----

Both levels of release 2.0 were built again from synthesis at ``7e9af05`` in
a clone, with the window added to its two configurations, and signed off.
The partition's ``6_final.odb`` has the SHA-256 of the release run
(``9ee27b26``). The top's does not (``db2673f5`` against ``58ebecf0``), but
the ``record`` check of its sign-off found every recorded figure equal to the
release run's (setup, hold, cells, area, wire and the rest) but the two power
figures. Both runs then ended in SIGNOFF PASS with ``--record`` in the clone.
Release 2.1's partition (``53f664d2``) was built from synthesis on main and
signed off with ``--record`` (SIGNOFF PASS, 28 checks). In ``runs/runs.csv``
the logic power of these rows and of every later one is the stream's;
earlier rows hold the whole-run mean. The rows of the clone carry
``7e9af05-dirty``, its two configurations with the window.

.. list-table:: Power at TT, ``func``, whole-run mean and stream
   :header-rows: 1

   * - level
     - power_mw, mean
     - power_mw, stream
     - logic, mean
     - logic, stream
   * - partition, release 2.0
     - 29.146
     - 35.056 (+20.3%)
     - 17.288
     - 23.197 (+34.2%)
   * - partition, release 2.1
     - 29.219
     - 35.142 (+20.3%)
     - 17.361
     - 23.283 (+34.1%)
   * - top with partitions, release 2.0
     - 142.38
     - 173.05 (+21.5%)
     - 21.494
     - 28.541 (+32.8%)
   * - top with partitions, release 2.1 (not signed off)
     -
     - 173.85
     - 21.819
     - 28.999
   * - slice logic, release 2.0
     -
     -
     - 90.648
     - 121.330 (+33.8%)

The SRAM figure (11.859 mW a partition) does not change: the fakeram Liberty
draws on the clock, which runs through the whole run.

.. list-table:: Static IR drop (percent of 0.7 V)
   :header-rows: 1

   * - figure
     - mean (release 2.0 run)
     - stream, release 2.0
     - stream, release 2.1
   * - partition VDD / VSS (share 0.5%)
     - 0.27 / 0.27
     - 0.268 / 0.271
     - 0.268 / 0.271
   * - top VDD / VSS (share 1.9%)
     - 1.48 / 1.34
     - 1.862 / 1.643
     - 1.797 / 1.650
   * - both levels at 1.25 times, VDD / VSS (limit 3%)
     - 2.19 / 2.01
     - 2.663 / 2.392
     - 2.581 / 2.401
   * - map of the whole top at 1.25 times, VDD / VSS
     - 1.85 / 1.67
     - 2.33 / 2.05
     - not drawn

Every limit holds. The top's VDD drop at the stream's power is 1.862%
against its 1.9% share, 0.04 points of margin, at ``clkbuf_leaf_17_clk_regs``
on the south band's east end (313.2, 19.7 um). The partition's drop does not
move because its worst point is the pin of ``u_preset_ram``, where the
SRAM's own current sets it. No power grid change is needed.

.. code-block:: text

   drop/VDD 1.8621 % (at most 1.9), 13 mV at clkbuf_leaf_17_clk_regs (313.2, 19.71)
   drop/VSS 1.6433 % (at most 1.9), 11.5 mV at clkbuf_3_4_0_clk_regs (221.076, 21.06)
   PASS IR drop VDD 2.663% (1.25 x (top 1.862% + partition 0.268%), at most 3%)
   PASS IR drop VSS 2.392% (1.25 x (top 1.643% + partition 0.271%), at most 3%)

Power by kind on the stream (``make power-table-LEVEL``), mW. Most of the
rise is the datapath and the repair buffers on it, which the idle time left
still:

.. list-table::
   :header-rows: 1

   * - kind
     - partition 2.0, mean
     - partition 2.0, stream
     - top's own 2.0, mean
     - top's own 2.0, stream
   * - clock tree buffers and gates
     - 2.043
     - 2.245
     - 2.153
     - 2.193
   * - registers
     - 3.096
     - 3.784
     - 4.215
     - 5.028
   * - hold buffers
     - 0.328
     - 0.457
     - 0.626
     - 0.870
   * - repair buffers
     - 2.421
     - 3.420
     - 0.407
     - 0.572
   * - port buffers
     - 0.110
     - 0.155
     - 0.442
     - 0.622
   * - other logic
     - 9.290
     - 13.135
     - 13.652
     - 19.256
   * - logic
     - 17.288
     - 23.197
     - 21.494
     - 28.541

The power goals of release 2.0 were set and judged on the whole-run mean
(10% under release 1.1's mean), so their verdicts stand as they were; the
rows of ``signoff/pending`` now state the stream's figures first and the
means beside them.

Release 2.1's top
-----------------

The top of release 2.1 was built again on main with the port-register
balance moved after the SRAM clock edits and run a second time after the
repairs (``flow/rxfe/post_global_route.tcl``). On the global route the port
registers ended 38.9 ps from the registers' mean (the first build: 60.0 ps),
with the step's one fresh global route now before the balance. Sign-off on the
routed parasitics still failed the port-register skew, on three registers
near the clock entry that come early, and the build lost setup:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.059877 ns (at most 0.047059), pin_valid$_SDFF_PN0_/CLK at 0.304, mean 0.3639; 3 of 292 port registers over
   route-hold: 24 buffers, 0 endpoints left; hold 0.71 ps at FF, setup 2.70 ps at SS

``pin_valid`` hangs on ``clkbuf_leaf_39_clk_regs``, a leaf of 31 loads
beside the clock port. The global-route step's balance does not see it: its
walk from the ports finds 255 of the 292 port registers, and misses
``pin_valid`` and the other two over the limit (``runs/rxfe_route_ports.rst``). Setup +2.70 ps and hold +6.19 ps at
sign-off; 27 checks passed, ``clocks`` failed, and ``levels`` and ``record``
failed because the partition's plain run predates its recording run. This
top is not signed off; its figures above are for comparison only.

``runs/signoff.csv`` now holds the stream's power: the partition's rows are
those of release 2.1's recorded run, and the top's two power rows those of
release 2.0's top recorded in the clone (the top's other rows were already
equal). The row ``rxfe_eco,power_mw`` is release 1.1's ECO on the whole-run
mean and was not run again.

Not run: the ECO's sign-off (the ECO was not redone on this top), the IR map
of release 2.1's whole top, and ``scan-shift``, ``xcheck`` and the hand-off
views of either top, which the window does not touch.
