Hand-off trial on top run 34 and tile run 57e
=============================================

We tried the hand-off on the first routed top, run 34 after its ECO stage, built on the views of
routed tile run 57e. The aim was to read the handed-off files as a chip team would and get the
top's sign-off figures back.

What was run
------------

``make handoff`` stopped at its first step::

   HANDOFF FAULT ulsc_top: missing .../signoff/ulsc_top/report.json
   HANDOFF FAIL

The top's sign-off of run 34 was still in its DRC check, so its report did not exist, and the
target copies nothing until both levels' reports name the final databases. The tile's report
matched ``6_final.odb`` of run 57e. We then ran the target's four tile view sessions by hand, with
its settings (``flow/scripts/tile_abstract.tcl``, the LEF from ``6_final.odb``, the Liberty from
sign-off's export with sign-off's SS, TT and FF parasitics, one corner a session, the constraints
in abstract mode without port drivers, and each input's checks shifted by what the derates cost
it). The same check showed that the target's sessions kept their logs in the tile's flow folder,
which is fixed (``HANDOFF_WORK``).

The top was then read in a fresh OpenROAD session for each corner:

- the platform's technology and cell LEFs, the three fakeram LEFs and ``ulsc_tile.lef``
- the platform's NLDM Liberty of the corner (RVT, LVT and SLVT), the fakeram Liberty and
  ``ulsc_tile_slow.lib`` or ``ulsc_tile_fast.lib``
- sign-off's export ``final.v`` of the top, linked as ``ulsc_top``, and its ``SS.spef`` or
  ``FF.spef``, which the hand-off names ``ulsc_top.v`` and ``ulsc_top_slow.spef``
- ``constraints/ulsc_top.func.sdc`` of the repository

followed by ``report_tns``, ``report_wns``, ``report_worst_slack`` and ``report_checks``.

Results
-------

.. list-table:: func, top run 34 with tile run 57e
   :header-rows: 1

   * - Session
     - WNS (ps)
     - TNS (ps)
     - Worst hold (ps)
   * - Sign-off, SS
     - -53.9
     - -145.9 (7 endpoints in its path list)
     - 38.5
   * - Hand-off files, SS, ``::clock_tree_built`` set
     - -53.95
     - -145.91 (7 endpoints)
     - 38.48
   * - Hand-off files, SS, as read without it
     - -11.72
     - -23.40 (2 endpoints)
     - 47.87
   * - Sign-off, FF
     - 178.4
     - 0
     - 12.0
   * - Hand-off files, FF, ``::clock_tree_built`` set
     - 178.42
     - 0
     - 12.04

The seven setup misses at SS are all tile pins: ``rst_n`` of ``u_tile7`` and ``u_tile6``
(-53.9 ps), ``dsc_valid`` of ``u_tile5`` (-34.1 ps), and ``dsc_first``, ``dsc_data[8]`` and
``din_valid`` of the south pair (-1.9 to -0.3 ps). Each session took 31 to 38 s and at most 0.67 GB.

Mismatches
----------

- The constraints need ``::clock_tree_built`` set to 1 before ``read_sdc``, or the clocks stay
  ideal and the top reads 42 ps better at SS than it is. Nothing in the hand-off said so; the
  integration notes now do.
- The constraints source ``/opt/signoff/sdc.tcl``, which the hand-off does not carry.
- The hand-off has no LEF or Liberty of ``ulsc_top``, so a user can time the top only from its
  netlist and parasitics.
- The hand-off's tile views differ from the views the top was signed off with in the arcs of scan
  chains 3 and 4 (8 to 24 ps), ``scan_en``'s hold check at SS (6 ps), the clock's minimum tree path
  at FF and TT (8.2 and 6.2 ps) and the mean register latency (265.0 against 267.5 ps at SS). None
  of them moved a func figure; their cause is not known.

Not run
-------

The full ``make handoff``, its manifest and its copies, mbist and shift, the typical corner, and a
user's read of the GDS were not tried. The trial's files were not committed.
