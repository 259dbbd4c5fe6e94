Dragonera-SLU plan
==================

Dragonera-SLU takes reads from the host DMA, extracts their minimizers, looks each one up
in a two-array index held in HBM, and votes on the diagonals of the returned reference
positions to emit candidate loci. The top level ``dragonera`` holds eight copies of one
hardened lane, ``seed_lane``, and the shared logic between them. It closes on ASAP7 at
1.0 GHz at the slow corner (SS, 0.63 V, 100 C) under the long-life grade. The seeding,
index and voting scheme follow "GateSeeder: Near-memory CPU-FPGA Acceleration of Short and
Long Read Mapping", sections "Index Construction", "Index Querying", "Seed Extraction" and
"Location Adjustment and Mapping Location Voting". What you see at the ports and registers
is in ``interface.rst``.

Lane units
----------

The lane is a pipeline of units joined by valid/ready streams. Each stream carries
tokens in read order, so a unit never needs to look back past its own input.

=================== ==================== ================================================
unit                module               work
=================== ==================== ================================================
read input          ``read_input``       9-beat read queue, credits, one base a cycle out
minimizer           ``minimizer_unit``   k-mers, hash, sliding minimum, one window a cycle
probe               ``probe_unit``       bucket cache, miss-status entries, head queue,
                                         cap, windows and passes, row allocation, index
                                         requests
hit buffer          ``hit_buffer``       four ``sram_256x64``, fill, pass table,
                                         merge reads and write-back
merge               ``merge_unit``       ``MERGE_FANIN``-way merge tree, one hit a cycle
vote                ``vote_unit``        segments, threshold, candidates
ring station        ``ring_station``     registers, apply and snapshot handshakes,
                                         counters
=================== ==================== ================================================

Streams
~~~~~~~

``read_input`` to ``minimizer_unit`` (prefix ``rin_``): one token a cycle. A lane takes a read of L
bases in L + 2 cycles.

=============== ====== =========================================================
signal          width  meaning
=============== ====== =========================================================
``header``      1      1 for the read's header token, 0 for a base
``read_id``     16     header only
``length``      16     header only
``gen``         1      header only: configuration generation of the read
``base``        2      base only
``last``        1      base only: last base of the read
=============== ====== =========================================================

A read with length 0 gives only its header token.

``minimizer_unit`` to ``probe_unit`` (prefix ``mz_``):

=============== ====== =========================================================
signal          width  meaning
=============== ====== =========================================================
``kind``        2      0 read start, 1 minimizer, 2 read end
``read_id``     16     read start
``gen``         1      read start
``hash``        42     minimizer: hash on 2k bits, upper bits 0
``pos``         16     minimizer: read position of the k-mer's first base
``strand``      1      minimizer: strand of the canonical value
=============== ====== =========================================================

The minimizer unit sends a read start, the read's minimizers and a read end for every
read, also for one that has no minimizer.

``probe_unit`` to ``hit_buffer`` (prefix ``pd_``), a descriptor stream:

=============== ====== =========================================================
signal          width  meaning
=============== ====== =========================================================
``kind``        2      0 list, 1 pass end, 2 read mark
``half``        1      list, pass end: half of the pass (0 rows 0-127, 1 rows 128-255)
``row``         6      list: first row in the half's list region (rows 64-127 of the
                       half), 0 to 63
``offset``      3      list: entry of the first position in the first beat
``forward``     9      list: forward count
``reverse``     9      list: reverse count
``pos``         16     list: read position of the minimizer
``strand``      1      list: strand of the minimizer
``carried``     1      pass end: the pass also merges the carried run of the pass before
``window_end``  1      pass end: last pass of its window, so it is voted
``read_id``     16     pass end, read mark
``window``      8      pass end: window number within the read
``begin``       16     pass end: read position of the window's first list
``end``         16     pass end: read position of the window's last list
``gen``         1      read mark: generation of a read that starts
=============== ====== =========================================================

A list descriptor is sent when the probe issues the list's first key request, so list
descriptors come in request order and the key beats arrive in the same order. The
list's beats fill rows ``row`` to ``row + ceil((offset + forward + reverse) / 8) - 1``
of the list region. Passes close in order, and a pass end is sent once all of its lists
have been sent. Read marks and pass ends keep read order. The hit buffer tells the probe
which half may be filled (``half_free[1:0]``): a half is free once the merge has read the
last entry of the pass in it.

