Interface
=========

This note gives what is seen at the ports and registers of ``rxfe`` and of the
partition ``rxfe_trib``. The arithmetic behind the registers is in
:doc:`spec`.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - notes
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0625 GHz
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asserts asynchronously
   * - ``in_data``
     - in
     - 128
     - clk
     - tributary ``t`` in bits ``[32t+31:32t]``, sample ``s`` in bits ``[8s+7:8s]`` of its group, sample 0 earliest
   * - ``in_valid``
     - in
     - 1
     - clk
     - the word is valid
   * - ``in_block_start``
     - in
     - 1
     - clk
     - first word of a block, read only with ``in_valid``
   * - ``out_data``
     - out
     - 160
     - clk
     - 40-bit groups X-I, X-Q, Y-I, Y-Q from bit 0 up, each four 10-bit samples, sample 0 lowest
   * - ``out_valid``
     - out
     - 1
     - clk
     -
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     -
     - APB reset, active low, asserts asynchronously
   * - ``paddr`` [15:0], ``psel``, ``penable``, ``pwrite``, ``pwdata`` [31:0], ``pstrb`` [3:0], ``pprot`` [2:0]
     - in
     -
     - pclk
     - APB4; ``pprot`` is not used
   * - ``prdata`` [31:0], ``pready``, ``pslverr``
     - out
     -
     - pclk
     - APB4
   * - ``test_mode``
     - in
     - 1
     -
     - 1 bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     -
     - 1 shifts the scan chains and opens every clock gate
   * - ``scan_in`` [9:0], ``scan_out`` [9:0]
     - in, out
     - 10
     - clk, pclk
     - chains 0 to 7 pass through the partitions (two each, partition ``t`` on ``2t`` and ``2t+1``), 8 is the top's core chain, 9 the pclk chain

The group order of ``out_data`` follows the partitions, so tributary ``t``
enters at ``in_data[32t+31:32t]`` and leaves at ``out_data[40t+39:40t]``.

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - notes
   * - ``clk``
     - in
     - 1
     -
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the top, active low, registered at the boundary
   * - ``in_data``, ``in_valid``, ``in_block_start``
     - in
     - 32, 1, 1
     - one tributary, as at the top
   * - ``out_data``, ``out_valid``, ``out_block_start``
     - out
     - 48, 1, 1
     - four 12-bit samples, sample 0 lowest
   * - ``reg_valid``, ``reg_sel``, ``reg_write``, ``reg_addr`` [11:0], ``reg_wdata`` [7:0], ``reg_wstrb``, ``reg_last``
     - in
     -
     - register bus request
   * - ``reg_ready``, ``reg_rdata`` [7:0], ``reg_error``
     - out
     -
     - register bus response
   * - ``test_mode``, ``scan_en``, ``scan_in`` [1:0]
     - in
     -
     -
   * - ``scan_out`` [1:0]
     - out
     -
     -

Every partition port is registered inside the partition, and every signal that
the top drives into a partition or takes from one is registered at the top.

APB
---

The APB side of ``rxfe_bridge`` is an APB4 slave on ``pclk``. A transfer starts
in the access phase (``psel`` and ``penable`` high), so every transfer has at
least one wait state. The APB side holds the address, write data and strobes
from the start of the access and raises a request, which crosses to the core
through a two-flop synchronizer. The core side captures the request fields when
it starts the access, and holds the read data and the error until the APB side
captures them at the acknowledge. ``PSLVERR`` is driven high only together with
``PREADY``, and a read that ends with ``PSLVERR`` returns 0. A transfer
typically has 4 to 7 wait states.

Register bus
------------

The core register bank ``rxfe_regs`` turns each 32-bit APB access into four
byte transfers on the register bus, bytes 0 to 3 in order, each with
``reg_addr[1:0]`` equal to the byte number. ``reg_last`` marks byte 3 and
``reg_wstrb`` carries the APB byte strobe of a write. A transfer is a one-cycle
request pulse (``reg_valid`` with one ``reg_sel``) and a one-cycle response
pulse (``reg_ready`` with ``reg_rdata`` and ``reg_error``) at least one cycle
later. The bank sends the next byte only after the response, so registers on
either path change only the delay. The clients are the four partitions and the
centre units (client 4). One set of request registers in ``rxfe_regs`` serves
all five, with a one-hot ``reg_sel``. The bus address is 13 bits. The
partitions receive bits 11:0, and the centre client also uses bit 12, which
selects the history. The bank's own registers (0x0000 to 0x00FF) do not go
over the bus, but follow the same rules.

The bank registers the responses of the partitions once more before it acts on
them, while the centre client answers straight from its own registers. Typical
response times follow. They are not rules, and nothing may depend on them.

