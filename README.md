# Dragonera-SLU

Dragonera-SLU is the k-mer seed lookup and voting engine of a sequencing accelerator.
Reads arrive as 2-bit bases on a 128-bit AXI4-Stream. The top level, `dragonera`, deals
them to eight copies of one hardened lane, `seed_lane`. Each lane extracts minimizers,
looks their buckets up in a two-array index held in HBM (through a 512-entry bucket
cache), merges the returned position lists in diagonal order through a ping-pong hit
buffer, and votes on the diagonals to emit candidate loci on a 128-bit link. The block
targets ASAP7 at 1.0 GHz at the slow corner under a ten-year long-life grade, with 48
SRAM macros.

![Placed top level: eight lanes in two rows around the spine](doc/images/dragonera_placed.png)

## Status

Nothing is signed off yet. Both levels are placed at full size, with every unit and all
48 SRAMs, and meet the clock at placement. The layout stages after placement (clock
trees, routing, GDS) are not written, so the derated sign-off has not run at either
level. Eight bench runs miss the specification and stand in `signoff/pending` with their
figures: the probe does not yet pace a list's bursts, a loaded merge gives 894 rather than
1,000 hits per 1,000 cycles, and the sustained workload gives 6,482 rather than 7,600.
The lane is 2.2 times the planned size (see `doc/design_review.rst`, R15).

The figures below come from commit `425f806` (the RTL and flow as they stand in this
README's commit). "CI" is `.ci/run` on a fresh clone of that commit, which passed in 634 s,
and F1 is `make place-dragonera` and `make groute-dragonera` in the same clone afterwards.
Both are rows of `runs/README.rst`. The picture is F1's.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 0.63 V, 100 C, 4% end-of-life derate on 5% OCV | placed WNS +23.6 ps in the lane, TNS 0, ideal clocks | CI |
| | | placed WNS +158.4 ps at the top, TNS 0, ideal clocks | F1 |
| setup and hold uncertainty | 30 ps and 8 ps | in the constraints of both levels | CI (early sign-off) |
| throughput | at least 7,600 merged hits per 1,000 cycles | 6,482 (open) | CI, top bench `workload` |
| probe latency | at most 8 cycles | 5 cycles in every run | CI, both benches |
| loaded merge | one merged hit every cycle | 894 per 1,000 cycles (open) | CI, lane bench `drain` |
| lane size | about 26,000 cells | 58,475 cells, 14,041 flops, at `MERGE_FANIN` 8 | CI (synthesis) |
| top's own logic | about 16,000 cells | 19,622 cells | CI (synthesis) |
| whole block | about 224,000 cells | about 487,000 | `runs/synth_first.rst` |
| lane utilization | 52% | 51.7% (core 28,098 um2) | CI (floorplan check) |
| channels between lanes | at most 12 um | 11.988 um | F1 |
| outline | 4:1 strip | 1,048.8 x 264.3 um (3.97:1); lane 253.2 x 111.5 um | F1 |
| SLVT share | at most 35% of cells | 4.1% in the lane, 3.1% at the top | CI, F1 |
| data transition | at most 120 ps at SS | no violation in the placed lane; 1,026 on the top's port nets in the placement estimate (open) | CI, F1 |
| clock transition | at most 60 ps at SS | no clock tree yet (open) | |
| insertion delay and skew | at most 600 ps and 100 ps through the hierarchy | no clock tree yet (open) | |
| routing layers | lane M1 to M6, top M1 to M7, M8 and M9 power | lane M2 to M6, top within M1 to M7 at placement; top global route without overflow | CI, F1 |
| static IR drop | at most 2% per rail (1% lane, 1% top) | not analysed yet (open) | |
| clock wires below M5 in a lane or M6 at the top | none | no clock tree yet, report not written (open) | |
| index-port and link budgets | 400 ps and 450 ps | in the top's constraints; placed paths met | CI (early sign-off), F1 |
| derated sign-off at both levels | SIGNOFF PASS | not run: no routed database (open) | |

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off checks of the
design description and the benches at both levels, the lane's flow through placement,
an equivalence proof of the placed lane against its RTL, the early sign-off run of the
constraints at both levels, and the floorplan and scan check (also on a bad input, where
it must fail).

| command | what it does |
|---|---|
| `make ci` | the checks above, about 10 minutes |
| `make bench` | both testbenches in Verilator |
| `make model` | the two protocol models (needs Debian's `rumur`) |
| `make place-seed_lane`, `make place-dragonera` | synthesis to placement of a level |
| `make doc-pictures` | the layout pictures in `doc/images/` |
| `make signoff` | every level to GDS and the whole sign-off run (stages after placement are not written yet) |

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
