Integration notes
=================

Dragonera-SLU is delivered as one hard block, ``dragonera``. It is a 4:1 strip that
contains eight placed copies of the hardened lane ``seed_lane`` and the shared logic
between them, with the 48 SRAM macros (``fakeram_256x64``, six in each lane) inside the
lanes. You place two copies on the chip, one beside each HBM controller, and take each
from its hand-off views. The ports and registers are specified in *Dragonera-SLU
interface*. This page says what the block expects from its neighbours and from the chip.

Figures name the run that made them, as recorded under ``runs/``. L3 is the routed lane
and W3 its whole sign-off run. F2 is the routed top and W4 its whole sign-off run. The
own checks of the top (clock insertion, scan shift, reset, flat timing and clock layers)
were run on F2.

Placement and pins
------------------

The outline is 1,106.298 x 278.910 um (308,558 um2), the frozen strip of the floorplan,
which the top's limits lock. Place each copy with its south edge toward its HBM controller
and its north edge toward the host DMA. Signals are routed on M1 to M7, and M8 and M9
carry only the supplies. The abstract obstructs M1 to M9 over the whole outline apart
from the pins, so chip signals must be routed around the block.

=========== ================ ====== ===========================================================
edge        neighbour        layer  pins, with their positions from the lower left corner
=========== ================ ====== ===========================================================
north       host DMA         M7     ``rst_n`` and ``reads_t*`` (x = 509.7 to 554.8 um),
                                    ``clk`` (x = 553.2 um), ``cand_*`` (x = 555.0 to 596.5 um)
south       HBM controller   M7     ``idx0_*`` (x = 450.6 to 551.2 um), ``idx1_*`` (x = 554.3
                                    to 655.9 um)
west        ring, upstream   M4     ``ring_clk``, ``ring_rst_n`` and ``ring_in_*`` (y = 145.0
                                    to 147.3 um), ``test_mode`` and ``scan_en`` (y = 141.2 and
                                    141.8 um)
east        ring, downstream M4     ``ring_out_*`` (y = 119.5 to 121.4 um)
=========== ================ ====== ===========================================================

The positions are those of the abstract of F2. The scan ports sit on all four edges and
are listed under "Scan test". A copy that is mirrored about its vertical axis takes the
ring from the east and passes it on to the west.

Power grid
----------

The block takes VDD and VSS on M9 and M8. On M9 each net has 56 stripes, 1.6 um wide, over
the full height of the block on a 20 um pitch, VDD from x = 4.4 um and VSS from x = 1.2 um.
On M8 each net has horizontal straps on the same pitch that reach the east and west edges,
14 on each edge. Join the chip's mesh to every M9 stripe.

The static drops of the two levels add, so the specification's limit of 2% on each rail
is shared out as 1.0% in the lane grid and 1.0% in the top grid, with 1.5 mW counted for
each SRAM. Each analysis holds its own supply pins at the ideal voltage, so the drop in the
chip's grid up to the M9 stripes is not part of these figures and must be budgeted by the
chip. The analyses ran at 0.7 V.

======== ========= ===================== ===================== =============================
level    share     VDD                   VSS                   supplies held ideal at
======== ========= ===================== ===================== =============================
lane     1.0%      0.36%, 2.51 mV (W3)   0.31%, 2.17 mV (W3)   the lane's 66 pin shapes on M6
top      1.0%      0.57%, 4.00 mV (W4)   0.49%, 3.41 mV (W4)   the 56 M9 stripes of the net
======== ========= ===================== ===================== =============================

All four figures are estimates. The lane's rest on the SRAM's typical-only power model,
and the top's analysis gives the lanes no current (see "What was not checked").

The power below is at TT from the activity of each level's testbench in the functional
mode. The lane's figure counts each SRAM at its model's 2.8 mW plus the 1.5 mW of the IR
analysis, 25.9 mW for the six.

=================== ========================================== ======================== =====
part                activity                                   power                    run
=================== ========================================== ======================== =====
top's own logic     top bench, sustained workload, 37.7 us      24.3 mW                  W4
one lane            lane bench, smoke test, 13.6 us             50.9 mW (estimate)       W3
whole block         top and eight lanes added                  431.8 mW (estimate)      W3, W4
=================== ========================================== ======================== =====

Power in scan shift was not measured.

Clocks
------

