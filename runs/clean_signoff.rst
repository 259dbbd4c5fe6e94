Sign-off of L11 and K20 from a clean clone
==========================================

S7 is ``make signoff SIGNOFF_CORES=13 SIGNOFF_FLAGS=--record`` on a fresh clone of
``b0e37f3`` with an empty build folder, on 2026-12-23, on a new machine. It rebuilt both
levels from the RTL, ran the whole sign-off of the lane (W23) and then of the top (W24),
and then every own check of both levels. Y7 is ``make handoff`` and
``make handoff-check-bad`` on the same build, run beside W23.

Rebuild
-------

The flow took the lane from synthesis to GDS in 13 minutes and the top in 12, on 8
threads. Synthesis gave the figures of L11 (92,096 cells, 21,365 of them registers, area
17,668.2 um2) and of the top (27,362 cells with the eight lanes, 8,160 registers), and
the final reports give the slacks of L11 and K20 to the tenth of a picosecond:

========== ================ ================ ================ ================
level      setup, func SS   hold, func SS    setup, func FF   hold, func FF
========== ================ ================ ================ ================
seed_lane  +12.8 ps         +20.2 ps         +153.7 ps        +8.3 ps
dragonera  +103.2 ps        +29.2 ps         +293.0 ps        +10.0 ps
========== ================ ================ ================ ================

``make picture-routed-seed_lane picture-routed-dragonera`` on this build drew pictures
whose pixels equal those of ``doc/images`` (``compare -metric AE`` gives 0 for both); the
files differ only in the date that the converter writes into them, so they were not
replaced.

W23, the lane
-------------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 460 s
    PASS  gatesim      24 of 24 items passed, 874 s
    PASS  lvs          7 of 7 items passed, 887 s
    PASS  slack        36 of 36 items passed, 1285 s
    PASS  drc          3 of 3 items passed, 1289 s
    PASS  power        4 of 4 items passed, 1434 s
    PASS  ir           2 of 2 items passed, 2625 s
    PASS  routing      6 of 6 items passed, 2972 s
    PASS  clocks       16 of 16 items passed, 3241 s
    PASS  sdc          23 of 23 items passed, 3242 s
    OPEN  goals        0 of 2 items passed, 0 s
            fail bench_probe_latency_cycles: 8750 (at most 8) [open: ...]
            fail die_area_um2: 40664 (at most 31813) [open: ...]
    SIGNOFF OPEN seed_lane (not signed off): 26 passed; open: size, goals; not applicable:
    frozen, antenna, rebuilt, levels, faults, record

The size check fails on 91,069 cells against 78,000, on its pending row. The 16 figures
that W23 wrote to ``runs/signoff.csv`` equal those of W21, which ran on the working build
of the earlier machine, so the file did not change.

========================== ==========================================================
figure                     W23
========================== ==========================================================
setup slack                +16.3 ps (func, SS)
hold slack                 +7.8 ps (func and shift, FF), +12.4 ps at TT, +20.2 ps at SS
cells                      92,090 in the netlist without the six SRAMs, 91,069 with
                           buffers and ties aside, 21,365 registers
die, cells, utilization    40,664 um2, 17,564 um2 of cells, 54.1%
wire                       660,618 um, M2 to M6
IR drop                    0.29% on VDD (2.04 mV), 0.45% on VSS (3.14 mV), against 1%
power                      60.1 mW on the sustained ``drain`` run (estimate)
probe latency              8,750 cycles in ``drain``, 158 to 8,750 over the runs
loaded merge               1,000 merged hits per 1,000 cycles, 746 with short lists
coverage                   99.6% of lines (1,655 of 1,661), 99.3% of branches (761 of 766)
mutants                    28 of 30 and 20 of 20
router markers, DRC        0 markers, 0 opens or shorts; DRC clean on 87 of 434 windows
clock port skew            4.3 ps on ``clk`` against 50, 5.6 ps on ``ring_clk`` (SS)
========================== ==========================================================

The surviving mutants are ``hit_buffer.sv`` line 896 and ``minimizer_unit.sv`` line 373,
as in W21. Neither has a test.

W24, the top
------------

