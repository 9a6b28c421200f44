Transform engine
================

Each tile has one transform engine (``fft_engine``). It runs the FFT of one AxC symbol with the
half-subcarrier rotation, and then the inverse DFT of each PUSCH section with its per-PRB weights,
in place in the work buffer. The reference model is ``model/engine.py`` with
``model/addressing.py`` and ``model/twiddle.py``, and the RTL is bit-exact with it.

The engine moves one 64-bit word, two complex samples, in every cycle. Lane 0 holds the even and
lane 1 the odd samples of every word. Both lanes run a half-length mixed-radix transform in
lockstep at the same word address, one sample each a cycle, and a final cross-lane radix-2 pass
joins them. A radix-r butterfly takes r cycles in each lane, so radix 3 and 5 leave no idle slot.
Each lane has its own twiddle generator and complex multiplier. The two lanes share one
pipelined butterfly, which starts lane 0's butterfly and, a cycle later, lane 1's. The engine
has this form at LANES = 2, the planned value; the other lane counts are described at the end.
The engine is an in-place, variable-length, memory-based FFT of the kind compared in the survey
of FFT frameworks for system-on-chip telecommunication (section VI, in-place variable-length
FFT), with the unified radix-2, 3, 4 and 5 butterfly of "Efficient Architecture Mapping of
FFT/IFFT for Cognitive Radio Networks" (Wang et al.), section 3.2.2. The transform lengths are
those of its section 2 and of "A Low-Area Fully-Reconfigurable Hardware Design of Fast Fourier
Transform System for 3GPP-LTE Standard" (Shih et al.), section II.

Modules
-------

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``fft_engine``
     - Command, issue control, pass sequencing, block floating point, input register, gather
   * - ``engine_address``
     - Digit counters, word placement, twiddle exponents, weight addresses
   * - ``twiddle_phase``
     - Exact phase of both lanes from one exponent product
   * - ``twiddle_gen``
     - One for each lane: folding, table read, Taylor correction
   * - ``complex_multiplier``
     - One for each lane
   * - ``butterfly``
     - Unified radix-2, 3, 4 and 5 butterfly and pass scaling, shared by the lanes
   * - ``write_queue``
     - Butterfly outputs waiting for a bank apart from the read bank
   * - ``engine_pkg``
     - Tag type, guard bits, butterfly slots

Commands
--------

The section sorter issues one job step at a time.

.. list-table::
   :header-rows: 1

   * - Port
     - Function
   * - ``cmd_valid``, ``cmd_ready``
     - A step is taken when both are high. ``cmd_ready`` is low while a step runs and during
       reset
   * - ``cmd_idft``
     - 0: FFT of the whole symbol with rotation. 1: inverse DFT of one section
   * - ``cmd_n1536``
     - 0: N = 2048, 100 PRB. 1: N = 1536, 75 PRB
   * - ``cmd_prb_start``, ``cmd_prb_count``
     - Section of an inverse step, P of the form 2^a 3^b 5^c, start plus P within the carrier
   * - ``cmd_axc_local``, ``cmd_weight_bank``
     - Weight store word ``axc x 25 + PRB / 4`` of the given bank
   * - ``done``, ``done_exponent``
     - One-cycle pulse in the cycle after the step's last write, with the step's block exponent
       (held until the next ``done``)

A new step may be taken in the cycle of ``done``. An inverse step must come after the FFT of the
same buffer, because it takes its input headroom from that FFT and the inverse steps after it (see
block floating point). The engine runs any command to its end. A section outside the rules above
gives undefined samples but never stalls the engine.

Memory ports
------------

The work buffer has four single-port banks of 256 words. The engine reads one word a cycle on
``mem_rd_*`` and takes the data of the named bank from ``mem_rd_data`` into its input register in
the next cycle. It writes one word a cycle on ``mem_wr_*``, always to another bank than the one
it reads in that cycle. The weight store answers two cycles after ``wt_rd_en``, and each lane's
twiddle table one cycle after ``tbl_rd_en``.

A word holds two samples. Sample 0 has I in [15:0] and Q in [31:16], sample 1 has I in [47:32]
and Q in [63:48], all two's complement.

Word placement
--------------

