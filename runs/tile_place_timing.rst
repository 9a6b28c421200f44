Tile placement and its long paths
=================================

The tile RTL as of the first synthesis that placed (113,482 cells after synthesis) went through
the floorplan, global and detailed placement, and then the flow's post-placement repair, at both
corners, with the scan flops in place, 5% derates, 10% on the SRAMs and 27 ps of setup
uncertainty. Clocks are ideal, since the tree comes in the next pass.

.. list-table:: Slow corner, ideal clocks
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Violating endpoints
     - SLVT share
   * - Global placement
     - -199.8
     - -33,804
     - n/a
     - n/a
   * - Detailed placement
     - -191.9
     - -23,881
     - 692
     - 22.8%
   * - After post-placement repair
     - -38.2
     - -301
     - 72
     - 23.4%

The repair stays within the target of 5% of the period (-44 ps). It resized 1,300 cells, 904 of
them to a faster threshold, inserted 73 buffers and cloned 11 gates, for 0.1% of area::

  [INFO RSZ-0051] Resized 1300 instances: 396 up, 0 up match, 0 down, 904 VT
  [WARNING RSZ-0062] Unable to repair all setup violations.

Global placement did not reach its routing target (``GPL-0089``, 2.15% of the tiles overflowed
in its estimate, top 0.5% at 1.08), so routing is the next risk.

Long paths
----------

Before repair, the 692 violating endpoints fell into these groups (worst slack of each):

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Group
     - Worst (ps)
     - Path
   * - 190
     - ``g_lane[*].u_multiplier`` result registers
     - -191.9
     - ``u_engine/word_5`` through a whole multiply and its final adder in one cycle, about
       1,030 ps of logic
   * - 140
     - ``u_address``
     - -36.0
     - ``u_engine/inflight[4]``, a stall count with high fanout, into the address generator
   * - 111
     - ``u_butterfly``
     - -55.9
     - ``total_imag`` to ``half_imag`` inside the butterfly
   * - 89
     - SRAM ``we_in`` and address pins
     - -102.9
     - from the ``mbist_mode`` port through the BIST multiplexer of every wrapper
   * - 33
     - engine input words (``u_engine/word_3``)
     - -62.2
     - ``u_sorter/u_jobs/work_buffer`` across the tile to the buffer select beside the macros
       (fanout 42, then 16), then the bank select
   * - 32, 24, 14
     - ``u_phase``, ``g_twiddle[*]``, ``u_queue``
     - -34.9, -44.9, -38.2
     - ``inflight[4]`` again, and ``rst_n`` from its port to ``u_queue/valid``

After repair, every remaining endpoint below -10 ps is a multiplier result register, and the rest are
within 5 ps (``u_engine/magnitude``, ``g_twiddle[0]/coefficient_*``).

What the RTL can do, in order of gain:

- Register the partial products of ``complex_multiplier`` and add them in the next cycle.
- Drive the buffer select from a register copy next to each macro column, loaded a cycle early,
  instead of from the sorter's ``work_buffer`` in the port strip.
- Split ``inflight`` into a registered stall flag for each consumer.
- Register ``rst_n`` at the tile's edge before it fans out to every register.
- Split the ``total_imag`` to ``half_imag`` step of the butterfly.

The ``mbist_mode`` paths are not real: the sign-off modes hold that pin by case analysis, or time
it at 4 ns in shift. The flow's SDC now cuts them in the flow alone. That change came after this
run.

Clock tree trial
----------------

To try the clock-tree hooks, the tree was built on the placed database without the
post-placement repair. The hooks worked as written: 16 SRAM clock pins came off the clock net
before the tree and went onto register leaves after it::

  Detached 16 SRAM clock pins
  [INFO CTS-0099]  Sinks 11163
  [INFO CTS-0102]  Path depth 6 - 7
  Attached 16 SRAM clock pins to register leaves

With the SDC read again after the tree (mean-arrival port budgets), 1,671 endpoints failed, worst
-194.8 ps, now led by the butterfly (``u_butterfly/y_real``). Repair reached -160.4 ps after
4,000 iterations without further progress and was stopped, so no database of this stage exists.
The tree and its repair belong to the next pass. The figure shows that the long paths above
must be fixed in the RTL first.

A later version of the RTL
--------------------------

``make tile-place`` was run from an empty build folder on a later copy of the RTL (104,623 cells
after synthesis), through synthesis, floorplan, placement and the post-placement repair, in
2,869 s. Detailed placement read -204.7 ps and -22,174 ps over 550 endpoints, and the repair
brought that to -16.9 ps and -173 ps, with hold met at both corners (+4.4 ps at the fast
corner, ideal clocks). The tile then has 108,627 cells (14,074 um2), 24.5% of them SLVT, at a
utilization of 50.6%, and ``check_floorplan.py`` passed on it. The multiplier paths no longer
lead in that version. The worst path is now inside the butterfly (``u_butterfly/half_imag`` to
``u_butterfly/term_imag``, -219.6 ps at global placement and -16.9 ps after repair).
