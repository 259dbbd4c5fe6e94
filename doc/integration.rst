Integration notes
=================

Dragonera-SLU is delivered as one hard block, ``dragonera``. It is a 4:1 strip that
contains eight placed copies of the hardened lane ``seed_lane`` and the shared logic
between them, with the 48 SRAM macros (``fakeram_256x64``, six in each lane) inside the
lanes. You place two copies on the chip, one beside each HBM controller, and take each
from its hand-off views. The ports and registers are specified in *Dragonera-SLU
interface*. This page says what the block expects from its neighbours and from the chip.

These notes describe the design of commit ``38bda05``, whose RTL is that of ``d19a6c3``.
Its lane merges 16 runs a pass (``MERGE_FANIN`` 16, so 8 lists in a first pass and 7 lists
with the carried run in a later one), and the probe sizes its count of free merge inputs by
``MERGE_FANIN``. LATENCY (0x1A) counts every cycle from the probe's lookup of a cache hit
and holds at 65,535 once a wait reaches that count, and the CAPPED counter (0x1B) is part
of the RTL. The lane was laid out from that RTL with the flow of ``a882384`` and the top
with the flow of ``38bda05``, whose clock trunks meet every clock budget in the
extraction that sign-off uses. Figures name the run that made them, as recorded under
``runs/``. L11 is the routed lane (``runs/probe_widths.rst``) and K23 the routed top
(``runs/clock_budgets.rst``). S11 built both levels from a clean clone
(``runs/clock_budgets.rst``): the lane at ``227b40e`` with its whole sign-off (W27), and
then, at ``38bda05``, the top with its whole sign-off (W28) and the own checks of both
levels. Y9 is ``make handoff`` and ``make handoff-check-bad`` on the build of S11.

Neither level is signed off (see "Sign-off state").

Release 1.0 (commit ``fe088a9``) was the design at ``MERGE_FANIN`` 8, and release 1.1
(commit ``2009688``) added CAPPED to the routed lane of release 1.0 by ECO 1 and kept its
top. Their outlines, pins, chains and figures are not those of these notes, and are
recorded in ``runs/release.rst`` and ``runs/eco1.rst``.

Placement and pins
------------------

The outline is 1,240.812 x 311.310 um (386,277 um2), the strip that the floorplan derives
from the lane of ``MERGE_FANIN`` 16. The top's locked limit is 308,558 um2, the strip of
``MERGE_FANIN`` 8, so the outline misses it, and the miss is listed in
``signoff/pending``. Place each copy with its south edge toward its HBM controller
and its north edge toward the host DMA. Signals are routed on M1 to M7, and M8 and M9
carry only the supplies. The abstract obstructs M1 to M9 over the whole outline apart
from the pins, so chip signals must be routed around the block.

=========== ================ ====== ===========================================================
edge        neighbour        layer  pins, with their positions from the lower left corner
=========== ================ ====== ===========================================================
north       host DMA         M7     ``rst_n`` and ``reads_t*`` (x = 577.0 to 622.4 um),
                                    ``clk`` (x = 620.4 um), ``cand_*`` (x = 623.6 to 663.8 um)
south       HBM controller   M7     ``idx0_*`` (x = 517.6 to 619.3 um), ``idx1_*`` (x = 621.6
                                    to 723.2 um)
west        ring, upstream   M4     ``ring_clk``, ``ring_rst_n`` and ``ring_in_*`` (y = 163.6
                                    to 165.9 um), ``test_mode`` and ``scan_en`` (y = 158.1 and
                                    159.2 um)
east        ring, downstream M4     ``ring_out_*`` (y = 135.8 to 137.7 um)
=========== ================ ====== ===========================================================

The positions are those of the routed K23. The scan ports sit on all four edges and
are listed under "Scan test". A copy that is mirrored about its vertical axis takes the
ring from the east and passes it on to the west.

Power grid
----------