Positions are numbered in the half-length transform of the lanes. The FFT runs the lane
transform of H = N/2 words with radices 4, 4, 4, 4 and a last radix R, which is 4 at 2048 and 3
at 1536. Position w = R u + l, with u from 0 to 255 and l from 0 to R - 1, is stored at address u
of bank (l + digit sum of u in base 4) mod 4.

.. list-table::
   :header-rows: 1

   * - Content
     - Bank
     - Address
   * - Time samples 2w and 2w+1 (fill, before the FFT)
     - (w mod R + s4(w div R)) mod 4
     - w div R
   * - Lane output k of the FFT lanes (k from 0 to H - 1)
     - (k div 256 + s4(k mod 256)) mod 4
     - rev4(k mod 256)
   * - Bins 2m and 2m+1 after the FFT
     - as lane output k = c(m, H)
     - as lane output k = c(m, H)

Here s4 is the sum of the base-4 digits, rev4 reverses the four base-4 digits of an 8-bit value,
and c(m, M) = 2m for m < M/2 and 2m - M + 1 otherwise. The cross pass writes bins 2m and 2m+1
into the word of lane output 2m, and bins 2m + H and 2m + H + 1 into that of 2m + 1, so adjacent
bins share a word.

Subcarrier k of the carrier (NPRB = 100 or 75) is bin (k - 6 NPRB) mod N, which the rotation
makes exact. Subcarriers 12 p0 + 2j and 2j + 1 of a section starting at PRB p0 are therefore bin
pair m = (6 p0 - 3 NPRB + j) mod H. An inverse step works on the section's own positions j = 0
to 6P - 1, which are these bin pairs wherever they lie. Its lane transform has radices (in pass
order) 5 for each factor 5 of 6P, 3 for each factor 3, 2 for an odd power of two and 4 for the
rest. After it, position j holds lane output t = sum of d_i times the product of the earlier
radices, where d_i are the digits of j (the first pass's digit having the largest stride), and
time samples 2q and 2q + 1 sit at the position of lane output c(q, 6P).

Drain addresses
---------------

The drain reader in the section sorter reads each section's pairs in natural order, subcarriers
12 p0 + 2j and 2j + 1 of a PUCCH or SRS section, or time samples 2j and 2j + 1 of a despread
PUSCH section. ``drain_address`` gives the word of each pair without a division. It counts the
pairs with a mixed-radix counter in the digit-reversed weights of the inverse transform, so each
step adds one of seven deltas of the section to the position. A subcarrier section steps by one.
A short pipeline then turns the position into the bin pair and its word as in the table above.
``model/addressing.py`` has the same map (``pair_word``).

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Function
   * - ``setup``
     - 1
     - Section fields valid in this cycle
   * - ``n1536``, ``time_domain``
     - 1, 1
     - Carrier, and 1 for a despread PUSCH section
   * - ``prb_start``, ``prb_count``
     - 7, 7
     - Section
   * - ``ready``
     - 1
     - ``bank`` and ``address`` hold the word of the next pair
   * - ``advance``
     - 1
     - That pair is read, only while ``ready``
   * - ``bank``, ``address``
     - 2, 8
     - Word of the next pair, from registers

The counter runs four pairs ahead of the output, so a read takes the word in the cycle it is
issued and the reader can read one pair in every cycle. After a setup the generator derives the
deltas and fills its pipeline, and ``ready`` rises at most 11 cycles later (81 PRBs, six digits).
The tile's unit bench checks every pair of every section placement of both carriers against the
model, with random gaps between reads.

Pass schedules
--------------

Every pass reads each word of its transform once and writes it once, in place. In pass i of a lane
transform a butterfly combines the r positions that differ in digit i. The engine reads the
butterfly's elements in a row, element digit fastest, then the lower digits in order (so the twiddle
index k advances by one each butterfly), then the upper digits. The factorization is decimation in
time: before the butterfly, pass i multiplies each element by exp(-j 2 pi d_i t_i / (r_i R_i)), with
+j in the inverse. Here d_i is the element's digit i, R_i the product of the radices of the earlier
passes, and t_i the sum of each earlier digit times the product of the radices before it. The first
pass has unit twiddles, so its multipliers apply the rotation (FFT) or the weights (inverse).

