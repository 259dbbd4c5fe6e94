# Dragonera-SLU

Dragonera-SLU is the k-mer seed lookup and voting engine of a sequencing accelerator.
Reads arrive as 2-bit bases on a 128-bit AXI4-Stream. The top level, `dragonera`, deals
them to eight copies of one hardened lane, `seed_lane`. Each lane extracts minimizers,
looks their buckets up in a two-array index held in HBM (through a 512-entry bucket
cache), merges the returned position lists in diagonal order through a ping-pong hit
buffer, and votes on the diagonals to emit candidate loci on a 128-bit link. The block
targets ASAP7 at 1.0 GHz at the slow corner under a ten-year long-life grade, with 48
SRAM macros.

![Routed top level (run K4): eight lanes in two rows around the spine](doc/images/dragonera_routed.png)

## Status

The lane is signed off. `make signoff` on a clean clone (run S1) gave SIGNOFF PASS for
`seed_lane` in its whole run W6, and every own check of the lane passes (L6). The top is
not signed off. Its layout K8 (commit `0fd6b2f`) passed 28 checks of its whole run W8,
among them slack at every corner of both modes (setup +53.0 ps, hold +0.4 ps), the drop
analysis (0.96%), routing with no marker, LVS and the levels check. It failed DRC on one
rule: the strap pairs over the middle of each lane are 1.632 um wide, and M7 may be at
most 640 nm across (M7.W.2, 12 markers). Every own check of K8 passes but one: `ring_clk`
reaches the registers of the top's ring station behind its snapshot gate at 603.6 ps, 3.6 ps over the 600 ps through the hierarchy. Both items stand
in `signoff/pending` with their causes.

This pass closed, on K8: the router leaves no marker at the lane pins (the lanes keep a
band along their pin edge for their pins alone), the clock-layer report is empty at both
levels, flat timing of the top with its lanes passes in both modes at SS and FF, the
clock budgets are split by clock from the measured lane, and the static drop at the top
is under its 1.0% share with a strap pair over the middle of each lane (whose width is
the DRC item above). Their causes and fixes are in `runs/route_third.rst`.

RTL freeze: the RTL is frozen at commit `6dc090f`. One change followed, with its reason
from a report: `reset_sync`'s bypass became a kit AND-OR cell in `01b52b8`, because
synthesis mapped the multiplexer with a consensus term through which the raw reset
reached the registers, and the crossing check failed the top's reset entry. The frozen
lane die is 267.786 x 118.800 um (31,813 um2, core 31,668 um2 at 52.0% utilization), and
the top's strip is 1,106.298 x 278.910 um (308,558 um2, 3.97:1), derived in
`doc/plan.rst` under "Sizes and floorplan".

The runs behind the figures are rows of `runs/README.rst`, recorded in
`runs/route_third.rst`. L6 is the lane of commit `4e3d714` and later, and K8 the top of
commit `0fd6b2f`; a clean clone built both, byte for byte the same as the working builds.
S1 is `make signoff` on a clean clone of `5412884` (the lane's whole run W6, the top's
whole run W7 on K4, and the own checks of L6 and K4). W8 is the top's whole run on K8 in
the same clone after `git pull` to `0fd6b2f`, with the own checks of K8. H1 is
`make handoff` on K8. "CI trial" is `.ci/run` on a fresh clone of `0fd6b2f` with an empty
HOME, which passed in 1,151 s. The pictures are of K4 and L6.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 0.63 V, 100 C, 4% end-of-life derate on 5% OCV | lane setup +23.1 ps, top +53.0 ps, at sign-off | W6, W8 |
| hold | at FF on fresh silicon | lane +7.2 ps, top +0.4 ps, at sign-off | W6, W8 |
| setup and hold uncertainty | 30 ps and 8 ps | in the constraints of both levels; in scan shift the lanes add 60 ps and 20 ps between their two clocks | early sign-off in CI |
| throughput | at least 7,600 merged hits per 1,000 cycles | 7,775 | W8, top `workload` |
| probe latency | at most 8 cycles | lane 2, top 4 | W6, W8 |
| loaded merge | one merged hit every cycle | 1,000 merged hits per 1,000 cycles | W6, lane `drain` |
| lane size | about 26,000 cells | 67,352 cells, 16,360 flops, at `MERGE_FANIN` 8 | W6 (synthesis) |
| top's own logic | about 16,000 cells | 27,354 cells | W8 (synthesis) |
| lane utilization | 52% | 52.0% (core 31,668 um2) | L6 (floorplan check) |
| channels between lanes | at most 12 um | 11.718 um | K8 (floorplan check) |
| outline | 4:1 strip | 1,106.3 x 278.9 um (3.97:1); lane 267.8 x 118.8 um | K8 |
| SLVT share | at most 35% of cells | 4.2% in the lane, 3.4% at the top | L6, K8 (own check) |
| data and clock transition | 120 ps and 60 ps at SS | both levels pass at sign-off | W6, W8 |
| insertion delay and skew | 600 ps and 100 ps through the hierarchy | clk 569.3 ps and 43.4 ps; ring_clk 603.6 ps (open, 3.6 ps over) and 87.0 ps | L6, K8 (own check) |
| clock wires below M5 in a lane or M6 at the top | none | none at either level | L6, K8 (own check) |
| flat timing of the top with its lanes | both modes at SS and FF | setup +26.7 ps, hold +2.5 ps in both modes at FF | K8 (own check) |
| routing layers | lane M1 to M6, top M1 to M7, M8 and M9 power | as specified | L6, K8 (floorplan check) |
| static IR drop | at most 2% per rail (1% lane, 1% top) | lane 0.38%, top 0.96% | W6, W8 |
| index-port and link budgets | 400 ps and 450 ps | met in the top's timing | W8 |
| coverage | 90% of lines and branches | lane 99.1% and 98.9%, top 99.1% and 98.8% | W6, W8 |
| mutants | 26 of 30 and 14 of 20 | lane 28 and 18, top 29 and 17 | W6, W8 |
| derated sign-off at both levels | SIGNOFF PASS | lane SIGNOFF PASS; top not signed off, DRC fails on M7.W.2 (12 markers) | W6, W8 |

