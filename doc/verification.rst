Verification
============

The top-level testbench checks ``ulsc_top`` at its ports. It is written from the interface
specification, not from the RTL, and takes its stimulus and expected output from the cases that
the system model writes (system model notes, section "Case files"). A run passes only when every
expected section has arrived bit-exact, nothing else has left the egress port, every ring
response and register value is right and no port rule was broken. Its last line is then
``BENCH PASS``. A run ends at its first error, which it prints with its cycle number, then
``BENCH FAIL`` with the same text.

Testbench
---------

The bench is ``tb/ulsc_tb.sv`` (module ``ulsc_tb``) with its packages ``tb/ulsc_tb_pkg.sv``
(sizes, flags, register addresses) and ``tb/ulsc_fault_pkg.sv`` (macro faults and the table
preload). The design is instantiated once as ``dut`` with its default parameters. The bench uses
no DPI, writes no file and never looks inside the design.

Stimulus:

- ``clk`` runs at ``+period_ns`` (888.9 ps by default) and ``ring_clk`` at 4 ns with an odd
  start offset, so the two drift against each other.
- Ring requests are sent as seven-byte frames, and the next one waits for the response. The
  configuration writes of ``config.mem`` go first and must all answer ``OK``. The carriers come
  first. Control words start with the first table write, since nothing on the control port
  touches the tables, and bursts wait for the whole configuration.
- The twiddle tables are written over the ring only in ``mixed`` and ``mbist``. Every other
  case with traffic gives the table contents in ``tables.mem``, and each lane table model takes
  them before the first clock edge, as the 257 ring writes would have left them. This saves
  about 32,000 cycles in each of those runs. ``mixed`` runs jobs of both carrier sizes on every
  tile with the tables that the ring wrote, and ``mbist`` writes them again after MBIST.
- Bursts are offered as fast as ``in_ready`` allows, with the idle cycles and flags of
  ``bursts.mem``. Control words follow ``control.mem`` and its burst gates, and a word marked
  to hold also waits for the core reset of its burst. While valid is low, the data, tag and
  flag inputs carry noise.
- ``eg_ready`` is high, except in the backpressure run, where a seeded generator holds it high
  or low for 1 to 16 cycles at a time with an occasional stall of 400 cycles, and in
  ``short_sections``, where it is high in about one cycle in ten at random.
- Sequence inputs (``rst_n``, ``ring_rst_n``, ``mbist_mode`` and the ring inputs) change on the
  falling edge of their clock. ``mbist_mode`` is a static pin, so it changes only inside a core
  reset.

Checks:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Rule
   * - Sections
     - Each egress section is compared, header and every payload beat with ``eg_first`` and
       ``eg_last``, against the next expected section of its AxC. Tiles may interleave, but the
       sections of one AxC keep their order. A section with no expected one left, a header
       inside a section and a beat outside one are errors
   * - Completeness
     - Every expected section must arrive. Once the inputs are done, 40,000 cycles without an
       egress beat end the run with the missing sections listed
   * - Egress hold
     - While ``eg_valid`` is high and ``eg_ready`` low, ``eg_valid``, ``eg_data``, ``eg_first``
       and ``eg_last`` must hold
   * - Closed ports
     - ``in_ready``, ``ctl_ready`` and ``eg_valid`` are low at every rising edge of ``clk`` at
       which ``rst_n`` is low, at the three edges after it rises and while ``mbist_mode`` is high
   * - Ring responses
     - Every response echoes the request's write, broadcast, node and address fields, carries
       zero data for a write and for an error status, and is seven bytes long. A response
       without a waiting request is an error
   * - Registers
     - After the traffic, every line of ``registers.mem`` is read and compared (or printed, if
       so flagged) with status ``OK``. These are the spine ``ID`` and counters and, for every
       tile, ``CARRIER``, the counters and ``STATUS``. A tile's ``ID`` and ``TABLE_ADDR`` do not
       change with traffic and are read only in ``mbist`` and ``ring``
   * - Watchdog
     - 400,000 cycles for the workload run and 250,000 for the others (``+watchdog=N``)

Burst flags
-----------

The system model notes define bits 0 to 5, and bit 6 is described here. The bench carries the
flags out as follows.

- Drain (bit 1). Before the burst's idle cycles, the bench waits until every expected section
  of earlier bursts has arrived.
