Interface specification
=======================

The uplink split converter (ULSC) takes time-domain LTE uplink symbols from 48 antenna-carriers
(AxC) and sends frequency-domain PUCCH and SRS sections and despread PUSCH sections to the DU.
This document defines everything that is seen at the ports of ``ulsc_top`` and ``ulsc_tile`` and
in the registers, so that the subsystem can be verified from it. Arithmetic inside the transform
engine is defined in the engine notes (``doc/engine.rst``) and in the reference model.

All core ports are synchronous to ``clk``. All valid/ready interfaces transfer a word in every
cycle in which valid and ready are both high at the rising edge of ``clk``. A source never
withdraws valid or changes its data while valid is high and ready is low.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Function
   * - ``clk``
     - Core clock, 1.125 GHz (888.9 ps)
   * - ``ring_clk``
     - Chip register ring clock, 250 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - Core reset, active low, asynchronous at the pin, synchronized inside
   * - ``ring_rst_n``
     - Ring reset, active low, asynchronous at the pin, synchronized inside

Each reset must be held low for at least four cycles of its own clock. A shorter pulse may be
missed. Both clocks must run while their reset is asserted.

A core reset clears every core register of the spine and the tiles. It takes effect through the
two-flop reset synchronizer, so from the fourth ``clk`` cycle after ``rst_n`` falls (the fifth if
the fall meets a rising edge of ``clk``), and for at least three ``clk`` cycles after it rises,
``in_ready`` and ``ctl_ready`` are low and ``eg_valid`` is low. A transfer at one of the first four
rising edges of ``clk`` after the fall is accepted and then lost with the reset. A pulse shorter
than the legal width either resets every core register or none. The SRAM contents (twiddle tables, weight banks, sample buffers) are kept, but every job and
descriptor is lost, and the configuration registers return to their reset values. A ring access
to the core during a core reset is answered with status ``CORE_RESET`` and has no effect.

A ring reset clears the ring-clock half of the ring bridge. The core keeps running, and traffic on
the ingress, control and egress ports is not disturbed. A ring access that was in progress is lost
without a response. The ring receiver leaves its reset through the synchronizer, so a request is
served if its first byte is sampled on the fourth rising edge of ``ring_clk`` after the release of
``ring_rst_n`` or later. A request whose first byte is sampled on the third edge is served if the
synchronizer's first stage resolves at once and dropped otherwise. A frame that starts earlier is
cut by the reset and dropped without a response. After a core reset, a request whose first byte
comes in the first ``ring_clk`` cycle after the release is served normally, and a request that
completes while the ring half still sees the core reset is answered ``CORE_RESET``. An access
answered ``CORE_RESET`` is never performed after the reset.

Either reset, synchronized into the other domain, clears both halves of the ring bridge. The core
half holds a reset event until the ring half has acknowledged it through its synchronizer, so a
core reset of any legal width ends a waiting ring access with ``CORE_RESET``.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``in_valid``, ``in_ready``
     - in, out
     - 1
     - Ingress handshake
   * - ``in_data``
     - in
     - 64
     - Two time samples, first in [31:0], second in [63:32], I in the low and Q in the high 16 bits
   * - ``in_axc``
     - in
     - 6
     - AxC number 0 to 47
   * - ``in_sym``
     - in
     - 4
     - Symbol number 0 to 13 in the subframe
   * - ``in_sf``
     - in
     - 4
     - Subframe number 0 to 9 in the radio frame
   * - ``in_last``
     - in
     - 1
     - Final beat of a burst
   * - ``ctl_valid``, ``ctl_ready``
     - in, out
     - 1
     - Control handshake
   * - ``ctl_data``
     - in
     - 32
     - Control message word
   * - ``ctl_first``, ``ctl_last``
     - in
     - 1
     - First and final word of a control message
   * - ``eg_valid``, ``eg_ready``
     - out, in
     - 1
     - Egress handshake
   * - ``eg_data``
     - out
     - 64
     - Section header or payload beat
   * - ``eg_first``, ``eg_last``
     - out
     - 1
     - Header beat and final beat of a section
   * - ``ring_in_data``, ``ring_in_frame``
     - in
     - 8, 1
     - Register ring requests, on ``ring_clk``
   * - ``ring_out_data``, ``ring_out_frame``
     - out
     - 8, 1
     - Register ring responses, on ``ring_clk``
   * - ``mbist_mode``
     - in
     - 1
     - Static. Selects the MBIST path of every SRAM wrapper
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - Scan test controls, low in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 136
     - Scan chains, the eight spine chains first, then 16 for each tile

