Clock insertion in sign-off's extraction, and the top K23
=========================================================

The top K22 kept every clock pin within the 60 ps clock-path slew limit, but in the
extraction that sign-off uses (OpenRCX with the via resistances of the kit's
``setRC.tcl``) it missed the plan's shares of insertion delay, and its clock-layer report
held one M2 shape. The own insertion check had read the layout tool's extraction, which
gives the top's clock nets less delay, and passed ``ring_clk``. This record covers the
cause of each miss, the trial builds, the new top K23 and its sign-off.

K22 in OpenRCX
--------------

The own insertion check, run on K22's OpenRCX extraction with the lane L11 read the same
way (227.0 ps to its last ``clk`` register, 182.6 ps to its last ``ring_clk`` register):

============ ======================== ======================== ==========================
clock        lane pins (share)        last register (600 ps)   layout tool's extraction
============ ======================== ======================== ==========================
``clk``      360.1 to 373.0 ps (350)  600.0 ps                 360.5 ps, 586.8 ps
``ring_clk`` 382.7 to 401.1 ps (390)  599.1 ps                 379.9 ps, 578.5 ps
============ ======================== ======================== ==========================

Walking the path to each lane pin stage by stage showed where the time went. Each leg of
the hand-laid ``clk`` trunk, about 100 um of M6 or M7 driven by a BUFx24, took 42 to 48
ps, with 47 to 52 ps of slew at the next buffer::

   clk_root_west/A        70.0   50.9 wire  15.5 from clk_entry BUFx24_ASAP7_75t_SL
   clk_west_near/A       116.4   46.4 wire  13.8 from clk_root_west BUFx24_ASAP7_75t_SL
   clk_west_far/A        162.5   47.1 wire  14.1 from clk_west_near BUFx24_ASAP7_75t_SL

