Verification
============

The top-level testbench checks ``ulsc_top`` at its ports. It is written from the interface
specification, not from the RTL, and takes its stimulus and expected output from the cases that
the system model writes (system model notes, section "Case files"). A run passes only when every
expected section has arrived bit-exact, nothing else has left the egress port, every ring
response and register value is right and no port rule was broken. Its last line is then
``BENCH PASS``. Any failure prints ``BENCH FAIL`` with the first error, after the errors
themselves with their cycle numbers.

Testbench
---------

The bench is ``tb/ulsc_tb.sv`` (module ``ulsc_tb``) with its packages ``tb/ulsc_tb_pkg.sv``
(sizes, flags, register addresses) and ``tb/ulsc_fault_pkg.sv`` (macro faults). The design is
instantiated once as ``dut`` with its default parameters. The bench uses no DPI, writes no file
and never looks inside the design.

Stimulus:

- ``clk`` runs at ``+period_ns`` (888.9 ps by default) and ``ring_clk`` at 4 ns with an odd
  start offset, so the two drift against each other.
- Ring requests are sent as seven-byte frames, and the next one waits for the response. The
  configuration writes of ``config.mem`` go first and must all answer ``OK``.
- Bursts are offered as fast as ``in_ready`` allows, with the idle cycles and flags of
  ``bursts.mem``. Control words follow ``control.mem`` and its burst gates. While valid is low,
  the data, tag and flag inputs carry noise.
- ``eg_ready`` is high, except in the backpressure run, where a seeded generator holds it high
  or low for 1 to 16 cycles at a time with an occasional stall of 400 cycles.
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
       so flagged) with status ``OK``
   * - Watchdog
     - 400,000 cycles for the workload run and 250,000 for the others (``+watchdog=N``)

Burst flags
-----------

The system model notes define the flags. The bench carries them out as follows.

- Drain (bit 1). Before the burst's idle cycles, the bench waits until every expected section
  of earlier bursts has arrived.
- Core reset (bit 2). When half the beats are accepted, the driver stops offering beats. Once
  every control word gated up to this burst is accepted and an egress section is under way (or
  20,000 cycles have passed), the bench applies the shortest legal core reset of three cycles
  right behind a ring read of tile 7, which must answer ``CORE_RESET``. It then holds
  ``rst_n`` low for at least 48 cycles while a ring read is sent whole inside the reset, which
  must answer ``CORE_RESET`` before the release. The driver offers the rest of the burst from
  the start of that reset, as an upstream that is not reset would. The first byte of a ring
  read of the spine ``ID`` follows the release in the next ``ring_clk`` cycle, and it must be
  served.
- Short core reset behind a ring request (bit 3). As bit 2, with only the three-cycle reset
  right behind the last byte of a ring read of tile 7, which must answer ``CORE_RESET``.
- Ring reset inside a frame (bit 4). At the half point, ``ring_rst_n`` falls for four
  ``ring_clk`` cycles after the third byte of a ring read, and traffic continues. The lost read
  must not be answered. The first byte of the next read follows the release in the next
  ``ring_clk`` cycle, and it must be served.
- Ring reset while a response is awaited (bit 5). As bit 4, with the reset one cycle after the
  last request byte.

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

Each model registers its instance path at time zero. A fault in ``ulsc_fault_pkg`` is a stuck
bit at one address of every model whose path contains a given fragment, and the MBIST run
checks that each fragment matches exactly one model. The fragments follow the macro numbering
of the interface specification (data bank ``4b + k``, weight banks 12 and 13, tables 14 and
15) through the instance names of the tile.

Runs
----

Each run is one ``+test`` entry (ten of the twelve allowed) and reads ``tests/cases/<test>/``.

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
       many lengths, SRS, sections across DC
     - transform lengths, prefix lengths
   * - ``errors``
     - Bad tag, short burst, missing, late and incomplete descriptor sets, malformed messages,
       early descriptors, with their counters. A section outside the carrier for every tile
       (``DESC_BAD``), a message cut by a malformed header with a second malformed header
       right behind it (three ``CTL_BAD`` in two words), and a flood of 18 stale descriptors
       of AxC 0 that meets the sweep at an FFT end, some held and some arriving during it
     - R3, R14
   * - ``swap``
     - Weight swaps across the subframe wrap, a write to the current bank
     - R4, R10
   * - ``weights_one``
     - The weights of one AxC changed alone. Every tile holds 24 descriptors at once
     - R7
   * - ``backpressure +seed=1``
     - Random ``eg_ready`` and the egress hold rule
     - egress handshake
   * - ``core_reset``
     - Core reset alone in mid-traffic (cutting an egress section and a control message), behind
       a waiting ring access and around a whole ring access, the closed ports, an access in the
       first cycle after the reset
     - R5, R11, R13, reset alone
   * - ``ring_reset``
     - Ring reset alone inside a frame and while a response is awaited, core traffic
       undisturbed, an access in the first cycle after the reset
     - R5, reset alone
   * - ``mbist``
     - ``MBIST_CTRL`` answers ``BUSY`` with ``mbist_mode`` low. With it high the ports refuse
       the traffic offered to them. A clean run and a run with stuck bits in nine macros of
       every kind in six tiles (two in one macro, three in another), checking
       ``MBIST_STATUS``, ``MBIST_PASS``, ``MBIST_FAIL_ADDR`` and ``MBIST_CYCLES`` against
       12,000. Prints ``FIGURE mbist_cycles`` of the clean run. Then ``mbist_mode`` low, a
       core reset, and the case's job. The registers after it include ``MBIST_PASS`` of every
       tile and ``MBIST_FAIL_ADDR`` of four faulty macros, which the reset must have cleared
     - MBIST target
   * - ``ring``
     - After the case's registers: spine and tile ``ID``, ``CARRIER`` read back, a broadcast
       write answered once and seen in every tile, ``TABLE_ADDR`` and its increment, counters
       cleared by a write, ``STATUS``, ``BAD_ADDRESS`` for unknown addresses and nodes,
       ``BUSY`` for ``MBIST_CTRL``, and a request sent before the previous response dropped
       without an answer
     - register ring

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

