Clock pin slew of the top, and the lane's apply_twice run
==========================================================

The top K20 met every check of sign-off (W24), but three of its clock pins were over the
SDC's clock-path limit of 60 ps (``set_max_transition -clock_path 60 [all_clocks]`` in
``flow/constraints/grade.sdc``). Sign-off's electrical check holds pins to Liberty's
limits and to the SDC's data limit of 120 ps, and its report of K20 names no clock pin.
This record covers how the pins were found and measured, the trial builds that led to the
top K22, the own check that now holds every clock pin to the limit, and the new lane
bench run ``apply_twice``.

Measuring K20
-------------

Sign-off extracts the routed top in OpenRCX with the via resistances of the kit's
``setRC.tcl`` (V1 to V3 17.2 ohm, V4 and V5 11.8 ohm, V6 and V7 8.2 ohm). Timing that
extraction of K20 in OpenSTA, and walking each clock from its port through the tree
cells, gave these pins over 60 ps, the same in ``func`` and ``shift``:

========== ================================ ================================ ================================
corner     ``clk_root/A``                   ``clkbuf_3_0_0_ring_clk/A``      ``clkbuf_4_0_0_ring_clk/A``
========== ================================ ================================ ================================
SS         65.55 ps                         64.46 ps                         62.59 ps
TT         63.85 ps                         61.05 ps                         under 60 ps
FF         64.08 ps                         60.03 ps                         under 60 ps
========== ================================ ================================ ================================

The flow's own extraction, in the layout tool, had read 58.99 ps at ``clk_root/A`` and
47.32 ps at ``clkbuf_3_0_0_ring_clk/A``, so its reports showed no violation.
``clk_root/A`` ends the 153.5 um M7 trunk from the buffer at the north edge, and the two
ring buffers end edges of 115.9 and 116.5 um that the tree builder laid along the spine
on M6, driven by BUFx12f. The trunk's net reads 2,113 ohm and 19.8 fF.

Trials
------

Each trial was measured the same way at SS; b4 and b5 at every mode and corner by the own
check below. A to D changed the routed K20 in place; b1 to b5 are whole builds of the top
from the floorplan on the unchanged lane L11, with the insertion figures of the own check.

====== ============================================== ================================== ====================================
trial  change                                         worst clock pin at SS              insertion (own check)
====== ============================================== ================================== ====================================
A      ring_clk tree nets at twice the spacing and    ``clk_root/A`` 65.04 ps,           not measured
       width, the trunk 0.16 um wide                  ``clkbuf_3_0_0_ring_clk/A`` 64.91
B      every trunk net 0.16 um wide                   ``clk_east_near/A`` 68.81 ps; the  not measured
                                                      trunk reads 2,143 ohm, as narrow
C, D   ring chain drivers to BUFx24, the north buffer ``clkbuf_3_0_0_ring_clk/A``        not usable: legalizing the larger
       30 um (C) or 60 um (D) lower                   60.92 ps; in D ``clk_entry/A``     cells moved others off their wires
                                                      57.15 ps
b1     trunk repeater halfway, tree edges of at most  ``clk_west_near/A`` 56.19 ps       clk 365.2 ps to the lane pins,
       80 um                                                                             ring_clk 409.2 ps, 603.2 ps to the
                                                                                         last ring_clk register
b2     trunk repeater, edges of at most 100 um        ``clk_west_near/A`` 63.16 ps, an   clk 365.7 ps, ring_clk 381.7 ps
                                                      ICG's clock pin 61.88, a ring_clk
                                                      buffer 61.44
b3     trunk repeater, edges of at most 110 um        ``clk_west_near/A`` 58.17 ps       clk 371.2 ps, ring_clk 402.8 ps
b4     trunk repeater, a root for each side, edges    ``clkbuf_6_1_0_ring_clk/A``        clk 363.9 ps, ring_clk 400.5 ps
       of at most 110 um                              57.37 ps
b5     trunk repeater, a root for each side, edges    ``clkbuf_13_1_0_ring_clk/A``       clk 361.3 ps, ring_clk 383.9 ps,
       of at most 100 um                              54.69 ps                           587.5 and 580.8 ps to the last
                                                                                         registers
b6     no repeater, the trunk's first buffer 50 um    ``clk_east_branch/A`` 51.91 ps     clk 360.5 ps, ring_clk 379.9 ps,
       below the edge, a root for each side, edges                                       586.8 and 578.5 ps to the last
       of at most 100 um                                                                 registers