W24 ran on the lane GDS, views and RTL of W23, after W23 had ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 89 s
    PASS  bench        13 of 13 items passed, 250 s
    PASS  coverage     3 of 3 items passed, 308 s
    PASS  mutants      2 of 2 items passed, 1210 s
    PASS  power        4 of 4 items passed, 1791 s
            note: each seed_lane counts with the 60.12 mW of its own run
    PASS  lvs          7 of 7 items passed, 3614 s
    PASS  ir           2 of 2 items passed, 5196 s
    PASS  slack        45 of 45 items passed, 5605 s
            note: timed by the project's Liberty views as given, not flat: seed_lane
    PASS  corners      11 of 11 items passed, 5605 s
    PASS  exceptions   3 of 3 items passed, 7421 s
    PASS  constrained  19 of 19 items passed, 7422 s
    PASS  clocks       16 of 16 items passed, 7422 s
    PASS  sdc          23 of 23 items passed, 7424 s
    PASS  drc          3 of 3 items passed, 7970 s
            note: the deck ran on 800 of the die's 4000 windows; --seed draws others
    PASS  routing      6 of 6 items passed, 8088 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail seed_lane: build/signoff/seed_lane/report.json says OPEN [open: listed at the block's level]
    OPEN  goals        1 of 3 items passed, 0 s
            fail bench_probe_latency_cycles: 1744 (at most 8) [open: ...]
            fail die_area_um2: 3.8628e+05 (at most 3.0856e+05) [open: ...]
    SIGNOFF OPEN dragonera (not signed off): 27 passed; open: levels, goals; not applicable:
    frozen, antenna, rebuilt, faults, record

The run took 8,088 s on 13 cores. No check failed that
is not on a row of ``signoff/pending``, so the flow and the layout were not changed.

========================== ==========================================================
figure                     W24
========================== ==========================================================
setup slack                +95.6 ps (func, SS), by the lane's timing views
hold slack                 +10.7 ps (func and shift, FF), +18.9 ps at TT, +29.0 ps at SS
cells                      27,354 of the top's own (27,328 with buffers and ties aside),
                           8,160 registers; 755,880 over both levels
die, cells                 386,277 um2, 7,229 um2 of the top's cells
wire                       907,250 um
IR drop                    0.68% on VDD (4.77 mV), 0.65% on VSS (4.52 mV), against 1%,
                           both at ``u_lane4``
power                      505.8 mW on ``workload`` at TT: 480.9 mW for the eight lanes
                           at W23's 60.12 mW each, 24.8 mW for the top's own cells
                           (estimate)
throughput                 7,708 merged hits per 1,000 cycles
probe latency              1,744 cycles in ``workload``, 27 to 3,074 over the runs
coverage                   99.1% of lines, 98.7% of branches
mutants                    28 of 30 and 18 of 20
router markers, DRC        0 markers, 0 opens or shorts of 53,414 nets; DRC clean on
                           800 of 4,000 windows
clock                      latency 548.4 ps and skew 32.2 ps at the top's registers;
                           port skew 12.2 ps on ``clk`` against 50 (SS)
========================== ==========================================================

The top's survivors are ``clock_gate.sv`` line 10 (the test enable, named at lane 0's first
read-input gate, inverted at the SE pin of lane 3's hold gate), ``head_stamp`` bit 7 of lane 1's probe, ``hit_buffer.sv``
line 1164 and ``vote_unit.sv`` line 297. None has a test. W24 wrote 15 figures to
``runs/signoff.csv``; the top's rows changed from W20's layout to K20's (setup 0.095645
ns, hold 0.010708 ns, power 505.787 mW, die 386,277 um2, cells 7,228.84 um2 and wire
907,250 um).

Own checks
----------

After the two runs, ``make signoff`` ran ``checks-seed_lane``, ``checks-dragonera``,
``check-seed_lane`` and ``check-dragonera``, and every check passed (14 and 13 in the
floorplan and scan checks), with the figures of L11 and K20 in the working build:

- scan shift through the lane's 4 chains (6,872, 6,872, 6,873 and 748 flops, every one of
  21,365 scan flops on a chain) and the top's 36 (32 through the lanes, 2,597 to 2,598 and
  363 flops of the top's own, all 8,156 on a chain);
- four-state reset of the final netlist and the RTL of both levels, the lane's 6 and the
  top's 9 control outputs known in each of 200 cycles after reset;
- empty clock-layer reports at both levels;
- the lane: ``clk`` 226.3 ps of insertion against 230 and 19.1 ps of skew against 40,
  ``ring_clk`` 182.2 ps against 190 and 12.3 ps against 15; the top: ``clk`` trunk 345.8
  ps against 350, 572.1 ps in all and 38.0 ps of skew, ``ring_clk`` trunk 365.6 ps against
  390, 572.4 ps and 45.2 ps, level offsets 0.3 and 21.8 ps;
- SLVT 3.3% in the lane and 3.8% at the top, against at most 35%;
- flat timing of the top with its eight lanes: setup +25.2 ps in ``func`` at SS, hold +8.3
  ps in ``func`` and ``shift`` at FF;
- utilization 54.1% in the lane, channels of 11.988 um, signal layers M2 to M6 and M2 to M7.

``make signoff`` then ended "not signed off, open or failed in signoff-run-seed_lane
signoff-run-dragonera", since both runs end SIGNOFF OPEN.

Y7, the hand-off views
----------------------

``make handoff`` built the 22 views of both levels and read each level back at SS, TT and
FF, every item passed at each. The lane's models were within tolerance on all 7,116 arcs,
the closest ``ring_out_data[4]`` late fall on ``ring_clk`` at TT, +0.44 ps of 0.80 ps
allowed, as in Y6. ``make handoff-compare-bad`` failed on the shifted setup arc of
``cand_ready`` alone (+29.97 ps of 0.79 ps allowed), and ``make handoff-check-bad`` failed
the read-back on the renamed SPEF net ``_000001_`` alone, with the other eight views
passing.
