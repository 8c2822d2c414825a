Lane global route derate
========================

Runs ``lane-grt-probe-020`` and ``lane-grt-probe-010``: the lane's tree-stage
database of the frozen RTL (``4_1_cts.odb``, built by the flow of commit
a8a321e) routed globally in a session of its own, on M2 to M6, with
``global_route -congestion_iterations 50``, and timed on the routed estimate
(``estimate_parasitics -global_routing``, both corners loaded). Nothing was
repaired in either session.

Symptom
-------

The same database read -20.0 ps on placement parasitics and -870.75 ps on the
routed estimate at a derate of 0.20 on every layer::

    ANALYSIS placement estimate
    worst slack max -20.01
    ANALYSIS global route estimate
    worst slack max -870.75
    tns max -1177402.00

The global router needed 25 of its extra rounds to clear the first pass's
overflow, and its total wire was 914,880 um against a placed half-perimeter
of 597,582 um (1.53 times). On the worst path, two nets carry most of the
loss, each a wire that the router led far from its pins::

    13   64.8   39.0   48.3  775.1 v place14546/Y (BUFx6f_ASAP7_75t_L)
     1    0.6  121.9  335.8 1110.9 ^ _087005_/Y (NAND2x1_ASAP7_75t_L)
     1   38.8  440.7  152.0 1262.9 ^ _087010_/Y (AND5x1_ASAP7_75t_SL)
     ...
     1   51.6  395.9  113.7 2001.6 v _127638_/Y (OAI21x1_ASAP7_75t_SL)
     1    1.3  189.7  329.6 2331.2 ^ _127640_/Y (NAND2x1_ASAP7_75t_SL)

(fanout, capacitance in fF, slew and delay in ps). A 65 fF net of 13 sinks is
about 300 um of wire inside a 154 um lane.

Diagnosis and fix
-----------------

The derate of 0.20 had been chosen because 0.25 left 157 overflows; at 0.20
the router still started with overflow and removed it by detours, which the
timing pays for. With a derate of 0.10 the same database routed with no
overflow and no detour rounds, and the same session read::

    TRY result
    worst slack max -106.86
    tns max -141595.59
    worst slack min -0.10

The lane's global route stage now uses 0.10 (``GRT_LAYER_ADJUSTMENTS``), and
its setup repair takes the worst tenth of the failing endpoints
(``GRT_REPAIR_TNS``); the rest is left to the post-route ECO stage. A third
session (0.20 with ``-critical_nets_percentage 20 -resistance_aware``) was
stopped before it ended, to free its cores.

The lower derate leaves the detailed router less spare capacity on M2 and M3;
that route's marker count is in the run table.
