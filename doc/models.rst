Protocol models
===============

Two Murphi models check the ordering rules of the index ports and of the probe.
``model/index_ports.m`` holds the index-port messages between two lanes, one request chain
node, the index memory and the three stages of the response router.
``model/probe_pipeline.m`` holds the probe pipeline cycle by cycle, with its bucket cache,
valid bits, miss-status entries, head queue, acceptance stage and request port. Both
follow the specification in ``interface.rst`` and ``plan.rst``, not a particular RTL.

Each model is one rule that advances a clock cycle. The rule's parameters are the
choices that the surroundings make in that cycle (which request a lane issues, whether a
lane takes a response beat, whether the memory takes a request or returns a beat,
``ireq_ready``, whether the merge finishes a pass, whether the minimizer unit offers its
next token), so the checker tries every sequence of
them. Fields that a register does not hold
are left undefined, and reading one is an error.

Running the models
------------------

You run both with ``make model``. It needs the Debian package ``rumur`` and stops with a
message when ``rumur`` is missing. For each model it generates the verifier's C code,
compiles it with ``cc -O2 -mcx16`` and runs it with 4 threads and a limit of 300 s. A
model fails when the verifier reports an error, when it does not finish in time, or when
its log lacks the verdict ``No error found``. Logs and error traces go to
``build/model/NAME.log``. The models are not part of CI.

Results
-------

The figures below come from ``make model-index_ports`` and ``make model-probe_pipeline``
runs on the project machine (rumur 2025.02.02, 4 threads). The time includes the liveness
proof.

============== ========= ============ ======== =======
model          states    rules fired  time     verdict
============== ========= ============ ======== =======
index_ports    295,200   4,610,752    91 s     no error
probe_pipeline 624,672   4,158,940    70 s     no error
============== ========= ============ ======== =======

Index ports
-----------

One chain node merges the requests of lanes 0 and 1. Each lane issues map reads (one beat)
and key reads (two beats) at will, with up to two bursts outstanding over both arrays. The
node takes one request a cycle, alternating between the lanes when both wait, and forms the
ID from the lane and the array. The memory holds up to two bursts. In every cycle it may
return one beat of any burst whose ID has no older burst waiting, so bursts of different
IDs interleave beat by beat while each ID stays in order.

The router takes every beat through the port stage, the near column stage and the far
column stage. Lane 0 sits at the near column and lane 1 at the far column, so a beat for
lane 1 passes the near stage and can hold up the beats behind it. Each stage has a head and
a spare entry and is ready while its spare is empty (the RTL holds this ready in a flop). A
head leaves when the lane or the stage below takes it, and the memory sends a beat only
while the port stage is ready (``rready``). Each lane chooses its ``irsp_ready`` freely in
every cycle and in any state, so the model covers every pattern of refusals that a lane's
hit buffer can produce.

The address of each burst names the lane, the array and a tag that alternates between a
lane's bursts of one array, and every beat carries it with its beat number. The lane
compares each beat with the oldest burst that it has outstanding on that array.

================= =================================================================
check             fails when
================= =================================================================
ownership         a beat reaches a lane or array other than the one that asked for it
data              a beat's tag differs from that of the lane's oldest burst on the array
order             a beat number is out of sequence within its burst
beat count        ``rlast`` is not on the burst's last beat
unexpected beat   a beat arrives for a lane and array with no outstanding burst
stage room        a router stage takes a beat while its spare entry is full
deadlock          every choice of the surroundings leaves the state as it is
liveness          from some reachable state no path returns every outstanding burst
================= =================================================================

A lost, repeated or reordered beat shows up at the lane as a data, order, beat count or
unexpected-beat error, or as a liveness failure when it was the last beat of the lane's
bursts. Liveness only asks that some sequence of choices answers every request. A lane that
never raises ``irsp_ready`` stalls its master for ever, which the model reports as a
deadlock (see "Checks seen to fail"), so every lane must take a waiting beat within a
bounded time.

Probe pipeline
--------------

A minimizer reads both ways of the bucket cache at its handshake, and the tag compare in
the next cycle uses the valid bits of that cycle. Read starts and read ends pass the same
stage. Every token then enters the head queue in stream order: a hit with its head, a miss
without one. A miss takes a miss-status entry, which holds its map read until the request
port has room and no key burst waits. The read's address is formed as it enters the port,
with the map base of the configuration active then. All map reads of a lane carry one ID,
so their beats return in issue order, after any delay and in any interleaving with key
beats. A beat hands its head to the waiting queue entry at once. The entry then waits for
a cycle in which no lookup reads the SRAMs, and writes the cache only if no clear came
since its lookup.

The acceptance stage looks at the oldest queue entry once its head is known and, in one
cycle, does one of the following:

- It takes a read start, or a read end, which closes the last pass of the read (as a
  window end) when that pass has lists.
- It drops a minimizer whose count is 0 or above the cap.
- It closes the pass and the window when the window's hits plus the list's count exceed the
  window limit, or the pass alone when the list lacks rows or two merge inputs. The list
  stays at the head.
- It accepts the list with exactly its rows, once the half being filled holds no unmerged
  pass (``half_free``) and at most 4 requests wait ahead of it. The list then waits in
  order for the port.

The request port is ``ireq`` with one skid register behind it. In every cycle in which the
skid register is empty, the oldest accepted list pushes one burst, or, when no list waits,
the oldest miss-status entry pushes its map read. ``ireq_ready`` is free in every cycle. The
hit buffer keeps a closed pass in its half until the merge finishes it, which the merge may
do, oldest pass first, at any time after every key request of that pass has left the port.

The minimizer unit sends two reads over and over: the first with minimizers on buckets 1,
0, 1 and 2, the second with none. It may hold any token back for any number of cycles, and
any read start may bring a configuration with a new map base. That read start switches the
map version and clears the valid bits at its handshake. The index holds the following heads,
with counts in units of the window limit (4 units) and a cap of 3 units:

====== ========================= =========================
bucket map version 0             map version 1
====== ========================= =========================
0      1 unit, 1 row             4 units, dropped
1      3 units, 2 rows           1 unit, 2 rows
2      0, dropped                1 unit, 2 rows
====== ========================= =========================

A pass has 3 rows and 4 merge inputs, so under version 0 the first read fills a window with
two lists and closes it before the third, and under version 1 it closes two passes on rows
and inputs and carries between them. The three buckets share one set of two ways, so fills
evict each other, and a second miss on bucket 1 can overtake the first one's fill.

Each minimizer is also given, at its handshake, the map version of its read and the
window, pass and first row that the rules on the counts give it, computed in stream order
from the index contents. The pipeline never reads these fields. The checks compare with
them:

================= ====================================================================
check             fails when
================= ====================================================================
ownership         a miss finds no free miss-status entry, the head queue or the list
                  queue overflows, a waiting queue entry is not owned by exactly one
                  miss-status entry, entries retire out of order, or the memory holds a
                  map read that no issued entry owns
unexpected beat   a map beat arrives with no map read outstanding, for another bucket,
                  or for a queue entry that does not wait on one
unexpected token  a read start is taken inside a read, or a minimizer or read end outside
                  one
data              a hit or a map beat gives a head of another bucket, or of a map
                  version other than that of the minimizer's read
stale fill        a valid way holds a head of another bucket or of an older map version
order             a minimizer leaves the head queue out of stream order, or a list's first
                  request reaches ``ireq`` out of acceptance order
grouping          a list's window, pass or first row differs from the rules on the
                  counts, or a list passes the rows, fan-in or window limit
pass end          a pass closes without a list, or into a half that holds an unmerged
                  pass
latency           a list's first request reaches ``ireq_valid`` more than 8 cycles after
                  its acceptance, not counting cycles with ``ireq_valid`` high and
                  ``ireq_ready`` low
deadlock          every choice of the surroundings leaves the state as it is
liveness          from some reachable state no path takes every token, issues every
                  request and frees every miss-status entry
================= ====================================================================

Latency is timed for one list at a time. At every acceptance the checker may choose to
time that list, so every list is timed on some path. Each order check uses a bit that
alternates between minimizers, and between lists, so two of them swapped show up at once.

Separate runs, each with one invariant added that fails in a chosen situation, showed that
the model reaches all of the following: a window closed on the count, a pass closed on rows
while it carries, a read end with no list, three miss-status entries in use, two miss-
status entries on one bucket, both ways holding one bucket, a hit waiting behind a miss in
the head queue, a map read issued before a clear and its fill dropped, and an acceptance
with 4 requests ahead. The longest latency reached is 5 cycles, and no path reaches 6.

Sizes
-----

The sizes are the smallest at which requests collide. A memory with room for three bursts
kept ``index_ports`` from finishing within 300 s even with a single router register in place
of the stages. With the three stages, two bursts outstanding on each array of a lane and key
reads of one or two beats, it did not finish within 300 s either (over 5.6 million states).
Without the port stage it still did not finish (3.2 million states after 270 s). With two-beat
key reads as well it explored 1.06 million states in 87 s, but the liveness proof then made
too little progress to end. Two bursts outstanding for each lane over both arrays, with all
three stages, give the figures above. A lane can still have two bursts of one array
outstanding, so the order of bursts within an ID is checked.

