Lane detailed route without a bound
===================================

Run ``lane-pad-unbounded``: the detailed route of lane-pad's global-route
database (flow of commit 46b1f04) with no bound on the router's rounds
(``DRT_END_ITER = 0``, no antenna rounds), eight threads, beside the top's
detailed route and ECO (four threads). It asks whether the route that the
flow bounds at its second round would go on to converge.

The router's own lines::

    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 50106.
    [INFO DRT-0195] Start 1st optimization iteration.
    [INFO DRT-0199]   Number of violations = 28139.
    [INFO DRT-0195] Start 2nd optimization iteration.
        Completing 70% with 28246 violations.

Rounds 0 and 1 repeat the bounded run's counts exactly (same database, same
thread count). Round 2 made no progress by 70% of its tiles, as the third
round of the earlier unbounded run at a derate of 0.10 did not
(``lane_detail_route.rst``). At about 20 minutes a round, the route cannot
converge within a session at this rate, and the run was stopped there.

A first start of this run was ended by the kernel's out-of-memory killer
after 8 minutes: it ran beside the sign-off RTL comparison of a trial
netlist, whose Yosys session holds 13.6 GB, a flat timing session (10 GB) and
the top's route. The lane's router peaks at 28 to 30 GB, so it runs beside
nothing larger than the top's flow.

Run ``lane-pad-long``: the same route run on
------------------------------------------------

The same stage on the same global-route database (``DRT_END_ITER = 0``,
eight threads, flow of commit 46b1f04), started again in the next pass beside
the top's second ECO rounds (four threads) and left to run through the
router's search-and-repair rounds. The router's own counts, one a round::

    [INFO DRT-0199]   Number of violations = 50106.    round 0, 17 min
    [INFO DRT-0199]   Number of violations = 28139.    round 1, 25 min
    [INFO DRT-0199]   Number of violations = 29277.    round 2, 21 min
    [INFO DRT-0199]   Number of violations = 18129.    round 3, 22 min
    [INFO DRT-0199]   Number of violations = 15017.    round 4, 14 min
    [INFO DRT-0199]   Number of violations = 13247.    round 5, 12 min
    [INFO DRT-0199]   Number of violations = 12493.    round 6, 12 min
    [INFO DRT-0199]   Number of violations = 11755.    round 7
        Completing 70% with 11472 violations.           round 8

Rounds 0 and 1 repeat the earlier counts again. From round 3 on, where the
router repairs only around its markers, the count fell by 38%, then 17%,
12%, 6% and 6% a round: it slows as it goes, and at 6% a round from 11,755
it would not come near zero within a session. The run ended in round 8,
after 2 h 26 min, when the kernel's out-of-memory killer took it (23.5 GB
resident) while the top's whole sign-off run (lvs and drc among its jobs)
ran beside it; the sign-off run went on. So the lane's route does not
converge by running longer; its hot bins need fewer pins or more room.
