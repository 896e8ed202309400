Top: congestion after incremental global routes of clock edits
===============================================================

The top's global-route hook (``flow/rxfe/post_global_route.tcl``) wraps each
clock edit in an incremental global route. In the release 2.0 build two of
the 38 edits end with GRT-0116, the seventh long-net split and the split after
it, and the hook replaces each by a fresh global route. We traced this on a
copy of release 2.0's ``4_cts.odb`` at 4 threads, with a hook that saved the
design just before ``post_global_route.tcl`` ran. The clock edits repeated the
8-thread log line for line: the same trials, the first GRT-0116 at the
seventh, two fresh routes and the same final slack.

.. code-block:: text

   [INFO GRT-0009] rerouting 3 nets.
   M3              471386        165359           35.08%             0 /  1 /  6
   Total          2117391        590109           27.87%             0 /  1 /  6
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   grt: the incremental route ended with congestion (GRT-0116); fresh global route 1
   [INFO GRT-0009] rerouting 2 nets.
   M4              361321        123809           34.27%             1 /  0 /  2
   [ERROR GRT-0116] Global routing finished with congestion. ...
   grt: the incremental route ended with congestion (GRT-0116); fresh global route 2

Cause
-----

The incremental route is not short of congestion iterations. With
``GLOBAL_ROUTE_ARGS`` passed to ``-end_incremental`` every edit routed to the
same demand and overflow, byte for byte, and the failing routes end their 2D
stage with no overflow at all (``Final overflow : 0`` in the ``congestion2D``
debug output), so no extra iteration starts. Both routes use the same layer
adjustment of 0.25 on M2 to M7, which the database holds.

The overflow comes from the layer assignment of the rerouted non-leaf clock
nets. The incremental router puts them on M2 and M3, below
``MIN_CLK_ROUTING_LAYER`` (M4), onto edges that the fresh route had filled,
and it has no rip-up for an overflow that exists only on one layer. The
failing split adds a buffer to ``clknet_0_u_stats\/average_clock``, whose
wire on M2 to M7 goes from 1, 0, 18, 57, 0 and 0 um (fresh) to 1, 29, 2, 33,
2 and 29 um (incremental), with a new 29 um M3 guide at x = 154 um, where the
router reports ``3D V Overflow: x270 y213 l3``. The second failure is the same
on ``clknet_1_0_0_u_regs\/gated_clk`` (M4). It is not a build-up over the
trials: the seventh trial fails straight after a fresh route, and the undo
that restores the fresh route's netlist still ends with the same overflow.
Rerouting all 91 non-leaf clock nets incrementally (one load off and back on,
so the netlist is unchanged) raised their M3 wire from 45 to 174 um and their
M2 wire from 186 to 262 um. A fresh route of the same netlist gives back 45 and
186 um.

Fix
---

None was found in the hook. Setting ``set_routing_layers -clock M4-M7`` again
before the edit, narrowing the signal range to M4-M7 during the edit, and
rebuilding the timing clock network before ``-end_incremental`` each left the
overflow as it was (M3 0 / 1 / 3). The clock layer range stays at M4 to M7
in the block, and the nets are reported as non-leaf clocks throughout, so
the choice is made inside the incremental router. The fresh-route fallback
stays, and the item stays open.

.. list-table::
   :header-rows: 1

   * - run, 4 threads
     - incremental routes with GRT-0116
     - overflow at the failure
     - fresh routes
     - setup slow / fast (ps)
     - hold slow / fast (ps)
   * - whole step, hook as is
     - 2 of 38
     - M3 0/1/6, then M4 1/0/2
     - 2
     - 46.01 / 320.25
     - 21.41 / 9.35
   * - replay, hook as is
     - 2
     - the same
     - 2
     - 39.97 / 320.25
     - 21.41 / 9.35
   * - replay, ``GLOBAL_ROUTE_ARGS`` on ``-end_incremental``
     - 2
     - the same
     - 2
     - 39.97 / 320.25
     - 21.41 / 9.35

The replays start from the saved design and read 6 ps less setup at the slow
corner than the whole step with the same routes; that was not traced, so
replays are compared only with each other. Not run: a detailed route of any
variant, and a reroute of the congested nets through the database's dirty-net
list (``addDirtyNet``, offered in Python only).

The metal-only ECO of release 2.2 reroutes signal nets only, with every other
net held, so it does not meet this case; a later ECO that edits clock nets
would.
