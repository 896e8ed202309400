Clocks, resets and test
=======================

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - mode
     - period
     - uncertainty (setup, hold)
     - drives
   * - ``clk``
     - ``func``
     - 0.941176 ns (1.0625 GHz)
     - 28 ps, 8 ps
     - the data path, the partitions, the core registers
   * - ``clk``
     - ``shift``
     - 10 ns
     - 28 ps, 8 ps
     - the core scan chains
   * - ``pclk``
     - ``func``, ``shift``
     - 10 ns
     - 28 ps, 8 ps
     - the APB side of the bridge

``pclk`` is asynchronous to ``clk``. Every crossing between them is inside
``rxfe_bridge``: the request and the acknowledge of a four-phase level
handshake, each through a two-flop synchronizer, and the address, write data
and read data, which are held stable while the handshake is up and are read
only behind it. The core's reset state reaches the APB side through a
synchronizer of its own.

The constraints bound every bridge path with ``set_max_delay`` of one core
period (0.941 ns) with ``-ignore_clock_latency`` and cut their hold checks. The
bound keeps the data skew below one core cycle, while the handshake gives the
data at least two cycles of the receiving clock to settle.

Budgets
-------

The port budgets are the specification's and count from the mean clock arrival
at the port registers.

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside
     - left inside at 0.941 ns
   * - ``in_data``, ``in_valid``, ``in_block_start``
     - 420 ps input delay
     - 493 ps after uncertainty
   * - ``out_data``, ``out_valid``
     - 470 ps output delay
     - 443 ps after uncertainty
   * - APB inputs and outputs
     - 4.0 ns against ``pclk``
     - 5.97 ns
   * - partition boundary
     - 60% of the period (565 ps) given to the other side
     - 348 ps after uncertainty

Both sides of the partition boundary are registered, so a boundary path is a
flop's clock-to-output, the wire, and the other flop's setup. Each side keeps
40% of the period (376 ps) for its own part, and the remaining 20% (188 ps)
covers the wire across the boundary and the difference of clock arrival
between the top's band registers and the partition's port registers.

Clock tree
----------

The clock pin of each level is at the middle of its south edge. The trees use
BUFx12 only, with clock wires estimated on M5 and routed on M4 to M6. In the
partition the tree is balanced over all registers, including the four branches
behind clock gates, and the SRAM clock pins are taken off before the tree is
built and hung on the nearest free-running leaf of the register tree after it,
because a separate macro tree clocked them well before the flops. After
routing, the gated branches arrive about 76 ps later than the free-running ones
at the slow corner. Setup and hold repair after the tree aims 15 ps above zero,
which absorbs this and leaves room for the 4 to 6 ps by which flat timing reads
hold inside a partition worse than the partition alone. The partition's views
carry its internal clock latency (253 ps mean at SS). At the top, the band's
registers are clocked at the partitions' internal arrival, so that the
boundary paths see no skew beyond the tree's own. Flat timing across both
levels checks this.

The top's tree is built with leaf clusters of at most 20 um and a buffer on
every clock wire longer than 40 um. With the stock clustering, the 54% outline
fed the band's west end from buffers 120 um away, and its port registers came
55 ps after their mean. The top's tree then gets four repairs
(``flow/rxfe/post_cts.tcl``).
A register left on a branch net among buffers moves to the nearest leaf. A net
of the tree whose driver and loads span more than 40 um, with at least six
loads, can be cut in two, the far half on a new buffer at the same depth: a
leaf of registers always, because a 13-flop leaf along the 5 um wide west strip
read 70 ps of clock slew against 60 ps; a net of buffers only where that brings
the port registers closer to their mean arrival, because a cut at one end of
the band can delay the other end through the shared parent net. Then the
partitions' feed and the three clock-gate branches are balanced against the
register tree. Last, a leaf whose port registers are more than 10 ps early
against their mean gets a delay buffer at its input, kept only where the port
registers then come closer to their mean. The band's west end is still the
late side of the tree, and its middle the early side.

