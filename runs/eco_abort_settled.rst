Abort ECO: packets that pass an aborted candidate
==================================================

The top releases a slice, initialization or commit packet once every earlier
result word has left the block. In the ECO revision an aborted candidate's
word leaves early, so such a packet can reach a lane that still finishes the
candidate. The previous patch let it change what that candidate used, held the
word of a candidate queued behind it until the lane had finished the aborted
one, and compared an abort with two records only. This round mends the patch,
adds runs that fail on the previous patch, and counts the ECO stage on the base
lane's global route (run ``eco-abort-settled``). The function passes. The cell
count is far over its budget.

Causes
------

- Slice packet. The header walk read the port's slice registers, which the
  slice beat changed at once. An aborted P_Skip whose header lane 0 had not
  walked was then walked under an I slice: its skip flag had been decoded under
  the P slice, the binarizer gave mb_skip_flag no length and still ended the
  walk on it, no header end marker came out, and the lane hung with
  ``cand_ready`` low.
- Initialization. It cleared the scheduler's live counts, so the next
  candidate in lane 0 took end snapshot 1, which the aborted candidate still
  wrote. Its luma write-back landed after the new candidate's copy of the
  base, and the commit of the new candidate gave every lane a wrong base. The
  same holds when a later candidate takes the aborted candidate's snapshot on
  eviction of its tag, and a commit's base writes took the store's port from
  its writes.
- Queued abort. The aborted record kept the head of the record ring until the
  lane finished it, and the next record's word could load only after that.
- Two compares. A lane holds three records once an aborted candidate's half
  is freed with two candidates behind it, and the previous patch then compared
  only the oldest.

Fix
---

- The port decodes each packet with the latest slice parameters
  (``latest_slice_*``, eight registers with a synchronous reset) and keeps a
  copy with the packet's buffer half (``half_frame``, ``half_coding``). The
  base's ``slice_*`` registers take the copy of the header half every cycle,
  so the binarizer, header decoder and neighbour logic are the base's.