``clk`` is the 1.0 GHz core clock and ``ring_clk`` the 100 MHz register ring clock. In
the functional mode (``func``) they are asynchronous, and the block crosses between them
only in the ring stations' handshakes, which it synchronizes itself. In scan shift
(``shift``) both run at 10 ns from the tester and are taken to be in phase. Inside the
block the ``clk`` trunk runs on M7 from its pin down the centre channel to the spine, and
then as an H-tree on M6 to the four lane columns. ``ring_clk`` runs from the west pin along
the spine on M6. Keep the transition at each clock pin within the specification's 60 ps
at SS.

The port budgets count from the mean clock arrival at the block's own registers, not from
the clock pin. The chip's registers that talk to the block must therefore be clocked that
mean arrival later than the block's clock pin. Give the chip's clock tree each clock pin of
the block as a sink with the insertion delay below, so that the tree balances the block's
registers against the chip's own. The Liberty models hold the same insertion inside their
arcs, so the SS model's arcs from ``clk`` to ``idx0_rready``, for example, start at 654 ps.

============ ============ ============ ============
clock        SS           TT           FF
============ ============ ============ ============
``clk``      500.7 ps     402.5 ps     345.6 ps
``ring_clk`` 541.8 ps     439.2 ps     381.4 ps
============ ============ ============ ============

These are the mean arrivals at the top's registers, midway between early and late, that
the port budgets count from (W4).

In scan shift the block's constraints take both clock pins at the same time. Deliver
``clk`` and ``ring_clk`` from the tester's clock with the same arrival at the two pins of
each copy. The block's shift timing leaves no allowance for an offset between them, and
the flat timing of F2 already misses hold at FF by 24.0 ps on ``clk`` to ``ring_clk`` paths
inside the lanes, where ``ring_clk`` reaches the lane pins about 24 ps after ``clk``. A
``ring_clk`` that reaches the block later than ``clk`` makes that miss larger.

The clock tree inside the block gives these late arrivals at SS (F2, own check):

=================================== ======================== ======================== ========
item                                ``clk``                  ``ring_clk``             budget
=================================== ======================== ======================== ========
pin to the eight lane clock pins    320.4 to 329.5 ps        341.3 to 354.3 ps        300 ps
top registers, mean                 514.6 to 538.6, 527.3 ps 503.1 to 589.6, 560.5 ps
last register through the levels    542.4 ps                 589.6 ps                 600 ps
skew across both levels             37.8 ps                  86.4 ps                  100 ps
offset between the levels' means    11.3 ps                  33.2 ps                  40 ps
=================================== ======================== ======================== ========

Both trunks miss the 300 ps share from the pin to the lane pins, while the totals through
the hierarchy are met.

Port budgets
------------

An outside delay is the part of the period that the chip may use outside the block,
counted from the mean clock arrival at the block's registers. The minimum delay is 0 ps
on every port, so an input may change at that reference edge and every output is checked
to change no earlier. The budgets assume a ``BUFx4_ASAP7_75t_R`` driving each input and a
load of 5 fF on each output.

========================================== ========= ============ ============
ports                                      outside   clock        modes
========================================== ========= ============ ============
``idx0_*``, ``idx1_*``                     400 ps    ``clk``      func, shift
``reads_t*``, ``cand_*``                   450 ps    ``clk``      func, shift
``ring_in_*``, ``ring_out_*``              5,000 ps  ``ring_clk`` func, shift
``scan_en``, ``test_mode``                 400 ps    ``clk``      func, shift
``scan_in``, ``scan_out`` of chain 4n + 3  5,000 ps  ``ring_clk`` func, shift
``scan_in``, ``scan_out`` of other chains  400 ps    ``clk``      func, shift
``rst_n``                                  400 ps    ``clk``      shift
``ring_rst_n``                             400 ps    ``ring_clk`` shift
========================================== ========= ============ ============

In the functional mode both resets are asynchronous. The path from ``rst_n`` to its
synchronizer is bounded to 1,000 ps and the one from ``ring_rst_n`` to 10,000 ps. With
these budgets the top meets setup by +79.1 ps (func at SS) and hold by +5.8 ps (FF), over
both modes at SS, TT and FF (W4).

Index memory
------------