Ingress bursts
--------------

The upstream sends each AxC symbol as one burst: the cyclic prefix and the N useful samples,
two samples a beat, in time order. The tag (``in_axc``, ``in_sym``, ``in_sf``) is the same on
every beat and is taken from the first beat. ``in_last`` is high on the final beat. Bursts are
never interleaved.

.. list-table:: Burst lengths
   :header-rows: 1

   * - Carrier
     - N
     - Cyclic prefix, symbols 0 and 7
     - Other symbols
     - Beats
   * - 20 MHz
     - 2048
     - 160 samples
     - 144 samples
     - 1104 or 1096
   * - 15 MHz
     - 1536
     - 120 samples
     - 108 samples
     - 828 or 822

AxC ``a`` goes to tile ``a % 8`` as local AxC ``a / 8``. The carrier of each local AxC is set in
the tile's ``CARRIER`` register. The spine accepts any order of bursts. A burst for a tile whose
three buffers are all busy stalls the port until a buffer is free, so the upstream should send the
bursts of one symbol period in radio order (AxC 0 to 47). In that order the eight tiles take
consecutive bursts and the port never waits on a single tile. Every AxC of a tile must carry the
same subframe and symbol in one symbol period (common frame timing), since the tile drops stale
descriptors and retires swaps by comparing one AxC's symbol with another's.

The spine discards a burst whose tag has ``in_axc`` of 48 or more, ``in_sym`` over 13 or ``in_sf``
over 9, accepting all its beats, and increments ``BAD_TAG``. A tile serves local AxC 0 to
3 x LANES - 1, where LANES is the engine's lane count in its ``ID`` register. It discards a burst
whose beat count differs from the table above, or whose local AxC it does not serve, and increments
``BURST_BAD``. A message for a local AxC that it does not serve is dropped and counted in
``DESC_BAD``. The first beats after a core reset belong to a burst whose start was lost, so that
burst is discarded by its length.

Control messages
----------------

The DU sends section descriptors, weights and weight swaps as messages on the control port.
``ctl_first`` marks the first word (the header) and ``ctl_last`` the final word. Every header
carries the message type in [31:28] and the AxC in [27:22].

.. list-table:: Message types
   :header-rows: 1

   * - Type
     - Name
     - Words
   * - 1
     - ``SECTION``
     - 2
   * - 2
     - ``WEIGHTS``
     - 1 + PRB count
   * - 3
     - ``SWAP``
     - 1

``SECTION`` describes one section of one AxC symbol.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - [21:18]
     - subframe 0 to 9
   * - 0
     - [17:14]
     - symbol 0 to 13
   * - 0
     - [13:12]
     - kind: 0 PUSCH, 1 PUCCH, 2 SRS
   * - 0
     - [11]
     - final: this is the last section of the AxC symbol
   * - 1
     - [31:20]
     - section identifier, returned in the egress header
   * - 1
     - [19:13]
     - first PRB
   * - 1
     - [12:6]
     - PRB count P, at least 1

A section must lie within the carrier (first PRB plus P at most 100, or 75 at 15 MHz). A PUSCH
section needs P of the form 2^a 3^b 5^c. Other bits are reserved and must be zero.

``WEIGHTS`` writes per-PRB combining weights into one weight bank of one AxC. Header bit [21] names
the bank, [20:14] the first PRB and [13:7] the PRB count, and [6:0] are reserved and must be zero.
First PRB and count must be multiples of four, because a bank word holds four consecutive PRBs and
has no write mask, and their sum must be at most 100 at either carrier. Each following word is the
weight of one PRB in ascending order, I in [15:0] and Q in [31:16], two's complement with 14
fractional bits.

``SWAP`` makes a bank the current one from a given symbol on. Header bit [21] names the bank,
[20:17] the subframe and [16:13] the symbol from which it applies.

A message is malformed if its type is unknown, its AxC is 48 or more, a field is out of range, a
reserved bit is set, or ``ctl_last`` does not come exactly on the word the header implies. The spine
checks the type, AxC and length. It drops what it can recognize before forwarding, and increments
``CTL_BAD``. The tile drops a message with a field out of range or a reserved bit set and increments
``DESC_BAD``. A message that ends too early is forwarded to the tile as it arrived, and the tile
drops it and increments ``DESC_BAD``. Of a ``WEIGHTS`` message cut short, the bank words completed
before the cut are still written, or dropped and counted in ``WEIGHT_DROP`` if they fall on the
current bank. Words after the implied length, up to ``ctl_last``, are discarded. After a core reset,
and after any malformed message, the spine discards words until the next word with ``ctl_first``. A
word with ``ctl_first`` in the middle of a message ends the message early, and that message is
dropped.

