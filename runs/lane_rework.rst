Lane rework: response backpressure, head queue and window ends
===============================================================

The lane bench's ``drain`` run gave 894 merged hits per 1,000 cycles against one every
cycle, the top's sustained workload gave 6,482 per 1,000 cycles against 7,600, and seven
lane runs failed the burst-pacing rule that the probe did not keep. A second review of the
plan (``doc/design_review.rst``, R16 to R20) added five cases in the same units. This record
covers the changes that followed and the runs that judged them.

Causes
------

* A key beat takes all four hit-buffer SRAMs for a cycle and won over every merge read. The
  memory may return a 504-entry list's bursts without a gap, so pacing bursts at the request
  port could not protect the merge (R20).
* The probe held ``ceil((cap + 7) / 8)`` rows for every minimizer whose count was still
  unknown, 64 rows at a cap of 504, so a pass took one list however short (R19). The window
  rule (hits plus the cap) closed a window after any list of more than 8 hits at that cap.
* The merge lost about 24 cycles at each pass change, and the vote path two more at each
  window end, one for the window-end token and one in the vote unit.
* A pass waited for a map and then a key round trip before it could merge, because the probe
  took a minimizer only once it had looked it up.

Changes
-------

============================= ==================================================================
unit                          change
============================= ==================================================================
``probe_unit``                in-order lookups into a 16-entry head queue; acceptance from the
                              queue with the head known, exactly the rows and two inputs a list
                              needs, the window closed on the exact count; key bursts back to
                              back; request port from a register and a skid register
``seed_lane``                 ``irsp_ready`` from a flop, a two-entry response buffer, key beats
                              released by ``key_ready``
``response_router``           each column stage a two-entry buffer with registered ``ready``
``hit_buffer``                merge reads of a low run ahead of a fill, early pass start,
                              preload of the next pass, keys formed at the fill, window error
                              flag, voted pass held until its window's beats are in
``merge_unit``, ``vote_unit`` window end on the last hit, four-entry candidate queue, no
                              candidate from a window with a key error
``ring_station``              ``ring_out_first`` reset
============================= ==================================================================

The probe's unit bench passed 36 of 36 runs (fan-ins 8, 16 and 32, zero, all-ones and random
starts), with a latency of at most 5 cycles from the handshake. The hit buffer's unit bench
gave one merged hit a cycle in loaded passes with 64-beat trains and with sparse arrival, and
no idle root cycle at a change of carried pass or of window. The index-port model with the
router's three stages and a lane that may refuse any beat found no error in 295,200 states
(91 s), and ten broken variants each failed.

Bench figures
-------------

All figures are from ``make bench`` on commit ``6dc090f`` (Verilator, zero start), against
commit ``994e914`` before.

====================================== ============ ============ ===================
figure                                 before       after        specification
====================================== ============ ============ ===================
lane runs passing                      5 of 12      12 of 12
top runs passing                       6 of 7       7 of 7
``drain`` merged hits per 1,000 cycles 894          1,000        1,000
top ``hits_per_kcycle``                6,482        7,765        at least 7,600
``probe_latency_cycles``               5            at most 4    at most 8
``short_lists`` hits per 1,000 cycles  632          733
====================================== ============ ============ ===================

The workload figure counts merged hits of every pass, as the specification defines it. With
the window closed on exact counts, windows are larger and carried passes merge more hits
again, which raises this figure: the model gives 150,147 merged hits for the workload's
59,157 distinct hits at a fan-in of 8.

Synthesis and placement
-----------------------

=============================== ================ ============ ======== ===================
level and RTL                   cells            flops        WNS (ps) note
=============================== ================ ============ ======== ===================
``seed_lane``, ``994e914``      58,475           14,041                synthesis
``seed_lane``, ``6ea564c``      66,354           15,861       -4       synthesis estimate
``seed_lane``, ``6ea564c``, N1                                37.3     placed, 52.1%
``dragonera`` own logic         19,622 / 27,210  6,579 /                synthesis, before
                                                 8,160                 and after
=============================== ================ ============ ======== ===================

The head queue adds about 1,500 cells to the probe, the response buffers about 7,600 cells
to the top, and the deeper leaf queues and candidate queue about 1,500 cells to the hit
buffer and vote unit. The top's own logic is now 1.7 times the plan's 16,000 cells.

Layout of the reworked RTL
--------------------------

Runs N2 and N3 took the RTL of ``6dc090f`` through the whole flow to GDS with the scripts of
``09671a7``. The lane's outline follows the synthesized area at 52% and grew to
267.8 x 118.8 um, and the strip to 1,106.3 x 278.9 um.

================================ ============ ============ ============ ==============
run                              setup at SS  hold at FF   router DRC   area (um2)
================================ ============ ============ ============ ==============
N2, ``seed_lane`` final          +20.7 ps     +6.2 ps      0            16,815 (53%)
N3, ``dragonera`` final          +101.6 ps    +5.7 ps      0            262,112
================================ ============ ============ ============ ==============

A whole ``signoff run`` of N2 passed every item of placement, macros, grid, routing,
antenna, power, IR drop, LVS, corners, parasitics, slack, electrical, clocks, crossings,
equivalence, rtl, structure, size, design, bench and coverage; those checks failed only on
the rows of ``signoff/pending`` that they made stale. One real miss came out of it:

::

   fail output_delay/func: 1 outputs have no set_output_delay: irsp_ready
   fail endpoints/func: 1 endpoints are unconstrained: irsp_ready

The DRC passed too. The gate-level simulation of the final netlist failed one run from every
start, while the synthesized netlist passed all of them:

::

   fail final/test=resets: fails from seed1, seed2, seed3, ones: BENCH FAIL resets: ring byte
   offered after ring reset not taken in the second ring cycle

Its cause was not traced; it stands in ``signoff/pending``.

The new port had no output delay. Commit ``7993c36`` adds it at the lane budget, and runs
Z1 and Z2 rebuilt both levels from it with the same scripts:

================================ ============ ============ ============ ==============
run                              setup at SS  hold at FF   router DRC   area (um2)
================================ ============ ============ ============ ==============
Z1, ``seed_lane`` final          +20.9 ps     +10.1 ps     0            16,839 (53%)
Z2, ``dragonera`` final          +92.6 ps     +5.1 ps      0            262,125
================================ ============ ============ ============ ==============

On Z1 the project's own checks gave: scan shift through all four chains, no unknown control
output after either reset (netlist and RTL), clk insertion 211.7 ps with 26.7 ps of skew
(limits 250 and 40), ring_clk 180.0 ps with 4.6 ps, SLVT 3.3%, and 13 clock shapes on 7 nets
above the leaf level below M5 (the check fails).

Open
----

* The hit buffer's unit bench shows one lost cycle in a loaded pass when a window's last hit
  must wait for room in the candidate queue, which happens only when many segments of one
  window reach the threshold (threshold 1 in that bench). The lane and top benches do not
  reach it.
* A read mark still costs the merge one cycle at each change of read.
* Synthesis of the hit buffer, merge and vote unit alone shows -65 ps with ideal clocks
  before repair; the placed lane met the clock (N1), but the margin is small.
