Design review
=============

The plan was reviewed before design work by engineers who had no part in it and saw only
the requirements and the plan. Each row below is a fault that they showed with a worked
case, the fix that the plan now carries, and the test or run that must show the fix. Rows
R12 to R14 come from the same kind of review of the decisions taken while the
specification was written, because they change the architecture.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 28 16

   * - id
     - failing case
     - severity
     - fix, or the reason for none
     - covered by
   * - R1
     - Each pass was voted on its own. A 250-base read (k 21, w 11) gives about 38
       minimizers, so at a fan-in of 16 one locus got 16, 16 and 6 votes in three
       candidates, and a threshold of 20 lost it. At a fan-in of 8 no pass exceeded 8
       votes, so the output depended on the fan-in.
     - serious
     - Later passes merge the output of the pass before with new runs, and only the last
       pass of a voting window is voted. Windows hold whole lists and close by counts and
       the cap alone (R13).
     - model check at fan-ins 8, 16 and 32 on every case; lane bench run ``fanin``
   * - R2
     - A bucket's list mixed strands. At read length 150 and k 15, a list held 1000
       forward and 1050 reverse positions, diagonals 980 and 935, so the merge gave 975,
       980, 935 and joined two reverse segments that sorted order keeps apart.
     - serious
     - Each bucket is stored as a forward run and a reverse run, both counts in the head,
       each run its own merge input, with the reverse-strand diagonal ``r + p``.
     - lane bench run ``strands``; top bench run ``smoke``
   * - R3
     - The 8-cycle probe latency failed whenever the filling half was taken. A read's
       first hit waited 320 cycles for the merge of the other half.
     - serious
     - The probe takes a minimizer only with rows, inputs and window hits at the cap
       reserved for it and every unresolved minimizer, and a free miss-status entry and
       request slot. Since R19 the probe looks minimizers up into a head queue, and
       acceptance takes a list with its head known and exactly the rows it needs, in
       minimizer order. An accepted list then requests within 8 cycles, but a cache hit
       behind a miss waits about a map round trip before acceptance, so the requirement,
       timed from the lookup, is not met (``signoff/pending``).
     - assertion ``first_burst_in_time`` (acceptance to request); ``FIGURE
       probe_latency_cycles`` (lookup to request) in both benches; lane bench run ``cache``
   * - R4
     - One key master carries 8c/(c + 7) positions a cycle for lists of c entries at random
       offsets, 4.7 for c = 10, below eight hits a cycle.
     - serious
     - ``idx0`` serves lanes 0 to 3 and ``idx1`` lanes 4 to 7, each for both arrays, with
       one response bus to each half of the spine.
     - top bench run ``workload`` (``hits_per_kcycle``)
   * - R5
     - The cache valid bits lived in the SRAM words. From all ones every way hit with an
       all-ones tag, and after an apply of a new map base old heads still pointed into the
       old key array.
     - serious
     - 512 valid flip-flops, cleared by the core reset and by an apply that changes the
       map base, B or k; a map read issued before the clear does not fill.
     - gate simulation from all ones and random starts; lane bench run ``apply_map``
   * - R6
     - One core copy of the configuration could not switch at every unit's read boundary.
       With three reads in different units, an apply of k 19 and window 500 voted the
       middle read's k-15 passes with the new window.
     - serious
     - Pending and active copies, a generation carried with each read, each unit switching
       when the first read of the new generation reaches it.
     - lane bench runs ``apply_inflight`` and ``apply_twice``
   * - R7
     - The ring had no ``ready``. An access in the first ring cycle after ``ring_rst_n``
       rose was dropped by a station still in reset, and a ring reset mid-access left tail
       bytes parsed as a new access.
     - serious
     - ``ready`` and ``first`` on every hop, ``ready`` low in reset, and a station discards
       bytes until the next ``first``.
     - lane bench run ``resets``; top bench run ``resets``
   * - R8
     - Key beats write all four SRAMs, so a 127-beat burst stopped the merge for 115 cycles
       once one list was left draining.
     - serious
     - Bursts of at most 8 beats, and at least 12 entries of every list held in the merge.
     - lane bench run ``drain``
   * - R9
     - Two fixed halves show the index round trip when passes are short. With one-beat
       lists a pass of 128 hits against a 150-cycle round trip gave at most 0.77 hits a
       cycle.
     - serious
     - Not changed to a circular buffer, because the requirements fix a ping-pong buffer
       and carrying runs between passes needs the other half. The plan states the round
       trip and the rate for short passes.
     - lane bench run ``short_lists``; top bench run ``workload``
   * - R10
     - The lane's flops alone took 63% of the logic area that the plan allowed, so the
       184 x 77 um lane ran at 55% before the clock tree and taps.
     - moderate
     - Lane about 190 x 80 um and strip about 796 x 200 um; the outline is fixed from the
       synthesized area at RTL freeze.
     - floorplan check on the placed lane
   * - R11
     - The read queue also holds the header beat, so 8 beats held 448 bases, not 512.
     - minor
     - 9 beats.
     - lane bench run ``long_read``
   * - R12
     - A hit-buffer entry is 32 bits. After a pass is written back it must keep the
       diagonal and the strand, so a 32-bit diagonal leaves no bit for the strand and no
       room for the hit's read position, which a per-segment read span needs.
     - moderate
     - Written-back entries hold a 31-bit diagonal and the strand, so reference positions
       must lie below 2^31 - 2^16. A candidate's read span is that of its window's first
       and last surviving minimizers, which the probe passes with the window.
     - model and both benches (candidate format)
   * - R13
     - A window that closes on the actual count of the next list learns of the close only
       when that list's head returns. A cache hit behind it then waits for the other half,
       and the 8-cycle latency fails.
     - serious
     - The window closes before a minimizer when its hits plus the occurrence cap exceed
       512. The rule depends only on the counts and the cap, so candidates still do not
       depend on the fan-in.
     - model check at three fan-ins; lane bench run ``windows``; top bench run ``workload``
       latency
   * - R14
     - An apply completes when the vote unit switches, which it does only when a read of the
       new generation reaches it. With no traffic the apply never completed.
     - minor
     - Every unit also switches at once when the whole lane holds no read.
     - lane bench run ``apply_inflight`` (idle apply)

