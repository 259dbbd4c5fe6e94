# Dragonera-SLU

Dragonera-SLU is the k-mer seed lookup and voting engine of a sequencing accelerator.
Reads arrive as 2-bit bases on a 128-bit AXI4-Stream. The top level, `dragonera`, deals
them to eight copies of one hardened lane, `seed_lane`. Each lane extracts minimizers,
looks their buckets up in a two-array index held in HBM (through a 512-entry bucket
cache), merges the returned position lists in diagonal order through a ping-pong hit
buffer, and votes on the diagonals to emit candidate loci on a 128-bit link. The block
targets ASAP7 at 1.0 GHz at the slow corner under a ten-year long-life grade, with 48
SRAM macros.

![Routed top level (run F2): eight lanes in two rows around the spine](doc/images/dragonera_routed.png)

## Status

The lane is signed off at its level: its whole sign-off run W3 gives SIGNOFF PASS and its
own checks pass. The top is not signed off. Both levels are routed at full size to GDS,
with every unit and all 48 SRAMs, and meet the clock with propagated clocks on extracted
wires. Both benches pass every run, and both levels meet their coverage and mutant bars.

The top's whole run W4 on F2 passed 22 checks, DRC on 622 windows and LVS among them, and
left two open: 3,024 end-of-line keep-out markers on M5 between the top's wires and the
lane abstract at the lane pins, and the levels check, which wanted a run of the lane on
the GDS that the top stands on and passed in a run of that check alone after W3. The
project's own checks still miss at the top: clock wires hop below M6 under the strap via
stacks, the trunks reach the lane pins after the plan's 300 ps share, and the flat timing
of the top with its lanes misses hold at FF on input ports and on clock-crossing paths in
scan shift. The open items stand in `signoff/pending` with their figures. The lane is 2.5
times and the top's own logic 1.7 times the planned cell count
(`doc/design_review.rst`, R15).

RTL freeze: the RTL is frozen at commit `6dc090f`. One change followed, with its reason
from a report: `reset_sync`'s bypass became a kit AND-OR cell in `01b52b8`, because
synthesis mapped the multiplexer with a consensus term through which the raw reset
reached the registers, and the crossing check failed the top's reset entry. The frozen
lane die is 267.786 x 118.800 um (31,813 um2, core 31,668 um2 at 52.0% utilization), and
the top's strip is 1,106.298 x 278.910 um (3.97:1), derived in `doc/plan.rst` under
"Sizes and floorplan".

