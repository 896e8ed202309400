Verification
============

The reference is the bit-exact Python model in ``model/``, written from
:doc:`spec` and :doc:`interface`. ``model/make_cases.py`` runs it on the
stimulus of each case and writes the case files under ``tests/cases/``. The
self-checking bench ``tb/rxfe_tb.sv`` drives the RTL with those files, checks
every output word and every read-back against them, and adds checks of its own
at the ports. It prints ``BENCH PASS`` as its last line. The bench runs in
Verilator only.

Case files
----------

Each case ``NAME`` has four files of hexadecimal lines, and the ``bus`` case a
fifth. The bench reads them itself. It skips blank lines, and any other line
must hold exactly the hex digits of its width, or the run fails.

.. list-table::
   :header-rows: 1

   * - file
     - line
     - contents
   * - ``NAME.len``
     - 32 bits (8 digits)
     - four lines, the line counts of ``.stim``, ``.apb`` and ``.exp`` and the number of APB groups, with a fifth for ``bus``, the line count of ``bus.vals``
   * - ``NAME.stim``
     - 132 bits (33 digits)
     - one core cycle: ``[127:0]`` ``in_data``, ``[128]`` ``in_valid``, ``[129]`` ``in_block_start``, ``[130]`` ``rst_n`` is driven low in this cycle, ``[131]`` pause before this cycle
   * - ``NAME.apb``
     - 52 bits (13 digits)
     - ``[51:48]`` operation, ``[47:32]`` address, ``[31:0]`` data
   * - ``NAME.exp``
     - 160 bits (40 digits)
     - the expected ``out_data`` words in order
   * - ``bus.vals``
     - 52 bits (13 digits)
     - ``[51:48]`` 0, ``[47:32]`` address, ``[31:0]`` a value that the register takes during the run

APB operations: 1 writes the data with all strobes, 2 reads and compares,
3 reads and expects ``PSLVERR`` (its data field is 0 and is not compared),
4 writes and expects ``PSLVERR``, and 15 ends a group.

Running a case
--------------

The bench takes the case from ``+test=NAME`` and the folder from
``+cases=DIR`` (``tests/cases`` by default). ``clk`` has the period of
``+period_ns`` (0.941176 ns by default), and ``pclk`` runs at 10 ns with its
edges kept off the ``clk`` grid. A watchdog, which ``+watchdog_ns`` can set,
fails a run that hangs.

``rst_n`` and ``presetn`` fall 1 ns into the run. ``presetn`` rises after three
``pclk`` cycles and ``rst_n`` after 20 ``clk`` cycles. The bench then drives 16
idle ``clk`` cycles and waits eight ``pclk`` cycles before group 0, which runs
before the first stimulus cycle. At each pause the bench drives at least 400
idle cycles, runs the next group, drives 32 idle cycles and goes on, so no
pass, load or estimate is running when the group runs. After the last stimulus
cycle the bench drives 1,000 idle cycles and runs the remaining groups. Idle
cycles that the bench adds carry random data and a random ``in_block_start``,
with ``in_valid`` low.

A cycle with bit 130 set drives ``rst_n`` low. The model resets its state, its
registers included, and ignores the four cycles after the last such cycle, as
:doc:`interface` states. The idle cycles of a pause count among them. Output
words that were still in the pipeline when ``rst_n`` fell are lost, so after a
reset the bench compares the words that came out before the reset as a prefix
of the expected words before it, and the words after it in full.

Checks at the ports
-------------------

The latency of a word counts from the ``clk`` edge that samples it at the pins
to the edge at which the bench first sees it with ``out_valid``. It must be the
same for every word and at most 20 (14 from the stage table of :doc:`spec`).
``out_valid`` must be low whenever ``rst_n`` is low. The APB request must not
change from its setup phase until ``PREADY``, and every transfer must end
within 256 ``pclk`` cycles.

