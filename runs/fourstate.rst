Four-state simulation after reset
=================================

We simulated ``ulsc_top`` in Icarus Verilog 13 with four-state values, to show that no control
output is unknown once the resets have been applied. The RTL was that of commit a6f7282.

Icarus cannot parse the RTL (it stops at the assignment patterns with member names in the
descriptor store), so Yosys 0.69 reads it with ``read_slang`` and writes it back as Verilog. Only
``proc`` runs, followed by ``pmuxtree`` and ``memory_map``, so that every select is a
conditional operator and an unknown select gives an unknown result instead of a default arm. The
tile is converted once and the spine with the tile as a black box. The SRAM and clock gate
models are our own (``tb/fourstate``): the contents start unknown, the read data are unknown
while ``ce_in`` is low, and a write with an unknown enable or address makes the whole array
unknown.

The bench holds ``rst_n`` low for eight ``clk`` cycles and ``ring_rst_n`` for about four
``ring_clk`` cycles, both clocks running, and then releases them. It then reads the spine and
tile 0 ``ID`` over the ring, offers a burst with tag 50 and a short burst for AxC 0, sends a
malformed control message and a ``SECTION`` for AxC 0, and reads ``BAD_TAG``, ``CTL_BAD`` and
tile 0's ``BURST_BAD``, which must each be 1. ``in_ready``, ``ctl_ready``, ``eg_valid``,
``eg_first`` and ``eg_last`` are sampled at every falling edge of ``clk`` from the first
``clk`` cycle after ``rst_n`` rises to the end, and ``ring_out_frame`` (with ``ring_out_data``
while it is high) at every falling edge of ``ring_clk`` from the first cycle after
``ring_rst_n`` rises.

.. code-block:: sh

   make fourstate        # tb/fourstate/run.sh build/targets/fourstate
   make fourstate-bad    # the same on a copy of the RTL with one reset taken out

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles checked
     - Unknown samples
     - Result
   * - RTL of commit a6f7282
     - 968 ``clk``, 214 ``ring_clk``
     - 0
     - pass
   * - Bad input: ``hold_count`` of ``reset_dist`` without its reset
     - 14 ``clk``, 2 ``ring_clk`` (stopped at the tenth unknown sample)
     - ``in_ready`` and ``ctl_ready`` from the fifth ``clk`` cycle
     - fail, as it must

The passing run printed::

  checked 968 clk cycles from the first after rst_n rises, 214 ring_clk cycles from the first after ring_rst_n rises
  unknown control outputs: 0 clk cycles, 0 ring_clk cycles
  FOURSTATE PASS

and the bad input::

  unknown at clk cycle 5: in_ready x ctl_ready x eg_valid 0 eg_first 0 eg_last 0
  ...
  checked 14 clk cycles and 2 ring_clk cycles, stopped at the tenth unknown sample
  FOURSTATE FAIL

A run takes about five minutes on one core, most of it in Icarus's compile of the converted
netlists. Not covered: ``mbist_mode`` and scan, a second reset of either domain, a job through
the engine (the twiddle tables are not loaded, so no section leaves) and the data outputs
(``eg_data``, ``scan_out``).
