Protocol models
===============

Two Murphi models check the ordering rules of the index ports and of the probe.
``model/index_ports.m`` holds the index-port messages between two lanes, one request chain
node, the index memory and the three stages of the response router. ``model/probe_pipeline.m`` holds the probe pipeline cycle by cycle, with its bucket cache,
valid bits, miss-status entries, request queue and the row and window reservation. Both
follow the specification in ``interface.rst`` and ``plan.rst``, not a particular RTL.

Each model is one rule that advances a clock cycle. The rule's parameters are the
choices that the surroundings make in that cycle (which request a lane issues, whether a
lane takes a response beat, whether the memory takes a request or returns a beat,
``ireq_ready``, whether the merge finishes a pass), so the checker tries every sequence of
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
probe_pipeline 844,824   6,303,344    74 s     no error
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

A minimizer is taken at the handshake, reads both cache SRAMs in the next cycle and
compares the tags in the cycle after, with the valid bits of that cycle. A hit queues its
key request at the end of the compare cycle. A miss takes a miss-status entry and queues a
map read. Map and key requests share one request queue, whose head is ``ireq_valid``. Map
responses return in issue order after any delay. A response resolves its minimizer at once
and then waits in its entry until a cycle in which no lookup reads the SRAMs, when it is
written into the cache.

The minimizer stream sends read starts, minimizers and read ends in any order that forms
whole reads. A read start may begin a new configuration generation, which the probe
takes at its handshake. It clears the valid bits, and every entry of the older
generation is dropped when its fill comes due. Each generation is a different index, so
every bucket has a different head in each.

Counts are kept in units of eight entries. The index holds three buckets in one set, each
with a head in each generation. Some lists fill two rows because their first entry is not
at the start of a beat. One bucket in each generation is dropped (count 0 or above the
cap).

The probe takes a minimizer only when all of the following hold, with U the number of
minimizers taken whose count is not yet known:

- The pass has R free rows and two free merge inputs (the fan-in is one fewer when the
  pass carries).
- The window's known hits plus the cap times U + 1 stay within the window limit.
- U + 1 miss-status entries and U + 1 request-queue slots are free.

When the row or input limit fails with nothing unresolved, the probe closes the pass. When
the hit limit fails with nothing unresolved, it closes the window too. The next pass
opens once the merge has finished the pass in the other half, which the merge may do at
any time after that pass has closed and all its key requests have left the queue.

================= ====================================================================
check             fails when
================= ====================================================================
stale head        a hit or a map response gives a head of another generation
wrong bucket      a hit gives the head of a bucket other than the one looked up
one outcome       a miss finds no free entry, a map response arrives for an entry with
                  no read, or the request queue overflows
rows              a list's rows overlap another list of the pass or pass the list region
fan-in            a pass holds more runs than the merge takes
window limit      a window's hits pass the window limit
cap rule          the window of a minimizer differs from that of step 5 of "Lookup and
                  voting", computed in read order from the true counts
cache ways        two valid ways hold one bucket with different heads
liveness          from some reachable state no path resolves every minimizer, empties
                  the request queue and takes the offered token
================= ====================================================================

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

============================== ========================== ============================
item                           index_ports                probe_pipeline
============================== ========================== ============================
lanes                          2, near and far column     1
outstanding bursts             2 for each lane            2 miss-status entries
key burst                      2 beats                    one request for each list
memory                         2 bursts, any ID order     map reads in order
router stages                  3, two entries each
cache                          none                       1 set, 2 ways, 3 buckets
request queue                  one register a lane        2 slots
list region and reservation                               5 rows, R = 2 rows
cap and window limit                                      1 unit and 4 units
merge fan-in                                              6 runs
configuration generations                                 2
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
write-back, the merge and the vote. Each list is one request, so lists of several bursts
and the 4 KB split are not modelled. It leaves out error responses, configuration changes
that keep the map base, count saturation and a second cache set. It does not check the
8-cycle probe latency, which is discussed under the counterexamples below.

Decisions
---------

The specification leaves the following open. The models take the choice given here.

- The lane's ``ireq`` carries no ID. The chain node forms ``arid`` from the lane that it
  granted and ``ireq_array``.
- A valid/ready transfer takes effect in the cycle in which both are high, so
  ``ireq_ready`` must reach the lane's ``ireq_valid`` register in that cycle. A flop on
  ``ireq_ready`` alone would let the lane offer the same request again in the next cycle.
- The probe has two stages between the handshake and the tag compare. The valid bits are
  sampled at the compare.
- A lookup that hits both ways takes way 0. A fill takes way 0 if it is invalid, then way
  1, then the way that the replacement bit names.
- The probe switches generation at the handshake of the read start. A miss-status entry
  fills only if its minimizer's generation is still the probe's own when the fill is due.
  The rule does not depend on the number of stages before the compare.
- The probe takes a read end at once and closes the read's last window when nothing is
  unresolved. Minimizers of the next read wait for that close. A window with no list
  sends no pass end.
- R rows and two merge inputs are reserved for each minimizer at its handshake. Rows, and
  the inputs of a dropped list, return to the pass only if no later minimizer has taken
  rows since.
- A failed miss-status or request-queue limit only stalls the probe. It never closes a
  pass.
- A new apply reaches the probe only after nothing of the generation before it is left,
  because an apply stays busy until the vote unit has switched.

Counterexamples
---------------

Each counterexample below came from a run of ``probe_pipeline`` with one rule changed back
to the reading named in its heading. ``index_ports`` found none under the specified rules.

