Lane with the macro gap and the shift constraints, stopped in its route
=======================================================================

Run ``lane-sg``: ``make cre_lane-route`` in the main checkout, started at
commit dbfab51 (the macro gap of 6a3fafd and the shift-mode constraints that
hold the scan flops' SE pins), eight threads, with ``build/`` empty on a
machine of 15 cores and 47 GB. Every stage ran from synthesis. The change of
commit e12fc27 (the ECO's repair mode) reaches only the ECO stage, which this
run did not reach.

Placement and tree
------------------

Synthesis, floorplan and placement took 12 minutes. The floorplan placed the
stacked macros 0.288 um apart. Setup after placement repair was met, and the
tree stage's own repair ended at -3.8 ps with 66 hold buffers.

The port-register step narrowed the lane's port registers from 75.3 to
37.2 ps at SS, wider than lane-wp's 29.2 ps::

    port balance: before, 661 port registers at 479.6 to 554.8 ps (75.3 ps), mean 521.2 ps, 124 outside 527.5 +- 10 ps
    port balance: 45 buffers added, 2 drivers resized, 12 registers moved to another leaf
    port balance: after, 661 port registers at 517.7 to 554.8 ps (37.2 ps), mean 525.8 ps, 36 outside 527.5 +- 10 ps

The latest register is again a window entry behind its own entry gate
(``u_window.u_bank0.g_entry[46].context_state[5]`` at 554.8 ps), which the
step cannot move.

Global route
------------

No overflow after the router's extra rounds, 814,264 um of wire. The estimate
read -98.2 ps (TNS -86,503 ps) before repair and -8.1 ps (TNS -56.7 ps) after
it, with hold at +8.1 ps. The lane's own floorplan check on this database
(``scripts/check_floorplan.tcl`` with no pending list) reads::

    check_floorplan: PASS utilization: 54.9% before the tree (10661.0 um2 of cells over 19424.7 um2 of rows), within 46.3% to 56% for 16% growth

so the lane stands at 54.9% with its tree, hold buffers and route repair,
under the 56% that the specification asks of the routed lane.

Shift mode at global route
--------------------------

With the new shift constraints, a session on this database (global route
estimate, both corners, the shift coverage procedure of the flow's scripts)
found every register clocked and every scan link timed::

    shift: every endpoint constrained
    shift: 0 of 8796 register clock pins get no rising clock edge
    shift: 0 of 8796 SI pins and scan outputs without a setup or hold check

Worst shift slacks on that estimate:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
   * - SS
     - +2,829.9 ps (scan_en to an entry gate's SE pin)
     - +26.7 ps (u_binarizer.u_neighbor.mvd_above[6] SI)
   * - FF
     - +3,307.0 ps
     - +8.1 ps (u_packer.u_header_queue.marker_res[0][7] SI)

These are estimates before the detailed route, not sign-off figures.

Detailed route
--------------

The route converged as lane-wp's did for its first rounds, and left no marker
at the coefficient buffers' edge by round 6::

    [INFO DRT-0199]   Number of violations = 32430.
    [INFO DRT-0199]   Number of violations = 5805.
    [INFO DRT-0199]   Number of violations = 4425.
    [INFO DRT-0199]   Number of violations = 160.
    [INFO DRT-0199]   Number of violations = 27.
    [INFO DRT-0199]   Number of violations = 25.
    [INFO DRT-0199]   Number of violations = 25.
    Viol/Layer          M2     M3
    Metal Spacing       22      2
    eolKeepOut           0      1

Round 7 (stubborn tiles) took about 4 minutes for each tenth. Two hours and
19 minutes into the stage, the kernel ended the router at 30.8 GB::

    Out of memory: Killed process 26075 (openroad.bin) total-vm:31545824kB, anon-rss:30784256kB

A CI run had been started beside it in a fresh clone. Its lane flow and its
Verilator builds took the rest of the memory. The router writes its database
only at its end, so no routed lane exists from this run, and the ECO, final
stage and sign-off did not run.

Top at global route (trial)
---------------------------

The top was built to global route against this lane's tree-stage views
(``make CRE_LANE_ABSTRACT_DB=build/cre_lane/4_1_cts.odb
build/cre_top/5_1_grt.odb``, four threads), to time shift at the top with the
new constraints. Its own estimate in the flow's mode read -28.6 ps of setup
and -16.3 ps of hold after the stage's repair, which the top's ECO rounds
would take up after the detailed route. The same shift session on it::

    shift: every endpoint constrained
    shift: 0 of 3500 register clock pins get no rising clock edge
    shift: 0 of 3464 SI pins and scan outputs without a setup or hold check

Shift setup holds +3,145.0 ps at SS. Shift hold reads -3.0 ps at SS and
-16.3 ps at FF on ``u_scheduler.credit_pulse_q[2]`` SI, and -12.9 ps at FF on
``u_bus_stage.out_bcast`` SI, the same links as the flow's own hold figure.
These rest on the global route's estimate and the lane's tree-stage views.

Abort ECO on the global route (run eco-sg)
------------------------------------------

The ECO revision's stage ran on a copy of this lane's global route
(``make eco-lane-check ECO_BASE_DB=... ECO_DETAIL_ROUTE=0``, four threads).
As in run eco-abort-settled, no rectified patch passed its proof in eight
rounds, and the copied cones were taken (1,293 s). The stage had stopped
there before, because one copied cell (``eco_abort_19``) sat only on nets of
more than 32 pins, which its seeding skips. It now seats such a cell at the
mean of the placed cells on those nets (commit 0f17997)::

    eco abort: eco_abort_19 seated by its nets of many pins
    eco abort: 1467 cells added, 0 moved, 0 removed

Legalization moved the new cells by 27.9 um at most. The final stage then
found no wires to extract, as expected of a base without a detailed route,
so the ECO lane's route, equivalence and timing were not run.

Not run
-------

The 25 markers were not located, since the router's report is written at its
end. The ECO's repair mode with its narrower reroute (commit e12fc27) has not
run on any route. No sign-off check ran on this lane or on the trial top, and
the top was not routed in detail. A lane route must have the machine to itself
apart from jobs of a few GB.
