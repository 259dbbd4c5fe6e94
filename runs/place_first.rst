First placement of both levels
==============================

Both levels were taken to placement at ``MERGE_FANIN`` 8, the lane's new default,
with ``make place-dragonera`` in a build folder of its own (``BUILD=...``), 8 threads
for synthesis and layout. That target builds the lane, writes its views for the top and
then places the top. The RTL of several units changed between runs, and the content
stamps resynthesized both levels four times (before P4, P8, P9 and P10). Each figure
below names the run that gave it. Slack is the layout tool's placed slack at SS with
ideal clocks, the long-life derates and 30 ps of setup uncertainty.

Runs
----

====== ============================================================================
run    change
====== ============================================================================
P1     the flow as it stood
P2     lane scan pins over their own lane column, placement blockages over the
       lanes, new cells in a fence joined to its group, setup repair after placement
P3     lane scan pins in the channel or spine end beside the lane's own pins
P4     fences sized from their cells (stopped by a script error, top not placed)
P5     P4 mended: fences at the pin end of the centre channel, sized from their cells
P6     cells left on a blockage joined to a fence when that is the nearest free place
P7     fences moved to the spine end of the channel (tried and taken back)
P8     fences at the pin end again, new RTL
P9     a second ``repair_design`` after the last legalization
P10    new RTL, final run of this record
====== ============================================================================

The lane
--------

The lane met the clock at every run. In P1 it placed at +8.6 ps::

   wns_ps 8.6
   tns_ps 0.0
   cells 67409

To confirm that the grade is applied, the late cell derate of P1 was set to 1.0 in a
scratch session, and the worst slack rose from +8.6 ps to +44.1 ps, so the 4% ageing
and 5% OCV are in the reports. All 14,011 flops are SDFH scan flops (14,042 in P10),
``check_setup`` reports nothing, and ``report_checks -unconstrained`` lists no endpoint.
The enables of all 13 clock gates are timed (the worst has 547 ps to spare). No path
from ``rst_n`` or ``ring_rst_n`` is among the worst any more, now that the lane
registers its reset and drives ``ring_in_ready`` from a flop.

Setup repair after placement (P2) raised the lane to +31.5 ps. In P10 the ten worst
paths all start at ``ireq_ready`` and end in the probe's list queue and burst
registers::

   Startpoint: ireq_ready (input port clocked by clk)
   Endpoint: u_probe.list_beats_q[0][3]$_DFFE_PP_
      650.0  650.0 v input external delay
     ...
                              24.0   slack (MET)

``ireq_ready`` is read without a register in ``rtl/probe_unit.sv``. It enters
``port_free = !ireq_valid || ireq_ready`` and ``send_key = port_free && burst_valid``,
which feed ``burst_take``, ``take_commit`` and ``list_push``, the write enable of
``list_index``, ``list_beats_q`` and ``list_stamp``. The path meets the clock by 24 ps
with ideal clocks, so the clock tree's skew can still break it.

The top
-------

P1 placed the top at -16.4 ps with 625 slew violations::

   wns_ps -16.4
   tns_ps -100.7
   max displacement          112.1 u

The 16 failing paths ran from ``u_distributor.skid_valid`` through a buffer tree to
bits of ``u_distributor.main_beat`` and ``skid_beat``, registers that are fenced in the
channel. A scratch trial with the first fix below alone met them. The slew violations
were on the response router's ``port_data`` registers, the distributor's ``skid_beat``
registers and the lane scan ports. Three causes were found:

1. The port registers are fenced in the centre channel. Buffers that timed placement and
   repair add join no group, and the legalizer moves every cell that is not a member out
   of a fence. The buffers of the fenced nets ended at the spine edge, up to 112 um from
   their nets. Each step that adds cells is now followed by ``join_fences`` in
   ``flow/scripts/place.tcl``, which adds a new cell to the fence that holds it. From P6
   it also adds a cell left on a lane's blockage when that fence is the nearest free
   place in its row, because the legalizer would otherwise take it past the fence.
2. Each lane's scan ports stood on the die edge over the lane, offset from the lane's
   own scan pins. No buffer can stand over a lane, so each net ran 112 um unbuffered and,
   where the pin was offset, along the spine and back over the lane (about 300 um). From
   P3 the scan inputs of a lane stand in the channel or the spine end west of it and its
   scan outputs east of it, beside the lane's own scan pins. The slew of a 112 um net
   over a lane cannot meet 120 ps on the average wire of the estimate, whatever drives it.
