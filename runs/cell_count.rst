Cell count and the FIR length
=============================

The FIR length ``TAPS`` (5, 7 or 9) was set once, after the first synthesis
of both levels at full size, to come nearest the planned 116,000 placed cells
(four partitions and the top's own logic).

Synthesis at TAPS = 7 with the flow's settings (hierarchical, empty adder map,
``-noabc``) gave these counts, read from ``synth_stat.txt`` of
``make synth-rxfe_trib`` and from the top's own synthesis with the partitions
as black boxes:

.. list-table::
   :header-rows: 1

   * - unit
     - cells at TAPS = 7
   * - FIR products, four outputs
     - 19,596
   * - LMS recompute products
     - 4,872
   * - AGC products
     - 4,752
   * - rest of the partition
     - 20,706
   * - partition
     - 49,926
   * - top's own logic (Gram-Schmidt 24,143)
     - 40,082
   * - four partitions and the top
     - about 240,000

The FIR products and the LMS recompute scale with ``TAPS``. At TAPS = 5 the
partition synthesized to 41,839 cells and placed at 40,906, so the whole design
comes to about 4 x 41,000 + 40,000 = 204,000. TAPS = 9 would give about
275,000. TAPS = 5 is the accepted length nearest the plan, and it was chosen.

The plan's 25,000 cells per partition assumed 0.11 um\ :sup:`2` a cell and the
kit's full-adder cells. With the stock adder map the partition synthesized to
34,889 cells, but its unplaced slow-corner slack was -648 ps against +145 ps
with the adders mapped to plain gates (both on the TAPS = 7 RTL, timed
unplaced at the slow corner with the same clock and no wires). The multipliers toggle every cycle and sit
on single-cycle stages, so the faster mapping was kept, and the count stays
well over the plan. Both levels remain under the specification's size bars
(1.5 times 50,000 for the partition and 1.5 times 32,000 for the top).

What was not checked: the count at TAPS = 9 was estimated from the scaling,
not synthesized.