.. list-table::
   :header-rows: 1

   * - Transform
     - Passes, radix
     - Words a pass
   * - FFT 2048
     - rotation 4, twiddle 4, 4, 4, 4, cross 2
     - 1,024
   * - FFT 1536
     - rotation 4, twiddle 4, 4, 4, 3, cross 2
     - 768
   * - IDFT 576 (48 PRB)
     - weight 3, twiddle 3, 2, 4, 4, cross 2
     - 288
   * - IDFT 288 (24 PRB)
     - weight 3, twiddle 3, 4, 4, cross 2
     - 144
   * - IDFT 192 (16 PRB)
     - weight 3, twiddle 2, 4, 4, cross 2
     - 96
   * - IDFT 96 (8 PRB)
     - weight 3, twiddle 4, 4, cross 2
     - 48

The cross pass reads the words of lane outputs 2m and 2m + 1 and writes X[2m] = E[2m] + W O[2m]
and X[2m + 1] into the first and the two differences into the second. In the FFT W is
exp(-j 2 pi k / N), in the inverse exp(+j 2 pi t / 12P).

Bank schedule
-------------

A butterfly's outputs enter a write queue of six words, from which the first may be written 18
cycles after the butterfly's last read was decided. In every
cycle the engine reads the next word and writes the oldest queued word whose bank differs from
the read bank, preferring one in the bank of the following read. When every queued word is in the
read bank, the read goes ahead and nothing is written, unless the queue could not take the next
butterfly (more than 6 - r words). Then the read waits a cycle (a bubble) and the oldest word is
written. A pass starts reading when every write of the previous pass is done.

In the FFT every butterfly covers r different banks, because the placement makes the bank the
digit sum, so no bubble ever occurs (``test_fft_passes_move_one_word_a_cycle``). An inverse
section's positions fall where the FFT left its bins, so their banks follow no digit rule. The
queue absorbs almost all conflicts. ``test_idft_passes_read_and_write_apart`` runs every length
at both carriers, with sections at every fifth PRB and at both ends, checks that no cycle reads
and writes one bank and that every word is read and written once, and counts the bubbles.

.. list-table:: Bubbles over all tested sections, in percent of the word reads
   :header-rows: 1

   * - P
     - Bubbles
     - P
     - Bubbles
   * - 1 to 4, 6, 8, 16, 32, 64, 96
     - 0
     - 25
     - 5.36
   * - 9, 12, 18, 24, 48, 72, 80, 81
     - below 0.2
     - 27
     - 1.84
   * - 5, 15, 30, 36, 54, 60, 90, 100
     - 0.35 to 0.86
     - 45
     - 5.45
   * - 10, 20, 40
     - 1.14 to 1.66
     - 50
     - 1.69
   * - 75
     - 2.25
     -
     -

The reference allocation has no bubble.

Pipeline
--------

Cycle d is the cycle in which the engine decides a read. Every request to the work buffer, the
weight store and the tables leaves from a register in cycle d + 1, together with the write decided
in cycle d, so the wires to the macros have a whole cycle.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - A1 to A4
     - Digit counters, position, placement, weight word, twiddle exponent, phase (one exponent x
       step product for both lanes). These stages hold while a read waits
   * - d
     - Octant folding registered. Read decision
   * - d + 1
     - Read requests of the word, the table entries and the weight word. Residual angle
   * - d + 2
     - Read data of the word, the table entries
   * - d + 3
     - Input register (bank selected). Table entry register, with the octant's swap and signs
       applied to the operands
   * - d + 4
     - Taylor correction products and signed base terms. Weight word register
   * - d + 5
     - Coefficient (twiddle or weight) registered in the generator
   * - d + 6
     - Lane input register: coefficient and sample registered again beside the multiplier
   * - d + 7, d + 8
     - Complex multiplier, half products then sums
   * - d + 8
     - Gather of the product in its butterfly slot
   * - last read + 8, + 9
     - Butterfly start for lane 0, then for lane 1
   * - start + 1 to + 8
     - Input register, pair sums, slot sums, halves of the constant products, rounded products,
       pair terms, outputs, scaling
   * - last read + 18
     - First write decision of the butterfly