After its stream, ``memories`` places a ``HOLD`` write around a block start
that begins an LMS pass, on each lane in turn. In five trials the block start
comes 0 to 80 cycles after the write is launched, and a second block start
follows once the write has completed. ``HELD`` and ``LMS_BUSY`` must never read
1 together in ``STATUS``, and ``HELD`` must read 1 once the pass has ended. A
lane fails the check if no trial found the pass still running at the first
read, because the hold then never met a pass.

After its stream, ``rst_core`` holds ``rst_n`` low and checks that APB writes
and reads end with ``PSLVERR`` and that a preset-table word keeps its value.
After the release, ``ID``, ``POWER_FLOOR``, ``AGC_TARGET`` and
``TAP[CENTRE]`` must read their reset values. In the stream, the bench makes
the words at edges 1 to 4 after the reset valid, and checks that none of them
comes out and that the word of edge 5 does.

``rst_core`` then sweeps an ``rst_n`` pulse of 1, 8, 15 or 22 ``clk`` cycles
in steps of 2.3 ns across four kinds of access: writes to a preset-table word,
reads of another preset-table word, and writes to ``AGC_TARGET`` of lane 0 and
to ``POWER_FLOOR``. Every sweep must refuse at least one access. The value read
back afterwards must be as follows.

.. list-table::
   :header-rows: 1

   * - access
     - ends with ``PSLVERR``
     - completes without error
   * - preset-table read
     - returns 0
     - returns the stored value
   * - preset-table write
     - old or new value, whole
     - new value
   * - register write
     - reset value
     - reset value

Last, ``rst_core`` pulls ``rst_n`` low for eight ``clk`` cycles and writes a
preset-table word 0 to 7 ``pclk`` cycles after the release, once for each
delay. A write that starts within 32 core cycles of the release must end with
``PSLVERR``. A refused write must leave the old value and a served one the
new, and at least one of the eight must be refused.

After its stream, ``rst_apb`` runs free traffic and pulls ``presetn`` during a
preset-table read held behind a preset load, then writes in the first ``pclk``
cycle after the release and reads the value back. It then sweeps a
``presetn`` pulse in steps of 2.3 ns across writes to a preset-table word and
to ``POWER_FLOOR``. Each result must be the old or the new value whole, and at
least one write must be withdrawn.

After its stream, ``framing`` sweeps a ``GS_SCALE`` write across the start of
an estimate. Every block repeats one pattern of correlated I and Q samples,
the same on X and Y, with DC removal, AGC and adaptation off and ``EMA_SHIFT``
at 0, so every estimate sees the same averages. The bench first records the
six coefficients that ``GS_SCALE`` 100 and 200 give. In ten trials with
``GS_SCALE`` at 100, it then launches a write of 200 at points from 100 cycles
before to 80 cycles after the block start that starts the estimate. Each
estimate must return the whole set of one scale or of the other, and both sets
must occur.

In ``bus`` the bench reads the registers listed in ``bus.vals`` in turn while
the stream runs, and every value read must be one that ``bus.vals`` lists for
that register. Polling stops during pauses, a poll that overlaps a core reset
is not judged, and every listed register must be polled at least once.

After its stream, ``bus`` writes with partial strobes. On each lane a
preset-table word is written with each of the 15 strobe patterns other than
``1111``, and every write must end with ``PSLVERR`` and leave the word as it
was. ``AGC_GAIN`` of each lane and ``POWER_FLOOR`` are written with all 16
patterns, ``0000`` included. These writes must end without an error and change
only the strobed bytes. Two block starts one word apart then set ``FRAMING``
in the top and in every lane, and a W1C write of 1 with each of the 16
patterns must clear it only when byte 0 is strobed. Last, every ``TAP`` and
``TARGET`` of every lane takes a full write and then six rounds of partial
writes of the complement of the value held, back to back across the lanes,
each followed by a read-back. Bytes 2 and 3 of these registers are ignored
whatever their strobes.

