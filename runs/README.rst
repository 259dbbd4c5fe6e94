Runs
====

Each row is one run and the stage that it reached. Slack is in picoseconds, setup at the
slow corner and hold at the fast one, and area is that of cells and macros in square
micrometres. For synthesis runs the slack is the synthesis tool's own timing with ideal clocks and
wires by fanout, before any repair, and for placement runs the layout tool's timing with
ideal clocks and placement parasitics. Columns of later stages are empty. The record
named in the first column gives the details.

================= ========================= =========== ======== ========== ========= ======== ===== ==========
record            level                     stage       WNS (ps) TNS (ps)   hold (ps) overflow DRC   area (um2)
================= ========================= =========== ======== ========== ========= ======== ===== ==========
synth_first.rst   seed_lane, MERGE_FANIN 8  synthesis   -207     -83,822                               12,519
synth_first.rst   seed_lane, MERGE_FANIN 16 synthesis   -216     -102,116                              14,596
synth_first.rst   seed_lane, MERGE_FANIN 32 synthesis   -261     -211,389                              19,681
synth_first.rst   dragonera, lanes as boxes synthesis   -32      -1,631                                3,627
synth_first.rst   seed_lane, MERGE_FANIN 16 placement   7        0                                     16,951
================= ========================= =========== ======== ========== ========= ======== ===== ==========
