Design review
=============

The plan was reviewed twice by readers who had only the requirements and the plan, and who worked
concrete cases through it. After the RTL freeze the egress credit change (R15) and the resets were
reviewed once more, from the requirements, the plan, the specification and the RTL of the egress
path and the resets. That review found the credit loop sound in every case it worked (round trip,
queue occupancy, long back-pressure, a core reset of legal width, MBIST entry) and gave R17 and
R18. Every finding was accepted and the plan, the specification, the limits or the RTL was changed.
The last column names the bench run, model test or flow run that covers the case. The bench runs
are described in the verification notes and their results are in the README.

Two later changes to the top were reviewed the same way, from the requirements and the plan, the
run records of both changes and the build's databases: the clock trunk with its trims, which
replaced the tree builder's tree over the spine, and the top grid mirrored about the spine. The
databases read were the tree databases of tile runs 53 and 57, run 57's tree and routed views and
its sign-off timing, the global route of top run p1 from the record of the top's clock structure,
and the floorplan of the mirrored grid from its own record. The timing figures come from
sessions of the review on those databases, one corner a session, with the functional
constraints and, at the top, global-route parasitics. That review gave R19 to R25, which are
open. Their fix column gives what each needs and their last column the run that will
cover it. It found these to hold:

- The trims track over corners. In the record's figures for p1 the tiles' registers, counted as
  the trim counts them, lie 10.6 to 4.3 ps before the spine's mean at SS and 5.0 to 2.7 ps at FF,
  and the port registers stay within 7.9 ps of the mean at every corner.
- Hold across the tile boundary is met at FF with either view of tile run 57. The worst hold into a
  tile reads +150.4 ps with the tree view and +91.1 ps with the routed one, and out of a tile
  +175.8 and +219.6 ps.
- The ring clock is unaffected. Its registers are clocked 178 to 181 ps after the pin at SS, and
  the crossings are bounded without clock latency, so the core clock's 637 ps of latency does not
  enter them.
  In ``shift`` the scan path from the ring clock's lockup latch into the core clock holds by
  4.6 ns and meets setup by 5.2 ns, and the core-to-ring scan path holds by 365 ps at FF.
- Every tile copy meets the same M7 straps, and the VIA67 cuts on the pin ends under the VDD strap
  that overhangs each tile's spine edge keep more M6 past the cut than the enclosure rule asks.
- A tile's macros draw 49.0 mW at their stated power in the MBIST case, which lies inside the
  155.5 mW of the tile's sign-off power at ``func`` (R24 covers how that figure is made).

