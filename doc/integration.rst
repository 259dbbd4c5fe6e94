Integration notes
=================

Dragonera-SLU is delivered as one hard block, ``dragonera``. It is a 4:1 strip that
contains eight placed copies of the hardened lane ``seed_lane`` and the shared logic
between them, with the 48 SRAM macros (``fakeram_256x64``, six in each lane) inside the
lanes. You place two copies on the chip, one beside each HBM controller, and take each
from its hand-off views. The ports and registers are specified in *Dragonera-SLU
interface*. This page says what the block expects from its neighbours and from the chip.

These notes describe release 1.1, whose lane carries ECO 1 (register 0x1B, CAPPED) on
the routed lane of release 1.0, and whose top is release 1.0's. Figures name the run
that made them, as recorded under ``runs/``. S5 is ``make signoff`` on a clean checkout
of ``2009688`` with an empty build folder: it built release 1.0 (the routed lane L6 and
the routed top K16), the ECO'd lane L7, ran the ECO'd lane's whole sign-off run W16 and
then the top's, W17, and the own checks of both ECO'd levels. Y4 is ``make handoff``
after S5. S4 is the same for release 1.0 on ``fe088a9``, with the runs W14 and W15, Y3
is its ``make handoff``, and Q2 and Q3 are its release runs. W7 is the whole run of an earlier top (K4) on the same
RTL and testbench, and is quoted for testbench figures alone.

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
                                    to 147.5 um), ``test_mode`` and ``scan_en`` (y = 141.0 and
                                    141.8 um)
east        ring, downstream M4     ``ring_out_*`` (y = 119.5 to 121.4 um)
=========== ================ ====== ===========================================================

The positions are those of the routed K16. The scan ports sit on all four edges and
are listed under "Scan test". A copy that is mirrored about its vertical axis takes the
ring from the east and passes it on to the west.

Power grid
----------

The block takes VDD and VSS on M9 and M8. On M9 each net has 56 stripes, 1.6 um wide, over
the full height of the block on a 20 um pitch, VDD from x = 4.4 um and VSS from x = 1.2 um.
On M8 each net has 28 horizontal straps, 1.6 um wide on a 10 um pitch, that reach the east
and west edges. Join the chip's mesh to every M9 stripe.

The static drops of the two levels add, so the specification's limit of 2% on each rail
is shared out as 1.0% in the lane grid and 1.0% in the top grid, with 1.5 mW counted for
each SRAM. Each analysis holds its own supply pins at the ideal voltage, so the drop in the
chip's grid up to the M9 stripes is not part of these figures and must be budgeted by the
chip. The analyses ran at 0.7 V.

======== ========= ===================== ===================== =============================
level    share     VDD                   VSS                   supplies held ideal at
======== ========= ===================== ===================== =============================
lane     1.0%      0.38%, 2.64 mV (W16)  0.33%, 2.33 mV (W16)  the lane's 66 pin shapes on M6
top      1.0%      0.70%, 4.91 mV (W17)  0.59%, 4.16 mV (W17)  the 56 M9 stripes of the net
======== ========= ===================== ===================== =============================

All four figures are estimates, because they rest on the SRAM's typical-only power model.
The top's analysis draws each lane's current, at the 51.4 mW of W16, from the middle of
the lane's M6 straps, which is why the top stands extra M7 straps at each lane's middle
and runs M8 every 10 um.

The power below is at TT from the activity of each level's testbench in the functional
mode. Release 1.0 took the lane's activity from its smoke test (51.0 mW in W14, 432.0 mW
for the block in W15), and release 1.1 from its sustained ``drain`` run. The lane's figure counts each SRAM at its model's 2.8 mW plus the 1.5 mW of the IR
analysis, 25.9 mW for the six.

=================== ========================================== ======================== =====
part                activity                                   power                    run
=================== ========================================== ======================== =====
top's own logic     top bench, sustained workload, 37.7 us      23.9 mW                  W17
one lane            lane bench, sustained ``drain`` run, 49.8   51.4 mW (estimate)       W16
                    us
whole block         top and eight lanes added                  435.4 mW (estimate)      W16, W17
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
the spine on M6. Every trunk net is held on M6 and M7, so that it can change track on M7.
Keep the transition at each clock pin within the specification's 60 ps at SS.

The port budgets count from the mean clock arrival at the block's own registers, not from
the clock pin. The chip's registers that talk to the block must therefore be clocked that
mean arrival later than the block's clock pin. Give the chip's clock tree each clock pin of
the block as a sink with the insertion delay below, so that the tree balances the block's
registers against the chip's own. The Liberty models hold the same insertion inside their
arcs. The figures are the mean arrivals at the top's registers in W15.