Descriptor matching
-------------------

Each tile matches descriptors to jobs on (local AxC, subframe, symbol). A job is one AxC symbol in
a buffer. We call ``s = 14 * subframe + symbol`` the extended symbol, counted modulo 140. A
descriptor or swap is ahead of a job if ``(s_message - s_job) mod 140`` is below 70, and behind it
otherwise.

When the FFT of a job ends, the tile looks at the descriptors it holds:

- Descriptors behind the job are stale, whatever their AxC. They are dropped and counted in
  ``DESC_STALE``. With common frame timing and bursts in radio order, a descriptor behind a job
  of any AxC of the tile can no longer meet its own job, so a burst sent a whole symbol out of
  that order finds its descriptors gone.
- If the descriptor marked final for the job's symbol has arrived, the job runs. Each PUSCH
  section is despread in descriptor order, and then every section is sent in descriptor order.
- Otherwise the job is released without output and counted in ``JOB_EMPTY``. Its descriptors are
  dropped now, and any that arrive later are stale.

A tile holds 32 descriptors. A descriptor keeps its slot until it is dropped or its section has been
read out of the buffer for egress, so the room is 32 less the descriptors that wait for their job
and those whose sections have not been read out. A section is read out while it is sent, before its
last beat leaves. A descriptor that finds the store full is dropped and
counted in ``DESC_OVERFLOW``. Sections of one symbol should not overlap. If they do, the PUSCH
sections are despread in place in descriptor order, so a later section that covers the same PRBs
reads the despread samples of the earlier one. None of these cases stalls a port.

Weights and swaps
-----------------

Each local AxC has two weight banks, a current bank (bank 0 after reset) and at most one pending
swap. A job has reached a swap if ``(s_job - s_swap) mod 140`` is below 70, so a job exactly 70
symbols after the swap's symbol has not. A pending swap takes effect at the first of these events:

- The FFT of a job of any AxC of the tile ends, and the job has reached the swap.
- The first inverse transform of a job of the swap's AxC starts, and the job has reached the swap.

Its bank then becomes the current bank and the swap is no longer pending. A job takes the current
bank when its first inverse transform starts, and a job with no PUSCH section takes no bank.

A swap holds until the next swap. A new swap replaces a pending one. Since bank 0 is current
after a reset, the DU loads its first weights into bank 1 and then swaps to it. A swap may be sent
at most 69 symbols ahead of the symbol it names.

A weight write to the current bank of its AxC is dropped, because jobs use that bank. The
writes of one message are checked one bank word at a time, and a message with at least one
dropped word increments ``WEIGHT_DROP`` once. Writes to the other bank are always done, also while
a swap to that bank is pending. A swap that takes effect between two words of a weight message
for the same bank is a race. The order is then free, so each later bank word is either written or
dropped. Messages for one AxC never change the weights of another.

Egress sections
---------------

Each section leaves as one header beat and a payload, with ``eg_first`` on the header and
``eg_last`` on the final beat.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
   * - [63:58]
     - AxC
   * - [57:54]
     - subframe
   * - [53:50]
     - symbol
   * - [49:48]
     - kind
   * - [47:36]
     - section identifier
   * - [35:29]
     - first PRB
   * - [28:22]
     - PRB count P
   * - [21:16]
     - block exponent E
   * - [15:0]
     - zero

The payload is a byte stream of P blocks of 28 bytes, one for each PRB in ascending order. For
PUCCH and SRS a block holds the 12 subcarriers of one PRB. For PUSCH it holds the next 12 despread
time samples. Byte 0 of a block is the block's exponent e (0 to 7) and bytes 1 to 27 hold 24
mantissas of 9 bits, I before Q and sample 0 first, packed from the most significant bit. The
stream fills each beat from bit 63 down, and the last beat of an odd P carries zeros in [31:0].
A section takes ``1 + ceil(3.5 * P)`` beats.

