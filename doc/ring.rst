Register ring and MBIST
=======================

A register access from the chip ring passes three units. The ring half of ``ring_bridge``
collects the seven request bytes on ``ring_clk`` and hands the request to its core half through a
level handshake. In the core domain ``ring_master`` serves node 0 (the spine registers) itself and
forwards every tile access over the internal ring, an 8-bit bus with a frame bit that runs from
the master through ``tile_ring_node`` of tiles 0 to 7 in series and back to the master. The
answer goes back the same way, and the ring half sends the response frame. The registers and the
chip ring frames are defined in the Interface specification, sections Register ring, Spine
registers, Tile registers and MBIST.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``reset_sync``
     - both
     - Synchronizes each reset pin into each clock
   * - ``ring_bridge``
     - both
     - Chip ring frames on ``ring_clk``, request and response handshake into ``clk``
   * - ``ring_master``
     - ``clk``
     - Spine registers, internal ring master, time-out
   * - ``ring_station``
     - ``clk``
     - One register stage on the internal ring, where a hop is too long for one cycle
   * - ``tile_ring_node``
     - ``clk``
     - Tile registers and counters on the internal ring
   * - ``mbist_ctrl``
     - ``clk``
     - Starts the eight tile sequencers, collects done, counts cycles
   * - ``tile_mbist``
     - ``clk``
     - March C- sequencer and comparators for the 16 macros of a tile

Internal ring
-------------

The internal ring carries one frame at a time. A frame is eight bytes with ``rng_*_frame`` high on
consecutive ``clk`` cycles. It follows the chip ring frame, with a tag and the hop count in byte 0
and one more byte for the status, so that a node can decide the status after the whole write
data has passed.

.. list-table:: Internal ring frame
   :header-rows: 1

   * - Byte
     - Bits
     - Field
   * - 0
     - [7]
     - write
   * - 0
     - [6]
     - broadcast
   * - 0
     - [5]
     - zero
   * - 0
     - [4]
     - tag, flipped by the master for every request
   * - 0
     - [3:0]
     - hop count
   * - 1, 2
     - [7:0]
     - register address [15:8], [7:0]
   * - 3 to 6
     - [7:0]
     - data [31:24] first. Write data in a request, read data in a response
   * - 7
     - [1:0]
     - status, zero in a request

Tiles are addressed by position. The master sends the hop count equal to the chip ring node
number (1 for tile 0). A node that receives a hop count of one serves the request, and every node
passes the frame on with the hop count decremented unless it is already zero. A served frame
therefore travels on with hop count zero and no later node takes it. A broadcast write is served
by every node, and its hop count is left alone. Each node writes its status into byte 7 only if
the byte still holds ``OK``, so a broadcast answers with the status of the first tile that
refused it. A broadcast read is answered ``BAD_ADDRESS`` by the master and is never sent.

A node is two registers deep: the input register and the output register. Every frame takes
exactly two cycles through a node. The node takes the read word in the cycle in which the low
address byte sits in its input register, so the four data bytes of a read come from one sample
of the register. A write is done in the cycle in which the status byte passes, when the whole
write data is in. ``TABLE_DATA`` is then refused with ``BUSY`` if ``engine_busy``, registered
once in the node, is high. The table write port (``tbl_wr_en``) pulses one cycle later, two
cycles after the sample of ``engine_busy``.

The master waits for the frame with its own tag to come back. A frame that does not come back
within 1,024 cycles of the last byte sent is answered ``BAD_ADDRESS``, so a broken ring can never
hold the chip ring. A late frame carries the previous tag and is ignored. Every hop of the ring
runs from a register to a register, and any number of ``ring_station`` stages may be added where
a wire is long, because the master does not count the latency.

.. list-table:: Internal ring latency at 888.9 ps
   :header-rows: 1

   * - Path
     - Cycles
   * - Master send, eight bytes
     - 8
   * - Each tile node
     - 2
   * - Each ``ring_station``
     - 1
   * - Master return register
     - 1
   * - Tile access in the bench (eight nodes, three stations), ``req_valid`` to ``rsp_valid``
     - 32