``merge_unit`` to ``vote_unit`` (prefix ``mh_``), only for voted passes:

=============== ====== =========================================================
signal          width  meaning
=============== ====== =========================================================
``kind``        2      0 hit, 1 last hit of a window, 2 read mark, 3 last hit of a
                       window with a key error
``key``         32     hit: diagonal in bits 31:1, strand in bit 0
``read_id``     16     hit
``window``      8      hit
``begin``       16     hit
``end``         16     hit
``gen``         1      read mark
=============== ====== =========================================================

The window end rides on the window's last hit, so a change of window costs the merge no
cycle. The vote unit closes both segments after that hit and queues their candidates in a
four-entry queue. Because a segment can close before the last hit, the merge holds a voted
pass's hits until every key beat of its window has arrived, so the vote unit never sends a
candidate of a window that turns out to have an error. A read mark costs the merge one
cycle.

Probe
~~~~~

The bucket cache is two-way set-associative over 256 sets, one ``sram_256x64`` a way.
The set is bucket bits 7:0 and the tag bucket bits 21:8 (unused bits 0). A word holds
the tag in bits 13:0, the pointer in bits 45:14, and the forward and reverse counts,
each saturated at 511, in bits 54:46 and 63:55. The 512 valid bits and one replacement
bit a set are flip-flops. A fill takes an invalid way, else the way that the set's
replacement bit names, and every hit or fill points that bit at the other way.

The probe looks each minimizer up as it arrives, one a cycle. A cache hit has its head at
once. A miss takes one of 8 miss-status entries and issues a map read, and its head arrives
one round trip later. Read starts, minimizers and read ends then wait in order in a head
queue of 16 entries, of which at most 8 can wait on a map read. A lookup stalls only when the
head queue is full or every miss-status entry is taken, since a hit is not known until its
tags are compared. A map read fills the cache only if the cache was not cleared since the
lookup that missed. A read start of a new configuration generation waits until every
earlier miss has sent its map read, so that no older read fetches a head from the new map
base.

The probe's handshake is the cycle in which the acceptance stage takes the oldest entry of
the head queue, once its head is known. Acceptance keeps queue order, so windows and passes
follow minimizer order whatever the cache holds:

- A head with a total count of 0 or above the cap, or one whose map beat had an error, is
  dropped.
- Before each surviving list, the window closes (with its pass) when its hits plus the
  list's count exceed 512. A read end closes the read's last window.
- A surviving list needs ``ceil((offset + count) / 8)`` rows, where the offset is the pointer
  modulo 8, and two merge inputs. When the pass being filled lacks either (64 list rows, and
  ``MERGE_FANIN`` inputs, less one when the pass carries), the pass closes and the list opens
  the next pass once the other half is free.
- Otherwise the list is accepted with exactly the rows it needs. Its descriptor goes to the
  hit buffer and its key requests go out, in bursts of at most 8 beats back to back.

No rows are held at the cap, so a pass fills with as many lists as its rows and inputs take.
The grouping into passes is the reference model's. At the request port key bursts go first,
and map reads take the cycles in which no key burst waits. A list is accepted only while at
most 4 requests wait ahead of it, so every accepted list issues its first request at most 8
cycles after the handshake, not counting cycles in which the request port is stalled. Key
requests keep acceptance order, so the key beats arrive in list order.

The requirement times a cache hit from its lookup instead. Acceptance in minimizer order
keeps a hit in the head queue until every older head is known, so a hit behind a miss
reaches the request port about one map round trip after its lookup, and a hit whose list
opens a pass also waits for the other half. Accepting hits ahead of older misses would make
windows, passes and candidates depend on what the cache holds, which in-order acceptance
rules out, so the design does not meet the 8-cycle bound as written. LATENCY (0x1A) times
the requirement's interval, and the README gives its figures.

Hit buffer and merge
~~~~~~~~~~~~~~~~~~~~

Row r of the four SRAMs holds one key beat, SRAM j holding entries 2j and 2j + 1 in
bits 31:0 and 63:32. In each half, rows 0 to 63 hold the carried run and rows 64 to 127
the lists. A list's forward run starts at entry ``8 * row + offset`` of the list region
and its reverse run follows at once. The write-back of pass p goes to rows 0 to 63 of the
other half, one entry a hit, as the key ``{diagonal, strand}``. The key carries the strand,
and a candidate's read span comes from its window's first and last list, so a carried hit
needs no read position. A key beat with an error marks its window. The window's
passes still merge every entry, because a pass may have started before the error beat
arrived, and the vote unit sends no candidate of that window.

