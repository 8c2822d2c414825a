Abort ECO: two tag compares
===========================

The abort patch now compares the abort's tag with two of a lane's candidate
records in place of all four. Run ``eco-abort-two`` counts it the way the ECO
stage does, on the global-route database of trial C's lane, as run
eco-abort-small did. The stage adds 141 cells and moves none, against 187 for
the previous patch, with 3 flops in place of 5. The limit of 150 is met.

Cause
-----

The previous patch compared the tag with every record, and the four 16-bit
compares with their marks took 117 of its 187 cells. The flow maps without
the xp cells, so a compare needs at least 16 XOR2, four AND4 and an AND5, 21
cells. Four compares come to 84 cells
before any mark, and with four mark flops and the 70 cells of the rest of the
patch the count stays above 150 even at that floor. Fewer compares were
therefore needed.

Two tags are present in the base without new logic. The result word's tag
multiplexer gives the oldest record's tag, and the port's register of the last
dispatched packet's tag (``u_port.packet_tag_q``) holds the newest record's.
The specification's lane units table said that the port kept the tag of each
buffer half in flops. The RTL has no such flops, and the table now describes
the port's registers as they are.

Structures weighed
------------------

The counts are from the ECO stage on the same database. The abort runs
passed in scratch builds of the oldest-and-newest structure with entry marks
and of both structures with two marks. The oldest-record-only structure and
the ungated compares were counted only.

.. list-table::
   :header-rows: 1
   :widths: 40 12 8 40

   * - Structure
     - Cells added
     - Flops
     - Records that an abort finds
   * - previous patch: four compares, a mark for each entry
     - 187
     - 5
     - every record
   * - oldest record only, one mark
     - 95
     - 1
     - the oldest
   * - oldest and newest, a mark for each entry
     - 159
     - 5
     - the oldest and the newest
   * - the same, compares not gated by the record count
     - 187
     - 5
     - the oldest and the newest
   * - oldest, and the newest while it is the second, marks by parity
     - 402, then 142
     - 3
     - the oldest, and the second of two
   * - the same, a head mark and a second mark (taken)
     - 141
     - 3
     - the oldest, and the second of two

The oldest record alone is the cheapest, but an abort of the candidate that
waits in a lane behind the running one would then have no effect, and that was
fault DR-15 of the design review. A lane holds at most two records while at
most 16 candidates are unfinished (interface specification, Unfinished
candidates), so the taken structure finds every candidate in that case, as
the previous patch did. With three or four records only the oldest is found,
and the others return their complete words without ``aborted``, as after an
abort that comes too late. The specification's Abort ECO section states the
rule. No result word of a queued candidate could meet the response limit in
either patch, because results leave a lane in order.

The parity marks first gave 402 cells. The search's rectified patch failed
its proof on the marks and ``result_pointer`` in rounds 1 and 2, the copied
cones passed in round 2, and the search took them. The search now refines a
rectified patch through all its rounds before it falls back to the copies
(commit 72a6023), and the same netlist then passed in round 8 at 142 cells.
The head and second marks pass in round 2 and do not depend on that change.
A first build of the newest compare read the port's tag through a new output
name, and synthesis named the 16 flops after it, so the search took them for
new registers (209 cells). The port's register is now the port itself.

Changes
-------

- Records. ``oldest_named`` compares the tag with the oldest record's, and
  ``newest_named`` with ``u_port.packet_tag_q`` while the lane holds exactly
  two records. ``head_marked`` and ``second_marked`` replace the four entry
  marks. The second's mark moves to the head when the head retires, and
  ``head_queued`` takes it then, so a candidate marked while it queued still
  returns zero sums. Reset clears both marks.
- Freeze. ``parity_frozen`` is the head's mark (until its word is shown) for
  the head's parity and the second's mark for the other. The window, bit cost
  and buffer logic are unchanged.
- Checks. The result unit asserts that a mark stands only on the oldest or
  second record and that both are frozen while marked.
