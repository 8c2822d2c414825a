Lane of record on the frozen outline, routed clean
=================================================

Run ``lane-sg2``: ``make cre_lane-eco`` in the main checkout at commit 92ffa15,
eight threads, with the machine to itself, in the build folder that held run
lane-sg. The shift constraints' fix of commit 21f2675 changed the lane SDC, so
every stage from synthesis ran again; the floorplan, scan swap, taps and grid
were kept, since the synthesized netlist came out the same. The ECO stage then
ran twice: first in repair mode (commit 92ffa15), then with threshold swaps
alone (commit 104fca2), followed by ``make cre_lane-final`` and
``make signoff-lane``.

Placement, tree and global route
--------------------------------

Every figure up to the detailed route equals run lane-sg's
(``runs/lane_sg.rst``): the port registers narrowed from 75.3 to 37.2 ps at SS
at the tree stage, 66 hold buffers there, and at global route no overflow,
814,264 um of wire, setup -98.2 ps before repair and -8.1 ps after it, hold
+8.1 ps.

Detailed route
--------------

The route ran to the router's own end in 2 h 8 min (7,687 s for the stage),
with a peak of 37.0 GB, and left no marker::

    [INFO DRT-0199]   Number of violations = 32430.
    [INFO DRT-0199]   Number of violations = 5805.
    [INFO DRT-0199]   Number of violations = 4425.
    [INFO DRT-0199]   Number of violations = 160.
    [INFO DRT-0199]   Number of violations = 27.
    [INFO DRT-0199]   Number of violations = 25.
    [INFO DRT-0199]   Number of violations = 25.
    [INFO DRT-0199]   Number of violations = 0.

Round 7 (stubborn tiles) took 26 minutes and cleared the last 25 markers.
671,262 um of wire and 1,030,596 vias. The macro gap of commit 6a3fafd
removed lane-wp's one marker at the coefficient buffers' edge: the sign-off
run's routing check passes with no pending row (``signoff run --only
routing``, 6 of 6).

ECO, repair mode
----------------

On the route's extraction setup read -85.6 ps at SS (TNS -94,232 ps), hold
+3.2 ps, and 58 pins were over the slew limit. The repair took setup to
+5.2 ps on the extraction (602 cells resized, 27 cloned, 177 pin swaps,
7 buffers for slew, 5 hold buffers)::

    eco: 529 cells new or resized, 0 removed, 83255 held in place
    eco: 1424 nets to route again, 1385 of them had wires

The router's first round then worked over the whole lane, not only the 1,424
nets: it read 6,503 markers at 40%, 10,745 at 60% and 15,072 at 90%, as a
route from scratch does, at 28.6 GB. After 18 minutes it stopped::

    [ERROR DRT-1231] Pin u_window.u_bank1.g_entry\[65\].context_state\[3\]$_DFF_P_/SE does not have access point

The stage would then have taken the wires off every net within 1 um of a
changed cell and routed again, which on lane-wp (run lane-wpe) did not
converge. The run was stopped there, since a route of the whole lane would
not have ended inside the session, and the flow was set back to threshold
swaps alone (commit 104fca2). The routed database before the ECO was kept.

ECO, threshold swaps alone
--------------------------

Two rounds of swaps (1,392 cells listed, then 2,920) took setup on the
route's extraction from -85.6 to -67.7 ps (TNS -29,675 ps), with no cell
moved and no wire changed; 15.6% of 83,661 core cells are SLVT.

Sign-off run
------------

``make signoff-lane`` at commit 104fca2 (1,298 s with eight jobs)::

    SIGNOFF FAIL cre_lane (not signed off): 26 passed; failed: routing; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The routing failure is the pending row of lane-wp's marker, which this lane
no longer has ("nothing fails under the pending row cre_lane:routing: remove
the row"); the row is removed, and the routing check alone then passes. drc,
lvs, equiv, gatesim, bench (15 of 15), mutants, power, ir and the rest pass.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
   * - func
     - SS
     - -67.6 (1,567 of 18,733 endpoints, 29.68 ns in all)
     - +23.5
   * - func
     - TT
     - +117.7
     - +11.3
   * - func
     - FF
     - +168.4
     - +3.2
   * - shift
     - SS
     - +2,864.0
     - +23.5
   * - shift
     - TT
     - +3,173.9
     - +11.3
   * - shift
     - FF
     - +3,303.6
     - +3.2

The worst setup path runs from ``u_packer.bin_slot[9]`` to
``u_window.u_bank1.g_entry[147].context_state[6]``, the window loop of
lane-wp's. Shift is timed with the scan flops' SE pins held, so every chain
link behind a clock gate is checked; its worst hold is the SI link
``u_store.copy_done_valid`` to ``u_store.started_count[0]`` at FF, the same
path as func hold. Slew: 29 pins over 320 ps at SS, 42 at TT and 59 at FF,
worst 410.6 ps at FF on ``_143849_/A2``, in both modes.

Utilization
-----------

``scripts/check_floorplan.tcl`` on the routed ``6_final`` database::

    check_floorplan: FAIL utilization: 54.9% on the routed lane (10661.0 um2 of cells over 19424.7 um2 of rows), target 56%

Every other item of that check passes (25 of 26): the four scan chains of
2,198 flops, pins, keep-outs and no signal above M6.

.. image:: cre_lane_route.png
   :width: 600

Lane-sg2's final layout (``flow/scripts/lane_image.tcl`` on its ``6_final``
database): coefficient buffers west, context stores east.

Trial: the repair mode's route with the other nets' guides taken off
-----------------------------------------------------------------------

Run ``lane-sg2-eg``: the same ECO stage in repair mode on lane-sg2's routed
database, in a scratch folder, from a copy of ``flow/scripts/eco.tcl`` that
takes the global-route guides off every net except the 1,424 to be routed
again (as the abort ECO's route does) and bounds the router to its first
round. The repair came out the same (529 cells, +5.2 ps on the extraction)::

    eco try: guides taken off 83122 nets, 1424 keep them

The first round still worked over the whole lane: 0 markers at 20%, 7,373 at
30%, 12,228 at 60% and 17,175 at 80% (16 minutes, 28.1 GB), as in the
unscoped run. It was stopped there, before the session's end, so the copy is
not in the tree. Taking the guides off is therefore not enough to keep the
router to the changed nets on this lane.

Not run
-------

The lane's views and the top were not built from this lane. The top's shift
timing with the new constraints, flat timing and skew therefore still rest on
earlier runs.
