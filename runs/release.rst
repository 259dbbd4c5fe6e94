Release 1.0: the closing build, the hand-off views and the release runs
========================================================================

This record covers the runs of release 1.0: the closing ``make signoff`` S4 with its two
sign-off runs W14 and W15 and the own checks of both levels, the hand-off build Y3, and
the release runs Q2 and Q3. All ran in one clean clone of ``fe088a9``, a sibling of the
working checkout, whose ``build`` was a new, empty folder. The design files of the
release commit are those of ``fe088a9``; the commits after it change only this record,
``runs/README.rst``, the README and the documents.

S4: ``make signoff`` on a clean checkout
-----------------------------------------

``make signoff SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record`` ran from 03:45 to 05:43 UTC on
2026-12-21 and ended with::

   signoff: both sign-off runs and every own check of both levels passed

It ran synthesis and every layout stage of the lane, its abstract at SS, TT and FF, and
every layout stage of the top, and wrote both GDS files. The final databases, DEF files,
the lane's LEF and its Liberty views at SS and FF are byte for byte those of the earlier
clean build S3 (L6) and of W13's build (K16), by SHA-256. The flow figures of L6 and K16
in ``runs/README.rst`` therefore stand for S4's build too.

W14 is the lane's whole run (``signoff run signoff/seed_lane.toml -D build=build -j 12
--record``)::

   PASS  slack        36 of 36 items passed, 482 s
   PASS  mutants      2 of 2 items passed, 1012 s
   PASS  ir           2 of 2 items passed, 1037 s
   PASS  routing      6 of 6 items passed, 922 s
   PASS  drc          3 of 3 items passed, 972 s
           note: the deck ran on 65 of the die's 324 windows; --seed draws others
   SIGNOFF PASS seed_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +23.1 ps (func at SS, ``read_valid`` into the read input's port register), hold
+7.2 ps at FF and +11.5 ps at TT, drop 0.38% on VDD and 0.33% on VSS, power 51.0 mW on
the smoke test, mutants 28 of 30 and 18 of 20, coverage 99.1% of lines and 98.9% of
branches, 0 router markers and 0 DRC violations on the windows drawn.

W15 is the top's whole run, after W14 and on the same lane GDS and RTL::

   PASS  mutants      2 of 2 items passed, 1222 s
   PASS  slack        45 of 45 items passed, 1299 s
   PASS  lvs          7 of 7 items passed, 2140 s
   PASS  ir           2 of 2 items passed, 2513 s
   PASS  routing      6 of 6 items passed, 3764 s
   PASS  drc          3 of 3 items passed, 4247 s
           note: the deck ran on 622 of the die's 3108 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS dragonera: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +85.5 ps (``reads_tdata[0]`` into the distributor's skid register), hold +5.0 ps
at FF and +7.3 ps at TT, drop 0.70% on VDD and 0.59% on VSS, power 432.0 mW on the
workload with each lane at W14's 51.0 mW, 7,775 merged hits per 1,000 cycles, probe
latency 4 cycles, mutants 29 of 30 and 17 of 20, coverage 99.1% of lines and 98.8% of
branches. The mutant runs of both levels ran to their end; the bench start failure seen
in W10 did not recur. Both runs wrote their figures with ``--record``, and
``runs/signoff.csv`` came out unchanged, since every figure equals that of W11 and W13.

The own checks of both levels followed in the same ``make signoff``:

=============================== =========================================================
check                           result on L6 and K16 in S4
=============================== =========================================================
scan shift                      4 chains of the lane and 36 of the top, 256 bits each,
                                0 wrong, 0 unknown
four-state reset                6 controls of the lane and 9 of the top known in each of
                                200 cycles, netlist and RTL
clock layers                    both reports empty (75 and 137 nets above the leaves)
clk through the hierarchy       572.5 ps and 48.9 ps skew (lane 233.6 ps and 31.3 ps,
                                trunk 326.8 ps)
ring_clk through the hierarchy  582.8 ps and 52.9 ps skew (lane 177.4 ps and 6.7 ps,
                                trunk 370.2 ps), 33.5 to 45.4 ps behind clk at the lane
                                pins
SLVT                            4.2% in the lane, 2.1% at the top
flat timing                     func SS setup +26.7 ps, func FF hold +7.4 ps, shift SS
                                setup +3,722.2 ps, shift FF hold +7.4 ps
floorplan and scan              lane utilization 52.0%, channels 11.718 um, layers,
                                pins, orientations and chain coverage pass
=============================== =========================================================

Y3: hand-off views
------------------

``make handoff`` after S4 wrote the 22 views of both levels into ``build/handoff`` in
45 s, and read each level back at SS, TT and FF in a session of its own::

   PASS dragonera FF netlist: 52747 instances of 176 cells, every pin found, 0 fillers and taps without signal pins
   PASS dragonera FF lef: 997 ports match the netlist and reach the outline, supplies VDD VSS
   PASS dragonera FF spef: dragonera_SS_TT_FF.spef annotates every driven net, 2 drivers without load
   read back: 9 views, all passed
   handoff-check: every view of both levels read back at SS TT FF

Q2 and Q3: release runs
-----------------------

After Y3, on the same build, the lane and the top ran side by side with ``--release``:
``signoff run signoff/seed_lane.toml -D build=build -j 3 --release --out
build/signoff/seed_lane.release`` (Q2) and the same for ``signoff/dragonera.toml`` with
``-j 10`` (Q3).

Q2 ran from 05:44 to 06:49 UTC and Q3 from 05:44 to 07:05 UTC::

   Q2: PASS  record       18 of 18 items passed, 0 s
   Q2: SIGNOFF PASS seed_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   Q3: PASS  drc          3 of 3 items passed, 4853 s
   Q3: PASS  record       17 of 17 items passed, 0 s
   Q3: SIGNOFF PASS dragonera: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports carry the release flag and list no check as not run. Their record checks
compared every figure that ``runs/signoff.csv`` holds for the level (18 for the lane and
17 for the top) and found each equal, and their slack, drop, mutant and coverage figures
are those of W14 and W15.

CI trial
--------

``.ci/run`` on a fresh clone of ``79e196e`` (the record of the runs above, whose design
files are those of ``fe088a9``), started with an empty HOME and a minimal environment
(``env -i PATH=/usr/local/bin:/usr/bin:/bin HOME=<empty folder>``), ended with::

   ci: all checks passed
   ci: finished in 938 s with status 0

Earlier CI trials passed on ``e45fc69`` in 1,056 s and on ``a75c5c9`` in 1,025 s.