- The store drops the copies and write-backs of a record whose aborted word
  has been loaded (``write_dropped``, with the window's ``writeback_entry``).
  Its assertion that a base write never meets a pending write is the base's
  again and holds in every run.
- The records load words from ``word_pointer``, so a marked record's word
  loads as soon as the earlier words of its lane have. The abort is compared
  with every live record that is not yet marked (``entry_named``,
  ``entry_marked``). ``head_partial`` keeps the sums only for a record marked
  while it was the oldest.

Runs
----

``eco_commit`` adds the slice case (no gap, a one-cycle gap, a P slice or a
commit miss between the abort and the I slice) and the initialization case
(gaps 0 to 10, then a commit and eight candidates). ``eco_twice`` adds an abort
of lane 0's next candidate while the lane finishes an aborted one, timed, and
the two queued aborts in a lane with three records. The sign-off limit of 12
runs is kept. Scratch copies of the four new cases alone were run as well.

.. list-table:: Bench (scratch Verilator build of the bench's files, one run each)
   :header-rows: 1

   * - Case
     - Previous patch, BINS_PER_CYCLE 3
     - Previous patch, 6
     - This patch, 3 (and 6 on the first form of the port)
   * - slice after abort
     - hang: no beat for 6,000 cycles, 39 of 177 packets
     - hang, 16 of 59 packets (case alone)
     - pass
   * - initialization after abort, case alone
     - result 6 of 84: 0x31d4d for 0x33291
     - the same
     - pass
   * - abort behind an aborted candidate
     - answered 681 cycles after reaching the lane
     - 282 cycles (case alone)
     - 3 cycles
   * - two queued aborts, three records, case alone
     - words without ``aborted``
     - the same
     - pass, both zero sums

At BINS_PER_CYCLE 3 the twelve abort runs pass, with
``abort_response_cycles`` 3. At 6, ``eco_phase``, ``eco_commit``,
``eco_twice`` and ``eco_waiting`` fail on the previous patch and on this one
alike, in their earlier sections: their aborts are placed by beat counts taken
at 3 and come after the candidate's word at 6 (``the abort of candidate 000b
came back without the flag``). The four new cases were therefore also run
alone at 6. The vectors pass ``make check-cases``, and the four-state reset
check passes on the patched RTL (72 cycles, none with an unknown control
output).

Cell count
----------

The base lane is a copy of the global route of the lane laid out by the flow
of commit e12fc27 (RTL of dbfab51). Commands::

    make eco-lane-check BUILD_DIR=$B ECO_THREADS=3 ECO_BASE_DB=$B/../base_lane/5_1_grt.odb \
        ECO_BASE_FINAL=$B/../base_lane/5_1_grt.odb ECO_DETAIL_ROUTE=0

.. list-table::
   :header-rows: 1

   * - Structure
     - Stage result
   * - each half's eight parameters with one enable
     - stopped: ``2 clock gates of the ECO netlist have no partner``
   * - two groups of four, the walk reading a multiplexer of the halves
     - no patch: rectified 2,136 gates, copied cones 3,478, neither proved in
       eight rounds (``u_binarizer.base_q``, ``chunk_count_q``)
   * - the base's slice registers as the walk's copy (committed)
     - rectified 490 gates and 32 flops failed at ``u_result.head_partial``,
       copied cones taken: ``eco abort: 1467 cells added, 32 of them scan
       flops``, then ``eco_abort_19 connects to no placed cell``

The limit is 150 added and 300 moved. The function needs 32 new flops, and the
four 16-bit compares take about 84 cells on their own (previous record), so
no structure of it meets the budget. The count stands in ``signoff/pending``.
Moved cells were not counted here, because the stage stopped before
placement. Run eco-sg counted them after the stage's seating fix: 0 moved
(``runs/lane_sg.rst``).

Sign-off groups
---------------

``signoff run signoff/cre_top_abort.toml --only design,bench -j 1`` on the
patched sources: design 14 of 14, bench 15 of 15 (164 s) at BINS_PER_CYCLE 3,
with ``abort_response_cycles`` 3. ``signoff run signoff/cre_top.toml`` on the
same sources: design 14 of 14, bench 15 of 15, ``cycles_per_candidate`` 40 and
``commit_cycles`` 36. The abort configuration at 6 (a copy with the package
parameter changed): bench 11 of 15, the four runs named above.

Mutants
-------

Hand mutants of the new logic, one edit of the patched RTL each, were built
with a scratch Verilator script and run through the twelve abort runs until one
failed or hung. The unmutated copy passed all twelve through the same script.
Of 18 mutants, 15 were killed (compares, liveness, marks, ``head_partial``,
early load, retirement, word pointer, sums and tag of a queued word, the
store's drop, the halves' coding copy). A mark on the entry past the live
records first survived, and a last round of ``eco_unknown`` now kills it
(result 35 of 37 flagged). Three survived: the second record never frozen,
the frame copy taken while a half is full, and the port decoding a header with
the walk's slice type instead of the latest. The next section gives what became
of them.

Surviving mutants
-----------------

The three survivors were rebuilt from the committed patch with the same
scratch script and run through the twelve abort runs again.

The port decoding mb_skip_flag with the walk's slice type is now killed by a
last round of ``eco_commit``. An I slice passes an aborted P_8x8 of four
P_L0_4x4 with wide motion vector differences, whose header lane 0 still walks
under the P slice, and lane 0's next candidate is an I_NxN with mb_skip_flag
set, which an I slice ignores. The mutant takes it as a skip::

    [cycle 7414] BENCH FAIL: result 164 of 173: expected 0000009c00eb1f0000000000000050eb
        seen 1010009c000000000000000000000000

The unmutated patch passes the run (13 aborts found, ``abort_response_cycles``
3, 7,525 cycles).

The other two survive every run, and no value at the block's ports tells them
from the patch:

- Second record never frozen. A record marked while it is the second is
  queued, so its word carries zero sums whatever it costed. Until its word
  loads, no slice, initialization or commit packet can pass it. Its copies and
  write-backs go only to its own end snapshot, which nothing reads: a commit
  must not name an aborted tag, and a later candidate that takes the snapshot
  first copies the base over it. What the freeze changes is the reads of its
  half, the clocks of its banks and the cycle in which the lane frees the
  half.
- Frame copy taken while a half is full. A slice packet reaches a lane only
  after every earlier word has left the block, so a full half then holds only a
  candidate whose aborted word has been loaded, and everything that it still
  does is discarded. The header decoder and the binarizer both read the walk's
  slice type, so a walk under the new type ends normally. The previous patch
  hung because the port's skip decode disagreed with the walk. Scratch vectors
  that pass an I, B or MBAFF P slice over an aborted P_8x8, B_8x8 or MBAFF
  P_8x8, with 0 to 47 idle beats before the abort, pass on this mutant (432
  forms). Of 150 more forms with other candidates and slices, 144 pass, and
  the other six fail on the patch alike, because their abort comes after the
  candidate's word.

Both differences are internal activity and timing. The sign-off bench must not
reach inside the design, and the specification gives a discarded candidate's
lane time only as about its full length, so no bench check can see them. They
remain listed survivors.

.. list-table:: Hand mutants
   :header-rows: 1

   * - Vectors
     - Killed
     - Surviving
   * - previous record
     - 15 of 18
     - 3
   * - with the last ``eco_commit`` round
     - 16 of 18
     - 2, no port-visible difference

BINS_PER_CYCLE 6
----------------

A scratch Verilator build of the committed patch with BINS_PER_CYCLE 6 ran
each new section alone, under the name of the run that holds it, and the new
``eco_commit`` round alone as well.

.. list-table::
   :header-rows: 1

   * - Section alone
     - Run
     - Result at 6
   * - slice after abort
     - ``eco_commit``
     - fail: ``no abort response could be timed``. All 54 words match and the
       4 aborts find their candidates, but each abort is taken before the
       initialization word has left, so none is timed. The same happens at 3.
       Under the settings of ``eco_waiting`` (flag required, not timed) it
       passes.
   * - initialization after abort
     - ``eco_commit``
     - pass, 6 aborts, response 3 cycles, 3,795 cycles
   * - abort behind an aborted candidate
     - ``eco_twice``
     - pass, 2 aborts, response 3 cycles, 490 cycles
   * - two queued aborts, three records
     - ``eco_twice``
     - pass, 3 aborts, response 3 cycles, 2,052 cycles
   * - I slice over a walked header
     - ``eco_commit``
     - pass, 1 abort, response 3 cycles, 451 cycles

The slice section's failure is a limit of running it alone, and it stays listed
here. The whole runs at 6 were not repeated. Their earlier sections place
aborts by beat counts taken at 3, as described above.

Sign-off groups after the new round
-----------------------------------

``signoff run signoff/cre_top_abort.toml --only design,bench -j 2`` on the
copy that ``make eco-src`` writes, at BINS_PER_CYCLE 3: design 14 of 14,
bench 15 of 15 in 118 s, ``abort_response_cycles`` 3. The patch was written
again as ``eco/eco.mk`` describes and came out unchanged, because the new round
changes only the generator and the vectors, and it applies with no fuzz.

Not run or unchecked
--------------------

- A test that sees the two remaining survivors.
- The whole abort runs at BINS_PER_CYCLE 6.
- The ECO lane's placement, route, final stage, frozen and equivalence checks,
  timing and scan shift.
