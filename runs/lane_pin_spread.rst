Lane placement with held pin-dense bins
=======================================

Cause
-----

The lane's detailed route of the previous pass (``lane-drt-010``) left 61,204
markers after its second round, two thirds of them in a window of about
30 x 30 um among the bank multiplexers (x 100 to 130, y 60 to 90 um) and most
of the rest in the north-west port strip. The placed cells' area there was no
higher than elsewhere (54% of a 20 um tile), so a pin count was taken over
10 um bins of the placed lane (``lane-place-frozen``, 3_1 database)::

    bin (x, y) um   pins per um2
    (110, 130)      22.5
    (120, 130)      22.4
    (110, 70)       22.3
    (120, 70)       21.7
    (40, 130)       21.6
    (100, 70)       20.9
    lane, bins with cells    16 to 17

25 bins held more than 19 pins per um2, and they cover the window and the port
strip where the router's markers lay. M2 and M3 carried most of those
markers (11,281 and 11,863), which fits a shortage of access to the cells'
pins rather than of through tracks.

Fix
---

The global placer takes a placement blockage with a maximum density as a
partial one. After the first placement, ``flow/scripts/global_place.tcl`` now
holds every 10 um bin over 19.5 pins per um2 to 60% with such a blockage and
places the lane again, in up to two rounds (a bin emptied in the first round
crowds its neighbour), then removes the blockages, which the later stages
would not read as partial. Settings ``PLACE_HOT_*`` in the lane's
configuration.

A trial on the frozen netlist's floorplan (one round, held to 60%) took the
densest bin from 22.5 to 20.0 pins per um2 and the bins over 19 from 25 to 6.
A first trial at 40% emptied the held bins to about 8 pins per um2 and pushed
their neighbours to 20.6, so 60% was kept. The global placer's own routability
mode, tried beside it, inflated only about 1% of the cell area per round and
raised its target density to make up for it.

The lane was synthesized again for this run, since synthesis now keeps the
register arrays' names (82,106 cells against 83,142), and the floorplan sized
it from that netlist at 154.062 x 155.520 um (154.494 x 156.060 before).

Figures
-------

Lane run ``lane-spread`` (flow of commit c4d2381, eight threads), against
``lane-frozen`` of the previous pass (flow of commit dec723a). Slack at SS in
the flow's own mode.

.. list-table::
   :header-rows: 1

   * - Stage
     - lane-frozen
     - lane-spread
   * - bins held
     - none
     - 23 (19 in round 1, 4 in round 2); densest bin after, 20.4 pins per um2
   * - after global placement
     - -91.6 ps
     - -150.7 ps
   * - after placement repair
     - -3.4 ps, TNS -62 ps
     - -3.7 ps, TNS -63 ps
   * - after the tree and its repair
     - -6.8 ps, hold +6.0 ps
     - -38.7 ps, TNS -15,103 ps, hold +8.4 ps
   * - global route (before repair)
     - M2 54.3%, M3 54.7%, no overflow, -116.4 ps
     - M2 60.3%, M3 59.6%, no overflow after 3 extra rounds, -81.0 ps
   * - after global-route repair
     - -25.5 ps, TNS -4,143 ps, hold +7.7 ps
     - -39.7 ps, TNS -19,812 ps, hold +8.0 ps
   * - detailed route, round 0
     - 87,621 markers
     - 63,059 markers
   * - detailed route, round 1 (the bound)
     - 61,204 markers
     - 31,039 markers
   * - final, on the extracted bounded route
     - -109.3 ps, TNS -102,028 ps, hold -8.1 ps
     - -94.2 ps, TNS -129,974 ps, hold +3.9 ps

The router's own lines::

    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 63059.
    [INFO DRT-0195] Start 1st optimization iteration.
    [INFO DRT-0199]   Number of violations = 31039.

Decision and what is left
-------------------------

Holding the pin-dense bins halved the markers of the bounded route, but a
route that starts from 63,059 markers and loses half of them a round is not
one that a session finishes. An unbounded run of the same database was
stopped during its second round, and the stage was bounded at that round
again (``DRT_END_ITER = 1``) so that the lane reaches fill, GDS and views with
the ECO still off.

The bounded route's marker report (26,750 listed; the router keeps at most
10,000 end-of-line keep-out markers) shows where the rest went. The bank
multiplexers' window (x 100 to 130, y 60 to 90 um) now holds 2,665 of them,
against about 24,000 before. The densest 10 um bins are now the north-west
port strip and a second group north of the window::

    (40, 140) 2171    (120, 110) 1977    (110, 110) 1865
    (30, 140) 1795    (90, 60)   1496    (130, 110) 1077
    (100, 110) 1007   (100, 60)   862    (120, 120)  787

By layer M2 8,797, M3 8,532, M4 5,057, M5 1,888; VSS and VDD are one side of
2,842 of them. Holding bins cleared the window, but the port strip (about
2,500 markers before, about 5,200 now) and the bins beside the held ones took
part of the load, and the global-route estimate at a derate of 0.10 puts
M2 and M3 at 60% of their tracks, which the detailed router does not realize.
The next steps are a lower pin limit with the same hold, a higher derate on
M2 and M3 alone, and padding of the flops, which are a tenth of the cells and
carry many of the pins.

Setup after the tree and the global route is worse than on the previous
placement (-39.7 against -25.5 ps at global route), and the worst tenth's
repair left 1,325 failing endpoints for the ECO that is still off.

Stage times (eight threads, beside the top's flow and, for the tree stage, a
second lane flow, so longer than alone): global placement with two rounds of
held bins 625 s, clock tree 3,058 s, global route 3,156 s, bounded detailed
route 3,334 s, final 186 s.
