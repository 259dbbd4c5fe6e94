Dragonera-SLU interface
=======================

This is what you see at the ports and registers of the top level ``dragonera`` and of
its hardened lane ``seed_lane``. It is written so that you can verify the block from it.
The reference model in ``model/slu_model.py`` follows it.

Conventions
-----------

Every valid/ready port transfers a word in a cycle where both are high. A sender never
drops ``valid`` or changes the word before the transfer. All times are in cycles of
``clk`` unless a port belongs to ``ring_clk``. Bit 0 is the least significant bit.
Bases are 2-bit codes: A = 0, C = 1, G = 2, T = 3, and the complement of base ``b`` is
``3 - b``.

Clocks, resets and test ports
-----------------------------

======================= ===== =========================================================
port                    dir   meaning
======================= ===== =========================================================
``clk``                 in    core clock, 1.0 GHz
``ring_clk``            in    register ring clock, 100 MHz, asynchronous to ``clk``
``rst_n``               in    core reset, active low; also ARESETn of the stream, index
                              and candidate ports. At the top it is asynchronous and is
                              synchronized inside. At a lane it is synchronous to ``clk``.
``ring_rst_n``          in    ring reset, active low. At the top asynchronous, at a lane
                              synchronous to ``ring_clk``.
``test_mode``           in    1 in every test mode; bypasses the reset synchronizers
``scan_en``             in    1 shifts the scan chains; also the test enable of every
                              clock gate
``scan_in[N-1:0]``      in    chain inputs; N is 4 at a lane and 36 at the top
``scan_out[N-1:0]``     out   chain outputs
======================= ===== =========================================================

At the top, chain ``4n + c`` (c = 0 to 3) runs through chain ``c`` of lane ``n``, and
chains 32 to 35 run through the top's own registers. Keep ``test_mode`` and ``scan_en``
at 0 in functional mode.

Either clock may stop while the other runs: traffic needs only ``clk``, ring reads and
writes only ``ring_clk``, and an apply waits for ``clk``.

Top level ``dragonera``
-----------------------

Read stream (from the host DMA)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================== ===== ====== ==========================================
port               dir   width  meaning
================== ===== ====== ==========================================
``reads_tvalid``   in    1      AXI4-Stream TVALID
``reads_tready``   out   1      AXI4-Stream TREADY
``reads_tdata``    in    128    AXI4-Stream TDATA
``reads_tlast``    in    1      last beat of a read
================== ===== ====== ==========================================

A read is a header beat followed by ``ceil(L / 64)`` base beats, where L is the read
length. The header beat holds the read identifier in bits 15:0 and L in bits 31:16,
with every other bit 0. Base ``i`` of the read sits in bits ``2(i mod 64) + 1 : 2(i
mod 64)`` of base beat ``floor(i / 64)``. Bits above the last base are ignored.
``reads_tlast`` is 1 on the last base beat, or on the header beat when L is 0. L must
agree with the beats sent. A read with fewer than ``k + w - 1`` bases gives no
minimizer and no candidate.

Candidate link (to the host DMA)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================== ===== ====== ==========================================
port               dir   width  meaning
================== ===== ====== ==========================================
``cand_valid``     out   1      a candidate is offered
``cand_ready``     in    1      the host takes it
``cand_data``      out   128    the candidate, formatted as below
================== ===== ====== ==========================================

=========== ======== ==========================================================
bits        field    meaning
=========== ======== ==========================================================
15:0        read     read identifier from the header beat
23:16       window   number of the read's voting window, from 0, modulo 256
24          strand   0 forward, 1 reverse
55:25       first    diagonal of the segment's first hit
86:56       last     diagonal of the segment's last hit
102:87      begin    read position of the window's first surviving minimizer
118:103     end      read position of the window's last surviving minimizer
127:119     votes    hits in the segment, saturated at 511
=========== ======== ==========================================================

Candidates of one lane leave in the order that the lane made them. Candidates of
different lanes interleave in an order that the link does not fix.

Index ports (to the HBM controller)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two AXI4 read masters, ``idx0_*`` for lanes 0 to 3 and ``idx1_*`` for lanes 4 to 7.
Each has only the AR and R channels.