These repairs judge the tree on placement estimates and against the port
registers' own mean, and the routed fourth build missed the port-register
limit (78.7 ps against 47.1 ps): the specification's skew, like the port
budgets, counts from the mean arrival of all registers, and the one buffer
that fed 16 leaves over 77 um at the west end came 30 ps later routed than
estimated. So the tree is balanced again at global route
(``flow/rxfe/post_global_route.tcl``), on global-route estimates, which
tracked the routed arrivals relative to each other within 2 ps, and against
the registers' mean. Long nets of buffers are cut as above, whatever made
their buffer; while a leaf's port registers are more than 25 ps from the mean,
a late leaf's nearest untried buffer is fed from one level higher (the west
half of the tree drops from level 2 to level 3 through a buffer 35 um away
and back) and an early leaf near the extreme is delayed; each edit is routed
globally and kept only where the skew falls. Each SRAM clock pin then gets a
buffer of its own beside it, fed from its leaf buffer's input, because its
25 fF on a leaf of 30 flops gave 66 ps of clock slew at TT. Timing, slew and
load are repaired once more after these edits. The fifth build's routed top
reads 28.7 ps of port-register skew and 50.5 ps of clock slew
(``runs/rxfe_build_5.rst``).

Both tree steps find the port registers by following each ``in_*`` and
``out_*`` port through buffers and inverters only. That misses the registers
behind logic: on the top of release 2.1 it finds 255 of the 292 registers
that sign-off counts, and misses the 34 ``pin_data`` registers, ``pin_valid``
(behind its reset gate), ``output_valid`` and the reset synchronizer's second
stage. Three of these, on one leaf beside the clock entry, lay 59.9 ps early on
the routed wires of the second release 2.1 build, against the limit of
47.1 ps. So the route step reads all 292 once more, on the extracted wires
after the detailed route (``flow/rxfe/route_ports.tcl``, timing in a session
of its own, ``route_ports_check.tcl``), with the registers that an input port
reaches or that reach an output port through any logic. Where registers lie
more than 40 ps early, they move from their leaf to a chain of BUFx12 clock
buffers fed from it, one buffer for each 27 ps that brings the earliest
nearest 25 ps early (27 ps is the Liberty delay of the LVT BUFx12 at the slow
corner at light load). The leaf's other registers keep their clock. A chain is
shortened where a moved register would end more than 25 ps late, or where the
setup slack of the paths that the moved registers launch would fall under
10 ps. Only the new buffers are placed, and only the nets whose pins changed
are routed again. Late registers are reported and not edited. The hold repair
on the routed wires follows and reads the timing again. The tree steps still
balance only the 255 registers that their walk finds; that is a known
weakness, left because a change there rebuilds the top from the tree.
On release 2.1's top the step read three registers on the leaf beside the
clock entry 59.0 ps early and moved them behind one buffer, to 31.8 ps; its
sign-off reads 33.2 ps of port-register skew at SS
(``runs/rxfe_route_ports.rst``).

Resets
------

``rst_n`` asserts asynchronously and is released by a two-flop synchronizer.
These two flops are the only ones with an asynchronous reset, because no ASAP7
scan flop has one. The synchronized reset then passes one top register, which
drives the partitions' ``rst_n`` ports, and a second top register, which
resets the pin registers, the ``in_valid`` gate and the rest of the top. The
partitions register their ``rst_n`` once more at the boundary. The partitions
therefore leave reset one cycle before the first word can reach them, and the
first word taken is the one sampled at the fifth edge after ``rst_n`` rises.
``out_valid`` is the output register's valid ANDed with the synchronizer's
output, so it falls as soon as ``rst_n`` falls.

``presetn`` has its own synchronizer in the ``pclk`` domain and resets only the
APB side of the bridge.

Test
----

``shift`` mode holds ``test_mode`` and ``scan_en`` at 1. ``test_mode`` bypasses
both reset synchronizers, so the scan flops see the reset pins directly.
``func`` mode holds ``test_mode`` at 0, and neither port buffering nor repair
touches a constant net, so the top's placement lifts that case analysis for
its ``repair_design`` alone (``flow/rxfe/pre_resize.tcl``), which buffers the
net to both synchronizers and the four partitions like any other; unbuffered,
it read 0.47 ns of slew against 0.32 ns.
``scan_en`` opens every clock gate through the ICG's test enable and selects
the scan input of every flop.

The scan flops are swapped in after synthesis in the placed database (every
``DFFHQN`` to its ``SDFH`` twin) and stitched by location. At the top each
clock net (a clock gate's output or the clock itself) is one stretch of the
chain, so that the chain crosses between branches of the tree only a few
times; each crossing needs hold buffers in ``shift``. ASAP7's ``SDFH`` has
only ``QN``, so each chain inverts at every stage. Each partition has two
chains. The top has ten scan ports: eight pass the partition chains through,
one is the top's core chain and one its ``pclk`` chain. The reset
synchronizers' flops stay out of the chains, and no chain ends on a
synchronizer's first stage.