Each HBM controller must provide two AXI4 read ports, ``idx0`` for lanes 0 to 3 and
``idx1`` for lanes 4 to 7. The block has only the AR and R channels, and no ARLOCK,
ARCACHE, ARPROT or ARQOS, so the controller must take those at their default values.
The requests are the following:

============ ===================================================================
AR field     values
============ ===================================================================
``arlen``    0 to 7, so a burst is 1 to 8 beats (bits 7:3 are always 0)
``arsize``   always 5, so every beat is 32 bytes
``arburst``  always 1 (INCR)
``araddr``   32-byte aligned, and a burst never crosses a 4 KB boundary
``arid``     lane in bits 3:1 and array in bit 0, so 0 to 7 on ``idx0`` and 8 to 15
             on ``idx1``
============ ===================================================================

The controller must return exactly ``arlen + 1`` beats for every burst, because the lanes
count beats and do not use RLAST. It must keep the order of beats within one ID and may
interleave the bursts of different IDs. A beat whose RID names the other master's lanes is
dropped and counted as an error. What an RRESP other than OKAY does is given under
"Where requests meet" in *Dragonera-SLU interface*.

``rready`` is low in reset and rises within 8 ``clk`` cycles after ``rst_n`` rises. After
that it falls for single cycles whenever a lane's hit buffer gives an SRAM cycle to its
merge or to a write-back ahead of a key beat. It is never low in two consecutive cycles,
but it can fall as often as every other cycle, so the controller must hold a beat until
it is taken. In the sustained workload of W4, ``idx0_rready`` fell 1,882 times in 4,727
beats and ``idx1_rready`` 2,285 times in 5,114 beats, each time for one cycle.

