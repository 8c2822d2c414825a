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
Moved cells were not counted, because the stage stopped before placement. A
third structure was not tried.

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
(result 35 of 37 flagged). Three survive and have no better test yet: the
second record never frozen, the frame copy taken while a half is full, and the
port decoding a header with the walk's slice type instead of the latest.

Not run or unchecked
--------------------

- Tests for the three surviving mutants.
- The four new cases alone at BINS_PER_CYCLE 6 on the committed RTL. They
  passed at 6 on the first form of the halves' copies, before the last two
  changes of the port.

- The ECO lane's placement, route, final stage, frozen and equivalence checks,
  timing and scan shift.