The block takes VDD and VSS on M9 and M8. On M9 each net has 62 stripes, 1.6 um wide, over
the full height of the block on a 20 um pitch, VDD from x = 4.4 um and VSS from x = 1.2 um.
On M8 each net has 31 horizontal straps, 1.6 um wide on a 10 um pitch, that reach the east
and west edges, VDD from y = 4.4 um and VSS from y = 1.2 um. The positions are those of
K23. Join the chip's mesh to every M9 stripe.

The static drops of the two levels add, so the specification's limit of 2% on each rail
is shared out as 1.0% in the lane grid and 1.0% in the top grid, with 1.5 mW counted for
each SRAM. Each analysis holds its own supply pins at the ideal voltage, so the drop in the
chip's grid up to the M9 stripes is not part of these figures and must be budgeted by the
chip. The analyses ran at 0.7 V.

======== ========= ===================== ===================== =============================
level    share     VDD                   VSS                   supplies held ideal at
======== ========= ===================== ===================== =============================
lane     1.0%      0.29%, 2.04 mV (W27)  0.45%, 3.14 mV (W27)  the lane's 75 pin shapes on M6
top      1.0%      0.68%, 4.77 mV (W28)  0.65%, 4.52 mV (W28)  the 62 M9 stripes of the net
======== ========= ===================== ===================== =============================

All four figures are estimates, because they rest on the SRAM's typical-only power model.
The top's analysis draws each lane's current, at the 60.1 mW of W27, from the middle of
the lane's M6 straps, which is why the top stands extra M7 straps at each lane's middle
and runs M8 every 10 um.

The power below is at TT from the activity of each level's testbench in the functional
mode. The lane's activity is that of its sustained ``drain`` run. The lane's figure counts
each SRAM at its model's 2.8 mW plus the 1.5 mW of the IR analysis, 26.0 mW for the six
(W27). The top's run counts each lane at the lane's own figure.

=================== ========================================== ======================== =====
part                activity                                   power                    run
=================== ========================================== ======================== =====
top's own logic     top bench, sustained workload, 34.5 us      25.6 mW                  W28
one lane            lane bench, sustained ``drain`` run, 49.9   60.1 mW (estimate)       W27
                    us
whole block         the top's workload, each lane at 60.1 mW   506.5 mW (estimate)      W28
=================== ========================================== ======================== =====

Power in scan shift was not measured.

Clocks
------

``clk`` is the 1.0 GHz core clock and ``ring_clk`` the 100 MHz register ring clock. In
the functional mode (``func``) they are asynchronous, and the block crosses between them
only in the ring stations' handshakes, which it synchronizes itself. In scan shift
(``shift``) both run at 10 ns from the tester and are taken to be in phase. Inside the
block the ``clk`` trunk runs on M7 from its pin down the centre channel to the spine, and
then as an H-tree on M6 to the four lane columns; its first buffer stands 50 um below the
pin. ``ring_clk`` runs from the west pin along the spine on M6 to a root halfway between
the outer lane columns, and then as an H-tree on M6 to the lanes' ``ring_clk`` pins. Every
trunk net is held on M6 and M7, so that it can change track on M7.
Keep the transition at each clock pin within the specification's 60 ps at SS.

The port budgets count from the mean clock arrival at the block's own registers, not from
the clock pin. The chip's registers that talk to the block must therefore be clocked that
mean arrival later than the block's clock pin. Give the chip's clock tree each clock pin of
the block as a sink with the insertion delay below, so that the tree balances the block's
registers against the chip's own. The Liberty models hold the same insertion inside their
arcs. The figures below were measured on K23, one corner a timing session in OpenSTA, with
the lanes' models of that corner, the top's OpenRCX extraction as sign-off makes it, the
``func`` constraints and the procedure that the constraints use to find their reference
(``mean_clock_arrival``).

============ ============ ============ ============
clock        SS           TT           FF
============ ============ ============ ============
``clk``      510.4 ps     407.2 ps     353.6 ps
``ring_clk`` 478.7 ps     389.0 ps     342.7 ps
============ ============ ============ ============

