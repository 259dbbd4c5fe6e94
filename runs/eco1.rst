ECO 1: the CAPPED counter on the routed lane, release 1.1
=========================================================

Release 1.1 adds lane register 0x1B, CAPPED, which counts the minimizers dropped because
their total count is above the cap. DROPPED (0x14) keeps counting them, together with
those dropped for a count of 0 or a map error. The change was made as a functional ECO
on the routed lane of release 1.0 (L6), and the top is the 1.0 top (K16) with the ECO'd
lane's views and GDS. This record covers the ECO's development runs X1 to X9 on a build
of the 1.0 commit ``d4bbccf`` (whose lane and top databases are those of L6 and K16),
and the release runs on ``2009688``.

The patch
---------

``eco/eco1/rtl.patch`` changes three files:

- ``probe_unit.sv`` registers the queue's error flag of the head entry (``slot_error``)
  and raises ``count_capped`` in the cycle in which a head is dropped with no error and a
  total count other than 0, which is exactly a drop above the cap. An assertion checks
  that every drop follows the head's load.
- ``ring_station.sv`` gains ``NUM_LATE`` counters after the existing ones, each with its
  hold and snapshot copy like the others, read at 0x10 + ``NUM_WORDS`` + i. The lane
  sets ``NUM_LATE`` to 1, so CAPPED reads at 0x1B, and the top's own station keeps 0.
- ``seed_lane.sv`` joins ``count_capped`` to the station.

``eco/eco1/tb.patch`` and ``eco/eco1/model.patch`` change the bench and the model, which
are described under "Verification". The ECO logic itself is ``eco/eco1/delta.sv``: the
same registers with the names that synthesis gives them in the patched lane, so that
sign-off can pair them, and their logic, with the released flops' outputs as inputs.
Its synthesis (``eco/eco1/delta.sdc``, at 600 ps so that the 32-bit incrementer is
built for speed) has 361 cells, 98 of them flops, in 50.6 um2.

The ECO stage
-------------

``flow/scripts/eco1.tcl`` opens the routed lane of 1.0 and, in this order:

1. finds every released net that the ECO logic joins by register name: the queue's
   error flags and read pointer, the head's total, the D input of ``count_dropped``, the
   core reset, the snapshot clear, the ring station's skid buffer and frame state, and
   the D inputs of ``read_word``, which the ECO logic takes over;
2. adds the 361 cells, the flops as scan flops with their register names, and isolates
   each released net that would feed more than two new pins with a buffer (5 nets);
3. stitches the new flops into the chain of a released register of the same kind;
4. places every new cell in the free site nearest the mean of its placed pins, taking
   out only the fill cells under it;
5. gives each group of up to 16 new flops a clock leaf and a scan enable leaf, fed
   beside the nearest leaf of the released registers that they resemble;
6. buffers the new nets for slew and fanout, routes every net whose pins changed from
   an incremental global route, and mends the router's markers;
7. repairs slew, setup and hold on extracted wires in rounds until a round changes
   nothing, with every released cell locked and untouchable.

Development runs
----------------

========= ======================================================== ======= ========== ==========
run       what changed                                             added   pins over  released
                                                                           the slew   cells
                                                                           limit      moved
========= ======================================================== ======= ========== ==========
X1        first run; new nets not buffered                         427     217        not counted
X2        slew and fanout repair of the new nets; BUFx4f clock     494     3          not counted
          leaves among their flops
X3        BUFx4f clock leaves at the branch that feeds them        503     27         not counted
X4        clock leaves of the released leaf driver's cell          487     0          870
X5        released cells locked during repair                      518     0          0
X6        new cells locked too                                     466     28         0
X7        new cells freed for slew repair alone                    494     0          0
X8        rounds end only when slew repair changes nothing         512     0          0
X9        scan enable leaves among their flops                     486     0          0
========= ======================================================== ======= ========== ==========

X1 left 217 pins above the 120 ps slew limit, up to 602 ps on the 32 loads of the read
word's select, because the ECO's synthesis leaves buffering to layout. X2 buffered the
new nets, but its clock leaves, BUFx4f cells placed among their flops, hung 70 um of
wire on the released branch ``clknet_5_8__f_clk`` and raised the slew at that branch's
own leaf ``clkbuf_leaf_110_clk`` to 61.5 ps against 60 ps. Placed at the branch (X3),
the BUFx4f leaves drove their flops at up to 67 ps; a leaf of the released driver's own
cell (BUFx8) met the limit (X4).

