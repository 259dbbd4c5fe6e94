# Dragonera-SLU

Dragonera-SLU is the k-mer seed lookup and voting engine of a sequencing accelerator.
Reads arrive as 2-bit bases on a 128-bit AXI4-Stream. The top level, `dragonera`, deals
them to eight copies of one hardened lane, `seed_lane`. Each lane extracts minimizers,
looks their buckets up in a two-array index held in HBM (through a 512-entry bucket
cache), merges the returned position lists in diagonal order through a ping-pong hit
buffer, and votes on the diagonals to emit candidate loci on a 128-bit link. The block
targets ASAP7 at 1.0 GHz at the slow corner under a ten-year long-life grade, with 48
SRAM macros.

![Routed top level (K22): eight lanes in two rows around the spine](doc/images/dragonera_routed.png)

## Status

The current design merges 8 lists a pass (`MERGE_FANIN` 16, the smallest fan-in that the
requirements accept; release 1.1 merged 4), times LATENCY (0x1A) from the probe's lookup
of a cache hit as the requirements time the probe latency and saturates it at 65535, and
carries release 1.1's CAPPED counter (0x1B) in its RTL. The lane also builds and passes
its bench at `MERGE_FANIN` 64 (32 lists), the largest fan-in that the requirements accept
(`make bench-seed_lane-fanin64`). The layouts are the lane L11 and the top K22, from the
RTL of `d19a6c3` and the flow of `436fb97`; K22 differs from K20 only in its clock trees,
which keep every clock pin within the 60 ps clock-path slew limit (`runs/clock_slew.rst`).
S10, `make signoff SIGNOFF_CORES=13 SIGNOFF_FLAGS=--record` on a fresh clone of `b027fbe`
with an empty build folder, built both from the tree, ran the whole sign-off of each
level to its end, and then every own check of both levels:

- `seed_lane` (W25): SIGNOFF OPEN, 26 checks passed and two open, size and goals,
  both on rows of `signoff/pending`: setup +16.3 ps, hold +7.8 ps (FF), drop 0.29%
  on VDD and 0.45% on VSS against the lane's 1.0% share, power 60.1 mW on the
  sustained `drain` run, no router marker, DRC clean on 87 of 434 windows, gate simulation
  from three random starts and all ones, coverage 99.6% and 99.3%, mutants 28 of 30 and 20 of 20.
- `dragonera` (W26): SIGNOFF OPEN, 27 checks passed and two open, levels and goals:
  setup +49.9 ps, hold +11.6 ps (FF), drop 0.68% on VDD and 0.65% on VSS against the
  top's 1.0% share, power 506.3 mW for the block on the `workload` run, no router marker,
  DRC clean on 800 of 4,000 windows, coverage 99.1% and 98.7%, mutants 28 of 30 and 18 of 20,
  7,708 merged hits per 1,000 cycles. Goals fail on the rows of `signoff/pending`, and
  levels because the lane's run says OPEN.
- own checks: scan shift through the 4 and 36 chains, four-state reset, SLVT, flat timing of
  the top with its lanes in both modes at SS and FF, the floorplan and scan targets, and
  the new clock slew check (every clock pin within 60 ps at SS, TT and FF in both modes)
  passed at both levels, and the lane's clock-layer and insertion checks passed. Two own
  checks of the top **fail**, and are listed under the known issues below: the clock-layer
  check, on one M2 shape of 0.514 um, and the insertion check, on the `clk` share of
  360.5 ps against the plan's 350 ps to the lane pins.

What is not signed off, with the rows of `signoff/pending`:

