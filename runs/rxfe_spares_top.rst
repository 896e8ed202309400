Top with spare cells: release 2.1 builds
========================================

The top of release 2.1 adds 47 spare clusters after global placement (22 in
control tiles, 9 added for reach). Both builds below started from synthesis
with the partition views of their time.

Trial top
---------

A trial top, built on the partition of the second spare build
(``runs/rxfe_trib_spares.rst``), routed with setup +30.9 ps at SS and hold
+7.30 ps at FF in the flow. Its sign-off, run on the timing and layout groups
only, failed the clock slew limit alone:

.. code-block:: text

   fail slew/func/TT: 71.214 ps (at most 60), u_gs_x/applied_minus_h[10]$_SDFFE_PN0P_/CLK; 2 of 3482 pins over

The leaf ``clknet_4_3__leaf_u_gs_x\/coefficient_clock`` held five registers
and one of the tree builder's dummy loads over 60 um. The tree step cuts
register leaves longer than 40 um, but only from six loads on, and the dummy
load does not count. Register leaves are now cut from two loads on
(``14dbac7``).

First release 2.1 top (``14dbac7``)
-----------------------------------

The flow ended with setup +7.65 ps at SS and hold +6.14 ps at FF, after the
route step mended 5 hold endpoints (``route-hold: 5 buffers, 0 endpoints
left``). Sign-off (``signoff run signoff/rxfe.toml -j 12``) passed 28 checks, DRC,
LVS, slack (setup +7.65 ps, hold +6.14 ps), electrical and IR drop among
them, and failed the port-register skew alone. The top's own logic draws
21.819 mW, 1.5% over release 2.0's 21.494 mW, so it misses the 1% budget too.
That was not broken down by kind.

.. code-block:: text

   fail port_skew/func/SS/clk: 0.057594 ns (at most 0.047059), pin_data[33]$_DFF_P_/CLK at 0.424, mean 0.3664; 36 of 292 port registers over

The global-route step's clock edits left the port registers at most 37.7 ps
from the registers' mean, and its timing repair after them took that to
60.0 ps (``grt: port registers at most 60.0 ps from the registers' mean after
repair``). Release 2.0 ended that step at 23.3 ps, and the trial top at
37.5 ps. Between the two figures the step also gave the history SRAMs' clock pins
buffers of their own, replaced that edit's incremental route by a fresh
global route (the third of the step), and ran ``repair_timing`` (12 buffers,
322 hold buffers) and ``repair_design`` (40 buffers). Each of these is a
candidate, and none was traced before the session ended. The top of release
2.1 is therefore not signed off.

.. list-table::
   :header-rows: 1

   * - build
     - setup SS (ps)
     - hold FF (ps)
     - port skew SS (ps)
     - sign-off
   * - release 2.0 (``7e9af05``)
     - +16.23
     - +5.70
     - 30.4
     - PASS
   * - trial top (partition of ``128f584``)
     - +30.9 (flow)
     - +7.30 (flow)
     - under 47.1
     - FAIL, clock slew
   * - release 2.1, first (``14dbac7``)
     - +7.65 (flow)
     - +6.14 (flow)
     - 57.6
     - FAIL, port skew

The metal-only ECO stage then ran on this routed top (``make eco-start
eco-cone eco-rxfe ECO_THREADS=3``): two spare AND2 gates (``spare15_AND2x2``
6.1 um and ``spare29_AND2x2`` 143.4 um from the farthest pin each joins), one
load moved, 7 nets routed again on M2 and M3 with 46,756 nets held, no cell
added, removed, moved or resized, and the router's check found nothing to
repair. Its sign-off was not run.
