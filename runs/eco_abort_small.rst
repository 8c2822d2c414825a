Abort ECO: a smaller RTL patch
==============================

The abort ECO's RTL patch was rebuilt so that the physical ECO needs fewer
cells in each lane. Run ``eco-abort-small`` counts it the way the ECO stage
does, on the global-route database of trial C's lane (the current RTL, with
the restructured window), and the base runs and the abort runs pass on the
patched RTL.
The patch adds 187 cells in each lane against 267 for the previous patch on
the same database, with 5 flops in both. The limit is 150, so the count still
fails.

Cause
-----

On trial C's lane the previous patch changed the function of 257 register,
clock-gate and macro endpoints, 192 of them the cost sums. Its freeze acted on
every sum register's enable, on the buffer's arbitration and addresses, and on
each bin's bank write term. The ECO netlist rebuilt these in new forms, and
the cone search copied much of them, with 38 cells for the freeze signals
alone. The four 16-bit tag compares against the candidate records, with their
marks, take 119 cells on their own.

Changes
-------

The patch now acts at fewer and narrower points. The behaviour at the ports is
that of the specification's Abort ECO section, with the sums of an aborted
word stated per case there.

- Cost sums. The first cost stage takes in no bin of a frozen candidate
  (``cost_frozen``, three data inputs), so the sum registers keep their base
  enables and clear. A phase end still carries its bypass and I_PCM cost, so
  a waiting word can hold them. A candidate marked while it queued returns
  zero sums (``head_queued``, one flop), which the result word applies through
  the base's own plain-word term.
- Window. Each bank's clock enable is gated by the frozen state of the
  candidate that its sequencer serves, for writes and loads alike. The window
  asserts in simulation that only a bank's own candidate writes it.
- Coefficient buffer. Arbitration and addresses are as in the base. A held
  half is not enabled, the binarizer gets no grant on it, and the scanner
  takes no step for its candidate (``item_fire``), which replaces a change of
  the scanner's grant that the database holds only merged with the scanner's
  own issue logic.
- Records. The result register's ``aborted`` bit is read back as the shown
  flag, in place of a flop of its own. The record retires through the base's
  completion term (``result_done``), and the register loads once more at the
  completion, and in reset, to clear the bit.
- Synthesis. The new control nets carry ``keep`` (``result_done``,
  ``result_pop``, ``result_early``, ``head_frozen``, ``head_zero``, the freeze
  signals), so that the ECO netlist holds them whole and the search can gate
  the database's nets with them. The same attribute on the 64 bitwise tag
  compares gave 211 cells in a trial and was dropped.

The cone search itself had a fault that the trial patches met (commit
8e347c0). A direct substitution on an endpoint's own net left its endpoint
map stale, and the search took the same point again until its 200 points ran
out, about 8 minutes, leaving the endpoints behind it to whole copied cones.
Two trial patches looped this way, at the data net of
``u_coef_buffer.coef_read_half`` and at the tie of result bit 118, and were
stopped; with the fix the same netlists gave 247 and 203 gates. The previous
patch's search took three points and never met the case, so its count stands.
It was not run again with the fix.

Results
-------

Cells added on trial C's lane, sorted by the endpoints that each new cell
feeds (a scratch trace through the database netlist, 12 levels deep):

.. list-table::
   :header-rows: 1

   * - Group
     - Previous patch
     - This patch
   * - tag compares and record marks, with the flops
     - 119
     - 117
   * - freeze signals shared by window, cost and buffer
     - 38
     - 16
   * - coefficient buffer, binarizer and scanner reads
     - 34
     - 9
   * - cost sums
     - 24
     - 12
   * - window bank clock enables
     - 19
     - 13
   * - result word and record control
     - 17
     - 11
   * - reaching no register within 12 levels
     - 16
     - 9
   * - total (flops)
     - 267 (5)
     - 187 (5)

The stage's own lines for this patch::

    eco cones: before: 150 endpoints differ in simulation, 10144 of 10145 proved equal by ABC (99 s)
    eco cones: rectification point 1: _014998_ takes ECO net u_result.head_zero (and_inverted), 97 endpoints fixed for about 12 gates
    eco cones: round 2, rectified: 182 gates (12 inverters), 5 flops, 4 rectification points, 6 database gates kept, 15 pins rewired, 58 database nets reused
    eco cones: round 2 check: 0 endpoints differ in simulation, 939 of 939 proved equal by ABC (0 s)
    eco abort: 187 cells added, 0 moved, 0 removed
    check_eco_cells: FAIL added: 187 cells, at most 150 allowed
    check_eco_cells: PASS moved: 0 cells, at most 300 allowed