A fill takes all four SRAMs for a cycle. The SRAMs serve, in order of priority, a merge read
of a run whose entries held in the merge have fallen low, a write-back whose queue is at
least half full, a fill, any other write-back, and any other merge read. A fill that loses
its cycle waits in the lane's two-entry response buffer, and the lane holds ``irsp_ready``
low. A train of back-to-back key beats, such as a 504-entry list whose bursts the memory
returns without a gap, therefore never stops the merge.

The hit buffer turns positions into keys as a key beat is written: a raw position r of a
run with hit strand s and minimizer position p becomes diagonal ``r + 65536 - p`` for
s = 0 and ``r + p`` for s = 1. A leaf of the merge tree keeps a read-ahead queue of 8
entries at every fan-in, and every node a two-entry queue on each input. A read takes six
cycles from its grant to the returned credit, and while a key train takes every other SRAM
cycle a run drained alone needs 8 entries to give one hit a cycle. A read refills a leaf's
queue against credits, which also count the bottom node's input queue, since that queue
holds one leaf's entries only.

The hit buffer offers a half to the probe (``half_free``) in pass order: half h is free
when the next pass end is due in h and no unmerged pass is there. After reset only half 0
is free, and half 1 frees when the first pass end arrives.

Pass ends and read marks wait for the merge in a four-entry queue in the hit buffer, and
the probe sends a list's descriptor only behind them. Reads that give no list each leave a
read mark there. Up to six such reads in a row behind a long pass cost the next pass
nothing. From seven on, the next list's key requests leave only when the merge reaches the
marks, so the next pass starts up to one round trip and its beats late. Such runs of
reads without a list are rare in mapping, and a deeper queue costs about 60 flops an
entry, so the bound is stated rather than removed.

A pass starts to merge once every run of it has its first entries in its half, without
waiting for the rest of its beats, and a merge read waits for its row to be written. The
next pass is preloaded while the last hits of the current pass drain, so the first hit of the
next pass leaves the merge in the cycle after the last hit of the current one whenever its
first entries are in.

Vote
~~~~

The vote unit keeps one open segment a strand: first and last diagonal, votes and the
limit (last diagonal plus distance). The limit is added one stage ahead, so that only the
compare, the count and the close sit in the one-cycle loop.

Top level
---------

=================== ========================= =============================================
unit                module                    work
=================== ========================= =============================================
distributor         ``read_distributor``      deals whole reads to lanes in turn among those
                                              with credit, header beat first
request arbiter     ``request_arbiter``       one chain for each master along its half of
                                              the spine, weighted round-robin at each column
response router     ``response_router``       steers each R beat by its ID to a lane of that
                                              master's half
candidate collector ``candidate_collector``   one chain for each half, then the link
ring station        ``ring_station``          the top's configuration (LANES) and counters
=================== ========================= =============================================

Master ``idx0`` serves lanes 0 to 3 and ``idx1`` lanes 4 to 7, each for both arrays. One
master would carry only ``8c / (c + 7)`` positions a cycle for lists of c entries at
random offsets (4.7 for c = 10), short of eight hits a cycle, while a master for four lanes
needs only four. Every top unit has a register stage at each lane column, so no wire runs
further than one column between flops. The router's stages are a valid/ready pipeline with a
registered ``ready``, so a lane that holds ``irsp_ready`` low stalls its master's R channel
for that cycle, and the master waits on ``idxM_rready``.

Throughput and the index round trip
-----------------------------------

A lane merges one hit a cycle while a pass lasts. The probe fills the next pass into the
other half once the merge has finished the pass before, and the pass's beats arrive one
round trip L after its first request and then at up to one beat (8 positions) a cycle. A
pass of h hits is therefore ready ``L + h/8`` cycles after its half frees, and a lane gives
at least

.. math::

   \text{rate} = \frac{h}{\max(h,\; L + h/8)}

merged hits a cycle. With L = 150 cycles, passes of at least ``8L/7 = 171`` hits hide the
round trip. The sustained workload (lists of 24 to 64 entries, cap 64, so R = 9 rows for
each minimizer) fills a pass with about seven lists, some 300 hits, and runs at the merge's
rate. Short lists leave the lane waiting on memory: with one-beat lists a pass holds at most
``MERGE_FANIN / 2`` lists of up to 8 positions, 64 hits at a fan-in of 16, so the rate is
``64 / (150 + 8) = 0.41`` hits a cycle.

