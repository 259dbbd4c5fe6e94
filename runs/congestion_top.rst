Congestion at the top's index pins
==================================

The top placed with positive slack, but its global route overflowed at the south index
pins. The runs below took the top from the flow as it stood to a global route without
overflow. Each was made with ``make place-dragonera`` and ``make groute-dragonera`` in a
build folder of its own (``BUILD=...``), 8 threads. G1 to G8 ran on the RTL of commit
8b0603a. The probe change of ca8ef3d then widened the lane from 253.206 to 254.826 um,
and G9, G10 and H1 ran on that RTL. H1 is the flow as it stood, with the global-route check
of this record added, in a second build folder, so that the final run has a starting
point on the same RTL. On ca8ef3d the lane
placed at +47.6 ps, and ``make groute-seed_lane`` found no overflow in it.

Slack is the layout tool's placed slack at SS with ideal clocks, the long-life derates
and 30 ps of setup uncertainty. Overflow is the total of the router's final congestion
report for the placed top on M2 to M7.

Runs
----

====== ============================================================================
run    change
====== ============================================================================
G1     the flow as it stood
G2     port-register fences in the spine in front of their pins, one for each index
       master and one for the host side
G3     port nets of the centre groups kept from repair
G4     north and south pins kept off the M7 straps, centre groups widened for them
G5     routing obstructions on M2 to M6 between the lanes and the long edges
G6     pins four tracks apart
G7     pins laid again after the first global placement (tried and taken back)
G8     G6 with each fenced cell on a port net moved to its pin's column after
       global placement
G9     G8 on the RTL of ca8ef3d
G10    four tracks between a pin and a strap instead of two, final run of this record
H1     the flow as it stood, on the RTL of ca8ef3d
====== ============================================================================

Cause
-----

The 636 index pins stand on M7 at the south edge, ``idx0`` from 441.0 to 523.4 um and
``idx1`` from 525.4 to 607.8 um in G1, over lanes 3 and 5 and the centre channel. Their
port registers were fenced in the channel from the die edge up to 78.8 um. A lane
blocks M2 to M6, so every index net turned along the 0.54 um strip below the lane to
reach the channel. G1 ended with 34,900 tracks of overflow::

   Total         15467554       1671579           10.81%             9 /  3 / 34900
   [INFO GRT-9011] Tightest area (530.1, 4.6) (532.4, 6.8) um: 643% of what detailed
   routing can fill; 3.8% of the die is above 100%.

Of the 10,278 crowded gcell edges listed, 9,708 lie over the south lanes, 320 in the
south end of the centre channel and 238 over the north lanes at the host pins. Index
nets make 74% of the net entries on those edges. The layout picture showed the channel
packed with fenced cells from both die edges.

Moving the fences into the spine (G2) changed nothing, because the slew repair put a
buffer next to each port pin. No cell can stand over a lane, so the legalizer moved
these buffers into the channel, and the nets turned along the die edge as before. For
example, ``idx1_rdata[100]`` ran from its pin at x 597.9 um to ``load_slew23045`` at
(526.2, 1.9) um. Further causes were found in turn:

1. With the port nets kept from repair (G3), 5 tracks of overflow were left, one net
   each. Three of these pins stood under an M7 strap, so the net had to step sideways
   over the lane. The pin of ``idx0_rdata[46]`` at x 460.544 um lies under the lane
   grid's VSS strap from 460.322 to 460.866 um. The other two pins were not explained.
   In the placed layout of P10, 105 of the 947 M7 pins stand under a strap, or within
   32 nm of one, that reaches their edge.
2. With the pins clear of the straps (G4), no overflow was left, but 372 of the 897 port
   nets ran their horizontal leg along the strip between the lane and the die edge,
   which the router counts as free. The tightest area was there (137%).
3. With that strip closed by routing obstructions (G5), 8 nets still overflowed there by
   one track each. The pins stood four or five to a gcell, because ``place_pins`` takes
   every second track by default, while the groups had been sized for four tracks a pin.
4. The placed slack of G5 fell to -1.9 ps on ``rst_n`` to ``column_rst_n[2]``, a path
   that had +241.7 ps in G4 and runs through 20 repair buffers. The runs do not show
   why it moved. In G6 it is not among the paths below +121.0 ps.
5. G6 routed without overflow, but the placer had left some index registers up to
   93 um along the spine from their pins. On the global route's parasitics, 172 pins
   on the port nets, which repair may not touch, broke the 120 ps slew limit. The worst
   was ``u_router.g_master[1].port_data[117]`` at 272.6 ps.
6. On the wider lane (G9), one track overflowed again. The pin of ``idx0_rdata[163]``
   stood 134 nm from the lane grid's VSS strap at 472.742 um, in the same gcell, and its
   net stepped sideways over the lane.

Fix
---

The changes of G10 are these:

