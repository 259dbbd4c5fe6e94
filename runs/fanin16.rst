Fan-in of 8 lists and the probe latency from the lookup
========================================================

The lane merged ``MERGE_FANIN`` 8 runs a pass, which is 4 lists, below the 8 to 32 lists
that the requirements accept. ``MERGE_FANIN`` is now 16 (8 lists in a first pass, 7 and the
carried run in a later one), and the design was laid out again from the RTL at both levels,
with ECO 1's CAPPED counter now in the sources. LATENCY (0x1A) now times the requirement's
interval, from the probe's lookup of a cache hit to the first cycle of its first request,
and shows that in-order acceptance misses the 8-cycle bound. This record covers the
working builds L8 to L10 and K17 to K19 on the RTL of ``7ad89b6``, and the sign-off runs.

Synthesis
---------

================================ =============== ===============
figure                           fan-in 8 (W16)  fan-in 16 (L8)
================================ =============== ===============
cells                            67,354          91,895
flops                            16,458          21,343
area with the SRAMs (um2)        not recorded    17,610.5
================================ =============== ===============

Sign-off's size check reads 90,982 cells, buffers and ties aside, against 78,000 (1.5 times
the locked 52,000), so it is open in ``signoff/pending``. The 336 added flops carry the
lookup stamps of the head queue and the lists.

Layout
------

L8 took the new synthesis through the unchanged flow. The outline follows the synthesized
area at 52%, so the lane grew from 267.786 x 118.800 um to 297.486 x 133.650 um and the
strip to 1,225.422 x 308.610 um. The lane closed (setup +23.7 ps, hold +7.2 ps) but two own
checks failed on it::

    FAIL clk insertion: 242.8 ps from the pin to the registers against 240
    FAIL utilization: 55.3% (cells 17696, macros 4213, core 39598 um2) against 52 +- 3%

K17, the top on L8, closed timing (setup +55.8 ps, hold +10.2 ps) but left two shorts on
M6 at the edge of the spine, 9 clock shapes below M6, and three clock budgets missed::

    FAIL clk trunk: 349.9 ps from the port to the lane pins against 340
    FAIL ring_clk trunk: 401.9 ps from the port to the lane pins against 390
    FAIL ring_clk total insertion: 631.3 ps to the last register against 600

The latest registers at both levels sat behind clock gates. In the lane the read queue's
gate, an ICGx1 from the RTL, took 42 ps to drive the BUFx24 below it. At the top the ring
station's apply and snapshot gates were the last of ``ring_clk``: the ungated top registers
arrived at 571 to 582 ps, the snapshot group at 615 ps and the apply group at 631 ps,
because the leveling moved a gate up only while that brought its registers' mean closer
to the others'. In the routed stage's own figures the apply group stayed 16.1 ps late,
where one level up was worth about 33 ps.

L9 sized every clock gate to ICGx4 (SLVT) in the tree stage and took the placement growth
to the 10% that L8's placement showed, in place of 8%. The lane ended at 54.2%, with clk
at 227.7 ps and ``ring_clk`` at 156.9 ps. K18, the top on L9, with gates sized and a gate
more than 10 ps late moved up even past the mean, left 17 violations at route, 11 of them
shorts on M7 between port nets and VDD::

    violation type: Short
        srcs: net:idx0_araddr[23] net:VDD
        bbox = (519.9360, 135.3420) - (519.9680, 135.4030) on Layer M7

The top lays its M7 straps every 10.8 um from the strip's west edge over the spine and
channels, and every 10.8 um from each lane's west edge over the lanes. The lane's abstract
blocks M1 to M6, so a port net crosses a lane on M7 and can step aside only in the spine.
A track that is free over a lane but meets a spine strap at the lane's edge is a dead end,
and with the columns 311.472 um apart (28.84 strap pitches) such tracks exist in every
column but the first. K18 was stopped in its ECO stage. L10 widens the lane from 299.646
to 301.212 um, so that the columns stand 313.2 um apart, 29 strap pitches, and every M7
track keeps its strap or its gap from the south edge to the north edge. The channels are
11.988 um. K19, the top on L10, leaves no router violation.

The clock split of the plan is derived from the lane's measured tree, as before: 230 ps in
the lane (221.1 ps in L10) and 350 ps from the port to the lane pins (343.2 ps in K19), with
20 ps of margin to the 600 ps limit. At fan-in 8 it was 240 ps and 340 ps.

========= ========================================== ======== ======= ======= ============
run       change                                     setup ps hold ps router  own checks
                                                                      markers
========= ========================================== ======== ======= ======= ============
L8        fan-in 16, flow unchanged                  +23.7    +7.2    0       insertion,
                                                                              utilization
K17       top on L8                                  +55.8    +10.2   2       clock layers,
                                                                              3 budgets
L9        gates sized, placement growth 10%          +24.7    +6.5    0       all pass
K18       top on L9, late gates moved up             stopped          17
L10       lane widened to 29 strap pitches a column  +17.3    +8.2    0       all pass
K19       top on L10                                 +99.3    +10.0   0       all pass with
                                                                              the new split
========= ========================================== ======== ======= ======= ============