Running
-------

``tb/bench.mk`` builds the bench with Verilator (``--binary --timing``, four build jobs) into
``build/bench/`` and runs it from the repository root:

.. code-block:: sh

   make -f tb/bench.mk run TEST=workload
   make -f tb/bench.mk run TEST=backpressure EXTRA=+seed=2
   make -f tb/bench.mk runs

Plusargs: ``+test``, ``+cases`` (default ``tests/cases``), ``+seed``, ``+watchdog``,
``+max_errors`` (default 20, after which the run stops) and ``+flip_expected=N``, which inverts
bit 0 of expected beat N. A run with it fails at that beat even on a correct design, which shows
that the comparison can fail. The faulty MBIST half does the same for the MBIST checks.

Results
-------

The runs below were made with ``make -f tb/bench.mk runs`` on one working copy of the RTL and
the current cases, one run at a time on a shared machine that was also running a sign-off job. The
``weights_one`` run was repeated alone after its last change.
They must be repeated whenever the RTL or the cases change.

.. list-table::
   :header-rows: 1
   :widths: 18 10 12 10 50

   * - Run
     - Result
     - Cycles
     - Time (s)
     - First error
   * - ``workload``
     - pass
     - 180,391
     - 24.4
     -
   * - ``mixed``
     - pass
     - 74,188
     - 10.9
     -
   * - ``errors``
     - pass
     - 113,243
     - 15.9
     -
   * - ``swap``
     - pass
     - 146,819
     - 20.9
     -
   * - ``weights_one``
     - pass
     - 126,373
     - 19.4
     -
   * - ``backpressure``
     - pass
     - 78,873
     - 10.4
     -
   * - ``core_reset``
     - pass
     - 111,116
     - 14.1
     -
   * - ``ring_reset``
     - pass
     - 95,972
     - 13.2
     -
   * - ``mbist``
     - pass
     - 75,981
     - 10.9
     -
   * - ``ring``
     - pass
     - 60,026
     - 9.2
     -

Every section of every case arrived bit-exact, and both MBIST runs, the clean one and the one
with faults, gave the expected pass bits and failing addresses.

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - ``symbol_cycles``
     - 59,292
     - 60,268 (goal)
   * - ``mbist_cycles``
     - 2,566
     - 12,000

The ten runs took 1,026,482 cycles and 142 s together on the loaded machine, against the 40 s
that the sign-off allows. The stale flood of ``errors`` and the MBIST result reads added about
8,900 cycles to them. Configuration takes 33,000 cycles of every run (265 ring writes of about
125 cycles each) and the register readout about 12,600. Neither scan nor ``test_mode`` is
exercised by this bench.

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

With these tests both mutant checks passed, at the tile and at the top, with the results below
(commit 034c312 for the tile, and the same RTL with the last ``weights_one`` case for the top).

.. list-table:: Tile-level mutants, last run
   :header-rows: 1

   * - Draw
     - Caught
     - Bar
     - Survivors
   * - All modules
     - 28 of 30
     - 26
     - final block headroom, reset value of the ring node's read word
   * - Control logic
     - 19 of 20
     - 14
     - match AxC of the job controller

.. list-table:: Top-level mutants, last run
   :header-rows: 1

   * - Draw
     - Caught
     - Bar
     - Survivors
   * - All modules
     - 26 of 30
     - 26
     - top bit of a butterfly adder input in tile 4, lane table enable of tile 1, egress
       arbiter rotation, MBIST arming of tile 5
   * - Control logic
     - 17 of 20
     - 14
     - reset value of a weight read valid in tile 2, the address generator's start in tile 0,
       the ring master's decode of ``MBIST_CTRL``

Some survivors cannot be caught at the ports. A mutant of the final block headroom of a
transform changes it only when every output of the last pass is below 16 in magnitude, and then
only between values of 9 and 15. The headroom is used only against guard bits of at most 5, so
the pass shift is the same. A mutant of the reset value of a tile ring node's read word is never
read, since the word is loaded from the request at byte 2 of every frame before bytes 3 to 6
can send it, and the node's selection is reset with it. A mutant that loads the match AxC of
the job controller in every cycle changes nothing, because that register is read only in the
cycle of a match request, when it holds the same value. A mutant that keeps a lane table
enabled in every cycle only adds reads that nothing uses. A mutant of the egress arbiter's
rotation changes only the order of sections between tiles, which the interface specification
leaves free. A mutant of the MBIST collector's arming of one tile can only delay the end of a
run by a cycle when that tile finishes after the others, which identical tiles never do. The
butterfly adder bit, the weight read valid, the address generator's start and the
``MBIST_CTRL`` decode survivors at the top were not analysed, and stand as weaknesses of the
bench until a test catches them or a proof shows them equivalent.