====== ============================================== ================================== ====================================

OpenRCX gives a wide wire the resistance of a narrow one, so a wider rule lowers neither
slew nor delay (A, B). The first repeaters of the H-tree, which one root drove on both
sides, varied from 56 to 63 ps between builds; a root for each side leaves every
hand-built leg with one buffer to drive. Shorter edges below the taps and in the ring
tree add stages: at 80 um the last ``ring_clk`` register came 3.2 ps over the 600 ps
through the hierarchy, and at 110 um the ``ring_clk`` trunk passed its 390 ps share.

The own insertion check reads the layout tool's extraction. The same check run on the
OpenRCX extraction of the clock slew check (the lane L11 read the same way, 227.0 ps to
its last ``clk`` register and 182.6 ps to its last ``ring_clk`` register) gave:

======== ============================ ============================ ==============================
build    clk: lane pins, last         ring_clk: lane pins, last    layout tool's extraction
         register                     register                     (clk, ring_clk last register)
======== ============================ ============================ ==============================
K20      351.9 to 361.7 ps, 588.7 ps  378.8 to 395.0 ps, 602.6 ps  572.1 ps, 572.4 ps
b5       366.3 to 374.1 ps, 601.1 ps  381.0 to 404.3 ps, 601.8 ps  587.5 ps, 580.8 ps
b6       360.1 to 373.0 ps, 600.0 ps  382.7 to 401.1 ps, 599.1 ps  586.8 ps, 578.5 ps
======== ============================ ============================ ==============================

K22 leaves one clock shape below the trunk layers, which the own clock-layer check fails:
on ``clknet_6_4__f_clk_tap_2_out`` the router joined the A pins of two leaf buffers that
stand 0.57 um apart in one row (``clkbuf_leaf_53`` and ``clkbuf_leaf_54``) with an M2
shape from 711.976 to 712.490 um, 0.514 um beyond the pin against the check's 0.5 um of
pin access. The routed repair's three rounds of routing the net again kept it. A trial b7
moved, in the tree stage, the eastern of two cells whose input pins on one trunk net lie
within 1 um of each other in a row, by whole sites to 1 um apart: it moved two cells,
and after routing three trunk nets kept 15 shapes below M6 (``clk_root_east_out`` among
them), so it was not kept.

So K20 already took ``ring_clk`` 2.6 ps past 600 ps in sign-off's kind of extraction,
unseen by the own check, and the repeater of b5 took ``clk`` there too. b5's settings
were committed first (``5a3796d``) and b6's replaced them (``436fb97``); the top of b6's
settings is K22.

The own clock slew check
------------------------

``make check-clock-slew-LEVEL`` (``flow/checks/clock_slew.tcl``) extracts the final DEF
once in OpenRCX with the via resistances that it reads from the kit's ``setRC.tcl``, and
times ``func`` and ``shift`` at SS, TT and FF in sessions of their own. It walks each
clock from its source port through buffers, inverters and clock gates and holds every pin
to the clock's limit as the timer read it from the SDC. On the working build of K20 and
L11 it gave:

::

    FAIL clock slew func/SS: 3 of 8571 clock pins over the limit
      clk_root/A 65.55 ps against 60
      clkbuf_3_0_0_ring_clk/A 64.46 ps against 60
      clkbuf_4_0_0_ring_clk/A 62.59 ps against 60
    FAIL clock slew func/TT: 2 of 8571 clock pins over the limit
      clk_root/A 63.85 ps against 60
      clkbuf_3_0_0_ring_clk/A 61.05 ps against 60
    FAIL clock slew func/FF: 2 of 8571 clock pins over the limit
      clk_root/A 64.08 ps against 60
      clkbuf_3_0_0_ring_clk/A 60.03 ps against 60
    (shift: the same pins and figures)

    PASS clock slew func/SS: 21946 clock pins, worst u_probe.miss_bucket[7][19]$_DFFE_PP_/CLK 49.29 ps against 60
    PASS clock slew func/TT: 21946 clock pins, worst clkbuf_3_7_0_clk/A 40.23 ps against 60
    PASS clock slew func/FF: 21946 clock pins, worst clkbuf_3_7_0_clk/A 38.13 ps against 60
    (shift: the same)

