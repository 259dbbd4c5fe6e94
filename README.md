# Dragonera-SLU

Dragonera-SLU is the k-mer seed lookup and voting engine of a sequencing accelerator.
Reads arrive as 2-bit bases on a 128-bit AXI4-Stream. The top level, `dragonera`, deals
them to eight copies of one hardened lane, `seed_lane`. Each lane extracts minimizers,
looks their buckets up in a two-array index held in HBM (through a 512-entry bucket
cache), merges the returned position lists in diagonal order through a ping-pong hit
buffer, and votes on the diagonals to emit candidate loci on a 128-bit link. The block
targets ASAP7 at 1.0 GHz at the slow corner under a ten-year long-life grade, with 48
SRAM macros.

![Routed top level (K16): eight lanes in two rows around the spine](doc/images/dragonera_routed.png)

## Status

Release 1.1 is current. It adds lane register 0x1B, CAPPED, which counts the minimizers
dropped because their total count is above the cap, as a functional ECO (ECO 1) on the
routed lane of release 1.0. The top is the routed 1.0 top with the ECO'd lane's views and
GDS, unchanged byte for byte. One `make signoff` on a clean checkout of `2009688` with an
empty build folder (S5) built release 1.0 from the RTL, the ECO and both GDS files, and
ran the whole sign-off of both ECO'd levels and every own check of both:

- `seed_lane_eco1` (W16): SIGNOFF PASS, 29 checks: setup +23.4 ps, hold +3.7 ps (scan
  shift at FF), drop 0.38% against the lane's 1.0% share, power 51.4 mW on the sustained
  `drain` run, no router marker, DRC clean on 65 windows, the frozen checks (`ports`,
  `pins`, `pin_order`, `outline`) and the ECO's goals (486 cells added of at most 620,
  none removed or moved).
- `dragonera_eco1` (W17): SIGNOFF OPEN, 28 checks passed and two open, both in
  `signoff/pending` with reasons that begin with 'tool:': setup +85.5 ps, hold +5.0 ps
  (FF) and +7.3 ps (TT), drop 0.70% on VDD and 0.59% on VSS, power 435.4 mW on the top's
  `workload` with each lane at 51.4 mW, no router marker, DRC clean on 622 windows, LVS
  and the levels check on the ECO'd lane's GDS and RTL.
- every own check of both ECO'd levels passed: scan shift through the 4 and 36 chains of
  the final netlists, four-state reset, an empty clock-layer report at both levels, every
  insertion and skew budget through the hierarchy, SLVT, flat timing of the top with its
  ECO'd lanes in both modes at SS and FF, the floorplan and scan targets, and the top's
  files against release 1.0's.