RTL assertions
--------------

The assertions in the RTL are active in every run, and one that fails stops the
run. They check that capture never writes a buffer that a pass is reading, that
the LMS reads only while a pass runs, that no pass starts while one runs and
that every pass ends within 200 cycles. They also check that the register port
reaches a snapshot buffer only while ``HELD``, that no register-bus request
arrives while a memory access is pending, and that a preset load overlaps
neither another load nor a register-port access to the preset table.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it shows
   * - ``+test=workload``
     - power virus with full-scale samples inverted on every word, I and Q partly correlated and adaptation continuous on all four lanes. Prints ``FIGURE samples_per_cycle``, which must be 16, and ``FIGURE latency_cycles``.
   * - ``+test=basic``
     - random words with bubbles, DC, AGC, presets and coefficient updates. ``DC_SHIFT`` takes all 16 values, four on each lane.
   * - ``+test=lms_level``
     - input level stepped by 3 and 6 dB mid-run, taps against the zero-forcing solution, then frozen rounding passes over four blocks of constant samples (0, 1, 0 and 1), with ``LMS_LEVEL``, ``LMS_MEAN`` and ``SUM`` read after the last three
   * - ``+test=dc_offset``
     - an ADC offset with adaptation on, taps held at the zero-forcing solution
   * - ``+test=dispersed``
     - a nearly Gaussian signal with a skew preset, targets recorded, residual skew
   * - ``+test=memories``
     - every writable register, preset words and both snapshot buffers of every lane, ``HOLD`` on all four lanes and ``PSLVERR``, then ``HOLD`` around the start of a pass
   * - ``+test=rst_core``
     - ``rst_n`` alone mid-traffic, block start at the first accepted edge, taps read back two blocks later, then APB accesses with the core held in reset, across a reset pulse and just after the release
   * - ``+test=rst_apb``
     - ``presetn`` alone during an access in flight, then a write in the first cycle after it and a read-back, and the withdrawn-write sweep
   * - ``+test=framing``
     - short and long blocks, ``FRAMING``, sums not used, coefficients from each complete block applied at the next block start; holds around 255- and 257-word blocks with ``HELD``, ``CUR_BUF``, ``FULL0``, ``FULL1``, ``PASS_COUNT`` and the taps of every lane read at each step; then a ``GS_SCALE`` write across the start of an estimate
   * - ``+test=history``
     - 300 blocks, the oldest record read while records are written. A refused history write must leave the high-word latch as it was.
   * - ``+test=bus``
     - 32-bit reads of seven registers that change under traffic, polled back to back, writes across byte boundaries, then writes with every partial strobe pattern, including every ``TAP`` and ``TARGET`` of every lane

Before its stream, ``memories`` walks a one through every bit of every
writable register of the top and of the four lanes, ``TAP`` and ``TARGET``
included, and reads them all back after each step. It then writes a distinct
value to each of them, first in forward and then in reverse order, and reads
them back, so that a write that also lands on another register shows. In every
lane, presets 0, 1, 2, 4 and 8, whose word addresses differ from preset 0 in
one bit, are written with random words, read back and loaded in turn.

All four lanes are held from the start of block 2. While held, the case writes
those preset words again and then reads 13 addresses of both snapshot buffers
of every lane against the captured blocks, so the reads also show that preset
writes leave the buffers alone. The same addresses are then written and read
back. Preset 15 is written with bits 31:28 set, read back and loaded on
lane 0. Snapshot reads and writes on every lane must end with ``PSLVERR``
before the hold and after the release.

Model checks
------------

``model/make_cases.py`` also checks the model's own results where a run has a
physical expectation, and stops with an error when one fails. The channel of
``lms_level`` and ``dc_offset`` has the zero-forcing side taps +0.0234,
-0.1558, -0.2597 and +0.0649. In ``dispersed`` the lanes are skewed by +0.35,
-0.25, +0.30 and -0.40 samples, and ``TARGET`` is averaged over 16 frozen
passes, because the sums of one pass are too noisy. The figures below are for
5 taps.