- Core reset (bit 2). When half the beats are accepted, the driver stops offering beats. Once
  every control word gated up to this burst is accepted, up to the first word marked to hold,
  and an egress section is under way (or 20,000 cycles have passed), the bench applies the
  shortest legal core reset of four cycles right behind a ring read of tile 7, which must
  answer ``CORE_RESET``. It then sends the held words and waits for a cycle in which the port
  holds one back (``ctl_valid`` high, ``ctl_ready`` low), which an open port does only while
  its skid register is full. A run in which this never happens within 2,000 cycles fails. From
  the next falling edge it holds ``rst_n`` low for at least 48 cycles while a ring read is sent
  whole inside the reset, which must answer ``CORE_RESET`` before the release. The driver
  offers the rest of the burst from the start of that reset, as an upstream that is not reset
  would. The first byte of a ring read of the spine ``ID`` follows the release in the next
  ``ring_clk`` cycle, and it must be served.
- Short core reset behind a ring request (bit 3). As bit 2, with only the four-cycle reset
  right behind the last byte of a ring read of tile 7, which must answer ``CORE_RESET``.
- Ring reset inside a frame (bit 4). At the half point, ``ring_rst_n`` falls for four
  ``ring_clk`` cycles after the third byte of a ring read, and traffic continues. The lost read
  must not be answered. The first byte of the next read follows the release in the next
  ``ring_clk`` cycle, and it must be served.
- Ring reset while a response is awaited (bit 5). As bit 4, with the reset one cycle after the
  last request byte.
- Table write while the engine runs (bit 6). When the last beat of the burst is accepted, the
  bench reads ``TABLE_ADDR`` of the burst's tile, writes ``TABLE_DATA``, which must answer
  ``BUSY``, and reads ``TABLE_ADDR`` again, which must not have moved. The tile has just taken
  a whole burst, so its engine holds a job for thousands of cycles. The write aims at entry 0,
  which the transforms read. In a trial run of ``mixed`` with the same write sent before the
  traffic, when the engine was idle and the write was done, the sections of both AxC of tile 0
  failed, so a refused write that is done after all shows.

A core reset may lose the sections that the model marks with phase 0. At each core reset the
bench drops the phase-0 sections of the bursts up to the one in flight that have not fully
arrived, including one cut in the middle, and counts them as lost. All others must still
arrive.

Macro models and faults
-----------------------

``tb/models`` holds our own simulation models of ``fakeram_256x64``, ``fakeram_256x128`` and
``fakeram7_256x32``, with the kit's ports. A write replaces the word (the kit's model ORs it
in), the read data appear after the clock edge, and a write returns the old word. The contents
start random, and the output changes every cycle in which ``ce_in`` is low, so no logic may rely
on a held read.

The lane table model also takes the table that the bench preloads through ``ulsc_fault_pkg``,
one clock edge after the power-up reset ends. Registers without a value may write the macros at
the clock edges before reset has acted, so a preload at time zero was overwritten from random
and all-ones starts (the sign-off's gate-level runs, and the RTL bench with
``+verilator+rand+reset``); taken after reset, it passes from both, as the ring writes would.

Each model registers its instance path at time zero. A fault in ``ulsc_fault_pkg`` is a stuck
bit at one address of every model whose path contains a given fragment, and the MBIST run
checks that each fragment matches exactly one model. The fragments follow the macro numbering
of the interface specification (data bank ``4b + k``, weight banks 12 and 13, tables 14 and
15) through the instance names of the tile.

After each MBIST run the bench reads ``MBIST_CYCLES`` and every tile's ``MBIST_PASS`` over the
ring, then ``MBIST_FAIL_ADDR`` of each macro that fails or should fail and of every macro of
tiles 0 and 7, and prints what it read, one line for each macro:

.. code-block:: text

   MBIST clean cycles 2566 limit 12000
   MBIST clean tile 0 macro 5 pass
   MBIST faults tile 0 macro 3 fail first 0xb4

``make mbist-report`` runs ``mbist`` and turns these lines into the table of the run record
"MBIST results". It fails unless all 256 lines are there, both cycle counts are within 12,000,
every macro passes the clean run and the run ends with ``BENCH PASS``. Its bad input, the log
of a failed run without the per-macro lines, is one of the ``targets-bad`` cases.

Runs
----

Each run is one ``+test`` entry (twelve, the most that the sign-off allows) and reads
``tests/cases/<test>/``.