These are the mean arrivals at the top's registers, midway between early and late, that
the port budgets count from.

In scan shift the block's constraints take both clock pins at the same time. Deliver
``clk`` and ``ring_clk`` from the tester's clock with the same arrival at the two pins of
each copy, because the top's shift timing leaves no allowance for an offset between them.
Inside the block ``ring_clk`` reaches the lane pins 37.1 to 49.0 ps after ``clk`` (own
check on K23). The lanes' shift constraints accept ``ring_clk`` from 20 ps before to
60 ps after ``clk`` at their pins.

The clock trees give these late arrivals at SS, in the OpenRCX extraction that sign-off
uses (own checks on K23 for the top and L11 for the lane):

=================================== ======================== ======================== ========
item                                ``clk``                  ``ring_clk``             budget
=================================== ======================== ======================== ========
pin to the eight lane clock pins    326.3 to 334.5 ps        363.7 to 378.8 ps        350 ps,
                                                                                      390 ps
skew across the lane pins           8.2 ps                   15.1 ps                  20 ps
lane pin to the last lane register  227.0 ps                 182.6 ps                 230 ps,
                                                                                      190 ps
skew inside a lane                  19.4 ps                  12.2 ps                  40 ps,
                                                                                      15 ps
top registers, mean                 538.6 to 564.6, 552.5 ps 490.6 to 549.5, 521.2 ps
last register through the levels    564.6 ps                 561.4 ps                 600 ps
skew across both levels             30.6 ps                  70.8 ps                  100 ps
offset between the levels' means    8.8 ps                   28.2 ps                  40 ps,
                                                                                      65 ps
=================================== ======================== ======================== ========

Where the budget column gives two figures, the first is that of ``clk`` and the second that
of ``ring_clk``. Every budget is met. The own clock slew check holds every clock pin of
both levels within 60 ps at SS, TT and FF in the same extraction; the worst is 57.5 ps
at the top (``ring_branch_3/A`` at SS) and 49.3 ps in the lane. Every clock gate is
sized to ICGx4 in the tree stage, because the ICGx1 of the RTL took 42 ps to drive its
branch and set the latest registers at both levels.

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
it is taken. In the sustained workload of W28, ``idx0_rready`` fell 2,766 times in 6,381
beats and ``idx1_rready`` 2,371 times in 5,964 beats, each time for one cycle.

