Design review
=============

The plan was reviewed against the requirements before design work, and a
second time later by reading the plan and the requirements again. Each fault
below was shown with a concrete case. The table gives the fix and the test or
run that covers it. The bench runs are described in :doc:`verification`.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With a fixed decision target on the FIR output ahead of the AGC, an input
       3 dB low drove the precursor tap to +0.34 in a modelled pass, and to +0.59
       at 6 dB low.
     - high
     - The decision level is the mean of ``|y|`` over the previous pass, so the
       taps do not depend on the input level.
     - ``+test=lms_level`` (level stepped by 3 and 6 dB, taps against the
       zero-forcing solution in ``model/make_cases.py``, RTL taps against the
       model)
   * - R2
     - The kit's fakeram models OR write data into the array and read X while
       idle. 100 then -100 written to one address read back as -4.
     - high
     - Own model of each macro (plain overwrite, output held). Wrappers register
       the read data.
     - ``+test=memories`` (one snapshot address written twice and read back);
       gate simulation from random and all-ones starts
   * - R3
     - All east-west top nets run in the south band. A 10 um band gives about
       250 usable M4 and M6 tracks against 236 wires for a shared 32-bit
       register bus and 461 for per-partition ports.
     - high
     - Byte-wide register bus. Statistics, estimator and history SRAMs in a
       centre column. Band height from the counted wires, at most 75% of the
       usable tracks.
     - floorplan script prints the band's wire count and track use; top global
       route, overflow on M4 and M6 in the band
   * - R4
     - The outline did not close (238 um of columns in a 235 um die), and the
       top came to 39 to 43% against 54%.
     - high
     - West strip, centre column and south band. Utilization is over the
       placeable area, and the floorplan script sizes both.
     - floorplan check in CI (utilization, aspect ratio, macros inside the
       core)
   * - R5
     - The reset reached the partitions two stages after the top's pin
       register, so a block start in the first cycle after release was cleared
       inside the partitions.
     - high
     - Partitions leave reset first. The first word taken is the one sampled at
       the fifth edge after ``rst_n`` rises.
     - ``+test=rst_core`` (``rst_n`` alone mid-traffic, block start at the
       first accepted edge, every output word checked)
   * - R6
     - The first LMS pass after reset ran on a buffer never captured, so gate
       simulation from an all-ones memory could not match the bench.
     - high
     - A full flag per snapshot buffer, set by a complete block and cleared by
       reset, framing errors and the end of a hold. A pass starts only on a
       full buffer.
     - ``+test=rst_core`` (taps read back after the reset); gate simulation
       from all ones
   * - R7
     - At 64-word blocks the estimator saw three block starts during one
       computation, and the sums scaled with the block length.
     - medium
     - Blocks are 256 words, other lengths are framing errors. The estimator
       latches its inputs, ignores starts while busy, and ends within 200
       cycles.
     - ``+test=framing``; an RTL assertion on the estimator's cycle count
   * - R8
     - At 8 or 9 taps the presets need 80 or 96 words against 64, and an even
       length has no centre tap.
     - medium
     - TAPS is 5, 7 or 9, with ``min(16, floor(112 / TAPS))``-bit preset taps.
       An elaboration check rejects other values.
     - ``+test=memories`` (preset 15 written, read back and loaded at the built
       TAPS); elaboration at 5, 7 and 9
   * - R9
     - A record of three 24-bit sums and a flag needs 73 bits, and its two APB
       words could come from different blocks.
     - medium
     - 21-bit fields and a flag in 64 bits. Reading the low word latches the
       high word.
     - ``+test=history`` (300 blocks, the oldest record read during writes)
   * - R10
     - ``presetn`` alone during a held-off read dropped the request, and a write
       in the first cycle after release ended on the old read's late
       acknowledge.
     - medium
     - The core acknowledges only while the request is high and withdraws a
       fallen request. The APB side is reset with ``presetn`` and starts no
       request until the synchronized acknowledge is low.
     - ``+test=rst_apb``
   * - R11
     - Registering the boundary on both sides left the Gram-Schmidt products
       one cycle for a 12 by 16 product and a 28-bit add.
     - medium
     - A boundary register, two product stages, then subtract and saturate.
       Latency 14 cycles of 20.
     - ``FIGURE latency_cycles`` in every run; placed slow-corner timing of
       ``rxfe_gs``
   * - S1
     - Full-scale samples alternating within a word give the same word every
       cycle, so the power-virus run left every multiplier input static.
     - high
     - The workload inverts the pattern on every word, so every sample position
       swings full scale each cycle, and I and Q are only partly correlated.
     - ``+test=workload``; toggle rates of the FIR products in the activity
   * - S2
     - With capture and the LMS busy on both single-port buffers at full rate
       and priority over APB, a snapshot read never completed.
     - high
     - ``HOLD`` stops capture and adaptation at a block boundary. Snapshot
       accesses while not held end at once with ``PSLVERR``. A pass reads only
       130 words.
     - ``+test=memories``
   * - S3
     - A 32-bit access split into four byte transfers tore live values, history
       words and control writes, and a withdrawn write could leave a partial
       value.
     - high
     - Each client latches the word on the first byte read and commits
       collected write bytes on the last. A withdrawn access commits nothing.
     - ``+test=bus`` (polled registers must hold listed values);
       ``+test=rst_apb``
   * - S4
     - Both ``x`` and the recomputed ``y`` carried the ADC offset, so
       ``sign(e)`` was biased and every side tap moved by about 2,560 a pass.
     - high
     - Each pass measures the mean of ``x``, and the next pass subtracts it
       before the recompute and the sums. No update before a mean exists.
     - ``+test=dc_offset``; the model shows the drift without the mean
   * - S5
     - On a dispersed, nearly Gaussian signal, decision-directed sign-error LMS
       pulled a correct skew preset toward zero.
     - high
     - Each side tap has a programmed target sum relative to ``level``,
       recorded with ``FREEZE`` on a correct preset, and adapts on the
       difference.
     - ``+test=dispersed``; the model shows the drift with zero targets