.. list-table::
   :header-rows: 1
   :widths: 16 58 26

   * - Run
     - What it checks
     - Covers
   * - ``workload``
     - Two symbol periods of all 48 AxC in radio order with ``eg_ready`` high. Prints
       ``FIGURE symbol_cycles``, the cycles from the last egress beat of the first period to the
       last of the second, and ``FIGURE cycles`` for the whole run
     - R1, R2, R12, throughput goal
   * - ``mixed``
     - 15 and 20 MHz carriers in symbol 6 (short prefix) and symbol 7 (long prefix), PUSCH of
       many lengths, SRS, sections across DC, on every tile with the tables written over the
       ring. A ``TABLE_DATA`` write to tile 0 while its engine runs (burst flag 6)
     - transform lengths, prefix lengths, table load, table write while busy
   * - ``errors``
     - Bad tag, short burst, missing, late and incomplete descriptor sets, malformed messages,
       early descriptors, with their counters. A section outside the carrier for every tile
       (``DESC_BAD``), a message cut by a malformed header with a second malformed header
       right behind it (three ``CTL_BAD`` in two words), a descriptor for subframe 10 and a
       burst four beats too long for tile 0, and a flood of 18 stale descriptors of AxC 0 that
       meets the sweep at an FFT end, some held and some arriving during it
     - R3, R14
   * - ``swap``
     - Weight swaps across the subframe wrap, a write to the current bank
     - R4, R10
   * - ``weights_one``
     - The weights of one AxC changed alone. Every tile holds 24 descriptors at once. Tile 0
       then holds a final descriptor of AxC 16 in slot 24 while a job of AxC 16 without
       descriptors is released empty
     - R7
   * - ``backpressure +seed=1``
     - Random ``eg_ready`` and the egress hold rule
     - egress handshake
   * - ``core_reset``
     - Core reset alone in mid-traffic (cutting an egress section, and a control message whose
       words wait in the control path while the port holds the next one back), behind a
       waiting ring access and around a whole ring access, the closed ports, an access in the
       first cycle after the reset
     - R5, R11, R13, reset alone
   * - ``ring_reset``
     - Ring reset alone inside a frame and while a response is awaited, core traffic of three
       symbols undisturbed, an access in the first cycle after the reset
     - R5, reset alone
   * - ``mbist``
     - ``MBIST_CTRL`` answers ``BUSY`` with ``mbist_mode`` low. With it high the ports refuse
       the traffic offered to them. A clean run and a run with stuck bits in eight macros of
       every kind in six tiles (two in one macro, three in another), checking
       ``MBIST_STATUS``, ``MBIST_PASS``, ``MBIST_FAIL_ADDR`` and ``MBIST_CYCLES`` against
       12,000. Prints ``FIGURE mbist_cycles`` of the clean run, and for each run its cycle
       count and one line for every one of the 128 macros. A write of 1 to ``BAD_TAG``
       with ``mbist_mode`` still high must leave ``MBIST_STATUS`` at done. Then
       ``mbist_mode`` low, a core reset, the tables written over the ring again, and the case's
       jobs, one of AxC 0 and a tone section of 80 PRBs on AxC 7 (see Mutants). The registers
       after them include ``MBIST_PASS`` of every tile and ``MBIST_FAIL_ADDR`` of four faulty
       macros, which the reset must have cleared
     - MBIST target
   * - ``ring``
     - No traffic and no table load. After the case's registers: spine and tile ``ID``,
       ``CARRIER`` read back, a broadcast write answered once and seen in every tile,
       ``TABLE_ADDR`` and its increment, counters cleared by a write, ``STATUS``,
       ``BAD_ADDRESS`` for unknown addresses and nodes, ``BUSY`` for ``MBIST_CTRL``, and a
       request sent before the previous response dropped without an answer
     - register ring
   * - ``short_sections +seed=1``
     - Sections of one and two PRBs, and a few of three, from six AxC while ``eg_ready`` is
       high in about one cycle in ten. Every section must leave with its own header
     - egress sections
   * - ``held_messages``
     - Descriptors of an AxC without bursts beside a live AxC of tile 0, stale at its next job.
       On tile 1, swaps taken at the FFT end of a job without PUSCH and of another AxC, before
       PUSCH jobs 75 symbols after them, and a swap that a job exactly 70 symbols after it
       leaves pending. On tile 0, a PUSCH job of local AxC 5 three symbols behind its pending
       swap keeps the old bank, and its job at the swap's symbol takes the new one
     - descriptor matching, weights and swaps

