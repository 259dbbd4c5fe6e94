First routed layouts of both levels
===================================

Both levels were taken from placement through the clock tree, routing, the routed
repair stage and the final views with ``make gds-LEVEL`` and ``make abstract-seed_lane``
in a build folder of its own, 8 threads a run. The lane of every run below is
built from the same RTL and synthesized netlist (68,788 cells placed in R4). Slack is
the layout tool's, with every mode timed at SS with the long-life grade and at FF
without the ageing derate (``flow/scripts/load.tcl``, ``open_scenes``). Setup is
quoted at SS and hold at FF unless a line says otherwise.

Runs
----

====== ====================================================================================
run    change
====== ====================================================================================
R0     the lane flow as first written: clock tree with SLVT buffers, global and detailed
       route, routed repair, fill, extraction and GDS
R1     one site between the back-to-back hit-buffer SRAM pairs
R2     buffers on every lane port and repair of the constant scan-enable tree (stopped
       during routing, taken into R3)
R3     lane pins 0.24 um long, with M2 and M4 kept out of the pin margin
R4     lane pins kept out of the M5 strap columns
R5     the scan-enable tree's buffers and inverters sized to x8, final lane of this record
T1     the top flow as first written, on the lane views of R1
T2     a trunk buffer at the north edge, trunk nets at twice the width and spacing,
       lane pins levelled, hold repair on the held port nets
T3     hold repair on the held input nets only
T4     lane abstract with 1 um of edge detail
T5     lane views of R4 (edge detail unmerged, the pins' own wires left out), a buffer
       on every top port inside its fence
T6     lane columns on a 0.432 um grid
T7     pins at the strip's ends on M4 only, a root buffer for each H-tree half
T8     one root buffer ahead of the two half buffers
T9     T8 on the lane views of R5, final top of this record
====== ====================================================================================

The pictures ``doc/images/seed_lane_routed.png`` and ``doc/images/dragonera_routed.png``
are of R5 and T9, drawn by ``make picture-routed-LEVEL``.

The lane
--------

R0 routed with one router violation, an M4 spacing fault between ``g_sram[1]`` and
``g_sram[2]``::

   violation type: Metal Spacing
   	srcs: inst:u_hit_buffer.g_sram\[1\].u_sram.u_ram inst:u_hit_buffer.g_sram\[2\].u_sram.u_ram
   	bbox = (208.9060, 69.1200) - (208.9260, 111.1200) on Layer M4

The SRAM's obstruction covers M1 to M4 over the whole macro, and the rounding of each
slot to whole sites left 20 nm between the two pairs that stand back to back. R1 leaves
one site between them (``flow/scripts/floorplan.tcl``) and routed clean.

The clock tree was first built with the kit's RVT buffers, which reached 297 ps of
insertion delay at SS against the lane's 250 ps. LVT buffers reached 249 ps in a
scratch trial and SLVT buffers 211 ps, so the tree uses SLVT buffers. The builder puts
each SRAM clock pin on a leaf buffer of its own below the register tree's fifth level,
and the six SRAM clock pins arrive within 5 ps of one another (``cts/block_clocks.rpt``).

A sign-off run of R1 limited to timing (``--only slack,electrical,clocks,crossings,corners,parasitics``)
passed slack at every mode and corner, but electrical failed::

   fail slew/func/SS: 297 pins over; worst rebuffer760/A 0.2975 ns (at most 0.12)
   fail port_buffers: 120 ports meet logic with no buffer or pad between: cand_ready, ...

The slews are on the scan-enable tree, which is constant in both modes, so repair left
it alone. From R2 on, ``repair_design`` runs with ``-case_ports`` so as to reach that tree,
and ``buffer_ports`` puts a buffer on every lane port before the timed placement (408
inputs and 184 outputs in R4).

R3 and R4 come from the top (below), whose router found no access to the lane's pins.
The pins became 0.24 um long, with M2 and M4 closed below the core in the lane, and R3
left 71 router violations where a pin stood under an M5 strap pair::

   violation type: Corner Spacing
   	srcs: net:read_data[35] net:VSS
   	bbox = (38.0400, 0.2400) - (38.0400, 0.2470) on Layer M5

R4 keeps every pin 0.25 um clear of the strap pairs (``LANE_M5_STRAPS``) and routed
without violation.

The whole sign-off run of R4 (below) still found 304 scan-enable pins over the slew
limit at SS, behind ``INVx1`` and ``BUFx2`` cells that repair had put into the tree with up
to 23 loads each. The layout tool reports no slew on a net under case analysis, so its
repairs do not see these misses. R5 sizes every buffer and inverter of the scan-enable tree to
x8 after each hold repair (``strengthen_port_tree`` in ``flow/scripts/load.tcl``), 1,360
cells at the clock tree stage.

============================================ ============ ============ ============ ============
figure                                       R1           R3           R4           R5
============================================ ============ ============ ============ ============
placed WNS (ps)                              +23.6        +26.9        +27.3        +27.3
insertion delay by the tree builder (ps)     210 to 218   208 to 218   208 to 218   208 to 218
skew by the tree builder (ps)                7.9          10.1         10.1         10.1
WNS at global route (ps)                     +8.0         +14.5        +13.1        +12.1
routed WNS at SS (ps)                        +10.1                     +18.2        +16.7
routed hold at FF (ps)                       +5.3                      +7.7         +7.7
router violations                            0            71           0            0
cells placed                                 68,214       68,763       68,788       68,788
cell and macro area (um2)                                              14,809       14,907
============================================ ============ ============ ============ ============

R5 starts from the placement of R4.

The top
-------

T1 hung the lane clock pins on the taps of the H-tree and let the tree builder balance
the top's registers against the lanes' insertion delay from their timing views. The
lane pins then arrived at 320 to 347 ps at SS (late, derated), over the 300 ps budget,
with 27 ps between lanes, and hold repair left 1,164 port registers failing, by up to
29.4 ps at SS and 7.9 ps at FF::

   Endpoint: u_router.g_master[0].port_data[160]$_DFF_P_
    312.3  312.3   clock network delay (propagated)
    350.5  350.5   clock network delay (propagated)
            -7.9   slack (VIOLATED)

The top's long insertion puts about 35 ps of OCV derate between a port register and the
mean arrival that the input delays count from, and the port nets are kept from repair,
so no hold buffer could go in. T2 lets hold repair reach these nets
(``with_port_nets_free``), adds a buffer at the north end of the trunk, which had been
driven by the port alone, and gives the trunk nets twice the width and spacing. The trunk
then reached its taps at 219 ps instead of 274 ps. The lane pins arrived at 265 to
278 ps, and ``level_lane_pins`` moved the two pins of column 0, one buffer later than the
rest, up a level (12.9 ps spread). A ``repair_clock_tree`` pass was also meant to bring
the ring station's gated ``hold`` registers, about 80 ps later than the other top
registers, into line. It had done so in a scratch session on a repaired database, but in
the flow it changed no cell in any run, so it was taken out. T2 stopped at the
global-route check with -33.1 ps,
because hold repair had put a ``BUFx2`` at the driver of the 113 um net of
``idx0_araddr[18]`` (408 ps slew). T3 frees only the input nets and reached +86.5 ps at
global route.

Detailed routing of T3 stopped at once::

   [ERROR DRT-0073] No access point for u_lane2/cand_ready (seed_lane). 2858 pins have none

The abstract closed every layer of the lane, the pins included. An abstract with 1 um of
edge detail (T4) still merged the shapes near the edge over the pins (2,650 pins without
access). The abstract is now written unmerged, and each obstruction shape that lies on a
pin, which is the pin's own wire, is left out. With 37 nm pins that still left too little
room, hence R3 and R4.

T5 routed with access to every pin but left 2,005 router violations, all within 0.3 um
of the lanes' pin edges in columns 1 to 3, mostly on M3, M5 and M6 (``RightWayOnGridOnly``,
``Cut Short``, ``Lef58EolKeepOut``). The lane's pins stand on its own tracks, and a column
pitch of 265.194 um put them off the top's M3 and M5 grids. T6 rounds the column pitch
down to 264.816 um, a multiple of both pitches and of the site, so the channels are
11.610 um wide.