The read stream carries 64 bases a beat against the eight bases a cycle that the lanes
use. The stream is in order, so a read longer than a lane's queue keeps the distributor on
that lane until the lane has taken it, and the other lanes run dry meanwhile.

Clocks, resets and modes
------------------------

=============== ============================================ ==========================
name            kind                                         value
=============== ============================================ ==========================
``clk``         core clock                                   1.0 ns in ``func``
``ring_clk``    register ring clock, asynchronous to ``clk``  10 ns in ``func``
``shift``       scan shift mode                              both clocks at 10 ns,
                                                             ``scan_en`` and
                                                             ``test_mode`` at 1
=============== ============================================ ==========================

The top synchronizes ``rst_n`` and ``ring_rst_n`` in ``reset_sync`` cells and sends
synchronous resets to the lanes, registered at each column. Every functional register has a
synchronous reset or none, because no ASAP7 scan flop has an asynchronous one. Only the
reset synchronizers keep asynchronous flops, and ``test_mode`` bypasses them. Clock gates
are ICG cells behind ``clock_gate``, with the test enable driven by ``scan_en``. The only
paths between the clocks are the ring stations' handshakes, through ``sync_cell``, and the
data that a handshake holds still while its request is up.

What a reset of one domain alone does is given in ``interface.rst`` under "Resets".

Sizes and floorplan
-------------------

The estimates below come from the plan's cell counts. The outline is fixed from the
synthesized area at RTL freeze.

================================ =========================================================
item                             estimate
================================ =========================================================
lane logic                       about 5,000 scan flops at 0.365 um2 and 21,000 other cells
                                 at 0.08 um2, 3,500 um2
SRAM hold buffers                about five on each of the 74 inputs of each SRAM, 130 um2
lane SRAMs                       6 x 16.72 x 42.0 um, 4,210 um2
lane core at 52%                 (3,500 + 130 + 4,210) / 0.52 = 15,100 um2, about 190 x 80 um
channels                         12 um between columns
spine                            40 um high
strip                            4 x 190 + 3 x 12 = 796 um wide, 2 x 80 + 40 = 200 um high
================================ =========================================================

The first synthesis (``runs/synth_first.rst``) found the lane far larger than this
estimate. The read queue alone holds 1,152 flops, the cache's valid and replacement bits 768,
and the merge tree with its leaf queues about 3,200 at a fan-in of 8. The requirements
accept a fan-in of 8 to 32 lists, and a list is two runs, so ``MERGE_FANIN`` counts 16 to 64
merge inputs. The lane has ``MERGE_FANIN`` 16, the smallest in that range: a first pass takes
8 lists, and a later pass 7 lists and the carried run. The outline follows the synthesized
area at the same 52%:

================================ =========================================================
item                             outline at ``MERGE_FANIN`` 16
================================ =========================================================
standard cells                   13,540 um2 from synthesis (92,096 cells, 21,365 of them
                                 flops), 1,556 um2 more for the scan flops, and 10% for
                                 taps, repair and sizing: 16,606 um2
SRAMs and their hold buffers     4,213 + 162 um2
lane core at 52%                 (16,606 + 4,375) / 0.52 = 40,349 um2, about 300.1 x 134.4 um;
                                 widened to 301.212 um so that the strip's column pitch is
                                 29 of the top's 10.8 um M7 strap pitches, 134.460 um high:
                                 40,501 um2, 51.8%
lane die                         301.212 x 135.000 um = 40,664 um2, with a row of margin at
                                 the long edges
strip                            1,240.812 x 311.310 um = 386,277 um2 (3.99:1): four lanes
                                 and three channels of 11.988 um across, and two lanes, a
                                 40.230 um spine and two rows of margin at each long edge
                                 high, with lane columns 313.2 um apart
================================ =========================================================

The lane's aspect is chosen so that the strip stays at 4:1. At ``MERGE_FANIN`` 8 the lane was
267.786 x 118.800 um and the strip 1,106.298 x 278.910 um, the outlines of releases 1.0 and
1.1. The locked limits still hold those figures: the lane's 52,000 planned cells (78,000 in
synthesis), its die area of 31,813 um2 and the strip's 308,558 um2. The larger fan-in
exceeds all three, and ``signoff/pending`` lists them with the figures above.