R6 (lane counts 1 and 3) needs a parameter override, which the top-level bench does not make.
It is left to the engine's own bench. R8 and R9 are covered by a model test and the floorplan
check.

Where the interface specification leaves a choice, the bench takes the one below.

- ``MBIST_FAIL_ADDR`` of a passing macro is checked only in bit 8. For a failing macro the bench
  expects the first failing address in time. March C- reads 0 in ascending order first, so this
  is the lowest stuck-at-one address, or the lowest stuck-at-zero address if the macro has no
  stuck-at-one bit. Macro 3 of tile 0 has a stuck-at-zero bit at 0x21 and stuck-at-one bits at
  0xB4 and 0xE0, so its first failing address is neither the lowest nor the last.
- ``MBIST_STATUS`` must show running at least once before it shows done.
- Reserved bits of ``MBIST_PASS`` are not checked.
- A broadcast write is sent with node 1.

Checks inside the design
------------------------

Three checks read signals inside ``ulsc_top`` or run a unit alone, which the sign-off's bench
may not, so they run outside it. CI also runs the ring bench (``tb/unit/ring/run.sh``, with its
core reset sweeps), the tile's unit bench and its deadline bench (``make unit-ci``). The deadline
bench finds, at one and two lanes and either carrier, the last cycle after a burst's last beat at
which the job's final descriptor is still in time, and fails if a figure differs from the table in
the integration notes. Run with a wrong expected figure (``DEADLINE_ARGS_2=+expect_20=6285``), it
fails.

- Egress latency (design review R17). ``tb/ulsc_latency_tb.sv`` wraps the bench and feeds each
  tile's ``dout_valid`` and ``dout_ready`` to ``tb/egress_latency_check.sv``. Every beat,
  headers included, must be sampled on ``eg_valid`` within three edges of the edge that loaded
  it into its tile's output register, or one edge after the port took the beat ahead of it,
  whichever is later. A miss is an error of the run. ``make -f tb/bench.mk latency`` runs
  ``workload`` and ``backpressure +seed=1`` with it. ``make port-stages`` runs the same check on
  the spine with stand-in tiles that send each pair's sections in both orders after gaps of 0 to
  6 cycles, both tiles' headers at once, and all pairs with random lengths, gaps and
  back-pressure.
- Reset copies (design review R18). ``tb/unit/reset/run.sh`` synthesizes ``reset_sync`` and
  ``reset_dist`` to kit cells and simulates them in Icarus with a flop model whose output stays
  unknown until the next edge when its D input changed within 20 ps before the edge, while a
  flop that samples an unknown takes a random value. ``rst_n`` pulses of one and three cycles at
  eight offsets from the clock edge, eight times each, must reset all five copies alike or none,
  and a pulse of three cycles or away from the edge must reset them. ``make reset-bad`` runs it
  on the frozen synchronizer, which fails.
- Tile control port in MBIST mode. The spine holds ``ctl_ready`` low while ``mbist_mode`` is
  high, so the top-level ports cannot show a tile whose ``dsc_ready`` rises then. The tile's
  unit bench (``make -C tb/unit/tile tile``) raises ``mbist_mode`` three cycles into a reset,
  releases the reset ten cycles later with a ``SECTION`` header offered on ``dsc_*``, and
  requires ``din_ready``, ``dsc_ready`` and ``dout_valid`` low in each of the next 20 cycles.

Running
-------

``tb/bench.mk`` builds the bench with Verilator (``--binary --timing``, ``BENCH_JOBS`` build
jobs, four by default) into ``build/bench/`` and runs it from the repository root:

.. code-block:: sh

   make -f tb/bench.mk run TEST=workload
   make -f tb/bench.mk run TEST=backpressure EXTRA=+seed=2
   make -f tb/bench.mk runs

The last target prints the wall time and figures of every run, then the sum of the times and of
the cycles. Plusargs: ``+test``, ``+cases`` (default ``tests/cases``), ``+seed``, ``+watchdog``,
``+max_errors`` (default 1, after which the run stops) and ``+flip_expected=N``, which inverts
bit 0 of expected beat N. A run with it fails at that beat even on a correct design, which shows
that the comparison can fail. The faulty MBIST half does the same for the MBIST checks.