X4's final stage stopped on overlaps. Timing repair in the layout tool legalizes the
buffers that it adds by shifting their neighbours, and it had shifted 870 cells of the
release, fill cells included, as the ECO stage's own report after each step showed. From
X5 every released cell is locked in place while the ECO runs, and the stage reports after
each step that no released cell moved. Locking the new cells as well (X6) kept hold
repair from moving them, but slew repair then split no net whose loads were all locked,
and 28 pins stayed over the limit, so from X7 they are freed for that one step and
placed again after it.

A partial sign-off run of X7 (the logic, layout and timing checks, with the 1.0 bench on
the patched RTL) passed every check that it ran but ``electrical``: eight scan enable
pins of ``u_ring.late_counter`` reached 128.9 ps against 120 ps. Timing repair leaves
scan enable nets alone, because case analysis holds ``scan_en`` at 0 in the functional
mode, and the leaf stood at its branch, far from its flops. X8, whose rounds repeat the
slew repair on the final wires, still had 128.5 ps. X9 places the scan enable leaves
among their flops, and its ``electrical``, ``slack`` and ``frozen`` checks passed.

Cells, nets and timing
----------------------

The ECO of the release build adds 486 cells, removes and resizes none, and moves none of
1.0's. 2,527 fill cells were taken out from under the new cells, which the ECO stage lists
in ``eco/changes.rpt``; sign-off's frozen figures count logic cells only.

=============================================== =====
added cells                                     count
=============================================== =====
ECO logic (263 gates and 98 scan flops)         361
clock and scan enable leaves                    14
buffers that isolate released nets              5
slew and fanout repair                          100
hold repair                                     6
total                                           486
=============================================== =====

The ceilings in ``signoff/seed_lane_eco1.toml`` were set after X5 (518 cells added), from
the synthesis of the ECO logic and the release's own layout:

- ``cells_added`` at most 620: the 361 synthesized cells, 14 leaves (a clock and a scan
  enable leaf for each of the seven groups of at most 16 flops, from 2, 32, 32 and 32
  flops), 5 isolating buffers (the released nets that feed more than two pins of the ECO
  netlist), and for repair twice the share of cells that the release's layout added to
  the lane's synthesis, 31.4% (67,358 synthesized cells and 88,509 in L6 other than fill
  and tap cells), on those 380 cells, 240. The factor of two is a margin for an ECO that
  can only add buffers, since it moves and sizes no released cell.
- ``cells_removed`` at most 0: the ECO removes no released logic cell. The fill cells that
  the new cells displace are physical cells, which the frozen figures leave out (X5's
  run of the frozen check counted 0 removed while the ECO stage had taken out 3,066). The
  ECO stage removes a fill cell only where a new cell covers it, and lists each one.
- ``cells_moved`` at most 0, as the specification asks.

Sign-off counted 917 nets rerouted, against the 592 nets whose pins the ECO stage changed
and routed again; the other 325 are nets whose wires the router changed around them.

The layout tool's slack on extracted wires in the ECO stage of X9 (equal to L7's), and
sign-off's, in ps:

========== ============== =============== ============== ===============
scene      released (L6)  after the edit  after repair   sign-off (W16)
========== ============== =============== ============== ===============
func SS    23.5 / 16.5    23.1 / 16.5     23.1 / 16.5    23.4 / 16.8
func FF    160.8 / 7.4    160.8 / 7.4     160.8 / 7.5    165.7 / 7.3
shift SS   3,868 / 16.5   3,727 / 16.5    3,727 / 16.5   3,739 / 16.8
shift FF   4,443 / 7.4    4,380 / 0.4     4,380 / 5.2    4,385 / 3.7
========== ============== =============== ============== ===============

Each cell gives setup / hold. Shift hold at FF fell to 3.7 ps at sign-off, from
``u_ring.late_hold[23]`` to ``u_ring.late_snapshot[23]``, a new path from ``clk`` to
``ring_clk`` that scan shift times, where 1.0 had 7.2 ps overall. The layout tool's
figure for the same scene was 5.2 ps against its hold margin of 5 ps.

Pictures
--------