A component with engine value v (16 bits) has mantissa ``v >>> e`` (arithmetic shift), where e
is the least shift that brings all 24 components of the block into -256 to 255. The value it
represents is ``mantissa * 2^(e + E)`` in units of the input sample LSB. E is the sum of the
engine's block exponents for the section (the FFT's, plus the inverse transform's for PUSCH).

The sections of one tile leave in job order, and within a job in descriptor order. Sections of
different tiles interleave by whole sections in round-robin order. The order between tiles is
free, so a checker must compare each AxC's sections in order and not the merged stream.

Register ring
-------------

The chip ring carries one request at a time to the subsystem and one response back. A frame is
seven bytes with ``frame`` high on each, sent on consecutive ``ring_clk`` cycles.

.. list-table:: Request, on ``ring_in``
   :header-rows: 1

   * - Byte
     - Field
   * - 0
     - [7] write, [6] broadcast to every tile, [5:4] zero, [3:0] node: 0 spine, 1 to 8 tile 0 to 7
   * - 1, 2
     - register address [15:8], [7:0]
   * - 3 to 6
     - write data [31:24] first

.. list-table:: Response, on ``ring_out``
   :header-rows: 1

   * - Byte
     - Field
   * - 0
     - [7] write, [6] broadcast, [5:4] status, [3:0] node
   * - 1, 2
     - register address
   * - 3 to 6
     - read data, or zero for a write

Status is 0 ``OK``, 1 ``CORE_RESET``, 2 ``BUSY`` or 3 ``BAD_ADDRESS``. The host must wait for the
response before it sends the next request. A request is served if its first byte is sampled on the
``ring_clk`` edge that sends the last byte of the previous response, or later. A request that starts
earlier is dropped without a response. A broadcast write goes to all eight tiles whatever the node
field holds, and answers once. An access to an unknown node or address, a write to a read-only
register, a read of a write-only register and a broadcast read answer ``BAD_ADDRESS`` with zero data
and change nothing. Inside the subsystem the ring master in the spine forwards the request over an
8-bit ring in the core domain through the eight tiles, which it addresses by hop count.

Spine registers (node 0)
------------------------

Counters are 16 bits, saturate at 65535, and are cleared by a write of any value and by a core
reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Function
   * - 0x000
     - ``ID``
     - RO
     - 0x554C5343
   * - 0x004
     - ``MBIST_CTRL``
     - WO
     - bit 0 starts MBIST on every macro. Answered ``BUSY`` unless ``mbist_mode`` is high
   * - 0x008
     - ``MBIST_STATUS``
     - RO
     - [0] running, [1] done
   * - 0x00C
     - ``MBIST_CYCLES``
     - RO
     - ``clk`` cycles from the start to the last tile's done
   * - 0x010
     - ``BAD_TAG``
     - counter
     - bursts discarded for their tag
   * - 0x014
     - ``CTL_BAD``
     - counter
     - malformed control messages
   * - 0x018
     - ``BURSTS``
     - counter
     - bursts forwarded to tiles
   * - 0x01C
     - ``SECTIONS``
     - counter
     - sections sent on egress

Tile registers (nodes 1 to 8)
-----------------------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Function
   * - 0x000
     - ``ID``
     - RO
     - 0x54494C00 plus the engine's lane count
   * - 0x004
     - ``CARRIER``
     - RW
     - bit a set: local AxC a is a 15 MHz carrier (N = 1536)
   * - 0x008
     - ``TABLE_ADDR``
     - RW
     - [7:0] next twiddle table entry
   * - 0x00C
     - ``TABLE_DATA``
     - WO
     - writes the entry into both lane tables and increments ``TABLE_ADDR``
   * - 0x010
     - ``BURST_OK``
     - counter
     - bursts accepted as jobs
   * - 0x014
     - ``BURST_BAD``
     - counter
     - bursts discarded for their length or local AxC
   * - 0x018
     - ``JOB_EMPTY``
     - counter
     - jobs released without output
   * - 0x01C
     - ``DESC_STALE``
     - counter
     - descriptors dropped as stale
   * - 0x020
     - ``DESC_BAD``
     - counter
     - malformed messages dropped in the tile
   * - 0x024
     - ``WEIGHT_DROP``
     - counter
     - weight messages with a dropped bank word
   * - 0x028
     - ``DESC_OVERFLOW``
     - counter
     - descriptors dropped on a full store
   * - 0x02C
     - ``SECTIONS``
     - counter
     - sections sent
   * - 0x030
     - ``STATUS``
     - RO
     - [0] high while a job is in the work buffer or the engine runs a step. [3:1] one bit for
       each buffer that holds a job, not counting the buffer being filled
   * - 0x040
     - ``MBIST_PASS``
     - RO
     - [15:0] one bit for each macro, set when it passed, [16] done
   * - 0x080 to 0x0BC
     - ``MBIST_FAIL_ADDR``
     - RO
     - one register for each macro, [8] failed, [7:0] first failing address