The performance figures assume an index round trip of 150 cycles, and a shorter one
only helps. A merge pass of fewer than 171 hits (8/7 of the round trip) can wait on the
memory, which matters for indexes with very short lists (*Dragonera-SLU plan*, "Throughput
and the index round trip"). On the sustained workload with a 150-cycle round trip the
block merges 7,708 hits every 1,000 cycles (W28). Place the map and key arrays at 4 KB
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
``ring_clk`` cycles. The four-state reset simulation of K23 (own check) starts from
every register and SRAM word unknown, releases each reset after those 10 cycles, and finds
all nine control outputs known in each of the 200 cycles that follow. Either reset can be
applied alone.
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
in the first cycle after it ends, and passes (W28). In scan shift ``test_mode`` bypasses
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
4n, 4n + 1 (n = 0 to 7)              chains 0 and 1 of lane n  ``clk``      6,872 each
4n + 2 (n = 0 to 7)                  chain 2 of lane n         ``clk``      6,873
4n + 3 (n = 0 to 7)                  chain 3 of lane n         ``ring_clk`` 748
32, 33, 34                           the top's own             ``clk``      2,597, 2,598, 2,598
35                                   the top's own             ``ring_clk`` 363
==================================== ========================= ============ =====================

The chains are built from the RTL at both levels, and the lengths are those of L11 and
K23 (own checks). They hold 179,076 flops, every register of the block but the
four asynchronous flops of the top's two reset synchronizers. The longest chain takes
6,873 shift cycles, 68.7 us at 100 MHz. A shift simulation of the final netlists, with the
lanes' final netlists in the top's, passes every chain with 256 bits compared on each
(own check on K23 with L11).

=========== ============================== ==============================
edge        ``scan_in``                    ``scan_out``
=========== ============================== ==============================
west, M4    0 to 7, 32 to 35               none
north, M7   8 to 11, 16 to 19, 24 to 27    0 to 3, 8 to 11, 16 to 19
south, M7   12 to 15, 20 to 23, 28 to 31   4 to 7, 12 to 15, 20 to 23
east, M4    none                           24 to 35
=========== ============================== ==============================

The north and south scan ports sit in the three channels between the lane columns, at
x = 302.4 to 312.1, 615.4 to 625.2 and 928.8 to 938.5 um (K23).

Hand-off views
--------------

``make handoff`` builds the views of both levels of the current design into
``build/handoff/LEVEL/``, lists them in ``build/handoff/views.txt``, and then reads them
back (``flow/handoff.mk``). The views of an earlier release are built by ``make handoff``
at its own commit, ``2009688`` for release 1.1 and ``fe088a9`` for release 1.0. The lane's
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
the SRAM. The clock-layer reports of both levels are empty (L11 and K23, Y9).

The read-back (``flow/checks/read_back.tcl``) opens each level at SS, TT and FF in a
session of its own, from the hand-off folder alone, and the top with the lane's hand-off
views. It links the netlist against the views of that corner, and checks that the
netlist, abstract and model name the same ports, that every signal pin reaches the
outline, that the SPEF annotates every driven net, and that both SDC files read with
every object found. On the views of L11 and K23 (Y9), all nine items passed for both
levels at all three corners. ``make handoff-check-bad``, which ``make handoff`` does not
run, renames one net of the lane's SPEF and requires the read-back to fail on that net
alone. On the views of L11 (Y9) it did: the SPEF item failed on ``_000001_`` and the other
eight items passed.
After the read-back, ``make handoff-check`` compares the lane's timing models with the
timing of the lane's netlist, as the next section describes.

Lane models against the netlist
-------------------------------

``make handoff-compare`` checks that each of the lane's three timing models gives the
port timing of the lane's own netlist. It is part of ``make handoff-check`` and so of
``make handoff``, and you can also run it alone. It takes every file from ``$(BUILD)``,
so it compares the models of the lane that was built there.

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
plus the model's own pin capacitance (0.14 to 5.39 fF, the lane's wire and pins behind
the pin), because a timing session adds the two and the model's tables count the total.
The figures of L11 in Y7:

====== ================= ====================== ====================== ================
corner data inputs       ``clk``, early, late   ``ring_clk``, early,   output loads
                                                late
====== ================= ====================== ====================== ================
SS     12.7 to 51.5 ps   17.5 and 19.4 ps       17.8 and 19.7 ps       5.14 to 10.39 fF
TT     8.6 to 33.8 ps    12.0 and 13.2 ps       12.1 and 13.3 ps       5.14 to 10.39 fF
FF     6.3 to 23.7 ps    9.1 and 10.0 ps        9.2 and 10.1 ps        5.14 to 10.39 fF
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
     - allowance on L11 (Y7)
   * - interpolation
     - The check tables hold eight slews from 0 to about 120 ps on each axis, and the
       clock to output tables four clock slews at SS and five at TT and FF, and four to
       seven loads from the pin's capacitance to 46 or 92 fF, so every lookup falls
       between breakpoints. g is the
       gap at the lookup point between the straight line through the breakpoints on
       either side and the parabola through those and the next breakpoint out, added
       over the table's two axes.
     - g of at most 0.20 ps on checks, and 0.10 to 2.52 ps on clock to output, whose
       load axes step from the pin's capacitance to as far as 23 fF
   * - driver model
     - The writer drives each pin with an ideal ramp, and the session with the BUFx4
       through the port's wire. The edge at the first cell behind the pin can differ by
       up to the wire's rise time, 3.2 times its delay for a lumped RC. That cell moves
       by at most 0.41 ps per ps of input slew for the kit's buffers and inverters, and
       1.13 for its scan flops (their SS, TT and FF tables between 5 and 60 ps). With
       the wire delay itself, each ps of wire delay allows 3.2 x 0.41 + 1 = 2.31 ps, or
       3.2 x 1.13 + 1 = 4.62 ps, rounded up to 2.4 and 4.7 ps.
     - w\ :sub:`d` of 0.02 to 10.94 ps, every first cell a buffer, w\ :sub:`c` of
       0.18 to 0.32 ps
   * - rounding
     - The models print two decimals.
     - 0.01 ps