================== ===== ====== ==========================================
port               dir   width  meaning
================== ===== ====== ==========================================
``idxM_arvalid``   out   1      ARVALID
``idxM_arready``   in    1      ARREADY
``idxM_araddr``    out   34     byte address, 32-byte aligned
``idxM_arid``      out   4      lane number (bits 3:1) and array (bit 0: 0 map, 1 key)
``idxM_arlen``     out   8      beats minus one, 0 to 7
``idxM_arsize``    out   3      always 5 (32 bytes)
``idxM_arburst``   out   2      always 1 (INCR)
``idxM_rvalid``    in    1      RVALID
``idxM_rready``    out   1      RREADY, from flops only, 0 in reset
``idxM_rdata``     in    256    RDATA
``idxM_rid``       in    4      RID
``idxM_rresp``     in    2      RRESP; anything but OKAY is an error
``idxM_rlast``     in    1      RLAST
================== ===== ====== ==========================================

A burst never crosses a 4 KB boundary. The memory may interleave bursts of different IDs
and must return those of one ID in order. ``rready`` falls for a cycle when the beat at the
head of the router's stage for a lane cannot be taken by that lane, which happens only while
the lane's merge or a write-back takes its SRAMs ahead of a fill.
``rready``, ``arvalid``, ``reads_tready`` and ``cand_valid`` are each the AND
of the port's own flop and the reset pipeline's flops, so no input reaches them.

Register ring
~~~~~~~~~~~~~

====================== ===== ====== ==========================================
port                   dir   width  meaning
====================== ===== ====== ==========================================
``ring_in_valid``      in    1      a byte is offered by the west neighbor
``ring_in_ready``      out   1      the first station takes it; 0 in ring reset
``ring_in_first``      in    1      the byte starts a frame
``ring_in_data``       in    8      the byte
``ring_out_valid``     out   1      a byte is offered to the east neighbor
``ring_out_ready``     in    1      the east neighbor takes it
``ring_out_first``     out   1      the byte starts a frame
``ring_out_data``      out   8      the byte
====================== ===== ====== ==========================================

All ring ports belong to ``ring_clk``. Inside the top the ring passes the top's station
and then lanes 0 to 7, so the top's station is hop 0 and lane n is hop n + 1.

Lane ``seed_lane``
------------------

Every lane output is driven from a flop, and every input reaches flops through at most a
few gates (a ready input drives the enables of its output register). All but the ring ports
belong to ``clk``.

================== ===== ====== =================================================
port               dir   width  meaning
================== ===== ====== =================================================
``read_valid``     in    1      a read beat, header or bases, as on the top stream
``read_data``      in    128    the beat
``read_last``      in    1      the beat ends its read
``read_credit``    out   1      one beat of the read queue was freed
``ireq_valid``     out   1      an index read request
``ireq_ready``     in    1      the top takes it
``ireq_addr``      out   34     byte address, 32-byte aligned
``ireq_len``       out   3      beats minus one
``ireq_array``     out   1      0 map array, 1 key array
``irsp_valid``     in    1      a response beat for this lane
``irsp_data``      in    256    RDATA
``irsp_last``      in    1      RLAST
``irsp_array``     in    1      the array, from RID bit 0
``irsp_err``       in    1      RRESP was not OKAY
``irsp_ready``     out   1      the lane takes the beat; from a flop
``cand_valid``     out   1      a candidate
``cand_ready``     in    1      the top takes it
``cand_data``      out   128    the candidate
``ring_in_*``      both   11     as at the top (``ready`` out)
``ring_out_*``     both   11     as at the top (``ready`` in)
================== ===== ====== =================================================

The read queue holds 9 beats, enough for a header and 512 bases. The top starts with 9
credits for each lane after a core reset and sends a beat only against a credit. A response
beat is taken in a cycle in which ``irsp_valid`` and ``irsp_ready`` are both 1. The lane's
response buffer holds two beats, so ``irsp_ready`` comes from a flop and the port still takes
a beat every cycle while nothing stalls. Map beats never stall. A key beat waits while the
merge reads the hit-buffer SRAMs for a run that is running low, so ``irsp_ready`` falls for
single cycles while key beats arrive faster than the merge leaves free cycles.

Index format
------------

Both arrays lie in the index memory at programmable 4 KB-aligned bases. The bucket of a
minimizer is the low B bits of its hash. The map array holds one 64-bit head for each
bucket, at byte address ``map_base + 8 * bucket``:

======= =========== ========================================================
bits    field       meaning
======= =========== ========================================================
31:0    pointer     entry number of the bucket's first position in the key array
47:32   forward     number of positions whose stored k-mer is forward
63:48   reverse     number of positions whose stored k-mer is reverse
======= =========== ========================================================

The key array holds 32-bit reference positions, entry ``e`` at byte address
``key_base + 4 * e``. A bucket's positions are the forward run, sorted by position,
followed at once by the reverse run, sorted by position. Reference positions must lie
below 2^31 - 2^16, which keeps every diagonal in 31 bits.

Lookup and voting
-----------------

Each lane follows these steps for every read, with the configuration that the read
carries (see Configuration).

1. Every k-mer of the read, at read position p (its first base), gives a forward value
   (the bases as 2-bit digits, first base most significant) and a reverse value (the
   reverse complement, read the same way). The canonical value is the smaller of the two,
   with strand 0 when the forward value is smaller or equal and 1 otherwise.
2. The hash of the canonical value x, on 2k bits with ``m = 2^(2k) - 1``, is::

       x = (~x + (x << 21)) & m
       x = x ^ (x >> 24)
       x = (x + (x << 3) + (x << 8)) & m
       x = x ^ (x >> 14)
       x = (x + (x << 2) + (x << 4)) & m
       x = x ^ (x >> 28)
       x = (x + (x << 31)) & m

3. For each window of w consecutive k-mers the minimizer is the k-mer with the smallest
   hash, the leftmost one on a tie. A minimizer is emitted when its read position differs
   from that of the minimizer emitted before it for the same read.
4. The head of the minimizer's bucket is looked up. A minimizer whose head has a total
   count (forward plus reverse) of 0 or above the occurrence cap is dropped. The others
   survive, each with one list of positions.
5. Surviving lists are grouped into voting windows in read order. Before each surviving
   list, if the hits of the read's current window plus the list's count exceed 512, the
   window closes. A read's end closes its last window. A window therefore holds at most
   512 hits, and its lists depend only on the counts.
6. Each position r of a list becomes a hit. For the forward run the hit strand is the
   minimizer's strand, for the reverse run the opposite. A strand-0 hit has the diagonal
   ``r + 65536 - p`` and a strand-1 hit ``r + p``.
7. The hits of a window are sorted by diagonal, then strand. For each strand there is one
   open segment. A hit joins its strand's open segment when its diagonal is at most the
   segment's last diagonal plus the voting distance; otherwise the open segment closes and
   the hit opens a new one. At the end of the window the strand-0 segment closes, then the
   strand-1 segment.
8. A closed segment whose votes reach the threshold becomes a candidate, unless a key
   beat of one of the window's lists had an error. Such a window gives no candidate.

The merge takes at most ``MERGE_FANIN`` runs in a pass (16, so 8 lists, or 7 and the
carried run of the pass before). A window with more takes
several passes, each merging the output of the pass before with new runs, and only the
last pass is voted, so the candidates do not depend on ``MERGE_FANIN``.

Requests
~~~~~~~~

A map read fetches the 32-byte beat at ``map_base + 32 * floor(bucket / 4)`` and the
lane takes head ``bucket mod 4`` of it (bits ``64j + 63 : 64j``). A list of c = forward
plus reverse positions at pointer e is fetched as the beats from
``key_base + 32 * floor(e / 8)`` onward, ``ceil((e mod 8 + c) / 8)`` of them, in bursts
as long as 8 beats, the list's end and the next 4 KB boundary allow, in address order.

Where requests meet
~~~~~~~~~~~~~~~~~~~

=============================================== ============================================
case                                            outcome
=============================================== ============================================
fill and lookup on one cache set in one cycle   the lookup goes first; the fill waits in its
                                                miss-status entry and is written in the next
                                                free cycle. A lookup that misses while the
                                                fill waits issues its own map read. A fill is
                                                written only if the cache was not cleared
                                                since the lookup that missed.
two minimizers on one bucket                    each gets its own list and its own key reads;
                                                the second hits if the first has filled
a miss on a bucket whose fill is in flight      issues its own map read and takes its own
                                                miss-status entry; each fill takes a way by
                                                the replacement rule, so the same head may
                                                stand in both ways, and a lookup that hits
                                                both takes way 0
map and key beats to one lane                   the router passes them in the memory's order;
                                                each array's beats stay in request order
