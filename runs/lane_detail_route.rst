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
60% of their derated tracks at 0.20). The marker report of the bounded route after its second round (61,204
markers; the report keeps at most 10,000 of each kind, 37,960 in all) shows
where they lie. By kind: shorts 10,000+, end-of-line keep-out 10,000+, metal
spacing 6,734, end-of-line spacing 6,395, cut spacing 3,476; by layer: M3
11,863, M2 11,281, M4 6,777, M5 3,030. By place, on a 10 um grid::

    (110, 70) 3778    (120, 70) 3764    (100, 70) 3741
    (120, 80) 2453    (110, 80) 2204    (100, 80) 2102
    (110, 60) 1918    (100, 60) 1683    (120, 110) 1271

A window of about 30 x 30 um at x 100 to 130 um, y 60 to 90 um holds 24,000
of the 37,960 listed markers; the north-west port strip (x 20 to 60, y 120 to
160) holds about 2,500. The 20 x 20 um tile at (100, 60) has 2,061 cells at
54% of its area, no denser than the lane as a whole: the load is wiring, not
cells. The nets with most markers (about 100 each) are repeated select nets of
the bank multiplexers (``place16331``, BUFx10, 38 sinks; ``place14877``,
BUFx10, 26 sinks; ``place15440``, 21 sinks), among the registers of
``u_window.u_bank1``. The global router saw no overflow there at 0.10, and at
0.25 this was the second of its two congested spots.

Decision
--------

To reach fill, extraction, GDS, views and a whole sign-off run of both levels
in this pass, the lane's detailed route ends with its second round
(``DRT_END_ITER = 1``, the router's ``-droute_end_iter``, counted from 0;
``flow/scripts/lane_detail_route.tcl``), and its ECO
stage passes the routed database through (``ECO_ENABLE = 0``), since the
ECO's route would work on every marker left. The lane's drc and lvs misses
are therefore known and listed, not fixed. Routing the lane clean needs
the bank multiplexers' window spread out: cell padding or a partial placement
blockage over that window, or a global-route derate set for that region
alone, so that the router sees its real capacity there; and fewer hold
buffers at the port strip and on the scan paths (1,954 of the tree stage's
4,797 hold buffers drive a scan input directly and 1,973 more sit in chains
of them).

Sign-off of the bounded lane
----------------------------

Stage figures (flow of commit dec723a, eight threads): bounded route 3,523 s
(87,621 and 61,204 markers after its two rounds), ECO passed through, final
147 s. The final stage's own report on the extraction::

    worst slack max -109.27
    worst slack min -8.08
    tns max -102027.62

``signoff run signoff/cre_lane.toml --only
lock,size,equiv,rtl,structure,crossings,gatesim,placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``
(six jobs, 1,666 s up to routing) passed equiv, crossings, gatesim (24 of
24), placement, macros, grid, power, ir, corners, parasitics, clocks
(port skew and clock-pin slew), sdc, constrained and exceptions; structure
passed once the constant result bits were listed (``--only structure``).
It found, all from the bounded route:

- lvs: ``823 shorts``; asap7 has no LVS deck, so the GDS's metal and vias
  were traced to the cells' pins.
- drc: 2,917 deck violations on M4 to M6 and V3 to V5, at x 103 to 116 um,
  y 68 to 87 um (``M4.S.2`` 1,138, ``M5.S.2`` 554, ``V4.S.1-2-3`` 412,
  ``M4.AUX.3`` 300, ``M4.S.1`` 266).
- routing: 30 of 34 rule classes, end-of-line keep-out and cut spacing
  foremost.
- slack: ``setup/func/SS: -0.10927 ns``, 2,258 of 17,780 endpoints, worst
  ``u_window.u_bank1.context_state[422]`` to ``u_window.u_bank0.context_state[7]``;
  ``hold/func/FF: -0.00808 ns``, 32 endpoints, scan inputs.
- electrical: 136 pins over the 320 ps slew limit at SS.
- size: 75,735 cells without buffers and ties against 72,000.
