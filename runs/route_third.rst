Third routing pass: pin band, trunk layers, clock lag and flat timing
=====================================================================

The whole run W4 of the top on F2 left two checks open and four own checks failing:
3,024 end-of-line markers at the lane pins, 151 clock shapes below M6, both clocks over
the plan's 300 ps share at the lane pins, and flat hold misses of -5.2 ps in
functional mode and -24.0 ps in scan shift at FF. This record covers the lane runs L4 to
L6 and the top runs K1 to K3. The commit messages of this pass call K1 to K3 G1 to G3;
those names belong to the placement runs of ``congestion_top.rst``. Slack is the layout
tool's, setup at SS with the long-life grade and hold at FF, on extracted wires.

Routing at the lane pins
------------------------

Every marker of W4 sat at the inner end of a lane pin, two to a pin::

   Lef58EolKeepOut/M5: _08162_ and inst:u_lane4 at 644.736 159.810 um
   Lef58EolKeepOut/M5: _08162_ and inst:u_lane4 at 644.760 159.810 um

The top's wire and the pin merge into one shape whose line end is the pin's inner end.
The lane's own wire went on from there along the same track, and in the abstract it is
an obstruction that abuts the pin, so it touches the corners of M5's end-of-line
keep-out (0.02425 um beside and 0.048 um beyond the end). Cut back 0.1 um on every side
(F1), the obstructions had left a free strip along the lane edge over the lane's own
wires, and the top's router ran other nets there (five LVS shorts in T1).

The lane now keeps a band 0.24 um deep along its pin edge for the pins and their own
wires. After the power grid, M2 to M6 are closed over the band, with a channel through
it for each pin on its own layer: as wide as the layer's spacing to a wide shape (0.072
um on M5), and on M5 with a narrow strip 0.025 um beside the pin on each side that closes
the neighbouring tracks. Pins are 0.19 um long, so they stop 0.05 um short of the band's
inner edge, and the lane's wire reaches each pin only along its own track and joins it
at the inner end. The abstract keeps the band's obstructions and opens each pin's whole
channel, where the lane has nothing but the pin's own wire, which no other net of the
top can reach through the closed layers above and below.

The first try (L4a) cut the channels at the keep-out's 0.025 um, and the lane's router
left 208 spacing violations on M5 against them, since a wide obstruction asks for 0.072
um. Built before the power grid, the band also made the grid add a strap in the clock
pin's channel (PDN-0263), which shorted to the clock wire. Both were mended before L4.

Clock wires below the trunk layers
----------------------------------

The 151 shapes of F2 were steps of 0.02 to 0.2 um from one M6 track to the next, on M5
and M4. The H-tree's nets were held on M6 alone, a layer that runs one way only, so any
change of track had to leave the range. Every trunk net of the top is now held on M6 and
M7. K1 and K2 had empty reports; K3 has three shapes on one tree net below a tap, a
0.152 um step on M5 at 771.4 um, which stays open::

   clknet_7_7__f_clk_tap_2_out M5 771.408 136.516 771.432 136.668 0.152

Routing the trunk nets first (``-first_nets``) gave a layout identical to K3, byte for
byte, and was dropped. Routing the marked net again in the ECO stage took it down to M4
at the same place. The step lay a micron ahead of a tree buffer whose input pin stood
beside an M5 strap pair, where no via stack from M6 could reach the pin, so the net came
down early and passed under the straps. In K4 every tree cell whose input pin lies within
0.2 um of an M5 strap column moves off it by whole sites after the tree (68 cells). The
routed K4 then had steps on four other trunk nets, which the ECO stage now finds and
routes again, and the router left one cut spacing marker on V6 of ``idx0_araddr[2]``,
whose net the ECO stage also routes again. K4's clock-layer report is empty and its
router leaves no marker. The report's pin access distance is now 0.5 um: the shapes it
took as pin access reached at most 0.477 um beyond their pin on K1 and 0.299 um on the
lane.