T6 left 7 router violations, all at the scan pins of the strip's west and east ends,
which stood on M6 under the M6 straps::

   violation type: Short
   	srcs: net:scan_in[3] net:VSS
   	bbox = (0.0000, 151.8080) - (0.0830, 151.8400) on Layer M6

The routed repair stage (``flow/scripts/eco.tcl``) found hold at -6.8 ps on the extracted
wires of T6 and repaired it to +5.1 ps, and the extraction of the final stage reported
these shorts as faults of the layout. T7 lays the end pins on M4 alone and routed without
violation. T6 also broke the 60 ps clock slew limit at the repeaters of the H-tree
(61.2 ps), where one root drove both halves, and T7 at the two half roots (63.4 ps), where
the M7 trunk drove both. T8 puts the single root back ahead of a buffer for each half,
and had no slew over a limit. T9, the same scripts on the lane views of R5, ended with
one clock pin over the limit, ``clk_tap_1/A`` at 61.5 ps, where the branch buffer drives
the taps of columns 0 and 1 over about 130 um each. The added stage brought the lane pins
of T9 to 288 to 300 ps on extracted wires, against the 300 ps budget.

============================================ ============ ============ ============ ============
figure                                       T1           T5           T7           T9
============================================ ============ ============ ============ ============
lane pins, late arrival at the tree (ps)     320 to 347   266 to 271   259 to 262   280 to 285
spread between lane pins at the tree (ps)    26.8         4.6          2.2          4.5
lane pins, late arrival when extracted (ps)                            274 to 281   288 to 300
WNS at global route (ps)                                  58.6         85.1         89.9
router violations                                         2,005        0            0
routed WNS at SS, after repair (ps)                       72.6         93.2         101.3
routed hold at FF, after repair (ps)                      7.3          5.5          5.1
clock pins over the 60 ps slew limit at SS                             2            1
cell and macro area (um2)                                              232,061      232,183
============================================ ============ ============ ============ ============

Lane pin arrivals are at SS with the late derate, at the clock tree on placement
parasitics and in the final stage on extracted wires.