Macros are numbered 0 to 11 for the data banks (buffer b, bank k is 4b + k), 12 and 13 for the
weight banks and 14 and 15 for the lane tables.

The twiddle tables hold no valid data after power-up or MBIST. They are loaded with broadcast
writes of ``TABLE_ADDR`` and 256 writes of ``TABLE_DATA`` before traffic starts. A
``TABLE_DATA`` write while an engine is running a job is not done and is answered ``BUSY``. The
entry format is given in the engine notes, and the reference model writes the contents.

MBIST
-----

``mbist_mode`` is a static pin that changes only while ``rst_n`` is low. With it high, every SRAM
wrapper takes its address, write data and control from the tile's MBIST sequencer, and from the
fourth ``clk`` cycle after it rises the core ports accept nothing (``in_ready`` and ``ctl_ready``
low, ``eg_valid`` low). A write of 1 to ``MBIST_CTRL`` starts March C- on all 128 macros at once.
When every tile is done, ``MBIST_STATUS`` shows done, ``MBIST_CYCLES`` the cycle count, and each
tile's ``MBIST_PASS`` and ``MBIST_FAIL_ADDR`` the result of each macro. MBIST destroys the
contents of every macro. After ``mbist_mode`` returns low, the host applies a core reset and
reloads the twiddle tables.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Weight write to the current bank
     - Dropped and counted, never back-pressured
   * - Weight write to the other bank while the engine reads weights of another AxC from the
       same macro
     - The write waits, with ``ctl_ready`` low for every tile once the control path has filled.
       The engine reads weights only in the first pass of an inverse step, so the wait is at most
       6P cycles for a section of P PRBs, 12P at one lane (600 and 1,200 cycles at P = 100)
   * - Swap against jobs already running
     - A running job keeps its bank. The swap applies from the first job not behind its symbol
   * - Swap and weight write for the same bank racing
     - Order free, per bank word (see Weights and swaps)
   * - Egress from several tiles
     - Round-robin by whole section. The order between tiles is free
   * - Ring access during a core reset
     - Answered ``CORE_RESET``, no effect
   * - Ring request that starts before the edge that sends the last byte of the previous
       response
     - Dropped without a response
   * - MBIST against traffic
     - With ``mbist_mode`` high the core ports accept nothing and no job runs
   * - Table write while the engine runs
     - Not done, answered ``BUSY``
   * - Descriptor after its job's FFT ended
     - Dropped and counted as stale. The job was released without output
   * - Burst for a tile with no free buffer
     - The port stalls until a buffer is free

Tile ports
----------

A tile sees the same formats as the top, with these differences.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Function
   * - ``din_valid``, ``din_ready``, ``din_data``, ``din_last``
     - 1, 1, 64, 1
     - Burst beats as on ``in_``
   * - ``din_axc``, ``din_sym``, ``din_sf``
     - 4, 4, 4
     - Local AxC (``in_axc / 8``), symbol, subframe
   * - ``dsc_valid``, ``dsc_ready``, ``dsc_data``, ``dsc_first``, ``dsc_last``
     - 1, 1, 32, 1, 1
     - Control messages for this tile's AxC, as received by the spine. The tile takes the local
       AxC from header bits [27:25] and ignores [24:22]. A message longer than its header implies
       takes effect, and its extra words are discarded without a count
   * - ``dout_valid``, ``dout_ready``, ``dout_data``, ``dout_first``, ``dout_last``
     - 1, 1, 64, 1, 1
     - Sections. The header carries the local AxC in [61:58] and zero in [63:62]. The spine
       writes the global AxC
   * - ``rng_in_data``, ``rng_in_frame``, ``rng_out_data``, ``rng_out_frame``
     - 8, 1, 8, 1
     - Internal ring, in the core domain
   * - ``bist_start``, ``bist_done``, ``mbist_mode``
     - 1, 1, 1
     - MBIST start pulse, done level, mode
   * - ``clk``, ``rst_n``
     - 1, 1
     - Core clock, synchronous reset from the spine
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 1, 16, 16
     - Scan