The plan's strip is 796 / 200 = 3.98, the 4:1 outline between the two neighbors. The lanes stand
in two rows of four with the spine between them. The north row uses orientation R0 and the
south row MX, so every lane has all its pins on the edge that faces the spine. Lanes are
numbered by column from west to east, north before south, which is also the ring order.

Inside a lane the six SRAMs stand along the edge away from the spine in three mirrored
pairs (MY and R0), each pair sharing one pin channel, because all their pins are on one
side. The cache pair sits at the probe end and the hit-buffer pairs at the merge end. The
logic fills the band between the SRAMs and the spine edge, with every port registered next
to its pin.

The lane's pins stand on M3 and M5 along its spine edge, 0.19 um long, in a band 0.24 um
deep that holds nothing but the pins and the lane's own wire into each of them. M2 to M6
are closed over the band, with a channel through it for each pin on its own layer, as
wide as the layer's spacing to a wide shape, and the lane's wire joins each pin at its
inner end along the pin's track. The abstract opens each pin's whole channel, so the
top's wire that ends on a pin keeps M5's end-of-line keep-out (0.048 um beyond the end)
clear of every obstruction. Along the three edges without pins the abstract closes M1 to
M6 to the edge, so that the top's router finds no gap between the lane's edge shapes.

Lanes route on M1 to M6 and the top on M1 to M7, so the top crosses a lane only on M7,
which is vertical. All horizontal top wiring runs in the spine on M2, M4 and M6. At the
centre of each half the spine carries about 640 wires (response bus 264, read bus 144,
candidate chain 130, request chain 47, ring 22, others 30) against some 1,240 free M4 and
M6 tracks in its 40 um (M4 at a 48 nm pitch and M6 at 64 nm, less the power straps).

Clock distribution
------------------

The ``clk`` trunk runs on M7 from the north port down the centre channel to the spine
centre, and then as an H-tree on M6 to four column taps, which feed the clock pins at the
middle of each lane's spine edge through the trees below them. ``ring_clk`` enters from
the west and runs along the spine on M6 to a root halfway between the outer lane
columns, and then as an H-tree on M6 to a tap at each column's ``ring_clk`` pins, 18 um
from the lanes' west edges, which drives the column's two lanes directly. Lane trunks run
on M5 and M6 with only the leaf level below.

Both top trunks are laid by hand. Their wires are resistive enough that slew grows faster
than a leg's length, and in OpenRCX, as sign-off extracts, a wider wire keeps the
resistance of a narrow one. So no leg is longer than about 105 um or drives more than
one buffer, and a root and a branch buffer stand for each way at every fork. On such legs
BUFx12f is the fastest buffer, and BUFx24 the slowest of the large ones, since its own
delay and input load cost more than its drive saves. The ``ring_clk`` spine is built of
BUFx12f, because its lane pins lie about 958 um of wire from the port. The ``clk`` trunk
is built of BUFx16f, so that ``clk`` reaches no lane more than 60 ps before ``ring_clk``
(see scan shift below). The ``clk`` trunk's first buffer stands 50 um below the north
edge, and every ``clk`` tap is seven stages and about 515 um of wire from the port. The
tree builder keeps each edge of the trees below the taps within 100 um. The top's own
``ring_clk`` registers hang on a tree whose first buffer stands at their mean x, led
there from the tap of their column. Registers behind a clock gate form a branch of their
own, which the tree builder does not balance against the rest, so each gate is moved up
its tree until its registers arrive close to the mean of the others. Every net above the
leaf level is held on M6 and M7. Two input pins of one such net in a row stand at least
1 um apart, so that the router reaches each from above rather than joining them on the
pin layer.

The port budgets below count from the mean clock arrival, but not its on-chip variation.
With about 500 ps of insertion at the top, the 5% early and 9.2% late derates put some
70 ps between the reference arrival of an input and the early arrival at its register at
SS, which the port paths must absorb, and hold buffers on inputs at FF take more.

