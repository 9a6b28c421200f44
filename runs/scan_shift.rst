Scan shift simulation
=====================

The scan shift test shifts a known stream through every chain of a netlist and checks that
each ``scan_out[i]`` returns it after exactly the number of flops that the netlist holds on that
chain, inverted when the chain inverts. It runs on the tile's netlist alone (16 chains) and on
the top's netlist with the tile's netlist below it, so that the top's 136 chains run through the
eight tile copies as they are wired.

The first runs below are not on the final netlists: the routed tile and top did not exist yet,
so they use netlists written with ``write_verilog`` from earlier databases (fill, tap and decap
cells left out, as the flow's final netlist does). The last two sections are on the final
netlists of run 50 (tile) and run 30 (top).

Method
------

``tb/scan/scan_trace.py`` reads the netlists and walks each chain back from ``scan_out[i]``
through buffers, inverters, scan flops (``QN`` back to ``SI``), lockup latches (``Q`` back to
``D``) and, at the top, through the tile's netlist, until it reaches ``scan_in[i]``. Any other
cell, a constant, a second driver or a different scan input ends the trace with a failure. The
walk gives each chain's length in flops and its parity (the number of inversions, every SDFH
counting one). The tracer also fails when:

- a scan flop is in no chain or in two, or a flop is not a scan flop
- a flop's ``SE`` does not come from ``scan_en``
- a flop or latch is not clocked from ``clk`` or ``ring_clk`` through buffers and clock gates
- a clock gate on the way takes its ``SE`` from anything but ``scan_en`` or ``test_mode``
- the clock changes along a chain without a lockup latch on the launching clock in between
- a chain ends on a flop whose name holds ``first_stage`` (a synchronizer's first stage)
- a set of chains is balanced worse than 10%, counted as (longest - shortest) / longest
- the level has another number of chains than its target (16 in the tile, 136 at the top)

The bench ``tb/scan/scan_tb.sv`` runs in Icarus Verilog 13 with the kit's cell models
(``asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v`` and ``asap7sc7p5t_SEQ_RVT_TT_220101.v``,
which holds SDFH, DLL and ICG). The kit models only the RVT flavour, so the tracer writes a
wrapper for every cell type in the netlist that instantiates the RVT model, and a copy of the
netlist in which only the cell type names point at the wrappers. The flop wrappers delay the
output by 0.1 ns. Without that delay the zero-delay clock tree races the data: a flop behind
more buffers than its neighbour takes the neighbour's new value, and in the test case of two
chains of four flops both chains read as two flops long. The SRAM macros are stubs whose read
data stay unknown, since no macro is in a chain.

In shift the bench holds ``scan_en`` and ``test_mode`` at 1 and ``mbist_mode`` at 0, as the
shift mode's constraints do, and drives ``clk`` and ``ring_clk`` from one 100 MHz clock. Every
other input gets a new random value in every cycle, which must not disturb the chains. The bench
watches ``mbist_mode`` at the level's port and at the pin of every tile instance in the top
netlist, and fails with ``SHIFT FAIL static test pins changed ...`` on any change there while
``scan_en`` is high. The tracer lists the watched pins, and fails when the level has no
``mbist_mode`` input or the top another number of tile instances than eight. Each chain gets a 32-bit preamble followed by a pseudo-random sequence seeded
by the chain number, so that a chain that returns another chain's stream fails too. The stream
is 160 bits longer than the longest chain. Inputs change and outputs are sampled in the middle of
the low phase. From cycle L on, every bit of ``scan_out[i]`` must equal the input of cycle
n - L with the chain's parity, compared four-state, so an unknown bit fails. A failing chain is
searched for the length and parity at which it does return its own stream, or another chain's.

.. code-block:: sh

   make scan-shift-tile                       # SCAN_TILE_NETLIST, default the tile's 6_final.v
   make scan-shift-top                        # SCAN_TOP_NETLIST and SCAN_TILE_NETLIST, all 136 chains
   make scan-shift-top SCAN_TOP_CHAINS=0:7    # the spine's chains only
   make scan-shift-bad                        # the cases of tests/cases/scan_bad

Each run writes its trace, bench and logs to ``build/scan/<level>`` (``SCAN_BUILD``) and ends
with ``SCAN PASS`` or ``SCAN FAIL``. The targets read the netlists and build nothing, so they
follow ``tile-final`` and ``top-final``.

Results
-------

The tile netlists come from the integration build of the tile RTL and scripts of commit a6f7282:
placed (``3_place.odb``), after the clock tree before repair
(``4_1_pre_repair_hold_setup.odb``) and after the clock tree with repair (``4_cts.odb``, the
newest, with 2,189 clock tree cells and twice the ``BUFx2`` count of the placed tile from hold
repair). The top netlist is the placed top (``3_place.odb``) of a trial run of the top flow
with the same stitching script, whose log read ``Scan stitch: 8 chains, lengths 340 340 341 340
340 341 340 341, 96 flops on ring_clk in chain 4``. No top database with a clock tree existed.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Scan flops
     - Set
     - Shortest
     - Longest
     - Balance (target 10%)
     - Parity 1 on
   * - ``ulsc_tile``
     - 16
     - 11,072
     - tile, chains 0-15
     - 692
     - 692
     - 0.0%
     - none
   * - ``ulsc_top``
     - 136
     - 91,299
     - spine, chains 0-7
     - 340
     - 341
     - 0.3%
     - chains 2, 5 and 7 (341 flops)
   * -
     -
     -
     - tiles, chains 8-135
     - 692
     - 692
     - 0.0%
     - none

The same figures came from every tile netlist. Chain 4 of the spine carries the 96 ``ring_clk``
flops first, then the lockup latch ``scan_lockup_4`` (a ``DLLx2`` after repair) on
``ring_clk``, then ``clk`` flops. No chain ends on a synchronizer's first stage. Spine chain 3
ends on ``u_reset_sync/u_ring_in_core/q``, the second stage of the ring reset's synchronizer
into the core domain. All 43 clock gates of the tile take ``SE`` from ``scan_en``, and the
spine has none.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Chains simulated
     - Cycles
     - Result
     - Trace, build, shift
     - Memory
   * - tile ``3_place``
     - 16
     - 852
     - pass
     - 11 s, 24 s, 284 s
     - 0.8 GB
   * - tile ``4_1_pre_repair_hold_setup``
     - 16
     - 852
     - pass
     - 19 s, 30 s, 338 s
     - 0.8 GB
   * - tile ``4_cts``
     - 16
     - 852
     - pass
     - 15 s, 34 s, 310 s
     - 0.8 GB
   * - top ``3_place`` with tile ``4_cts``
     - 136
     - 852
     - pass
     - 23 s, 222 s, 2,687 s
     - 6.6 GB
   * - top ``3_place`` with tile ``3_place``
     - 8 (spine)
     - 501
     - pass
     - 26 s, 235 s, 503 s
     - 6.3 GB

The tile run on ``4_cts`` printed::

  TRACE PASS 16 chains
  SHIFT PASS 16 chains (0 to 15 of 16), 852 shift cycles, longest chain 692
  TIME trace 15 s, build 34 s, shift 310 s, shift memory 0.8 GB
  SCAN PASS tile

and the top run::

  TRACE PASS 136 chains
  SHIFT PASS 136 chains (0 to 135 of 136), 852 shift cycles, longest chain 692
  TIME trace 23 s, build 222 s, shift 2687 s, shift memory 6.6 GB
  SCAN PASS top

With wrong expected figures on the same tile (chain 3 given 693 flops, chain 9 given parity 1)
the bench failed as it must::

  chain 3 length 693 parity 0: 79 of 160 bits wrong from cycle 696, measured length 692 parity 0
  chain 9 length 692 parity 1: 161 of 161 bits wrong from cycle 692, measured length 692 parity 0
  SHIFT FAIL 2 of 16 chains (0 to 15 of 16)

Bad cases
---------

``tests/cases/scan_bad`` holds a hand-written netlist of two chains of four flops (``good.v``)
with a ``ring_clk`` segment behind a lockup latch, a clock gate, a hold buffer and an inverter
before a scan output. It must pass, and each bad case must fail for its own reason.

.. list-table::
   :header-rows: 1

   * - Case
     - Fault
     - Seen as
   * - ``wrong_length.txt``
     - ``good.v`` with chain 0 expected at 5 flops
     - ``measured length 4 parity 1``
   * - ``gated.v``
     - the clock gate's ``SE`` tied low, so the gate stays closed in shift
     - a trace finding on the gate, and ``SHIFT FAIL 2 of 2 chains``
   * - ``broken.v``
     - one ``SI`` fed from an ``OAI21``
     - ``chain 1 is broken: chain passes through OAI21xp5``
   * - ``rules.v``
     - no lockup latch from ``ring_clk`` to ``clk``, a flop clocked from an ``AND2``, a chain
       ending on ``first_stage``, a flop with ``SE`` from ``rst_n``, two scan flops in no chain,
       a flop that is not a scan flop, chains of 4 and 2 flops
     - one finding for each, ``TRACE FAIL 8 findings``
   * - ``good.v`` traced with a target of 3 chains and a set of chains 0 to 2
     - wrong chain count
     - ``scan_case has 2 chains, the target is 3``
   * - ``static_pin.v``
     - two chains of two flops that shift correctly, but the first flop of chain 0 drives the
       ``mbist_mode`` pin of the block that holds chain 1
     - ``static pin u_block/mbist_mode changed to 0 in shift cycle 0 while scan_en was high``
       and ``SHIFT FAIL static test pins changed 82 times``, with ``TRACE PASS`` and no failing
       chain; the same netlist with that pin on the port passes
   * - ``good.v`` and ``static_pin.v`` traced as a level with no and with two tile instances
     - no ``mbist_mode`` input, another count of instances
     - ``scan_case has no static test input mbist_mode``, ``mbist_mode is found at 1 hardened
       instances, the level has 2``
   * - ``missing.v``
     - no netlist
     - ``TRACE FAIL netlist ... is missing``

``make scan-shift-bad`` takes about 7 s.

Time
----

Every run used one core of the shared machine. Icarus takes about 0.35 s a shift cycle for a
tile, so a tile run takes 6 minutes. The full top run took 49 minutes, 45 of them shifting at
3.2 s a cycle, and 6.6 GB. Most of that goes into clocking the eight tiles' 88,576 flops, so
shifting only the spine's chains (``SCAN_TOP_CHAINS=0:7``), with the tile chains held at 0,
still took 13 minutes. If the full run is too long for a turn of the flow, that run and the
tile run cover every chain in about 20 minutes, with the top's wiring into the tiles checked
only by the tracer, which walks all 136 chains through the tile's netlist in 23 s.

Verilator (``--binary --timing``) was tried first on the placed tile with the same models. It
took 5 minutes to write 135 C++ files (about 400 MB), and in a further 12 minutes on three cores
its compiler had finished 7 of them, so the test uses Icarus.

Not covered
-----------

- The simulation has no delays beyond the 0.1 ns on flop outputs, so it shows connectivity,
  order and inversion, not shift timing. Hold on the shift paths is for the sign-off's
  ``shift`` mode.
- Capture is not simulated, and no ATPG is run.
- The clock gates take ``scan_en`` on their ``SE`` pin, and ``test_mode`` drives nothing in the
  tile. The bench holds both high, so the shift test cannot tell them apart.

Final tile netlist (run 50)
---------------------------

``make scan-shift-tile`` on the routed tile's ``6_final.v`` of run 50 traced and shifted all 16
chains::

  SET tile chains 0-15: 692 to 692 flops, balance 0.0% (limit 10%)
  TRACE PASS 16 chains
  SHIFT PASS 16 chains (0 to 15 of 16), 852 shift cycles, longest chain 692
  TIME trace 13 s, build 27 s, shift 410 s, shift memory 0.8 GB
  SCAN PASS tile

Final top netlist (run 30 after its ECO stage, with run 50's tile)
-----------------------------------------------------------------

``make scan-shift-top`` on the top's ``6_final.v`` of the ECO variant (nets renamed as in
``runs/first_signoff.rst``) with the tile's ``6_final.v`` of run 50 below each of the eight copies
traced and shifted all 136 chains::

  SET spine chains 0-7: 379 to 380 flops, balance 0.3% (limit 10%)
  SET tile chains 8-135: 692 to 692 flops, balance 0.0% (limit 10%)
  TRACE PASS 136 chains
  SHIFT PASS 136 chains (0 to 135 of 136), 852 shift cycles, longest chain 692
  TIME trace 15 s, build 201 s, shift 2689 s, shift memory 6.6 GB
  SCAN PASS top

The tile netlist here is run 50's after its grid repair, which changed no scan connection; the
13 scan outputs that lost their port buffers in run 50 still shift, since a buffer changes no
value.

Static test pins and the spine's clock change (tile run 57, top run 33)
-----------------------------------------------------------------------

Sign-off of tile run 57 read -9.2 ps of hold at FF in shift from ``mbist_mode`` to eight write-data
pins of one SRAM. ``mbist_mode`` is set before a test and held, and the bench had driven it with
noise in every shift cycle. The shift mode of both levels now holds it low by case analysis, and
the bench holds it low and watches it as described under Method. We timed the tile's shift mode
in ``sta`` on run 57's ``6_final.v`` with the flow's ``6_final.spef`` and the FF libraries, once
with the old and once with the new constraints (1.4 GB, 2 minutes each). Sign-off's own timing was
not run again.

.. list-table::
   :header-rows: 1

   * - Tile shift mode, FF, run 57
     - Old constraints
     - New constraints
   * - Worst hold from ``mbist_mode``
     - -8.6 ps (``u_buffers/u_buf[2].u_bank[2]`` write data, 4 endpoints below 0)
     - no path
   * - Worst hold in the mode
     - -8.6 ps
     - -1.0 ps, elsewhere

``make scan-shift-tile`` on run 57's ``6_final.v`` (from ``base``, read only, output in the
build folder)::

  SET tile chains 0-15: 686 to 686 flops, balance 0.0% (limit 10%)
  STATIC mbist_mode held low through shift, watched at 1 pins: mbist_mode
  TRACE PASS 16 chains
  SHIFT PASS 16 chains (0 to 15 of 16), 846 shift cycles, longest chain 686, 1 static pins held
  TIME trace 13 s, build 28 s, shift 425 s, shift memory 0.8 GB
  SCAN PASS tile