The generators are placed beside their tables and the multipliers beside the data macros, on
the two sides of the middle macro column. The lane input register gives that wire a cycle of its
own. Without it, tile run 58 failed setup by 129.0 ps at global route from a coefficient register
to lane 0's multiplier, over nets of 42.2 and 58.7 um.

The multipliers split the 18-bit coefficient into 9-bit halves. The phase product takes three
exponent bits a term from the step's multiples 0 to 7, which are formed once for each job. The
butterfly's constant products are two half sums of three signed digits. So no stage holds more
than one product or a sum of about five terms.

Arithmetic
----------

All rounding is to the nearest value with halves rounded up (add half, shift right arithmetically).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - Sample in memory
     - 16-bit I and Q, two's complement integers
   * - Coefficient (twiddle, rotation, weight)
     - 18-bit I and Q, two's complement, 16 fraction bits (Q2.16). A weight (Q2.14) is shifted
       left by two
   * - Product
     - (x c + 2^13) >> 14, 21 bits with 2 fraction bits. Each component is rounded once, after
       the sum of its two products: (x_re c_re - x_im c_im + 2^13) >> 14 and
       (x_re c_im + x_im c_re + 2^13) >> 14
   * - Butterfly constant product
     - (v K + 2^14) >> 15 with K = round(c 2^15)
   * - Pass output
     - (y + 2^(s+1)) >> (s + 2), 16 bits, s the pass shift

Radix 2 and 4 butterflies are exact sums. Radix 5 uses, with s1 = x1 + x4, s2 = x2 + x3,
d1 = x1 - x4 and d2 = x2 - x3:

- y0 = x0 + s1 + s2 and a = x0 + K(-1/4, s1 + s2)
- b = K(18318, s1 - s2), e = K(31164, d1 + d2), q1 = e + K(-11904, d2), q2 = K(50425, d1) - e
- forward: y1 = a + b - j q1, y4 = a + b + j q1, y2 = a - b - j q2, y3 = a - b + j q2

The inverse transform takes the opposite sign of j. Radix 3 runs in the same structure with its
inputs in slots 0, 1 and 4 and the constants -1/2 for a, 0 for b, q1 and q2, and 28378
(sin 60 degrees) for e, so y1 = a - j e and y2 = a + j e. The inverse outputs are not divided by
the length: the exponent carries it.

Block floating point
--------------------

Each pass scales by a shift s = max(0, g - h), where h is the headroom of its input block and g
the guard bits of the pass. The headroom is 15 minus the bit length of the OR of all magnitudes
written by the previous pass (a negative component counts as its one's complement). With every
input component within 2^(15-h), the guard bits cover the worst case including rounding, so no
pass can overflow.

.. list-table::
   :header-rows: 1

   * - Pass
     - Worst growth
     - Guard bits g
   * - Rotation (radix 4)
     - 4 x sqrt 2
     - 3
   * - Twiddle radix 2, 3
     - 1 + (r - 1) sqrt 2
     - 2
   * - Twiddle radix 4, 5
     - 1 + (r - 1) sqrt 2
     - 3
   * - Cross
     - 1 + sqrt 2
     - 2
   * - Weight radix 2, 3
     - 4r (a weight reaches 2 sqrt 2)
     - 4
   * - Weight radix 4, 5
     - 4r
     - 5

The FFT's first pass takes h = 0. An inverse step's first pass takes the least headroom of the last
pass of the FFT and of the last pass of each earlier inverse step of the job, which is what the
buffer holds, so a section that overlaps an earlier despread section cannot overflow either. A reset
sets it to 0. ``done_exponent`` is the sum of the pass shifts of the step: the FFT output is the
exact DFT of the rotated input divided by 2^E, and a despread section is the unnormalized inverse
DFT (sum of X[k] w exp(+j 2 pi k n / 12P)) of its stored bins divided by 2^E.

Twiddles
--------

Each lane has one table of 256 entries at 1/2048 turn, one octant. Entry i holds
[15:0] = round(sin(theta_i) 2^16) and [31:16] = round((1 - cos(theta_i)) 2^17), with
theta_i = 2 pi i / 2048. The model writes the contents (``twiddle.table_contents``) and the ring
loads them. A twiddle exp(j 2 pi X / T) is generated as follows.

#. Phase: X times the step K modulo 2^40, negated for the forward sign, keeping the top 28
   bits. X is the exact index modulo T, and T is 2N for the FFT (rotation exponent 2w + lane,
   twiddle exponents in units of 1/2N) and 12P for the inverse. K = round(2^40 / o) >> v for
   T = o 2^v with o odd, which is within 1.5 of 2^40 / T. The ten odd parts of 12P
   (3^i 5^k) give a small table in ``engine_address``.
#. Rounded index: I = (phase + 2^16) >> 17 modulo 2048, and the residual r = phase - I 2^17,
   within plus or minus 2^16 (units of 2^-28 turn).
#. Folding at pi/4: octant o = I div 256 and i = I mod 256. An odd octant reads entry 256 - i and
   negates r. Entry 256 (pi/4) is the constant pair (46341, 38390), without a table read.
#. Taylor correction, with the residual angle E = (r 25736 + 2^15) >> 16 in 2^-24 rad and the
   entry's S = [15:0] and C = [31:16]: cos = (2^17 - C) 2^21 - E (S >> 2) and
   sin = S 2^22 + E 2^14 - E (C >> 3), both in 2^-38.
#. Unfolding by octant (swap for octants 1, 2, 5 and 6, cosine negated for 2 to 5, sine negated
   for 4 to 7) and rounding to Q2.16: (value + 2^21) >> 22.