``make signoff-coverage`` runs the sign-off's coverage check at both levels, each into its own
folder under ``build/coverage``, so that it can run beside the other function checks.

Results
-------

The runs below were made by the bench check of ``signoff run signoff/ulsc_top.toml --only
lock,design,bench,coverage,mutants -j 6`` on commit df3f27c (the tile RTL of commit 88d2a9c and
the tone section of ``mbist``). The check runs the ten runs one after the other, here on a
machine shared with other jobs. The same runs passed in the check of
``ulsc_tile`` with the same cycle counts, in 99 s together. A run's time varies by about 20%
with the machine's load, and the cycle counts do not vary. The runs must be repeated whenever
the RTL or the cases change.

.. list-table::
   :header-rows: 1
   :widths: 20 12 16 12 40

   * - Run
     - Result
     - Cycles
     - Time (s)
     - First error
   * - ``workload``
     - pass
     - 139,734
     - 16.8
     -
   * - ``mixed``
     - pass
     - 70,445
     - 8.3
     -
   * - ``errors``
     - pass
     - 78,234
     - 9.2
     -
   * - ``swap``
     - pass
     - 111,927
     - 14.2
     -
   * - ``weights_one``
     - pass
     - 92,544
     - 10.6
     -
   * - ``backpressure``
     - pass
     - 42,382
     - 5.4
     -
   * - ``core_reset``
     - pass
     - 76,098
     - 9.5
     -
   * - ``ring_reset``
     - pass
     - 51,382
     - 6.0
     -
   * - ``mbist``
     - pass
     - 75,607
     - 9.0
     -
   * - ``ring``
     - pass
     - 27,770
     - 3.1
     -
   * - all
     - 10 of 10
     - 766,123
     - 92
     -

The runs ``short_sections`` and ``held_messages`` test the RTL of commit 7258ddf. In the bench check of ``signoff
run signoff/ulsc_top.toml --only design,bench -j 4`` on commit ce3ee55 all twelve runs passed,
the ten above with the cycle counts of the table, ``short_sections`` in 26,864 cycles and
``held_messages`` in 61,765 cycles (10.0 s alone), 123 s for all twelve. The same twelve passed
with the same cycle counts in the check of ``ulsc_tile``, in 118 s. Coverage passed at both levels
in the CI run of commit 1239e6f, before ``held_messages`` took its step for AxC 40 (tile 100% of
lines and branches, top 99.96% and 99.60%), and the mutant results are below.

On a copy of the tile RTL in which local AxC 5 applies its pending swap at every take of its
bank, ``held_messages`` fails at cycle 33,572 on the first payload beat of the PUSCH section of
AxC 40 in symbol 3. The case as it was before AxC 40 passes on that copy.

Every section of every case arrived bit-exact, and both MBIST runs, the clean one and the one
with faults, gave the expected pass bits and failing addresses. Neither scan nor ``test_mode``
is exercised by this bench.

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - ``symbol_cycles``
     - 59,472
     - 60,268 (goal)
   * - ``mbist_cycles``
     - 2,566
     - 12,000

The workload sends the weights of each AxC just before its first burst instead of all 48
before the first, which brings the end of the first period about 6,000 cycles earlier and
leaves the second period, and so ``symbol_cycles``, as it was.

Bench time
~~~~~~~~~~

The sign-off wants the ten runs under 40 s together. They take 92 s in the run above (103 s
earlier in this pass), so the aim is not met. The tone section of ``mbist`` added 536 cycles.
The run record "Bench run time" splits the cycles of each run into configuration, traffic and
readout, and weighs what could be cut.

The cycles fell by a quarter in this pass, from 1,026,401 to 764,410. Most of the saving is the
twiddle table load, 257 broadcast ring writes of about 125 cycles each, which every run used to
make. Only ``mixed`` and ``mbist`` still make it, and the other cases preload the table models.
The register readout after the traffic lost the tile ``ID`` and ``TABLE_ADDR`` outside ``mbist``
and ``ring``, and the 20 MHz carriers are no longer written with their reset value. ``ring``
loads no table at all, and in ``ring_reset``, which has no core reset, symbol 1 no longer waits
for symbol 0 to drain.

What is left is mostly the engines' work. The traffic of the ten runs is 552,057 cycles, 75 s at
sign-off's rate of about 7,400 cycles a second, before any configuration or readout. The aim
needs a design that simulates at least twice as fast in sign-off's single-threaded build, or
fewer and shorter tests.