What is not signed off: the top of release 1.1, `dragonera_eco1`, whose whole run ends
SIGNOFF OPEN. Its `frozen` check and the goal on `cells_moved`, which comes from that
check, cannot run: the sign-off command stops with "frozen.start is the final layout
itself" when the start has the content of the final DEF, even read from another file, and
the ECO leaves the top's layout as released, byte for byte. The own check `make
eco1-check-top` stands in. It passed in S5, with the top's final DEF, database, netlist,
SPEF and SDC files equal to release 1.0's, and on the working build `make
eco1-check-top-bad` saw it fail on the DEF alone of a copy with one cell moved by a site.
For the same reason the top's `--release` run (Q5) cannot give SIGNOFF PASS. S5's own last
line said that both runs passed, because `make signoff` then judged a run by its exit
status, which is 0 for SIGNOFF OPEN; `20cc460` makes it read the verdict.

The ECO added 486 cells to the lane (361 of the ECO logic's synthesis, 14 clock and scan
enable leaves, 5 isolating buffers and 106 repair buffers), removed and resized none and
moved none of 1.0's, and took 2,527 fill cells out from under the new cells. Its 98 new
flops are scan flops in chains 0, 1 and 3 of each lane. How it was built, its tries and
its figures are in `runs/eco1.rst`, with pictures of the new cells:

![ECO'd lane: the new cells in red, around the ring station and the probe](doc/images/seed_lane_eco1_close.png)

What the checks leave out stays open for the chip: no chip-level placement or route has
run against the top's abstract; the sign-off DRC ran on a sample of windows and LVS traced
metal and vias to the cells' pins, because the kit has no LVS deck; the SRAM has a
typical-only timing view, so every slack through an SRAM path and every power and IR
figure is an estimate; power covers the functional mode only. The full list is in
`doc/integration.rst` under "What was not checked". Mutants that survive the benches are
listed in `runs/eco1.rst`: two at the lane and three at the top have no test yet.

RTL freeze: the RTL of release 1.0 is frozen at commit `6dc090f`, with one change that
followed (`reset_sync`'s bypass, in `01b52b8`). Release 1.1 keeps `rtl/`, `tb/` and
`model/` as in 1.0, and its changes are the patches in `eco/eco1/`, which the build
applies to a copy. The frozen lane die is 267.786 x 118.800 um (31,813 um2, core 31,668
um2), and the top's strip is 1,106.298 x 278.910 um (308,558 um2, 3.97:1), derived in
`doc/plan.rst` under "Sizes and floorplan".

The runs behind the figures are rows of `runs/README.rst`, recorded in `runs/eco1.rst`
(release 1.1) and `runs/release.rst` (release 1.0). S5 is `make signoff SIGNOFF_CORES=12
SIGNOFF_FLAGS=--record` on a clean clone of `2009688`; W16 and W17 are its two sign-off
runs, and its own checks ran on the L7 and K16 it built. L7 is the ECO'd lane, and K16 the
routed top of release 1.0, which S5 built byte for byte as the working build. The CI
trial, `.ci/run` on a fresh clone of `2009688` with an empty HOME, passed in 1,124 s while
S5 ran beside it.

Every measured figure in the table comes from S5 and its runs on commit `2009688`; the
uncertainty row is checked by the early sign-off run of CI on the same constraints.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 0.63 V, 100 C, 4% end-of-life derate on 5% OCV | lane setup +23.4 ps, top +85.5 ps, at sign-off | W16, W17 |
| hold | at every corner, FF on fresh silicon | lane +3.7 ps (scan shift at FF), top +5.0 ps (FF), +7.3 ps (TT), at sign-off | W16, W17 |
| setup and hold uncertainty | 30 ps and 8 ps | in the constraints of both levels; in scan shift the lanes add 60 ps and 20 ps between their two clocks | early sign-off in CI |
| throughput | at least 7,600 merged hits per 1,000 cycles | 7,775 | W17, top `workload` |
| probe latency | at most 8 cycles | lane 2, top 4 | W16, W17 |
| loaded merge | one merged hit every cycle | 1,000 merged hits per 1,000 cycles | W16, lane `drain` |
| lane size | about 26,000 cells | 67,354 cells, 16,458 flops, at `MERGE_FANIN` 8 | W16 (synthesis of the patched RTL) |
| top's own logic | about 16,000 cells | 27,354 cells | W17 (synthesis) |
| lane utilization | 52% | 52.0% at placement (L6); 55.0% in the final ECO'd lane, within the check's 52 +- 3% | L6, L7 (floorplan check in S5) |
| channels between lanes | at most 12 um | 11.718 um | K16 (floorplan check in S5) |
| outline | 4:1 strip | 1,106.3 x 278.9 um (3.97:1); lane 267.8 x 118.8 um | K16, L7 |
| SLVT share | at most 35% of cells | 4.2% in the lane, 2.1% at the top | L7, K16 (own check in S5) |
| data and clock transition | 120 ps and 60 ps at SS | both levels pass at sign-off | W16, W17 |
| insertion delay and skew | 600 ps and 100 ps through the hierarchy | clk 572.5 ps and 48.9 ps; ring_clk 582.8 ps and 52.7 ps; in the lane ring_clk skew 9.8 ps against its 10 ps share | L7, K16 (own check in S5) |
| clock wires below M5 in a lane or M6 at the top | none | none at either level | L7, K16 (own check in S5) |
| flat timing of the top with its lanes | both modes at SS and FF | setup +26.6 ps, hold +7.5 ps in the functional mode and +2.5 ps in scan shift at FF | K16 with L7 (own check in S5) |
| routing layers | lane M1 to M6, top M1 to M7, M8 and M9 power | as specified | L7, K16 (floorplan check in S5) |
| static IR drop | at most 2% per rail (1% lane, 1% top) | lane 0.38%, top 0.70% | W16, W17 |
| power | not bounded | lane 51.4 mW on its sustained `drain` run; block 435.4 mW on the top's `workload`, each lane at 51.4 mW | W16, W17 |
| index-port and link budgets | 400 ps and 450 ps | met in the top's timing | W17 |
| coverage | 90% of lines and branches | lane 99.6% and 99.5%, top 99.1% and 98.8% | W16, W17 |
| mutants | 26 of 30 and 14 of 20 | lane 28 and 20, top 29 and 17 | W16, W17 |
| ECO 1 | no 1.0 cell moves; cells added and removed within their derived ceilings | lane: 486 added (at most 620), 0 removed (at most 0), 0 moved; top: files equal release 1.0's | W16; own check in S5 |
| derated sign-off at both levels | SIGNOFF PASS | lane SIGNOFF PASS in S5 and at release; top SIGNOFF OPEN in S5 and FAIL at release, on the frozen check and its `cells_moved` goal alone, which the sign-off command cannot run on a top left as released (own check stands in) | W16, W17, Q4, Q5 |

## Release 1.1

Release 1.1 is commit `2009688`, on which its runs ran. It adds CAPPED (0x1B) to the
lane, as ECO 1 on the routed lane of release 1.0, and keeps the top's layout. Of the
commits after it, `20cc460` changes only how `make signoff` reports a run that ends
SIGNOFF OPEN, and the others change only `runs/`, the README and the documents. From a
clean clone of `2009688` with an empty build folder, on 2026-12-21:

| run | command | result |
|---|---|---|
| S5 | `make signoff SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record` | release 1.0 and the ECO built from the RTL; W16 SIGNOFF PASS for `seed_lane_eco1` (29 checks), W17 SIGNOFF OPEN for `dragonera_eco1` (28 checks passed, frozen and goals pending with 'tool:' reasons); every own check of both ECO'd levels passed; 31 figures written to `runs/signoff.csv` |
| Y4 | `make handoff` | the 22 views of both levels in `build/eco1/handoff`, each level read back at SS, TT and FF, every item passed; the lane's models within tolerance on all 7,116 arcs, and the shifted arc failing alone |
| Q4 | `signoff run signoff/seed_lane_eco1.toml -D build=build -j 3 --release` | SIGNOFF PASS, 30 checks, 18 of 18 recorded figures matched |
| Q5 | `signoff run signoff/dragonera_eco1.toml -D build=build -j 8 --release` | SIGNOFF FAIL: 29 checks passed, 17 of 17 recorded figures matched, and frozen and goals failed, since a release run takes no pending item; these are the two 'tool:' items that W17 left open |
| D1, D2 | `signoff run signoff/seed_lane_eco1.toml -D build=build -j 2 --only drc --seed 101` (D1), and the same with `-j 3 --seed 202` (D2) | SIGNOFF PARTIAL (drc alone), drc passed on 65 other windows of the lane's 324 in each, 0 violations |
| D3, D4 | the same for `dragonera_eco1` | not run: two tries of both were stopped, after two and six minutes, when the machine's memory ran low beside W17, Q4 and Q5 (see `runs/eco1.rst`), and a top DRC pass takes about 50 minutes of the whole machine, which the session had no room for |

The figures of this README are those of these runs, recorded with excerpts of the reports
in `runs/eco1.rst`.

## Release 1.0

Release 1.0 is commit `fe088a9`: its design, flow and constraint files are those of the
release, and the commits up to `d4bbccf` change only `runs/`, the README and the
documents. No tag marks it in the repository. Release 1.1 keeps every 1.0 source, script
and sign-off configuration, so a build of a later commit still makes the 1.0 databases,
and `make signoff-1.0` and `make handoff-1.0` still sign off and hand over release 1.0.
From a clean clone of `fe088a9` with an empty build folder, on 2026-12-21:

| run | command | result |
|---|---|---|
| S4 | `make signoff SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record` | both levels built from the RTL; W14 SIGNOFF PASS for `seed_lane` (28 checks), W15 SIGNOFF PASS for `dragonera` (29 checks); every own check of both levels passed; `runs/signoff.csv` unchanged |
| Y3 | `make handoff` | the 22 views of both levels in `build/handoff`, each level read back at SS, TT and FF, every item passed |
| Q2 | `signoff run signoff/seed_lane.toml -D build=build -j 3 --release` | SIGNOFF PASS, 29 checks, 18 of 18 recorded figures matched |
| Q3 | `signoff run signoff/dragonera.toml -D build=build -j 10 --release` | SIGNOFF PASS, 30 checks, 17 of 17 recorded figures matched |

The figures of this README are those of these runs (W14 and W15 for the sign-off
figures, S4's own checks for the rest), recorded with excerpts of the reports in
`runs/release.rst`. The views, how to apply them and what was not checked are described
in `doc/integration.rst`.

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It applies the ECO's patches to a
copy of the sources and runs the sign-off checks of the design description, the benches,
coverage and mutants of release 1.1 at both levels, the design description, benches and
coverage of release 1.0 at both levels, the 1.0 lane's flow through placement, an
equivalence proof of the placed lane against its RTL, the early sign-off run of the
constraints of both 1.0 levels and of the patched lane's synthesis, and the floorplan and
scan check (also on a bad input, where it must fail). The mutants of release 1.1, whose
RTL is the one that ships, take the place of those of 1.0, which CI ran before, to keep CI
near 20 minutes.

| command | what it does |
|---|---|
| `make ci` | the checks above |
| `make bench` | both testbenches in Verilator |
| `make model` | the two protocol models (needs Debian's `rumur`) |
| `make place-seed_lane`, `make place-dragonera` | synthesis to placement of a level |
| `make gds-seed_lane`, `make gds-dragonera` | a level through clock tree, routing and the final stage to GDS |
| `make checks-seed_lane`, `make checks-dragonera` | the project's own checks (scan shift, four-state reset, clock layers, insertion and skew, SLVT, flat timing) |
| `make eco1-seed_lane`, `make eco1-views`, `make eco1-gds` | ECO 1 on the routed 1.0 lane in `build/eco1`, the ECO'd lane's views, and the GDS of the ECO'd lane and of the top with it |
| `make signoff` | release 1.1: both 1.0 levels and the ECO to GDS, the whole sign-off run of `seed_lane_eco1` and then of `dragonera_eco1`, and the own checks of both ECO'd levels; the last line says whether all passed |
| `make signoff-1.0` | the same for release 1.0, with `seed_lane` and `dragonera` |
| `make handoff`, `make handoff-1.0` | the hand-off views of both levels of release 1.1 in `build/eco1/handoff` (or of 1.0 in `build/handoff`), read back at SS, TT and FF, and the lane's timing models compared with its netlist |
| `make picture-eco1` | the pictures of the ECO'd lane with its new cells marked |
| `make doc-pictures`, `make picture-routed-LEVEL` | the layout pictures in `doc/images/` |

Build results go to `build/`. Make it a link to a folder outside the checkout if you
want them to survive a fresh clone. Each stage saves its database and reruns only when
the content of its inputs changes. The flow is deterministic: a clean clone built the
same lane and top databases, byte for byte, as the working builds (L6 and K14 in S2, L6
in S3, and L6 and K16 in S4).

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
