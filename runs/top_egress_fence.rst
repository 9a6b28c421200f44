Top egress as a credit hop, with fenced ports and stations
===========================================================

Run 14 read -2,316 ps at the top because the placer had pulled the data registers of the
northern pair's egress port buffer toward their station, about 1 mm away, while the buffer's own
select and enable stayed at the south end by the egress pins. These runs ended with the top's
egress, ingress and control paths met at detailed placement. Reset distribution and the scan
ports stay open.

Every run below was placed with ``make``'s flow for the top, called directly with its own work
folder and 2 threads. Setup is at the slow corner with ideal clocks, 5% derates and 27 ps of
uncertainty, read from the detailed placement (``3_5_place_dp.odb``) with the flow's
placement-based parasitics. The tile views of runs 16 to 18 come from the tile's floorplan, with
the pin capacitance of ``scan_en``, ``clk``, ``rst_n`` and ``mbist_mode`` set by hand to 1 fF,
since there the unbuffered ``scan_en`` pin reads 11.7 pF and global placement's buffering then
stops on it::

  [CRITICAL RSZ-2008] buffering pin input154/Y: wire step options empty

Runs 19 to 21 take the views of the tile as placed and repaired with ``make tile-place`` in a
private build (tile RTL of commit 034c312, unchanged since, scan chains stitched, -18.5 ps after
the repair). All figures rest on abstract tile views and are estimates.

Fence alone
-----------

The egress port buffers, the arbiter and the port enable register were fenced in the south
strip (run 17). The port registers stayed together, and the worst egress path became the port's
registered ready, which crosses about 520 um to the station and then fans out to the station's
66 data enables::

  u_egress_merge/gen_pair[0].u_port/in_ready$_SDFF_PN0_/QN                72.5
  ... 8 buffers along the spine ...                                       552.2
  u_egress_merge/gen_pair[0].u_station/u_stage/skid_valid$_SDFF_PN0_/D  1,034.7   slack -204.0

The port enable register, moved south for ``eg_valid``, missed the control port's ready by
-173.8 ps instead. A buffered spine wire costs 0.7 to 0.9 ps/um here, so about 1 mm of wire with
any logic at its far end does not fit in 889 ps. A fence alone cannot close the hop.

Credit hop
----------

The egress hop now runs from register to register in both directions. A station sends a beat
only against a credit, and the port holds a queue of three places for each station, so nothing
from the port stops a beat on the wire. A credit returns three cycles after its beat left, which
three places cover at one beat a cycle. The station's stage register also serves as the
arbiter's early request, so an idle port still moves its grant before the beat lands, and the
latency from a tile's output register to the egress pins stays at three edges. The port registers
its own copy of the port enable, so the egress opens a cycle after the ingress and control ports,
still at least three cycles after a reset.

With a landing register in front of each queue (run 18) the egress held 776 um2, and station 0,
left next to its pair, was 855 um from the port. The hop read -127.7 ps and the early request
-421.7 ps. The final queue writes the free place at its write pointer straight from the wire,
through a select made at the port (550 um2 for the port logic), and the arbiter takes the long
requests through a one-hot pick only.

Fences
------

``flow/scripts/top_fences.tcl`` fences, by query:

.. list-table::
   :header-rows: 1

   * - Fence
     - Members
     - Place
   * - ``egress_port``
     - egress queues, arbiter and port select
     - south end of the spine
   * - ``ingress_port``
     - ingress port, tag decode and control port
     - north end of the spine
   * - ``egress_station_N``
     - egress station of pair N
     - 40% of the way from the pair's ``dout_valid`` pin to the egress port
   * - ``ingress_station_N``
     - ingress and control stations of pair N
     - halfway between the pair's ``din_valid`` pin and the north port

Each fence spans the spine's rows at 80% of the placement density. Global placement counts every
placement blockage of the die inside each fence, so the channels' soft blockages left the egress
fence no room::

  [INFO GPL-0017] Fixed instances area:        14984.668 um^2
  [WARNING GPL-0302] Target density 0.4000 is too low for the available free area.
  Automatically adjusting to uniform density -0.0300.