The split of the 600 ps of insertion and the 100 ps of skew starts from the lane's own
tree, measured on the routed lane, and gives the top what is left less a margin of 20 ps
on each clock. The margin covers the spread of the top's trees from one build to the
next. ``ring_clk`` comes in at the west edge and crosses up to 958 um of the spine to the
lane pins, where ``clk`` comes down from the middle of the north edge, so its trunk takes
a larger share. Inside the lane the ring station's 748 registers sit together, so the
ring clock needs less of the lane's share. The tree builder does not balance the ring
station's gated branches against its free ones, and they spread the lane's ring registers
over 12.2 ps, so the lane's share of ``ring_clk`` skew is 15 ps. Every clock gate is sized
up to ICGx4 in the tree stage, since the RTL's ICGx1 took 42 ps to drive its branch and
set the latest registers at both levels.

=============================== ===================== =====================
budget                          ``clk``               ``ring_clk``
=============================== ===================== =====================
lane pin to last register       230 ps (227.0, L11)   190 ps (182.6, L11)
port to last lane pin           350 ps (334.5, K23)   390 ps (378.8, K23)
margin to 600 ps                20 ps                 20 ps
skew inside a lane              40 ps (19.4, L11)     15 ps (12.2, L11)
skew across the lane pins       20 ps (8.2, K23)      20 ps (15.1, K23)
top against lane registers      40 ps (8.8, K23)      65 ps (28.2, K23)
=============================== ===================== =====================

The measured figures in brackets are those of the own insertion check, which times the
extraction that sign-off uses, on the lane L11 and the top K23 (``runs/clock_budgets.rst``).
The last registers of K23 come at 564.6 ps (``clk``) and 561.4 ps (``ring_clk``). The
top's own ``ring_clk`` registers are not in the split. Those behind the ring station's
clock gates are leveled against the other top registers twice in the tree stage and once
more on the routed top, and a gate whose registers are more than 10 ps late moves up even
past the others' mean. At ``MERGE_FANIN`` 8 the split was 240 ps in the lane and 340 ps at
the top; the wider strip of fan-in 16 lengthens the top's trunks.

In scan shift both clocks come from the tester in phase, and every lane times its paths
between them, so the lag of ``ring_clk`` behind ``clk`` at the lane pins adds to their
hold. The lanes take the lag: in shift their constraints give hold from ``clk`` to
``ring_clk`` 60 ps on top of the 8 ps of uncertainty and hold the other way 20 ps, and the
top must bring ``ring_clk`` to every lane between 20 ps before and 60 ps after ``clk``. In
K23 the lag is 37.1 to 49.0 ps (own insertion check), and flat timing of the top with its
lanes holds with 4.0 ps in both modes at FF.

Port budgets
------------

Port budgets count from the mean clock arrival at each level's registers, so insertion
delay does not eat into them.

=============================== =============== ==============================================
ports                           outside delay   note
=============================== =============== ==============================================
``idx0_*``, ``idx1_*``          400 ps          HBM controller
``reads_*``, ``cand_*``         450 ps          host DMA
``ring_in_*``, ``ring_out_*``   5 ns            register ring, against ``ring_clk``
lane ports                      650 ps          every lane input and output, registered inside
=============================== =============== ==============================================

A lane port leaves 1000 - 650 = 350 ps inside the lane, less 30 ps of uncertainty, for a
flop's clock-to-output or setup and the wire to the pin, which sits next to its register.
The 650 ps outside covers the top's column register, the wire of up to one column (about
200 um with a repeater) and the 40 ps of skew between top and lane registers.

Power grid and IR drop
----------------------

The lane grid has M1 and M2 rails and M5 and M6 straps, with its pins on the M6 straps and
M5 straps over each SRAM's M4 supply pins. The top has M7 straps that join its M8 and M9
mesh to the lanes' M6 straps and to its own rails, with its pins on M9. The drops of the two
levels add, so the 2% limit is shared out as 1.0% (6.3 mV) in the lane and 1.0% at the top
on each rail, with 1.5 mW for each SRAM.

The top's analysis draws each lane's current from the middle of the lane's M6 straps, so
the top's drop is set by the M7 metal next to that point and by the length of M7 up to
the next M8 strap. The M7 straps over each lane are pairs of 0.544 um every 10.8 um,
with more straps of the same width side by side at the lane's middle (VDD to the west,
VSS to the east, each group 0.112 um from the middle), and M8 runs every 10 um. M7 may
be at most 640 nm wide, so the middle straps cannot be merged into one wide strap. The
top's drop is then 0.70% on VDD and 0.59% on VSS (W15), and the lane's 0.38% and 0.33%
(W14).
