Top with the RTL's clock gating: stopped at global route
########################################################

Commit ``597efa1``: release 1.1's top flow and clock tree with the RTL's
clock gating (six gates over 856 flops in ``rxfe_gs``, ``rxfe_stats`` and
``rxfe_bridge``), on the views of the clock-gated partition
(``runs/power_trib_6.rst``). ``make final-rxfe`` stopped in the global-route
step.

What happened
=============

* After the tree, the port registers lay up to 41.2 ps from their own mean
  (``post_cts.tcl``); at global route, against all registers' mean, up to
  70.9 ps, where release 1.1 started that step near 30 ps and ended at 23.4
  ps. The new gated branches (the statistics' sums and averages, the
  Gram-Schmidt coefficients) move the registers' mean and put long branches
  beside the band, such as ``clkbuf_3_0_0_clk_regs`` spanning 119 um.
* The step's edits brought the spread to 46.0 ps, just under the 47.1 ps
  limit; 16 later edits were undone for making it worse.
* The incremental route after the edits then ended with congestion
  (GRT-0116), although the first global route had no overflow, so no routed
  database was made.

Open: the top's tree has to be balanced with the gated branches (their place
in the band and the step's edits), and the congestion that the edits leave has
to be traced on the layout before the gated top can be judged. No power
figure of the gated top exists yet; the expected saving is 1.08 mW of the
top's own logic.