The top's sign-off of run 30 also read -388.9 ps of hold in shift into the ring bridge's request
synchronizer. We traced the chains of run 33's global placement (``3_3_place_gp.odb``, written
out with ``write_verilog``) with run 57's tile netlist below each copy. The spine's chain 3 holds
the 96 ``ring_clk`` flops first, then ``scan_lockup_3`` (``DLLx1``, open while ``ring_clk`` is
low), then 317 ``clk`` flops, and no other chain holds a ``ring_clk`` flop. The tracer reports no
clock change without a lockup latch and no chain that ends on a synchronizer's first stage, and
all 136 chains pass its rules (spine 413 to 414 flops, 0.2%; tiles 686, 0.0%). The request
register (chain 3, ``ring_clk``) and the synchronizer's first stage (chain 4, whose ``SI``
comes from a ``clk`` flop) are not neighbours in any chain, so the miss was on the first stage's
``D`` input, a functional crossing. The shift mode has cut hold on ``D`` between the two clocks
since that sign-off, because ``scan_en`` holds every register on its scan input.

To check this we timed hold between the clocks on the same placement, with the committed shift
constraints and with a copy that leaves out that cut. The placed top has no tree, so ``clk`` was
given 400 ps of ideal latency, about the offset between the two trees that run 30's miss implies.

