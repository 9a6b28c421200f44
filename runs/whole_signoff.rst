Whole sign-off runs of both levels
==================================

Both levels were signed off in whole runs with ``--record``, in the func, mbist and shift modes:
the tile on run 50 after its grid repair, the top on run 30 after its ECO stage with the tile's
views of run 50. The databases are those of ``runs/first_signoff.rst``; what changed since is the
top's shift-mode constraints, one crossing entry, and the bench's fault targets. Machine: 15
cores, 47 GB.

Memory
------

The first top run of this pass was killed by the kernel ten minutes in (12.7 GB in the
sign-off's own process), while the tile's run, run 51's placement and two probe sessions ran
beside it. It was started again on 4 jobs. In the second, the routing check's ``openroad``
(15.7 GB) was killed the same way, so that check reads ERROR in the whole run; it was repeated
alone (``--only routing``, below). At this size one sign-off run of a level, with nothing else
large beside it, is what the machine holds.

Tile (run 50)
-------------

``signoff run signoff/ulsc_tile.toml --record -j 4``, 2 h 42 min. Verdict ``SIGNOFF FAIL``, with
21 checks passing and every failure but one on the pending list: gatesim, size, rtl, routing,
slack and electrical are open with the figures of ``runs/first_signoff.rst``. The one failure
outside the list is ``record``, whose pending row said that no row had been written yet; the run
wrote the tile's 15 figures to ``runs/signoff.csv``, and the row is gone.

- ``gatesim``: the mbist run still found no fault model on either netlist. The sign-off's
  flattened netlist names a macro ``u_u_buffers.u_buf[1].u_bank[1].u_sram.u_ram``, with a ``u_``
  before the escaped name, which the bench's targets (``u_tile0.u_buffers.u_buf[1]...``) did not
  contain. The bench now compares a target with a path level by level and lets a path level carry
  that prefix. With that change the synthesised netlist's mbist run, built and run again by the
  sign-off's own command files in a scratch folder, ends in ``BENCH PASS`` with every injected
  fault reported at its macro and address; the RTL mbist run passes too. The gatesim check itself
  was not repeated in this pass.
- ``rtl``: 1,176 of 10,908 registers and 1,244 of 1,264 macro inputs differ, with 1,009 RTL and
  603 netlist registers unpaired. The final netlist shows why they do not pair: Yosys turned
  small unpacked arrays into memories and mapped them to flops by wide words. The ring node's
  eight 16-bit counters are ``u_ring/counter[0][0..63]`` and ``counter[1][0..63]`` in the
  netlist, the MBIST's sixteen 8-bit ``first_fail`` are ``first_fail[0]`` and ``[1]`` of 64
  bits, and the engine's ``location[15:7]`` of 50 bits each is ``location[1]`` (50 bits) to
  ``[3]`` (200 bits). What those registers feed (the ring's read word, the macros' inputs) can
  then not be proved. A trial synthesis with ``read_slang --no-implicit-memories``
  (``SYNTH_SLANG_ARGS``) kept the arrays out of memory inference, but named their flops as one
  flat vector (``counter[0]`` to ``counter[127]``), which pairs no better with the RTL's
  ``counter[4][14]``, and its cell area came out 6% smaller (22,743 against 24,197 um2, 7% fewer
  in flops), which is not yet explained. It was not adopted; the flow is unchanged.
- ``mutants`` passed (28 of 30 and 19 of 20). Its survivors are 14, 17 and 92. 17 inverts bit 22
  of the ring node's read word under reset. The read word is loaded at the low address byte of
  every frame before any byte of it goes out, so its reset value should never be seen, and
  ``make formal`` (``tb/formal``) proves that on ``tile_ring_node.sv``: two nodes from one reset,
  one with any reset value of its read word, give the same outputs in every cycle (PDR, 70 s). The
  same proof fails on a node whose load was removed. 14 inverts bit 1 of the engine's final
  headroom where the block's magnitude is below 16, which turns a headroom of 11 to 15 into 9 to
  15. The headroom reaches the outputs only through the next pass's shift, which is the guard
  (2 to 5 bits) less the headroom and at least zero, so every such value gives a shift of zero.
  That is a reading of ``fft_engine.sv`` and ``engine_pkg.sv``, not a proof.

Top (run 30)
------------

``signoff run signoff/ulsc_top.toml --record -j 4``. Every check but DRC ended: lock, size,
structure, design, equiv, placement, parasitics, corners, crossings (the tiles' scan_out entry,
which matched nothing, is gone), grid, power, bench, exceptions, constrained, sdc, rtl, coverage,
gatesim (20 of 20, mbist at gate level included), ir, mutants (27 of 30 and 18 of 20) and LVS
(metal and vias traced to every pin, tiles and macros as black boxes, the first LVS of the top)
passed. Slack, electrical, clocks and macros are open as listed. The routing check ended in
ERROR when the kernel killed its ``openroad``; run alone afterwards (``--only routing``, 35
minutes) it passed 6 of 6.

The DRC of the top runs the deck on a fifth of its 10 um windows, 980 of them, at about 1.5
minutes a window on each job. After 80 minutes it had checked 212 windows, so the run would not
have ended within the session on 4 jobs. It was stopped, and a second whole run on 10 jobs was
started. That run repeated every other check in 65 minutes and was then stopped as its DRC began,
to free the machine for run 51's detailed route (about 41 GB); the top therefore has no DRC
result and no row in ``runs/signoff.csv`` yet. Its DRC belongs to run 31, which replaces run 30.

The second whole run found the top's static IR drop at 8.05% on VDD (56.3 mV, at ``u_tile2``)
and 8.35% on VSS against the top's share of 2%. The check takes each tile's power from the
tile's own sign-off report (155.5 mW at the workload, itself an estimate from the fakeram views);
in the first run the tile's report had been emptied by its own run, so the tiles drew nothing
and the check passed. The top's grid (M7 straps of 0.544 um every 10.8 um, M8 and M9 of 1.6 um
every 20 um, 23 M9 pin shapes for each net as ideal sources) is too thin for 1.24 W of tiles.
Its routing check was killed by the kernel again, with a CI dry run beside it.

Mutant survivors at the top: 10 (bit 23 of a butterfly adder input in tile 4), 13 (a lane table
enable of tile 1 stuck at 1), 28 (MBIST arming of tile 5), 92 (reset value of tile 2's weight
read valid) and 102 (the address generator's start in tile 0). ``doc/verification.rst`` argues
each of them harmless from the RTL; none is proved.

The shift mode now meets setup and its hold misses only at the egress stations, as func does:

- The resets carried the 4 ns shift budget of every port and the one-period bound of an
  asynchronous input at once, which no layout meets (-3,853.4 ps). In shift the tester drives
  them from the clocks' source, so they are timed as synchronous inputs there.
- The crossings between ``clk`` and ``ring_clk``, built as asynchronous, missed hold by up to
  388.9 ps in shift, where both clocks come from the tester and are timed together. Scan enable
  holds every register on its scan input in shift, so the D inputs of those crossings capture
  nothing; their hold is cut in shift, and the scan paths between the clocks keep theirs.
