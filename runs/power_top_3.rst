Top power, attempt 3: clock gating with the port leaves balanced against the registers' mean
############################################################################################

Commit ``9cd9827``: the clock-gated top of attempt 2 (``runs/power_top_2.rst``)
with the port register leaves balanced against the mean arrival of all
registers after the tree as well as at global route, and each edit judged by
the farthest port register and by the port registers' excess beyond the
limit (``clock_port_balance`` in ``flow/rxfe/clock_procs.tcl``). Partition
views: attempt 6's (``runs/power_trib_6.rst``). Built to the routed database
with ``make final-rxfe`` on 7 threads in a clone of its own; judged with
sign-off's ``timing`` and ``power`` groups (``signoff run signoff/rxfe.toml
--only timing,power``). No estimate at global route was made for it.

The tree
========

* After the tree, 27 leaf delays brought the port registers from 42.0 to
  32.0 ps from the registers' mean on placement estimates (release 1.1
  judged against the port registers' own mean there).
* At global route the port registers lay up to 90.6 ps from the mean (the
  band's west end late); one cut of a long net, three feed buffers raised and
  four leaf delays brought them to 39.0 ps, and 34.2 ps after the repairs.
  The incremental routes ended without congestion (attempt 2 stopped there
  with GRT-0116). A test on attempt 2's tree of 36 delay trials, each routed
  and undone, ended without congestion too, so that stop was not traced to
  the undone trials.
* Routed with no violation.

Results
=======

.. list-table:: The top's own cells at sign-off (mW at TT; ``make power-table-rxfe``)
   :header-rows: 1

   * - kind
     - release 1.1
     - attempt 3
   * - clock tree buffers and gates
     - 2.530 (256 cells, 3 gates)
     - 2.228 (379 cells, 9 gates)
   * - registers
     - 5.216
     - 4.198
   * - hold buffers
     - 0.883 (2,299)
     - 0.803 (1,898)
   * - repair buffers
     - 0.366 (834)
     - 0.455 (942)
   * - port buffers
     - 0.436
     - 0.445
   * - other logic
     - 13.028
     - 13.665
   * - logic
     - 22.459
     - 21.794 (-3.0%)
   * - leakage, TT / SS
     - 0.161 / 0.944
     - 0.174 / 1.017

.. list-table:: Timing and clocks
   :header-rows: 1

   * - figure
     - release 1.1
     - attempt 3
   * - setup at SS, global route / routed
     - +40.07 / +6.76 ps
     - +39.26 / +2.53 ps
   * - hold at FF, global route / routed
     - +10.09 / +3.77 ps
     - +10.05 / +6.59 ps
   * - port registers from the registers' mean (sign-off)
     - 28.7 ps
     - 32.1 ps
   * - clock slew at TT (sign-off, limit 60 ps)
     - 50.5 ps
     - 85.9 ps: fails

What limits it
==============

* The gating took 1.02 mW from the registers and 0.30 mW from the tree, as
  planned (1.08 mW), but the Gram-Schmidt datapath drew 0.36 mW more in each
  instance: synthesis mapped ``rxfe_gs`` to 12,837 cells instead of 12,508
  (more SLVT adders and AO/OA gates), since the gated coefficient registers
  keep their load enables and ABC's mapping of the datapath beside them
  changed.
* Clock slew: one leaf of the gated Gram-Schmidt coefficients,
  ``clkbuf_4_8__f_u_gs_x/coefficient_clock``, spans 104 um (five registers
  within 3 um, one 100 um away, and the tree builder's dummy load). The cut of
  long leaves after the tree passed it over, because it took only nets whose
  loads were all registers or all buffers, and the dummy load is neither.
* Setup: the worst path is the one that limits release 1.1 and attempt 1 too,
  ``u_regs/bus_addr[9]`` into ``u_hist/reg_rdata[4]`` (a register read from
  the gated register branch, launched 77 ps after its capture at SS). It lost
  36.7 ps between global route and the routed database against the 40 ps
  margin.

Not kept as it is; attempt 3c (below) takes both causes.

Attempt 3c: the slew and setup causes taken
===========================================

On the partition of release 2.0 (attempt 7's views, ``runs/power_trib_7.rst``),
8 threads:

* The cut of long nets after the tree leaves the tree builder's dummy loads
  on the net instead of passing the net over, and a leaf of registers is cut
  where the larger of its two halves spans least (the middle for evenly
  spread registers, the gap for groups) instead of always at the middle.
  After the tree, 11 nets were cut instead of 4.
* The top's setup margin at the flow's repairs is 50 ps instead of 40.

It stopped in the global-route step, like attempt 2, with congestion
(GRT-0116) in the incremental route of a clock edit. Before that, the port
registers read 98.9 ps from the mean, 47.1 ps after the first cut of a long
net, and then 150 to 173 ps for every later trial, each of which was undone.

Tracing it, on attempt 3c's tree database in scripts of their own (the same
edits as the step, each routed incrementally and measured):

.. list-table:: Farthest port register from the registers' mean (ps, SS)
   :header-rows: 1

   * - state
     - fresh global route, no repair
     - the flow's repairs and incremental routes first
     - the same, then a fresh global route
   * - start
     - 98.9
     - 98.8
     - 83.7
   * - cut of ``clkbuf_3_0_0`` kept
     - 44.3
     - 141.8
     - 62.0
   * - cut of ``clkbuf_3_1_0`` tried
     - 53.7
     - 63.8
     - 57.1
   * - that cut undone
     - 48.1
     - 49.7
     - 58.2

After the flow's repairs, the first incremental route of an edit read the
band's west end at +141.8 ps; the next edit, which rerouted the same parent
net, read it at +41 ps. An empty incremental route between them changed
nothing. From a fresh global route every reading is consistent, and an edit
undone returns within 1.1 ps. The step therefore starts with a fresh global
route (``flow/rxfe/post_global_route.tcl``), and attempt 3d is attempt 3c's
tree with that step.