The first synthesis showed that the plan's size estimate does not hold, and the same
review applies to that change:

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 28 16

   * - id
     - failing case
     - severity
     - fix, or the reason for none
     - covered by
   * - R15
     - The plan counts 5,000 flops and 26,000 cells a lane. The read queue (9 beats of 128
       bits) alone holds 1,152 flops, the cache's valid and replacement bits 768, and the
       merge's leaf and node queues at a fan-in of 16 about 5,000, so the synthesized lane
       has 17,000 flops and 73,000 cells and a 190 x 80 um outline cannot hold it at 52%.
     - serious
     - The outline follows the synthesized area at 52%. ``MERGE_FANIN`` counts runs, two a
       list, so the accepted 8 to 32 lists are 16 to 64 inputs, and the lane has 16. That
       lane exceeds the locked cell limit (52,000, with 1.5 times that allowed in
       synthesis) and the locked outline (``signoff/pending``).
     - ``runs/synth_first.rst``; floorplan check on the placed lane

The same review of the probe, the hit buffer and the configuration rules gave five more
cases. The plan and the interface now carry each fix:

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 28 16

   * - id
     - failing case
     - severity
     - fix, or the reason for none
     - covered by
   * - R16
     - A window that needs several passes writes its merged hits back to the other half
       and merges them again. A read with nine surviving lists, each with a forward and a
       reverse run, has 18 runs and takes three passes at a fan-in of 8 and two at 16. If
       the written-back entries held only diagonals, or the read span came from the hits,
       the carried hits would lose their strand and the span the read positions of the
       earlier passes.
     - serious
     - A written-back entry is the key ``{diagonal, strand}``, and a candidate's read span
       comes from its window's first and last list, which the probe sends with the pass end.
     - lane bench run ``strands`` (nine-list read)
   * - R17
     - Lists taken in the order in which their heads become known depend on the cache. At
       a cap of 300 and a threshold of 2, a read with lists A (300 hits), B (200) and C
       (300) has the windows {A, B} and {C} when all three are cached, so a locus with one
       vote in A and one in B is a candidate. When only A misses, B and C are taken first
       and fill a window of 500 hits, A goes to the next one, and the candidate is lost.
     - serious
     - The probe looks minimizers up into a 16-entry head queue and takes them from it in
       minimizer order once each head is known, so windows and passes follow the counts
       alone.
     - lane bench run ``cache`` (the read with A cached and with only A missing)
   * - R18
     - An apply completes when the vote unit switches, and a unit switches when the first
       read of the new generation reaches it. After a core reset with no read sent, on a
       lane whose traffic has ended, and at the top on a lane that the distributor deals no
       further read (one that LANES leaves out), no such read arrives. The apply stays busy
       and the next one is ignored.
     - moderate
     - Every unit also switches at once when the whole lane holds no read, so the apply
       completes without a read. The interface states this under "Configuration".
     - lane bench run ``apply_inflight`` (after reset and after traffic); top bench run
       ``distribution`` (every lane after LANES 5A)
   * - R19
     - Rows held at the cap, ``ceil((cap + 7) / 8)`` for each minimizer, are 64 at a cap of
       504, so a pass took one list however short it was. A read with 40 lists of 12 hits
       in two runs each (480 hits, one window) took 40 passes instead of 6 at a fan-in of
       16 and 13 at 8.
     - moderate
     - Each list is accepted with exactly ``ceil((offset + count) / 8)`` rows and two merge
       inputs, and a pass closes only when it lacks either. This is the reference model's
       grouping, so PASSES and MERGED equal the model's figures.
     - lane bench run ``windows`` (the read at a cap of 504)
   * - R20
     - A fill takes all four hit-buffer SRAMs for a cycle and won over merge reads. Pacing a
       list's bursts at the request port does not space them at the response port, because
       the memory may return queued bursts without a gap. A 504-entry list arriving as 64
       back-to-back beats into one half stopped the merge of the other half for as long as
       the train lasted.
     - serious
     - A merge read of a run that is running low goes ahead of a fill. The key beat waits
       in a two-entry response buffer with ``irsp_ready`` low, and the router stalls its
       master's R channel for that cycle. Burst pacing is dropped.
     - lane bench run ``drain`` (504-entry lists returned without a gap)
   * - R21
     - Reads that give no list still send a read mark, which waits for the merge in the hit
       buffer's four-entry queue ahead of the next list's descriptor. With seven or more
       such reads behind a 504-hit pass, the next 504-hit pass started about 220 cycles late
       (740 cycles between the two reads' last candidates instead of about 520).
     - minor
     - Not changed. Runs of seven reads without a list are rare in mapping, and each queue
       entry costs about 60 flops. The plan states the bound (six reads cost nothing).
     - lane bench run ``drain`` (pairs with two, six and eight empty reads)

One reported fault was not taken. It held that the index and link outputs fail because a
top register is clocked 510 ps late. Port budgets count from the mean clock arrival at each
level's registers, so insertion delay does not reduce them. Sign-off timing at both levels
and the flat timing script cover it.