Sign-off
--------

A whole ``signoff run signoff/seed_lane.toml`` on R4 (``-j 4``, 47 minutes) ended in
SIGNOFF FAIL. Every layout, timing and deck check passed on its own items: placement,
macros, grid, routing (0 router violations), antenna (the kit has no rules), IR drop,
DRC, LVS, corners, parasitics, slack, clocks, sdc, constrained, exceptions, equiv, rtl,
structure and crossings. Each of these failed only on its row in ``signoff/pending``,
which no longer covers a failure. The figures of that run:

=================================== ==============
figure                              R4
=================================== ==============
setup slack, func at SS (ps)        +19.7
hold slack, func at FF (ps)         +7.3
hold slack, func at TT (ps)         +12.8
mean clock arrival, clk at SS (ps)  195
clock skew (ps)                     15.1
clock slew (ps)                     35.8
static IR drop                      0.46% (3.2 mV)
power (mW)                          46.2
DRC violations                      0
utilization                         52.7%
=================================== ==============

What it failed on:

- bench: 7 of the 12 lane runs break the burst-pacing rule, as listed in
  ``signoff/pending``. gatesim fails the same 7 runs on the synthesized and the final
  netlist from every start, and mutants cannot run while the bench fails.
- electrical: 304 scan-enable pins over the slew limit at SS, 117 at TT and 24 at FF.
  R5 mends this. A run of R5 limited to slack, electrical, clocks and crossings passed
  all four, apart from their rows in ``signoff/pending``.
- record: ``runs/signoff.csv`` has no row for the lane yet.
- coverage is open until RTL freeze.

No whole run was made on R5, so its DRC, LVS, IR drop and the functional checks rest on
R4, whose layout R5 changes only in the sizes of the scan-enable cells and the routes
that follow from them.

A whole ``signoff run signoff/dragonera.toml`` on T9 followed the lane's run. Slack
passed at every mode and corner, timed with the lane's views as given: setup +96.7 ps
in functional mode at SS, hold +7.0 ps at FF, and in scan shift hold +1.3 ps at FF.
Port buffers, size, design, placement, grid, macros, parasitics, corners, clocks, sdc,
constrained, exceptions, equiv and rtl passed on their items. It failed on these:

- electrical: 16 pins over the 120 ps slew limit at SS, all on constant index outputs
  (``idx0_arlen[7:4]``, ``idx1_arlen[7:3]``, ``idx*_arsize``, ``idx*_arburst``), up to
  129 ps on ``idx1_arburst[0]``. ``buffer_ports`` leaves constant ports out, so a tie
  cell drives each 113 um wire across a lane.
- crossings: the reset entry fails because the check traces the raw ``ring_rst_n`` to
  ``u_ring.apply_request`` and other ring-clock registers, as if it reached them around
  ``reset_sync``. Whether it follows the ``test_mode`` bypass, which case analysis holds at 0
  in functional mode, was not found out.
- structure: the upper five bits of ``idx0_arlen`` and ``idx1_arlen`` are constant outputs
  that no ``[[allow]]`` entry listed. ``signoff/dragonera.toml`` now lists them with their
  reason, and no run has read that entry yet.
- bench, gatesim, mutants and coverage: the workload gives 6,482 merged hits per
  1,000 cycles against 7,600, as listed in ``signoff/pending``. Power and IR drop take
  their activity from that workload and were not judged.
- lvs: the four lanes in MX stood one lane height too low in the GDS, because the merge
  flipped each block about its empty FOREIGN cell. ``flow/scripts/gds.py`` now places
  every block from its DEF place, orientation and LEF size. A run limited to LVS on the
  GDS merged that way found every cell in its place, but 6 shorts::

     fail shorts: 6 shorts: VDD to VSS to _06705_ to _06721_, cand_data[92] to net15309,
     _07038_ to idx0_rdata[19], _07044_ to idx0_rdata[202], _07041_ to net144 and 1 more

  Where they lie was not traced. The router reported no violation, so they are likely
  where the abstract shows less than the lane holds, near the lanes' pins.

The run was stopped after 56 minutes, with its routing check and its DRC (47 of some
800 windows, on the GDS with the misplaced lanes) unfinished, because the DRC of the
whole top would have run past the time left for this work.

What is open
------------

- No whole sign-off run has finished on the final lane (R5) or on a top with the mended
  GDS. The top's DRC and its routing check have no result, and its LVS found 6 shorts.
- The lane pins of T9 arrive at up to 300 ps at SS on extracted wires, at the edge of
  the 300 ps budget, and ``clk_tap_1/A`` has 61.5 ps of slew against 60.
- The ring station's gated ``hold`` registers at the top are clocked about 80 ps later
  than the other top registers, over the 40 ps allowed between top and lane registers.
- The constant index outputs need a buffer of their own, and the top's reset crossing
  entry needs its failure explained.
- The lane's apply acknowledge is decoded from ``apply_state`` in front of its
  ``sync_cell``, so the crossing check takes it on its written reason alone.
- The scripts lost an unused ``repair_clock_tree`` call and a report after T9 and R5,
  and were not run again since.

