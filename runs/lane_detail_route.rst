Lane detailed route
===================

Run ``lane-drt-010``: stage 5_2_route of the lane on the global route of
``lane-grt-frozen`` (derate 0.10, flow of commit ae40601), eight threads,
alone on the machine but for the top's detailed route (four threads) and a
trial of the top's ECO. It was stopped by hand at 60% of its fourth round.

The router's own lines, one a round (about 28 minutes each)::

    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 87621.
    [INFO DRT-0195] Start 1st optimization iteration.
    [INFO DRT-0199]   Number of violations = 61204.
    [INFO DRT-0195] Start 2nd optimization iteration.
    [INFO DRT-0199]   Number of violations = 62077.
    [INFO DRT-0195] Start 3rd optimization iteration.
        Completing 60% with 55682 violations.
    ... peak = 28875.76 (MB)

The earlier pass at a derate of 0.20 (``lane-grt-020``, last session) went the
same way: about 40,000 markers at 90% of its first round, 36,529 at 90% of
its second, 30,492 at 10% of its third.

Diagnosis
---------

Neither derate gives the router a lane that it can finish: at 0.20 the global
route's detours cost 850 ps of setup (see ``lane_route_derate.rst``), and at
0.10 the detailed router starts from almost one marker a net and removes
about a fifth of them a round. The lane holds 88,800 cells at 61% of its core
(the flow's own area report at global route), most of them small cells with
pins on M1, and the kit's M2 and M3 carry most of the local wiring (58% and
60% of their derated tracks at 0.20). Where the markers lie, and of which
kind, is read from the bounded route's marker report
(``build/cre_lane/reports/5_2_route_drc.rpt``) and the sign-off run's drc
check.

Decision
--------

To reach fill, extraction, GDS, views and a whole sign-off run of both levels
in this pass, the lane's detailed route ends with its second round
(``DRT_END_ITER = 1``, the router's ``-droute_end_iter``, counted from 0;
``flow/scripts/lane_detail_route.tcl``), and its ECO
stage passes the routed database through (``ECO_ENABLE = 0``), since the
ECO's route would work on every marker left. The lane's drc and lvs misses
are therefore known and listed, not fixed. Routing the lane clean needs a
less crowded lane: a lower placement density or a larger outline, fewer hold
buffers on the scan paths (1,954 of the tree stage's 4,797 hold buffers drive
a scan input directly and 1,973 more sit in chains of them), or both.
