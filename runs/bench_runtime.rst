Bench run time
==============

The sign-off wants the bench's ten runs to take less than 40 s together, since the gate-level
and mutant checks repeat them many times. The bench check of
``signoff run signoff/ulsc_tile.toml --only lock,design,bench,mutants -j 1`` on the RTL of
commit 76b71d6 with the duplicated reset registers of ``reset_dist`` (uncommitted at the time)
and the current bench and cases reported::

  PASS  bench        13 of 13 items passed, 606 s
          note: the runs took 103 s in all; over 40 s makes gatesim and mutants slow

The aim is missed by a factor of 2.6. The previous bench and cases, which loaded the twiddle
tables over the ring in every run, took 1,026,401 cycles and 125 s in the bench check of
``ulsc_top`` on commit 76b71d6, four runs at a time on a nearly idle machine.

Where the time goes
-------------------

Sign-off builds the bench itself, with Verilator ``--timing --x-initial unique --x-assign
unique``, its default C++ optimization and no ``--threads``, and runs the ten runs one after
the other. The simulation rate is nearly the same in every run, about 7,400 ``clk`` cycles a
second (7,800 in the idle ``ring``, 6,800 in ``workload``), so the time follows the cycle count.
The columns below split each run at the bench's own notes: configuration ends at ``configuration
written`` and includes power-up and, in ``mbist``, both MBIST runs; traffic ends at ``traffic
done``; the rest is 500 settle cycles and the register readout, and in ``ring`` the ring checks.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - Configuration
     - Traffic
     - Readout
     - Time (s)
   * - ``workload``
     - 139,364
     - 35
     - 128,341
     - 10,988
     - 20.6
   * - ``mixed``
     - 70,418
     - 33,161
     - 26,264
     - 10,993
     - 8.8
   * - ``errors``
     - 78,107
     - 35
     - 67,087
     - 10,985
     - 8.9
   * - ``swap``
     - 111,697
     - 35
     - 100,665
     - 10,997
     - 16.0
   * - ``weights_one``
     - 92,355
     - 35
     - 81,333
     - 10,987
     - 12.9
   * - ``backpressure``
     - 42,382
     - 35
     - 31,357
     - 10,990
     - 6.5
   * - ``core_reset``
     - 75,990
     - 35
     - 64,968
     - 10,987
     - 10.5
   * - ``ring_reset``
     - 51,292
     - 35
     - 40,269
     - 10,988
     - 6.4
   * - ``mbist``
     - 75,035
     - 48,679
     - 11,772
     - 14,584
     - 10.6
   * - ``ring``
     - 27,770
     - 909
     - 1
     - 26,860
     - 3.6
   * - all
     - 764,410
     - 82,994
     - 552,057
     - 129,359
     - 103

The times are the Verilator wall times in the sign-off's run logs, on a machine with a load of
about 14 on 15 cores. A ring access takes about 123 ``clk`` cycles (a readout of 85 registers
takes 10,490), so the 529 configuration writes and 895 register reads of the ten runs cost
about 175,000 cycles. The traffic is bound by the engines: a 20 MHz job with the reference
allocation takes about 9,900 cycles, and each run lasts as long as its busiest tile's jobs in
sequence (eight in ``swap`` for tile 0, for example).

A callgrind count of the bench as ``tb/bench.mk`` builds it, over the first 6,000 cycles of
``ring`` and of ``mixed``, gave about 283,000 instructions a cycle. Verilator's scheduler takes
26% of them (18.5% to evaluate the triggers and 7.6% to dispatch the active region, which runs
about five times a cycle because the tiles' clock gates raise new clock edges after each
update). The eight tiles' logic takes most of the rest, and the bench's own processes and macro
models about 3%.

What could help
---------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Finding
   * - Verilator threads
     - Not open to the bench. Sign-off builds and runs the bench with its own command line,
       single-threaded, and ``design.json`` has no setting for it. Nor would they help: a build
       of ``tb/bench.mk``'s bench with ``--threads 2`` ran ``workload`` in 34.7 s (57.2 s of
       CPU) against 24.0 s for the single-threaded build, one after the other on the loaded
       machine
   * - A lighter bench
     - At most 3%, the bench's share of the instructions
   * - Fewer idle cycles
     - The cases hold 30,262 idle cycles in all, 24,000 in ``swap`` for its paced periods
       (design review R4) and 6,262 in ``errors`` for the timing of the stale flood. Both are
       part of what those runs test, and the settle points wait for sections that the next
       step needs
   * - Shorter ring configuration
     - Done in this pass: only ``mixed`` and ``mbist`` write the tables over the ring, which
       took the ten runs from 1,026,401 to 764,410 cycles. The two loads left (65,000 cycles)
       are the tests of the table load, the second one after MBIST
   * - A faster ``ring_clk`` in some runs
     - About half of a ring access is its 14 bytes at 4 ns, so the readouts and loads would
       shrink by up to about 80,000 cycles. Rejected: the interface specification gives 250 MHz, and
       the ring reset and core reset checks rest on the ratio of the two clocks
   * - Fewer or shorter jobs
     - The traffic alone is 552,057 cycles, 75 s at 7,400 cycles a second. Reaching 40 s
       (about 296,000 cycles) would leave the nine runs beside ``workload`` (139,364 cycles)
       about 17,000 cycles each, less than two jobs of one tile and a readout. That removes
       what those runs check, so it was not done

What stays open
---------------

40 s is not reached on the bench side without weakening a run. A ring burst access (an RTL
change) would remove most of the 175,000 ring cycles and leave about 590,000 cycles, 80 s. The
aim needs a design that simulates at least twice as fast in sign-off's single-threaded build,
and the scheduler's share points at the tiles' clock gates as the first place to look. The
miss stays listed with its figure of 103 s. The bench check of ``ulsc_top`` in the same session
ran the same cycles in 98 s.