``doc/images/seed_lane_eco1_extent.png`` shows the part of the lane that holds every new
cell, and ``seed_lane_eco1_close.png`` a 40 x 26 um close-up around their median, each
with the new cells in red on a grey copy of the layout (``make picture-eco1``). Most
new cells lie in two clusters, next to the ring station's read word and counters and next
to the probe's queue. The scattered ones are the isolating buffers and the clock and
scan enable leaves beside their released branches.

Verification
------------

The patched bench checks CAPPED, with the other counters, against the patched model in
every counter check of the lane. The ``errors`` run drops 7 minimizers for a count of 0,
15 above the cap and 2 for map errors, and takes a snapshot while CAPPED is counting.
The ``resets`` run applies ``rst_n`` alone in mid-traffic and reads the registers in the
first ring cycle after each reset ends. The new checks failed on three broken copies of
the RTL (CAPPED counting map errors, its copy not cleared by a ring reset, its counter
not cleared by ``rst_n``).

Of the lane's four 1.0 survivors, two are now caught: ``merge_unit.sv`` line 391 (a lost
reset of ``mh_mark_due``) by a read that fills the vote unit's candidate queue while an
apply is written, in ``apply_inflight``, and ``merge_node.sv`` line 80 by a core reset
in the middle of a one-list merge, in ``resets``. Two stay open as misses:

- ``hit_buffer.sv`` line 896 (bit 0 of ``~sram_loading[sram]`` inverted, SRAM 2) delays
  preload reads, so ``irsp_ready`` falls more often (1,093 times against 952 in
  ``drain``), with the same hits and candidates. The specification bounds neither, so no
  check fails.