Two weaknesses follow from this. g is taken from the table under test, so an error at
one breakpoint widens its own allowance, while a shift of a whole table does not. An
input with a long wire gets a wide allowance, so a smaller error on it passes.
``irsp_data[246]`` has the lane's longest input wire (10.9 ps at SS) and an allowance of up
to 26.9 ps.

Results
~~~~~~~

On the views of L11 (Y7), ``make handoff-compare`` compared 2,372 arcs at each corner
(408 inputs with setup and hold, 185 outputs with clock to output, 13 and 12 of them on
``ring_clk``), and every arc was within its tolerance. The largest differences were the
following, in ps:

====== ============ ============ ================ ================= ============= =======
corner setup        hold         late clock to    early clock to    tolerance     outside
                                 output           output
====== ============ ============ ================ ================= ============= =======
SS     1.18         1.12         0.46             0.65              0.54 to 26.88 0
TT     1.11         1.04         0.44             0.31              0.59 to 25.75 0
FF     1.18         1.04         0.31             0.29              0.65 to 25.20 0
====== ============ ============ ================ ================= ============= =======

The largest setup and hold differences are at ``irsp_data[246]`` at every corner, each
within a twentieth of its allowance. The arc closest to its tolerance was the late falling
clock to output of ``ring_out_data[4]`` at TT, 0.44 ps above the netlist's against 0.80 ps
allowed. Y9 compared the 7,116 arcs of L11's views again, all within their tolerance, with
the same closest arc and difference.

``make handoff-compare-bad`` shifts the rising setup table of ``cand_ready`` by 30 ps in
a copy of the SS model, and requires the comparison to fail on that arc alone. On the
views of L11 (Y7, and again in Y9) it did, with the arc 29.97 ps above the netlist's
against 0.79 ps allowed.

Sign-off state
--------------

Neither level is signed off. W27 gives SIGNOFF OPEN for the lane and W28 SIGNOFF OPEN for
the top, each run to its end in S11. What is open at each level is what ``signoff/pending``
lists: the lane's cell count and die area, the top's die area, and the probe latency of
both levels. The top's levels check is open because the lane's run is. Every other check
of W27 and W28 passed, and every own check of L11 and K23 in S11. Slacks of both
levels and of the flat runs include SRAM paths and are therefore estimates; the top's
slack is timed by the lanes' timing views.

=============================== ================================ ======================================
item                            lane                             top
=============================== ================================ ======================================
whole sign-off                  SIGNOFF OPEN, 26 checks passed,  SIGNOFF OPEN, 27 checks passed,
                                size and goals open (W27)        levels and goals open (W28)
cells and outline               91,069 cells against 78,000,     386,277 um2 against 308,558 (W28)
                                40,664 um2 against 31,813 (W27)
setup slack, func at SS         +16.3 ps, estimate (W27)         +118.2 ps, estimate (W28)
hold slack, worst corner        +7.8 ps at FF in both modes,     +5.1 ps at FF in both modes,
                                estimate (W27)                   estimate (W28)
router markers                  0 (W27)                          0 (W28)
DRC                             0 violations in 87 of 434        0 violations in 800 of 4,000
                                windows (W27)                    windows (W28)
