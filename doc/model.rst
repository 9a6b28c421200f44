System model and test cases
===========================

The system model (``model/ulsc.py``) computes, for a script of ring writes, control words and
ingress bursts, every egress beat and every register value of ``ulsc_top``. It is bit-exact in
every output bit. The transforms come from the engine model (``model/engine.py``,
``model/twiddle.py`` and ``model/addressing.py``), which works on a tile buffer in its word and
bank layout. Everything around the engine is the system model's own: tag and length checks,
cyclic-prefix removal, control message parsing, descriptor matching, weight banks and swaps, the
block-floating-point packer, the egress header and the counters. The case generator
(``model/gen_cases.py``) drives the model and writes the testbench's stimulus and expected
output into ``tests/cases/``.

Model
-----

The model is order-level, not cycle-level. It applies the events of a case script in their
order and runs each tile's jobs in arrival order. A job's FFT end (where its descriptors are
matched) and the start of its first inverse transform (where it takes its weight bank) are
placed as late as the hardware allows. A tile has three buffers, so when it starts a burst,
every job but its two most recent ones is finished. Other jobs finish at an explicit settle
point of the script or at the end.

Two outcomes depend on that placement: whether a descriptor, weight write or swap reaches a
tile before or after a job's FFT end, and whether the descriptor store is full. The generator
keeps every case clear of both with two rules:

- Control words sent no later than the burst after a job's own burst always arrive before its
  FFT end. Later words that concern the same AxC are allowed only after a settle point.
- A settle point sets the drain flag on the next burst, so that the testbench waits for every
  earlier section before it starts that burst. Words after the settle point name that burst or
  a later one. Jobs that leave no section are covered by idle cycles (14,000 for each trailing
  job, an FFT at one lane with margin).

The model checks these rules as it runs and raises ``Ambiguous`` for a script that breaks them,
for example a weight write two bursts after a job of its AxC, or a store that could overflow
while jobs are in flight.

We follow the interface specification (sections "Ingress bursts", "Control messages",
"Descriptor matching", "Weights and swaps" and "Egress sections"). Where it leaves a choice, the
model takes the following one.

