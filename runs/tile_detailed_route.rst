Tile detailed route
===================

Run 40 is the flow's detailed route (``do-5_2_route``, 8 threads) of run 15's global-routed tile:
run 15's tree, 7,908 hold buffers and -51.4 ps after the global-route repair. The balanced tree
of run 45 came later and is not in this database.

Memory
------

The router held 35 to 39 GB from its first round on. Twice it was killed by the kernel's
out-of-memory killer while other runs shared the 47 GB machine: 22 minutes in (28.2 GB, 30% of
the first round) and 85 minutes in (39.2 GB, 30% of the second round). The third attempt ran
with every other process made the killer's first choice, and with the top's detailed route
(6 to 9 GB) held back until it ends. A tile of about 100,000 cells thus takes most of this
machine for about three hours, and the two levels route one after the other.

Rounds
------

.. list-table:: Third attempt
   :header-rows: 1

   * - Round
     - Violations after it
     - Time
   * - 0
     - 30,020 (M2 end-of-line keep-outs 10,569, M2 rechecks 5,483, M2 shorts 2,610)
     - 48 min
   * - 1
     - 3,698
     - 64 min
   * - 2
     - 2,279
     - 39 min
   * - 3
     - 50
     - 20 min
   * - 4 to 9
     - 16, 15, 15, 12, 12, 12
     - 1 to 5 min each

Wire length after round 0 was 739,947 um, 47% of it on M3, with 1,174,598 vias and nothing on
M7 and above.

Not done at this record
-----------------------

The route was still in its later rounds with 12 violations when this record was written, so
there is no fill, final report, extraction, timing at sign-off parasitics or GDS of the tile
yet. Those steps, the tile's views one corner a session, and the sign-off run follow in the same
build.
