Verification
============

The reference is the bit-exact Python model in ``model/``, written from
:doc:`spec` and :doc:`interface`. ``model/make_cases.py`` runs it on the
stimulus of each case and writes the case files under ``tests/cases/``. The
self-checking bench ``tb/rxfe_tb.sv`` drives the RTL with those files, checks
every output word and every read-back against them, and adds checks of its own
at the ports. It prints ``BENCH PASS`` as its last line.

Case files
----------

Each case ``NAME`` has four files of hexadecimal lines, read with
``$readmemh``.

.. list-table::
   :header-rows: 1

   * - file
     - line
     - contents
   * - ``NAME.len``
     - 32 bits
     - four lines: the line counts of ``.stim``, ``.apb`` and ``.exp``, then the number of APB groups
   * - ``NAME.stim``
     - 132 bits
     - one core cycle: ``[127:0]`` ``in_data``, ``[128]`` ``in_valid``, ``[129]`` ``in_block_start``, ``[130]`` ``rst_n`` is driven low in this cycle, ``[131]`` pause before this cycle
   * - ``NAME.apb``
     - 52 bits
     - ``[51:48]`` operation, ``[47:32]`` address, ``[31:0]`` data
   * - ``NAME.exp``
     - 160 bits
     - the expected ``out_data`` words in order

APB operations: 1 writes the data with all strobes, 2 reads and compares,
3 reads and expects ``PSLVERR``, 4 writes and expects ``PSLVERR``, and 15 ends
a group. Group 0 runs before the first cycle. At each pause the bench drives
at least 400 idle cycles, runs the next group, drives 32 idle cycles and goes
on, so no pass, load or estimate is running when the group runs. After the last
stimulus cycle the bench drives 1,000 idle cycles and runs the remaining
groups.

A cycle with bit 130 set drives ``rst_n`` low. The model resets its state, its
registers included, and ignores the four words after the last such cycle, as
:doc:`interface` states. Output words that were still in the pipeline when
``rst_n`` fell are lost, so after a reset the bench compares the words that
came out before the reset as a prefix of the expected words before it, and the
words after it in full.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it shows
   * - ``+test=workload``
     - power virus: full-scale samples inverted on every word, I and Q partly correlated, adaptation continuous on all four lanes; prints ``FIGURE samples_per_cycle`` and ``FIGURE latency_cycles``
   * - ``+test=basic``
     - random words with bubbles, DC, AGC, presets and coefficient updates
   * - ``+test=lms_level``
     - input level stepped by 3 and 6 dB mid-run, taps against the zero-forcing solution
   * - ``+test=dc_offset``
     - an ADC offset with adaptation on, taps held at the zero-forcing solution
   * - ``+test=dispersed``
     - a nearly Gaussian signal with a skew preset, targets recorded, residual skew
   * - ``+test=memories``
     - snapshot write twice and read back, preset 15 written, read back and loaded, ``HOLD`` and ``PSLVERR``
   * - ``+test=rst_core``
     - ``rst_n`` alone mid-traffic, block start at the first accepted edge, taps read back two blocks later
   * - ``+test=rst_apb``
     - ``presetn`` alone during an access in flight, then a write in the first cycle after it and a read-back
   * - ``+test=framing``
     - short and long blocks, ``FRAMING``, sums not used, coefficients from each complete block applied at the next block start
   * - ``+test=history``
     - 300 blocks, the oldest record read while records are written
   * - ``+test=bus``
     - 32-bit reads of registers that change under traffic, and writes across byte boundaries