- ``flow/scripts/port_fence.tcl`` fences the port registers of ``idx0``, ``idx1`` and
  the host side (``reads_*``, ``cand_*``) at the spine edge that faces their pins,
  across the span of the placed pins, with the height that twice their area needs at
  the placement density. A cell that serves two groups stays free (8 cells, among them
  the reset registers that open the ports). The 897 port nets of these groups are
  marked do-not-touch, so that repair adds no buffer that the legalizer would carry off
  the lane. After the timing-driven global placement, ``align_port_cells`` moves each
  of the 1,021 fenced cells on these nets to the column of its pin, and legalization
  follows.
- ``flow/scripts/floorplan.tcl`` places routing obstructions on M2 to M6 over the strips
  between each lane and the long edge, keeps the north and south pins four tracks clear
  of every M7 strap pair (100 intervals on each edge), widens the centre groups by the
  share of the edge that the straps take, and spaces all pins four tracks apart.
- ``flow/dragonera.mk`` holds the M7 strap pairs once (``M7_STRAPS``), for
  ``flow/scripts/pdn.tcl`` and the pin placement. ``flow/scripts/settings.tcl`` now reads
  setting names with digits.
- ``flow/scripts/groute_check.tcl`` with ``make groute-LEVEL`` routes a placed level
  globally, sums the congestion report by direction and bus in ``place/groute.rpt``,
  reports the slews on the routes' own parasitics in ``place/groute_limits.rpt``, and
  fails on any crowded edge. It failed on G1 (10,278 crowded edges), G2, G3, G5, G9 and
  H1, and passed on the lane, G4, G6, G7, G8 and G10.

G10 routed without overflow::

   Total         15541068       1354300            8.71%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (465.1, 116.3) (467.4, 118.6) um: 118% of what
   detailed routing can fill; 0.4% of the die is above 100%.
   groute: PASS, no crowded gcell edge

None of the 947 M7 pins of G10 stands under a strap or within 32 nm of one.
``make check-dragonera`` passed all 13 items on G10, and the scripts as they stand
placed it a second time with the same figures. ``make check-seed_lane`` passed all 14
items on the lane of ca8ef3d, and ``make check-floorplan-bad`` failed on the signal
layers, as it must.

Before and after
----------------

Both runs are on the RTL of ca8ef3d:

=============================================== ============== ==============
figure                                          H1             G10
=============================================== ============== ==============
placed WNS (ps)                                 +84.3          +125.0
placed TNS (ps)                                 0              0
overflow (tracks)                               34,339         0
crowded gcell edges listed                      10,228         0
share of the die above 100%                     3.8%           0.4%
global-route wire length (um)                   1,055,256      853,641
WNS on global-route parasitics (ps)             -124.3         +113.7
slew violations, placement estimate             0              1,026
slew violations, global-route parasitics        1,879          381
cells                                           40,249         36,086
cell area (um2)                                 5,851.0        5,559.6
=============================================== ============== ==============

The other runs gave:

====== ========= ========== =========== =================== ===================
run    WNS (ps)  TNS (ps)   overflow    slew, placement     slew, global route
====== ========= ========== =========== =================== ===================
G1     +76.7     0          34,900      0                   1,152
G2     -4.1      -5.6       35,539      0                   974
G3     +167.5    0          5           1,026               538
G4     +101.7    0          0           1,026               629
G5     -1.9      -1.9       8           1,026               472
G6     +121.0    0          0           1,030               428
G7     +88.3     0          0           1,033               207
G8     +108.7    0          0           1,026               384
G9     +92.0     0          1           1,026               31
====== ========= ========== =========== =================== ===================

G7 laid the pins again after the first global placement, in front of the registers of
that pass. The placed slack fell to +88.3 ps and that on the global route's parasitics
from +122.2 to +58.8 ps. The pins over the slew limit there that belong to a port or a
port register rose from 133 to 180, so the change was taken back. G8 brought the
port-net pins over the limit on the global route's parasitics from 172 (G6) to 12.

What is open
------------

- Every one of the 1,026 slew violations of the placement estimate in G10 is on a port
  net that is kept from repair. The estimate prices the 113 um of M7 across a lane at
  the average wire. On the global route's parasitics, 15 pins on these nets exceed
  120 ps. The worst is ``cand_valid`` at 178.3 ps.
- The other 366 pins over the limit on the global route's parasitics pass in the
  placement estimate and are left to later repair. Among them are the 8 lanes'
  ``test_mode`` pins, at up to 2.35 ns (3.1 ns in G1). The ``test_mode`` net is held by
  case analysis in functional mode and is never repaired, but it counts in scan shift.
  How many of these pins fail varies widely from run to run (31 in G9, 381 in G10).
- The tightest area of G10 (118%) lies in the ``idx0`` fence band. No detailed route
  has been run, so whether the fence bands and the pin columns route clean is not known.
- The four-track margin to the straps rests on one failing pin (G9). The router's
  gcells are not aligned to the straps, so another lane size can still put a pin in a
  gcell with little M7 left. ``make groute-dragonera`` will show it.
- Hold was not timed. ``signoff run --early``, the equivalence check and the pictures
  in ``doc/images`` were not rerun on these layouts.