Coverage
~~~~~~~~

The coverage check of the same two sign-off runs on commit df3f27c (``make signoff-coverage``
runs the same check alone at both levels), with all ten runs on the same RTL and bench as the
results above. The check counts lines and branches (both arms of each ``if`` and ``?:``, each case
item) over all runs, a module's instances as one, and wants 90% of each.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Points excluded
   * - ``ulsc_tile``
     - 100% (1,908 of 1,908)
     - 100% (740 of 740)
     - 4 of 983
   * - ``ulsc_top``
     - 99.96% (2,408 of 2,409)
     - 99.59% (982 of 986)
     - 6 of 1,274

Both configurations exclude the points below, each with its reason. Without the exclusions the
check read 99.84% and 99.59% (tile) and 99.37% and 99.07% (top) earlier in this pass, so neither
level needs them to pass.

- The default step of the job controller. The step register holds one of seven codes, and no
  input leads to the eighth.
- The wait of the job controller's match step for the descriptor store. A sweep starts only
  with a match and ends 34 cycles later, while the next match waits for a whole FFT. The
  mutant that takes this wait away survives for the same reason.
- The tile's answer to a control message of unknown type. The spine drops such a message before
  it reaches a tile.
- The ring master's time-out, at the top level only. Every node and station passes a frame on
  within a fixed number of cycles, and no input stops the internal ring.

What stays unreached at the top is two ring bridge branches that need an eight-byte frame or a
request meeting a reset event in a narrow window, the ring master's answer to a write to an
unknown spine address, and the saturation of ``MBIST_CYCLES``, which a run whose
``mbist_mode`` falls outside a core reset could reach. The interface specification defines none
of these cases.

Mutants
-------

Sign-off draws mutants of the tile (in ``u_tile0`` of this bench) and of the top. The tests
below were added for mutants that the earlier cases missed.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Mutant
     - Test
   * - MBIST first failing address kept at the last failure
     - Macro 3 of tile 0 fails first at 0xB4, later at 0xE0 and at the lower 0x21
   * - Stale drops owed when a sweep kill and a stale arrival meet more than once
     - The stale flood of ``errors``, with ``DESC_STALE`` 18 on tile 0
   * - Long cyclic prefix taken for symbol 6 instead of 7
     - ``mixed`` in symbols 6 and 7 at both carriers
   * - MBIST done of a tile not cleared by a core reset
     - ``MBIST_PASS`` of every tile read after the closing core reset of ``mbist``
   * - ``DESC_BAD`` lost in one tile
     - A section outside the carrier for every tile in ``errors``
   * - A pending ``CTL_BAD`` pulse lost behind a second malformed message
     - The cut message with two malformed headers in ``errors``
   * - A stuck symbol bit in slot 19 of the descriptor store
     - ``weights_one`` with 24 descriptors in tile 0, symbol 0 in the upper slots
   * - The clock gate of slot 18 of one tile's descriptor store never opening
     - ``weights_one`` with 24 descriptors in every other tile too, for symbols 3 and 2
   * - Slot 24 of the descriptor store always taken as a candidate of a match
     - ``weights_one`` with a final descriptor held in slot 24 of tile 0 while a job without
       descriptors ends its FFT, which must count ``JOB_EMPTY``
   * - The ring master's decode of ``MBIST_CTRL`` taken for every spine write
     - ``mbist`` writes 1 to ``BAD_TAG`` with ``mbist_mode`` high, and ``MBIST_STATUS`` must
       stay at done
   * - A pending swap of local AxC 5 applied by any job of its AxC, whatever the job's symbol
     - In ``held_messages`` the job of AxC 40 in symbol 3, behind its swap for symbol 6, must
       keep bank 1
   * - Bit 6 of the real correction product of tile 7's first twiddle generator stuck at 1
     - ``mbist`` ends with a PUSCH section of 80 PRBs on AxC 7 whose subcarriers carry one tone
       (below)