The generator unfolds before it multiplies. Each output takes the formula that the swap gives
it, its sign goes into E and into the base term, and the sine's 2^14 E term goes into the high
operand of C >> 3 as C[15:10] - 128. The last stage then adds three registers (signed base with
the rounding half, high product shifted by 7, low product), which is the same sum modulo 2^41 as
the order above, so the coefficient is the same bit for bit.

The phase product is shared: lane 0 takes X times the step (zero in the cross pass, whose lane 0
twiddle is 1) and lane 1 the same plus one step in the rotation pass, where its exponent is one
more.

``test_every_twiddle_within_bound`` checks every twiddle of every length (4096 and 3072 forward,
every 12P inverse) against double precision. Before the final rounding the error is at most
8.31e-6, within the entry rounding (2^-17 = 7.63e-6) plus 1.2e-6 of Taylor residual. After the
rounding to the multiplier's 16 fraction bits it is at most 1.50e-5, within that bound plus
2^-17. A unit twiddle is exactly 65536.

Cycle budget
------------

A pass of W words with radix r takes W + 17 + r cycles from its first read decision to the cycle
after its last write decision, plus its bubbles and a cycle or two when words wait in the queue
at its end. A step adds 13 cycles from the command to the first read decision (seven set-up
cycles for the factors, radices, phase step and strides, and the address pipeline) and one cycle
for the last write to go out before ``done``. The next step may be taken in the cycle of
``done``.

.. list-table:: One 20 MHz AxC symbol with the reference allocation
   :header-rows: 1

   * - Step
     - Pass cycles
     - Step cycles
   * - FFT 2048
     - 5 x 1,045 + 1,044
     - 6,283
   * - IDFT 576
     - 310 + 308 + 308 + 309 + 309 + 310
     - 1,868
   * - IDFT 288
     - 166 + 4 x 165
     - 840
   * - IDFT 192
     - 116 + 115 + 117 + 117 + 115
     - 594
   * - IDFT 96
     - 4 x 69
     - 290
   * - Total
     -
     - 9,875

Six AxC symbols take 59,250 cycles against the limit of 60,268. ``test_reference_symbol_budget``
prints this derivation, and the unit bench measures the same counts on the RTL. The 1536-point
FFT takes 4,746 cycles.

The lane input register costs one cycle in each of the 26 passes of the reference symbol, and
the queue's end adds four more, so the symbol takes 30 cycles more than the 9,845 it took
without it.

Lanes
-----