``probe_pipeline`` first let the minimizer unit offer any token in every cycle (a minimizer
on any bucket, a read end or a read start). With a head queue of 3 and 2 miss-status
entries it passed 13.6 million states in 300 s with 4 threads without finishing. With the
sizes in the table below, one fixed read that could end early at any minimizer passed 5.2
million states in 300 s with 2 threads. Two fixed reads, the second with one minimizer, gave
1.99 million states in 243 s with 4 threads, most of it in the liveness proof. The second
read without a minimizer gives the figures above.

============================== ========================== ============================
item                           index_ports                probe_pipeline
============================== ========================== ============================
lanes                          2, near and far column     1
outstanding bursts             2 for each lane            3 miss-status entries
key burst                      2 beats                    one a row, 1 or 2 a list
memory                         2 bursts, any ID order     map reads in order
router stages                  3, two entries each
cache                          none                       1 set, 2 ways, 3 buckets
head queue                                                4 entries
request port                                              ``ireq`` and a skid register
list region                                               3 rows
cap and window limit                                      3 units and 4 units
merge fan-in                                              4 inputs
minimizer stream                                          two reads, 4 minimizers
map versions                                              2
============================== ========================== ============================

What the models leave out
-------------------------

``index_ports`` leaves out the node's upstream chain input and the other columns, the
second master, error responses (and so the beat for the other half, which the router drops
as an error), resets, one-beat key reads and bursts longer than two beats. The memory never
holds bursts of three IDs at once. It checks that the node alternates between two lanes,
not the weighting along a chain. Two lanes of one column are not modelled, but they wait
behind a stage head in the same way as lane 0 waits behind a beat for lane 1. The lane's
own two-entry response buffer and its split of map and key beats are left out, because
the lane's ready is free in every cycle.

``probe_pipeline`` leaves out positions, strands, diagonals, the hit buffer's fill and
write-back, the merge and the vote. Key beats are not modelled, because the probe sees
them only through ``half_free``, and the merge already finishes a pass at a free time. A
row is one burst, so lists of more than two bursts and the 4 KB split are not modelled. It
leaves out error responses, count saturation, a change of the cap or key base, the switch
of an idle lane, the core reset and the descriptor stream's ``ready``. A new map base
stands for every change that clears the cache (map base, B or k). One cache set holds all
three buckets, so two sets are not modelled. The minimizer unit sends one fixed pair of
reads, so other orders of buckets within a read are not covered.

At this size no list is ever held back by the limit of 4 requests ahead alone. A run
without that limit explored the same 624,672 states, so the model shows that the 8-cycle
bound holds here but not that the limit is needed for it. A pass of 64 rows with lists of
up to 8 bursts, where the limit matters, is not covered.

Decisions
---------

The specification leaves the following open. The models take the choice given here.

- The lane's ``ireq`` carries no ID. The chain node forms ``arid`` from the lane that it
  granted and ``ireq_array``.
- A valid/ready transfer takes effect in the cycle in which both are high, so
  ``ireq_ready`` must reach the lane's ``ireq_valid`` register in that cycle. A flop on
  ``ireq_ready`` alone would let the lane offer the same request again in the next cycle.
- The probe has two stages between the handshake and the tag compare. The valid bits are
  sampled at the compare. Read starts and read ends pass the same two stages.
- The handshake counts a token in the compare stage against the head queue's room. A
  minimizer also waits while every miss-status entry is taken, counting one in the compare
  stage, whether it would hit or miss, because a hit is not known at the handshake.
- A miss-status entry is the map read's request slot. It holds the read until the port
  takes it, and the address is formed then, with the active map base.
- A read start that brings a new map base waits until the compare stage is empty and
  every miss-status entry has its map read in the port. Without this wait a map read takes
  the new map base (see "Map read addressed after the switch").
- Key bursts go before map reads at the port (see "Map reads ahead of a list").
- The acceptance stage takes a list only while at most 4 requests wait ahead of it: the
  bursts of accepted lists not yet in the port, plus ``ireq`` and the skid register.
- A waiting fill writes the cache in a cycle with no lookup, the oldest first and one a
  cycle. A fill that may not write (a clear came since its lookup) frees its entry at
  once. A fill in the cycle of a clear is lost with the valid bits.
- A lookup that hits both ways takes way 0. A fill takes way 0 if it is invalid, then way
  1, then the way that the replacement bit names.
- A pass closes only on the window limit, on rows or inputs, or at a read end. The half
  wait and the limit of requests ahead only stall the acceptance stage. A read end with
  no list in the pass closes nothing.
- The merge finishes passes in the order in which they closed.

Two of these go beyond the plan, which lets a lookup stall only for a full head queue or,
on a miss, for a missing miss-status entry or request slot. They are the wait of a read
start with a new map base and the wait of a hit while every miss-status entry is taken.

Counterexamples
---------------