## Release 1.0

Release 1.0 is not cut. The top is not signed off (above), and no `signoff run
--release` has been made. The hand-off flow is in place: `make handoff` built every view of
both levels from K8 and L6 and read each back at SS, TT and FF with every item passing
(H1). `make handoff-check-bad` failed, as it must, on a lane SPEF with one net renamed
(on the views of L3).
The views and how to apply them are described in `doc/integration.rst`.

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off checks of the
design description, the benches, coverage and mutants at both levels, the lane's flow
through placement, an equivalence proof of the placed lane against its RTL, the early
sign-off run of the constraints at both levels, and the floorplan and scan check (also on
a bad input, where it must fail).

| command | what it does |
|---|---|
| `make ci` | the checks above |
| `make bench` | both testbenches in Verilator |
| `make model` | the two protocol models (needs Debian's `rumur`) |
| `make place-seed_lane`, `make place-dragonera` | synthesis to placement of a level |
| `make gds-seed_lane`, `make gds-dragonera` | a level through clock tree, routing and the final stage to GDS |
| `make checks-seed_lane`, `make checks-dragonera` | the project's own checks (scan shift, four-state reset, clock layers, insertion and skew, SLVT, flat timing) |
| `make signoff` | both levels to GDS, the whole sign-off run of the lane and then of the top, and the own checks of both levels; the last line says whether all passed |
| `make handoff` | the hand-off views of both levels in `build/handoff`, read back at SS, TT and FF |
| `make doc-pictures`, `make picture-routed-LEVEL` | the layout pictures in `doc/images/` |

Build results go to `build/`. Make it a link to a folder outside the checkout if you
want them to survive a fresh clone. Each stage saves its database and reruns only when
the content of its inputs changes. The flow is deterministic: a clean clone built the
same lane and top databases, byte for byte, as the working builds of L6 and K4.

The project needs the installed `signoff` command, which is its sign-off: only
`SIGNOFF PASS` is signed off. The synthesis, layout, simulation and equivalence tools that
the flow calls, with their versions and the step each runs, are listed in
[tools/README.rst](tools/README.rst). Verilator runs the benches, and OpenROAD draws the
pictures.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification with its floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, registers, formats and what happens where
  requests meet
- [doc/integration.rst](doc/integration.rst): what the block expects from its neighbors,
  and its hand-off views
- [doc/design_review.rst](doc/design_review.rst): faults found in the plan and their fixes
- [doc/models.rst](doc/models.rst): the protocol models and what they found
- [runs/README.rst](runs/README.rst): the table of runs and their records
- [signoff/pending](signoff/pending): every open sign-off item with its reason

The seeding, index and voting scheme follow "GateSeeder: Near-memory CPU-FPGA Acceleration
of Short and Long Read Mapping", sections "Index Construction", "Index Querying", "Seed
Extraction" and "Location Adjustment and Mapping Location Voting".
