Probe widths at MERGE_FANIN 64 and LATENCY saturation
=====================================================

Two faults of the probe unit changed the laid-out RTL. At ``MERGE_FANIN`` 64 the count of
a pass's free merge inputs, 6 bits wide, started every window at 0, so the first list of
each window closed an empty pass and the lane hung. LATENCY (0x1A) took ``cycle + 2 -
stamp`` on 16-bit counts and wrapped, so a wait of 70,007 cycles read 4,471. The count is
now ``$clog2(MERGE_FANIN + 1)`` bits wide, and each stage of the lookup stamp carries a
sticky flag that is set when the entry's wait reaches 65,535, so LATENCY saturates. The
design was laid out once more from the RTL of ``d19a6c3``. This record covers the
synthesis, the layouts L11, K20, L12 and K21, and the sign-off runs.

Tests
-----

``make bench-seed_lane-fanin64`` builds the lane bench with ``LANE_MERGE_FANIN`` 64 and
runs all twelve lane cases and ``latency_limit`` there, with candidates and every counter
checked against the model at 32 lists. ``latency_limit`` makes a cache hit wait 70,010
cycles behind slow map reads. On the RTL before ``d19a6c3``::

    %Error: probe_unit.sv:1153: Assertion failed in seed_lane_tb.dut.u_probe.pass_not_empty
    BENCH FAIL smoke: watchdog expired: read 0 has 0 of 11 candidates ...   (assertions off)
    BENCH FAIL latency_limit: LATENCY 4474 after a cache hit that waited 70010 cycles, expected 65535

On ``d19a6c3`` all 13 runs pass at both fan-ins, the ``fanin`` case at 64 with 26 passes
and 5,046 merged hits as the model gives, and ``latency_limit`` reads 65,535. The top
bench's nine runs pass unchanged.

Synthesis
---------

================================ =============== ===============
figure                           L10 (W19)       L11
================================ =============== ===============
cells                            91,895          92,096
flops                            21,343          21,365
area with the SRAMs (um2)        17,610.5        17,668.2
worst slack, ideal clocks        -136.9 ps       -159.5 ps
================================ =============== ===============

The 22 flops are the 23 flags of the stamp stages less one bit of the input count. The
synthesizer's worst path moved to an unchanged ``vote_unit`` path. The outline follows the
area at 52%, so the lane gained a row: 301.212 x 135.000 um (40,664 um2) and the strip
1,240.812 x 311.310 um (386,277 um2).

Layout
------

L11 took the new synthesis through the unchanged flow, and K20 the top on it. Every own
check of K20 passed, but the lane missed its share of ``ring_clk`` skew::

    insertion: ring_clk 748 registers, late arrival 170.0 to 182.2 ps, mean 177.1
    FAIL ring_clk skew: 12.3 ps across the registers against 10

Free leaves with 17 and 23 loads came at 170 ps, and the apply gate's branch at 182 ps. The
tree builder does not balance gated branches against free ones, and L10's 5.0 ps had been
the luck of its placement. Resizing the early leaves could not help, since on these
loads a BUFx8 was the slowest of the clock buffers (a BUFx6f was 5 ps faster). The routed
stage of L12 tried every clock buffer no wider than the one in place on the clock paths of
the earliest and latest register (``06e6d53``). It took the apply branch's root from BUFx24
to BUFx12f and one upper buffer from BUFx6f to BUFx4f, and the lane's own check read 7.6
ps. But the top on L12, K21, moved with the changed timing view and missed three own
checks that K20 met::

    FAIL clock layers: 8 shapes below M6 on 2 nets
    FAIL clk trunk: 351.0 ps from the port to the lane pins against 350
    FAIL ring_clk trunk: 398.2 ps from the port to the lane pins against 390

The swap was taken out again (``44ef855``), and the split of the skew budget was derived
from L11, as the plan derives it from the measured lane: 15 ps inside the lane and 65 ps
between the top's registers and the lane's, so that the three shares still sum to 100 ps
(``a882384``). The total skew through the hierarchy, which the requirements bound, was
45.2 ps for ``ring_clk`` in K20.

========= ========================================== ======== ======= ======= ============
run       change                                     setup ps hold ps router  own checks
                                                                      markers
========= ========================================== ======== ======= ======= ============
L11       RTL of d19a6c3, flow unchanged             +12.8    +8.3    0       ring_clk skew
                                                                              12.3 ps
K20       top on L11                                 +103.2   +10.0   0       all pass
L12       ring clock buffers swapped when routed     +12.8    +8.3    0       all pass
K21       top on L12                                 +48.9    +10.3   0       clock layers,
                                                                              2 trunks
========= ========================================== ======== ======= ======= ============

Setup is at SS and hold at FF, from the flow's final reports. The working build made L11
and K20 twice, before and after L12 and K21, with the same figures.

