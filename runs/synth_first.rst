First synthesis and the merge fan-in
====================================

The lane was synthesized once all of its RTL files had bodies, at ``MERGE_FANIN`` 8, 16
and 32, each as a separate run with the parameter given to synthesis
(``make synth-seed_lane SYNTH_PARAMS=MERGE_FANIN=F``) and the RTL left as it was. The
top was synthesized with ``seed_lane`` as a black box, so its figures do not depend on
the fan-in. The four runs read the same RTL files, as their input stamps show. The RTL
was still changing, so a later synthesis gives somewhat different figures. All runs
used ``tools/synth.tcl`` with LVT and RVT cells at SS, the functional constraints and
8 threads.

Cell counts
-----------

Flops are the flip-flop cells. Clock gates, buffers and inverters are counted apart, and
logic is every other standard cell. Area is that of cells and the six SRAMs (4,128 um2 of
it), as synthesis reports it.

=============================== ======== ======== ======== ====== ============ =========== ===========
run                             cells    flops    logic    SRAMs  clock gates  buffers and area (um2)
                                                                               inverters
=============================== ======== ======== ======== ====== ============ =========== ===========
lane, ``MERGE_FANIN`` 8         58,008   14,005   29,645   6      13           14,339      12,519
lane, ``MERGE_FANIN`` 16        72,722   16,965   38,208   6      13           17,530      14,596
lane, ``MERGE_FANIN`` 32        109,387  24,005   59,467   6      13           25,896      19,681
top's own logic                 22,810   7,610    9,421    0      4            5,775       3,627
=============================== ======== ======== ======== ====== ============ =========== ===========

The whole design holds eight lanes and the top's own logic:

=============== ============ ============================================
fan-in          total cells  against the planned 224,000
=============== ============ ============================================
8               486,874      2.2 times
16              604,586      2.7 times
32              897,906      4.0 times
=============== ============ ============================================

The lane's flops by unit, from the register records, show where the size comes from.
Only the merge unit and the hit buffer change with the fan-in.

=================== ======= ======= =======
unit                F = 8   F = 16  F = 32
=================== ======= ======= =======
``u_merge``         3,196   5,004   9,708
``u_hit_buffer``    2,011   3,163   5,499
``u_probe``         2,966   2,966   2,966
``u_minimizer``     2,093   2,093   2,093
``u_ring``          1,490   1,490   1,490
``u_read_input``    1,368   1,368   1,368
``u_vote``          621     621     621
port registers      260     260     260
=================== ======= ======= =======

Fan-in choice
-------------

A fan-in of 8 brings the lane nearest 26,000 cells, at 58,008. It is the low end of the
accepted range, and even there the lane is 2.2 times the estimate, with about 14,000
flops against the planned 5,000. The parameter default in ``rtl/seed_lane.sv`` is still
16. Synthesis does not change it: the default belongs to the RTL, and the Makefile does
not override it. At 16 the sign-off size check still passes, with 72,124 logic cells
(buffers and ties aside) against its bound of 78,000, 1.5 times the planned 52,000.
At 32 the lane would exceed that bound.

Timing estimate
---------------

The lane misses the clock by synthesis' own estimate of the layout at every fan-in
(103 ps at 16). The worst paths start at lane ports that the logic reads without a
register. ``ireq_ready`` heads the core clock's list, against the 650 ps outside delay of
the lane budget, and ``ring_rst_n`` that of the ring clock, against 5 ns::

   Endpoint u_probe.list_count[2]$_SDFF_PP0_/D, slack -216.3836   Startpoint ireq_ready
   Path from ring_rst_n to u_ring.snapshot[259]$_SDFF_PP0_/D: starts at 4784.071,
   arrives at 4946.720, is needed at 4843.323, slack -103.396

The first line is from the timing with ideal clocks and wires by fanout, the second from
the estimate. The top meets the clock by the estimate (5 ps to spare), and its worst
path with ideal clocks (-32 ps) runs from ``cand_ready`` into the collector.

Placement at fan-in 16
----------------------

The fan-in 16 netlist was taken through the lane's floorplan, scan swap, power grid and
placement with ``make place-seed_lane``, as CI does. The placement summary reads::

   wns_ps 7.3
   tns_ps 0.0
   cells 85508
   slvt_pct 4.3
   core_area_um2 32767.0
   utilization_pct 51.7

At 52% the lane core is 32,767 um2, against the 15,200 um2 of the plan. The placed
netlist, with 16,965 scan flops on four chains, was proved equal to the RTL in
functional mode by ``make equiv-seed_lane``.

A trial of ``.ci/run`` on a copy of the working tree, taken before these runs and so on
slightly older RTL, ran every CI step in 14 min 46 s. ``signoff run --early`` passed
lock, sdc, constrained and exceptions on the placed lane and the synthesized top
(SIGNOFF PARTIAL), and the floorplan and scan check passed all of its items. The lane
bench failed one run there (``test=merge_rate``), so that trial ended with a failure.

What was not checked
--------------------

The synthesis figures are estimates, with the SRAM's typical-only view, and the
placement slack rests on estimated wires. No bench ran on these netlists, and the fan-in
8 and 32 runs were not placed. The count by unit comes from register names, so
registers that synthesis moved between units would be counted where their names put
them.