The four compares alone come to about 100 cells (55 XNOR2, 9 bits as an OR2
and a NAND2, and 34 cells of AND trees), so the rest of the change has about
50 cells left under the limit. A cheaper compare is the next step: the
result word's tag multiplexer already gives the oldest record's tag, so a
compare against it needs no multiplexer, while the other records still need
one compare each.

Commands
--------

The database is a copy, and the final stage stops at extraction because a
global route has no wires, after it has written ``6_final.odb``::

    cp /var/cache/cre-b12/trialC/cre_lane/5_1_grt.odb build/base_lane/
    make eco-lane-check BUILD_DIR=build/final ECO_BASE_DB=build/base_lane/5_1_grt.odb \
        ECO_BASE_FINAL=build/base_lane/5_1_grt.odb ECO_DETAIL_ROUTE=0
    scripts/check_eco_cells.tcl -base build/base_lane/5_1_grt.odb -eco build/final/eco/cre_lane/6_final.odb
    make -f eco/eco.mk eco-bench ECO_JOBS=2
    scripts/check_reset_x.sh build/eco/src/rtl

Synthesis took 2.4 minutes and the patch stage 178 s, with four threads. The previous patch was counted the same way from its own copy of
``eco/``.

The base runs (15 items) and the abort runs (14 items, the eleven runs among
them, ``eco_waiting`` and ``eco_stale`` new) pass on the patched RTL, with ``abort_response_cycles`` 3,
``cycles_per_candidate`` 40 (320 for each lane) and ``commit_cycles`` 36. The
four-state reset check passes (72 cycles, none with an unknown control
output).

Mutants
-------

The changed logic was mutated by hand, one edit of the patched RTL a mutant:
29 mutants over the abort decode, the tag compare, the marks, the record
control, the zero sums of a queued candidate, the freeze by parity, the first
cost stage, the bank enables, the buffer's enables and grant, the scanner's
step and the store's relaxed assertion. A scratch script built each with the
bench's own Verilator command and ran the nine abort runs in turn until one
failed or hung (about 55 s a mutant). It is not kept.

.. list-table::
   :header-rows: 1

   * - Round
     - Mutants
     - Killed
     - Survivors
   * - first
     - 29
     - 22
     - ``result_pop`` without the frozen term, ``head_queued`` without the
       record count, the second record never frozen, the buffer's
       binarizer hold on the other half, the sums cleared at retirement,
       ``aborted`` loaded in reset from the mark, the first cost stage
       taking frozen bins
   * - second, with the runs and checks below
     - 7
     - 4
     - the last three

The second round ran the survivors against the two new runs and against
``eco_queued``, ``eco_twice`` and ``eco_stream``, the buffer's mutant against
all nine older runs, and the last two also against six base runs. The first
two survivors got new directed runs. ``eco_waiting`` aborts a
finished candidate whose word waits in its lane behind an earlier word, so
the marked record completes before its word loads, and then sends the lane
another candidate; the mutant retires the record at once and the lane loses
its next word (no result for 6,000 cycles). ``eco_stale`` lets an aborted
candidate leave its mark in lane 0's first entry, runs three candidates
alone through the lane's other entries and aborts the next one there while
it runs; the mutant returns zero sums where the run expects a partial
residual. Two assertions kill the next two: the result unit checks that the
two oldest records are frozen while they are marked and not shown, and the
buffer checks that the binarizer's grant always comes with a read of its
half.

Three mutants survive:

- Clearing the sums at retirement in place of the flagged word's load is
  equivalent at the ports. The sums of that parity change only between the
  two, and no word reads them then, because the next candidate of that parity
  waits for the record to retire.
- Loading ``aborted`` in reset from the mark alone (without ``rst_n``) leaves
  the flag set after reset only when a mark stands on entry 0 and the reset's
  length has the wrong parity. No abort run resets, and the base runs (reset,
  edge, gaps, dispatch, workload, backpressure) do not kill it either. An abort
  run with a reset after an abort is needed.
- The first cost stage taking a frozen candidate's bins changes only a word
  that waits, and then by costs from contexts that the frozen window did not
  update. The runs check such a word against the complete sums as a bound,
  which it still meets. A check of the exact cut needs the model to give the
  sums at a cycle, which it does not.

Not run or unchecked
--------------------

- The detailed route, final extraction, timing, drc and lvs of the ECO lane,
  and the ``frozen`` and ``equiv`` groups of the ECO lane's sign-off. The
  patch was proved by the stage's own ABC check only.
- The scan shift check of the ECO lane.
- A lane of the current RTL through detailed route, so the count rests on a
  global-route database.