A chip ring access takes about 28 ``ring_clk`` cycles from the first request byte to the last
response byte: 7 bytes in, about 3 cycles of handshake each way, the internal ring, and 7 bytes
out.

Ring bridge
-----------

The ring half receives a frame only when it is idle, so a request whose first byte arrives while
an access is in progress or a response is still being sent is dropped, as the interface
specification requires. A frame shorter than seven bytes is dropped, and bytes after the seventh
are ignored. The request stays in the ring half's registers while it is handed over.

Handshake
~~~~~~~~~

The two halves use a four-phase handshake. The ring half raises ``request`` with a new
``request_seq``. The core half sees ``request`` through a synchronizer, copies the request into
its own registers, pulses ``req_valid`` to the master and keeps the fields until the response.
It then holds the response in ``ack_status`` and ``ack_data`` and raises ``ack`` with ``ack_seq``
equal to the request's sequence bit. The ring half takes the response only when ``ack_seq``
matches, drops ``request`` and sends the response frame. The core half drops ``ack`` when it sees
``request`` low, and the ring half raises no new request until it sees ``ack`` low.

Resets
~~~~~~

Each pin reset is synchronized into both clocks by ``reset_sync``. The ring half uses the core
reset as seen on ``ring_clk`` (``core_rst_ring_n``), and the core half uses the ring reset as seen
on ``clk`` (``ring_rst_core_n``). A reset pin reaches its synchronizer outputs two or three edges
after it falls and is released two or three edges after it rises, as the first stage resolves.

A ring reset clears the ring half. The core half sees it through ``ring_rst_core_n`` and goes to its
settle state with ``ack`` low. The master keeps running, so the core half keeps the request fields,
waits for the master's response and drops it. The core registers are not touched. The receiver
registers are reset too, and they sample the ring two edges after the first stage first takes
``ring_rst_n`` high. Counted from the release at the pin, a request is served when its first byte is
sampled on the fourth ``ring_clk`` edge or later. On the third edge it is served if the first stage
resolved high at the first edge, and dropped otherwise. A byte sampled earlier is lost with the
reset, and the rest of that frame is dropped as short.

A core reset clears the core half and the master. A core reset can be shorter than a ``ring_clk``
cycle (the shortest legal one, four ``clk`` cycles, is 3.6 ns against 4 ns), so the ring half may
never sample it, and the core half flips ``reset_event`` at the start of every core reset. This flop and its companions live through a core reset and are cleared
only by the ring reset. The ring half keeps its own copy in ``event_seen``. When the synchronized
``reset_event`` differs from ``event_seen``, the ring half ends a waiting access with
``CORE_RESET``, drops ``request``, and copies the new value into ``event_seen``, which goes back
to the core half through a synchronizer as the acknowledge. The core half stays in its settle
state until the acknowledge matches ``reset_event`` and the master is free. A core reset that
starts while the last event is still unacknowledged is merged into it, so ``reset_event`` never
flips twice unseen.

The ring half drops ``request`` no later than the edge at which it takes the event, and the core
half leaves its settle state one cycle after it sees the acknowledge. A two-flop synchronizer
delays two signals from one edge by at most one cycle against each other, so the core half sees a
request that was pending before the reset low before it can take a request. An access that was
waiting when the reset came is therefore answered ``CORE_RESET`` and is never served after the
reset. A ``TABLE_DATA`` write may still have reached the table before the reset. Any register it
wrote is cleared by the reset.

While the ring half sees the core reset level, a request that completes is answered
``CORE_RESET`` at once. A request that completes after the ring half sees the release, and after
any event has been taken, is served normally. This holds for a request whose first byte arrives
in the first ``ring_clk`` cycle after the core reset pin rises.

Crossings
~~~~~~~~~

Every signal that crosses between the clocks either passes a ``sync_2ff`` or is held stable and
taken only under a synchronized level. The first stage of every synchronizer below is
``first_stage`` in that ``sync_2ff`` instance (for example
``u_ring_bridge.u_request_sync.first_stage`` in ``ulsc_top``), and it feeds only
``second_stage``. The reset pins are the data inputs of their synchronizers, which have no reset
of their own, so a pin reaches a first stage and nothing else.