.. list-table:: Typical register-bus response times
   :header-rows: 1

   * - client
     - byte transfer
     - cycles from the request to ``reg_ready``
   * - partition
     - register
     - 3
   * - partition
     - preset or snapshot write, byte 3
     - 4
   * - partition
     - preset or snapshot read, byte 0
     - 6
   * - centre
     - register, history high word
     - 1
   * - centre
     - history low word, byte 0
     - 4, or 5 when a record write meets it

The partition figures include its port register. A preset-table access also
waits for a running preset load, which takes about 7 cycles. A 32-bit access to
a partition register takes about 20 core cycles. The bank's own registers and
unmapped addresses complete within two cycles without the bus. An access that
is withdrawn stops after the response already in flight.

Each 32-bit access is atomic at the register:

* A read latches the whole 32-bit value when byte 0 is read, and bytes 1 to 3
  come from that latch.
* A write collects the bytes and their strobes, and commits them together when
  byte 3 (``reg_last``) arrives. A byte without its strobe keeps the register's
  value, so a register write with no strobes completes without an error and
  changes nothing. Byte 0 discards any earlier partial collection, so an access
  that was withdrawn before its last byte commits nothing.
* ``PSLVERR`` is the OR of the four responses' ``reg_error``.
* A W1C bit clears only on a write with byte 0 strobed.

APB map
-------

.. list-table::
   :header-rows: 1

   * - address
     - client
     - contents
   * - 0x0000 to 0x00FF
     - register bank
     - top control and status
   * - 0x0100 to 0x0FFF
     - centre
     - statistics and coefficients
   * - 0x1000 to 0x17FF
     - centre
     - X history, record ``r`` at ``0x1000 + 8 r``
   * - 0x1800 to 0x1FFF
     - centre
     - Y history, record ``r`` at ``0x1800 + 8 r``
   * - 0x4000 + 0x1000 t
     - partition ``t``
     - 4 KiB each, t = 0 to 3

``paddr[1:0]`` is ignored, so every access addresses a whole 32-bit word. Other
addresses read 0 and ignore writes, without an error. Register bits not listed
read 0. Writes to read-only registers are ignored without an error, except
writes to the history, which return ``PSLVERR``. Preset, snapshot and history
words that were never written read undefined values.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x000
     - ``ID``
     - RO
     - 0x52580000 + TAPS (0x52580005)
     -
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - 0 ``EST_EN``, 1 ``HIST_EN``
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - 0
     - 0 ``FRAMING`` (W1C), 1 ``EST_BUSY``, 2 ``FLOOR_X`` (W1C), 3 ``FLOOR_Y`` (W1C); from release 2.2, no history record is written while ``FLOOR_X`` or ``FLOOR_Y`` is set
   * - 0x00C
     - ``EMA_SHIFT``
     - RW
     - 4
     - 3:0
   * - 0x010
     - ``GS_SCALE``
     - RW
     - 256
     - 9:0, ``c``
   * - 0x014
     - ``POWER_FLOOR``
     - RW
     - 1024
     - 23:0
   * - 0x018
     - ``HIST_PTR``
     - RO
     - 0
     - 7:0 next record written, 16 ``HIST_WRAPPED`` (set when the 256th record is written, kept until reset); from release 2.2, both hold while ``FLOOR_X`` or ``FLOOR_Y`` is set
   * - 0x100 + 4 i
     - ``STAT_AVG[i]``
     - RO
     - 0
     - 23:0, i = 0 to 6 as in the statistics table, sign-extended for 2 and 5
   * - 0x120 + 4 i
     - ``STAT_SUM[i]``
     - RO
     - 0
     - the sums of the last ended block, complete or not, as ``STAT_AVG``
   * - 0x140, 0x144, 0x148
     - ``COEF_X``
     - RO
     - 16384, 16384, 0
     - ``gI``, ``gQ``, ``h`` of X now applied (``h`` sign-extended)
   * - 0x14C, 0x150, 0x154
     - ``COEF_Y``
     - RO
     - 16384, 16384, 0
     - the same for Y

A history record reads as two words: the low word (bits 31:0) at ``+0`` and
the high word (bits 63:32) at ``+4``. Reading a low word reads the whole
record from the SRAM and latches its high word, and reading any high-word
address returns that latch, so a record read low word first never tears. X and
Y share the one 32-bit latch. It is not reset, so a high word read before the
first low word after reset is undefined. Writes to the history return
``PSLVERR`` and leave the latch unchanged.