.. list-table::
   :header-rows: 1

   * - run
     - check
     - limit
     - result
   * - ``lms_level``
     - largest side-tap error against zero forcing, at every read from block 24 to the end
     - 0.02
     - 0.0084 (0.0068 at the end)
   * - ``dc_offset``
     - largest side-tap error against zero forcing
     - 0.02
     - 0.0111
   * - ``dc_offset``
     - largest error of the side-tap sum
     - 0.01 per side tap
     - 0.0331
   * - ``dc_offset``
     - side-tap sum error at the end without the mean subtraction
     - below -0.1
     - -0.15 to -0.17
   * - ``dispersed``
     - largest change of residual skew after calibration
     - 0.02 (0.04 at 9 taps)
     - 0.0124
   * - ``dispersed``
     - largest tap change from the preset
     - 0.05
     - 0.0358
   * - ``dispersed``
     - side-tap norm over the preset's with ``TARGET`` at 0
     - below 0.85
     - 0.67 to 0.69
   * - ``dispersed``
     - change of residual skew with ``TARGET`` at 0
     - over twice the calibrated change
     - 0.083, with the residual skew at about 0.10
   * - ``lms_level``
     - ``LMS_LEVEL`` of every lane after the passes over the two blocks of 1
     - exactly 3, then 4
     - 3, then 4
   * - ``workload``
     - ``h`` of both polarizations
     - not 0
     - not 0

In ``workload`` 98.7% of the samples invert from one word to the next, and the
presets have many set bits so that the products toggle.

The rounding passes of ``lms_level`` check the LMS products where ``ys = y >>>
14`` would otherwise hide an error. With the taps frozen, every lane takes
blocks of constant samples 0, 1, 0 and 1, and each pass takes ``mq`` from the
block before. A block of 1 after a block of 0 has ``mq`` at 0, so ``y`` is
``4 * TAP[CENTRE]`` in all 128 words. With the centre tap at 16383 and the side
taps at 0, ``y`` lies 4 below ``4 * 2^14`` and ``ys`` is 3. A word whose
product sum comes out one LSB or more too high gives 4. The centre tap is then
written to 16384, which puts ``y`` exactly on the multiple, so that a product
sum that is too low gives 3 instead of 4. When the error comes in every word,
``Sabs`` moves by 128 and ``LMS_LEVEL`` by one.

Mutation
--------

``signoff run signoff/rxfe.toml --only mutants`` draws 30 mutants over all
modules of ``rxfe`` and 20 more in its control logic. At the default seed the
bench catches 29 of the 30 and all 20, against the sign-off bars of 26 of 30
and 14 of 20. At ``--seed 3`` it catches 28 of 30 and 19 of 20. The
survivors of these draws and of the draw of ``--seed 2`` follow, with the
reason that the bench cannot show them at a port, or the run that has caught
them since.

