Runs
====

Each row is one run and the stage that it reached. Slack is in picoseconds, setup at the
slow corner and hold at the fast one, and area is that of cells and macros in square
micrometres. For synthesis runs the slack is the synthesis tool's own timing with ideal clocks and
wires by fanout, before any repair, and for placement runs the layout tool's timing with
ideal clocks and placement parasitics. From the clock tree on, slack is the layout
tool's timing with propagated clocks, setup at SS with the long-life grade and hold at FF,
on placement parasitics at the clock tree, on the global routes at global route and on
extracted wires from route on. DRC is the count of router violations. Columns of later
stages are empty. The record named in the first column gives the details.

================== ========================= ============ ======== ========== ========= ======== ===== ==========
record             level                     stage        WNS (ps) TNS (ps)   hold (ps) overflow DRC   area (um2)
================== ========================= ============ ======== ========== ========= ======== ===== ==========
synth_first.rst    seed_lane, MERGE_FANIN 8  synthesis    -207     -83,822                               12,519
synth_first.rst    seed_lane, MERGE_FANIN 16 synthesis    -216     -102,116                              14,596
synth_first.rst    seed_lane, MERGE_FANIN 32 synthesis    -261     -211,389                              19,681
synth_first.rst    dragonera, lanes as boxes synthesis    -32      -1,631                                3,627
synth_first.rst    seed_lane, MERGE_FANIN 16 placement    7        0                                     16,951
place_first.rst    seed_lane, P1             placement    9        0                                   14,447
place_first.rst    dragonera, P1             placement    -16      -101                                230,554
place_first.rst    seed_lane, P2             placement    32       0                                   14,460
place_first.rst    dragonera, P2             placement    75       0                                   230,482
place_first.rst    dragonera, P3             placement    141      0                                   230,425
place_first.rst    dragonera, P5             placement    79       0                                   230,520
place_first.rst    seed_lane, P6             placement    22       0                                   14,490
place_first.rst    dragonera, P6             placement    91       0                    65,282         230,556
place_first.rst    dragonera, P7             placement    100      0                    57,648         230,558
place_first.rst    seed_lane, P8             placement    32       0                                   14,482
place_first.rst    dragonera, P8             placement    107      0                                   231,692
place_first.rst    seed_lane, P9             placement    26       0                                   14,458
place_first.rst    dragonera, P9             placement    87       0                    62,078         230,524
place_first.rst    seed_lane, P10            placement    24       0                    0              14,472
place_first.rst    dragonera, P10            placement    108      0                    62,305         231,630
congestion_top.rst seed_lane, G1             placement    24       0                    0              14,529
congestion_top.rst dragonera, G1             placement    77       0                    34,900         232,071
congestion_top.rst dragonera, G2             placement    -4       -6                   35,539         231,654
congestion_top.rst dragonera, G3             placement    168      0                    5              231,403
congestion_top.rst dragonera, G4             placement    102      0                    0              231,440
congestion_top.rst dragonera, G5             placement    -2       -2                   8              231,404
congestion_top.rst dragonera, G6             placement    121      0                    0              231,439
congestion_top.rst dragonera, G7             placement    88       0                    0              231,433
congestion_top.rst dragonera, G8             placement    109      0                    0              231,459
congestion_top.rst seed_lane, G9             placement    48       0                    0              14,751
congestion_top.rst dragonera, G9             placement    92       0                    1              234,429
congestion_top.rst dragonera, G10            placement    125      0                    0              234,536
congestion_top.rst dragonera, H1             placement    84       0                    34,339         234,828
probe_pacing.rst   seed_lane, CI at 425f806  placement    24       0                                   14,529
probe_pacing.rst   dragonera, F1 at 425f806  placement    158      0                    0              231,432
route_first.rst    seed_lane, R0             route        24.6     0          5.8       0        1     14,791
route_first.rst    seed_lane, R1             final        10.1     0          5.3       0        0
route_first.rst    seed_lane, R3             route        14.5     0          6.3       0        71
route_first.rst    seed_lane, R4             final        18.2     0          7.7       0        0     14,809
route_first.rst    seed_lane, R5             final        16.7     0          7.7       0        0     14,907
route_first.rst    dragonera, T1             clock tree   62.7     0          -7.9
route_first.rst    dragonera, T2             global route -33.1               5.9       0
route_first.rst    dragonera, T3             global route 86.5     0          5.9       0
route_first.rst    dragonera, T4             global route 99.9     0          7.0       0
route_first.rst    dragonera, T5             final        72.6     0          7.3       0        2,005
route_first.rst    dragonera, T6             final        27.7     0          5.1       0        7     232,049
route_first.rst    dragonera, T7             final        93.2     0          5.5       0        0     232,061
route_first.rst    dragonera, T8             final        36.4     0          5.1       0        0
route_first.rst    dragonera, T9             final        101.3    0          5.1       0        0     232,183
lane_rework.rst    seed_lane, N1 at 6ea564c  placement    37.3     0
lane_rework.rst    seed_lane, N2 at 6dc090f  final        20.7     0          6.2       0        0     16,815
lane_rework.rst    dragonera, N3 at 6dc090f  final        101.6    0          5.7       1        0     262,112
lane_rework.rst    seed_lane, Z1 at 7993c36  final        20.9     0          10.1      0        0     16,839
lane_rework.rst    dragonera, Z2 at 7993c36  final        92.6     0          5.1       1        0     262,125
lane_rework.rst    seed_lane, CI at ccb8c95  placement    36.4     0
route_second.rst   seed_lane, L1 at f4c4d29  final        21.9     0          7.7       0        0     16,838
route_second.rst   dragonera, A1 on L1       global route -55.3               7.1
route_second.rst   dragonera, A2 on L1       final        112.0    0          5.2                0     262,086
route_second.rst   dragonera, B on L1        final        115.1    0          5.0                0
route_second.rst   seed_lane, L2 at 28d84ad  final        20.9     0          7.2       0        0     16,838
route_second.rst   dragonera, C1 on L2       final        99.3     0          5.0                0
route_second.rst   dragonera, C2 on L2       final        32.5     0          5.6                0
route_second.rst   dragonera, E1 at a5bed3a  final        28.2     0          5.0                3     261,851
route_second.rst   dragonera, E2 on L2       final        37.2     0          5.0                0
route_second.rst   dragonera, E3 at a5bed3a  final        28.2     0          5.0                3     261,851
route_second.rst   seed_lane, L3 at e2c5cea  final        13.8     0          8.3       0        0     17,230
route_second.rst   dragonera, F1 at e2c5cea  final        88.8     0          5.1                0     261,891
route_second.rst   dragonera, F2 at e440f0f  final        83.1     0          6.2                13    261,944
route_third.rst    seed_lane, L4 at b33647f  final        14.6     0          7.3       0        0
route_third.rst    dragonera, K1 on L4       final        0.6      0          5.4       0        0
route_third.rst    dragonera, K2 on L4       route        53.5                -20.8     0        0
route_third.rst    seed_lane, L5             final        8.3      0          7.9       0        0
route_third.rst    seed_lane, L6 at 4e3d714  final        23.5     0          7.4       0        0     17,339
route_third.rst    dragonera, K3 on L6       final        48.4     0          5.0       0        0     262,010
route_third.rst    dragonera, K4 at 3319c17  final        58.7     0          5.4       0        0     261,985
route_third.rst    dragonera, K5             final        77.3     0                    0        0
route_third.rst    dragonera, K6             final        76.5     0                    0        2
route_third.rst    dragonera, K7             final        68.7     0          7.8       0        1
route_third.rst    dragonera, K8 at 0fd6b2f  final        46.0     0          5.1       0        0     261,919
route_third.rst    dragonera, K9             eco          93.9                          0        2
route_third.rst    dragonera, K10 on L6      final        51.1     0          5.1       0        0     261,940
route_third.rst    dragonera, K11            final        51.1     0          5.1       0        0     261,940
route_third.rst    dragonera, K12 at abf0f45 final        90.8     0          5.0       0        0     262,004
route_third.rst    dragonera, K13            final        12.5     0          5.2       0        0     261,958
route_third.rst    dragonera, K14 at 991b223 final        85.5     0          5.2       0        0     262,016
route_third.rst    dragonera, K15 at 0d81dd5 final        85.7     0          5.2       0        0     262,024
route_third.rst    dragonera, K16 at ae2b705 final        85.7     0          10.2      0        0     262,061
release.rst        seed_lane, L6 in S4       final        23.5     0          7.4       0        0     17,339
release.rst        dragonera, K16 in S4      final        85.7     0          10.2      0        0     262,061
eco1.rst           seed_lane, X1             eco          22.9     0          7.5
eco1.rst           seed_lane, X2             eco          23.3     0          5.2
eco1.rst           seed_lane, X3             eco          23.1     0          6.5
eco1.rst           seed_lane, X4             eco          23.1     0          7.5
eco1.rst           seed_lane, X5             final        24.4     0          7.5
eco1.rst           seed_lane, X6             eco          23.1     0          7.5
eco1.rst           seed_lane, X7             final        24.4     0          6.4
eco1.rst           seed_lane, X8             final        24.4     0          7.5
eco1.rst           seed_lane, X9             final        24.4     0          5.2                      17,407
eco1.rst           seed_lane, L7 in S5       final        24.4     0          5.2                      17,407
fanin16.rst        seed_lane, L8 at 7ad89b6  final        23.7     0          7.2                0
fanin16.rst        dragonera, K17 on L8      final        55.8     0          10.2               2
fanin16.rst        seed_lane, L9             final        24.7     0          6.5                0
fanin16.rst        dragonera, K18 on L9      route                                               17
fanin16.rst        seed_lane, L10 at a22db71 final        17.3     0          8.2                0     21,800
fanin16.rst        dragonera, K19 on L10     final        99.3     0          10.0               0     332,211
fanin16.rst        seed_lane, L10 in S6      final        17.3     0          8.2                0     21,800
fanin16.rst        dragonera, K19 in S6      final        99.3     0          10.0               0     332,211
probe_widths.rst   seed_lane, L11 synthesis  synthesis    -159     -18,974                               17,668
probe_widths.rst   seed_lane, L11 at d19a6c3 final        12.8     0          8.3                0     21,908
probe_widths.rst   dragonera, K20 on L11     final        103.2    0          10.0               0     332,828
probe_widths.rst   seed_lane, L12 at 06e6d53 final        12.8     0          8.3                0
probe_widths.rst   dragonera, K21 on L12     final        48.9     0          10.3               0     333,021
clean_signoff.rst  seed_lane, L11 in S7      final        12.8     0          8.3                0     21,908
clean_signoff.rst  dragonera, K20 in S7      final        103.2    0          10.0               0     332,828
clock_slew.rst     dragonera, b1 on L11      final        77.1     0          12.5               0     332,787
clock_slew.rst     dragonera, b2 on L11      final        103.4    0          10.2               0     332,990
clock_slew.rst     dragonera, b3 on L11      final        102.0    0          10.6               0     332,786
clock_slew.rst     dragonera, b4 on L11      final        67.9     0          8.0                0     332,939
clock_slew.rst     dragonera, b5 on L11      final        50.3     0          10.2               0     332,903
clock_slew.rst     dragonera, K22 on L11     final        64.8     0          10.4               0     332,960
clock_slew.rst     dragonera, b7 on L11      final        72.8     0          10.1               0     332,864
clock_slew.rst     seed_lane, L11 in S10     final        12.8     0          8.3                0     21,908
clock_slew.rst     dragonera, K22 in S10     final        64.8     0          10.4               0     332,960
clock_budgets.rst  dragonera, c1 on L11      final        72.7     0          8.0                0     332,789
clock_budgets.rst  dragonera, c2 on L11      final        57.3     0          10.6               0     332,819
clock_budgets.rst  dragonera, c3 on L11      final        121.9    0          8.7                0     332,889
clock_budgets.rst  dragonera, c4 on L11      final        102.0    0          10.4               0     332,891
clock_budgets.rst  dragonera, c5 on L11      final        102.5    0          7.9                0     332,797
clock_budgets.rst  seed_lane, L11 in S11     final        12.8     0          8.3                0     21,908
clock_budgets.rst  dragonera, K23 in S11     final        111.9    0          10.2               0     332,983
================== ========================= ============ ======== ========== ========= ======== ===== ==========
