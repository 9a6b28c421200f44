Register names of the tile's small arrays (synthesis trials)
============================================================

The tile's ``rtl`` check of run 50 left 1,009 RTL and 603 netlist registers without a partner,
so what they feed was not proved. Most of them belong to small unpacked arrays, which Yosys
infers as memories. Its memory passes merge the read ports of neighbouring elements into wide
ports and then widen the memory, so one flop word holds several elements under the name of the
first (``u_ring.counter[0]`` of 64 bits holds counters 0 to 3, and ``u_mbist.first_fail[0]``
holds eight of the sixteen 8-bit addresses). The RTL's ``counter[4]`` then has no register of
its name.

We tried two ways to keep one word for each element, in synthesis alone (no layout), against
run 51's synthesis of the same RTL.

===========================  =================  =========  ======================================
Synthesis                    Area (um2)         Flops      Names
===========================  =================  =========  ======================================
run 51 (stock memory passes)  24,197.2           11,072     counter[0..1] of 64 bits, first_fail[0..1]
slang, no implicit memories  22,742.8           --         flat vectors
memories mapped first        24,216.7 (+0.08%)  11,046     counter[0..7] of 16 bits, first_fail[0..15] of 8
===========================  =================  =========  ======================================

No implicit memories
--------------------

The frontend's option that treats every array as one variable gave a netlist 6% smaller. The
reason is a loss of function: the engine's per-lane arrays (``slot_real``, written by each lane
in its own ``always`` block) get conflicting drivers in that mode (``Warning: multiple
conflicting drivers for fft_engine ... slot_real``), and the whole of lane 1's complex
multiplier (1,059 um2) and 375 um2 of the engine are swept away. The option is not usable with
this RTL.

Memories mapped first
---------------------

``flow/scripts/tile_memories.tcl`` runs in the flow's hook before synthesis
(``SYNTH_CANONICALIZE_TCL``): ``proc``, ``opt_clean`` and ``memory -nowiden``, which maps each
array to flops one element a word before the merging passes can run. The counters come out as
``counter[0]`` to ``counter[7]`` of 16 bits and the first failing addresses as
``first_fail[0]`` to ``[15]`` of 8 bits, as in the RTL. Area is within 0.1% of run 51. The flop
count differs by 26 because the optimiser finds constant bits in other places (two fewer bits
in each butterfly difference register, more in its half-sum registers). The memory read multiplexers of arrays whose size
is not a power of two leave inputs undriven beyond the last element (``$memory\radix$rdmux``,
406 warnings at the start of synthesis), where the RTL reads X; the synthesised netlist's own
check reports no problem.

Run 52 of the tile is run 51's flow with this hook; it was lost with the machine before its
``rtl`` check ran. Run 53 repeats it.

The rtl check with the arrays mapped
------------------------------------

The ``rtl`` check needs a final database, so it was run on copies of earlier databases put in
that place in a scratch build folder (``signoff run signoff/ulsc_tile.toml --only rtl -D
build=build/r53p``). These runs check the netlist of the stage named, not a routed one.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Registers that differ
     - Unpaired
   * - run 50, routed (whole run)
     - 1,176 of 10,908, and 1,244 of 1,264 macro inputs
     - 1,009 RTL, 603 netlist
   * - run 53 after placement (arrays mapped first)
     - 4 of 11,658: ``u_engine.u_address.a2_index[0]``,
       ``u_sorter.u_decoder.bad_pending``, ``ev_desc_bad``, ``section_valid``; every macro input
       passes
     - 36 RTL (``u_engine.u_butterfly.half_real`` and ``half_imag`` bits), 1 netlist
       (``u_sorter.u_decoder._2434_``)
   * - trial 54 after floorplan, case tables mapped to logic
     - 1 of 11,658: ``a2_index[0]``
     - 36 RTL, none in the netlist
   * - trial 55 after floorplan, H derived from a registered choice (first half of the RTL
       change below)
     - 1 of 11,648: ``a2_index[0]``
     - 36 RTL, none in the netlist
   * - trial 56 after floorplan, with the whole RTL change below
     - none: the check passes (8 of 8 items but the pending row, which it asks to remove); 60 of
       35,623 compare points rest on 20,000 random cycles instead of a proof (twiddle angle bits)
     - 36 RTL, none in the netlist

The 261 registers left undecided by the proof (multiplier partial sums and twiddle angles) are
not failures: the check compares them over random cycles instead. The 36 unpaired butterfly bits
are notes, not failures.

Case tables. The Slang front end turns some ``case`` statements into ROMs before the hook runs
(``PROC_ROM`` in the canonicalization log). The message decoder's table of PRB counts of the
form 2^a 3^b 5^c is read from the input word register, and the memory passes took that
register's input into the ROM's read port and put a new register after the table
(``_2434_``), so the decoder's state outputs that depend on it paired with nothing. A first
trial with ``proc -norom`` in the hook changed nothing, since the front end had already made the
ROM; the hook now maps ROMs to logic (``memory_map -rom-only``) before the other memory passes.
In the decoder alone this removes the two unnamed registers (``yosys`` on
``message_decoder.sv``, 36 flops left, all with RTL names), and trial 54 shows the three
decoder registers passing.

The carrier word count. ``a2_index[0]`` is the low bit of the lane output index, taken from one
of four pair offsets. The RTL held H, the half-length word count, in an 11-bit register loaded
with 768 or 1024, whose eight low bits are registers of constant zero. Synthesis removes them and
the low pair-offset bits computed from them, and the check, which takes an RTL register as free,
finds the index bit's next state different. Registering only the choice (``carrier_n1536``) and
deriving H from it removed those registers (trial 55, 960 fewer cells in the size check's count),
but the index bit still differed: bit 0 of each pair offset is itself fixed (0 for ranges 0 and
2, 1 for ranges 1 and 3, since the first pair and H are whole words), so synthesis removed those
four registers too. The RTL now keeps bits 12:1 of the offsets in registers and writes bit 0 as
the constant it is (``runs/rtl_freeze.rst``), and trial 56 passes the check.

These trials judge the netlist after floorplan, with scan flops swapped in, not a routed one.
Tile run 53, routed in the same session, was synthesized before both changes; its rtl check is
in ``runs/tile_run53.rst``. The next routed tile takes them.