The tone section answers a mutant of the twiddle generator that random data cannot show. The
generator's high correction product enters the coefficient's sum at weights from 2^-31 up, so
bit 6 stuck at 1 adds 2^-25 whenever that bit is 0, and the coefficient, rounded at 2^-17,
moves by one LSB only when the sum lies within 2^-25 below a rounding point. Over every twiddle
of both FFTs and of every despread length, lane 0 meets this once: exponent 214 of the
960-point despread of 80 PRBs, in its last radix-4 pass, where the real part becomes 11,099
instead of 11,098. With random data that LSB was lost in the rounding of the later passes and in
the nine-bit block floating point of the output. The tone section makes the despread an impulse
at position 253, so the butterfly that uses this twiddle takes inputs near full scale, while
every other PRB block stays near zero with a block exponent of 0 and shows a change of one LSB.
The tone's position, phase and level were chosen on the model with the stuck bit added to its
twiddle sum, a probe outside the repository, in which 10 of 48 settings changed the section.
In the mutant's own run of ``mbist`` on the sign-off's mutant bench, beat 137 of the section
differed, and the run failed there.

With these tests both mutant checks pass, at the tile and at the top, with the results below.
They first came from ``signoff run signoff/ulsc_top.toml --only lock,design,bench,coverage,mutants
-j 6`` and the same for ``ulsc_tile``, on 23 December 2026 on commit df3f27c, which holds the tile
RTL of commit 88d2a9c (the lane input register and the twiddle unfolding). On the RTL of commit
7258ddf the draws changed. The top's check in the CI run of commit 1239e6f caught 26 of 30 and 17
of 20, with the same survivors, the address generator's renumbered from 102 to 101. The tile's
check on commit 1239e6f left a new survivor, 9 (the take term of local AxC 5's swap rule stuck at
1), which the longer ``held_messages`` catches: ``signoff run signoff/ulsc_tile.toml --only
mutants -j 4`` on commit 7baec9e caught 29 of 30 and 19 of 20 with the survivors below. A trial
of the CI check (``.ci/run`` on a clean clone with an empty home) of commit e800ab6, which holds
the RTL and cases of commit 7baec9e, gave the same at both levels: the tile 29 of 30 and 19 of 20
(survivors 17 and 92), the top 26 of 30 and 17 of 20 (survivors 10, 14, 26, 28, 92, 100 and
101), in 28 min 8 s. Before the tone
section, the top's check on the same RTL caught 25 of 30 and 17 of 20, with survivor 11 the
twiddle bit above. The tile's draw, all in ``u_tile0``, is that of the earlier runs on this
RTL. Its list also holds three mutants that the sign-off proved equivalent and one that it set
aside by rule as a change of a RAM's idle pins or unused reads, each replaced in the draw.

Commit ad6806d rewrote the butterfly's sums as adders of their own, and the draws changed again.
``make signoff-function-tile`` and ``make signoff-function-top`` (``--only
lock,design,bench,coverage,mutants -j 3``) on that commit, on 26 December 2026: the tile caught
29 of 30 and 19 of 20 (survivors 18 and 92), the top 27 of 30 and 17 of 20 (survivors 10, 14
and 29, and 92, 99 and 100). Every survivor is one of the earlier list under a new number:
the tile's ring node read word is now 18 (was 17), and at the top the event synchronizer is 29
(was 26), the control port's skid valid 99 (was 100) and the address generator's AxC 100 (was
101). The MBIST arming mutant (28) is no longer drawn. The tables give this last run.

.. list-table:: Tile-level mutants, last run
   :header-rows: 1

   * - Draw
     - Caught
     - Bar
     - Survivors
   * - All modules
     - 29 of 30
     - 26
     - 18, reset value of the ring node's read word (proved)
   * - Control logic
     - 19 of 20
     - 14
     - 92, match step of the job controller taken with the descriptor store not ready (argued)

.. list-table:: Top-level mutants, last run
   :header-rows: 1

   * - Draw
     - Caught
     - Bar
     - Survivors
   * - All modules
     - 27 of 30
     - 26
     - 10, bit 23 of a butterfly adder input in tile 4; 14, a lane table enable of tile 1
       stuck at 1; 29, the second stage of the ring bridge's event synchronizer without its
       ring reset (all argued)
   * - Control logic
     - 17 of 20
     - 14
     - 92, reset value of a weight read valid in tile 2 (argued); 99, the control port's skid
       valid without its core reset (proved); 100, the address generator's AxC taken outside
       its start in tile 0 (argued)

No input can show these survivors at the ports. Two are proved with ``make formal``, which we
ran again on this RTL, and the others are argued from the RTL below, not proved.

