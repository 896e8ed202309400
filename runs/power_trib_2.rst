Partition power, attempt 2: larger clock leaves alone
#####################################################

Commit ``84844ca``, partition only: release 1.1's flow with the clock tree's
leaves of up to 24 sinks within 45 um on BUFx6f, BUFx12 above
(``CTS_ARGS``). The placement is release 1.1's to the byte, since its inputs
are. Judged at global route with ``make power-estimate-rxfe_trib``, then routed
and measured with sign-off's power check (``signoff run
signoff/rxfe_trib.toml --only power``) on the routed database.

.. list-table:: Power by kind (mW at TT)
   :header-rows: 1

   * - figure
     - release 1.1, estimate at global route
     - attempt 2, estimate at global route
     - release 1.1, sign-off
     - attempt 2, sign-off
   * - clock tree buffers
     - 2.388 (500 cells)
     - 1.264 (199 cells)
     - 2.298
     - (``clock_power_mw`` 1.192)
   * - registers
     - 3.446
     - 3.440
     - 3.377
     - (``sequential_power_mw`` 3.398)
   * - hold buffers
     - 0.328
     - 0.328
     - 0.310
     -
   * - repair buffers
     - 2.503
     - 2.531
     - 2.429
     -
   * - other logic and port buffers
     - 9.857
     - 9.896
     - 9.486
     -
   * - logic
     - 18.525
     - 17.461 (-5.7%)
     - 17.902
     - 16.877 (-5.7%)

.. list-table:: Timing and size
   :header-rows: 1

   * - figure
     - release 1.1
     - attempt 2
   * - setup at SS, global route / routed
     - +12.93 / +10.86 ps
     - +14.33 / +3.32 ps
   * - hold at FF, global route / routed
     - +15.00 / +11.38 ps
     - +15.01 / +11.12 ps
   * - cells (taps and fill left out)
     - 42,625
     - 42,344
   * - clock tree (leaves for the register tree and the LMS engine)
     - 113 and 91 leaves
     - 54 and 45 leaves

The estimate lay 3.5% above sign-off for both builds (17.461 against 16.877
mW here, 18.525 against 17.902 for release 1.1), so a difference between two
estimates carries over to sign-off.

What happened
=============

* The clock tree saved 1.03 mW at sign-off, as at global route. The rest of
  the logic did not move.
* Setup fell 11 ps from global route to the routed database. The worst path,
  ``u_fir/g_output[0].samples[8]`` to ``u_fir/product_sum[38]`` (+3.32 ps at
  SS), launches from a leaf of 24 sinks (19.7 fF, 48 ps slew) under a
  level-two buffer that drives 14 leaves (41.2 fF, 56 ps slew, 9 ps of wire to
  the leaf), and captures 40 ps earlier on a lighter branch. Release 1.1 had
  16 level-four buffers of about 7 leaves each. The global route's estimate
  of those longer branches was short.
* Logic power 16.88 mW misses the goal of 16.11 mW by 0.77 mW, and setup and
  hold are under release 1.1's. Not kept as it stands; attempt 3 builds on it.
