# Dragonera-SLU

Dragonera-SLU is the k-mer seed lookup and voting engine of a sequencing accelerator.
Reads arrive as 2-bit bases on a 128-bit AXI4-Stream. The top level, `dragonera`, deals
them to eight copies of one hardened lane, `seed_lane`. Each lane extracts minimizers,
looks their buckets up in a two-array index held in HBM (through a 512-entry bucket
cache), merges the returned position lists in diagonal order through a ping-pong hit
buffer, and votes on the diagonals to emit candidate loci on a 128-bit link. The block
targets ASAP7 at 1.0 GHz at the slow corner under a ten-year long-life grade, with 48
SRAM macros.

![Routed top level (run T9): eight lanes in two rows around the spine](doc/images/dragonera_routed.png)

## Status

Nothing is signed off yet. Both levels are routed at full size to GDS, with every unit and
all 48 SRAMs, and meet the clock with propagated clocks on extracted wires. Both benches
pass every run, and the lane's mutants and both levels' coverage meet their bars. The open
items stand in `signoff/pending` with their figures. The main ones are the top's LVS (six
shorts from the lane abstract, whose cause is found), the top's DRC, which no run has
finished, the top's mutant bar (24 of 30 against 26), clock wires below M5 in the lane,
and the top's insertion delay and skew, and hold at FF in the flat timing of the top with its
lanes (-11.6 ps). The lane is 2.5 times and the top's own logic 1.7
times the planned cell count (`doc/design_review.rst`, R15).

RTL freeze: the RTL is frozen at commit `6dc090f`. The frozen lane die is 267.786 x
118.800 um (31,813 um2, core 31,668 um2 at 52.0% utilization), and the top's strip is
1,106.298 x 278.910 um (3.97:1), derived in `doc/plan.rst` under "Sizes and floorplan".
Later RTL changes need a reason from a report, a review or a failing test.

The figures below name their runs, which are rows of `runs/README.rst`. Z1 and Z2 are
`make gds-seed_lane abstract-seed_lane gds-dragonera` on commit `7993c36` (the RTL of
`6dc090f` with the lane's `irsp_ready` constrained). N2 is the lane on `6dc090f`, whose whole
sign-off run is recorded in `runs/lane_rework.rst`. "Bench" is `make bench` on `6dc090f`.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 0.63 V, 100 C, 4% end-of-life derate on 5% OCV | lane setup +20.9 ps, top +92.6 ps, propagated clocks, extracted wires | Z1, Z2 |
| hold | at FF on fresh silicon | lane +10.1 ps, top +5.1 ps | Z1, Z2 |
| setup and hold uncertainty | 30 ps and 8 ps | in the constraints of both levels | early sign-off in CI |
| throughput | at least 7,600 merged hits per 1,000 cycles | 7,765 | bench, top `workload` |
| probe latency | at most 8 cycles | at most 4 | bench, both levels |
| loaded merge | one merged hit every cycle | 9,070 hits in 9,070 cycles | bench, lane `drain` |
| lane size | about 26,000 cells | 67,358 cells, 16,360 flops, at `MERGE_FANIN` 8 | Z1 (synthesis) |
| top's own logic | about 16,000 cells | 27,280 cells | Z2 (synthesis) |
| whole block | about 224,000 cells | about 566,000 | Z1, Z2 (synthesis) |
| lane utilization | 52% | 52.0% (core 31,668 um2) | Z1 (floorplan check) |
| channels between lanes | at most 12 um | under 12 um, lane columns on a 0.432 um grid | Z2 |
| outline | 4:1 strip | 1,106.3 x 278.9 um (3.97:1); lane 267.8 x 118.8 um | Z2 |
| SLVT share | at most 35% of cells | 3.3% in the lane, 3.4% at the top | Z1, Z2 (own check) |
| data and clock transition | 120 ps and 60 ps at SS | lane passes; top: 16 constant index outputs at up to 129 ps (open) | N2 sign-off; T9 |
| insertion delay and skew | 600 ps and 100 ps through the hierarchy | lane 211.7 ps and 26.7 ps; through the top 672.7 ps and 176.4 ps (open) | Z1, Z2 (own check) |
| clock wires below M5 in a lane or M6 at the top | none | 13 shapes on 7 nets in the lane, 397 on 23 nets at the top (open) | Z1, Z2 (own check) |
| routing layers | lane M1 to M6, top M1 to M7, M8 and M9 power | as specified | Z1, Z2 (floorplan check) |
| static IR drop | at most 2% per rail (1% lane, 1% top) | lane passes; top not judged (open) | N2 sign-off |
| index-port and link budgets | 400 ps and 450 ps | met in the top's timing | Z2 |
| coverage | 90% of lines and branches | lane 99.1% and 98.8%; top passes | `signoff --only coverage` on `6dc090f`; CI trial on `ccb8c95` |
| mutants | 26 of 30 and 14 of 20 | lane 28 and 18; top 24 (open) and 14 | CI trial on `ccb8c95` |
| derated sign-off at both levels | SIGNOFF PASS | not yet: the whole run of N2 passed every layout, timing, DRC, LVS and IR item, and failed on the unconstrained `irsp_ready` (fixed since) and on one gate-level run of the final netlist; top open | N2, T9 |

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
