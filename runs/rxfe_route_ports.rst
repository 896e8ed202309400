Port registers on the routed top of release 2.1
===============================================

The second build of release 2.1's top (``7b549ea``) failed sign-off's
port-register skew, and a clean ``make signoff`` of ``d4e7523`` failed the
same item:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.059877 ns (at most 0.047059), pin_valid$_SDFF_PN0_/CLK at 0.304, mean 0.3639; 3 of 292 port registers over

Cause
-----

The tree steps (``flow/rxfe/post_cts.tcl``, ``post_global_route.tcl``)
balance the port registers that ``clock_port_pins`` finds by following each
``in_*`` and ``out_*`` port through buffers and inverters only. On the global
route of this top that walk finds 255 registers. An OpenSTA query of the
same database, with ``get_fanout -from [get_ports in_*] -endpoints_only`` and
``get_fanin -to [get_ports out_*] -startpoints_only`` (through any logic),
finds 292, the count that sign-off gives. The 37 that the walk misses are
the 34 ``pin_data`` registers, ``pin_valid`` (its input passes the reset
gate of a synchronously reset flop), ``output_valid`` and
``u_reset_sync/second_stage``. The three registers over the limit are
``pin_valid``, ``output_valid`` and ``second_stage``, all on
``clkbuf_leaf_39_clk_regs`` beside the clock entry, so the global-route
step's balance (38.9 ps at its end) never judged them.

Change
------

The route step of the top now runs ``flow/rxfe/route_ports.tcl`` after the
detailed route and its antenna repair, before the hold repair
(``post_detail_route.tcl``, which it sources). A session of its own
(``route_ports_check.tcl``) extracts the routed wires and reads the 292
registers by the OpenSTA query above, against the mean arrival of all
registers (``mean_clock_arrival`` of sign-off's ``sdc.tcl``). Registers more
than 40 ps early move from their leaf to a chain of BUFx12 (LVT) clock
buffers fed from it; the number of buffers brings the earliest nearest 25 ps
early at 27 ps a buffer, and is cut where a moved register would end more
than 25 ps late or where the setup slack of the paths it launches would fall
under 10 ps. Only the new buffers are placed (every other cell locked), and
only the nets whose pins changed are routed again. A detailed route that stops
with DRT-1231 routes the named pin's net again and retries, up to four times.
The partition's flow is unchanged.

Build
-----

Only the route and final stages of the top were run again, on the second
build's global route (``make final-rxfe RXFE_CORES=8``; route stage 79 min,
of which the new step took about 20), with the partition built beside it
(the release 2.1 partition, SIGNOFF PASS with ``record`` passed).

.. code-block:: text

   route-ports: after the detailed route, setup 2.71 ps at SS; 292 port registers at most 59.0 ps from the registers' mean, 3 beyond 40 ps
   route-ports: 3 registers on clkbuf_leaf_39_clk_regs up to 59.0 ps early (setup 309.48 ps from them) moved behind 1 buffers
   route-ports: 3 registers moved behind 1 chains; setup 2.70 ps at SS; 292 port registers at most 31.8 ps from the registers' mean, 0 beyond 40 ps
   route-hold: after the detailed route, hold -10.93 ps at FF, setup 2.70 ps at SS; 27 endpoints under 6 ps
   route-hold: 27 buffers, 0 endpoints left; hold 0.74 ps at FF, setup 2.69 ps at SS

The step read the three registers 59.0 ps early at SS and 35.7 ps at FF
(sign-off read 59.9 ps on the earlier build of the same flow, whose global route also ended at 38.9 ps and whose routed setup was also +2.70 ps), and
``route_port_clock_1`` moved them by 27.2 ps at SS: 31.8 ps and 19.8 ps early
afterwards. The latest port register lies 6.9 ps after the mean. The reroute
of the three nets ended with no violation and no DRT-1231. The hold repair
then buffered 27 endpoints (24 in the earlier build), among them
``pin_valid``'s scan input (-0.25 ps) and data input (3.68 ps) and
``second_stage``'s data input (0.77 ps), which the later clock took from
hold; the worst of its reading, -10.93 ps at
``u_bridge/access_address[5]``'s scan input, lies on the gated bridge branch.
The flow's own hold figure times the scan inputs with the scan enable free,
as in the earlier build (0.71 ps there, +6.19 ps at sign-off).

Sign-off
--------

``make signoff`` was then run in this checkout (every stage up to date but
the partition's views, which are written again; the top's
``6_final.odb`` is ``2e19d6e4``, the partition's ``5c3ef3bd``). Both levels
ended with SIGNOFF PASS, ``record`` and ``levels`` passed, with no
``--record``, and the whole target ended ``signoff: every step passed``
(flat timing in both modes at SS and FF, ``check-targets`` with the slice's
logic power as its listed miss, ``scan-shift``, ``xcheck``, the hand-off views
and their SDC check, pin order and integration figures). It took 78 min,
the layouts being up to date:

.. code-block:: text

   port_skew/func/SS/clk 0.033154 ns (at most 0.047059), pin_valid$_SDFF_PN0_/CLK at 0.3308, mean 0.364; 0 of 292 port registers over
   port_skew/func/FF/clk 0.025356 ns (at most 0.047059), out_data[10]$_DFF_P_/CLK at 0.2566, mean 0.2312; 0 of 292 port registers over
   SIGNOFF PASS rxfe: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS rxfe_trib: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table:: Release 2.1 top, sign-off of this build
   :header-rows: 1

   * - figure
     - value
   * - port-register skew (SS, TT, FF)
     - 33.2, 25.4, 25.4 ps (limit 47.1 ps)
   * - setup at SS / hold at FF
     - +2.69 ps / +6.12 ps
   * - flat timing, func SS / FF
     - setup +2.7 ps, hold +6.6 ps / hold +6.1 ps
   * - clock slew at TT
     - 45.2 ps (limit 60 ps)
   * - power / own logic on the stream
     - 173.85 mW / 29.006 mW (release 2.0: 28.541 mW, +1.6%)
   * - IR drop, top / partition
     - 1.797% VDD, 1.650% VSS / 0.268%, 0.271%
   * - IR drop at 1.25 times, both levels / whole-top map
     - 2.581% VDD, 2.401% VSS / 2.25% VDD, 2.06% VSS
   * - cells, SLVT
     - 46,696 in the top, 32.51%

This partition is not byte-equal to the one built for
``runs/power_window.rst`` (``53f664d2``), but its sign-off figures equal the recorded
ones (``record`` passed: setup +18.84 ps, hold +14.26 ps, logic 23.283 mW).
The generated records that ``make signoff`` rewrites (worst paths, the
whole-top IR map, integration figures, pin order) were left at release 2.0's
in the repository, since the README's target table gives release 2.0's
figures.

Tried on a copy of the partition first
--------------------------------------

Before the top, the step was run by hand on a copy of the routed partition
in a session of its own, with the limit, aim and step set to 1 ps, so that
it would move one register. Its first detailed route stopped with DRT-1231
on ``u_fir/product_carry[27]``'s scan enable, far from the edit (a fresh
session recomputes pin access on a routed block). The retry routed that net
again and ended with no violation. That copy and its settings are not part
of the flow. In the top's flow the step runs in the detailed route's own
session, and no retry was needed.

Open
----

- The tree steps still balance only the 255 registers that their walk finds.
  Giving them the 292 changes the tree step's inputs and rebuilds the top from
  the tree, which was not run here.
- Late port registers are reported by the route step and not edited.