Setup is at SS and hold at FF, from the flow's final reports. K19's own checks: scan shift
through all 36 chains, four-state reset, an empty clock-layer report, SLVT 4.3%, flat
timing with setup +17.7 ps and hold +8.2 ps in both modes, channels of 11.988 um, clk at
577.5 ps and ``ring_clk`` at 550.5 ps to the last register.

Probe latency
-------------

The lane bench's cache run sends read H (one minimizer, a head of 4 positions) twice, and
then read Y, whose new minimizers of count 0 precede H's bases and whose map reads take
150 cycles. The bench times H's first key request at the ports and checks LATENCY against
it::

    read H alone from the cache: first key request 34 cycles after its last beat, LATENCY 5
    read Y, H behind 5 misses: first key request 202 cycles after its last beat, LATENCY 158

The requirement puts the request at most 8 cycles after the lookup. On the RTL before the
change, LATENCY read 2 here, and the check failed ("LATENCY 2 after a cache hit behind
misses, 155 expected from the ports"). The top's new window run sends one read whose first
8 minimizers have lists of 4 positions in one window to lane 0 alone: PASSES 1 and MERGED
32, where fan-in 8 gave 3 and 76.

Sign-off
--------

S6 is ``make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` on a clean clone of
``c3e2282`` with an empty build folder. It built L10 and K19 again, byte for byte in their
final databases, DEF, SPEF, netlists and the lane's LEF and Liberty (the GDS files differ
only as written), and ran W19 on the lane, W20 on the top and the own checks of both
levels. A first lane run on the working build (W18) was stopped after its gate simulation
failed from seed 2 in the cache run (see the commit ``c3e2282``); W19 runs the corrected
bench.

W19, the lane::

    PASS  gatesim      24 of 24 items passed, 1414 s
    PASS  mutants      2 of 2 items passed, 1789 s
    PASS  drc          3 of 3 items passed, 1826 s
    OPEN  goals        0 of 2 items passed, 0 s
            fail bench_probe_latency_cycles: 8750 (at most 8) [open: ...]
            fail die_area_um2: 40582 (at most 31813) [open: ...]
    SIGNOFF OPEN seed_lane (not signed off): 26 passed; open: size, goals; not applicable:
    frozen, antenna, rebuilt, levels, faults, record

========================== ==========================================================
figure                     W19
========================== ==========================================================
setup slack                +19.3 ps (func, SS)
hold slack                 +8.2 ps (FF)
IR drop                    0.36% on VDD (2.54 mV), 0.27% on VSS (1.88 mV)
power                      59.7 mW on the sustained ``drain`` run (estimate)
probe latency              8,750 cycles in ``drain``, 158 to 8,750 over the runs
loaded merge               1,000 merged hits per 1,000 cycles
coverage                   99.6% of lines, 99.5% of branches
mutants                    28 of 30 and 20 of 20
router markers, DRC        0, clean on 87 of 434 windows
========================== ==========================================================

The two surviving mutants are those of release 1.1 at ``hit_buffer.sv`` line 896 and
``minimizer_unit.sv`` line 373, which still have no test.

W20, the top, on the same lane GDS and RTL::

    OPEN  levels       0 of 1 items passed, 0 s
            fail seed_lane: build/signoff/seed_lane/report.json says OPEN
    OPEN  goals        1 of 3 items passed, 0 s
            fail bench_probe_latency_cycles: 1744 (at most 8) [open: ...]
            fail die_area_um2: 3.8561e+05 (at most 3.0856e+05) [open: ...]
    SIGNOFF OPEN dragonera (not signed off): 27 passed; open: levels, goals; not applicable:
    frozen, antenna, rebuilt, faults, record

========================== ==========================================================
figure                     W20
========================== ==========================================================
setup slack                +82.8 ps (func, SS)
hold slack                 +8.5 ps (FF), +9.1 ps (TT)
IR drop                    0.67% on VDD (4.72 mV), 0.64% on VSS (4.47 mV)
power                      502.4 mW on the top's ``workload`` (estimate)
throughput                 7,708 merged hits per 1,000 cycles (7,775 at fan-in 8, W17)
probe latency              1,744 cycles in ``workload``, 3,074 the largest over the runs
coverage                   99.1% of lines, 98.8% of branches
mutants                    28 of 30 and 18 of 20
router markers, DRC        0, clean on 800 of 4,000 windows
========================== ==========================================================

The top's survivors: ``clock_gate.sv`` line 10 (lane 3's hold gate test enable),
``head_stamp`` bit 7 of lane 1's probe, whose stamp only LATENCY reads (no run compares a
LATENCY of that size exactly), ``hit_buffer.sv`` line 1164 and ``vote_unit.sv`` line 297.
None has a test yet. Every own check of both levels passed in S6, with the figures of L10
and K19 given above, and S6's last line named the two sign-off runs as not signed off.

Y5, ``make handoff`` on the working build, built the 22 views of both levels, read each
back at SS, TT and FF with every item passed, compared 7,116 lane arcs within tolerance
(closest ``cand_data[65]`` early rise at SS, -0.40 ps of 0.93 ps allowed), and saw the
comparison fail on a shifted arc alone. The CI trial on ``5e44eea`` passed in 1,231 s.