.. list-table::
   :header-rows: 1

   * - ``ring_clk`` to ``clk`` hold, FF, run 33 placed
     - Without the cut on ``D``
     - Committed constraints
   * - ``D`` endpoints
     - 57, all below 0, worst -364.7 ps (``u_ring_bridge/request`` to
       ``u_request_sync/first_stage``)
     - none timed
   * - ``SI`` endpoints
     - 1, +4,612.6 ps (``scan_lockup_3`` to ``u_ring_master/counter[1][6]``)
     - the same

In the other direction the one ``SI`` endpoint is the first ``ring_clk`` flop behind
``scan_in[3]`` (+415.6 ps), and the 42 ``D`` endpoints all meet hold without the cut. So the chain
was already of the form that the ring-clock flops need, and no change of the order could move a
miss on a ``D`` input. A chain of the ring-clock flops alone is not possible: with eight spine
chains of about 414 flops, a chain of 96 breaks the 10% balance.

The stitching script changed in one place. When a chain would end on a synchronizer's first
stage, that flop trades places with the nearest earlier flop, and that search now stops at the
lockup latch, so it can never carry a flop onto the other clock; a chain with no such flop stops
the flow. We ran the new script in a scratch session on a copy of run 33's database, after
removing the flow's latch, and it gave the same 136 chains, flop for flop, as the flow's.