``make check-clock-slew-bad`` holds the final L11 to 20 ps
(``tests/cases/checks/clock_slew_20ps.sdc``); the check failed at every mode and corner,
with 21,919 of 21,946 clock pins over the limit at SS, as it must.

The lane bench run apply_twice
------------------------------

``+test=apply_twice`` takes the case files of ``apply_inflight``. It applies
configuration 1 while reads 0 to 2 are in the lane, writes configuration 2 at once and
applies it as soon as the first apply is done, while reads 3 to 5 (distance 500) are
unfinished, and then sends read 6 (distance 80). In the model, distance 80 for reads 4
and 5 gives 0 candidates against 5 and 6, and distance 500 for read 6 gives 13 against
24. Built with ``verilator --binary --timing`` beside the project:

========================================= ============ ============================================
RTL                                       MERGE_FANIN  result
========================================= ============ ============================================
as committed                              16, 32, 64   BENCH PASS ("second apply written with 2 of
                                                       the reads 3 to 5 unfinished")
``vote_unit.sv`` line 123 removed         16           BENCH FAIL: candidate 89 of read 5 differs
(``distance_gen <= mh_gen;``)                          from the model
the same                                  32           BENCH FAIL: candidate 89 of read 5 differs
                                                       from the model
========================================= ============ ============================================

With that line removed, ``apply_inflight`` and ``smoke`` still pass at 16 and 32: every
other run applies to an idle lane between two applies, and the idle switch sets the
distance's generation again. ``make bench-seed_lane`` and ``make bench-seed_lane-fanin64``
passed every run, ``apply_twice`` included.

S10: sign-off of L11 and K22 from a clean clone
-----------------------------------------------

S10 is ``make signoff SIGNOFF_CORES=13 SIGNOFF_FLAGS=--record`` on a fresh clone of
``b027fbe`` with an empty build folder, on 2026-12-24. The flow built L11 with the final
DEF and database of the working build, byte for byte, and K22 with the final DEF of the
trial build b6, byte for byte; the final reports give:

========== ================ ================ ================ ================
level      setup, func SS   hold, func SS    setup, func FF   hold, func FF
========== ================ ================ ================ ================
seed_lane  +12.8 ps         +20.2 ps         +153.7 ps        +8.3 ps
dragonera  +64.8 ps         +33.4 ps         +280.1 ps        +10.4 ps
========== ================ ================ ================ ================

Two earlier clean runs stopped early: S8 on ``34f5c1c`` (b5's settings) was stopped in the
lane's flow when b6 replaced them, and S9 on ``436fb97`` was stopped when the lane's
design check failed on 13 bench runs, at most 12 (``b027fbe`` moved ``apply_twice`` out of
sign-off's list).

W25, the lane
~~~~~~~~~~~~~

::

    OPEN  size         1 of 2 items passed, 49 s
            fail cells: 91069 cells (at most 78000), buffers and ties aside; 52000 planned [open: ...]
    PASS  bench        16 of 16 items passed, 88 s
    PASS  mutants      2 of 2 items passed, 321 s
            note: survivor 17 (all): rtl/hit_buffer.sv:896: ...
            note: survivor 21 (all): rtl/minimizer_unit.sv:373: ...
    PASS  electrical   13 of 13 items passed, 692 s
    PASS  slack        36 of 36 items passed, 700 s
    PASS  drc          3 of 3 items passed, 752 s
    PASS  ir           2 of 2 items passed, 1466 s
    PASS  routing      6 of 6 items passed, 1667 s
    PASS  clocks       16 of 16 items passed, 1706 s
    OPEN  goals        0 of 2 items passed, 0 s
            fail bench_probe_latency_cycles: 8750 (at most 8) [open: ...]
            fail die_area_um2: 40664 (at most 31813) [open: ...]
    SIGNOFF OPEN seed_lane (not signed off): 26 passed; open: size, goals; not applicable:
    frozen, antenna, rebuilt, levels, faults, record

Every figure equals W23's: setup +16.3 ps (func, SS), hold +7.8 ps (FF), +12.4 ps at TT,
drop 0.29% (2.04 mV) on VDD and 0.45% (3.14 mV) on VSS, power 60.117 mW, coverage 99.6%
and 99.3%, mutants 28 of 30 and 20 of 20, no router marker, DRC clean on 87 of 434
windows, 91,069 cells. ``runs/signoff.csv`` did not change.

W26, the top
~~~~~~~~~~~~

::

    PASS  mutants      2 of 2 items passed, 1141 s
    PASS  electrical   13 of 13 items passed, 1802 s
    PASS  slack        45 of 45 items passed, 1806 s
    PASS  clocks       16 of 16 items passed, 2941 s
    PASS  power        4 of 4 items passed, 3163 s
    PASS  drc          3 of 3 items passed, 3551 s
            note: the deck ran on 800 of the die's 4000 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 3779 s
    PASS  routing      6 of 6 items passed, 4098 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail seed_lane: build/signoff/seed_lane/report.json says OPEN [open: ...]
    OPEN  goals        1 of 3 items passed, 0 s
            fail bench_probe_latency_cycles: 1744 (at most 8) [open: ...]
            fail die_area_um2: 3.8628e+05 (at most 3.0856e+05) [open: ...]
    SIGNOFF OPEN dragonera (not signed off): 27 passed; open: levels, goals; not applicable:
    frozen, antenna, rebuilt, faults, record

Setup +49.9 ps (func, SS), hold +11.6 ps (FF), +22.7 ps at TT, +33.0 ps at SS; power
506.3 mW for the block (the eight lanes at 60.12 mW each, 480.9 mW, and 25.4 mW of the
top's cells); drop 0.68% (4.77 mV) on VDD and 0.65% (4.52 mV) on VSS; coverage 99.1% and
98.7%; mutants 28 of 30 and 18 of 20, with the survivors of W24; routing 0 markers, opens
and shorts on 54,580 signal nets; DRC clean on 800 of 4,000 windows; 7,708 merged hits
per 1,000 cycles; probe latency 1,744 cycles (27 to 3,074). Its 15 recorded figures are in
``runs/signoff.csv``. Sign-off's electrical check passed, as it did on K20.

Own checks of S10
~~~~~~~~~~~~~~~~~

::

    SCAN PASS: 4 chains shifted through
    SCAN PASS: 36 chains shifted through
    RESET PASS: 6 controls known in each of 200 cycles after reset   (lane, netlist and RTL)
    RESET PASS: 9 controls known in each of 200 cycles after reset   (top, netlist and RTL)
    PASS clock layers: the report is empty                           (lane)
    FAIL clock layers: 1 shapes below M6 on 1 nets                   (top)
    FAIL clk trunk: 360.5 ps from the port to the lane pins against 350
    PASS clk total insertion: 586.8 ps to the last register against 600
    PASS ring_clk total insertion: 578.5 ps to the last register against 600
    PASS slvt: 3.3% SLVT against at most 35%                         (lane)
    PASS slvt: 3.9% SLVT against at most 35%                         (top)
    PASS flat func SS: setup slack 25.2 ps
    PASS flat func FF: hold slack 8.3 ps
    PASS flat shift FF: hold slack 8.3 ps
    PASS clock slew func/SS: 21946 clock pins, worst u_probe.miss_bucket[7][19]$_DFFE_PP_/CLK 49.29 ps against 60
    PASS clock slew func/SS: 8573 clock pins, worst clk_east_branch/A 51.91 ps against 60
    PASS clock slew func/TT: 8573 clock pins, worst clk_east_branch/A 49.47 ps against 60
    PASS clock slew func/FF: 8573 clock pins, worst clk_root_west/A 49.77 ps against 60
    (shift: the same figures at each level)
    PASS utilization: 54.1% (cells 17695, macros 4213, core 40501 um2) against 52 +- 3%
    PASS channels: widths 11.988 11.988 11.988 um against at most 12.0 um
    signoff: not signed off, open or failed in signoff-run-seed_lane signoff-run-dragonera checks-dragonera

Y8 is ``make handoff`` and ``make handoff-check-bad`` on the build of S10: 22 views, each
level read back at SS, TT and FF with every item passed, the lane's models within their
tolerance on all 7,116 arcs (closest: ``ring_out_data[4]`` late fall at TT, 0.44 of
0.80 ps), the shifted ``cand_ready`` arc failing alone (29.97 ps against 0.79 ps) and the
renamed SPEF net failing the read-back alone.

The CI trial, ``.ci/run`` on a fresh clone of ``b027fbe`` with an empty HOME, passed in
1,037 s. An earlier trial on ``436fb97`` failed, in 970 s, on the lane's design check
(13 bench runs, at most 12), which ``b027fbe`` mended.