3. Legalization still moves repair buffers off the lanes, up to 112 um in P10. A second
   ``repair_design`` on the legal places (P9) cleared the last 58 slew violations of P8
   at no cost in slack.

Placement blockages now cover each lane and its keep-out. The runs do not show what
they add on their own, because the legalizer moved buffers off the lanes in P2 as far
as in P1. Setup repair after placement (P2) gives the margin that the clock tree and
the routes will take.

Fences at the spine end of the channel (P7) were tried for the congestion below. They
raised the slew violations from 0 to 70, because every port net then crossed a lane
unbuffered, and lowered the overflow only from 65,282 to 57,648, so they were taken
back in P8.

Before and after, at SS with ideal clocks:

============================ ============= ============= ============= =============
figure                       lane, P1      lane, P10     top, P1       top, P10
============================ ============= ============= ============= =============
WNS (ps)                     +8.6          +24.0         -16.4         +108.3
TNS (ps)                     0             0             -100.7        0
slew violations              0             0             625           0
capacitance violations       0             0             0             0
cells                        67,409        67,726        38,230        39,344
utilization (%)              51.7          51.5          83.5          83.6
============================ ============= ============= ============= =============

The worst top path of P10 runs from ``u_router.g_master[0].port_valid`` in the memory
fence to ``u_ring.counter[4][8]`` (+108.3 ps), through six buffers (about 350 ps).
The only ports without an input delay are ``rst_n`` and ``ring_rst_n``, which the
constraints bound by ``set_max_delay`` in functional mode.

Congestion
----------

A global route of the placed top (M2 to M7) was run in a scratch session after P6, P7,
P9 and P10. P10 ended with an overflow of 62,305 tracks::

   Total         15467893       1650041           10.67%            21 /  6 / 62305
   [INFO GRT-9011] Tightest area (530.1, 3.4) (532.4, 5.7) um: 1780% of what detailed
   routing can fill; 4.7% of the die is above 100%.

Of the 10,601 crowded gcell edges that the congestion report lists, none is in the
spine. 9,650 lie over lanes 3 and 5 near the south edge, 756 in the centre channel, 183
in the rows along the die edge and 12 over the north lanes. Of the nets named there, 71%
are index port nets, most of them ``idx0_rdata`` and ``idx1_rdata``, and 26% are
buffered nets that were not traced further. The index pins stand up to 70 um either
side of the channel, over lanes 3 and 5, and their nets turn into the channel to the
fenced port registers. The lane's abstract leaves no horizontal track over a lane, so
that turn has nowhere to go. The host pins span 35 um either side and show little
overflow. The index pins need to
reach the spine on M7 over the lanes, with their port registers in the spine, and the
pin groups and fences must change for it. That is not done yet.

Sign-off
--------

``signoff run --early`` on the placed DEF of P9 and of P10 passed lock, placement (taps),
sdc, constrained and exceptions at both levels (SIGNOFF PARTIAL). On P10 the top took
2.5 minutes and the lane 6. ``make check-seed_lane check-dragonera`` passed all 14 lane
and 13 top items on P10, and ``make check-floorplan-bad`` failed on the signal layers,
as it must. The scripts as they stand placed P10 again from its power-grid databases
with the same figures. ``make equiv-seed_lane`` proved the placed lane of P10, setup
repair included, equal to its RTL in functional mode (21 s). The pictures in ``doc/images``
are of P10, drawn by ``make doc-pictures``.

The check script read its results folder from ``flow/seed_lane.mk`` (``build/seed_lane``)
whatever ``BUILD`` was, and the lane's abstract for the top from there too.
``flow/scripts/settings.tcl`` now lets the environment win over a ``?=`` assignment, as
make does, so the check and the pictures follow ``BUILD``.

What was not checked
--------------------

Hold was not timed, because placement loads the slow corner alone and the clocks are
ideal. The slews rest on the estimate's average wire, and the congestion on a global
route that was not saved with the layout. The lane's own global route (P10) ended
without overflow. No detailed route, DRC or clock tree exists yet. The lane's placed
figures of P3, P4, P5 and P7 were not read. The effect of the blockages was not
measured apart from the other changes of P2.