static IR drop, VDD and VSS     0.29% and 0.45% (W27)            0.68% and 0.65% (W28)
power, functional mode, TT      60.1 mW, estimate (W27)          506.5 mW for the block, estimate (W28)
coverage, lines and branches    99.6% and 99.3% (W27)            99.1% and 98.7% (W28)
mutants, all and control        28 of 30 and 20 of 20 (W27)      28 of 30 and 18 of 20 (W28)
clock-layer report              empty (L11 in S11)               empty (K23 in S11)
clock insertion and skew,       every budget met (L11 in S11)    every budget met (K23 in S11)
OpenRCX
clock pin slew, 60 ps, OpenRCX  49.3 ps the worst (L11 in S11)   57.5 ps the worst (K23 in S11)
flat timing, lane netlists      not applicable                   func SS setup +25.2 ps, func FF hold
                                                                 +4.0 ps, shift FF hold +4.0 ps, all
                                                                 estimates (K23 with L11 in S11)
merged hits per 1,000 cycles    1,000 in a loaded pass, 746 with 7,708 on the sustained workload,
                                short lists (W27)                against at least 7,600 (W28)
probe latency                   8,750 cycles on the ``drain``    1,744 cycles on the workload, 27 to
                                run, 158 to 8,750 over the runs, 3,074 over the runs, against 8 (W28)
                                against 8 (W27)
=============================== ================================ ======================================

The clock-layer, insertion, clock slew and flat timing rows are own checks of S11 on L11
and K23, and the other rows are of W27 and W28. The flat timing reads
constraints written in a session of the top with the lane views of the same corner, as the
top's sign-off reads them.

The design does not meet the requirement that a cache hit reach the lane's request port
within 8 cycles of its lookup. The probe accepts lists in minimizer order, so that windows,
passes and candidates do not depend on what the cache holds, and a cache hit therefore
waits behind every older miss (about one map round trip) and, when its list opens a pass,
until the other half is merged. In sustained traffic LATENCY (0x1A) reads thousands of
cycles. The 8 cycles hold only from acceptance out of the head queue (*Dragonera-SLU
plan*, "Probe").

Release 1.0 was signed off in S4 (W14 and W15, SIGNOFF PASS at both levels), as recorded
in ``runs/release.rst``. Release 1.1's run S5 (W16, SIGNOFF PASS for its lane, and W17,
SIGNOFF OPEN for its top) is recorded in ``runs/eco1.rst``. Neither covers the design of
these notes.

What was not checked
--------------------

- No chip-level placement or route has been run against the top's abstract.
- ``make handoff-check`` does not read the GDS files. The sign-off DRC ran on a sample of
  windows, and LVS traced metal and vias to the cells' pins without extracting devices,
  because the kit has no LVS deck. Both took the SRAM as a black box of its abstract
  pins, and the top's LVS did not look inside the lanes, which W27 checked. The kit has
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
  cell delays, so glitch power is left out. The lane's activity is that of its sustained
  ``drain`` run (W27), and the block's figure counts each lane at W27's figure.
- Neither IR analysis includes the chip's grid.
- Flat timing of the top with its lanes ran at SS and FF. Hold at TT was judged at each
  level alone, in its sign-off run.
- Sign-off's electrical check holds no clock pin to the SDC's clock-path slew limit of
  60 ps. The own clock slew check (``make check-clock-slew-LEVEL``) holds every clock pin
  to that limit at SS, TT and FF in both modes, on an OpenRCX extraction with the kit's
  via resistances, as sign-off extracts; it reads the data pins against no limit.
- The flat timing check reads the layout tool's extraction of both levels, not OpenRCX.
- Equivalence was proved with ``scan_en`` at 0 only. The scan path rests on the shift
  simulation of the final netlists, with 256 bits through each chain. Capture with
  ``test_mode`` at 1 was not simulated.
- The top's crossing check does not see inside the lanes, which W27 checked, and neither
  level searched scan shift for crossings.
- The four-state simulation releases each reset after exactly 10 cycles of its clock, so
  a shorter reset from an unknown state was not simulated.
- The lane bench's cache run bounds how many second-pass lookups may miss, from the
  model's count of lookups that share a set with a repeated bucket, but does not check
  which lookups missed.