The figures below name their runs, which are rows of `runs/README.rst` with their records
in `runs/route_second.rst`. L3 and F2 are `make gds-dragonera` on commit `e440f0f` (the
lane of L3 was first built on `e2c5cea` and is the same to the byte); W2 is the whole
sign-off run of the lane on L2 (commit `28d84ad`, the same flow without the fanout limit),
W3 that of the lane on L3, and W4 that of the top on F2. "CI trial" is `.ci/run` on a
fresh clone of `fc980b9` with an empty HOME, which passed in 991 s.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 0.63 V, 100 C, 4% end-of-life derate on 5% OCV | lane setup +14.1 ps, top +79.1 ps, at sign-off | W3, W4 |
| hold | at FF on fresh silicon | lane +7.8 ps, top +5.8 ps, at sign-off | W3, W4 |
| setup and hold uncertainty | 30 ps and 8 ps | in the constraints of both levels | early sign-off in CI |
| throughput | at least 7,600 merged hits per 1,000 cycles | 7,775 | W4, top `workload` |
| probe latency | at most 8 cycles | lane at most 2, top at most 4 | W3, W4 |
| loaded merge | one merged hit every cycle | 1,000 merged hits per 1,000 cycles | W3, lane `drain` |
| lane size | about 26,000 cells | 67,352 cells, 16,360 flops, at `MERGE_FANIN` 8 | W3 (synthesis) |
| top's own logic | about 16,000 cells | 27,354 cells | W4 (synthesis) |
| whole block | about 224,000 cells | about 566,000 | W3, W4 (synthesis) |
| lane utilization | 52% | 52.0% (core 31,668 um2) | L3 (floorplan check) |
| channels between lanes | at most 12 um | under 12 um, lane columns on a 0.432 um grid | F2 |
| outline | 4:1 strip | 1,106.3 x 278.9 um (3.97:1); lane 267.8 x 118.8 um | F2 |
| SLVT share | at most 35% of cells | 5.4% in the lane, 3.2% at the top | L3, F2 (own check) |
| data and clock transition | 120 ps and 60 ps at SS | both levels pass at sign-off | W3, W4 |
| insertion delay and skew | 600 ps and 100 ps through the hierarchy | clk 542.4 ps and 37.8 ps, ring_clk 589.6 ps and 86.4 ps; the trunks take 329.5 and 354.3 ps of the plan's 300 ps share (open) | L3, F2 (own check) |
| clock wires below M5 in a lane or M6 at the top | none | lane none; top 151 shapes on 11 nets (open) | L3, F2 (own check) |
| routing layers | lane M1 to M6, top M1 to M7, M8 and M9 power | as specified | L3, F2 (floorplan check) |
| static IR drop | at most 2% per rail (1% lane, 1% top) | both levels pass | W3, W4 |
| index-port and link budgets | 400 ps and 450 ps | met in the top's timing | W4 |
| coverage | 90% of lines and branches | both levels pass | W3, W4, CI trial |
| mutants | 26 of 30 and 14 of 20 | lane 28 and 18; top 29 and 17 | CI trial |
| derated sign-off at both levels | SIGNOFF PASS | lane: SIGNOFF PASS; top: not yet, open on routing markers at the lane pins | W3, W4 |

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off checks of the
design description, the benches, coverage and mutants at both levels, the lane's flow through placement,
an equivalence proof of the placed lane against its RTL, the early sign-off run of the
constraints at both levels, and the floorplan and scan check (also on a bad input, where
it must fail).

| command | what it does |
|---|---|
| `make ci` | the checks above, 18 minutes in a trial on a fresh clone |
| `make bench` | both testbenches in Verilator |
| `make model` | the two protocol models (needs Debian's `rumur`) |
| `make place-seed_lane`, `make place-dragonera` | synthesis to placement of a level |
| `make doc-pictures` | the layout pictures in `doc/images/` |
| `make gds-seed_lane`, `make gds-dragonera` | a level through clock tree, routing and final stages to GDS |
| `make checks-seed_lane`, `make checks-dragonera` | the project's own checks (scan shift, reset, clock layers, insertion, SLVT, flat timing) |
| `make signoff` | every level to GDS and the whole sign-off run |

Build results go to `build/`. Make it a link to a folder outside the checkout if you
want them to survive a fresh clone. Each stage saves its database and reruns only when
the content of its inputs changes.

The project needs the installed `signoff` command, which is its sign-off: only
`SIGNOFF PASS` is signed off. The synthesis, layout, simulation and equivalence tools that
the flow calls, with their versions and the step each runs, are listed in
[tools/README.rst](tools/README.rst). Verilator runs the benches, and OpenROAD draws the
pictures.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification with its floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, registers, formats and what happens where
  requests meet
- [doc/integration.rst](doc/integration.rst): what the block expects from its neighbors
- [doc/design_review.rst](doc/design_review.rst): faults found in the plan and their fixes
- [doc/models.rst](doc/models.rst): the protocol models and what they found
- [runs/README.rst](runs/README.rst): the table of runs and their records
- [signoff/pending](signoff/pending): every open sign-off item with its reason

The seeding, index and voting scheme follow "GateSeeder: Near-memory CPU-FPGA Acceleration
of Short and Long Read Mapping", sections "Index Construction", "Index Querying", "Seed
Extraction" and "Location Adjustment and Mapping Location Voting".
