Partition power, attempt 6: clock gating in the RTL
###################################################

Commit ``454421e``: release 1.1's flow and clock tree with the RTL's clock
gating (five gates over 216 flops in ``trib_regs`` and ``trib_agc``,
``doc/power.rst``, "Clock gating"). Judged at global route with ``make
power-estimate-rxfe_trib``.

.. list-table:: At global route (estimate; mW at TT)
   :header-rows: 1

   * - figure
     - release 1.1
     - attempt 6
   * - clock tree buffers and gates
     - 2.388 (500 cells, 4 gates)
     - 2.150 (514 cells, 9 gates)
   * - registers
     - 3.446
     - 3.158
   * - hold buffers
     - 0.328 (1,307)
     - 0.361 (1,504)
   * - repair buffers
     - 2.503
     - 2.496
   * - other logic and port buffers
     - 9.857
     - 9.742
   * - logic
     - 18.525
     - 17.907 (-3.3%)
   * - setup at SS, hold at FF
     - +12.93, +15.00 ps
     - +13.26, +15.03 ps
   * - cells (taps and fill left out)
     - 42,625
     - 42,305

The gating saved 0.62 mW against the 0.27 mW expected from the gates' open
share: besides the flops' own clock pins, the tree under the five gated
branches is mostly off, and the logic fed by the gated registers switches less.
At the 3.5% that the estimate has lain above sign-off, this is about 17.3 mW at
sign-off, 3.4% under release 1.1, with release 1.1's timing at global route.
Routed (``make final-rxfe_trib``): setup +10.64 ps at SS and hold +11.71 ps at
FF in the flow's final report, against release 1.1's +10.86 and +11.38 ps, so
setup is 0.2 ps under release 1.1's there.

The partition's whole sign-off on it (``signoff run signoff/rxfe_trib.toml``):
27 passed; ``goals`` open (logic power 17.365 mW against 16.11, listed in
``signoff/pending``); ``record`` failed only because the new figure
``logic_power_mw`` is not yet in ``runs/signoff.csv``, which a recording run
writes. ``power_mw`` 29.222, so logic power 17.365 mW, 3.0% under release
1.1's 17.902 (the estimate lay 3.1% above it). Setup +10.64 ps at SS, 0.22 ps
under release 1.1's +10.86; hold +11.72 ps at FF.