Each counterexample below came from a run of ``probe_pipeline`` with one rule changed back
to the reading named in its heading. ``index_ports`` found none under the specified rules.

Map read addressed after the switch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Reading: a lookup stalls only for a full head queue or a missing miss-status entry, as the
plan lists, so a read start with a new map base never waits. In the trace, read 1 misses on
buckets 1, 0, 1 and 2. The first list is accepted and its two bursts take the port, so
bucket 2's map read still waits in its entry when read 1 ends and read 2 starts with a new
map base. That read then enters the port with the new base and returns bucket 2's head from
the new map to read 1 (error "head from another map version"). Forming the address when the
miss takes its entry, with the map base of its read, would avoid the wait instead.

Bench case for the lane:

1. Load index A at one map base and index B at another. Buckets X and Y must have
   different pointers and counts in A and B, and Y's list in A must take at least three
   bursts. Configure map base A and apply, then warm Y with one read.
2. Hold ``ireq_ready`` low. Send read 1 with a minimizer on Y (a hit, whose bursts fill the
   port) and then one on X (a miss).
3. Write map base B and apply, wait 20 ring cycles after the COMMAND write, then send
   read 2, which is too short to give a minimizer.
4. Raise ``ireq_ready`` 50 cycles after read 2's last beat and let all traffic finish.

Expected: read 1's list for X has A's pointer and counts, and its map read went to map
base A. A design with the fault issues X's map read to base B.

Map reads ahead of a list
~~~~~~~~~~~~~~~~~~~~~~~~~

Reading: the port takes map reads and key bursts in the order in which they are ready, or
map reads first. In the trace a list is accepted while an earlier list's burst waits at
the port. The next read then misses on buckets 1, 0, 1 and 2, and their map reads take the
port ahead of the list's first burst, which has not reached ``ireq_valid`` 8 unstalled
cycles after acceptance (error "first request more than 8 cycles after acceptance"). At
full size, 8 map reads can stand ahead of a list.

Bench case for the lane:

1. Warm the cache with one read whose only minimizer is on bucket H.
2. With ``ireq_ready`` high, send a read whose first minimizer is on H, followed at once by
   8 minimizers on distinct buckets that are not cached.
3. Snapshot LATENCY.

Expected: LATENCY is at most 8. A port that lets map reads go first gives up to 8 more.

Stale fill from a map read in flight at the clear
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Reading: a map beat fills the cache whenever it returns. In the trace, read 1's map read for
bucket 2 is at the memory when read 2 starts with a new map base and clears the valid bits.
The beat returns after the clear, and its fill writes the old head into way 0 (error "a
valid way holds a head of another bucket or an older map"). Keeping the miss-status entry
clean across the clear fails the same way. The lane bench's ``apply_map`` run holds a map
read at the port across such a clear and checks that it does not fill.

The earlier model of the probe, with rows reserved at the cap, also found that two fills of
one bucket take both ways and that a full request queue closed a pass early. The lane
bench's ``cache`` run keeps both cases. The present model reaches both ways holding one
bucket and checks that they hold the same head.

Checks seen to fail
-------------------

Each check was run once against a model with one rule broken, to show that it can fail.
Every run below ended with the error named.

================================================ =========================================
change                                           error
================================================ =========================================
memory reorders bursts of one ID                 beat payload does not match the oldest
                                                 request
router steers by the array bit                   beat for a lane with no outstanding burst
node drops the array bit from the ID             beat for a lane with no outstanding burst
memory never returns a beat                      deadlock
memory never serves lane 1, stuck check off      liveness "every request is answered"
near stage passes a beat on without the far      router stage took a beat with no room for
stage's ready                                    it
every stage ready whatever its spare holds       router stage took a beat with no room for
                                                 it
memory sends a beat without ``rready``           router stage took a beat with no room for
                                                 it
stage drops its spare when the head leaves       beat out of order within its burst
lane 1 never takes a beat                        deadlock
lane 1 never takes a beat, stuck check off       liveness "every request is answered"
read start with a new map base does not wait     head from another map version
map beat fills after a clear                     a valid way holds a head of another bucket
                                                 or an older map
clear keeps the miss-status entries clean        a valid way holds a head of another bucket
                                                 or an older map
map reads go before key bursts                   first request more than 8 cycles after
                                                 acceptance
known minimizer taken ahead of an unknown one    minimizer taken out of order
window closes on the cap                         window differs from the rule on the counts
minimizer taken while every entry is in use      miss without a free miss-status entry
queue room ignores the compare stage             head queue overflow
memory returns the newest map read first         map beat for another miss-status entry
list accepted while its half is unmerged         pass end for a half that holds an unmerged
                                                 pass
merge never finishes a pass                      deadlock
================================================ =========================================