(arrival in ps, slew in ps, the wire's share of the stage). The tree builder's
``ring_clk`` stages of BUFx12f covered 84 to 96 um in 29 to 34 ps. ``ring_clk`` itself
reached the far lanes over 12 stages, two of them branch points only 37 and 46 um apart,
and the other lanes waited for them.

Swapping cells in place on K22's extraction, with its wires unchanged, measured the
buffer alone:

=============================================== ========================= =========================== ===============
trunk and tree cells                            ``clk`` lane pins         ``ring_clk`` lane pins      worst trunk slew
=============================================== ========================= =========================== ===============
as built (trunk BUFx24)                         360.2 to 373.1 ps         382.7 to 401.1 ps           51.9 ps
trunk BUFx16f                                   324.7 to 337.2 ps         as built                    52.7 ps
trunk BUFx12f                                   307.2 to 319.7 ps         as built                    54.3 ps
trunk BUFx10                                    345.7 to 359.9 ps         as built                    52.9 ps
trunk BUFx8                                     376.3 to 392.3 ps         as built                    55.2 ps
trunk BUFx12f, tree BUFx24 and BUFx16f to x12f  298.2 to 312.8 ps         360.8 to 387.4 ps           54.3 ps
=============================================== ========================= =========================== ===============

On legs of about 100 um the BUFx24's own delay and input load cost more than its drive
saves.

Trials
------

Each trial is a whole build of the top from the floorplan on the unchanged lane L11,
measured by the new insertion check (below), and by the clock-layer and clock slew checks
where named.

===== ================================================ ====================== ====================== ===============
trial change                                           ``clk``: lane pins,    ``ring_clk``: lane     lag of ring_clk
                                                       last register          pins, last register    at the lane pins
===== ================================================ ====================== ====================== ===============
c1    trunk, tree root and tree cells BUFx12f at most  302.4 to 319.3 ps,     **401.4 to 416.2 ps**, **93.6 to 108.5**
                                                       547.8 ps               **618.3 ps**           ps
c2    trunk BUFx12f, trunk pins 1 um apart             311.7 to 321.2 ps,     **391.8 to 408.6 ps**, **79.8 to 89.2**
                                                       553.0 ps               **613.3 ps**           ps
c3    c2, and the tree's BUFx24 and BUFx16f swapped    304.2 to 317.4 ps,     368.0 to **395.5** ps  **63.5 to 84.4**
      for BUFx12f after the build                      544.4 ps               (skew **27.5** ps)     ps
c4    c2, and a hand-laid ``ring_clk`` spine whose     306.9 to 312.6 ps,     365.9 to 383.1 ps,     56.9 to **73.9**
      root and branches drove both ways                541.8 ps               565.7 ps               ps
c5    c4 with a root and a branch buffer for each way, 323.4 to 334.0 ps,     365.7 to 378.0 ps,     40.3 to 48.2 ps
      legs of at most 105 um, clk trunk BUFx16f        564.9 ps               560.5 ps
c6    c5, the top's ring_clk trees started at their    326.3 to 334.5 ps,     363.7 to 378.8 ps,     37.1 to 49.0 ps
      sinks' mean x                                    564.6 ps               561.4 ps
===== ================================================ ====================== ====================== ===============

The lanes' shift constraints accept ``ring_clk`` from 20 ps before to 60 ps after ``clk``,
so ``clk`` cannot come much earlier than ``ring_clk``, whose lane pins lie about 958 um of
wire from its port. The tree builder's ``ring_clk`` trees varied from one build to the
next (c2 against K22, on the same ``ring_clk`` settings) and stayed over 390 ps or 20 ps
of skew. c4's spine was first built with integer division of the leg count, which left
legs of 157 um to the taps, and one buffer drove both ways at each fork: 81.5 to 105.5
ps of slew at the taps.

c5 met every budget, but its ``ring_clk`` tree for the ring station started at a buffer
beside tap 1, 143 um from the station, and the own clock slew check failed at SS on
``u_ring.u_snapshot_gate.u_icg/CLK`` (80.27 ps) and ``clkbuf_0_ring_tree_1_out/A``
(66.20 ps). c6 starts each tree at its sinks' mean x and passed the clock slew check
(worst ``ring_branch_3/A`` 57.48 ps at SS).

The clock-layer report
----------------------

K22's M2 shape joined the input pins of two leaf buffers that stood 0.57 um apart.
The tree stage now moves the eastern of two input pins of one trunk net in a row until
they stand 1 um apart (two cells moved in c5 and c6), and no build since has joined two
pins. c6 instead left two CTS nets stepping from M6 down to M5 for 0.57 and 0.72 um to
reach a leaf buffer's input pin, where the spine's M6 tracks over the pin were taken:

::

    clknet_6_2_0_clk_tap_1_out M5 533.712 146.592 533.736 147.164 0.572
    clknet_6_2__f_clk_tap_2_out M5 862.080 145.796 862.104 146.520 0.724

The routed repair routed both again three times with the same result. Its second round
now takes the double spacing off such nets, which mended the first, and its third moves
the leaf buffer one row toward the track that the net steps down from, with every other
cell locked, and routes the buffer's nets again.

On c6's routed database the new rounds gave::

    eco: clknet_6_2_0_clk_tap_1_out routed again at the default spacing
    eco: clknet_6_2__f_clk_tap_2_out routed again at the default spacing
    eco: clkbuf_leaf_7_clk_tap_2_out moved to (860.382, 146.070) toward the track of clknet_6_2__f_clk_tap_2_out
    eco: 0 nets still to route again after three rounds

and an empty clock-layer report. A first form of the move set the cell one row over and
left the legalizer to place it, which put it back in its own row one site east, and the
net stepped on M5 again (0.468 um beyond the pin). The move now finds free sites of the
next row itself. The insertion figures of c6 with the new rounds are those of K23 below,
and its final DEF is the one that S11 built from the tree, byte for byte.

The insertion check
-------------------

``make check-insertion-LEVEL`` now times the final DEF on the OpenRCX extraction that the
clock slew check uses, made once by ``flow/checks/extract_openrcx.tcl``. On the
working build of L11 and K20 it failed, as it must::

    FAIL clk trunk: 361.7 ps from the port to the lane pins against 350
    FAIL ring_clk trunk: 395.0 ps from the port to the lane pins against 390
    FAIL ring_clk total insertion: 602.6 ps to the last register against 600

S11: sign-off of L11 and K23
----------------------------

S11 started from a fresh clone with an empty build folder. At ``227b40e`` it ran ``make
gds-seed_lane abstract-seed_lane`` and ``make signoff-run-seed_lane SIGNOFF_CORES=13
SIGNOFF_FLAGS=--record`` (W27). After a pull to ``38bda05``, whose one change is the
top's trunk repair in ``flow/scripts/trunk_repair.tcl``, which the lane's stages do not
read, it ran the rest of ``make signoff``'s steps: ``make gds-dragonera``, ``make
signoff-run-dragonera`` with the same options (W28), and ``checks-seed_lane``,
``checks-dragonera``, ``check-seed_lane`` and ``check-dragonera``. The lane's final DEF
is byte for byte that of L11, and the top's that of trial c6 after its repair rounds.

::

    SIGNOFF OPEN seed_lane (not signed off): 26 passed; open: size, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN dragonera (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

W27 gave the figures of W25: setup +16.3 ps, hold +7.8 ps at FF, drop 0.29% and 0.45%,
60.1 mW, coverage 99.6% and 99.3%, mutants 28 of 30 and 20 of 20; ``--record`` left
``runs/signoff.csv`` unchanged for the lane.

================================ ====================== ======================
figure (top)                     K22 (W26)              K23 (W28)
================================ ====================== ======================
setup, func at SS                +49.9 ps               +118.2 ps
hold, FF                         +11.6 ps               +5.1 ps
drop on VDD and VSS              0.68%, 0.65%           0.68%, 0.65%
power, block                     506.3 mW               506.5 mW
coverage, lines and branches     99.1%, 98.7%           99.1%, 98.7%
mutants, all and control         28 of 30, 18 of 20     28 of 30, 18 of 20
router markers, DRC windows      0, 800 of 4,000 clean  0, 800 of 4,000 clean
================================ ====================== ======================

Hold at TT is +5.8 ps in W28. The worst hold path of W28 at FF runs from the index input ``idx1_rdata[18]`` into
``u_router.g_master[1].port_data[18]``. The port budgets count from the mean clock
arrival at the top's registers, which the new trees moved.

Every own check of both levels passed in S11. The top's clock checks, on K23's OpenRCX
extraction::

    PASS clock layers: the report is empty
    PASS clk trunk: 334.5 ps from the port to the lane pins against 350
    PASS clk lane pin skew: 8.2 ps across the lane pins against 20
    PASS clk total insertion: 564.6 ps to the last register against 600
    PASS clk total skew: 30.6 ps across top and lane registers against 100
    PASS clk level offset: 8.8 ps between the mean arrivals of top and lane registers against 40
    PASS ring_clk trunk: 378.8 ps from the port to the lane pins against 390
    PASS ring_clk lane pin skew: 15.1 ps across the lane pins against 20
    PASS ring_clk total insertion: 561.4 ps to the last register against 600
    PASS ring_clk total skew: 70.8 ps across top and lane registers against 100
    PASS ring_clk level offset: 28.2 ps between the mean arrivals of top and lane registers against 65
    PASS ring_clk lag at the lane pins: 37.1 to 49.0 ps behind clk against -20 to 60
    PASS clock slew func/SS: 8590 clock pins, worst ring_branch_3/A 57.48 ps against 60
    PASS clock slew func/TT: 8590 clock pins, worst ring_branch_3/A 54.18 ps against 60
    PASS clock slew func/FF: 8590 clock pins, worst ring_branch_3/A 53.81 ps against 60
    (shift: the same)

The lane's (L11): clock layers empty, ``clk`` 227.0 ps and 19.4 ps of skew, ``ring_clk``
182.6 ps and 12.2 ps, worst clock pin 49.29 ps at SS. Flat timing of K23 with L11 gave
setup +25.2 ps in ``func`` at SS and hold +4.0 ps in both modes at FF (+8.3 ps on K22).
SLVT is 3.3% in the lane and 4.7% at the top, scan shift passed all 4 and 36 chains, the
four-state reset simulation passed at both levels, and the floorplan and scan targets
passed (14 and 13 checks).

The mean clock arrivals at the top's registers, which the port budgets count from, in
OpenRCX with the lanes' models of each corner (``mean_clock_arrival`` of the constraints):

============ ============ ============ ============
clock        SS           TT           FF
============ ============ ============ ============
``clk``      510.4 ps     407.2 ps     353.6 ps
``ring_clk`` 478.7 ps     389.0 ps     342.7 ps
============ ============ ============ ============

Y9, ``make handoff`` and ``make handoff-check-bad`` on the build of S11, built the 22
views, read each level back at SS, TT and FF with all nine items passed, found the lane's
models within tolerance on all 7,116 arcs (closest ``ring_out_data[4]`` late fall at TT,
+0.44 ps of 0.80 ps), and saw the comparison fail on the shifted ``cand_ready`` arc alone
(+29.97 ps) and the read-back fail on the renamed SPEF net alone.

The CI trial, ``.ci/run`` on a fresh clone of ``38bda05`` with an empty HOME, passed in
1,185 s.


