Tile run 59: the rebuild with the lane input register and the tree fixes
=========================================================================

Run 59 rebuilds the tile from an empty build folder (``make tile-grt`` with ``BUILD`` set to a
folder of its own, 4 threads) with:

- the RTL of commit 88d2a9c: the twiddle generator unfolded at its table entry register, the
  engine's registered drained flag, a register on each lane's coefficient and sample beside its
  multiplier, and the write queue's ``read_blocked`` for the engine's hold enable
  (:doc:`rtl_freeze`; six AxC take 59,472 cycles against 60,268). That RTL was taken off the
  main line again after this run started, since CI's top mutant check on it caught 25 of 30
  (:doc:`rtl_freeze`, "Held off the main line"); the run's RTL is that commit's;
- the grid and cell padding of run 58 (:doc:`tile_run58`);
- the tree fixes of commit 1be17fb: port registers kept out of useful skew, the lower three tree
  levels on their side of the middle macro column, and every tie load on a tie of its own.

Figures so far
--------------

.. list-table:: Flow's figures at SS (run 58 at 4 threads for comparison)
   :header-rows: 1

   * - Stage
     - Run 58
     - Run 59
   * - synthesis
     - 99,254 cells, 24,098.8 um2
     - 24,286.7 um2 (101,254 cells in the RTL's trial synthesis)
   * - placement repair
     - -60.3 ps, TNS -474.5 ps
     - 0.0 ps, no endpoint failing (worst ``g_lane[1].u_multiplier/ir_high[23]``)
   * - tree and its repair
     - -19.7 ps, hold -43.2 ps left, 1,677 hold buffers
     - +0.6 ps, hold -29.1 ps left at ``g_twiddle[0].u_twiddle/coefficient_imag[15]``'s scan
       input, 1,696 hold buffers
   * - tie split at the tree
     - (not in run 58)
     - 3 tie nets split, 73 ties added
   * - loads across the middle macro column after the balance
     - (not in run 58)
     - none on the three lowest levels; one each on levels 3 and 4

``scripts/clock_skew.tcl`` on the tree database (func constraints, placement parasitics, SS)::

  clock_skew skew registers spread 102.3
  clock_skew ports registers 2175 mean_all 316.1 min 301.4 max 324.6 outside 0 limit 44.4

Every port register lies within 15 ps of the mean at the tree (run 57: 7 outside the 44.4 ps
window; run 58: 28 more than 25 ps away).

Global route was in its extra iterations against overflow at this record (27 of 30, as run 58
needed). Detailed route waits for the memory that it needs (about 41 GB at 8 threads), after
CI's dry run; the routed figures, the ECO stage and the sign-off follow in the next pass.

Lost at global route
--------------------

The machine that ran run 59 was replaced while its global route was in its extra iterations,
and its build folder went with it. Nothing after the tree was recorded. Run 60 builds the same
RTL and flow again from an empty folder at 8 threads, with the top (run 35) beside it
(:doc:`tile_run60`).

