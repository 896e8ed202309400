Top power, attempt 1: clock leaves on BUFx6f
############################################

Commit ``7d09426``: the top's clock tree with the same 20 um leaf clusters on
BUFx6f instead of BUFx12 (``-sink_clustering_buffer``), BUFx12 above; the
partition views were those of partition attempt 2 (``runs/power_trib_2.rst``),
which changes nothing in the top's own cells. Built to the routed database
with ``make final-rxfe``; judged with ``make power-estimate-rxfe`` at global
route. Sign-off's power check was not run on it, because its timing already
ruled it out.

.. list-table:: The top's own cells at global route (estimate; mW at TT)
   :header-rows: 1

   * - figure
     - release 1.1
     - attempt 1
   * - clock tree buffers
     - 2.509 (256 cells)
     - 2.201 (261 cells)
   * - registers
     - 5.257
     - 5.247
   * - hold buffers
     - 0.561 (2,299)
     - 0.506 (1,591)
   * - repair and port buffers
     - 0.799
     - 0.789
   * - other logic
     - 13.121
     - 13.105
   * - logic
     - 22.250
     - 21.850 (-1.8%)
   * - setup at SS, global route / routed
     - +40.07 / +6.76 ps
     - +40.43 / -2.66 ps
   * - hold at FF, global route / routed
     - +10.09 / +3.77 ps
     - +9.82 / +4.45 ps
   * - port registers from the registers' mean, global route
     - 23.4 ps
     - 25.2 ps

The estimate at global route lay 0.9% under sign-off on release 1.1's top
(22.250 against 22.459 mW).

What happened
=============

* The leaves' internal power fell from 0.97 to 0.68 mW, but their output nets
  switch the same flop clock pins and wires as before, so the tree saved 0.31
  mW, about half of what was planned. Each leaf drives about 17 sinks; the
  switching part (1.5 mW) is the flops' clock pins and the wire.
* Setup fell 43 ps from global route to the routed database, against 33 ps for
  release 1.1, and ended at -2.66 ps on ``u_regs/bus_addr[5]`` to
  ``u_hist/reg_rdata[2]``. As in the partition, the
  weaker leaves' routed delay is longer than the estimate.
* Not kept: 0.4 mW (1.8%) for 9 ps of setup.
