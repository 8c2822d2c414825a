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