write-back and fill on one SRAM                 the fill goes first unless the write-back
                                                queue is at least half full; the loser waits
merge read and fill on one SRAM                 the merge read goes first when its run is low
                                                in the merge, and the key beat waits with
                                                ``irsp_ready`` low; otherwise the fill goes
                                                first
a cache hit behind a miss                       the hit waits in the head queue; lists are
                                                accepted in minimizer order, so windows and
                                                candidates do not depend on the cache
ring access to a register while the core uses   the core works from the copy that the last
it                                              apply took; writes reach it only by an apply
counter snapshot while counting                 the core takes all counters in one cycle, so
                                                the copy is consistent; events in that cycle
                                                count in the next snapshot
an apply while three reads are in flight        each read keeps the configuration it was
                                                accepted under; each unit switches when the
                                                first read of the new generation reaches it
two lanes' requests at one chain node           weighted round-robin gives every lane an equal
                                                share when all request; the order is free
two lanes' candidates at one chain node         as for requests; candidates of one lane keep
                                                their order
an AXI error response                           a map beat with an error drops its minimizer
                                                and does not fill; a key beat with an error
                                                keeps its place in the merge, whatever its
                                                data, and its window gives no candidate;
                                                each error beat counts, and the error flag
                                                sets
=============================================== ============================================

Register ring
-------------

Frames
~~~~~~

A frame is 7 bytes, the first one marked by ``first``:

====== ==================================================================
byte   meaning
====== ==================================================================
0      hop count; the station that receives 0 is the target
1      bit 0: 1 write, 0 read; bit 7: set to 1 by the target
2      register address
3 to 6 data, least significant byte first; a read's target replaces them
====== ==================================================================

Each station passes every byte on, with the hop count less one (modulo 256). So a frame
sent with hop count h reaches station h, and leaves the block with ``h - 9``. A write
takes effect when its last byte has passed the target. An address with no register reads
0 and ignores writes, and the target still sets bit 7.

A ``first`` in the middle of a frame starts a new frame. A station holds ``ring_in_ready``
low while it is in reset, and after reset discards bytes until the next ``first``.

Lane registers
~~~~~~~~~~~~~~

======= ============ ====== ===================================================== =========
address name         access fields                                                default
======= ============ ====== ===================================================== =========
0x00    ID           R      32'h534C_0001                                          
0x01    COMMAND      W      bit 0 apply, bit 1 snapshot; reads 0                   
0x02    STATUS       R      bit 0 apply busy, bit 1 snapshot busy, bit 2 error     0
                            (sticky, as of the last snapshot)
0x04    KMER         RW     4:0 k (11 to 21), 12:8 w (5 to 19), 20:16 B (8 to 22)  k 15, w 10,
                                                                                   B 20
0x05    CAP          RW     8:0 occurrence cap (1 to 504)                          64
0x06    VOTE         RW     15:0 voting distance, 24:16 threshold (1 to 511)       64, 3
0x07    MAP_BASE     RW     21:0 bits 33:12 of the map array's base                0
0x08    KEY_BASE     RW     21:0 bits 33:12 of the key array's base                0
0x10    READS        R      reads accepted by the lane                             0
0x11    MINIMIZERS   R      minimizers looked up by the probe                      0
0x12    HITS         R      lookups that hit the cache                             0
0x13    MISSES       R      lookups that missed                                    0
0x14    DROPPED      R      minimizers dropped (count 0, above the cap, or map     0
                            error); a list with a key error is not dropped
0x15    KEY_BEATS    R      key beats received                                     0
0x16    MERGED       R      hits leaving the merge, all passes                     0
0x17    CANDIDATES   R      candidates sent                                        0
0x18    ERRORS       R      response beats with an error                           0
0x19    PASSES       R      merge passes                                           0
0x1A    LATENCY      R      largest cycles from the probe's lookup of a cache-hit  0
                            minimizer (its handshake on the minimizer stream)
                            to the first cycle of its list's first request on
                            ``ireq_valid``, every cycle counted
0x1B    CAPPED       R      minimizers dropped because their total count is above  0
                            the cap (release 1.1)
======= ============ ====== ===================================================== =========

A field outside its range is used as the nearest value in the range, and reads back as
written. Bits outside the fields read 0. Counters are 32 bits and wrap, and LATENCY
saturates at 65535. Registers 0x10 to 0x1B and STATUS bit 2 show the core's values as of the
last snapshot.