.. list-table:: Synchronizers
   :header-rows: 1

   * - Instance
     - From
     - Into
     - Reset of the synchronizer
   * - ``reset_sync/u_core``
     - pin ``rst_n``
     - ``clk``
     - none
   * - ``reset_sync/u_ring``
     - pin ``ring_rst_n``
     - ``ring_clk``
     - none
   * - ``reset_sync/u_core_in_ring``
     - pin ``rst_n``
     - ``ring_clk``
     - none
   * - ``reset_sync/u_ring_in_core``
     - pin ``ring_rst_n``
     - ``clk``
     - none
   * - ``ring_bridge/u_request_sync``
     - ``request``
     - ``clk``
     - ``rst_n`` and ``ring_rst_core_n``
   * - ``ring_bridge/u_event_seen_sync``
     - ``event_seen``
     - ``clk``
     - ``ring_rst_core_n``
   * - ``ring_bridge/u_ack_sync``
     - ``ack``
     - ``ring_clk``
     - ``ring_rst_sync_n``
   * - ``ring_bridge/u_event_sync``
     - ``reset_event``
     - ``ring_clk``
     - ``ring_rst_sync_n``

.. list-table:: Qualified data
   :header-rows: 1

   * - Held data
     - From
     - Taken into
     - Qualified by
   * - ``frame_write``, ``frame_broadcast``, ``frame_node``, ``frame_address``, ``frame_data``,
       ``request_seq``
     - ``ring_clk``
     - ``req_write``, ``req_broadcast``, ``req_node``, ``req_addr``, ``req_wdata``, ``ack_seq``
     - ``u_request_sync``
   * - ``ack_seq``, ``ack_status``, ``ack_data``
     - ``clk``
     - ``frame_status``, ``frame_data``, and the sequence check that enables them
     - ``u_ack_sync``

The held data are written one ``ring_clk`` cycle or more before the qualifying level rises, or at
the same edge, and stay unchanged until the level has fallen. With the crossing held to one core
period, they settle before the two-flop synchronizer has passed the level. ``mbist_mode`` is a
static pin and enters the core domain without a synchronizer.

MBIST
-----

With ``mbist_mode`` high, each SRAM wrapper takes address, write data and control from its tile's
``tile_mbist``. The read data go straight from the macro to the functional path and to the
comparator, with no mux. A write of 1 to ``MBIST_CTRL`` makes ``mbist_ctrl`` pulse
``bist_start`` to all eight tiles in the same cycle.

Each sequencer runs March C- on its 16 macros in lockstep, one operation a cycle, at one shared
address. Words are all zeros or all ones at each macro's own width.

.. list-table:: March C- elements
   :header-rows: 1

   * - Element
     - Order
     - Operations
     - Cycles
   * - 0
     - up
     - w0
     - 256
   * - 1
     - up
     - r0, w1
     - 512
   * - 2
     - up
     - r1, w0
     - 512
   * - 3
     - down
     - r0, w1
     - 512
   * - 4
     - down
     - r1, w0
     - 512
   * - 5
     - up
     - r0
     - 256

The operations are issued from registers. The macro returns the read word one cycle later, the
comparator registers a mismatch bit for each macro in the next cycle, and the result registers
take it in the cycle after. A macro's first mismatch sets its failed bit and its first failing
address, which later mismatches leave alone. ``bist_done`` rises after the last read has been
compared and stays high until the next start or reset. ``MBIST_PASS`` shows a macro's bit set
only once done is high and the macro has not failed.

``mbist_ctrl`` takes a tile's done only after it has seen it low since the start, because a tile
still shows the done of its previous run for a few cycles. ``MBIST_CYCLES`` counts from the
start pulse to the cycle in which the last done is seen, and saturates at 65,535. A start while
a run is going on is ignored, and ``MBIST_CTRL`` is answered ``BUSY`` while ``mbist_mode`` is
low.