- ``minimizer_unit.sv`` line 373 (bit 32 of a queue slot's hash stuck at 0) needs k of
  17 or more, eleven equal hashes queued and a bubble, and the corrupted entry must then
  reach the front. No case found so far keeps it alive that long.

One weakness of the patch itself: the ring station's assertion ``hold_stable``, which
requires the held counter words to stay still while the snapshot acknowledge is up, covers
``hold`` only, not the new ``late_hold``. The crossing that it guards is listed in
``signoff/seed_lane_eco1.toml`` for both, and the sign-off's crossing check judges its
structure only.

The top's four 1.0 survivors got no new test:

- ``hit_buffer.sv`` line 1164 (``read_valid == 0`` stuck at 1 in lane 2's idle flag)
  changes no output: the flag is used only in ``lane_idle``, ANDed with the merge unit's
  idle flag, which registers the same condition of the same bus at the same edge and
  resets to the same value, so ``lane_idle`` is unchanged in every cycle.
- ``clock_gate.sv`` line 10 (lane 3's hold gate enabled in every cycle) would make a
  snapshot read lane 3's counters some tens of cycles late; the top bench snapshots only
  while they are still. Open.
- ``vote_unit.sv`` line 297 (``!cand_valid`` stuck at 1 in lane 0's idle flag) lets an
  apply complete while a candidate waits at the port, which changes only when STATUS
  reports it. Open.
- ``merge_unit.sv`` line 391 in lane 4 would send one stale mark after a reset that
  lands while a mark waits. Not simulated at the top. Open.

Release runs
------------

All release runs ran in one clean clone of ``2009688``, a sibling of the working checkout,
whose ``build`` was a new, empty folder. The design files of release 1.1 are those of
``2009688``; the commits after it change only this record, ``runs/README.rst``, the
README and the documents.

S5: ``make signoff`` on a clean checkout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record`` started at 14:02 UTC on
2026-12-21 and ended with::

   signoff: both sign-off runs and every own check of both levels of release 1.1 passed

It built release 1.0 from the RTL, byte for byte the databases, DEF files, lane LEF and
Liberty views of the working build, then the ECO, whose change report and final DEF
equal those of X9, and the ECO'd lane's views and both GDS files.

W16 is the ECO'd lane's whole run (``signoff run signoff/seed_lane_eco1.toml -D
build=build -j 12 --record``)::

   PASS  frozen       4 of 4 items passed, 431 s
   PASS  slack        36 of 36 items passed, 695 s
   PASS  mutants      2 of 2 items passed, 915 s
   PASS  power        4 of 4 items passed, 941 s
   PASS  drc          3 of 3 items passed, 1101 s
           note: the deck ran on 65 of the die's 324 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 1206 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS seed_lane_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goal items in its ``report.json``::

   cells_moved     0 (at most 0)
   cells_added     486 (at most 620)
   cells_removed   0 (at most 0)

Setup +23.4 ps (func at SS), hold +3.7 ps (scan shift at FF; +7.3 ps in the functional
mode at FF and +11.9 ps at TT), drop 0.38% on VDD and 0.33% on VSS, power 51.4 mW on the ``drain`` run,
mutants 28 of 30 and 20 of 20, coverage 99.6% of lines and 99.5% of branches, 0 router
markers and 0 DRC violations on the windows drawn. The frozen figures are 486 cells
added, 0 removed, 0 resized, 0 moved and 917 nets rerouted, and the goals hold them to
at most 620, 0 and 0. The synthesis of the patched RTL has 67,354 cells and 16,458
registers.

W17 is the top's whole run, after W16 and on the same lane GDS and RTL::

   OPEN  frozen       0 of 1 items passed, 56 s
   PASS  mutants      2 of 2 items passed, 1146 s
   PASS  slack        45 of 45 items passed, 1383 s
   PASS  lvs          7 of 7 items passed, 2382 s
   PASS  ir           2 of 2 items passed, 3083 s
   PASS  routing      6 of 6 items passed, 3688 s
   PASS  drc          3 of 3 items passed, 4108 s
           note: the deck ran on 622 of the die's 3108 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        3 of 4 items passed, 0 s
   SIGNOFF OPEN dragonera_eco1 (not signed off): 28 passed; open: frozen, goals; not applicable: antenna, rebuilt, faults, record

The frozen item reads ``frozen.start is the final layout itself``. The top's final DEF
is a copy of release 1.0's, as ECO 1 leaves the top unchanged, and sign-off refuses a
start of the same content even when it is read from another file: a probe with a copy of
the DEF in a scratch folder stopped with the same message. The goal on ``cells_moved``
then has no figure. Both items stand in ``signoff/pending`` with reasons that begin with
'tool:', and the own check ``eco1-check-top`` stands in for them. Setup +85.5 ps, hold
+5.0 ps at FF and +7.3 ps at TT, drop 0.70% on VDD and 0.59% on VSS, power 435.4 mW on
the workload with each lane at W16's 51.4 mW, 7,775 merged hits per 1,000 cycles, probe
latency 4 cycles, mutants 29 of 30 and 17 of 20, coverage 99.1% of lines and 98.8% of
branches. These equal W15's but for the power (432.0 mW with lanes at the smoke test's
51.0 mW). Both runs wrote their figures with ``--record`` into ``runs/signoff.csv``,
under the names ``seed_lane_eco1`` and ``dragonera_eco1``.

The own checks of both ECO'd levels then passed, as in the development build: scan shift
through the 4 chains of the lane (5,278, 5,217, 5,215 and 748 flops) and the 36 of the
top, four-state reset, empty clock-layer reports, every insertion and skew budget
(``clk`` 572.5 ps and 48.9 ps, ``ring_clk`` 582.8 ps and 52.7 ps through the hierarchy;
the lane's own ``ring_clk`` skew 9.8 ps against its 10 ps share), SLVT 4.2% and 2.1%,
flat timing (functional setup +26.6 ps at SS and hold +7.5 ps at FF, scan shift hold
+2.5 ps at FF), the floorplan and scan targets (lane utilization 55.0% against 52 +- 3%
at the final stage), and the top's files against release 1.0's::

   PASS top unchanged: final/dragonera.def equals release 1.0's
   PASS top unchanged: final/dragonera.odb equals release 1.0's
   PASS utilization: 55.0% (cells 13194, macros 4213, core 31668 um2) against 52 +- 3%
   PASS ring_clk skew: 9.8 ps across the registers against 10
   PASS flat shift FF: hold slack 2.5 ps

S5's last line was::

   signoff: both sign-off runs and every own check of both levels of release 1.1 passed

which overstated the result: ``make signoff`` then judged each run by its exit status,
and SIGNOFF OPEN exits 0. ``20cc460`` reads each run's verdict instead, so that the same
build now ends on a line that names the open run. It changes nothing else.

Release 1.0 on the same build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

S5 built release 1.0's databases byte for byte as the working build, whose released lane
and top gave the slacks of L6 and K16 (the ECO stage's own timing of the released lane
read 23.5 ps and 7.4 ps). V1 ran ``signoff/seed_lane.toml``, release 1.0's lane
configuration, on S5's build: lock, size, design, structure, grid, equiv, placement,
crossings, lvs, macros, electrical, parasitics, corners, slack, power, rtl, coverage,
bench, ir and routing passed, and it was stopped before gatesim, mutants, drc and the
timing-constraint checks had ended, to give its memory to W17. Release 1.0's top
configuration was not run again.

Hand-off, release and DRC runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Y4, ``make handoff`` after S5, wrote the 22 views of both levels of release 1.1 into
``build/eco1/handoff`` and read each level back at SS, TT and FF, every item passing::

   compare: 7116 arcs at SS TT FF within their tolerance, worst cand_data[102] early_rise on clk at SS, difference -0.45 ps of 1.11 ps allowed
   handoff-check: every view of both levels read back at SS TT FF, the lane's timing views match its netlist
   check: the comparison failed on the shifted arc alone, as it must

The release runs overran the machine's 47 GB. The first try of Q4 started beside W17 at
15:35, with two top DRC runs of other seeds, which were stopped after two minutes when the
memory ran low. After S5, the first try of Q5, ``make handoff`` and the top DRC runs
started again beside Q4, and the kernel killed Q4 (after 34 minutes) and Q5 (after 6) for
memory, exit 137. The top DRC runs were stopped once more, after six minutes, and not run
again: a top DRC pass took 53 minutes of the machine in W17, and two more did not fit in
the session beside Q5. Q4 and Q5 were started again together, and Q5 was killed again for
memory after 8 minutes, beside Q4 and the lane's first DRC run. Its third try ran beside
the rest of Q4 and the lane's DRC runs. A memory guard stopped the lane's second DRC run
once, when the memory left fell under 5 GB, and it was started again after Q4.

Q4 (``signoff run signoff/seed_lane_eco1.toml -D build=build -j 3 --release``)::

   PASS  frozen       4 of 4 items passed, 331 s
   PASS  slack        36 of 36 items passed, 1271 s
   PASS  drc          3 of 3 items passed, 3200 s
           note: the deck ran on 65 of the die's 324 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 3480 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS seed_lane_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its slack, drop, power, mutant and coverage figures are those of W16, and every figure
that ``runs/signoff.csv`` holds for ``seed_lane_eco1`` matched.

D1 and D2 ran the lane's DRC deck on other windows (``--only drc --seed 101`` and
``--seed 202``, each with its own ``--out``). D1::

   PASS  drc          3 of 3 items passed, 1753 s
           note: the deck ran on 65 of the die's 324 windows; --seed draws others

D2::

   PASS  drc          3 of 3 items passed, 1312 s
           note: the deck ran on 65 of the die's 324 windows; --seed draws others

With W16's default draw, the lane's deck ran on three samples of 65 of its 324 windows
with no violation, where release 1.0 drew one. The top's windows were drawn once, in W17
and Q5.

Q5 (``signoff run signoff/dragonera_eco1.toml -D build=build -j 8 --release``), the
third try::

   ERROR frozen       0 of 1 items passed, 49 s
   PASS  slack        45 of 45 items passed, 1484 s
   PASS  lvs          7 of 7 items passed, 1700 s
   PASS  ir           2 of 2 items passed, 2549 s
   PASS  routing      6 of 6 items passed, 3430 s
   PASS  drc          3 of 3 items passed, 5251 s
   PASS  levels       1 of 1 items passed, 0 s
   ERROR goals        3 of 4 items passed, 0 s
           error cells_moved: this run measured no figure cells_moved; ...
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL dragonera_eco1 (not signed off): 29 passed; failed: frozen, goals; not applicable: antenna, rebuilt, faults

A release run takes no pending item, so the two items that W17 left open fail here. Every
other check passed, and every figure that ``runs/signoff.csv`` holds for
``dragonera_eco1`` matched.

What is not done
~~~~~~~~~~~~~~~~

- ``dragonera_eco1`` is not signed off: its frozen check and ``cells_moved`` goal are
  pending as described above, with ``eco1-check-top`` standing in.
- The top's DRC runs with other seeds were not run.
- Five mutant survivors have neither a test nor a reason (see "Verification").
- Release 1.0's configurations were not run again in full on S5's build (see "Release
  1.0 on the same build").