Stale fill from a map read that waited in the queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Reading: a map read issued before the clear does not fill. The trace runs as follows.
Read 1 (generation 0) misses on buckets 0 and 2. Both map reads wait in the request queue
because ``ireq_ready`` is low. Read 1 ends and read 2 starts in generation 1, which clears
the cache. The read for bucket 0 left the port before the clear, but the read for bucket
2 left at the clear, so its generation-0 head was written into the cache. Read 2's lookup
of bucket 2 then hit that head (error "stale head"). Marking every entry in use at the
clear also passed at the modelled depth. With three or more stages between the handshake
and the compare, a minimizer of read 1 could still miss after the clear and take an entry
that the clear did not mark. This follows from the pipeline's timing and was not run. The
generation test above passes.

Bench case for the lane:

1. Load index A at one map base and index B at another. Bucket X must have different
   pointers and counts in A and B. Configure map base A and apply.
2. Hold ``ireq_ready`` low. Send read 1, whose only minimizer is on bucket X.
3. Write map base B and apply, wait 20 ring cycles after the COMMAND write, then send
   read 2, which is too short to give a minimizer.
4. Raise ``ireq_ready`` 50 cycles after read 2's last beat and keep it high. Let all
   traffic finish.
5. Send read 3 with a minimizer on X.

Expected: read 1 uses A's head of X and read 3 uses B's head of X (key reads at B's
pointer, B's counts in the candidates). A design with the fault issues read 3's key reads
from A's pointer without a map read.

Two fills of one bucket use both ways
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Reading: both fills write the same head into one way ("Where requests meet"). In the
trace, read 1 (generation 1) has two minimizers on bucket 2 in consecutive cycles. The
second lookup happens before the first fill, so both miss and both map reads return. The
first fill takes invalid way 0, and the second takes invalid way 1, as the plan's fill
rule says (error on the invariant "one way per bucket"). The heads are equal, so no
lookup gets a wrong head, and the model keeps the plan's rule and checks only that two
ways of one bucket hold the same head. The cost is a way. With bucket W already in way 0,
the second fill evicts W.

Bench case for the lane:

1. After a core reset, send read 1 with one minimizer on bucket W, and let it finish.
2. Send read 2 with two minimizers on bucket X, in the same cache set as W, within a few
   cycles of each other.
3. After read 2 finishes, send read 3 with a minimizer on W, then snapshot the counters.

Expected: every list is correct, and both minimizers on X get the same list and their own
map reads. With the plan's fill rule MISSES is 4 and read 3 issues a map read for W.
With one way for each bucket MISSES is 3. The bench checks the lists, and checks MISSES
against whichever rule the specification states.

Pass closed on a full request queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Reading: when any limit fails and nothing is unresolved, the probe closes the pass. In the
trace two lists are resolved and their key requests wait in the full request queue
because ``ireq_ready`` is low. The next minimizer fits in rows, inputs and window hits,
but no queue slot is free, so the pass closes early (error "pass closed while its rows and
inputs fit"). The candidates do not change, but PASSES and the time at which a pass ends
then depend on ``ireq_ready`` and not on the counts alone, and the probe waits for the
other half without need.

Bench case for the lane:

1. Send read 1 with more surviving minimizers than the request queue has slots, all on
   distinct buckets and in one window, and let it finish, so that every bucket is cached.
2. Hold ``ireq_ready`` low and send read 1's bases again as read 2.
3. Raise ``ireq_ready`` 100 cycles after read 2's last beat and let read 2 finish.
   Snapshot the counters.

Expected: read 2 gives the same candidates as read 1, and its passes (the increase of
PASSES) equal read 1's, as the reference model computes them from counts, cap and fan-in.

Cache hit behind a waiting request
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This counterexample came from a run with a latency check added, which the committed model
does not have. Eight cycles after its handshake, a hit's key request had still not reached
the head of the request queue (``ireq_valid``), because a key request of an earlier list
waited at the head while ``ireq_ready`` was low. The request chain holds ``ireq_ready``
low whenever other lanes of the master win the node. By the same timing, though not in a
run, a hit waits with ``ireq_ready`` high behind a list at the cap, which takes 8 or 9
bursts. So LATENCY, measured to ``ireq_valid``, can exceed 8 in normal traffic. The
specification must state either where the 8 cycles end (for example, when the request
enters the lane's request queue) or the conditions under which the bound holds.

Bench case for the lane:

1. Set the cap to 504. Warm the cache with read 1, whose first two minimizers are on
   bucket P, with a list of 504 entries, and bucket Q, with a short list.
2. Send read 2 with the same bases and ``ireq_ready`` high.
3. Send read 3 with the same bases, holding ``ireq_ready`` low for 20 cycles from the
   first ``ireq_valid`` of read 3.
4. Snapshot LATENCY after each read.

Expected: as the specification stands, LATENCY stays at most 8. A design with one
in-order request queue exceeds 8 in read 2, because Q's first request reaches
``ireq_valid`` only after the 8 or 9 bursts of P's list, and in read 3, because it waits
for ``ireq_ready``. The bench records both figures until the specification fixes the
measuring point.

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
fill ignores the generation                      stale head
apply does not clear the valid bits              stale head
rows returned after a later minimizer took rows  lists overlap
hit limit leaves out the new minimizer           window does not follow the cap rule
queue reserved only for the new minimizer        request queue overflow
merge never finishes a pass                      deadlock
map reads of one bucket never return, stuck      liveness "every minimizer is resolved
check off                                        and the stream moves"
================================================ =========================================