- Runs. ``eco_reset`` resets the block while lane 0 finishes an aborted
  candidate whose word has left and then runs a case from the reset state,
  ``eco_outstanding`` aborts behind 16 and behind 17 unfinished candidates,
  and ``eco_unknown`` adds aborts of tags one bit away from a queued
  candidate's and of a finished candidate whose tag stands in the entry that
  the lane writes next. ``eco_twice`` adds seven rounds that abort lane 0's
  second candidate in the cycles around the oldest record's retirement,
  placed from a probe of the lane in a scratch build (the retirement fell
  108 idle beats after the second candidate's last beat). ``eco_luma`` and
  ``eco_chroma`` became one run,
  ``eco_residual``, because sign-off takes at most 12 runs of a
  configuration.

Results
-------

Cells added on trial C's lane, sorted by the endpoints that each new cell
feeds (the same scratch trace as before, 12 levels deep):

.. list-table::
   :header-rows: 1

   * - Group
     - Previous patch
     - This patch
   * - tag compares and record marks, with the flops
     - 117
     - 79
   * - freeze signals shared by window, cost and buffer
     - 16
     - 6
   * - coefficient buffer, binarizer and scanner reads
     - 9
     - 12
   * - cost sums
     - 12
     - 12
   * - window bank clock enables
     - 13
     - 12
   * - result word and record control
     - 11
     - 16
   * - reaching no register within 12 levels
     - 9
     - 4
   * - total (flops)
     - 187 (5)
     - 141 (3)

The stage's own lines::

    eco cones: before: 149 endpoints differ in simulation, 10144 of 10144 proved equal by ABC (98 s)
    eco cones: round 2, rectified: 138 gates (14 inverters), 3 flops, 3 rectification points, 1 database gates kept, 26 pins rewired, 72 database nets reused
    eco cones: round 2 check: 0 endpoints differ in simulation, 974 of 974 proved equal by ABC (0 s)
    eco abort: 141 cells added, 0 moved, 0 removed
    check_eco_cells: PASS added: 141 cells, at most 150 allowed
    check_eco_cells: PASS moved: 0 cells, at most 300 allowed

The three new flops are ``u_result.head_marked``, ``second_marked`` and
``head_queued``. The stage hung them on clock leaves of the result unit and
put each into the nearest scan chain. The ECO lane's frozen exceptions name
them.

Commands
--------

The database is a copy of trial C's global route, as before::

    cp /var/cache/cre-work/w13eco-build/base_lane/5_1_grt.odb build/base_lane/
    make eco-lane-check BUILD_DIR=build/final ECO_BASE_DB=build/base_lane/5_1_grt.odb \
        ECO_BASE_FINAL=build/base_lane/5_1_grt.odb ECO_DETAIL_ROUTE=0
    scripts/check_eco_cells.tcl -base build/base_lane/5_1_grt.odb -eco build/final/eco/cre_lane/6_final.odb
    make -f eco/eco.mk eco-bench ECO_JOBS=2

Synthesis took 2.4 minutes and the patch stage 169 s, with four threads. The
committed patch, whose only changes from the one first counted are comments
and assertions, was counted again the same way and gave 141 again.

Bench
-----

``make -f eco/eco.mk eco-bench`` on the final patch and cases: the base runs
pass (15 of 15 items, 70 s) with ``cycles_per_candidate`` 40 (320 for each
lane) and ``commit_cycles`` 36, and the abort runs pass (15 of 15 items, the
12 runs among them, 63 s) with ``abort_response_cycles`` 3. The new runs
print::

    [cycle 387] abort of 0003 taken, the stream held 6 cycles since the last abort
    [cycle 399] abort response of candidate 0003: 12 cycles at the pins, 3 in the lane
    [cycle 4023] abort of 0013 taken, the stream held 299 cycles since the last abort
    [cycle 4035] abort response of candidate 0013: 12 cycles at the pins, 3 in the lane
    [cycle 235] reset 40 cycles after the abort at beat 173 was taken, 1 aborted words back

In ``eco_outstanding`` the 6 cycles are the ones after reset, before the
first beat is taken. Behind 17 candidates the block held the stream for 299
cycles, until lane 0's long candidate freed its half, and the abort still
found that candidate in its residual phase. The first run of the patched
abort configuration failed sign-off's design check with 13 runs (at most 12),
which is why ``eco_luma`` and ``eco_chroma`` were merged. The four-state reset
check (``scripts/check_reset_x.sh build/eco/src/rtl``) passes on the patched
RTL: 72 cycles checked, none with an unknown control output.

Mutants
-------

The changed logic (the compares, the marks, ``head_queued``, the freeze by
parity, the early load and the retirement) was mutated by hand, one edit of
the patched result unit a mutant, 24 in all. A scratch script built each with
the bench's own Verilator command and ran the abort runs in turn until one
failed or hung (about 90 s a mutant). It is not kept.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Mutant
     - Result
   * - either compare never true, or without ``abort_valid``, or ignoring
       bit 0 of the oldest tag or bit 15 of the second's
     - killed by ``eco_twice``, ``eco_queued`` and ``eco_unknown``
   * - oldest compare without the record count, second compare at any count
     - killed by the record assertions in ``eco_unknown`` and ``eco_twice``
   * - a mark set on the other record, kept or cleared wrongly at
       retirement, not moved to the head, or not reset
     - killed by ``eco_queued``, ``eco_twice`` and ``eco_reset``, five of
       them by the assertions
   * - a second named in the cycle in which the head retires is lost
     - survived the first round, killed by the new rounds of ``eco_twice``
   * - ``head_queued`` never set or taken from the head, zero sums off
     - killed by ``eco_queued``
   * - second not frozen, parities swapped
     - killed by ``eco_twice`` (the freeze assertion, and a hang)
   * - early load over a busy register or without its reset term, retirement
       while frozen
     - killed by ``eco_queued``, ``eco_reset`` and ``eco_waiting``
   * - ``aborted`` loaded in reset without ``rst_n``
     - survives, equivalent

Loading ``aborted`` in reset without ``rst_n`` is equivalent in this patch.
Reset clears the head's mark in its first cycle, so from the second cycle on
the bit is loaded with 0 either way, and a reset lasts at least 16 cycles. On
the previous patch, whose marks reset did not clear, the same mutant survived
the last round, and ``eco_reset`` now kills it there: the lane's first
candidate after the reset came back flagged (``result 2 of 19: expected
0000000300cea3... seen 1040000b0145db...``), and the previous patch without
the mutant passes the run.

The other two survivors of the previous round (the sums cleared at
retirement, and the first cost stage taking frozen bins) were not run again,
since that logic did not change. The first round ran some mutants before the
freeze assertions were added and before ``eco_luma`` and ``eco_chroma``
merged; a mutant that reached a removed run was run again on the final
list.

Not run or unchecked
--------------------

- The detailed route, final extraction, timing, drc and lvs of the ECO lane,
  and its ``frozen`` and ``equiv`` groups of sign-off. The patch was proved
  by the stage's own ABC check only.
- The scan shift check of the ECO lane.
- The previous patch was not counted again with the search change.