A minimizer above the cap counts in both DROPPED and CAPPED, in the same cycle, so one
snapshot always holds it in both or in neither. DROPPED minus CAPPED is the number dropped
for a count of 0 or for a map error. A minimizer whose map beat had an error counts in
DROPPED alone, whatever counts the beat holds.

CAPPED was added in release 1.1. In release 1.0, 0x1B has no register, so a read of it
returns 0 and a write is ignored, and the target still sets bit 7 of byte 1. The 1.0 ring
station decodes the counter addresses 0x10 to 0x1A only.

Top registers
~~~~~~~~~~~~~

======= ============ ====== ===================================================== =========
address name         access fields                                                default
======= ============ ====== ===================================================== =========
0x00    ID           R      32'h534C_0100
0x01    COMMAND      W      bit 0 apply, bit 1 snapshot; reads 0
0x02    STATUS       R      bit 0 apply busy, bit 1 snapshot busy, bit 2 error     0
0x04    LANES        RW     7:0 lanes that take reads; with 0 no read is dealt,    8'hFF
                            and the stream stops after two beats until an apply
                            sets a lane
0x10    READS        R      reads dealt to lanes                                   0
0x11    CANDIDATES   R      candidates sent on the link                            0
0x12    REQUESTS0    R      bursts requested on ``idx0``                           0
0x13    REQUESTS1    R      bursts requested on ``idx1``                           0
0x14    BEATS0       R      beats received on ``idx0``                             0
0x15    BEATS1       R      beats received on ``idx1``                             0
0x16    ERRORS       R      beats with an error on either master                   0
======= ============ ====== ===================================================== =========

Configuration
~~~~~~~~~~~~~

The configuration registers live in the ring domain. Writing COMMAND bit 0 (apply) copies
them into an apply copy, which the core takes through a handshake as its pending
configuration. STATUS bit 0 stays 1 until the apply completes, and an apply written while
it is 1 is ignored. Every read carries the generation under which the lane's read port took its header beat.
Each unit switches to the pending configuration when the first read of the new generation
reaches it, or at once when the whole lane holds no read. The apply completes when the
vote unit has switched. At the top, the distributor switches at the next read boundary.

An apply that changes the map base, B or k clears the bucket cache when the probe
switches, and a map read issued before that does not fill the cache.

Writing COMMAND bit 1 (snapshot) copies every counter (0x10 to 0x1B) and the error flag
into the ring domain, all taken in one ``clk`` cycle. STATUS bit 1 stays 1 until the copy is
done.

Resets
------

=================== ============================================================================
reset               effect
=================== ============================================================================
``rst_n`` alone     Clears the core's configuration copies to the defaults, the counters
                    (CAPPED among them), the error flag and the cache's valid bits, and drops
                    every read, request and candidate in flight. The ports close at the first
                    ``clk`` edge after ``rst_n`` falls, and at a lane at the second, and take
                    no transfer until the reset ends. The ring registers keep their values,
                    so 0x10 to 0x1B read the last snapshot until the next one; an apply or
                    snapshot that was in progress completes after the reset. After the reset
                    the core runs the defaults or the configuration of an apply that was
                    busy, so write the apply again once STATUS bit 0 reads 0.
``ring_rst_n``      Returns the ring registers to their defaults and drops a partial frame.
alone               The snapshot copies of 0x10 to 0x1B and STATUS bit 2 read 0. The core's
                    configuration, counters and traffic are untouched. ``ring_out_valid``
                    falls within 1 ``ring_clk`` edge at a lane and 3 at the top; a byte taken
                    before that belongs to a frame that the reset cuts.
=================== ============================================================================

At the top both resets pass through synchronizers, so the ports open a few cycles after the
reset pin rises: ``reads_tready`` and ``idxM_rready`` rise within 8 ``clk`` cycles after
``rst_n`` does. A transfer offered in the first cycle after a reset ends is held by its sender and
taken when ``ready`` rises, and a ring frame is taken the same way. A lane registers its
synchronous ``rst_n`` once before it reaches the units, so its ports take a transfer from
the second ``clk`` cycle after ``rst_n`` rises, and the top sends nothing earlier.
``ring_in_ready`` comes from a flop and rises in the second ``ring_clk`` cycle after
``ring_rst_n`` does at a lane, and within 4 ``ring_clk`` cycles at the top.