Not run: the top's shift simulation, which took 6.6 GB on run 30's netlists (its Icarus build
stopped at a memory cap of 4 GB here), and sign-off's timing at either level. The top's watch of
the eight tiles' ``mbist_mode`` pins is written into its harness but has only been simulated on
the bad case's block.

Release netlists: tile run 60e1
-------------------------------

``make scan-shift-tile`` on the final netlist of tile run 60e1 (the tile closed against the
routed top's port budgets, :doc:`tile_run60e`)::

  SET tile chains 0-15: 698 to 699 flops, balance 0.1% (limit 10%)
  STATIC mbist_mode held low through shift, watched at 1 pins: mbist_mode
  TRACE PASS 16 chains
  SHIFT PASS 16 chains (0 to 15 of 16), 859 shift cycles, longest chain 699, 1 static pins held
  TIME trace 6 s, build 15 s, shift 215 s, shift memory 0.8 GB
  SCAN PASS tile

Release netlists: top run 35e with tile run 60e1
------------------------------------------------

``make scan-shift-top`` on the final netlists of top run 35e and tile run 60e1, all 136 chains
through the eight tile copies as wired, with ``mbist_mode`` watched at the port and at every
tile's pin::

  SET spine chains 0-7: 413 to 414 flops, balance 0.2% (limit 10%)
  SET tile chains 8-135: 698 to 699 flops, balance 0.1% (limit 10%)
  TRACE PASS 136 chains
  SHIFT PASS 136 chains (0 to 135 of 136), 859 shift cycles, longest chain 699, 9 static pins held
  TIME trace 11 s, build 117 s, shift 2088 s, shift memory 6.5 GB
  SCAN PASS top