.. list-table::
   :header-rows: 1

   * - LANES
     - Build
     - Cycles for the reference symbol
   * - 2
     - Two twiddle generators and tables, two complex multipliers, one shared butterfly
     - 9,875, so six AxC symbols take 59,250
   * - 1
     - One twiddle generator and table, one complex multiplier, the shared butterfly. Every word
       is read twice, and the lane takes its even sample on the first read and its odd sample
       on the second, one sample a cycle. The even read of the cross pass takes exponent 0
     - 19,124, so three AxC symbols take 57,372
   * - 3
     - As LANES = 2. The third table port is idle (``tbl_rd_en[2]`` low)
     - 9,875, so nine AxC symbols take 88,875

LANES = 1 and 2 meet the symbol period for their three and six AxC. The work-buffer port moves
one word (two samples) a cycle, so a third lane has no data to work on, and LANES = 3 cannot
serve nine AxC within the period. It elaborates and computes the same results as LANES = 2.

Verification
------------

.. list-table::
   :header-rows: 1

   * - Check
     - What it shows
     - Result
   * - ``model/tests/test_addressing.py``
     - Placement and pair map cover the buffer once. Every pass of both FFTs and of every
       inverse length reads and writes one word a cycle in different banks, bubbles counted.
       A naive placement fails the check. Reference budget
     - Pass, 9,875 cycles a symbol
   * - ``model/tests/test_twiddle.py``
     - Table format, every twiddle of every length against double precision, a bad entry fails
     - Pass
   * - ``model/tests/test_engine.py``
     - FFT 2048 and 1536 against numpy, every inverse length against a double-precision DFT,
       sections across the carrier centre at both carriers, full-scale tone without overflow.
       A wrong read map fails, and so does a phase step whose shift is kept in three bits
     - FFT 64 to 65 dB, inverse 54 to 68 dB
   * - ``tb/unit/engine/run.sh``
     - RTL against the model's buffers, exponents and cycle counts for 60 steps (17 FFTs at
       2048 and 1536, every one of the 34 inverse lengths at least once, 64 PRB across the
       15 MHz carrier centre), a reset in mid-job, in Verilator with random register start
       values and in a four-state simulator (Icarus)
     - Bit-exact at LANES 1, 2 and 3. LANES = 3 fails its nine-AxC budget

The unit bench loads the buffers, tables and weights from the folder ``OUT`` (``build/engine/``
by default), which ``model/engine_vectors.py`` writes, and takes the RTL from the folder ``RTL``
(``rtl`` by default). ``+corrupt`` alters one expected word to show that the comparison fails.
The 64 PRB steps fail, with every word of the section wrong, on an engine that keeps the phase
step's shift (the power of two of 12 P) in three bits, which makes it 0 instead of 8
for P = 64.

At 15 MHz the carrier centre falls inside PRB 37, between its subcarriers 5 and 6. Bin 0 is
even, so the wrap from bin 1535 to bin 0 always falls between two words, at position
225 - 6 p0 of a section that holds PRB 37, and needs no case of its own in the placement.

Size and timing estimate
------------------------

We synthesized the engine alone with the tile's synthesis settings (hierarchical, slow corner,
LVT and RVT, the flow's list of cells not to use) and timed the netlist at 888.9 ps with ideal
wires and clock. These are estimates from synthesis only. Nothing was placed.

.. list-table::
   :header-rows: 1

   * - Block
     - Cells
     - Area (um2)
   * - ``fft_engine`` at LANES = 2
     - 68,513
     - 8,433
   * - of which ``butterfly``
     - 19,243
     - 2,495
   * - of which each ``complex_multiplier``
     - 8,940
     - 1,057
   * - of which each ``twiddle_gen``
     - 5,598
     - 663
   * - of which ``twiddle_phase``, ``write_queue``, ``engine_address``
     - 4,269, 4,782, 4,507
     - 497, 585, 547
   * - ``fft_engine`` at LANES = 1
     - 52,462
     - 6,529

Flip-flops are 7,413 of the cells at LANES = 2. The worst setup slack is -86 ps on 109
endpoints, all in the twiddle correction, the first multiplier stage and the butterfly's last
sum. They need timing repair or one more stage each. The engine alone is larger than the plan's
estimate of 27,000 cells for the whole tile and than its cell area of about 4,860 um2, and the
tile's limit of 54,000 cells cannot hold it. The two complex multipliers and two twiddle
generators that two samples a cycle need take about 3,400 um2 by themselves.