- The probe latency. The requirements bound a cache hit's wait from its lookup to its
  first request at 8 cycles. Acceptance keeps minimizer order, so that windows, passes and
  candidates do not depend on what the cache holds, and a cache hit therefore waits behind
  every older miss (about one map round trip) and, when its list opens a pass, for the other
  half to be merged. LATENCY gives 8,750 cycles in the lane's sustained `drain` run
  (158 to 8,750 over the lane's runs, W25) and 1,744 in the top's `workload` (3,074 the largest
  over the runs, W26). The plan's bound of 8 cycles holds only from acceptance, where an
  assertion checks it. The two requirements conflict, and the design keeps the order.
- The lane's size. Synthesis gives 92,096 cells, 91,069 with buffers and ties aside, which
  sign-off holds against 78,000 (1.5 times the locked 52,000). The lock was set at `MERGE_FANIN` 8.
- The outlines. At the required 52% utilization the lane is 301.212 x 135.000 um (40,664
  um2, against the locked 31,813) and the strip 1,240.812 x 311.310 um (386,277 um2,
  against 308,558), still 4:1. The locked figures are those of `MERGE_FANIN` 8.
- The top's levels check, which needs the lane's run to say PASS.

Because of these items neither level gives SIGNOFF PASS. `make signoff` ends with
"not signed off" and names both runs and `checks-dragonera`.

Known issues, besides the rows of `signoff/pending`:

- `dragonera:electrical:slew/func/SS`, `slew/func/TT`, `slew/func/FF`, `slew/shift/SS`,
  `slew/shift/TT` and `slew/shift/FF`: met on K22. On K20, in sign-off's kind of
  extraction (OpenRCX with the kit's via resistances), `clk_root/A` stood at 65.55 ps and
  `clkbuf_3_0_0_ring_clk/A` at 64.46 ps at SS against the SDC's 60 ps clock-path limit,
  three pins at SS and two each at TT and FF. On K22 the worst clock pin is
  `clk_east_branch/A` at 51.91 ps at SS (own clock slew check of S10). Sign-off's
  electrical check holds no clock pin to the SDC's clock-path limit, and its report of K20
  passed, so `make check-clock-slew-LEVEL` stands in for that part of it; the README's
  figures for clock transition are that check's.
- The clock-layer check fails on K22: one M2 shape of the trunk net
  `clknet_6_4__f_clk_tap_2_out` joins the input pins of two leaf buffers that stand
  0.57 um apart in one row, and reaches 0.514 um beyond the pin against the check's 0.5 um
  of pin access. The routed repair's three rounds of routing the net again kept it, and a
  trial that moved such cells apart in the tree stage left three nets below M6
  (`runs/clock_slew.rst`).
- The own insertion check fails on the `clk` share from the pin to the lane pins:
  360.5 ps against the plan's 350 ps (K22), while the 600 ps to the last register holds
  with 586.8 ps. That check reads the layout tool's extraction; in OpenRCX the last
  registers come at 600.0 ps (`clk`) and 599.1 ps (`ring_clk`), at the limit, and K20 had
  reached 602.6 ps on `ring_clk` there.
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
`runs/clock_slew.rst`; how L11 came about is in `runs/probe_widths.rst`. Y8 is `make handoff` and `make handoff-check-bad` on the build of S10: it built the 22
views of both levels, read every one back at SS, TT and FF, found the lane's models within
tolerance on all 7,116 arcs, and saw the comparison fail on a shifted arc alone and the
read-back fail on a renamed SPEF net alone. The commits
after `b027fbe` change only `tools/README.rst`, `runs/`, the README, the pictures and the
documents. The CI trial, `.ci/run` on a fresh clone of `b027fbe` with an empty HOME,
passed in 1,037 s.

Every measured figure in the table comes from W25, W26 and the own checks of S10 on L11 and K22;
the uncertainty row is checked by the early sign-off run of CI on the same constraints.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 0.63 V, 100 C, 4% end-of-life derate on 5% OCV | lane setup +16.3 ps, top +49.9 ps at sign-off (the top by the lane's timing views) | W25, W26 |
| hold | at every corner, FF on fresh silicon | lane +7.8 ps, top +11.6 ps, both at FF | W25, W26 |
| setup and hold uncertainty | 30 ps and 8 ps | in the constraints of both levels; in scan shift the lanes add 60 ps and 20 ps between their two clocks | early sign-off in CI |
| merge fan-in | 8 to 32 lists | 8 lists in a first pass, 7 and the carried run in a later one (`MERGE_FANIN` 16); the top's `window` run merges 8 lists in one pass; the lane bench also passes at `MERGE_FANIN` 64 | W26; `make bench-seed_lane-fanin64` |
| throughput | at least 7,600 merged hits per 1,000 cycles | 7,708 | W26, top `workload` |
| probe latency | a cache hit at the request port within 8 cycles of its lookup | **not met**: lane 8,750 cycles, top 1,744 (in `signoff/pending`); LATENCY saturates at 65535 (`latency_limit` run) | W25, W26 |
| loaded merge | one merged hit every cycle | 1,000 merged hits per 1,000 cycles | W25, lane `drain` |
| lane size | about 26,000 cells (locked at 52,000, 78,000 in synthesis) | **over**: 92,096 cells from synthesis (92,090 without the six SRAMs), 91,069 with buffers and ties aside, 21,365 flops (in `signoff/pending`) | W25 (size) |
| top's own logic | about 16,000 cells | 27,354 cells | W26 (size) |
| lane utilization | 52% | 51.8% as derived; 54.1% in the routed lane, within the check's 52 +- 3% | S10 (floorplan check of L11) |
| channels between lanes | at most 12 um | 11.988 um | S10 (floorplan check of K22) |
| outline | 4:1 strip (locked at 308,558 um2, lane 31,813 um2) | 1,240.8 x 311.3 um (3.99:1), 386,277 um2; lane 301.2 x 135.0 um, 40,664 um2; **over** the locked areas (in `signoff/pending`) | W25, W26 |
| SLVT share | at most 35% of cells | 3.3% in the lane, 3.9% at the top | S10 (own check) |
| data and clock transition | 120 ps and 60 ps at SS | data: both levels pass at sign-off; clock: every clock pin within 60 ps at SS, TT and FF, the worst 49.3 ps in the lane and 51.9 ps at the top (sign-off holds no clock pin to the clock-path limit) | W25, W26; S10 (own clock slew check) |
| insertion delay and skew | 600 ps and 100 ps through the hierarchy | clk 586.8 ps and 52.4 ps; ring_clk 578.5 ps and 40.0 ps; in OpenRCX 600.0 and 599.1 ps to the last registers; the `clk` share to the lane pins **over** the plan's 350 ps with 360.5 ps | S10 (own check); OpenRCX figures in `runs/clock_slew.rst` |
| clock wires below M5 in a lane or M6 at the top | none | none in the lane; **one** M2 shape of 0.514 um at the top, between two leaf buffers' pins | S10 (own check) |
| flat timing of the top with its lanes | both modes at SS and FF | setup +25.2 ps in `func` at SS, hold +8.3 ps in both modes at FF | S10 (own check) |
| routing layers | lane M1 to M6, top M1 to M7, M8 and M9 power | as specified | W25, W26 (routing), S10 (floorplan check) |
| static IR drop | at most 2% per rail (1% lane, 1% top) | lane 0.29% on VDD and 0.45% on VSS, top 0.68% and 0.65% | W25, W26 |
| power | not bounded | 506.3 mW for the block on the top's `workload` run (eight lanes at 60.1 mW each on the lane's sustained `drain` run, 25.4 mW of the top's own cells), an estimate | W25, W26 |
| index-port and link budgets | 400 ps and 450 ps | met in the top's timing | W26 |
| coverage | 90% of lines and branches | lane 99.6% and 99.3%, top 99.1% and 98.7% | W25, W26 |
| mutants | 26 of 30 and 14 of 20 | lane 28 of 30 and 20 of 20, top 28 of 30 and 18 of 20 | W25, W26 |
| DRC and routing | no violation | no router marker at either level; DRC clean on 87 of the lane's 434 windows and 800 of 4,000 of the top's | W25, W26 |
| derated sign-off at both levels | SIGNOFF PASS | **open** at both levels: SIGNOFF OPEN on the rows of `signoff/pending`, the lane on size and goals, the top on goals and on levels, which needs the lane's PASS | W25, W26 |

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
this machine S10 built the lane L11 with the final DEF and database of the working build,
and the top K22 with the final DEF of its trial build, byte for byte.

The project needs the installed `signoff` command, which is its sign-off: only
`SIGNOFF PASS` is signed off. The synthesis, layout, simulation and equivalence tools that
the flow calls, with their versions and the step each runs, are listed in
[tools/README.rst](tools/README.rst). Verilator runs the benches, and OpenROAD draws the
pictures and extracts the routed levels for the clock slew check.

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