.. list-table::
   :header-rows: 1

   * - Topic
     - Choice in the model
   * - Subcarrier position
     - Subcarrier 12 x PRB + i of a carrier with R PRBs is FFT bin (12 x PRB + i - 6 R) mod N,
       so PRB 0 starts R/2 PRBs below the centre (as in the engine's pair map)
   * - Payload order
     - The 24 mantissas of a block are I0, Q0, I1, Q1 and so on
   * - Loading weights
     - Bank 0 is current after a reset, so a write to it is dropped. Every case loads bank 1
       and sends a swap to bank 1 from its first symbol
   * - A job released empty
     - Its own descriptors are dropped without a count. Descriptors for it that arrive later
       count in ``DESC_STALE`` at the next FFT end in the tile
   * - Descriptors of a job
     - A job with the final mark uses every held descriptor of its symbol, in arrival order
   * - A job without PUSCH
     - It takes no bank. Its FFT end still retires every pending swap of the tile that it has
       reached
   * - ``CTL_BAD``
     - Counted once for an unknown type or an AxC of 48 or more (the message is dropped), for a
       message cut short by ``ctl_last`` or by a new ``ctl_first`` (it is forwarded and the tile
       counts ``DESC_BAD``), and for a message longer than its header implies (it takes effect
       and the extra words are discarded). Words without ``ctl_first`` outside a message are
       discarded without a count
   * - Tile field checks
     - ``SECTION``: subframe up to 9, symbol up to 13, kind up to 2, P at least 1, first PRB
       plus P within the carrier of the AxC, PUSCH P of the form 2^a 3^b 5^c, reserved bits
       zero. ``WEIGHTS``: first PRB and count multiples of four, count at least four, first PRB
       plus count at most 100 at either carrier, reserved bits [6:0] zero. ``SWAP``: subframe
       and symbol in range, reserved bits zero. A failed check counts ``DESC_BAD``
   * - A ``WEIGHTS`` message cut short
     - The bank words completed before the cut are written, or counted once in ``WEIGHT_DROP``
       if they fall on the current bank, and the message counts ``DESC_BAD``
   * - ``BURSTS`` after a core reset
     - The rest of a burst cut by the reset counts as a burst, and its tile counts
       ``BURST_BAD``
   * - Registers
     - ``ID`` of a tile is 0x54494C02 (two lanes). ``TABLE_ADDR`` wraps to 0 after 256
       entries. ``STATUS`` reads 0 when the traffic is done

Case files
----------

Each case is a folder ``tests/cases/<test>/`` named after the testbench run. Every file starts
with the line ``// generated by model/gen_cases.py -- do not edit``, holds one hexadecimal
value a line and ends with a line of all F.

.. list-table::
   :header-rows: 1

   * - File
     - Bits
     - Content
   * - ``config.mem``
     - 56
     - Ring writes done before traffic: [55:52] flags, bit 52 broadcast, [51:48] node (0
       spine, 1 to 8 tile 0 to 7, 1 for a broadcast), [47:32] address, [31:0] data
   * - ``waves.mem``
     - 64
     - Burst beats as sent, cyclic prefix included. A waveform is stored with the long prefix,
       and a burst of a symbol with the short prefix starts 8 beats (20 MHz) or 6 beats (15 MHz)
       into it
   * - ``bursts.mem``
     - 96
     - One burst a line: [95:88] AxC (48 or more is a bad tag), [87:84] subframe, [83:80]
       symbol, [79:64] beats to send, [63:32] first beat in ``waves.mem``, [31:16] idle cycles
       before the burst, [15:0] flags
   * - ``control.mem``
     - 64
     - One control word a line: [63:48] burst index, [47:35] zero, [34] held for the core
       reset of its burst, [33] ``ctl_first``, [32] ``ctl_last``, [31:0] word
   * - ``expected.mem``
     - 72
     - Egress beats: [71:67] zero, [66] phase, [65] ``eg_first``, [64] ``eg_last``, [63:0]
       data. Sections are listed tile by tile, each tile's in its output order
   * - ``registers.mem``
     - 56
     - Register reads after the traffic, as in ``config.mem`` with [55:52] 0 to compare and 1
       to print only
   * - ``tables.mem``
     - 32
     - The 256 entries of a lane table, in cases that do not load the tables over the ring.
       The testbench puts them into every lane table model before the first clock edge

A control word with burst index 0 is sent before the first burst, and the first burst starts
only when every such word has been accepted. A word with index b is sent once burst b (counted
from 1 in file order) has started. Indices never decrease.

.. list-table:: Burst flags
   :header-rows: 1

   * - Bit
     - Meaning
   * - 0
     - First burst of the second measured period (the workload's ``symbol_cycles``)
   * - 1
     - Drain: start this burst only when every section of the earlier bursts has arrived
   * - 2
     - Core reset when half of the burst's beats (rounded down) have been accepted. The
       remaining beats are sent after the reset
   * - 3
     - As bit 2, with the shortest legal core reset right behind a ring request
   * - 4
     - Ring reset inside a ring request frame at the half point. Traffic continues
   * - 5
     - Ring reset while a ring response is awaited, at the half point. Traffic continues
   * - 6
     - A ``TABLE_DATA`` write to the burst's tile once its last beat is accepted, which must
       answer ``BUSY``. Traffic continues

The phase bit is 1 for a section that must arrive exactly as listed. It is 0 for a section of a
job whose burst started before a core reset, including the burst cut by it. Such a section is
correct if it arrives whole before the reset, and it may be cut or missing.

Cases
-----

Every ``config.mem`` first writes the ``CARRIER`` register of each tile with a 15 MHz carrier,
since 20 MHz is the reset value. ``mixed`` and ``mbist`` then load the twiddle tables with a
broadcast write of ``TABLE_ADDR`` and 256 broadcast writes of ``TABLE_DATA`` (the engine model's
table contents). The other cases with traffic give the same contents in ``tables.mem``, and
``ring`` has no table. The registers read after the traffic are the spine ``ID`` and counters
and each tile's ``CARRIER``, counters and ``STATUS``, and in ``mbist`` and ``ring`` also each
tile's ``ID`` and ``TABLE_ADDR``. Every PUSCH AxC gets weights in bank 1 and a swap before its
first burst. Unless stated otherwise a symbol carries the reference allocation: PUCCH at PRBs
0-1, PUSCH at 2-49, 50-73, 74-89 and 90-97, PUCCH at 98-99, final mark on the last descriptor.
Waveforms are random 16-QAM on every subcarrier through a six-tap channel, at 800 to 3,000 LSB
RMS, and a few are reused across AxC. Sizes are data lines of each file.

.. list-table::
   :header-rows: 1

   * - Case
     - What it exercises
     - config
     - waves
     - bursts
     - control
     - expected
     - registers
   * - ``workload``
     - Two symbol periods (subframe 0, symbols 0 and 1) of all 48 AxC at 20 MHz in radio order
       with no idle, weights and descriptors sent before each burst, 576 sections
     - 0
     - 8,832
     - 96
     - 6,048
     - 34,176
     - 85
   * - ``mixed``
     - One period of AxC 0 to 15, AxC 4 to 11 at 15 MHz (``CARRIER`` 2 on tiles 0-3, 1 on
       tiles 4-7), subframe 2. AxC 0 to 7 send symbol 6 with the short cyclic prefix and AxC 8
       to 15 symbol 7 with the long one, so both prefixes are seen at both carriers. PUSCH
       lengths of 1, 3, 4, 5, 6, 9, 15, 20, 25, 27, 30, 32, 36, 40, 45, 54, 64, 75, 81 and 100
       PRBs, an SRS section, sections across DC. The tables are loaded over the ring, and the
       burst of AxC 8 carries flag 6
     - 265
     - 5,796
     - 16
     - 1,560
     - 4,974
     - 85
   * - ``errors``
     - AxC 0 to 7 over symbols 0 to 3 with a bad tag (AxC 50), a short burst whose descriptors
       go stale, a missing control message, a late one (sent two periods later after a settle
       point, so ``JOB_EMPTY`` then six ``DESC_STALE``), an incomplete set without the final
       mark, a message of unknown type and one for AxC 52, a ``SECTION`` of AxC 6 cut by a
       header of unknown type with another one right behind it (``CTL_BAD`` 5 in all), a
       section beyond PRB 100 for every tile (``DESC_BAD`` 1, 2 on tile 6 with the cut
       message and 2 on tile 0 with a descriptor of AxC 8 for subframe 10), a burst of AxC 8
       of 1,100 beats (``BURST_BAD`` 1 on tile 0), and descriptors sent three symbols ahead. A
       flood of 18 stale descriptors of AxC 0 (``DESC_STALE`` 18 on tile 0) around the FFT end
       of its job in symbol 3, and a job of AxC 0 in symbol 4 after it
     - 0
     - 4,416
     - 35
     - 1,261
     - 10,324
     - 85
   * - ``swap``
     - AxC 0 to 2 over subframe 9 symbols 10-13 and subframe 0 symbols 0-3 with 3,000 idle
       cycles before each period. Swaps to bank 1 from symbol 10, to bank 0 from subframe 0
       symbol 0 (sent early, in symbol 12), back to bank 1 for AxC 1 and 2. One write to the
       current bank (``WEIGHT_DROP`` 1 on tile 0)
     - 0
     - 3,312
     - 24
     - 1,205
     - 8,544
     - 85
   * - ``weights_one``
     - AxC 0 and 8 (tile 0) and AxC 1 over two symbols. All swap to bank 0 for symbol 1 with
       the same weights rewritten, except AxC 8, whose weights change. Tile 0 gets the
       descriptors of both symbols first, symbol 1 before symbol 0, so 24 slots of its store
       are in use and the upper ones hold descriptors of symbol 0. A final descriptor of AxC 16
       for symbol 1 then takes slot 24, and a job of AxC 16 for symbol 0 after the settle point
       has no descriptors (``JOB_EMPTY`` 1 on tile 0). Then the first two AxC of every other
       tile do the same with symbols 3 and 2
     - 0
     - 3,312
     - 35
     - 2,348
     - 12,104
     - 85
   * - ``backpressure``
     - One period of AxC 0 to 15 (subframe 3, symbol 5) for a random ``eg_ready``
     - 0
     - 4,416
     - 16
     - 1,824
     - 5,696
     - 85
   * - ``core_reset``
     - AxC 0 to 7 over symbols 0 to 3, a core reset in the burst of AxC 3 in symbol 1 and a
       short one in the burst of AxC 2 in symbol 3. A ``WEIGHTS`` message of AxC 5 for 96
       PRBs waits for the end of the first, shorter reset of the pair and is cut after 60
       weights by the second. Its last word, sent after the reset, reads as a swap of AxC 5 to
       bank 1. ``CTL_BAD`` is printed only
     - 0
     - 4,416
     - 32
     - 2,070
     - 10,680
     - 85
   * - ``ring_reset``
     - AxC 0 to 7 over symbols 0 to 2, ring resets in the bursts of AxC 3 in symbol 1 and AxC 6
       in symbol 2, every section checked. Without a core reset, bank 0 is not loaded and no
       settle point is needed
     - 0
     - 4,416
     - 24
     - 1,104
     - 8,544
     - 85
   * - ``mbist``
     - The tables over the ring and one job of AxC 0, which shows after MBIST that the tables
       and weights were written again. ``MBIST_STATUS``, ``MBIST_PASS`` of every tile and
       ``MBIST_FAIL_ADDR`` of four macros with faults read 0 after the closing core reset
     - 257
     - 1,104
     - 1
     - 114
     - 356
     - 114
   * - ``ring``
     - ``CARRIER`` writes only, with a different value on each tile and no table
     - 7
     - 0
     - 0
     - 0
     - 0
     - 101
   * - ``short_sections``
     - AxC 0 to 3, 8 and 9 in subframe 1 symbol 2, with ten SRS sections of one PRB, ten of two
       PRBs, or eleven sections of one to three PRBs of every kind
     - 0
     - 3,312
     - 6
     - 328
     - 408
     - 85
   * - ``held_messages``
     - Five steps, each after a settle point, with tiles 0 and 1 at 15 MHz. AxC 0 runs symbols 0
       to 4 with six descriptors of AxC 16, which sends no burst, in each (``DESC_STALE`` 30 on
       tile 0), and AxC 8 runs symbol 4 with descriptors sent before the first burst. AxC 1 takes
       bank 1 in symbol 0, a swap to bank 0 for symbol 5 at a job without PUSCH in symbol 7 and
       a swap to bank 1 for extended symbol 85 at a job of AxC 9 in extended symbol 14. Its PUSCH
       jobs in extended symbols 80 and 20 use those banks, and a swap to bank 0 for extended
       symbol 25 is still pending at its PUSCH job in extended symbol 95. AxC 40 (tile 0, local
       5) takes bank 1 at the first job of AxC 0. Its swap to bank 0 for symbol 6, sent in
       symbol 3, leaves its PUSCH job in symbol 3 on bank 1 and applies at its job in symbol 6
     - 2
     - 2,484
     - 14
     - 603
     - 842
     - 85

The weight words of a 15 MHz AxC cover PRBs 0 to 75, since a bank word holds four PRBs.

The stale flood of ``errors`` is the one place where a case is timed to the RTL. The tile drops a
stale descriptor that arrives during the sweep at an FFT end at once, and one that waits in the
store when the sweep finds it, and both can happen in one cycle. To reach that case, the burst
after the job of AxC 0 waits 6,262 idle cycles, so that the 18 descriptors gated on it start a
few cycles before the FFT ends (6,283 cycles, engine notes, "Cycle budget"). Idle counts from
6,255 to 6,270 gave that overlap when the FFT took 6,276 cycles. With the lane input register,
6,262 still gives it: the descriptor store's branch for a stale drop and a sweep kill in one
cycle is reached twice in the coverage of ``errors`` and in no other run. The range was not
measured again. The expected count does not depend on the
timing, since a descriptor that the first sweep misses is stale at the next job of the tile, and the
store never holds more than 30 descriptors.

Regenerating
------------

The cases are regenerated from the repository root, all of them or the named ones:

.. code-block:: sh

   python3 model/gen_cases.py
   python3 model/gen_cases.py --out build/cases errors swap

A full run takes about a minute, most of it in the engine model. Its output is deterministic,
since every random draw is seeded from the case name, so the committed cases can be compared
with a fresh run. The cases must be regenerated whenever the engine model changes. The
generator stops with an error if a case's counters differ from what the case is built to show,
or if the model finds the script ambiguous.

Model tests
-----------

``python3 -m pytest model/tests`` runs the model's tests in a few seconds:

- The egress payload against a direct numpy implementation of the format, with 1 to 100 PRBs,
  full-range and small values, and the block exponent at each boundary. The reference is also
  shown to reject a payload with I and Q swapped.
- Burst lengths, cyclic-prefix removal at both carriers and prefix lengths, discarded lengths
  and bad tags.
- Matching, stale descriptors across the subframe wrap, the stale flood of ``errors`` counted
  once whether it arrives before or after the FFT end, the final mark, empty jobs, overflow,
  malformed and cut messages, the discard after a reset, dropped weight writes, swaps at the
  first inverse transform and across the wrap, and the timing guards. These run with a small
  stand-in for the engine that records which bank each section used. Four rules (the stale
  window at its edge of 70 symbols, the final mark, a swap that a job is behind, a write to the
  current bank) are also run on a deliberately wrong input and must then fail.
- Whole symbols against floating point: the FFT of the useful samples with the half-subcarrier
  shift, then the unnormalized inverse DFT of each PUSCH section with its weights. Both the
  engine's output and the decoded egress are compared. The same check against a reference
  without the shift fails, as it must.

In the run of the current engine model the signal-to-error ratio was 52.5 to 66.3 dB at the
engine output and 41.8 to 48.6 dB at the egress, where the 9-bit mantissas dominate. The tests
require 50 and 40 dB.

.. list-table:: Signal-to-error ratio of one 20 MHz symbol, reference allocation
   :header-rows: 1

   * - Section
     - Engine (dB)
     - Egress (dB)
   * - PUCCH 0-1
     - 66.3
     - 47.6
   * - PUSCH 2-49
     - 61.1
     - 42.5
   * - PUSCH 50-73
     - 52.5
     - 41.8
   * - PUSCH 74-89
     - 56.2
     - 42.5
   * - PUSCH 90-97
     - 56.6
     - 42.6
   * - PUCCH 98-99
     - 59.6
     - 45.8

The cases have been generated with the engine model but not yet run on the RTL.