Flat timing in functional mode
------------------------------

The port budgets count from the register nearest the mean clock arrival. With the lanes
flat, the flat run took the lanes' registers into that mean too, so the reference of the
index and read inputs moved and hold at FF read -5.2 ps on F2, where the top's own
timing met it. The flat check now first writes the constraints in a session of the top
with the lane views of the same corner, as the top's sign-off reads them, and times the
flat design with those. On F2 the functional hold at FF went from -5.2 to +6.6 ps.

Clock lag at the lane pins
--------------------------

In scan shift the two clocks come from the tester in phase, and the lane times its paths
between them as synchronous. ``ring_clk`` enters at the west edge and crosses up to 850
um of the spine, where ``clk`` comes down from the middle of the north edge, so it
reaches the lane pins later: 24.8 ps on F2 and 44.3 ps on K1, where flat hold in shift
missed by as much (-24.0 ps on F2).

K1 put buffers ahead of the ``clk`` root on the routed top, chosen on extracted wires
(placement's estimate had put the clocks 90 ps apart and the global routes 72 ps). Two
brought the lane pins to 367.9 and 367.3 ps, but ``clk`` then reached its last register
at 617.1 ps, and the larger insertion took some 80 ps from the port paths through the
derates (setup +0.6 ps). Flat hold in shift still missed by 11.6 ps, since the lag
differs from lane to lane. K2 also gave every tree net double width and spacing; only
three nets lacked a rule already, ``ring_clk`` came 389.2 ps late and took three buffers,
and it was dropped.

The lanes now take the lag instead (L6, K3). In shift their constraints give hold from
``clk`` to ``ring_clk`` 60 ps on top of the 8 ps of uncertainty, and 20 ps the other way,
and the top must bring ``ring_clk`` to every lane between 20 ps before and 60 ps after
``clk``. L5 had tried 20 ps both ways and was replaced by L6 before the top used it. L6
took 1,477 hold buffers at 644 endpoints after the tree. The plan splits the 600 ps and
100 ps by clock from the lane's measured tree, with 20 ps of margin.

Static drop at the top
----------------------

``make signoff`` on a clean clone of ``5412884`` (S1, the same databases as L6 and K4,
byte for byte) passed the lane's whole run (W6, SIGNOFF PASS) and every own check of
both levels, and the top's whole run W7 failed only its drop analysis::

   FAIL  ir           0 of 2 items passed, 2737 s
           fail drop/VDD: 1.2666 % (at most 1), 8.87 mV at u_lane7 (972.405, 79.182)
           fail drop/VSS: 1.1121 % (at most 1), 7.79 mV at u_lane7 (972.405, 79.236)

W4 had read 0.57%, because no run of the lane had judged that GDS and the lanes drew no
current. With each lane at its own run's 51.0 mW, the analysis draws each lane's
current from its M6 straps at the middle of the lane, 2.2 mA a strap, and the M6
segments from there to the nearest VDD strap of M7, 2.5 um away, carried most of the
drop: halving the resistance of M6 alone in a copy of the analysis took VDD from 1.27%
to 0.86%, halving M7 to 1.15% and M8 to 1.13%. Moving the whole lane grid of M7 so that a
pair stood over each lane's middle put its straps across the port wires over the lanes
(153 router markers, K5a). One more pair over the middle of each lane took VDD to 1.06%
and VSS to 0.96% (K5), and with that pair twice as wide and the M8 straps every 10 um in
place of 20, to 0.64% and 0.57% (K6), each in the same copy of sign-off's analysis on
the exported layout. K6 left two cut spacing markers on V6 at port pins of the south
edge, where ``idx0_araddr[21]`` and ``[30]`` stepped one M7 track on M6 with two vias
64 nm apart, and one clock net below M6, which three more rounds of second routes did
not mend. With M8 back at 20 um and the middle pair twice as wide (K7), one such marker
stayed. With the middle pair three times as wide (K8), the router leaves no marker, the
clock-layer report is empty, and the copy of the analysis reads 0.96% on VDD and 0.88%
on VSS. K8 is the design released for sign-off. The ECO stage now routes again, for up
to three rounds, every signal net with a marker and every trunk net below M6.

Figures
-------

=====  ========================================  ========  =======  =====================================
run    change                                    setup ps  hold ps  result
=====  ========================================  ========  =======  =====================================
L4     lane, pin band and channels               +14.6     +7.3     0 router violations
K1     top on L4, trunks on M6-M7, two buffers   +0.6      +5.4     0 router markers, clk 617.1 ps
       ahead of the clk root
K2     K1 with wider tree nets, three buffers    +53.5     -20.8    ring_clk 389.2 ps at the lanes,
                                                                    dropped (figures before repair)
L5     lane, 20 ps between the clocks in shift   +8.3      +7.9     replaced by L6
L6     lane, 60 and 20 ps between the clocks     +23.5     +7.4     0 router violations, 17,339 um2
K3     top on L6, no balancing buffers           +48.4     +5.0     0 router markers, 262,010 um2
K4     K3 with tree cells off the strap columns  +58.7     +5.4     0 router markers, 261,985 um2
       and the ECO's second routes
K5     K4 with a strap pair over each lane's     +77.3              0 router markers, drop 1.06%
       middle
K6     middle pair twice as wide, M8 at 10 um    +76.5              2 router markers, drop 0.64%
K7     middle pair twice as wide, M8 at 20 um    +68.7              1 router marker
K8     middle pair three times as wide           +46.0     +5.1     0 router markers, drop 0.96%
K9     three regular pairs at the middle         +93.9              2 router markers, not adopted
K10    K9 with the lane's edges without pins     +51.1     +5.1     0 router markers, drop 1.03%
       closed, gates leveled after repair
K11    middle straps grouped by net              +51.1     +5.1     0 router markers, drop 1.05%
K12    K11 with M8 every 10 um                   +90.8     +5.0     drop 0.70%, ring_clk 603.1 ps
K13    K12, gates moved while later              +12.5     +5.2     7 clock shapes below M6, dropped
K14    K12, gates leveled in the ECO stage       +85.5     +5.2     every own check passes
K15    K14 with hold repaired at TT too          +85.7     +5.2     TT hold +5.2 ps in the flow
K16    K15 with the top's ECO hold margin at     +85.7     +10.2    TT hold +11.9 ps in the flow
       10 ps
=====  ========================================  ========  =======  =====================================

Own checks of the top:

=============================  ==================  ==================  ==================  ==================
check                          F2                  K1                  K3                  K4
=============================  ==================  ==================  ==================  ==================
clock shapes below M6          151 on 11 nets      0                   3 on 1 net          0
clk at the lane pins           320.4 to 329.5 ps   368.3 to 375.1 ps   320.8 to 328.3 ps   320.4 to 326.9 ps
ring_clk at the lane pins      341.3 to 354.3 ps   360.4 to 373.4 ps   327.0 to 338.3 ps   327.4 to 339.5 ps
ring_clk lag at the lane pins  about 24 ps         about 0 ps          2.7 to 15.6 ps      4.7 to 16.7 ps
clk last register, skew        542.4, 37.8 ps      617.1, 47.6 ps      576.3, 53.2 ps      576.1, 53.3 ps
ring_clk last register, skew   589.6, 86.4 ps      621.5, 91.0 ps      584.4, 89.9 ps      588.6, 91.5 ps
ring_clk level offset          33.2 ps             48.9 ps             45.0 ps             47.8 ps
flat func SS setup             +34.1 ps            +4.9 ps             +26.7 ps            +26.7 ps
flat func FF hold              +6.6 ps             +0.7 ps             +5.6 ps             +6.5 ps
flat shift FF hold             -24.0 ps            -11.6 ps            +5.6 ps             +6.5 ps
=============================  ==================  ==================  ==================  ==================

K1 was measured with a pin access distance of 1.0 um and the others with 0.5 um. K4's
scan shift of 36 chains, four-state reset, SLVT share (5.1%) and floorplan check pass.

F2's functional hold is the figure with the constraints resolved as above. With the
budgets of this pass (``clk`` 340 ps and ``ring_clk`` 390 ps to the lane pins, level
offsets 40 and 70 ps) K3 meets every insertion budget.

Sign-off runs
-------------

S1 is ``make signoff SIGNOFF_FLAGS=--record -j 12`` on a clean clone of ``5412884`` with
an empty build folder. Its lane run W6 gives SIGNOFF PASS (28 checks; setup +23.1 ps,
hold +7.2 ps, drop 0.38% and 0.33%, DRC on 65 of 324 windows, mutants 28 of 30 and 18 of
20), the top's run W7 on K4 passed 28 checks and failed the drop as above, and every own
check of L6 and K4 passed. ``signoff run --release`` refuses ``--record`` in the same run
("CI and releases compare figures with the record"), so no release run was made.

W8 is the top's whole run on K8 (``make signoff-run-dragonera SIGNOFF_FLAGS=--record``),
in the same clone after ``git pull`` to ``0fd6b2f``, which rebuilt the top from its power
grid on and left the lane's files as W6 judged them. It passed 28 checks, among them
slack at every corner of both modes (setup +53.0 ps, hold +0.4 ps), the drop (0.96% and
0.88%), routing with no marker, LVS, gate-level simulation, mutants (29 of 30, 17 of 20)
and the levels check, and failed DRC on one rule::

   FAIL  drc          3 of 4 items passed, 4242 s
           fail rule/M7.W.2: 12 of 'Max. horizontal width of M7 : 640nm' at (412.47, 217.05)
           in dragonera, (414.33, 217.44) in dragonera, (693.83, 61.36) in dragonera and 9 more
   SIGNOFF FAIL dragonera (not signed off): 28 passed; failed: drc

The markers are the strap pairs over the lanes' middles, 1.632 um wide. Three pairs of
the regular 0.544 um straps in their place would keep the rule with about the same metal;
they are not built yet. The own checks of K8 all pass but the insertion of ``ring_clk``:
the top ring station's registers behind its snapshot gate reach 603.6 ps, 3.6 ps over the
600 ps (588.6 ps on K4), while the lanes' last ring register is at 537.4 ps. Flat hold at
FF is +2.5 ps in both modes. Both items stand in ``signoff/pending``. Y1 is
``make handoff`` on K8: every view of both levels was built and read back at SS, TT and FF
with every item passing.

K9 put three pairs of the regular 0.544 um straps side by side from each lane's middle in
place of the wide pair, which keeps the width rule. The router then left two cut spacing
markers on V6 at ``idx0_araddr[21]`` and ``[30]`` of the south edge and three clock nets
below M6, which three rounds of second routes did not mend (setup +93.9 ps before
repair). K9 is not adopted: every change of the M7 straps over the lanes has moved these
two port nets, which leave their pins on M7 and step one track on M6 with two vias 64 nm
apart. Their pin access is the next item, ahead of the strap pairs.

Port jogs, strap groups and gated registers
-------------------------------------------

K9's two markers sat 0.1 and 0.5 um inside a south lane, where ``idx0_araddr[21]`` and
``[30]`` stepped from their pin's M7 track to the next one on M6::

    violation type: Cut Spacing
        srcs: net:idx0_araddr[21]
        bbox = (455.7120, 0.6400) - (455.7440, 0.6720) on Layer V6

Every lane pin is on the pin edge, but the abstract kept the drawn shapes of the other
three edges within 1 um, with gaps between them, and the top's router ran the M6 jogs of
five port nets through those gaps. The abstract now closes M1 to M6 over those three bands
(the pin edge keeps its own band). With that, the regular strap pairs of K9 route with no
marker (K10, 0 router markers, an empty clock-layer report), but the copy of sign-off's
drop analysis reads 1.03% on VDD, over the top's 1.0% share. The analysis draws each
lane's current at the middle of its M6 straps, and the worst point is exactly there in
every lane (``u_lane1`` at x = 133.893 um). Grouping the middle straps by net (two more VDD
straps west of the middle, four VSS straps east) read 1.05% (K11). M8 every 10 um in place
of 20 halves the M7 length that the current runs along to reach M8, and the drop fell to
0.70% on VDD and 0.59% on VSS (K12), with no router marker.

The second cause was the ring station's snapshot gate. The gate leveling ran once, on
placement parasitics before repair, where it left the snapshot registers level with the
other ``ring_clk`` registers (633.9 against 637.6 ps in K8). Measured the same way after
repair, they were 80 ps later (635 against 555 ps), and routed they reached 603.6 ps. A
second leveling pass after repair brought K10 to 585.9 ps. K12's routing then left the
snapshot registers at 603.1 ps again (the other 126 registers at 540 to 550 ps), though
the second pass had them 8 ps after the others. Moving gates up at the tree stage while
their registers were later than the others' mean (K13) reached only 600.4 ps, and the
changed tree routed with two ``clk`` trunk nets on M5, which three rounds of second routes
did not mend (7 shapes, such as a 0.28 um M5 jog of ``clk_east_near_out`` under the
spine's M7 strap at x = 703.2 um). K13 is not adopted.

K14 starts from K12's routed database (its tree stage's database is byte for byte K12's)
and levels the gates once more in the ECO stage, on the extracted wires, before its
repair rounds. The snapshot and apply gates each move up one level, and the ``clk``
gate of the pending registers one level. The six nets that changed are routed again and
no trunk net steps below M6::

    clock: gate u_ring.u_apply_gate.u_icg moved up 1 levels, its registers from 598.9 to 573.9 ps against 580.7
    clock: gate u_ring.u_snapshot_gate.u_icg moved up 1 levels, its registers from 602.0 to 584.9 ps against 580.7
    eco: 0 router markers left after the repair
    eco: 0 clock trunk nets step below the trunk layers:

======================================  =========  =========  =========  =========  =========
figure                                  K10        K11        K12        K13        K14
======================================  =========  =========  =========  =========  =========
router markers after the ECO            0          0          0          0          0
clock shapes below M6                   0          0          0          7 on 2     0
drop, VDD and VSS (copy of analysis)    1.03 and   1.05 and   0.70 and              0.70 and
                                        0.94%      0.94%      0.59%                 0.59%
``ring_clk`` last register              585.9 ps              603.1 ps   600.4 ps   582.8 ps
``clk`` last register                   564.9 ps              570.1 ps              572.5 ps
flat hold at FF, both modes             +2.0 ps    +2.0 ps               +4.7 ps    +4.7 ps
setup, hold in the flow (final)         +51.1,     +51.1,     +90.8,     +12.5,     +85.5,
                                        +5.1 ps    +5.1 ps    +5.0 ps    +5.2 ps    +5.2 ps
======================================  =========  =========  =========  =========  =========

Empty cells were not measured. K11's own checks ran in full and equal K10's, since its
placement and tree are K10's.

S2 is ``make signoff SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record`` on a clean clone of
``e45fc69``, which built the lane and the top byte for byte as L6 and K14. The lane's
run W9 gives SIGNOFF PASS with the figures of W6. The top's run W10 passed the drop
(VDD and VSS within the 1.0% share), routing, LVS and the levels check, and failed two
checks::

    FAIL  slack        43 of 45 items passed, 1656 s
            fail hold/func/TT: -0.000246 ns (at least 0), idx1_rdata[21] to u_router.g_master[1].port_data[21]$_DFFE_PP_/D; 2 of 19578 endpoints miss, by 0.000282 ns in all
    ERROR mutants      0 of 1 items passed, 896 s
            error run: the bench did not start: prlimit: failed to execute .../mutants/bench0/test=workload.sh: Text file busy

The flow timed SS and FF alone, and hold at TT, which sign-off also judges, had no
margin on the index inputs. The top's ECO stage now has a TT scene in both modes, and
its repair brings hold at TT to +5.2 ps, as at FF (K15, on K14's routed database, with
every own check and the copy of the drop analysis as in K14). The mutant run failed
because the sign-off command executed a bench script that was still open for writing.
The same check ran to its end in W8, on the same testbench and RTL.

S3 is the same ``make signoff`` on a clean clone of ``0d81dd5``. It built L6 byte for byte
as the working build, and the lane's run W11 gives SIGNOFF PASS with W6's
figures. The top's run W12 ran its mutants to the end this time (passed), and missed hold
at TT again, now by 0.04 ps::

    FAIL  slack        43 of 45 items passed, 1215 s
            fail hold/func/TT: -3.9e-05 ns (at least 0), idx1_rdata[32] to u_router.g_master[1].port_spare_data[32]$_DFFE_PP_/D; 1 of 19578 endpoints miss, by 3.9e-05 ns in all

The flow had repaired that path to +5.2 ps at TT, and in W10 sign-off read FF 4.4 ps below
the flow's figure on the same inputs. The top's ECO stage now repairs hold to twice the
margin, 10 ps, and K16 holds +11.9 ps at TT and +10.2 ps at FF in the flow. S3 was stopped
after W12's slack check, so W12 has no IR, routing, DRC or levels result, and the own
checks of S3 did not run.

W13 is the top's whole run on K16 (``make signoff-run-dragonera SIGNOFF_CORES=12
SIGNOFF_FLAGS=--record``) in the clone of S3 after ``git pull`` to ``ae2b705``, which
rebuilt the top from its ECO stage and left the lane's files as W11 judged them::

    PASS  slack        45 of 45 items passed, 1256 s
    PASS  ir           2 of 2 items passed, 2421 s
    PASS  routing      6 of 6 items passed, 3726 s
    PASS  drc          3 of 3 items passed, 4267 s
            note: the deck ran on 622 of the die's 3108 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS dragonera: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +85.5 ps and hold +5.0 ps at FF and +7.3 ps at TT, the drop 0.70% on VDD and
0.59% on VSS, power 432.0 mW, mutants 29 of 30 and 17 of 20, and coverage 99.1% of lines
and 98.8% of branches. ``runs/signoff.csv`` holds W11 and W13.

The own checks of L6 and K16 ran in the same clone (``make checks-seed_lane
checks-dragonera check-seed_lane check-dragonera``) and all pass: scan shift of 4 and 36
chains, four-state reset, empty clock-layer reports, every insertion and skew budget
(``clk`` 572.5 ps, ``ring_clk`` 582.8 ps through the hierarchy), SLVT (4.2% and 2.1%),
flat timing in both modes at SS and FF (setup +26.7 ps, hold +7.4 ps), and the floorplan
and scan targets. Y2 is ``make handoff`` there: every view of both levels was built and
read back at SS, TT and FF with every item passing. Q1 is the lane's release run
(``signoff run signoff/seed_lane.toml -D build=build -j 3 --release``) there, after Y2::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS seed_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The closing ``make signoff`` on one clean checkout of the closing commit has not run:
S3 built the lane and the top's stages up to routing from ``0d81dd5``, and only the top's
ECO stage and what follows it changed after that.
It ran later as S4 on ``fe088a9``, recorded in ``release.rst``.

CI trials, ``.ci/run`` on fresh clones with an empty HOME, passed on ``f6633b4`` in 966 s,
on ``0fd6b2f`` in 1,151 s, on ``e45fc69`` in 1,056 s and on ``a75c5c9`` in 1,025 s.