.. list-table::
   :header-rows: 1

   * - seed
     - mutant
     - reason, or the run that catches it
   * - default
     - lane 1 FIR active-tap clock gate inverted (``u_trib1.u_fir.u_taps_gate``)
     - The active taps load half a cycle later, but the FIR first uses them at the same edge. Only a tap write that lands on the edge where a block start enters the FIR could tell, and the specification fixes no cycle for that.
   * - 2
     - bit 5 of ``gain_sum`` stuck at 0 in ``gain_sum < 0`` (lane 2, ``trib_agc``)
     - Equivalent, because a compare against zero reads only the sign bit. The proof did not finish within its time limit.
   * - 3
     - condition of the scale latch in ``rxfe_isqrt_div``
     - It moves the moment ``GS_SCALE`` is taken by about one cycle, which the specification gives only as about 10 cycles after the statistics latch.
   * - 3
     - lane 3 LMS clock gate stuck open (``u_trib3.u_lms.u_engine_gate``)
     - Equivalent. While the engine is idle, the open gate lets the registers of the sample, error, mean-correction and tap-update pipelines follow their inputs, and with them ``tap_index`` and ``tap_value``. A pass start loads each of them again, one stage a cycle, before the valid bit that reads it is set, and ``trib_regs`` reads ``tap_index`` and ``tap_value`` only with ``tap_write``, which stays low between passes. This rests on ``trib_capture`` never starting a pass while one runs: a start needs a full block of 256 words, and a pass takes 148 cycles. ``tests/proofs/lms_gate.sh`` proves it.
   * - 3
     - ``negative[0]`` stuck at 1 in bit 3 of the digit-0 partial product of term 4 (lane 1, ``trib_dot_product`` in ``trib_lms``)
     - Caught by ``+test=lms_level``. Wherever sample ``x[n-4]`` has bit 1 clear, bit 3 of that partial product is inverted, so the product sum is off by 8 and ``y`` by 32. In the pass over the first block of 1 every sample is 1 and tap 4 is 0, so ``y`` is 32 too high in every word and ``LMS_LEVEL`` of lane 1 reads 4 instead of 3 (``signoff run signoff/rxfe.toml --only mutants --seed 3``, 28 of 30).
   * - 3
     - bit 2 of the nibble that ``ROOT_G`` shifts into ``shift`` inverted (``rxfe_isqrt_div``)
     - Equivalent. ``ROOT_G`` runs for eight cycles and takes its digits from the top nibble, so the nibble shifted in at the bottom is never read before ``SETUP_G`` or ``PRODUCT_H`` loads ``shift`` again. ``tests/proofs/root_shift.sh`` proves it.

``tests/proofs/root_shift.sh`` runs SymbiYosys on ``rxfe_isqrt_div`` and a copy
whose ``ROOT_G`` load has bit 2 set, on the same inputs, with the clock gate's
latch modelled (``multiclock on``). The proven invariant is that every register
of the two copies matches except ``shift``, and that ``count`` is at most 7 in
``ROOT_G``. ``shift`` may differ anywhere in ``IDLE`` and ``SETUP_G``, which
load it again before it is read, and in ``ROOT_G`` only in its low ``4 * (7 -
count)`` bits. All outputs match wherever the invariant holds. The start state
is any state that meets the invariant, the start of zeros among them.
k-induction at depth 3 proves it in about 30 s. The script then runs the same
proof on a copy with bit 2 of the ``SETUP_G`` load inverted, which the divider
reads, and that proof must fail. The script exits with 1 unless the first proof
passes and the second fails, so a missing tool, a changed RTL line or an
undecided proof is a failure. It writes to ``build/proofs/root_shift``; ``make
ci`` runs it (``ci-model`` in ``flow/ci.mk``).

