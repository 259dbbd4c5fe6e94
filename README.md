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

The design is signed off. One `make signoff` on a clean checkout of `fe088a9` with an
empty build folder (S4) built the lane L6 and the top K16 from the RTL, and gave SIGNOFF
PASS for `seed_lane` (W14, 28 checks) and then for `dragonera` (W15, 29 checks), in both
modes at every corner with the long-life grade, and every own check of both levels
passed. The top's setup slack is +85.5 ps and its hold +5.0 ps (FF) and +7.3 ps (TT), the
drop 0.70% on VDD and 0.59% on VSS against the top's 1.0% share, with no router marker,
DRC clean on 622 windows, LVS and the levels check. The own checks pass: scan shift of 4
and 36 chains, four-state reset, an empty clock-layer report at both levels, every
insertion and skew budget through the hierarchy (`clk` 572.5 ps, `ring_clk` 582.8 ps),
SLVT, flat timing of the top with its lanes in both modes at SS and FF, and the floorplan
and scan targets. `signoff/pending` is empty, so no sign-off item is open.

What the checks leave out stays open for the chip: no chip-level placement or route has
run against the top's abstract; the sign-off DRC ran on a sample of windows (622 of 3,108
at the top, 65 of 324 in the lane) and LVS traced metal and vias to the cells' pins,
because the kit has no LVS deck; the SRAM has a typical-only timing view, so every slack
through an SRAM path and every power and IR figure is an estimate; power covers the
functional mode only. The full list is in `doc/integration.rst` under "What was not
checked".

The last items closed before the release (their causes and fixes are in
`runs/route_third.rst`):

- M7's 640 nm width rule: the 1.632 um strap pairs at the lanes' middles are now regular
  0.544 um straps side by side, with M8 every 10 um, and the top's drop fell from 0.96% to
  0.70% on VDD.
- Port jogs at the south edge: the lane abstract closes M1 to M6 along its three edges
  without pins, where the top's router had run M6 jogs of port nets.
- `ring_clk` insertion: the clock gates are leveled again after the tree's repair and once
  more on the routed top from extracted wires (603.6 to 582.8 ps).
- Hold at TT, which sign-off judges and the flow did not time: the top's ECO stage has a
  TT scene and repairs hold to 10 ps.

RTL freeze: the RTL is frozen at commit `6dc090f`. One change followed, with its reason
from a report: `reset_sync`'s bypass became a kit AND-OR cell in `01b52b8`, because
synthesis mapped the multiplexer with a consensus term through which the raw reset
reached the registers, and the crossing check failed the top's reset entry. The frozen
lane die is 267.786 x 118.800 um (31,813 um2, core 31,668 um2 at 52.0% utilization), and
the top's strip is 1,106.298 x 278.910 um (308,558 um2, 3.97:1), derived in
`doc/plan.rst` under "Sizes and floorplan".

The runs behind the figures are rows of `runs/README.rst`, recorded in
`runs/release.rst`. S4 is `make signoff SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record` on a
clean clone of `fe088a9`; W14 and W15 are its two sign-off runs, and its own checks ran on
the L6 and K16 it built. L6 is the routed lane of commit `4e3d714` and later (its abstract
closes the edges without pins since `fdc6561`), and K16 the routed top of commit
`ae2b705` and later; S4 built both byte for byte as the earlier builds. Y3 is
`make handoff` after S4, and Q2 and Q3 are the release runs of the lane and the top on
that build. The CI trial, `.ci/run` on a fresh clone of `79e196e` with an empty HOME,
passed in 938 s (`runs/release.rst`). The pictures are of K16 and L6.

Every measured figure in the table comes from S4 and its runs on commit `fe088a9`; the
uncertainty row is checked by the early sign-off run of CI on the same constraints.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 0.63 V, 100 C, 4% end-of-life derate on 5% OCV | lane setup +23.1 ps, top +85.5 ps, at sign-off | W14, W15 |
| hold | at every corner, FF on fresh silicon | lane +7.2 ps, top +5.0 ps (TT +7.3 ps), at sign-off | W14, W15 |
| setup and hold uncertainty | 30 ps and 8 ps | in the constraints of both levels; in scan shift the lanes add 60 ps and 20 ps between their two clocks | early sign-off in CI |
| throughput | at least 7,600 merged hits per 1,000 cycles | 7,775 | W15, top `workload` |
| probe latency | at most 8 cycles | lane 2, top 4 | W14, W15 |
| loaded merge | one merged hit every cycle | 1,000 merged hits per 1,000 cycles | W14, lane `drain` |
| lane size | about 26,000 cells | 67,352 cells, 16,360 flops, at `MERGE_FANIN` 8 | W14 (synthesis) |
| top's own logic | about 16,000 cells | 27,354 cells | W15 (synthesis) |
| lane utilization | 52% | 52.0% (core 31,668 um2) | L6 (floorplan check in S4) |
| channels between lanes | at most 12 um | 11.718 um | K16 (floorplan check in S4) |
| outline | 4:1 strip | 1,106.3 x 278.9 um (3.97:1); lane 267.8 x 118.8 um | K16 |
| SLVT share | at most 35% of cells | 4.2% in the lane, 2.1% at the top | L6, K16 (own check in S4) |
| data and clock transition | 120 ps and 60 ps at SS | both levels pass at sign-off | W14, W15 |
| insertion delay and skew | 600 ps and 100 ps through the hierarchy | clk 572.5 ps and 48.9 ps; ring_clk 582.8 ps and 52.9 ps | L6, K16 (own check in S4) |
| clock wires below M5 in a lane or M6 at the top | none | none at either level | L6, K16 (own check in S4) |
| flat timing of the top with its lanes | both modes at SS and FF | setup +26.7 ps, hold +7.4 ps in both modes at FF | K16 (own check in S4) |
| routing layers | lane M1 to M6, top M1 to M7, M8 and M9 power | as specified | L6, K16 (floorplan check in S4) |
| static IR drop | at most 2% per rail (1% lane, 1% top) | lane 0.38%, top 0.70% | W14, W15 |
| index-port and link budgets | 400 ps and 450 ps | met in the top's timing | W15 |
| coverage | 90% of lines and branches | lane 99.1% and 98.9%, top 99.1% and 98.8% | W14, W15 |
| mutants | 26 of 30 and 14 of 20 | lane 28 and 18, top 29 and 17 | W14, W15 |
| derated sign-off at both levels | SIGNOFF PASS | SIGNOFF PASS at both levels in one clean `make signoff`, and again in the release runs | W14, W15, Q2, Q3 |

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. Its design, flow and constraint files are those
of `fe088a9`; the commits after it change only `runs/`, the README and the documents.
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