From release 2.2 the history keeps the records from before a loss of signal
until software has read them. While ``STATUS.FLOOR_X`` or ``STATUS.FLOOR_Y``
reads 1, the end of a complete block writes no record in either history SRAM,
and ``HIST_PTR`` and ``HIST_WRAPPED`` hold. The hold follows the two ``STATUS``
bits as software reads them: a bit that the estimator sets in the cycle of a
record write lets that record be written and holds the next ones, and a W1C
write that clears the last set bit in the cycle of a record write still holds
that record. Once software has cleared both bits, recording resumes with the
next complete block, if ``HIST_EN`` is set. Record reads are not affected by
the hold. ``rst_n`` clears both bits, ``HIST_PTR`` and ``HIST_WRAPPED``
together, so recording is not held after reset; ``presetn`` changes none of
them. Release 2.1 and earlier write a record at the end of every complete
block with ``HIST_EN`` set, whatever the two bits read. The cycle-by-cycle
outcomes are in :doc:`spec` ("History").

Partition registers
~~~~~~~~~~~~~~~~~~~

Offsets from the partition's base.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - bits
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - 0 ``ADAPT_EN``, 1 ``DC_EN``, 2 ``AGC_EN``, 3 ``HOLD``, 4 ``FREEZE``
   * - 0x004
     - ``STATUS``
     - RO, W1C
     - 0
     - 0 ``FRAMING`` (W1C), 1 ``HELD``, 2 ``CUR_BUF`` (buffer being written, or last written while held), 3 ``FULL0``, 4 ``FULL1``, 5 ``LMS_BUSY``, 6 ``STATS_VALID``, 7 ``PRESET_BUSY`` (a preset load runs)
   * - 0x008
     - ``DC_SHIFT``
     - RW
     - 8
     - 3:0
   * - 0x00C
     - ``AGC_TARGET``
     - RW
     - 256
     - 11:0
   * - 0x010
     - ``AGC_SHIFT``
     - RW
     - 4
     - 3:0
   * - 0x014
     - ``AGC_GAIN``
     - RW
     - 16384
     - 15:0, the gain used while ``AGC_EN`` is clear
   * - 0x018
     - ``AGC_GAIN_NOW``
     - RO
     - 16384
     - 15:0, ``G``
   * - 0x01C
     - ``MU_SHIFT``
     - RW
     - 12
     - 4:0
   * - 0x020
     - ``PRESET_LOAD``
     - RW
     - 0
     - 3:0, the index last written. Every write with byte 0 strobed loads that preset into ``W``, even the same index again.
   * - 0x024
     - ``LMS_LEVEL``
     - RO
     - 0
     - 15:0, ``level``
   * - 0x028
     - ``LMS_MEAN``
     - RO
     - 0
     - 9:0, ``mq``, sign-extended
   * - 0x02C
     - ``DC_MEAN``
     - RO
     - 0
     - 13:0, ``dc_acc >>> 10``, sign-extended
   * - 0x030
     - ``PASS_COUNT``
     - RO
     - 0
     - 15:0, passes since reset
   * - 0x040 + 4 k
     - ``TAP[k]``
     - RW
     - centre 16384, others 0
     - 15:0 of ``W[k]``, sign-extended, k < TAPS
   * - 0x080 + 4 k
     - ``TARGET[k]``
     - RW
     - 0
     - 15:0, sign-extended
   * - 0x0C0 + 4 k
     - ``SUM[k]``
     - RO
     - 0
     - 19:0 of the last pass's ``S[k]``, sign-extended, updated in the pass's final cycles
   * - 0x400 + 4 a
     - preset table
     - RW
     - not reset
     - 27:0 of word a, a = 0 to 63
   * - 0x800 + 4 a
     - snapshot buffer 0
     - RW when held
     - not reset
     - word a, a = 0 to 255
   * - 0xC00 + 4 a
     - snapshot buffer 1
     - RW when held
     - not reset
     - word a

``TAP``, ``TARGET`` and ``SUM`` for ``k >= TAPS`` are unlisted, so they read 0
and ignore writes.

A write to a preset or snapshot word must strobe all four bytes. A partial
write to a memory word returns ``PSLVERR`` with its last byte and changes
nothing, and a write with no strobes at all counts as partial. A snapshot
access while ``HELD`` is 0 returns ``PSLVERR`` on every byte and changes
nothing, and a refused read returns 0. An access during which ``HELD`` rises
ends with ``PSLVERR``, and a write may then have written its word whole.
``HELD`` and ``LMS_BUSY`` never read 1 together in one ``STATUS`` read.

``DC_SHIFT`` and the gain that the AGC prepares for the next block start are
held in local registers, so a change of ``DC_SHIFT``, ``AGC_EN``,
``AGC_TARGET``, ``AGC_SHIFT`` or ``AGC_GAIN`` acts one cycle after the write
commits.