``tests/proofs/lms_gate.sh`` runs SymbiYosys on ``trib_lms`` and a copy whose
engine gate has its enable tied to 1. Both copies get the same inputs, take
their pass start from one ``trib_capture`` and have the clock gate's latch
modelled (``multiclock on``). The three product trees of both copies are cut
out and left as free outputs that agree whenever their inputs agree, because
with them in the solver had not finished after 20 minutes. The proven
invariant is that the registers that hold between passes match, and that the
registers loaded on every engine clock match during a pass from the cycle
that their pipeline stage is first loaded (cycles 0 to 4 of the pass).
Between passes those may differ. It also states every control register as
the function of ``pass_cycles`` that a pass gives, that every valid bit is
clear between passes, and that the capture's ``word_count`` stays at most
``pass_cycles + 1`` during a pass. All outputs match wherever the invariant
holds, ``tap_index`` and ``tap_value`` only with ``tap_write``. The start
state is any state that meets the invariant, or any in which both copies
agree register for register with reset held to the first edge. k-induction
at depth 3 proves it in about 20 s. A second proof shows that two
``trib_regs``, the second given a free ``tap_index`` and ``tap_value`` while
``tap_write`` is low, keep equal registers and outputs. The script then
requires two changes to fail: an engine gate without ``reset``, whose
``pass_count`` survives a reset between passes, and a ``trib_regs`` whose tap
inputs are free with ``tap_write`` too. Note that ``tap_index`` differs as
well as ``tap_value``: after a pass and a reset, the changed copy's reads 0
while the original's still reads 5. Note also that the equivalence needs the
capture: with ``pass_start`` a free input, a start in the last cycle of a pass
stalls the original at address 0 while the changed copy reads on, and the
proof fails in three steps. The script exits with 1 unless both proofs pass
and both changes fail, so a missing tool, a changed RTL line or an undecided
proof is a failure. It writes to ``build/proofs/lms_gate``, and ``make ci``
runs it (``ci-model``). The mutants check does not read the proof, so it still
counts this mutant as a survivor.

``tests/proofs/clock_gating.sh`` compares the RTL with that of ``84844ca``,
before the clock gating of release 2.0. For each module with new gates
(``trib_regs``, ``trib_agc``, ``rxfe_gs``, ``rxfe_stats``, ``rxfe_bridge``) and
for ``rxfe_trib`` and ``rxfe`` whole, it first checks that the ports are the
same but for added test enables and that every register keeps its name and
width. Yosys then flattens both versions, turns clocks and latches into logic
on one global clock (``clk2fflogic``), cuts the SRAM macros out at their pins,
and proves every signal that keeps its name equal by induction
(``equiv_struct``, ``equiv_simple``, ``equiv_induct``), registers from a common
start. For every gated module but ``rxfe_gs`` a SymbiYosys miter of both
versions (``multiclock on``, k-induction at depth 4) also asserts equal
outputs and registers in every step, with undefined bits tied to 0 in both.
On ``rxfe_gs`` that induction was still undecided after 20 minutes, because
the solver must match the two copies' Booth trees bit by bit, so it rests on
the Yosys proof. The script prints a ``PASS`` line per module and exits with 1
on any failed, undecided or missing proof. It writes to
``build/proofs/clock_gating``. A copy with ``load_start`` left out of the
preset loader's gate and the reset left out of the statistics' average gate
failed both module proofs and that of ``rxfe_trib``.

The partition's own draw (``signoff run signoff/rxfe_trib.toml --only
mutants``, default seed) catches 29 of 30 and 19 of 20. Its two survivors
cannot change a port while ``rxfe_regs`` is the bus master, because the
register bank holds every request field until its next request and sends the
four bytes of an access in order, each after the response to the one before.

.. list-table::
   :header-rows: 1

   * - mutant
     - reason
   * - ``request`` stuck at 1 where write bytes are collected (``trib_regs``)
     - The extra loads repeat the byte of the same access, or load another
       client's bytes, which this partition's next bytes 0 to 2 overwrite before
       any commit.
   * - ``request`` stuck at 1 where the response data is loaded (``trib_regs``)
     - At every edge that raises ``reg_ready`` both versions load the same
       value, so ``reg_rdata`` differs only while ``reg_ready`` is low, where it
       is not read.

``signoff run signoff/rxfe.toml --only bench,coverage`` runs the 11 runs of
the bench, which reach 98.4% of the lines and 93.8% of the branches of the
RTL of ``rxfe``, against the bar of 90%.

FIR length
----------

``scripts/check_taps.sh`` elaborates the partition with ``TAPS`` set to 5, 6,
7, 8 and 9 in a copy of the package. It passes when 5, 7 and 9 elaborate and
the elaboration check rejects 6 and 8 with its own message. It runs in CI. With
the check's ``$fatal`` demoted to a warning, 6 and 8 elaborated and the script
failed, as it should.