============ ============ ============ ============
clock        SS           TT           FF
============ ============ ============ ============
``clk``      532.9 ps     429.4 ps     369.5 ps
``ring_clk`` 551.3 ps     443.9 ps     382.3 ps
============ ============ ============ ============

These are the mean arrivals at the top's registers, midway between early and late, that
the port budgets count from.

In scan shift the block's constraints take both clock pins at the same time. Deliver
``clk`` and ``ring_clk`` from the tester's clock with the same arrival at the two pins of
each copy, because the top's shift timing leaves no allowance for an offset between them.
Inside the block ``ring_clk`` reaches the lane pins 33.5 to 45.4 ps after ``clk`` (K16, own
check). The lanes' shift constraints accept ``ring_clk`` from 20 ps before to 60 ps after
``clk`` at their pins.

The clock trees give these late arrivals at SS (own checks in S5, K16 for the top and
the ECO'd lane L7 for the lane):

=================================== ======================== ======================== ========
item                                ``clk``                  ``ring_clk``             budget
=================================== ======================== ======================== ========
pin to the eight lane clock pins    321.3 to 326.8 ps        359.3 to 370.2 ps        340 ps,
                                                                                      390 ps
skew across the lane pins           5.5 ps                   10.9 ps                  20 ps
lane pin to the last lane register  234.0 ps                 180.7 ps                 240 ps,
                                                                                      190 ps
skew inside a lane                  31.7 ps                  9.8 ps                   40 ps,
                                                                                      10 ps
top registers, mean                 548.3 to 572.5, 557.4 ps 536.2 to 582.8, 571.1 ps
last register through the levels    572.5 ps                 582.8 ps                 600 ps
skew across both levels             48.9 ps                  52.7 ps                  100 ps
offset between the levels' means    21.7 ps                  30.4 ps                  40 ps,
                                                                                      70 ps
=================================== ======================== ======================== ========

Where the budget column gives two figures, the first is that of ``clk`` and the second that
of ``ring_clk``. Every budget is met. The ECO's 32 snapshot flops on ``ring_clk`` took the
lane's ``ring_clk`` skew from 6.7 ps (L6) to 9.8 ps, near its 10 ps share.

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
synchronizer is bounded to 1,000 ps and the one from ``ring_rst_n`` to 10,000 ps. The top's
slacks with these budgets, over both modes at SS, TT and FF, are given under "Sign-off
state".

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
it is taken. In the sustained workload of W7, ``idx0_rready`` fell 1,882 times in 4,727
beats and ``idx1_rready`` 2,285 times in 5,114 beats, each time for one cycle.

The performance figures assume an index round trip of 150 cycles, and a shorter one
only helps. A merge pass of fewer than 171 hits (8/7 of the round trip) can wait on the
memory, which matters for indexes with very short lists (*Dragonera-SLU plan*, "Throughput
and the index round trip"). On the sustained workload with a 150-cycle round trip the
block merges 7,775 hits every 1,000 cycles (W7). Place the map and key arrays at 4 KB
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
``ring_clk`` cycles. The four-state reset simulation of K16 starts from every register and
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
in the first cycle after it ends, and passes (W7). In scan shift ``test_mode`` bypasses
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
4n, 4n + 1, 4n + 2 (n = 0 to 7)      chains 0 to 2 of lane n   ``clk``      5,278, 5,217, 5,215
4n + 3 (n = 0 to 7)                  chain 3 of lane n         ``ring_clk`` 748
32, 33, 34                           the top's own             ``clk``      2,597, 2,598, 2,598
35                                   the top's own             ``ring_clk`` 363
==================================== ========================= ============ =====================

The lengths are those of release 1.1, whose lane carries ECO 1. Its 98 new flops went
into three chains of each lane, behind the registers that they resemble:

.. list-table::
   :header-rows: 1

   * - lane chain
     - new flops
     - behind
     - length in 1.0
   * - 0
     - ``u_ring.late_hold`` (32) and ``u_ring.late_counter`` (32)
     - ``u_ring.hold[319]`` and ``u_ring.counter[9][31]``
     - 5,214
   * - 1
     - ``u_probe.slot_error`` and ``u_probe.count_capped``
     - ``u_probe.count_dropped``
     - 5,215
   * - 3
     - ``u_ring.late_snapshot`` (32)
     - ``u_ring.snapshot[319]``
     - 716

Chain 2 of each lane and the top's own chains are those of release 1.0. The chains hold
139,820 flops, every register of the block but the four asynchronous flops of the top's
two reset synchronizers. The longest chain takes 5,278 shift cycles, 52.8 us at 100 MHz.
A shift simulation of the final netlists, with the lanes' final netlists in the top's,
passes every chain, with 256 bits compared on each.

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

``make handoff`` builds the views of both levels of release 1.1 into
``build/eco1/handoff/LEVEL/``, lists them in ``build/eco1/handoff/views.txt``, and then
reads them back (``flow/handoff.mk``). ``make handoff-1.0`` does the same for release 1.0
in ``build/handoff/``. The lane's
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
the SRAM. The clock-layer reports of both levels are empty (L6 and K16).

The read-back (``flow/checks/read_back.tcl``) opens each level at SS, TT and FF in a
session of its own, from the hand-off folder alone, and the top with the lane's hand-off
views. It links the netlist against the views of that corner, and checks that the
netlist, abstract and model name the same ports, that every signal pin reaches the
outline, that the SPEF annotates every driven net, and that both SDC files read with
every object found. On the views of L6 and K16 (Y3), and of L7 and K16 (Y4), all nine
items passed for both levels at all three corners. ``make handoff-check-bad`` renames one net of the lane's SPEF
and requires the read-back to fail on that net alone, which it did on the views of L3.
After the read-back, ``make handoff-check`` compares the lane's timing models with the
timing of the lane's netlist, as the next section describes.

Lane models against the netlist
-------------------------------

``make handoff-compare`` checks that each of the lane's three timing models gives the
port timing of the lane's own netlist. It is part of ``make handoff-check`` and so of
``make handoff``, and you can also run it alone. It takes every file from ``$(BUILD)``,
so ``make handoff``, which builds the views of release 1.1 from ``build/eco1``, compares
the ECO'd lane's models, and ``make handoff-1.0`` those of release 1.0.

For each corner, a session of its own (``flow/checks/port_arcs.tcl``) reads the final
netlist and SPEF of the lane (``seed_lane/final/seed_lane.v`` and ``seed_lane.spef``)
with the lane's SDC of the functional mode, and times every port arc. A session must hold
one corner only, because with several corners loaded the fast corner's figures come out
wrong. ``flow/checks/compare_arcs.py`` then reads the hand-off model of the same corner,
looks each arc up at the slews and loads of that session, and writes one line per arc
(port, arc, clock, corner, model figure, netlist figure, difference, tolerance and the
lookup point) to ``checks/handoff/compare/seed_lane.rpt``. Its last line names the arc
that came closest to its tolerance.

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - arc
     - netlist figure, worst over the registers or paths the arc covers
     - model table and lookup
   * - setup of an input, rise and fall
     - data delay from the pin to the register, less the clock latency from the clock
       pin to the register, plus the setup time
     - ``setup_rising``, at the clock's early slew and the input's late slew
   * - hold of an input, rise and fall
     - clock latency plus the hold time, less the data delay
     - ``hold_rising``, at the clock's late slew and the input's early slew
   * - clock to output, late, rise and fall
     - latest arrival at the pin after the rising edge at the clock pin
     - ``rising_edge``, at the clock's late slew and the output's load
   * - clock to output, early, rise and fall
     - earliest arrival at the pin after the rising edge at the clock pin
     - ``rising_edge`` with ``sdf_cond``, at the clock's early slew and the load

Every arc in the model must be found in the netlist timing, and every arc of the netlist
in the model. A missing file or arc, a line that cannot be read in either file, or a
session that stops fails the comparison. The clock pins' own arcs (minimum period, pulse
width and the tree's early and late insertion), the output transitions and the pin
capacitances are not compared. ``irsp_last``,
``test_mode`` and ``scan_en`` have no arcs on either side, because the first two are not
read and case analysis holds ``scan_en`` in the functional mode.

The session keeps the port settings of sign-off, a ``BUFx4_ASAP7_75t_R`` of the corner's
library on every input, the clocks included, and 5 fF on every output, and the models
are looked up at what these give at the pins. Early paths see the pins' smaller
capacitance, so each slew is taken early and late. On an output the load is the 5 fF
plus the model's own pin capacitance (0.04 to 6.89 fF, the lane's wire and pins behind
the pin), because a timing session adds the two and the model's tables count the total.
The figures of L6:

====== ================= ====================== ====================== ================
corner data inputs       ``clk``, early, late   ``ring_clk``, early,   output loads
                                                late
====== ================= ====================== ====================== ================
SS     11.3 to 33.2 ps   18.3 and 20.3 ps       20.2 and 22.3 ps       5.04 to 11.89 fF
TT     7.7 to 22.6 ps    12.5 and 13.7 ps       13.8 and 15.1 ps       5.04 to 11.89 fF
FF     5.6 to 17.2 ps    9.5 and 10.4 ps        10.5 and 11.4 ps       5.04 to 11.89 fF
====== ================= ====================== ====================== ================

The SDC counts the port delays from the mean clock arrival at the registers, but the
models count from the pins. The session therefore sets every port delay to 0 at the pin,
on the clock that the SDC names, and takes each figure from the pins. The BUFx4's own
delay into the pin is in neither figure, since the top computes it from the model's pin
capacitance. The models hold their setup and hold checks with the lane's derates, and
their clock to output without derates, because the top's grade derates a model arc like
any cell arc. The session times the checks with the grade, and clock to output with the
derates removed. Note that at the top a late clock to output then takes the cell derate
(1.092 at SS and TT) on the lane's wires too, which the lane derates by 1.05. That makes
the top's figure pessimistic by about 4% of the wire delay on the path, which the
comparison does not measure.

Tolerance
~~~~~~~~~

An arc passes when its model and netlist figures differ by no more than

   t = g + 2.4 w\ :sub:`c` + a w\ :sub:`d` + 0.01 ps

where g is the interpolation allowance of the arc's table, w\ :sub:`c` the wire delay from
the clock pin to the root buffer of its tree, and w\ :sub:`d`, for checks only, the wire
delay from the input pin to the first cell on the arc's path. a is 2.4 where that cell is
a buffer or an inverter and 4.7 otherwise. Each term covers something that the model
writer leaves out or approximates:

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - source
     - why the figures can differ
     - allowance on L6
   * - interpolation
     - The check tables hold eight slews from 0 to about 120 ps on each axis, and the
       clock to output tables four clock slews and three to eight loads from the pin's
       capacitance to 92 fF, so every lookup falls between breakpoints. g is the
       gap at the lookup point between the straight line through the breakpoints on
       either side and the parabola through those and the next breakpoint out, added
       over the table's two axes.
     - g of at most 0.20 ps on checks, and 0.09 to 2.47 ps on clock to output, whose
       load axes step from the pin's capacitance to as far as 46 fF
   * - driver model
     - The writer drives each pin with an ideal ramp, and the session with the BUFx4
       through the port's wire. The edge at the first cell behind the pin can differ by
       up to the wire's rise time, 3.2 times its delay for a lumped RC. That cell moves
       by at most 0.41 ps per ps of input slew for the kit's buffers and inverters, and
       1.13 for its scan flops (their SS, TT and FF tables between 5 and 60 ps). With
       the wire delay itself, each ps of wire delay allows 3.2 x 0.41 + 1 = 2.31 ps, or
       3.2 x 1.13 + 1 = 4.62 ps, rounded up to 2.4 and 4.7 ps.
     - w\ :sub:`d` of 0.02 to 3.81 ps, every first cell a buffer, w\ :sub:`c` of
       0.26 to 0.89 ps
   * - rounding
     - The models print two decimals.
     - 0.01 ps

Two weaknesses follow from this. g is taken from the table under test, so an error at
one breakpoint widens its own allowance, while a shift of a whole table does not. An
input with a long wire gets a wide allowance, so a smaller error on it passes. ``scan_in[2]``
has the lane's longest input wire (3.8 ps at SS) and an allowance of up to 9.9 ps.

Results
~~~~~~~

On the views of L6 from S4, ``make handoff-compare`` compared 2,372 arcs at each corner
(408 inputs with setup and hold, 185 outputs with clock to output, 13 and 12 of them on
``ring_clk``), and every arc was within its tolerance. The largest differences were the
following, in ps:

====== ============ ============ ================ ================= ============ =======
corner setup        hold         late clock to    early clock to    tolerance    outside
                                 output           output
====== ============ ============ ================ ================= ============ =======
SS     1.51         1.18         0.55             0.46              0.74 to 9.86 0
TT     1.40         1.11         0.41             0.29              0.81 to 9.73 0
FF     0.93         0.80         0.27             0.29              0.88 to 9.67 0
====== ============ ============ ================ ================= ============ =======

The largest setup and hold differences are all at ``scan_in[2]``, within a sixth of its
allowance. The arc closest to its tolerance was the early rising clock to output of
``cand_data[102]`` at SS, 0.45 ps below the netlist's against 1.12 ps allowed.

``make handoff-compare-bad`` shifts the rising setup table of ``cand_ready`` by 30 ps in
a copy of the SS model, and requires the comparison to fail on that arc alone. On the
views of L6 it did, with the arc 29.94 ps above the netlist's against 3.34 ps allowed.

On the views of the ECO'd lane L7 (Y4, ``make handoff`` of release 1.1), all 7,116 arcs
were within their tolerance. The closest was again the early rising clock to output of
``cand_data[102]`` at SS, 0.45 ps below the netlist's against 1.11 ps allowed, and the
shifted arc failed alone, 29.95 ps above against 3.34 ps.

Sign-off state
--------------

Release 1.1 is signed off in S5 as follows. W16 gives SIGNOFF PASS for the ECO'd lane,
and W17 SIGNOFF OPEN for the top, whose frozen check and ``cells_moved`` goal are pending
(see ``signoff/pending``), and every own check of both ECO'd levels passes. Slacks
of the lane and of the flat runs include SRAM paths and are therefore estimates.

=============================== ================================ ======================================
item                            lane                             top
=============================== ================================ ======================================
whole sign-off                  SIGNOFF PASS, 29 checks (W16)    SIGNOFF OPEN, 28 checks passed,
                                                                 frozen and goals pending (W17)
setup slack, func at SS         +23.4 ps, estimate (W16)         +85.5 ps, estimate (W17)
hold slack, worst corner        +3.7 ps at FF in scan shift,     +5.0 ps at FF, estimate (W17)
                                estimate (W16)
router markers                  0 (W16)                          0 (W17)
DRC                             0 violations in 65 of 324        0 violations in 622 of 3,108
                                windows (W16)                    windows (W17)
ECO figures                     486 cells added, none removed,   the top's files equal release 1.0's
                                resized or moved (W16)           (own check in S5)
clock-layer report              empty (L7)                       empty (K16 with L7)
clock insertion and skew        every budget met (L7)            every budget met (K16 with L7)
flat timing, lane netlists      not applicable                   func SS setup +26.6 ps, func FF hold
                                                                 +7.5 ps, shift FF hold +2.5 ps, all
                                                                 estimates (K16 with L7)
testbench figures               probe latency 2 cycles (W16)     7,775 merged hits per 1,000 cycles,
                                                                 probe latency 4 cycles (W17)
=============================== ================================ ======================================

Release 1.0's sign-off, W14 and W15 with SIGNOFF PASS at both levels, is recorded in
``runs/release.rst``. The flat timing reads constraints written in a session of the top with the lane views of
the same corner, as the top's sign-off reads them.

What was not checked
--------------------

- No chip-level placement or route has been run against the top's abstract.
- ``make handoff-check`` does not read the GDS files. The sign-off DRC ran on a sample of
  windows, and LVS traced metal and vias to the cells' pins without extracting devices,
  because the kit has no LVS deck. Both took the SRAM as a black box of its abstract
  pins, and the top's LVS did not look inside the lanes, which W14 checked. The kit has
  no antenna rules.
- The SRAM has a typical-only timing view, derated by 10% each way with ageing on top.
  Every slack that includes an SRAM path, and every power and IR figure, is an estimate.
- The timing models leave out path exceptions given with ``-through`` or ``-to``, which
  can make them too tight. They cover the functional mode only, so scan shift at the chip
  needs the netlist, the SPEF and the shift SDC. The lane's models were compared with the
  timing of its netlist, apart from the clock pins' own arcs, the output transitions and
  the pin capacitances. The top's models were not compared with the timing of its
  netlist.
- Power was measured in the functional mode only, from activity of a simulation without
  cell delays, so glitch power is left out. In release 1.1 the lane's activity is that of
  its sustained ``drain`` run (W16), and the block's figure counts each lane at W16's
  figure; in release 1.0 it was the smoke test's (51.0 mW in W14).
- Neither IR analysis includes the chip's grid.
- Flat timing of the top with its lanes ran at SS and FF. Hold at TT was judged at each
  level alone, in its sign-off run.
- Equivalence was proved with ``scan_en`` at 0 only. The scan path rests on the shift
  simulation of the final netlists, with 256 bits through each chain; capture with
  ``test_mode`` at 1 was not simulated.
- The top's crossing check does not see inside the lanes, which W14 checked, and neither
  level searched scan shift for crossings.
- The four-state simulation releases each reset after exactly 10 cycles of its clock, so
  a shorter reset from an unknown state was not simulated.
