Probe burst pacing and the latency bound
========================================

The lane bench's ``drain`` run showed that a long list, whose bursts the memory returns
back to back, stops the merge: a fill takes all four hit-buffer SRAMs for a cycle, and 12
held entries cover one 8-beat burst, not seven in a row. The plan was changed so that the
probe issues the later bursts of a list no closer than 16 cycles apart, and the probe was
reworked for it (commit ``ca8ef3d``). These runs decided whether that version stays.

Runs
----

All figures are from the lane and top benches in Verilator at 1.0 ns, from a zero start.

============================== ============== ================== ======================= =============
probe version                  lane runs      ``drain`` merged   top ``workload``        probe latency
                               passing        per 1000 cycles    hits per 1000 cycles    (cycles)
============================== ============== ================== ======================= =============
``261ede9``, no pacing         5 of 12        894                6482                    5
``ca8ef3d``, paced, stamped    11 of 12       929                6495                    4
at the input queue's exit
``ca8ef3d``, paced, stamped    0 of 12        not reached        not run                 above 8
at the handshake, one-entry
input queue
``ca8ef3d``, prefetch of heads 9 of 12        929                7415 (two counter       4
for waiting minimizers                                           checks failed)
============================== ============== ================== ======================= =============

Diagnosis
---------

The paced version takes minimizer tokens into an 8-entry input queue ahead of the probe,
and starts a lookup only when no list is ahead of it, at most one lookup every 4 cycles,
because the hit buffer places key beats list by list and a hit's first burst therefore
cannot pass an older list's later bursts. It stamped each minimizer for the latency figure
when it left that queue, so the time spent waiting in it was not counted. The interface
defines LATENCY from the probe's handshake. Stamped there (the stamp travels with the
token through the queue), the assertion that the latency never exceeds 8 cycles failed in
the ``smoke`` run with the 8-entry queue, and in all twelve lane runs with a one-entry
queue. The version was therefore not
taken, and the probe went back to ``261ede9``, whose handshake is its admission.

Prefetching heads for waiting minimizers raised the top workload from 6495 to 7415 merged
hits per 1000 cycles, still below 7600. A per-cycle count of the merge root's idle cycles
in the workload put most of the rest on waiting for a queued pass's key beats (85 to 286
cycles in 4000), on the probe not yet having closed the next pass (70 to 100), and on
write-back stalls behind fills (42 to 82).

What follows
------------

Pacing needs a hit's first burst to go ahead of older lists' later bursts, so the hit
buffer must place key beats by a list tag carried with each request rather than by list
order. The workload then also needs passes that start merging before every list's beats
have arrived, and a pass change without a refill gap. These are open in
``signoff/pending`` (``seed_lane:bench`` and ``dragonera:bench:run/test=workload``).
Nothing here was synthesized or placed with the paced probe beyond run G10 at the top.

Runs on the probe that stands
-----------------------------

After the probe went back, ``.ci/run`` ran on a fresh clone of ``425f806`` and passed in
634 s, with the eight bench misses listed in ``signoff/pending``. In the same clone the
lane placed at +23.6 ps (68,214 cells, 51.7% utilization, 4.1% SLVT), and
``make place-dragonera`` (run F1) placed the top at +158.4 ps on a 1,048.8 x 264.3 um strip,
whose global route (``make groute-dragonera``) showed no crowded edge. The placement
estimate at the top still shows 1,026 slew misses, all on the port nets that repair
leaves alone, as in run G10.

The probe's own unit bench confirms the diagnosis. On ``ca8ef3d``, warmed one-beat cache
hits reached the request port 20 to 243 unstalled cycles after their handshake, while its
LATENCY register, which started at the lookup, read 4. On ``261ede9`` the same bench passed
all 36 runs (fan-ins 8, 16 and 32, four tests, three start states), and a copy without the
admission check for the latency bound was caught at 9 cycles. Neither version has been
timed on ASAP7 cells beyond the lane's placement.