Proved. A mutant of the reset value of a tile ring node's read word is never read, since the
word is loaded from the request at byte 2 of every frame before bytes 3 to 6 can send it, and
the node's selection is reset with it. ``make formal`` proves this on the node's RTL: after a
common reset, a node with any reset value of its read word gives the same outputs as the
original in every cycle (``tb/formal``, property-directed reachability). The same proof fails on
a node without the load at byte 2.

A control port whose skid valid is not cleared by a core reset is proved harmless the same way.
A reset of two cycles or more clears the skid anyway, because the port's output register is
reset in the first cycle and the skid then empties into it. A pulse of one cycle, shorter than
the legal width but passed on whole by the synchronizer, can leave the skid valid set. Its word
is reset to zero with it, though, and has no ``ctl_first``, so the parser, which is reset too,
drops it like the rest of a cut message. Nothing reaches a tile or a counter. ``make formal``
proves this with the skid valid free in every reset cycle. After a common reset, that parser
gives the same ``ctl_ready``, the same ``CTL_BAD`` events and the same descriptor transfers as
the original, for any ``dsc_ready`` and pair resets. A second proof shows that a tile's message
decoder gives the same outputs, ``dsc_ready`` included, whatever the descriptor bus carries
while its valid is low. The descriptor buses feed only the decoders, so no output of the top can
change. The first proof fails on a port whose skid word keeps its value through the reset, and
the second on a decoder whose skid register takes the bus word without a transfer. In a trial,
the earlier ``core_reset`` case ran on a copy of the RTL with this mutant, with fifteen
one-cycle core resets added to the bench, each while the port held words back. Three of them
left the skid valid set, and the zero word reached the parser and was dropped. ``rst_n``,
``in_ready``, ``ctl_ready``, the egress and ring outputs and the descriptor valids matched the
original RTL in all 77,008 cycles. The sign-off's own proof of this mutant was still undecided
when its time ran out, so it remains a survivor of the check.

Argued, not proved:

- Butterfly (10). Bit 23 of the input ``p1_real`` of an output adder flips only bit 23 of the
  24-bit sum. The scaled output takes bits 1 to 16 after a right shift of at most 6 (the pass
  shift, at most 5 because no guard count exceeds 5, plus the rounding bit), so no bit above 22
  reaches it.
- Lane table enable (14). Held high, it adds reads of the table whose data nothing uses. Writes
  keep their own enable, and in MBIST mode the wrapper takes the BIST enable instead. Only the
  table output of the cycle after a read reaches a coefficient that a multiplier uses, and our
  table model drives noise in every cycle without a read, so a use of unread data would already
  fail the comparison of every run.
- Event synchronizer (29). The sign-off names the reset net of the acknowledge synchronizer,
  which the event synchronizer shares, and only the event synchronizer's second stage loses its
  ring reset. The first stage is still cleared, and the second takes its zero at the next
  ``ring_clk`` edge, so a ring reset that lasts two or more ``ring_clk`` cycles inside the
  bridge leaves the same state as the original. The four cycles that the specification asks at
  the pin give at least three inside. Only a reset of one cycle inside the bridge could leave a
  stale event bit, for one cycle.
- MBIST arming (28 in earlier draws, not drawn on commit ad6806d). With ``armed[5]`` inverted in ``armed | ~done_q``, the bit is set in every
  cycle in which tile 5's done is low, as in the original, and it toggles only while that done
  stays high. The run ends on the first cycle in which every tile is armed and done. All eight
  tiles start from the bits of one ``bist_start`` register, run a March C- of fixed length that
  does not stop at a failure, and drive ``done_q`` without a station, so they finish in the same
  cycle, when ``armed[5]`` is still set. A stale done from the previous run, at a start without a core reset
  in between, falls in all tiles in the same cycle too, and the other tiles are armed only after
  it.
- Weight read valid (92). A read valid that comes out of reset high loads one word of the SRAM's
  output into the read data register, which the first real read overwrites before the engine
  takes a weight.
- Address generator start (100). A generator that takes its AxC number in every cycle but the
  start holds the same number from set-up step 1 on, where the number is first used, because
  the job controller sets it with the FFT's command and keeps it through every despread of the
  same buffer.
- Job controller match step (92 at the tile). A match step that goes ahead while the descriptor
  store is not ready changes nothing, because the store is always ready then. Its sweep ends 34
  cycles after a match, and the next match follows a whole FFT.
