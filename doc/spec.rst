Linth-RXFE specification
========================

Linth-RXFE is one slice of the IQ front-end correction of a 400G coherent
receiver. Sixteen slices stand side by side in a column of the chip. Each slice
takes four 8-bit samples per cycle from each of the four ADC tributaries (XI,
XQ, YI and YQ) at 1.0625 GHz, removes skew, response, DC offset and gain error
in each tributary, removes the IQ mismatch of each polarization by Gram-Schmidt
orthogonalization, and hands four 10-bit I and Q samples per polarization per
cycle to the dispersion equalizer.

The design has two levels. The tributary partition ``rxfe_trib`` is hardened
once and placed four times (``u_trib0`` to ``u_trib3`` for XI, XQ, YI and YQ).
The top ``rxfe`` holds the four partitions, the Gram-Schmidt units, the
statistics, the coefficient estimator, the statistics history and the register
file. Ports, registers, resets and the ordering of requests are in
:doc:`interface`. The floorplan, clocks and budgets are in :doc:`floorplan`
and :doc:`clocking`.

The implementation uses ASAP7 and OpenROAD-flow-scripts. The FIR length is the
package parameter ``TAPS`` (5, 7 or 9), and the design is built at 5. At 7 taps
the first synthesis came to about 240,000 cells (49,600 in each partition and
40,100 in the top's own logic) against a planned 116,000, and 5 is the
allowed length nearest that figure.

RTL freeze
----------

The RTL is frozen at commit ``ce28fe7``: ``rtl/`` and ``rtl/macro/`` stand as
they were in that commit, and the layouts, the sign-off runs and the hand-off
views are built from them. The last changes before the freeze came from the
layout and sign-off runs: the partition's assertions wait for the first reset,
which the gate-level runs of the first sign-off showed to be needed. A later
change to the RTL needs a reason from a report, a review or a failing test,
named in its commit message and in ``runs/``. One such change followed: at the
top's outline of 54%, the statistics register their inputs once more, because
the wire from the band's far lanes missed setup at global route
(``runs/rxfe_build_4.rst``). A second followed with release 2.0: a read that
ends with ``PSLVERR`` returns 0 (``rxfe_apb.sv`` gates ``PRDATA`` while the
transfer is refused or ends in error), as the APB section of
``doc/interface.rst`` says. Release 1.0 returned the previous read's data when
the core refused a read in reset. Release 1.1 made this change as a functional
ECO on the routed top (``doc/eco.rst``, ``runs/rxfe_eco_1.rst``); release 2.0
is a new base, so the change is in ``rtl/`` and the bench checks the read data
of every read that ends with ``PSLVERR``. A third came with release 2.0 for the
power tables of ``doc/power.rst``: registers that change only around a block
start or on a register access take their clock through a clock gate on their
own load condition, and ``tests/proofs/clock_gating.sh`` proves each changed
module equivalent to the one before.

Notation
--------

Samples are two's complement. ``a >>> s`` is an arithmetic shift right, which
rounds toward minus infinity. ``sat_N(v)`` clamps ``v`` to the signed N-bit
range. ``clamp(v, lo, hi)`` clamps to ``[lo, hi]``. ``isqrt(v)`` is the integer
square root, the largest ``r`` with ``r * r <= v``. A "word" is one valid input
cycle, four samples of one tributary, sample 0 earliest. Sample ``s`` of word
``j`` has the stream index ``n = 4 j + s``.

Data path and latency
---------------------

Every stage moves four samples per tributary per cycle. A valid bit travels
with each word, and cycles without ``in_valid`` pass through as bubbles. The
FIR history, the DC loop, the AGC measurement, the capture and the statistics
advance only on valid words, so the output words depend only on the sequence
of valid input words, never on the bubbles between them.

.. list-table:: Register stages
   :header-rows: 1

   * - stage
     - level
     - contents
   * - 1
     - rxfe
     - pin register (``in_data``, ``in_valid``, ``in_block_start``)
   * - 2
     - rxfe_trib
     - partition input register, with the register-bus request
   * - 3
     - rxfe_trib
     - FIR active taps and sample window
   * - 4
     - rxfe_trib
     - FIR products in carry-save form, four outputs per cycle
   * - 5
     - rxfe_trib
     - FIR add, round and saturate to 14 bits, word mean for the DC loop
   * - 6
     - rxfe_trib
     - DC removal
   * - 7
     - rxfe_trib
     - AGC products in carry-save form
   * - 8
     - rxfe_trib
     - AGC add, round and saturate to 12 bits
   * - 9
     - rxfe_trib
     - partition output register
   * - 10
     - rxfe
     - boundary register in the south band
   * - 11
     - rxfe
     - Gram-Schmidt samples and applied coefficients
   * - 12
     - rxfe
     - Gram-Schmidt products in carry-save form
   * - 13
     - rxfe
     - subtract, round and saturate to 10 bits
   * - 14
     - rxfe
     - output register at the pins

A word sampled at the pins on clock edge ``e`` leaves ``out_data`` after edge
``e + 13``, so the latency is 14 cycles against the limit of 20.

The partition frames its blocks and captures words at stage 2, and measures
the AGC level beside its output register. The top frames its blocks from the
``out_valid`` and ``out_block_start`` of partition 0, which drive both
Gram-Schmidt units and the statistics.

Blocks
------

A block is 256 valid words (1,024 samples a tributary), the size of a snapshot
buffer. ``in_block_start`` marks the first word of a block. A block is complete
when the next block start arrives after exactly 256 words. A block start after
any other count, however short or long the block, is a framing error. It sets
the sticky ``FRAMING`` status bit, the ended block's sums are not used, and its
snapshot is not marked full. Framing is checked at every block start, also
while capture is held. Each partition and the top's statistics keep their own
word counter.

Words before the first block start after reset belong to no block. They pass
through the data path and appear at the output, but they are neither captured
nor counted in the statistics. The first block start ends nothing, so it sets
no ``FRAMING``, marks no buffer full, starts no pass, gives the AGC no valid
measurement and latches no statistics.

The timing rules below hold when every block lasts at least 200 cycles. After a
shorter block, a change of taps, AGC gain or Gram-Schmidt coefficients may come
one block later than the rules give. A complete block lasts at least 256
cycles, so only a block with a framing error can be that short. A block start
that falls among a pass's tap writes applies the taps written so far.

Tributary partition
-------------------

FIR (``trib_fir``)
~~~~~~~~~~~~~~~~~~

Each output sample is

.. code-block:: text

   acc[n] = sum over k = 0 .. TAPS-1 of A[k] * x[n-k]
   fir[n] = sat_14((acc[n] + 512) >>> 10)

``x`` is the 8-bit input sample and ``A[k]`` the 16-bit signed active tap, in
units of 2^-14 (16384 is 1.0). Tap 0 multiplies the newest sample. Samples
before ``n = 4 j`` come from earlier valid words, across block boundaries. The
history is zero after reset. ``fir`` is in units of 1/16 of an input LSB.

The active taps ``A`` are loaded from the working taps ``W`` when a block start
word enters the FIR, so a new tap set always applies from the first word of a
block. After reset ``A`` holds the same identity set as ``W``.

DC removal (``trib_dc``)
~~~~~~~~~~~~~~~~~~~~~~~~

The running mean is a 24-bit signed accumulator ``dc_acc`` with 10 fraction
bits. For every valid word

.. code-block:: text

   wm          = (fir0 + fir1 + fir2 + fir3) >>> 2
   mean        = dc_acc >>> 10                       (value before this word)
   dc_out[s]   = sat_14(fir[s] - mean)
   dc_acc next = dc_acc + (((wm <<< 10) - dc_acc) >>> dc_shift)   if DC_EN
               = 0                                                 otherwise

``dc_shift`` is 0 to 15. The update is a one-cycle loop. When ``DC_EN`` is
cleared, the next valid word still subtracts the old mean and clears the
accumulator.

AGC (``trib_agc``)
~~~~~~~~~~~~~~~~~~

.. code-block:: text

   out[s] = sat_12((dc_out[s] * G + 32768) >>> 16)

``G`` is the 16-bit unsigned gain (16384 gives ``out = dc_out / 4``, a quarter
of an input LSB per output LSB). ``M``, the sum of ``|out[s]|`` over the four
samples of every word of a block, is 22 bits. It wraps only in blocks of more
than 512 words, whose sums are never used. ``G`` changes only when a block
start word reaches the AGC:

* At the start of block ``b`` the sum of block ``b - 1`` is latched as ``Mlat``
  with a valid flag (set only if block ``b - 1`` was complete), and the sum
  restarts with the new word.
* If ``AGC_EN`` is set and ``Mlat`` was valid at the start of block ``b - 1``,
  then at the start of block ``b`` the gain becomes
  ``G = clamp(G + (((AGC_TARGET - (Mlat >> 10)) <<< 4) >>> agc_shift), 0, 65535)``,
  using the ``Mlat`` latched at the start of block ``b - 1``. So the gain of
  block ``b`` follows from the output of block ``b - 2``.
* If ``AGC_EN`` is clear, ``G`` takes ``AGC_GAIN`` at every block start.

A block start less than four cycles after the previous one keeps ``G`` or
updates it again from the same ``Mlat``. ``G`` is 16384 after reset.

Capture (``trib_capture``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

Capture writes the raw input words of each block into one of the two snapshot
buffers, word ``j`` of the block at address ``j``. Words past 256 are not
written. ``CUR_BUF`` is 0 after reset and every swap toggles it, so the first
block after reset goes to buffer 1. While capture runs, every block start is a
swap:

1. The buffer just written is marked full if it received exactly 256 words.
   The first block start after reset has no buffer just written.
2. If an LMS pass is to run (see below), it starts on that buffer.
3. Capture switches to the other buffer, marks it empty and writes the new word
   at address 0.

A pass runs for about 150 cycles after its swap. If the next block start comes
while the pass still runs on the buffer that capture would switch to, capture
keeps nothing of the new block. ``CUR_BUF`` and the full flags stay as they
are, and the next swap marks nothing and starts no pass. An assertion in the
RTL checks that capture never writes a buffer that a pass is reading.

``HOLD`` stops capture and adaptation so that software can read or write the
snapshot buffers. Setting it acts at the next block start. There the buffer
just written is marked as in step 1, no pass starts, and capture stops without
switching buffer. ``CUR_BUF`` stays on
that buffer, and the other buffer keeps its full flag. ``HELD`` reads 1 once
capture has stopped and no pass is running. It needs a block start after
``HOLD`` is set, so it stays 0 while no words arrive.

Clearing ``HOLD`` clears both full flags and the stopped state at once, even if
the hold has not yet taken effect. If ``HOLD`` is set and cleared between two
block starts, capture never stops but the full flags are still cleared. After a
hold that took effect, the next block start switches buffer, marks nothing and
starts no pass, so the first pass after a hold runs on a block captured after
it.

LMS engine (``trib_lms``)
~~~~~~~~~~~~~~~~~~~~~~~~~

A pass starts at a swap when ``ADAPT_EN`` is set, ``HOLD`` is clear and the
buffer just written is full. It latches the working taps ``W`` as its tap set
``B`` and reads words 0 to 129 of that buffer, one per cycle, from the cycle
after the swap. The pass counter ``p`` (passes since reset) selects the sample
position ``pos = p mod 4``. For each word ``w`` from 2 to 129 the pass
recomputes one FIR output at ``n = 4 w + pos``:

.. code-block:: text

   xc[i]  = 4 * x[i] - mq                        (11 bits, quarter LSB)
   y      = sum over k of B[k] * xc[n-k]
   ys     = y >>> 14                             (16 bits)
   e      = ys - level   if ys >= 0
          = ys + level   otherwise
   sgn    = +1 if e >= 0, else -1
   S[k]  += sgn * xc[n-k]                        (20 bits, every k)
   Sabs  += |ys|
   Sx    += x[4w] + x[4w+1] + x[4w+2] + x[4w+3]  (raw 8-bit samples)

``mq`` and ``level`` come from the previous pass, and are 0 before the first.
At the end of the pass, in this order:

1. If ``stats_valid`` is set, ``FREEZE`` is clear and ``ADAPT_EN`` is set, each
   side tap ``k != CENTRE`` becomes

   .. code-block:: text

      D[k] = S[k] - ((TARGET[k] * level) >>> 6)
      W[k] = sat_16(W[k] - (D[k] >>> mu_shift))

   The centre tap keeps its value, because the gain belongs to the AGC.
   ``ADAPT_EN``, ``FREEZE``, ``MU_SHIFT`` and ``TARGET`` are taken as they are
   at the end of the pass, and ``D`` uses the previous pass's ``level``, the
   same as the error. ``W[k]`` is the value the tap holds when its update is
   written, so a software write or preset load earlier in the pass is the base
   of the update.
2. ``level = Sabs >> 7``, ``mq = (Sx + 64) >>> 7``, the sums ``S[k]`` are kept
   for readback, ``stats_valid`` is set and ``p`` counts up. ``LMS_LEVEL``,
   ``LMS_MEAN``, ``SUM``, ``STATS_VALID`` and ``PASS_COUNT`` show the previous
   pass's values until these final cycles.

The RTL multiplies the raw samples and applies the mean once per pass, as
``mq * sum(B[k])`` in ``y`` and ``mq * sum(sgn)`` in ``S[k]``, which gives
exactly the values above. It clamps the step ``D[k] >>> mu_shift`` to 18 bits
before the subtraction. This changes no result, because any larger step
saturates the tap.

The error is decision-directed against the mean of ``|y|`` over the previous
pass, so the taps do not depend on the input level. Subtracting the previous
pass's mean from ``x`` keeps an ADC offset out of both the recomputed output
and the tap sums. ``TARGET[k]`` is the sum that tap ``k`` shows, relative to
``level``, when the preset is correct. Software records it with ``FREEZE`` set
from ``SUM[k]`` and ``LMS_LEVEL`` (``TARGET = SUM * 64 / LEVEL``), and the LMS
then adapts only on the difference. With ``TARGET`` at 0 the engine is plain
sign-error LMS, which suits a two-level signal. A dispersed, nearly Gaussian
signal needs the recorded targets, because a correct skew preset otherwise
shows a non-zero sum and is pulled toward zero.

After reading, the pass updates the side taps in ascending order of ``k``,
one a cycle (the centre tap's cycle writes nothing). Its last write to ``W``
lands 148 cycles after the swap at 5 taps (150 at 7, 152 at 9), and an
assertion in the RTL checks that every pass ends within 200 cycles. The new
taps therefore reach ``W`` before the next block start and apply from the block
after that, so the pass over block ``n`` sets the taps of block ``n + 2`` and
later.

Working taps
~~~~~~~~~~~~

``W`` is written by the LMS update, by software (``TAP`` registers) and by a
preset load. After reset the centre tap is 16384 and the others are 0. When two
writers meet in one cycle, the preset load wins over software, and software
over the LMS update of the same tap. A preset load writes all taps in one
cycle, about 7 cycles after the ``PRESET_LOAD`` write commits.

A preset is 112 bits in four 28-bit words of the preset table, word ``4 i + m``
holding bits ``[28 m + 27 : 28 m]`` of preset ``i``. Tap ``k`` is bits
``[PRESET_BITS * k + PRESET_BITS - 1 : PRESET_BITS * k]``, left-aligned into
16 bits, with ``PRESET_BITS = min(16, floor(112 / TAPS))`` (16 at 5 and 7 taps,
12 at 9). An elaboration check in ``trib_fir`` rejects any ``TAPS`` other than
5, 7 or 9.

Top
---

Gram-Schmidt (``rxfe_gs``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

One unit per polarization, X from partitions 0 (I) and 1 (Q), Y from 2 and 3.
For each of the four samples

.. code-block:: text

   I_out = sat_10((gI * I + 8192) >>> 14)
   Q_out = sat_10((gQ * Q - h * I + 8192) >>> 14)

``I`` and ``Q`` are the partitions' 12-bit outputs, ``gI`` and ``gQ`` 16-bit
unsigned and ``h`` 16-bit signed, all in units of 2^-14. After reset ``gI =
gQ = 16384`` and ``h = 0``. A polarization's three coefficients change together
when a block start word enters the unit. If the estimator loads a set in the
same cycle, the block start applies the set that was pending before, and the
new set waits for the next block start.

Statistics (``rxfe_stats``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The statistics use sample 0 of every word of each lane, reduced to its 8 MSBs,
``v8 = v12 >>> 4``. They register the four samples, the valid and the block
start once more on entry, because those come from the boundary registers of
every lane across the band, so every statistic below lags the lanes' boundary
registers by one more cycle than the products alone would need. Seven 24-bit accumulators run over each block, each closed
in one cycle:

.. list-table::
   :header-rows: 1

   * - index
     - statistic
     - range
   * - 0, 3
     - ``sum I8 * I8`` of X, of Y
     - unsigned, saturates at 2^24 - 1
   * - 1, 4
     - ``sum Q8 * Q8`` of X, of Y
     - unsigned, saturates at 2^24 - 1
   * - 2, 5
     - ``sum I8 * Q8`` of X, of Y
     - signed, saturates at -2^23 and 2^23 - 1
   * - 6
     - total power, ``XI8^2 + XQ8^2 + YI8^2 + YQ8^2`` per word
     - unsigned, saturates at 2^24 - 1

A block's seven sums reach 2^22 at most, except the total power, which
saturates at full scale. At each block start that ends a block, complete or
not, the sums of the ended block are latched (``STAT_SUM``), and the
accumulators restart with the new word. If the ended block was complete, each
average is updated with ``avg = avg + ((sum - avg) >>> ema_shift)`` (24 bits,
signed for the correlations, 0 after reset), the history record is written in
the cycle after the latch, and the estimator starts. The averages are updated
one statistic per cycle from a copy of the sums, and all seven are done about
10 cycles after the latch.

Estimator (``rxfe_isqrt_div``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

If ``EST_EN`` is set when an average update finishes, the estimator starts and
latches the averages, which include the block just ended, with ``GS_SCALE`` and
``POWER_FLOOR``. It is shared by the two polarizations and is busy for at
most 167 cycles. It skips the work of a polarization under its floor, the
divide when ``k`` is clamped and the divide and square root of a gain that
saturates, so ``EST_BUSY`` falls and the loads come earlier then. It has a
restoring divider and a restoring square root that take a radix-4 digit per
cycle, and an iterative radix-4 Booth multiplier of 8 cycles a product. The X
set is loaded at most about 88 cycles after the start and the Y set as the
estimator finishes. For a polarization with ``PI = avg II``, ``PQ = avg QQ`` and
``R = avg IQ``:

.. code-block:: text

   floor = max(POWER_FLOOR, 1)
   k     = clamp(trunc(R * 2^14 / PI), -32767, 32767)    (truncated toward zero)
   PQo   = PQ - ((k * R) >>> 14)
   gI    = min(65535, isqrt(floor(c^2 * 2^28 / PI)))
   gQ    = min(65535, isqrt(floor(c^2 * 2^28 / PQo)))
   h     = sat_16((gQ * k) >>> 14)

``c`` is ``GS_SCALE``, the target output RMS in output LSBs. ``floor(a / sqrt(b))``
equals ``isqrt(floor(a^2 / b))`` for positive integers, so a restoring divider
and a restoring square root give the result exactly. If ``PI < floor`` or
``PQo < floor``, that polarization keeps its coefficients and sets its
``FLOOR`` status bit. New coefficients apply at the next block start that
enters the Gram-Schmidt unit after the load. The loads come at most about 100
cycles (X) and 180 cycles (Y) after the block start that ended the block
entered the unit.

History (``rxfe_hist``)
~~~~~~~~~~~~~~~~~~~~~~~

At the end of every complete block, with ``HIST_EN`` set and, from release
2.2, with neither ``FLOOR_X`` nor ``FLOOR_Y`` set, one 64-bit record per
polarization is written to that polarization's history SRAM at ``HIST_PTR``.
Both SRAMs are written in the same cycle, and ``HIST_PTR`` then counts up
modulo 256. ``HIST_WRAPPED`` is set when the 256th record is written and stays
set until reset.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 20:0
     - ``sum I8^2 >> 2``, unsigned
   * - 41:21
     - ``sum Q8^2 >> 2``, unsigned
   * - 62:42
     - ``sum I8 Q8 >>> 3``, signed
   * - 63
     - the total-power accumulator saturated in this block

Bit 63 is set when an addition would take the total-power sum past
2^24 - 1. A full block of -128 on all four lanes sums to exactly 2^24, so it
sets the bit at its last word.

From release 2.2 the history keeps the records from before a loss of signal
until software has read them: while ``STATUS.FLOOR_X`` or ``STATUS.FLOOR_Y``
is set, the end of a complete block writes no record in either SRAM, and
``HIST_PTR`` and ``HIST_WRAPPED`` hold. Once software has cleared both bits
(they are W1C), recording resumes with the next complete block. Release 2.1
and earlier write the record whatever the two bits read.

The hold is decided by the ``STATUS`` register bits themselves, the registers
of ``rxfe_regs`` that software reads at 0x008 (bits 2 and 3), and not by the
estimator's event pulses. The record write of cycle ``t`` (the cycle after the
latch, ``record_write = block_ended & hist_en`` before release 2.2) is
suppressed exactly when ``FLOOR_X`` or ``FLOOR_Y`` reads 1 in cycle ``t``,
that is, when the register holds 1 during that cycle. The hold acts on the
record write only: the SRAM writes, the increment of ``HIST_PTR`` and the
setting of ``HIST_WRAPPED`` all follow the one gated write, so both SRAMs are
written together or not at all. Register reads of the history, record reads
included, are not affected by the hold.

The estimator starts about 9 cycles after the record write and sets a
``FLOOR`` bit at the check that finds the polarization under its floor, before
any load of that polarization: ``FLOOR_X`` 10 to about 30 cycles after the
start (at the check of ``PI`` or of ``PQo``), and ``FLOOR_Y`` at most about 110
cycles after it. A complete block lasts at least 256 cycles, so in normal
operation the record of the block whose averages fell under the floor is
always written, and the hold starts with the next complete block.

.. list-table:: Events that meet the record write of cycle ``t``
   :header-rows: 1

   * - in cycle ``t``
     - outcome
   * - ``FLOOR_X`` or ``FLOOR_Y`` reads 1
     - no record in either SRAM; ``HIST_PTR`` and ``HIST_WRAPPED`` hold
   * - the estimator sets ``FLOOR_X`` or ``FLOOR_Y``, both reading 0
     - the bit becomes 1 at the edge that ends cycle ``t``, so the record of
       cycle ``t`` is written and ``HIST_PTR`` counts; the next records are
       held
   * - a W1C write to ``STATUS`` clears the last set ``FLOOR`` bit
     - the clear takes effect at the edge that ends cycle ``t``, so the bit
       still reads 1 in cycle ``t`` and that record is not written; recording
       resumes with the next complete block after the clear
   * - a W1C clear of a ``FLOOR`` bit and the estimator's event on the same
       bit
     - the event wins over the clear, as for every status bit: the bit stays
       set and recording stays held
   * - one of two set ``FLOOR`` bits is cleared
     - recording stays held until both bits read 0; the order in which
       software clears them, in one write or in two, is free
   * - ``HIST_EN`` reads 0 while a ``FLOOR`` bit is set
     - nothing is written either way. Once both bits read 0, recording
       resumes only if ``HIST_EN`` is set; the order of the ``CTRL`` write and
       the W1C writes is free. Neither ``HIST_EN`` nor the hold changes
       ``HIST_PTR`` or ``HIST_WRAPPED``
   * - the record write is held with ``HIST_PTR`` at 255
     - ``HIST_WRAPPED`` stays as it is; it is set by the first record written
       at 255 after the hold ends
   * - a record read waits for the SRAM port
     - a held record write does not take the port, and the read completes
       as in a cycle without a record write
   * - ``FRAMING`` is set or cleared
     - no effect on the hold, which reads ``FLOOR_X`` and ``FLOOR_Y`` only
   * - ``rst_n`` (the core reset)
     - clears ``FLOOR_X``, ``FLOOR_Y``, ``HIST_PTR`` and ``HIST_WRAPPED``
       together, so recording is not held after reset
   * - ``presetn``
     - resets only the APB side and changes neither the ``FLOOR`` bits, nor
       ``HIST_PTR`` and ``HIST_WRAPPED``, nor the hold

Memories
--------

.. list-table::
   :header-rows: 1

   * - count
     - macro
     - level
     - wrapper
     - use
   * - 8
     - fakeram7_256x32
     - rxfe_trib
     - ``rxfe_snap_ram``
     - snapshot ping-pong, one input word per address
   * - 4
     - fakeram7_64x28
     - rxfe_trib
     - ``rxfe_preset_ram``
     - 16 tap presets of four words
   * - 2
     - fakeram_256x64
     - rxfe
     - ``rxfe_hist_ram``
     - statistics history, one per polarization

Each wrapper registers the macro output in every cycle, and the macro holds its
output between reads. The kit's fakeram models OR write data into the array and
read X while idle, and the 64x28 has no model, so the project has its own model
of each macro with plain overwrite and the output held while idle
(``rtl/macro``). The fakeram Liberty is typical only, so its timing carries a
10% derate and every figure that rests on it is an estimate. The design never
reads and writes one address in the same cycle.