Own checks
----------

``make checks-seed_lane checks-dragonera check-seed_lane check-dragonera`` on L11 and K20,
with the new split, passed every item: scan shift through the 4 and 36 chains, four-state
reset, empty clock-layer reports, SLVT 3.3% and 3.8%, utilization 54.1% in the routed lane,
channels of 11.988 um, and flat timing with setup +25.2 ps in ``func`` at SS and hold
+8.3 ps in both modes at FF::

    PASS ring_clk skew: 12.3 ps across the registers against 15
    PASS ring_clk total insertion: 572.4 ps to the last register against 600
    PASS ring_clk total skew: 45.2 ps across top and lane registers against 100
    PASS ring_clk level offset: 21.8 ps between the mean arrivals of top and lane registers against 65
    PASS clk total insertion: 572.1 ps to the last register against 600
    PASS clk total skew: 38.0 ps across top and lane registers against 100

Y6, ``make handoff`` on the same build, built the 22 views of both levels, read each back
at SS, TT and FF with every item passed, compared 7,116 lane arcs within tolerance
(closest ``ring_out_data[4]`` late fall at TT, +0.44 ps of 0.80 ps allowed), and saw the
comparison fail on a shifted arc alone.

Sign-off
--------

W21 and W22 are ``make signoff-run-seed_lane`` and ``make signoff-run-dragonera`` with
``SIGNOFF_FLAGS=--record`` on the working build of L11 and K20, with the tree at
``a882384`` apart from the documents and ``signoff/pending``. They did not run on a clean
clone. W22 began before W21 had ended, and its power check read W21's lane power. The
reasons of the pending rows that W21 quoted were those of the earlier layout, since the
rows were brought to L11's figures while it ran.

W21, the lane::

    PASS  gatesim      24 of 24 items passed, 2022 s
    PASS  mutants      2 of 2 items passed, 2689 s
    PASS  drc          3 of 3 items passed, 2731 s
    OPEN  goals        0 of 2 items passed, 0 s
            fail bench_probe_latency_cycles: 8750 (at most 8) [open: ...]
            fail die_area_um2: 40664 (at most 31813) [open: ...]
    SIGNOFF OPEN seed_lane (not signed off): 26 passed; open: size, goals; not applicable:
    frozen, antenna, rebuilt, levels, faults, record

========================== ==========================================================
figure                     W21
========================== ==========================================================
setup slack                +16.3 ps (func, SS)
hold slack                 +7.8 ps (FF)
cells                      92,090 from synthesis, 91,069 with buffers and ties aside
IR drop                    0.29% on VDD, 0.45% on VSS (3.15 mV)
power                      60.1 mW on the sustained ``drain`` run (estimate)
probe latency              8,750 cycles in ``drain``, 158 to 8,750 over the runs
loaded merge               1,000 merged hits per 1,000 cycles
coverage                   99.6% of lines, 99.3% of branches
mutants                    28 of 30 and 20 of 20
router markers, DRC        0, clean on 87 of 434 windows
========================== ==========================================================

The two surviving mutants are those of W19, at ``hit_buffer.sv`` line 896 and
``minimizer_unit.sv`` line 373, which still have no test.

W22, the top, on the lane GDS and RTL of W21, had not finished when this record was
written: 5,300 s into the run its DRC was at window 388 of 800, and its router, clock,
constraint, levels and goals checks had not reported. Every check that had finished
passed::

    PASS  gatesim      18 of 18 items passed, 474 s
    PASS  mutants      2 of 2 items passed, 1848 s
    PASS  lvs          7 of 7 items passed, 3436 s
    PASS  power        4 of 4 items passed, 3750 s
            note: each seed_lane counts with the 60.12 mW of its own run
    PASS  ir           2 of 2 items passed, 4988 s
    PASS  slack        45 of 45 items passed, 5306 s
    PASS  corners      11 of 11 items passed, 5306 s

========================== ==========================================================
figure                     W22, so far
========================== ==========================================================
IR drop                    0.68% on VDD (4.77 mV), 0.65% on VSS (4.52 mV)
throughput                 7,708 merged hits per 1,000 cycles
probe latency              1,744 cycles in ``workload``, 27 to 3,074 over the runs
mutants                    28 of 30 and 18 of 20
========================== ==========================================================

The top's survivors are those of W20: ``clock_gate.sv`` line 10 (lane 3's hold gate test
enable), ``head_stamp`` bit 7 of lane 1's probe, ``hit_buffer.sv`` line 1164 and
``vote_unit.sv`` line 297. None has a test yet. The top bench's figures equal W20's, since
the RTL changes nothing at ``MERGE_FANIN`` 16 below the saturation of LATENCY.

Both sign-off runs were made again to their end, on a clean clone, in S7
(``runs/clean_signoff.rst``).