Requests that meet on one resource
----------------------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - snapshot buffer
     - capture, LMS pass, APB
     - capture and the pass use opposite buffers. APB reaches a buffer only while ``HELD``, when neither runs, and otherwise gets ``PSLVERR`` at once.
   * - preset table
     - preset load, APB
     - a load in progress finishes first, and the APB access completes after it
   * - history SRAM
     - record write, APB read
     - the record write goes first, and the read completes in the next free cycle
   * - history record write
     - end of a complete block, ``FLOOR_X`` or ``FLOOR_Y`` set or cleared in the same cycle (from release 2.2)
     - the bits' value during the cycle decides: a bit set in that cycle lets the record be written, and a bit cleared in that cycle still holds it
   * - ``W[k]``
     - preset load, software write, LMS update in one cycle
     - preset load, then software, then the LMS update
   * - Gram-Schmidt coefficients
     - estimator load, block start in one cycle
     - the block start applies the set pending before, and the new set waits for the next block start
   * - ``GS_SCALE``
     - software write, estimate
     - one estimate uses one value for both polarizations
   * - ``EMA_SHIFT``
     - software write, average update
     - each average uses the value of its own update cycle, statistic 0 first, so a write during the update can reach only the later ones
   * - sticky status bit
     - set event, W1C clear in one cycle
     - the set event wins
   * - register bus
     - one APB access
     - accesses are serial. The APB side starts a new request only when the acknowledge of the last one is low.

Resets
------

``rst_n`` resets the whole core domain, which is the data path, the partitions
and every register except the SRAM contents and the history read latch. It
asserts asynchronously and is released through a two-flop synchronizer, then
pipelined to the partitions, which leave reset before the pin register and the
``in_valid`` gate.

* ``rst_n`` must stay low across at least one rising edge of ``clk``. While
  ``rst_n`` is low, ``in_valid`` is ignored and ``out_valid`` is low.
  ``out_valid`` falls as soon as ``rst_n`` falls.
* An APB access that starts while the core is in reset ends with ``PSLVERR``
  and changes nothing, after one wait state once the reset has reached the APB
  side, at most three ``pclk`` cycles after ``rst_n`` falls. An access that
  starts before that can wait longer. An access in flight when
  ``rst_n`` falls ends with ``PSLVERR`` unless it was already acknowledged. A
  write refused in this way may still have committed, and a preset or snapshot
  word then holds the new value whole. An access that completes without
  ``PSLVERR`` across the reset has taken effect. The APB side keeps its state.
* The core holds its reset state for 32 core cycles after reset ends before it
  passes it to the APB side, so that ``pclk`` cannot miss a short reset. An
  APB access that starts within 32 core cycles after ``rst_n`` rises therefore
  ends with ``PSLVERR`` and changes nothing. After reset the core side serves
  nothing until the request from the APB side is low.
* Counting the first rising edge of ``clk`` at which ``rst_n`` is seen high as
  edge 1, the words sampled at edges 1 to 4 are ignored and the word sampled at
  edge 5 is the first one taken. A block start at edge 5 starts a block
  normally.
* After reset every register holds its reset value, the FIR history is zero,
  the active taps are the identity set, no block is open, both snapshot buffers
  are empty with ``CUR_BUF`` at 0, and no LMS statistics exist.

``presetn`` resets only the APB side of the bridge, through its own reset
synchronizer, which ``test_mode`` bypasses, and synchronous resets behind it.
The core keeps running on its register values.

* An APB access in flight when ``presetn`` falls is dropped at the APB side.
  At the core side it either commits whole or commits nothing, and the core
  never acknowledges a request that has fallen. If the request falls and rises
  again while the core still serves the old access, the old access counts as
  withdrawn and the new one is served on its own.
* The APB side's acknowledge synchronizer (``rxfe_sync``) has no reset. After
  ``presetn`` the APB side starts no request until the synchronized
  acknowledge is low. An access in the first cycle after ``presetn`` rises is
  therefore accepted once the old acknowledge has fallen, and completes with
  its own data.

Test
----

``shift`` mode holds ``test_mode`` and ``scan_en`` at 1. Every flip-flop is on
a scan chain except the two stages of each reset synchronizer. The chains are
stitched in the layout, so in the RTL ``scan_in`` is unused and ``scan_out`` is
0. ``test_mode`` acts only on the top's two reset synchronizers.

Clock gates are ICG cells behind ``rxfe_clock_gate``, with ``scan_en`` on the
test enable. Each partition has nine, on the FIR's active taps, the LMS engine,
the register storage, the working taps, the collected write bytes, the preset
loader, the memory access fields, the register response and the AGC's gain
and latched level. The top has nine, on the estimator, the history with its
two SRAMs, the register bank, the coefficients of each Gram-Schmidt unit, the
statistics' latched sums and their averages, and the bridge's access and
response fields on the core side. Every gate is
open during reset, so that the synchronous resets take effect. The status bits
of the register bank stay on the free clock, because events set them at any
time.