.. list-table::
   :header-rows: 1
   :widths: 6 10 40 30 14

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - With AxC ``a`` on tile ``a / 6``, radio-order bursts fill tile 0 with six bursts in a row.
       It holds three, so the port waits a whole job time and one symbol period takes about
       262,000 cycles. An engine-busy figure would still read 60,000.
     - AxC ``a`` on tile ``a % 8`` as local AxC ``a / 8``. The throughput figure is measured at
       the ports under saturation in radio order. The accepted burst order is specified.
     - bench ``workload``
   * - R2
     - serious
     - In-place passes leave the FFT output digit-reversed, so a word pairs bins 1,024 apart and
       each IDFT word access carries one useful sample. Six symbols then need about 73,000 cycles.
     - Word pairing, pass order and bank mapping are designed in the model so that every pass
       moves one whole word a cycle with read and write banks apart, and adjacent bins share a
       word.
     - model test over every length, bench ``workload``
   * - R3
     - serious
     - Bursts and descriptors carry no symbol number. A bad tag, a rejected short burst or a lost
       control message shifts every later pairing of data and descriptors, and a missing
       descriptor set stalls the tile and then the shared port.
     - Bursts and messages carry subframe and symbol. Descriptors are matched on (AxC, subframe,
       symbol), stale ones are dropped and counted, a job without its descriptor set is released
       without output, and bad tags are discarded and counted.
     - bench ``errors``
   * - R4
     - serious
     - A swap at a symbol boundary reaches a tile still working on the previous symbol, so one
       symbol mixes two weight sets. Guarding the bank with ``dsc_ready`` deadlocks the control
       port.
     - Weight messages name their bank, a swap names the symbol from which it applies, each job
       takes its bank from its own symbol, and a write to the current bank is dropped and
       counted.
     - bench ``swap``
   * - R5
     - serious
     - Each half of the ring bridge is reset only by its own reset. A short core reset repeats a
       ring write, and a ring reset alone leaves a phantom request or a stale acknowledge.
     - Either reset, synchronized into the other domain, resets both halves, which stay idle
       until both resets are released and the handshake is idle. A sequence bit rejects a stale
       acknowledge, and a core-in-reset flag gives the ring side its error answer.
     - bench ``core_reset`` and ``ring_reset``, ring unit bench
   * - R6
     - moderate
     - At three lanes a tile serves nine AxC, which a 3-bit local AxC cannot address, and the
       passes that read a table for every sample need three reads a cycle from two tables.
     - ``din_axc`` has four bits at every lane count. Table-bound passes at three lanes run at two
       reads a cycle, counted in the budget.
     - engine unit bench at 1 and 3 lanes
   * - R7
     - moderate
     - Four AxC weights in one 128-bit word. Writing one AxC's weight rewrites the other three,
       since the macro has no write mask.
     - A word holds four consecutive PRBs of one AxC, at local AxC x 25 + PRB / 4.
     - bench ``weights_one``
   * - R8
     - moderate
     - A twiddle bound of 5e-6 lies below the 16-bit rounding of the table entries, so a model
       written to it disagrees with the RTL.
     - The bound is the entries' rounding plus 1.2e-6 of Taylor residual with a rounded index.
       The engine notes fix the entry format and the folding at pi/4.
     - model test of every twiddle against double precision
   * - R9
     - moderate
     - An outline sized from the synthesized area at 52% cannot hold a column of six 42 um macros,
       and the final cell area grows 8 to 24% plus hold buffers.
     - The outline is sized from the predicted final cell area, and our floorplan script holds
       the final utilization to 52% within 2 points.
     - floorplan check in CI, final utilization in the run table
   * - R10
     - serious
     - A symbol number of 0 to 13 cannot order a swap across a subframe boundary. A swap for
       symbol 7 stops applying at symbol 0 of the next subframe, and a swap sent early for the
       next subframe looks like a late one for the current subframe.
     - Bursts, tile tags and messages carry the subframe. Swaps and descriptors compare the
       extended symbol modulo 140 with a window of 70. A swap holds until the next one and may be
       sent at most 69 symbols ahead.
     - bench ``swap``
   * - R11
     - serious
     - A core reset in the middle of a control message. The DU continues with the next word,
       which the parser takes as a header. On egress a section cut by the reset joins the first
       section after it at the framer.
     - ``ctl_first`` and ``eg_first`` mark message and section starts. After a reset the parser
       discards words up to the next ``ctl_first``, and the framer drops an unfinished section on
       ``eg_first``.
     - bench ``core_reset``
   * - R12
     - serious
     - A figure taken from the last accepted ingress beat lets an engine 12% too slow pass,
       because the three buffers absorb the backlog of a two-period run.
     - ``symbol_cycles`` is measured from the last egress beat of the first period to the last
       egress beat of the second, when every engine has been busy throughout.
     - bench ``workload``
   * - R13
     - serious
     - A core reset of two cycles is never sampled by the ring half of the bridge. The ring half
       waits for an acknowledge while the core half waits for the request to fall.
     - The core half holds the reset event until the ring half acknowledges it through a
       synchronizer, and the waiting access ends with ``CORE_RESET``. The minimum reset width is
       specified.
     - ring unit bench, bench ``core_reset``
   * - R14
     - serious
     - Nothing says that a symbol's section list is complete. At FFT end the sorter either
       releases a job whose later descriptors are still coming or waits and can hold a buffer
       for ever.
     - The last descriptor of each AxC symbol carries a final mark. A job runs only if its final
       descriptor has arrived, else it is released without output and counted.
     - bench ``errors``
   * - R15
     - serious
     - Found at placement (runs 17 and 18), not by review. The egress port buffer sat 1 mm from its
       pair's station, and the port's registered ready, crossing the spine to the station and
       fanning out to its 66 data enables, took -204 ps after the port was fenced by its pins.
     - The egress hop runs on credits into a three-place queue per station at the port, and the
       ports and stations are fenced along the spine. This changes the plan's registered
       valid/ready stage on the egress hop. Its later review found the credit loop sound and
       gave R17.
     - spine unit bench (one beat a cycle, two-cycle latency), bench ``workload`` and
       ``backpressure``, run 20
   * - R16
     - serious
     - Found at global route (run 30), not by review. The core reset pin carries the port budget
       of 400 ps from the mean clock arrival at the spine's registers, and a bound of one core
       period without clock latency. The bound counts from the input delay, so the path meets it
       only while the mean arrival plus the wire to the synchronizer stays under 488.9 ps, and
       the spine's mean arrival is 619.3 ps, held there by the tiles' own insertion delay and the
       1 mm spine. The core reset reads -405.9 ps with 182.2 ps of wire; the ring reset, whose
       clock tree is small, meets the same bound by 83.4 ps.
     - The locked limits now give both reset pins a port entry of their own with no budget, in
       every mode. The constraints keep only the one-period bound, from the pin to the first stage
       of each synchronizer, in every mode, ``shift`` too. The bound still counts from the mean
       clock arrival, so the spine's mean arrival and the wire share the 888.9 ps.
     - run 30 (probe session on the global-routed database); sign-off of the routed top reads
       -253.4 ps at SS, and flat timing of both levels -380.4 ps (``runs/first_signoff.rst``,
       ``runs/flat_timing.rst``); top run 32's global-route database read with the new
       constraints: +11.6 ps at SS, was -387.4 ps
   * - R17
     - serious
     - Pair 1, tile 2 sent last and the station idles with its grant on tile 2. Tile 3's output
       register loads a header at edge 1. The station's registered ``in_ready`` follows the
       grant only at edge 2, the stage register takes the beat at edge 3, the port queue at
       edge 4, and ``eg_valid`` is sampled at edge 5. The tile-to-egress bound of three cycles is
       missed each time a pair's sections alternate with a gap.
     - An idle station holds both tiles' readies high and takes a header from either tile at
       the first edge, selecting the partner's beat when the granted tile offers none. When both
       tiles' headers arrive in one cycle, the partner's waits in a held register until the
       granted tile's section has passed.
     - latency check in bench ``workload`` and ``backpressure`` (``make -f tb/bench.mk
       latency``), egress handshake of ``make port-stages``, spine unit bench
   * - R18
     - serious
     - ``sync_2ff`` took its reset pin as a synchronous reset of both flops, and ``reset_sync``
       fed it the asynchronous ``rst_n``. On assertion the second stage sampled the pin directly
       and could be metastable, so the five reset copies of ``reset_dist`` could resolve apart.
       With the port queue reset and a station not, the station keeps zero credits and its pair
       never drains; with a station reset alone, a section ends without ``eg_last`` and a 2-bit
       credit counter wraps.
     - Each reset pin is the data input of a plain two-flop synchronizer with no reset of its
       own, so it reaches a first stage and nothing else (the kit's scan flops have no
       asynchronous reset). Assertion now takes two edges, as release does, so the ports close an
       edge later, and a three-cycle reset left them open in the cycle in which ``rst_n`` rose.
       The shortest legal reset is therefore four cycles of its own clock. The sign-off lists both
       pins as two-stage synchronizers.
     - reset unit bench (gate level, one- and three-cycle pulses at eight phases, the copies
       compared), crossings check of the top's next sign-off run, ring unit bench, bench
       ``core_reset`` and ``ring_reset``
   * - R19
     - serious
     - The tile's tree-stage views, on which the top's trim, tree and route run, are written after
       the parasitics are estimated with the clock still ideal, so the tile's clock nets carry no
       wire (0 fF on a net that reads 18.5 fF when the clock is propagated first). The insertion
       delay of tile run 57's tree view is 252.0 ps at SS (189.8 ps at TT, 155.4 ps at FF). The
       same database with its clock wires gives 368.3 ps (283.4, 235.7), and the routed view of
       run 57 gives 382.8 ps (314.0, 275.8). Run 53's tree view, used by the trunk's runs, reads
       267.9 ps against 379.8 ps. The boundary arcs move by as much. On p1 at global route the
       control station of pair 3 into tile 7 reads -16.2 ps at SS with run 57's tree view and
       +57.4 ps with its routed view, a tile's output into its egress station +233.0 and
       +182.1 ps, and the worst hold into a tile at FF +150.4 and +91.1 ps. The top's repair
       after its tree and route works on these wrong arcs, and the trims are set against an
       insertion 112 to 131 ps short.
     - At the tree stage the view step must propagate the clock before it estimates the
       parasitics, and the tree views must be rebuilt. The trims and the top's tree then follow
       from the new views together with the fix of R20.
     - fixed in ``flow/scripts/tile_abstract.tcl`` (the clock propagated before the estimate): run
       57's tree view then reads a mean register latency of 289.6 ps at SS against 267.5 ps on
       the routed run 57e; top run 34 was built on the routed views, so the tree views were not
       used there (runs/top_clock_structure.rst, run 34)
   * - R20
     - serious
     - The trim and the skew measurement take a tile's insertion as its latest register
       (``max_clock_tree_path``). The port budgets of both levels count from the mean arrival,
       which for the tile is its reference register. In tile run 57's routed database the
       registers are clocked 261.2 to 394.6 ps after the pin at SS, with a mean of 284.4 ps
       (sign-off timing of run 57), while the routed view's latest is 382.8 ps. A trim to that
       view puts the spine's registers 98 ps after the tiles' reference registers at SS (96 ps at
       TT, 93 ps at FF). The trim also sets the spine's late, derated arrivals against the view's
       insertion, which has no derate, and 5% of the insertion (about 13 ps) is lost there. R19
       hides all this today. On p1 the record reads the tiles 10.6 to 4.3 ps early, but on the
       same measure the routed view puts them 104 to 111 ps late at SS and 106 to 109 ps late at
       FF. With R19 fixed alone, the trim raises the spine's mean by about 116 ps at SS. That
       moves the core reset's one-period bound from -360.6 ps (p1) to about -477 ps and takes
       about 100 ps of setup from every hop from the spine into a tile.
     - The tile's view step must write the reference register's latency at each corner beside the
       views, without derate as the views' arcs are, and the trim and ``scripts/clock_skew.tcl``
       must balance and measure against it. For run 53's tree with its clock wires the mean
       register latency is 291.3 ps at SS, 23 ps above the 267.9 ps that p1 was trimmed to.
     - fixed: each view writes its registers' mean clock latency beside it
       (``ulsc_tile_CORNER.clock``: 267.5, 209.2 and 176.6 ps at SS, TT and FF on run 57e), and
       the trim and ``scripts/clock_skew.tcl`` balance and measure against it (its bad case, a
       view from before the tree, in ``make clock-skew-bad``); top run 34's tree put the tile pins
       within -1.8 to +7.7 ps of their target with the spine's mean at 621.3 ps; still to run:
       flat timing of both levels on the routed top (``make flat-timing``)
   * - R21
     - moderate
     - The trunk hangs registers on taps by their height alone. A hop whose two ends lie in
       opposite halves of the die shares only the entry and the root, which the clock reaches
       138.4 ps late and 122.1 ps early at SS. The 5% derates then act on about 500 ps of clock
       on each side, and reconvergence gives back 16.3 ps. A clock shared up to the quarter's node
       would give back 38.7 ps. This is the case for the ingress and control stations of pairs 2
       and 3 into their tiles, since the stations are fenced halfway to the north ports, for
       tiles 2 and 3 into the egress station of pair 1, and for the egress station of pair 0 into
       the port queue. On p1 at global route at SS the control station of pair 3 into tile 7
       reads -28.6 ps and that of pair 2 into tile 4 +7.6 ps, each with 16.3 ps given back. On
       the first path the derates take 47.5 ps of the top's clock (30.5 ps at the launch, 17.0 ps
       on the way to the tile pin).
     - Each station's registers must hang on taps of their own below the node that they share
       with the tighter of their two hops. For the ingress and control stations of pairs 2 and 3
       that is their pair's quarter node, which gives the hops to and from the tiles 22.4 ps and
       costs the hop from the north ports 15.3 ps (the ingress port into the pair 3 station reads
       +20.5 ps on p1, and tile 7's ready into its control station +13.0 ps). The plan's hop budget
       must count the derate on clock that a hop does not share, about 31 ps at SS for a hop
       through the root, besides the 27 ps of uncertainty. The trunk now hangs the stations listed
       in ``ULSC_CLOCK_STATIONS`` on their pair's quarter node: the ingress and control station of
       pair 2 and the egress stations of pairs 0 and 1. Pair 3's ingress and control station stays
       on its height taps. On run 34's placement its hops to the north ports are as tight as those
       to its tiles (+2.1 and +0.5 ps), and hung on quarter 0's node it set the registers' mean
       40 ps later, which took the reset bound to -0.4 ps. Its fence must move north before its
       clock can, and that needs a new placement.
     - runs 34q, 34r and 34s at global route (the record of the top's clock structure): the moved
       stations' tile hops gain 22.6 to 22.9 ps of reconvergence credit at SS (7.7 ps for egress
       station 0) and their port hops lose 15.2 to 15.4 ps, with 59 ps or more left. The stations
       sit 10 to 24 ps after the registers' mean at FF. Pair 3's control station into tile 7 is
       not covered (+2.3 ps in 34s). Top run 35, routed with the moved stations, in sign-off's timing
       checks after its ECO stage (views of routed tile run 60): no hop of a moved station
       misses; pair 3's ingress station, still on its height taps, misses into ``din_valid`` of
       tiles 6 and 7 by 96.6 and 73.6 ps at SS, most of it from the routed tile view's 43.5 ps
       more setup and 19.8 ps earlier clock than the tree view on which the top was built
       (runs/tile_run60.rst). With the tile closed against the routed top's port budgets (tile
       run 60e1) and the top's ECO on its views (top run 35e), sign-off's timing leaves one miss,
       pair 3's ingress station into ``u_tile6/din_valid`` at -11.3 ps at SS; the ``bist_start``
       hops meet at the top (runs/tile_run60e.rst).
   * - R22
     - moderate
     - Both drop analyses take every M9 strap as a source along its whole length. The plan feeds
       each rail from 16 um bumps on a 40 um pitch, which sit on every other M9 strap of their
       rail, since the straps of a rail are 20 um apart. A small resistive model of the M6 to M9
       straps over a tile, at the tile's sign-off power and with assumed cut counts, puts the
       drop inside the tile at 4.3 mV on VSS and 3.8 mV on VDD with every strap a source, and at
       7.7 to 7.9 mV and 7.5 mV with the bumps (an estimate, not a run of the flow). Added to the
       7.00 mV that ``make top-ir`` reads at the outer VSS pin ends, the top's share would be about
       10.5 mV (1.5%) of its 14 mV. With a VDD strap on the spine's axis the VSS bump columns
       cannot be mirror images, because a column at axis + 10 + 40k um maps onto axis + 30 + 40k um.
       The R0 and MY tiles therefore meet VSS bumps 20 um apart in their own coordinates (0.2 mV
       in the same model). The symmetry check reads M7 only and cannot see this.
     - ``make top-ir`` must take its sources from the plan's bump array (``analyze_power_grid
       -source_type BUMPS`` with a 40 um pitch and 16 um bumps, or a source file of the array).
       The 20 um offset of the VSS columns is listed as the one asymmetry left between the tile
       orientations. The floorplan plan now gives the bump array (VDD columns on the axis, VSS
       rows 20 um off the VDD rows so that no pads overlap). The top's sign-off takes its
       ``[power]`` sources from it, three points on the strap under each pad, in a block that
       ``scripts/bump_sources.py`` writes and ``make check-bump-sources`` holds to the plan in CI.
       ``make top-ir`` feeds each rail through a source file of the same bumps, since the
       analysis's own bump pattern starts at the die's corner and serves only a net without pins.
       The integration notes list the VSS asymmetry.
     - ``make top-ir`` on top run 35's placement (estimate, runs/top_ir.rst): 1.73% VDD and 1.72%
       VSS fed at the bumps, against 0.85% and 0.68% over the whole straps; the east tiles read 4.3
       to 4.6 mV more VSS drop than the west ones, not 0.2 mV. Sign-off's ir on routed top run 35
       with the bump sources: 0.93% (VDD) and 1.05% (VSS) against 2.0% (runs/tile_run60.rst)
   * - R23
     - minor
     - The integration notes ask for bumps that land on the M9 straps, but they give neither the
       straps' positions nor the spine's axis (x = 224.544 um in the block, VDD on the axis, M9
       alternating at 10 um and M7 at 4.992 um). A bump map drawn on the chip's own 40 um grid can
       put a column over straps of the other rail. The notes' drop row still gives run 30's grid
       (VDD 1.00%, VSS 1.08%), not the mirrored one (0.78% and 1.00%).
     - The supply section of the integration notes must give the axis, the strap steps and the
       columns that each rail's bumps take, and quote the mirrored grid's figures with their run.
       The section now gives the axis, the M7 and M9 straps of each rail, the bump columns, rows
       and pad as a table, the VSS asymmetry, and the top's drop with its runs.
     - the integration notes: top run 34's sign-off over the whole straps (0.84% VDD, 0.92% VSS)
       and ``make top-ir`` at the bumps on top run 35's placement (1.73% and 1.72%, estimate);
       the figure of sign-off's check with the bump sources waits for the next routed top
   * - R24
     - moderate
     - The drop figures rest on the fakeram views, in which every macro draws its clock energy
       (1.345 pJ at each edge, 3.03 mW at 1.125 GHz) and 0.13 mW of leakage, 3.16 mW whatever its
       size. The requirement's load is 3.0, 5.0 and 1.5 mW. A tile's total hardly changes (50.6
       against 49.0 mW), so the top's share holds. Each weight macro, however, draws 1.84 mW more
       than modelled (58%), each table 1.66 mW less, and the tile's own drop (0.92% of its 1.0%,
       run 50) has 0.59 mV to spare. The integration notes' "49 mW of it in its 16 macros at
       their stated power" is not what was analysed. No MBIST activity has been through the power
       or drop analysis. The figure at ``func`` covers MBIST only while MBIST's logic and clock
       tree draw less than about 105 mW a tile. That is likely, since the engine is idle, but it has
       not been measured.
     - The tile's drop must be analysed with each macro at its stated power, and once on the
       power of an MBIST run. The integration notes must say which load each figure rests on.
     - still to run: the tile's drop at the stated macro powers, then power and ``make top-ir``
       on the activity of the MBIST run
   * - R25
     - minor
     - The tile's supply pins are one-track (32 nm) M6 straps, each joined to every M7 strap of its
       rail by a single VIA67 cut (3,300 cuts a rail in each tile, 165 pins by 20 straps). With a
       tile's 155.5 mW drawn evenly, a pin carries 1.35 mA, a segment next to an inner cut up to
       33 uA, the 9.9 um outer end of a VSS pin 65 uA, and the outermost VSS cut 98 uA. ASAP7 gives
       no current-density rule and no check reads one, so these currents are not judged.
     - None within the kit. The currents can be reported by ``make top-ir`` with
       ``-enable_em``, and they stay listed as unchecked.
     - not covered, listed as unchecked
