# Dragonera-SLU

Dragonera-SLU is the k-mer seed lookup and voting engine of a sequencing accelerator.
Reads arrive as 2-bit bases on a 128-bit AXI4-Stream. The top level, `dragonera`, deals
them to eight copies of one hardened lane, `seed_lane`. Each lane extracts minimizers,
looks their buckets up in a two-array index held in HBM (through a 512-entry bucket
cache), merges the returned position lists in diagonal order through a ping-pong hit
buffer, and votes on the diagonals to emit candidate loci on a 128-bit link. The block
targets ASAP7 at 1.0 GHz at the slow corner under a ten-year long-life grade, with 48
SRAM macros.

![Routed top level (K23): eight lanes in two rows around the spine](doc/images/dragonera_routed.png)

## Status

The current design merges 8 lists a pass (`MERGE_FANIN` 16, the smallest fan-in that the
requirements accept; release 1.1 merged 4), times LATENCY (0x1A) from the probe's lookup
of a cache hit as the requirements time the probe latency and saturates it at 65535, and
carries release 1.1's CAPPED counter (0x1B) in its RTL. The lane also builds and passes
its bench at `MERGE_FANIN` 64 (32 lists), the largest fan-in that the requirements accept
(`make bench-seed_lane-fanin64`). The layouts are the lane L11 and the top K23, from the
RTL of `d19a6c3` and the flow of `38bda05`. K23 differs from the earlier top K22 in its
clock trunks and in the routed repair of trunk nets, and it meets every clock budget of
the plan in the extraction that sign-off uses (`runs/clock_budgets.rst`). S11 built both
levels from a fresh clone with an empty build folder: `make gds-seed_lane abstract-seed_lane`
and `make signoff-run-seed_lane SIGNOFF_CORES=13 SIGNOFF_FLAGS=--record` at `227b40e`,
then, after a pull to `38bda05`, whose one change is to the top's trunk repair, the rest
of `make signoff`'s steps: `make gds-dragonera`, `make signoff-run-dragonera` with the
same options, and every own check of both levels. The lane's stage inputs are the same at
both commits.

- `seed_lane` (W27): SIGNOFF OPEN, 26 checks passed and two open, size and goals,
  both on rows of `signoff/pending`: setup +16.3 ps, hold +7.8 ps (FF), drop 0.29%
  on VDD and 0.45% on VSS against the lane's 1.0% share, power 60.1 mW on the
  sustained `drain` run, no router marker, DRC clean on 87 of 434 windows, gate simulation
  from three random starts and all ones, coverage 99.6% and 99.3%, mutants 28 of 30 and 20 of 20.
- `dragonera` (W28): SIGNOFF OPEN, 27 checks passed and two open, levels and goals:
  setup +118.2 ps, hold +5.1 ps (FF), drop 0.68% on VDD and 0.65% on VSS against the
  top's 1.0% share, power 506.5 mW for the block on the `workload` run, no router marker,
  DRC clean on 800 of 4,000 windows, coverage 99.1% and 98.7%, mutants 28 of 30 and 18 of 20,
  7,708 merged hits per 1,000 cycles. Goals fail on the rows of `signoff/pending`, and
  levels because the lane's run says OPEN.
- own checks: scan shift through the 4 and 36 chains, four-state reset, clock layers (both
  reports empty), clock insertion and skew, SLVT, flat timing of the top with its lanes in
  both modes at SS and FF, clock pin slew (every clock pin within 60 ps at SS, TT and FF in
  both modes) and the floorplan and scan targets all passed at both levels.

What is not signed off, with the rows of `signoff/pending`:

- The probe latency. The requirements bound a cache hit's wait from its lookup to its
  first request at 8 cycles. Acceptance keeps minimizer order, so that windows, passes and
  candidates do not depend on what the cache holds, and a cache hit therefore waits behind
  every older miss (about one map round trip) and, when its list opens a pass, for the other
  half to be merged. LATENCY gives 8,750 cycles in the lane's sustained `drain` run
  (158 to 8,750 over the lane's runs, W27) and 1,744 in the top's `workload` (3,074 the largest
  over the runs, W28). The plan's bound of 8 cycles holds only from acceptance, where an
  assertion checks it. The two requirements conflict, and the design keeps the order.
- The lane's size. Synthesis gives 92,096 cells, 91,069 with buffers and ties aside, which
  sign-off holds against 78,000 (1.5 times the locked 52,000). The lock was set at `MERGE_FANIN` 8.
- The outlines. At the required 52% utilization the lane is 301.212 x 135.000 um (40,664
  um2, against the locked 31,813) and the strip 1,240.812 x 311.310 um (386,277 um2,
  against 308,558), still 4:1. The locked figures are those of `MERGE_FANIN` 8.
- The top's levels check, which needs the lane's run to say PASS.

Because of these items neither level gives SIGNOFF PASS. `make signoff` ends with
"not signed off" and names both runs.

Known issues, besides the rows of `signoff/pending`:

- Sign-off's electrical check holds no clock pin to the SDC's clock-path limit of 60 ps,
  so the own clock slew check (`make check-clock-slew-LEVEL`) stands in for that part of
  it, in the same OpenRCX extraction as sign-off's. The README's figures for clock
  transition are that check's.
- Some figures of K23 are close to their limits: in OpenRCX the worst clock pin at
  57.5 ps against 60 (`ring_branch_3/A` at SS), `ring_clk` at the lane pins at up to
  378.8 ps against the plan's 390 and its lag behind `clk` there at up to 49.0 ps against
  60; hold at FF at +5.1 ps in W28 (the index input `idx1_rdata[18]` into the router)
  and at +4.0 ps in flat timing.
- Mutants that survive the benches have no test yet: at the lane `hit_buffer.sv` line 896
  and `minimizer_unit.sv` line 373; at the top `clock_gate.sv` line 10, `head_stamp` bit 7
  of lane 1's probe, `hit_buffer.sv` line 1164 and `vote_unit.sv` line 297. The mutant
  that drops `distance_gen <= mh_gen` at `vote_unit.sv` line 123 now fails the lane bench
  run `apply_twice` at `MERGE_FANIN` 16 and 32. That run is outside sign-off's twelve
  runs, since sign-off's bench takes no more, so `make bench` and `make ci` run it, and
  sign-off's mutant check does not.

What the checks leave out stays open for the chip: no chip-level placement or route has
run against the top's abstract; the sign-off DRC ran on a sample of windows and LVS traced
metal and vias to the cells' pins, because the kit has no LVS deck; the SRAM has a
typical-only timing view, so every slack through an SRAM path and every power and IR
figure is an estimate; power covers the functional mode only. The full list is in
`doc/integration.rst` under "What was not checked".

The lane's outline follows its synthesized area at 52%, widened so that the lane columns
stand a whole number of the top's M7 strap pitches apart, as `doc/plan.rst` derives under
"Sizes and floorplan". How the layout of fan-in 16 was closed is in `runs/fanin16.rst`.

![Routed lane (L11): the six SRAMs along the north edge, the pins on the south edge](doc/images/seed_lane_routed.png)

The runs behind the figures are rows of `runs/README.rst`, recorded in
`runs/clock_budgets.rst`; how L11 came about is in `runs/probe_widths.rst`. Y9 is `make
handoff` and `make handoff-check-bad` on the build of S11: it built the 22 views of both
levels, read every one back at SS, TT and FF, found the lane's models within tolerance on
all 7,116 arcs, and saw the comparison fail on a shifted arc alone and the read-back fail
on a renamed SPEF net alone. The commits after
`38bda05` change only `runs/`, the README, the pictures and the documents. The CI trial,
`.ci/run` on a fresh clone of `38bda05` with an empty HOME, passed in 1,185 s.

Every measured figure in the table comes from W27, W28 and the own checks of S11 on L11 and K23;
the uncertainty row is checked by the early sign-off run of CI on the same constraints.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 0.63 V, 100 C, 4% end-of-life derate on 5% OCV | lane setup +16.3 ps, top +118.2 ps at sign-off (the top by the lane's timing views) | W27, W28 |
| hold | at every corner, FF on fresh silicon | lane +7.8 ps, top +5.1 ps, both at FF | W27, W28 |
| setup and hold uncertainty | 30 ps and 8 ps | in the constraints of both levels; in scan shift the lanes add 60 ps and 20 ps between their two clocks | early sign-off in CI |
| merge fan-in | 8 to 32 lists | 8 lists in a first pass, 7 and the carried run in a later one (`MERGE_FANIN` 16); the top's `window` run merges 8 lists in one pass; the lane bench also passes at `MERGE_FANIN` 64 | W28; `make bench-seed_lane-fanin64` |
| throughput | at least 7,600 merged hits per 1,000 cycles | 7,708 | W28, top `workload` |
| probe latency | a cache hit at the request port within 8 cycles of its lookup | **not met**: lane 8,750 cycles, top 1,744 (in `signoff/pending`); LATENCY saturates at 65535 (`latency_limit` run) | W27, W28 |
| loaded merge | one merged hit every cycle | 1,000 merged hits per 1,000 cycles | W27, lane `drain` |
| lane size | about 26,000 cells (locked at 52,000, 78,000 in synthesis) | **over**: 92,096 cells from synthesis (92,090 without the six SRAMs), 91,069 with buffers and ties aside, 21,365 flops (in `signoff/pending`) | W27 (size) |
| top's own logic | about 16,000 cells | 27,354 cells | W28 (size) |
| lane utilization | 52% | 51.8% as derived; 54.1% in the routed lane, within the check's 52 +- 3% | S11 (floorplan check of L11) |
| channels between lanes | at most 12 um | 11.988 um | S11 (floorplan check of K23) |
| outline | 4:1 strip (locked at 308,558 um2, lane 31,813 um2) | 1,240.8 x 311.3 um (3.99:1), 386,277 um2; lane 301.2 x 135.0 um, 40,664 um2; **over** the locked areas (in `signoff/pending`) | W27, W28 |
| SLVT share | at most 35% of cells | 3.3% in the lane, 4.7% at the top | S11 (own check) |
| data and clock transition | 120 ps and 60 ps at SS | data: both levels pass at sign-off; clock: every clock pin within 60 ps at SS, TT and FF, the worst 49.3 ps in the lane and 57.5 ps at the top, in OpenRCX (sign-off holds no clock pin to the clock-path limit) | W27, W28; S11 (own clock slew check) |
| insertion delay and skew | 600 ps and 100 ps through the hierarchy, split by the plan | in OpenRCX, as sign-off extracts: `clk` 564.6 ps and 30.6 ps, `ring_clk` 561.4 ps and 70.8 ps; port to the lane pins 334.5 ps against 350 and 378.8 ps against 390; lane pin to the last register 227.0 ps against 230 and 182.6 ps against 190; every budget of the plan met | S11 (own insertion check) |
| clock wires below M5 in a lane or M6 at the top | none | none at either level | S11 (own check) |
| flat timing of the top with its lanes | both modes at SS and FF | setup +25.2 ps in `func` at SS, hold +4.0 ps in both modes at FF | S11 (own check) |
| routing layers | lane M1 to M6, top M1 to M7, M8 and M9 power | as specified | W27, W28 (routing), S11 (floorplan check) |
| static IR drop | at most 2% per rail (1% lane, 1% top) | lane 0.29% on VDD and 0.45% on VSS, top 0.68% and 0.65% | W27, W28 |
| power | not bounded | 506.5 mW for the block on the top's `workload` run (eight lanes at 60.1 mW each on the lane's sustained `drain` run, 25.6 mW of the top's own cells), an estimate | W27, W28 |
| index-port and link budgets | 400 ps and 450 ps | met in the top's timing | W28 |
| coverage | 90% of lines and branches | lane 99.6% and 99.3%, top 99.1% and 98.7% | W27, W28 |
| mutants | 26 of 30 and 14 of 20 | lane 28 of 30 and 20 of 20, top 28 of 30 and 18 of 20 | W27, W28 |
| DRC and routing | no violation | no router marker at either level; DRC clean on 87 of the lane's 434 windows and 800 of 4,000 of the top's | W27, W28 |
| derated sign-off at both levels | SIGNOFF PASS | **open** at both levels: SIGNOFF OPEN on the rows of `signoff/pending`, the lane on size and goals, the top on goals and on levels, which needs the lane's PASS | W27, W28 |

## Release 1.1

Release 1.1 is commit `2009688`, on which its runs ran. It adds CAPPED (0x1B) to the
lane, as ECO 1 on the routed lane of release 1.0, and keeps the top's layout. Of the
commits after it up to `40a6abd`, `20cc460` changes only how `make signoff` reports a run
that ends SIGNOFF OPEN, and the others change only `runs/`, the README and the documents.
The ECO's patches, scripts and configurations (`eco/`, `flow/scripts/eco1.tcl`,
`flow/scripts/picture_eco.tcl`, `signoff/seed_lane_eco1.toml` and
`signoff/dragonera_eco1.toml`) stay in the tree, outside the build and CI, since the
current design carries CAPPED in its RTL. They run at `2009688`, where `make signoff`,
`make handoff` and `make picture-eco1` build and sign off release 1.1. From a clean clone
of `2009688` with an empty build folder, on 2026-12-21:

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
documents. No tag marks it in the repository. At `2009688` the build still makes the 1.0
databases, and `make signoff-1.0` and `make handoff-1.0` sign off and hand over release
1.0 there; later commits lay the design out from the current RTL, so take release 1.0
from a checkout of `fe088a9`. From a clean clone of `fe088a9` with an empty build folder,
on 2026-12-21:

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
design description, the benches, coverage and mutants of both levels, the lane bench at
`MERGE_FANIN` 16 and 64 with its `latency_limit` and `apply_twice` runs, the lane's flow
through placement, an equivalence proof of the placed lane against its RTL, the early
sign-off run of the constraints of both levels, and the floorplan and scan check (also on
a bad input, where it must fail).

| command | what it does |
|---|---|
| `make ci` | the checks above |
| `make bench` | both testbenches in Verilator, the lane's also built at `MERGE_FANIN` 64 (`make bench-seed_lane-fanin64`), with the lane's `latency_limit` and `apply_twice` runs, which sign-off leaves out |
| `make model` | the two protocol models (needs Debian's `rumur`) |
| `make place-seed_lane`, `make place-dragonera` | synthesis to placement of a level |
| `make gds-seed_lane`, `make gds-dragonera` | a level through clock tree, routing and the final stage to GDS |
| `make checks-seed_lane`, `make checks-dragonera` | the project's own checks (scan shift, four-state reset, clock layers, insertion and skew, SLVT, flat timing, clock pin slew) |
| `make signoff` | both levels to GDS, the whole sign-off run of `seed_lane` and then of `dragonera`, and the own checks of both levels; the last line says whether all passed |
| `make handoff` | the hand-off views of both levels in `build/handoff`, read back at SS, TT and FF, and the lane's timing models compared with its netlist |
| `make doc-pictures`, `make picture-routed-LEVEL` | the layout pictures in `doc/images/` |

Build results go to `build/`. Make it a link to a folder outside the checkout if you
want them to survive a fresh clone. Each stage saves its database and reruns only when
the content of its inputs changes. The flow is deterministic: a clean clone built the
same lane and top databases, byte for byte, as the working builds (L6 and K14 in S2, L6
in S3, L6 and K16 in S4, and L10 and K19 in S6). S7 rebuilt L11 and K20 on a new machine, where the
working build was gone, so its databases were compared by their slacks, equal to the tenth
of a picosecond, and by the layout pictures, equal pixel for pixel, not byte for byte. On
this machine S11 built the lane L11 with the final DEF of the working build, and the top
K23 with the final DEF of its trial build, byte for byte.

The project needs the installed `signoff` command, which is its sign-off: only
`SIGNOFF PASS` is signed off. The synthesis, layout, simulation and equivalence tools that
the flow calls, with their versions and the step each runs, are listed in
[tools/README.rst](tools/README.rst). Verilator runs the benches, and OpenROAD draws the
pictures and extracts the routed levels for the clock slew and insertion checks.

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
