Integration notes
=================

Dragonera-SLU is delivered as one hard block, ``dragonera``, that contains eight placed
copies of the hardened lane ``seed_lane``. You place two of these on the chip, one beside
each HBM controller. This page says what the block expects from its neighbors. The ports
and registers themselves are specified in ``interface.rst``.

Placement and pins
------------------

The block is a 4:1 strip. The host DMA side is the north edge, which carries
``reads_t*``, ``cand_*`` and ``clk`` at its centre. The HBM controller side is the south
edge, with ``idx0_*`` just west and ``idx1_*`` just east of the centre. The register ring
enters on the west edge (``ring_in_*``, ``ring_clk``, ``ring_rst_n``) and leaves on the
east edge (``ring_out_*``). The block routes signals on M1 to M7 and takes its supplies on
M9. M8 and M9 carry power only, so you can route over the block on M8 and above only with
the power mesh's consent.

Clocks and resets
-----------------

``clk`` runs at 1.0 GHz and ``ring_clk`` at 100 MHz, with no phase relation between them.
Both resets are asynchronous at the pins and synchronized inside. Assert ``rst_n`` for at
least 10 ``clk`` cycles and ``ring_rst_n`` for at least 10 ``ring_clk`` cycles. Either
reset may be applied alone. A core reset drops all traffic in flight, so quiesce the host
DMA and the HBM controller first if you need their state to stay consistent: read beats
already accepted and index responses still to come are discarded, and the memory must not
return beats for requests issued before the reset once ``rready`` rises again.

Index memory
------------

The block needs two AXI4 read ports on the HBM controller. Each must keep the order of
beats within one ID and may interleave bursts of different IDs. ``rready`` is low in
reset and falls for single cycles when a lane's hit buffer gives an SRAM cycle to its merge,
so the controller must hold a beat until it is taken. Place the map and
key arrays at 4 KB-aligned bases and build them in the format of ``interface.rst``. The
round trip that the performance figures assume is 150 cycles. Shorter round trips only
help. Passes that hold fewer than about 171 hits show the round trip, which matters for
indexes with very short lists (``plan.rst``, "Throughput and the index round trip").

Read stream
-----------

The stream is taken in order, one read at a time, and each read goes whole to one lane.
A read longer than a lane's queue (512 bases) keeps the distributor on that lane until the
lane has taken the read, so interleave long reads with short ones where you can. Reads may
be up to 65,535 bases long. Reference positions in the key array must stay below
2^31 - 2^16.

Candidates
----------

Candidates of one lane leave in the order that the lane made them, and those of different
lanes interleave. Sort by the read identifier on the host if you need read order. The
link stalls the lanes when ``cand_ready`` is low, and a long stall backs up into the merge
and, after the hit buffers fill, into the index requests.

Register ring
-------------

The block's stations are hops 0 (the top) to 8 (lane 7) counted from the west input, so a
frame that enters with hop count h leaves with h - 9. Chain the ring of the second block
after the first. A typical configuration sequence is:

1. Write KMER, CAP, VOTE, MAP_BASE and KEY_BASE of each lane, and LANES of the top.
2. Write COMMAND bit 0 (apply) at every station.
3. Poll STATUS bit 0 until it reads 0 at every station. An apply completes when the first
   read after it reaches the lane's vote unit, or at once in an idle lane.
4. Start the read stream.

For counters, write COMMAND bit 1 (snapshot), poll STATUS bit 1, then read the counters.
Every counter of one station is copied in the same cycle.

Power
-----

The block takes its supplies on the M9 mesh. Feed it from the chip's bumps over the whole
strip: the static drop inside the block is budgeted at 1.0% in the lane grids and 1.0% in
the top grid on each rail, which leaves the rest of the chip's budget to the bumps and the
package. The analysis counts 1.5 mW for each of the 48 SRAMs.

Hand-off views
--------------

The hand-off is GDS, LEF, Liberty at the slow, typical and fast corners, the netlist,
SPEF and SDC for the top and for the lane, with the long-life grade's derate and limit
script (``flow/constraints/grade.sdc``) and the clock-layer report, which lists every clock
wire above the leaf level that is routed below M5 in a lane or below M6 at the top and
must be empty. The layout stages after placement are not written yet, so today only the
lane's abstract LEF and its Liberty views from the placed database exist
(``make abstract-seed_lane``), and the top is placed from them.