.. list-table:: MBIST cycle count
   :header-rows: 1

   * - Step
     - Cycles
   * - 2,560 operations
     - 2,560
   * - Start to first issue, last read to done
     - 4
   * - Tile sequencer, measured in the unit bench
     - 2,564
   * - ``mbist_ctrl`` done register and end detection
     - 2
   * - ``MBIST_CYCLES`` in the unit bench, start and done wired directly
     - 2,566
   * - Limit for all 128 macros
     - 12,000

Each register stage that the top places on ``bist_start`` or ``bist_done`` adds one cycle.

Verification
------------

The unit benches are in ``tb/unit/ring`` and run with ``tb/unit/ring/run.sh`` (Verilator, two
threads).

``ring_tb`` builds the chip ring path from ``reset_sync``, ``ring_bridge``, ``ring_master``,
``mbist_ctrl`` and eight ``tile_ring_node`` instances with three ``ring_station`` stages on the
return path, with ``clk`` at 888.9 ps and ``ring_clk`` at 4 ns. It checks the identity registers,
every ``BAD_ADDRESS`` case, ``CARRIER`` per tile and by broadcast, table writes by broadcast,
``BUSY`` from one tile and from a broadcast with two busy tiles, all 64 tile counters with
distinct counts, a clear under events and saturation, the spine counters, the MBIST result
registers, ``MBIST_CTRL`` with and without ``mbist_mode``, a request dropped because it came
before the response, the time-out and a frame that comes back after it. The reset cases sweep a
core reset of 2, 5 and 30 cycles over 30 points of a ``TABLE_DATA`` write, check that an ``OK``
answer comes with exactly one table write and a ``CORE_RESET`` answer with none after the reset,
and follow each with an access. A second sweep puts a core reset of 6 cycles in each of the 24
cycles after the master's response reaches the bridge, with the request's sequence bit at 0 and
at 1, for a read of the spine ``ID``, a read of tile 7's ``ID``, a read of an unknown spine
address and a ``TABLE_DATA`` write to a busy tile. Each answer must be the right one, or
``CORE_RESET`` with zero data. They also cover a request during a long core reset, a request in
the first ``ring_clk`` cycle after it, a ring reset at 30 points inside a frame and while a
response is awaited, a ring reset during a time-out, and core registers across a ring reset.
The bench runs once with ``sync_2ff`` and with three seeds of a bench model of ``sync_2ff`` whose
first stage resolves one cycle late at random.

``mbist_tb`` runs ``tile_mbist`` on 12 ``sram_256x64``, 2 ``sram_256x128`` and 2 ``sram_256x32``
wrappers with the project's macro models. It checks functional access through the wrappers with
``mbist_mode`` low, that no run starts while it is low, a clean run, seven stuck bits in five
macros with their first failing addresses, a stuck-at-0 seen only when reading ones, results
cleared by the next start and by reset.

``tb/unit/ring/mutate.sh`` runs the benches on copies of the RTL with one deliberate fault each,
and every one must make a bench fail.

.. list-table:: Unit bench results
   :header-rows: 1

   * - Run
     - Checks
     - Result
   * - ``mbist_tb``
     - 93
     - pass, ``MBIST_CYCLES`` 2,566
   * - ``ring_tb`` with ``sync_2ff``
     - 1,531
     - pass
   * - ``ring_tb`` with the jitter model, seeds 1, 2 and 3
     - 1,531 each
     - pass
   * - ``mutate.sh``, 11 faults (settle without the event acknowledge, settle with the master
       busy, no abort on the event, no event, wrong hop count, no ``BUSY``, no saturation, no tag
       check, no arming of done, no weight comparator, wrong March order)
     - 11
     - every fault caught

In the core reset sweeps over a write between 10 and 14 of the 30 writes were served and the
rest answered ``CORE_RESET``. In the sweep after the master's response, 40 to 46 of the 48
accesses of each kind were answered and the rest answered ``CORE_RESET``. No bench reaches the
ring half's sequence check with a wrong ``ack_seq``, because either reset clears ``ack`` and the
ring half raises no request until it sees ``ack`` low. The check stays as a guard, and a fault in
it is not caught.

We have not run the benches on a netlist, and the top-level bench is separate.