The performance figures assume an index round trip of 150 cycles, and a shorter one
only helps. A merge pass of fewer than 171 hits (8/7 of the round trip) waits on the
memory, which matters for indexes with very short lists (*Dragonera-SLU plan*, "Throughput
and the index round trip"). On the sustained workload with a 150-cycle round trip the
block merges 7,775 hits every 1,000 cycles (W4). Place the map and key arrays at 4 KB
aligned bases, since MAP_BASE and KEY_BASE hold address bits 33:12.

Read stream and candidates
--------------------------

The stream is taken in order, one read at a time, and each read goes whole to one lane.
A read longer than a lane's queue (512 bases) keeps the distributor on that lane until the
lane has taken it, and the other lanes run dry meanwhile, so interleave long reads with
short ones where you can. Reads can be up to 65,535 bases long. Reference positions in the
key array must stay below 2^31 - 2^16.

Candidates of one lane leave in the order that the lane made them, and those of different
lanes interleave. Sort by the read identifier on the host if you need read order. A low
``cand_ready`` stalls the lanes. A long stall backs up into the merge and, once the hit
buffers are full, into the index requests.

Register ring
-------------

The block's stations are hops 0 (the top) to 8 (lane 7), counted from the west input, so
a frame that enters with hop count h leaves with h - 9. Chain the ring of the second copy
after the first, which makes its stations hops 9 to 17. A typical configuration sequence
is:

1. Write KMER, CAP, VOTE, MAP_BASE and KEY_BASE of each lane, and LANES of the top.
2. Write COMMAND bit 0 (apply) at every station.
3. Poll STATUS bit 0 until it reads 0 at every station. An apply completes when the first
   read after it reaches the lane's vote unit, or at once in an idle lane.
4. Start the read stream.

To read the counters, write COMMAND bit 1 (snapshot), poll STATUS bit 1 and then read
them. Every counter of one station is copied in the same cycle.

Resets
------

Both resets are asynchronous at the pins and synchronized inside. The functional
registers take their resets synchronously, so both clocks must run while the resets are
low. Hold ``rst_n`` low for at least 10 ``clk`` cycles and ``ring_rst_n`` for at least 10
``ring_clk`` cycles. The four-state reset simulation of F2 starts from every register and
SRAM word unknown, releases each reset after those 10 cycles, and finds all nine control
outputs known in each of the 200 cycles that follow. Either reset can be applied alone.
Their effects are specified under "Resets" in *Dragonera-SLU interface*.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - reset
     - effect
     - what the neighbours must do
   * - ``rst_n`` alone
     - Clears the core's configuration copies, the counters, the error flag and the
       cache's valid bits, and drops every read, request and candidate in flight. The
       ports close at the first ``clk`` edge after ``rst_n`` falls. The ring registers
       keep their values.
     - ``rst_n`` is also the ARESETn of the stream, index and candidate ports. Reset the
       DMA channels and the controller's two ports with it, or quiesce them first if their
       state must stay consistent. The memory must return no beat for a request issued
       before the reset.
   * - ``ring_rst_n`` alone
     - Returns the ring registers to their defaults and drops a partial frame. The core's
       configuration, counters and traffic are untouched.
     - Send again any frame that was cut. A frame offered while ``ring_in_ready`` is low
       is held and taken when it rises.

The top bench applies each reset alone in mid-traffic, ``rst_n`` for 40 ``clk`` cycles and
``ring_rst_n`` for 5 ``ring_clk`` cycles, with an access offered through each reset and
in the first cycle after it ends, and passes (W4). In scan shift ``test_mode`` bypasses
the synchronizers, and the resets are timed like the test controls.

Scan test
---------

The block has 36 scan chains. Chain 4n + c of the top runs through chain c of lane n, and
chains 32 to 35 run through the top's own registers. Every fourth chain shifts on
``ring_clk`` and the others on ``clk``. In scan shift, ``scan_en`` and ``test_mode`` are 1
and both clocks run at 10 ns. In the functional mode both are 0. Only these two modes are
timed, so a capture with ``test_mode`` at 1 and ``scan_en`` at 0 is not covered by the
block's constraints.

==================================== ========================= ============ =====================
top chains                           registers                 clock        length (flops)
==================================== ========================= ============ =====================
4n, 4n + 1, 4n + 2 (n = 0 to 7)      chains 0 to 2 of lane n   ``clk``      5,214, 5,215, 5,215
4n + 3 (n = 0 to 7)                  chain 3 of lane n         ``ring_clk`` 716
32, 33, 34                           the top's own             ``clk``      2,597, 2,598, 2,598
35                                   the top's own             ``ring_clk`` 363
==================================== ========================= ============ =====================

The lengths are those of L3 and F2. The chains hold 139,036 flops, every register of the
block but the four asynchronous flops of the top's two reset synchronizers. The
longest chain takes 5,215 shift cycles, 52.2 us at 100 MHz. A shift simulation of the F2
netlist passes every chain, with 256 bits compared on each.

=========== ============================== ==============================
edge        ``scan_in``                    ``scan_out``
=========== ============================== ==============================
west, M4    0 to 7, 32 to 35               none
north, M7   8 to 11, 16 to 19, 24 to 27    0 to 3, 8 to 11, 16 to 19
south, M7   12 to 15, 20 to 23, 28 to 31   4 to 7, 12 to 15, 20 to 23
east, M4    none                           24 to 35
=========== ============================== ==============================

The north and south scan ports sit at the column boundaries, near x = 269, 278, 548, 557,
828 and 837 um.

Hand-off views
--------------

``make handoff`` builds the views of both levels into ``build/handoff/LEVEL/``, lists them
in ``build/handoff/views.txt``, and then reads them back (``flow/handoff.mk``). The lane's
views are there for a flat analysis. The chip places only the top.

======================== ================================================================
file                     content
======================== ================================================================
``LEVEL.gds``            layout merged with the kit's cells, and at the top with the lane
``LEVEL.v``              final netlist with the scan chains, without fillers and taps, and
                         at the top with the lanes as instances
``LEVEL_SS_TT_FF.spef``  extracted wires of the level's own nets
``LEVEL.lef``            abstract, with the top's supply pins on M8 and M9
``LEVEL_SS.lib``         timing model at SS with the long-life grade
``LEVEL_TT.lib``         timing model at TT
``LEVEL_FF.lib``         timing model at FF on fresh silicon
``LEVEL_func.sdc``       constraints of the functional mode
``LEVEL_shift.sdc``      constraints of scan shift
``grade.sdc``            derate and limit script of the long-life grade
``clock_layers.rpt``     clock wires above the leaf level that run below the trunk layers
======================== ================================================================

The kit has one set of extraction rules, so the one SPEF serves SS, TT and FF. Each
timing model is of the functional mode and was written in a session of its own corner,
from the constraints without ``set_driving_cell``, because a driving cell on the clock
port would otherwise enter every arc. The top's models hold the lanes' models of the same
corner.

The SDC files were written at SS and already carry the long-life derates. Read the mode's
SDC and then source ``grade.sdc``. At FF, set ``SIGNOFF_ROLE=fast`` in the environment
first, so that ``grade.sdc`` leaves the 4% end-of-life factor out, because hold is judged
on fresh silicon. The driving cells in the SDC files name no library, so each corner takes
its own buffer. The port delays name a register clock pin inside the block as their
reference, so the SDC files can only be read with the block's netlist linked.

The cell ``fakeram_256x64`` is empty in both GDS files, because the kit has no layout for
the SRAM. The clock-layer report of the lane is empty (L3). The top's lists 151 shapes on
11 nets (F2), hops of 0.02 to 0.2 um down to M5 and M4 where an M6 trunk passes under the
via stacks of an M7 strap pair. It is handed over as it stands.

The read-back (``flow/checks/read_back.tcl``) opens each level at SS, TT and FF in a
session of its own, from the hand-off folder alone, and the top with the lane's hand-off
views. It links the netlist against the views of that corner, and checks that the
netlist, abstract and model name the same ports, that every signal pin reaches the
outline, that the SPEF annotates every driven net, and that both SDC files read with
every object found. On the views of L3 and F2 all nine items passed for both levels at
all three corners. ``make handoff-check-bad`` renames one net of the lane's SPEF and
requires the read-back to fail on that net alone, which it did.

Sign-off state
--------------

W3 gives SIGNOFF PASS for the lane. W4 ends SIGNOFF FAIL for the top, with routing and
the levels check open, so the block is not signed off. The levels check passed when it was
run again after W3 on the same lane GDS. Slacks of the lane and of the flat runs include
SRAM paths and are therefore estimates.

=============================== ================================ ======================================
item                            lane                             top
=============================== ================================ ======================================
whole sign-off                  28 checks passed (W3)            22 passed, routing and levels open (W4)
setup slack, func at SS         +14.1 ps, estimate (W3)          +79.1 ps (W4)
hold slack at FF                +7.8 ps, estimate (W3)           +5.8 ps (W4)
router markers                  0 (W3)                           3,024 end-of-line keep-out markers on
                                                                 M5 where top wires end on lane pins (W4)
DRC                             0 violations in 65 of 324        0 violations in 622 of 3,108 windows
                                windows (W3)                     (W4)
clock-layer report              empty (L3)                       151 shapes on 11 nets (F2)
flat timing, lane netlists      not applicable                   func SS setup +34.1 ps, func FF hold
                                                                 -5.2 ps, shift FF hold -24.0 ps, all
                                                                 estimates (F2)
testbench figures               probe latency 2 cycles (W3)      7,775 merged hits per 1,000 cycles,
                                                                 probe latency 4 cycles (W4)
=============================== ================================ ======================================

The flat hold miss in the functional mode lies on index and read inputs into their port
registers, which the top's own timing meets. Its cause has not been traced.

What was not checked
--------------------

- No chip-level placement or route has been run against the top's abstract. The abstract
  was only read back.
- ``make handoff-check`` does not read the GDS files. The sign-off DRC ran on a sample of
  windows, and LVS traced metal and vias to the cells' pins without extracting devices,
  because the kit has no LVS deck. Both took the SRAM as a black box of its abstract
  pins, and the top's LVS did not look inside the lanes, which W3 checked. The kit has
  no antenna rules.
- The SRAM has a typical-only timing view, derated by 10% each way with ageing on top.
  Every slack that includes an SRAM path, and every power and IR figure, is an estimate.
- The timing models leave out path exceptions given with ``-through`` or ``-to``, which
  can make them too tight. They cover the functional mode only, so scan shift at the chip
  needs the netlist, the SPEF and the shift SDC. No model was compared against the timing
  of its netlist.
- Power was measured in the functional mode only, from activity of a simulation without
  cell delays, so glitch power is left out. The lane's activity is that of its smoke test,
  not of the sustained workload, and the block's figure adds two runs.
- The top's IR analysis gives the lanes no current, so the lanes' current through the top
  grid is not in its 0.57%. Neither analysis includes the chip's grid.
- Equivalence was proved with ``scan_en`` at 0 only. The scan path rests on the shift
  simulation of F2.
- The top's crossing check does not see inside the lanes, which W3 checked, and neither
  level searched scan shift for crossings.
- The four-state simulation releases each reset after exactly 10 cycles of its clock, so
  a shorter reset from an unknown state was not simulated.
