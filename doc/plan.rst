Dragonera-SLU plan
==================

.. Sections on sizes, floorplan, clocking and budgets follow the lane units below.

Lane units
----------

The lane is a pipeline of units joined by valid/ready streams. Each stream carries
tokens in read order, so a unit never needs to look back past its own input.

=================== ==================== ================================================
unit                module               work
=================== ==================== ================================================
read input          ``read_input``       9-beat read queue, credits, one base a cycle out
minimizer           ``minimizer_unit``   k-mers, hash, sliding minimum, one window a cycle
probe               ``probe_unit``       bucket cache, miss-status entries, cap, windows
                                         and passes, row allocation, index requests
hit buffer          ``hit_buffer``       four ``sram_256x64``, fill, pass table,
                                         merge reads and write-back
merge               ``merge_unit``       ``MERGE_FANIN``-way merge tree, one hit a cycle
vote                ``vote_unit``        segments, threshold, candidates
ring station        ``ring_station``     registers, apply and snapshot handshakes,
                                         counters
=================== ==================== ================================================

Streams
~~~~~~~

``read_input`` to ``minimizer_unit`` (prefix ``rin_``): one token a cycle.

=============== ====== =========================================================
signal          width  meaning
=============== ====== =========================================================
``header``      1      1 for the read's header token, 0 for a base
``read_id``     16     header only
``length``      16     header only
``gen``         1      header only: configuration generation of the read
``base``        2      base only
``last``        1      base only: last base of the read
=============== ====== =========================================================

A read with length 0 gives only its header token.

``minimizer_unit`` to ``probe_unit`` (prefix ``mz_``):

=============== ====== =========================================================
signal          width  meaning
=============== ====== =========================================================
``kind``        2      0 read start, 1 minimizer, 2 read end
``read_id``     16     read start
``gen``         1      read start
``hash``        42     minimizer: hash on 2k bits, upper bits 0
``pos``         16     minimizer: read position of the k-mer's first base
``strand``      1      minimizer: strand of the canonical value
=============== ====== =========================================================

The minimizer unit sends a read start, the read's minimizers and a read end for every
read, also for one that has no minimizer.

``probe_unit`` to ``hit_buffer`` (prefix ``pd_``), a descriptor stream:

=============== ====== =========================================================
signal          width  meaning
=============== ====== =========================================================
``kind``        2      0 list, 1 pass end, 2 read mark
``half``        1      list, pass end: half of the pass (0 rows 0-127, 1 rows 128-255)
``row``         6      list: first row in the half's list region (rows 64-127 of the
                       half), 0 to 63
``offset``      3      list: entry of the first position in the first beat
``forward``     9      list: forward count
``reverse``     9      list: reverse count
``pos``         16     list: read position of the minimizer
``strand``      1      list: strand of the minimizer
``carried``     1      pass end: the pass also merges the carried run of the pass before
``window_end``  1      pass end: last pass of its window, so it is voted
``read_id``     16     pass end, read mark
``window``      8      pass end: window number within the read
``begin``       16     pass end: read position of the window's first list
``end``         16     pass end: read position of the window's last list
``gen``         1      read mark: generation of a read that starts
=============== ====== =========================================================

A list descriptor is sent when the probe issues the list's first key request, so list
descriptors come in request order and the key beats arrive in the same order. The
list's beats fill rows ``row`` to ``row + ceil((offset + forward + reverse) / 8) - 1``
of the list region. Passes close in order, and a pass end is sent once all of its lists
have been sent. Read marks and pass ends keep read order. The hit buffer tells the probe
which half may be filled (``half_free[1:0]``): a half is free once the merge has read the
last entry of the pass in it.

``merge_unit`` to ``vote_unit`` (prefix ``mh_``), only for voted passes:

=============== ====== =========================================================
signal          width  meaning
=============== ====== =========================================================
``kind``        2      0 hit, 1 window end, 2 read mark
``key``         32     hit: diagonal in bits 31:1, strand in bit 0
``read_id``     16     window end
``window``      8      window end
``begin``       16     window end
``end``         16     window end
``gen``         1      read mark
=============== ====== =========================================================

Probe
~~~~~

The bucket cache is two-way set-associative over 256 sets, one ``sram_256x64`` a way.
The set is bucket bits 7:0 and the tag bucket bits 21:8 (unused bits 0). A word holds
the tag in bits 13:0, the pointer in bits 45:14, and the forward and reverse counts,
each saturated at 511, in bits 54:46 and 63:55. The 512 valid bits and one replacement
bit a set are flip-flops. A fill takes an invalid way, else the way that the set's
replacement bit names, and every hit or fill points that bit at the other way.

The probe takes a minimizer only when all of the following hold, counting every
minimizer that it has taken and whose count is not yet known as unresolved:

- the pass being filled has ``R = ceil((cap + 7) / 8)`` free rows for it and for each
  unresolved minimizer, and two free merge inputs for each (its fan-in is
  ``MERGE_FANIN``, less one when it carries);
- the window's known hits plus the cap for it and each unresolved minimizer stay at or
  below 512;
- a miss-status entry and a request-queue slot are free for it and each unresolved one.

When a limit fails and nothing is unresolved, the probe closes the pass (and the window,
if the hit limit failed), and waits for the other half to be free. A minimizer that it
takes gets R rows at the next free row of the pass. When its count is known, rows and
inputs that it does not use return to the pass if no later minimizer took rows after it.
A cache hit issues its first request at most 8 cycles after the handshake.

Hit buffer and merge
~~~~~~~~~~~~~~~~~~~~

Row r of the four SRAMs holds one key beat, SRAM j holding entries 2j and 2j + 1 in
bits 31:0 and 63:32. In each half, rows 0 to 63 hold the carried run and rows 64 to 127
the lists. A list's forward run starts at entry ``8 * row + offset`` of the list region
and its reverse run follows at once. Fills win over write-backs, and both win over merge
reads. The write-back of pass p goes to rows 0 to 63 of the other half, one entry a hit,
as the key ``{diagonal, strand}``. A key beat with an error marks its list, which the
merge then treats as empty.

Each leaf of the merge tree turns entries into keys at its run's head: a raw position r
of a run with hit strand s and minimizer position p becomes diagonal ``r + 65536 - p``
for s = 0 and ``r + p`` for s = 1. A leaf keeps a read-ahead queue of
``12 - 2 * log2(MERGE_FANIN)`` entries, at least 2, and every node a two-entry queue on
each input, so that each list has at least 12 entries held in the merge.

Vote
~~~~

The vote unit keeps one open segment a strand: first and last diagonal, votes and the
limit (last diagonal plus distance). The limit is added one stage ahead, so that only the
compare, the count and the close sit in the one-cycle loop.