The fenced cells are therefore placed first, in a global placement of their own with those
blockages lifted, and held FIRM while the flow's global placement places the rest. A release
script in front of the resizing frees them. The first release missed the tie cells, which stayed
FIRM off the sites::

  [WARNING DPL-0006] Site aligned check failed (13).
  [ERROR DPL-0033] detailed placement checks failed.

A synthesis buffer of the control stations' bus, taken into the north fence with its parent
module, sent that bus to the north end and back (-948.2 ps). Buffers now join no fence.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Tile views
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Spine cells
     - Spine area (um2)
   * - 16
     - none, spine RTL of commit 034c312
     - floorplan
     - -1,862.3
     - -266,213
     - +16.1
     - 15,840
     - 2,366.6
   * - 17
     - egress port fenced south
     - floorplan
     - -364.5
     - -50,830
     - +15.8
     - 16,224
     - 2,376.3
   * - 18
     - credit hop with landing registers, port fenced south
     - floorplan
     - -424.5
     - -29,179
     - +16.6
     - 18,229
     - 2,681.9
   * - 19
     - none, as run 16
     - placed tile
     - -2,476.8
     - -387,330
     - +16.2
     - 16,196
     - 2,410.6
   * - 20
     - credit hop, port and station fences
     - placed tile
     - -372.4
     - -32,128
     - +15.3
     - 17,978
     - 2,579.5
   * - 21
     - run 20 with the flow's post-placement repair
     - placed tile
     - -338.5
     - -1,844
     - +15.3
     - 17,928
     - 2,574.0

Worst setup slack by kind of path, runs 19 to 21 (failing endpoints in brackets):

.. list-table::
   :header-rows: 1

   * - Paths
     - Run 19
     - Run 20
     - Run 21
   * - egress
     - -2,476.8 (495)
     - +33.4
     - met
   * - ingress
     - -378.6 (196)
     - met
     - met
   * - control
     - -283.4 (77)
     - -23.0 (2)
     - met
   * - reset distribution
     - -349.2 (616)
     - -93.3 (670)
     - -1.7 (2)
   * - scan ports and chains
     - -318.2 (16)
     - -372.4 (28)
     - -338.5 (13)
   * - MBIST start
     - -38.9 (4)
     - met
     - met

The worst paths of run 20::

  u_ctl_parser/u_port/out_data[9]$_SDFFE_PN0P_/QN -> scan_out[7]             -372.4
  u_reset_dist/pair_rst_n[2]$_DFF_P_/QN -> u_tile6/rst_n                      -93.3
  u_ctl_parser/gen_pair[3].u_station/u_stage/out_valid$_SDFFE_PN0P_/QN
    -> u_tile7/dsc_valid                                                      -23.0
  u_egress_merge/gen_pair[3].read_place[1]$_SDFFE_PN1P_/QN -> eg_data[30]    +33.4

The spine grew by 169 um2 (7%), mostly the third place of each egress queue and the repeaters of
the longer hops. The whole-system bench passes on the new RTL with ``symbol_cycles`` at 59,292,
as before, and the spine unit bench shows a latency of two cycles from a tile's transfer to the
egress transfer and a section of 60 beats leaving in 60 cycles. With two credits instead of three
the same bench fails (89 cycles).

Open
----

- Reset distribution (-93.3 ps, 670 endpoints). Synthesis merges the spine and pair reset copies
  of ``reset_dist`` into one register, which drives every synchronous reset of the spine and the
  eight tiles' ``rst_n``. The flow's post-placement repair brings it to -1.7 ps (run 21), but
  ``make top-place`` stops before that repair.
- Scan ports and chains (-372.4 ps). The chain ends at ``scan_out`` and the starts at
  ``scan_in`` cross the spine and the channels to the west edge within the core-clock budget of
  the flow's constraints.
- Routing has not run on these placements, and the figures are not at sign-off parasitics.
