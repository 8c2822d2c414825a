Top built against lane-ss (run top-ss)
======================================

Run ``top-ss``: ``make cre_top-final`` in the main checkout at commit 7f47aad,
eight threads, against lane-ss's routed database (``runs/lane_ss.rst``):
every stage from the lane's views and the top's synthesis on, with the flow
of the top-cb4 trial (``runs/top_clock_balance.rst``: trunk, spine tree
aligned from the leaves, lane tree, delay line to the lane's port-register
latency, scan-enable tree) and the shift constraints that hold the scan
flops' SE pins. It is the first top built against a lane whose route has no
marker. It ran beside lane-ss's sign-off runs, the abort ECO stage and the
trial lane-us for part of its time.

Stage by stage
--------------

From the flow's own timer (SS, func, against the lane's views), as the stage
logs print them:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup (ps)
     - Hold (ps)
     - Notes
   * - lane views, one corner a session
     - 203
     -
     -
     - port registers from lane-ss's extraction
   * - placement and repair
     - 230
     - +10.1
     -
     - 22,353 cells, 83% of the top's rows
   * - clock tree, clock ports
     - 171
     - +0.2
     - +10.0
     - 0 clock pins over 50 ps from the mean at SS, worst 49.1 ps
   * - global route and repair
     - 522
     - -56.1
     - +7.7
     - no overflow, 964,886 um; -143.1 ps before repair; worst paths from
       ``u_bus_stage.out_data`` into the lanes' ``cand_data``
   * - detailed route
     - 3,159
     -
     -
     - 0 markers after round 6 (9,817, 1,413, 1,025, 66, 2, 2, 0), 12.4 GB
       peak, 912,809 um of wire
   * - first ECO round
     - 4,030
     - -21.2
     - +5.8
     - -71.1 ps on the route's extraction before repair; 170 cells new or
       resized; its route stopped on DRT-1231 at
       ``u_scheduler.u_tag_table.tag_q[229]`` SI, then took the wires off
       5,700 more nets within 3 um, and ended with 324 markers after 64
       rounds
   * - second ECO round (routed lane's views, 20 ps hold margin at the lane
       clock pins)
     - 80
     - +13.8 (its own reading)
     - +5.8
     - nothing to repair, no change
   * - final
     - 52
     - -21.2
     - -13.1
     - 195,372 um2 of cells with the lanes

The first ECO round's markers
-----------------------------

The detailed route left none; the first ECO round's route left 324
(``reports/5_3_eco_drc.rpt``): 268 metal spacing, 35 cut spacing, 15 shorts
and 6 end-of-line keep-outs, all on the spine, between y = 155.7 and
209.2 um, most of them on M1 and M2 between a supply rail and a clock net of
the spine's tree (``clknet_0_*``, which carry the tree's non-default rule) or
a delay-line net. The second round changed nothing, so they stay in the final
layout. The flow's fallback after DRT-1231 takes the wires off every net
within 3 um of a changed cell, which here was 5,700 nets; the closing notes of
the sign-off tool suggest taking them off the nets at the pin that has no
access point instead. That was not tried.

Sign-off run
------------

``signoff run signoff/cre_top.toml -j 8`` at commit cdff389 (the top's inputs
are those of 7f47aad), alone but for the lane's flat timing sessions in its
last half hour, 3,829 s (drc most of it)::

    SIGNOFF FAIL cre_top (not signed off): 22 passed; failed: routing, drc, parasitics, slack, electrical, record; open: lvs, levels; not applicable: frozen, antenna, rebuilt, faults

- drc and electrical failed on their pending rows alone ("nothing fails
  under the pending row ... remove the row"): the deck finds no violation in
  the top's GDS with the eight lanes of lane-ss, and no pin is over the slew
  or capacitance limit at any corner in either mode. Both rows are removed.
- lvs: no short and no other fault but one open net, ``_01906_``, the output
  of ``u_scheduler.push_lane[0]`` to four gates and
  ``u_bus_stage.out_data[92]`` SI, whose wire at ``_16766_/A`` on M1 near
  (349.9, 177.5) um does not reach ``_15168_/A``. routing and parasitics fail
  on the same net. It lies among the first ECO round's 324 markers.
- slack: setup -21.2 ps at SS in func on 5 of 10,124 endpoints (33 ps in
  all), ``u_bus_stage.out_data[138]`` to ``u_lane7`` ``cand_data[138]``;
  hold -11.9, -11.7 and -13.1 ps at SS, TT and FF, func and shift, on one
  endpoint, ``u_scheduler.push_lane[0]`` to ``u_bus_stage.out_data[92]`` SI,
  through the open net, which has no wire parasitics. Every other item
  passes, shift setup and hold included (the scan flops' SE pins held, so
  the clock passes the clock gates). clocks passes (port registers against
  their mean, clock-pin slew).
- levels: the lane's run at ``build/signoff/cre_lane`` says FAIL (its
  ``--record`` repeat, whose rtl check was ended for memory); it would say
  OPEN on its setup in any case.
- record: cell area 4,344.4 against 4,615.4 um2 and setup -21.2 against
  +39.3 ps recorded from clean-2. The run was not repeated with
  ``--record``.

Own flat timing
---------------

``scripts/run_flat_sta.sh timing`` on the two sign-off runs' netlists and
parasitics (lane-ss's lane, top-ss's top) fails every session before timing:
17 loaded drivers have no parasitics, against its limit of 10. They are the
open net's driver and two drivers in each lane (``clkbuf_4_15_0__076536_``
and ``port_delay21``), whose nets the lane's extraction lists in its name map
but writes no parasitics for; the lane's own sign-off run passes its
parasitics check. With the limit set to 17 for figures only
(``FLAT_MAX_UNANNOTATED=17``, not the check's setting), the sessions read:

- func at SS: setup -54.1 ps, ``u_bus_stage.out_data[138]`` to ``u_lane7``
  ``u_port.buffer_write_data[138]`` (-21.2 ps through the lane's view), then
  the lane's own -40.4 ps in every lane; TNS -51,239.9 ps; hold -11.9 ps on
  the open net's path, and +13.5 ps next.
- shift at SS: every one of 73,860 register clock pins gets a rising edge and
  every one of 73,800 SI pins and scan outputs is checked; setup +3,213.0 ps,
  hold -11.9 ps on the open net's path.
- func at FF: setup +177.9 ps; hold -13.1 ps on the open net's path, then
  +5.5 ps inside the lanes (``u_binarizer.mvd_inc_q[1]`` to
  ``u_scanner.p2_valid`` SI, the lane's own worst hold path).
- shift at FF: setup +3,884.7 ps; hold as in func.

Fix ECO round (run top-ss-fix)
------------------------------

The flow of commit 499951b adds a round after the second ECO round
(``flow/scripts/eco_fix.tcl``): as the ECO rounds, it repairs on the
route's extraction and routes the nets of changed cells, and besides it takes
the wires off the nets named in the first round's marker report (141 signal
nets) and off ``_01906_``, the open net that sign-off found. Should the router
stop on DRT-1231, the nets of that pin's cell alone lose their wires and the
route runs again, up to five times, before the first round's 3 um fallback.
A trial of the same script from a scratch folder first routed to 0 markers in
1,770 s; ``make cre_top-final`` then ran the stage in the flow, eight threads,
beside CI::

    eco fix: 142 nets of markers and opens
    eco: 1 cells new or resized, 0 removed, 25891 held in place
    eco: 143 nets to route again, 141 of them had wires

The router did not stop, and its rounds read 869, 62, 34, 2, 2 and 0
markers (2,066 s for the stage). The final stage read setup -20.5 ps and hold
+5.9 ps (-21.2 and -13.1 ps before the round).

The ECO rounds' own timer reads the same layout differently from the final
stage: the second round read +13.8 ps of setup on the database whose final
stage read -21.2 ps, and the fix round +14.5 ps after its repair where the
final stage reads -20.5 ps. So the rounds' setup repair does not see the five
bus-stage paths into lane 7 that sign-off fails. The cause was not traced.

Sign-off run of top-ss-fix
--------------------------

``signoff run signoff/cre_top.toml -j 8`` at commit 5c49c47, beside the own
flat timing sessions in its drc phase, 4,115 s::

    SIGNOFF FAIL cre_top (not signed off): 24 passed; failed: routing, lvs, parasitics, record; open: slack, levels; not applicable: frozen, antenna, rebuilt, faults

routing, lvs and parasitics failed on their pending rows alone ("nothing
fails under the pending row ... remove the row"): the open net is routed,
and those rows are removed. drc passes again, hold passes at every corner in
both modes, and slack is open on setup alone: -20.5 ps at SS in func on 5 of
10,124 endpoints (30 ps in all), ``u_bus_stage.out_data[138]`` to
``u_lane7`` ``cand_data[138]``. levels stays open on the lane's run, and
record fails on the cell area and setup slack recorded from clean-2.

The own flat timing on the two sign-off runs again fails before timing, now
on 16 drivers without parasitics, two in each lane. With the limit at 16 for
figures only: setup -53.4 ps at SS (TNS -51,158.3 ps), the same bus-stage path
into lane 7, then the lane's own -40.4 ps; hold +14.1 ps at SS and +5.5 ps at
FF (inside the lanes); shift setup +3,213.2 ps at SS and hold passes, every
register clocked and every scan link timed. The flat skew was not run again.

The ECO rounds' timer, and a swap stage (run top-ss-fix2)
--------------------------------------------------------

The difference between the ECO rounds' timer and the final stage's is the
setup uncertainty at the lanes' clock pins. The second and fix rounds put a
hold uncertainty of 20 ps on each lane's ``clk_core`` pin
(``LANE_HOLD_MARGIN``), and in OpenSTA an uncertainty set on a pin replaces
the clock's own there for setup as well: the lanes' input setup checks lost
the SDC's 35 ps. The full-clock report of ``u_bus_stage.out_data[138]`` to
``u_lane7`` ``cand_data[138]`` reads the same arrival (1,630.48 ps) and the
same library setup time in both logs, and differs only in the line
``clock uncertainty -35.00``, which the fix round's lacks (+14.51 against
-20.49 ps).

The flow of commit f4f6a9b sets both uncertainties on those pins in the fix
round (``flow/scripts/eco_fix.tcl``, which reads the setup figure from the
SDC and fails without it). ``flow/scripts/eco.tcl``, which the lane's ECO
stage reads too, is unchanged, so the second round keeps its reading; the fix
round runs after it. The fix round on the unchanged second round's database
(eight threads, beside the ECO lane's route):

.. list-table::
   :header-rows: 1

   * - Step
     - Setup at SS (ps)
     - Hold (ps)
     - Notes
   * - fix round, before its repair
     - -21.2
     - -13.1
     - now as the final stage reads it
   * - fix round, its repair's own estimate
     - +5.3
     -
     - 39 resizing moves, 33 cells changed in all; 196 nets routed again
       with the 142 marker nets, markers 1,465, 84, 43, 2, 2 and 0
       (2,142 s)
   * - fix round, after its route
     - -6.35
     - +5.61
     - one endpoint, ``u_bus_stage.out_data[249]`` to ``u_lane3``
       ``cand_data[249]``, whose flop drives 8.6 fF at 118 ps of slew;
       ``u_lane5/res_ack`` at 80.01 ps of slew against 80
   * - swap stage 5_6_swap
     - +5.69
     - +5.61
     - 20 cells to SLVT, no cell moved, no wire changed (51 s)
   * - final stage
     - +5.69
     - +5.61
     - no pin over its slew or capacitance limit; 195,374 um2 with the
       lanes

A trial of the fix round with a setup repair margin of 20 ps in place of 5 ps
(the same stage, ``TOP_FIX_SETUP_MARGIN`` in a flow that was not kept) read
+17.7 ps on its estimate and -8.17 ps after its route (3 endpoints, TNS
-14.18 ps), with 205 cells resized: the more the round changes, the more its
estimate of the changed nets misses the route. It was not kept, and the fix
round was run again at 5 ps, which gave the -6.35 ps above again.

The swap stage (``flow/scripts/top_swap.tcl``) reads the fix round's routed
database and its extraction. It first swaps the drivers of pins over their
slew limit to their SLVT twins (one: the driver of ``u_lane5/res_ack``),
then, in rounds, every data-path cell of the setup paths under 5 ps at SS
that has an SLVT twin not barred by ``DONT_USE_CELLS``; cells that drive a
clock net and the flops (``SDF*`` is barred) are left alone. A round that
takes the worst hold slack below its value before is undone. The stage fails
on anything but a same-outline swap and on any changed wire. Round 1 swapped
19 cells on the 2 paths under 5 ps; round 2 found setup at +5.69 ps and ended.
The top's SLVT share is 16.4% of 25,892 core cells, against 25%. A trial of the
same script on the 20 ps trial's database read -8.17 to +10.93 ps with 61
swaps.

Sign-off run of top-ss-fix2
---------------------------

``signoff run signoff/cre_top.toml -j 8 --record`` on the flow of commit
f4f6a9b with the ``cre_top:slack`` row taken off the pending list (two earlier
starts beside the ECO lane's route were ended by a memory watchdog; one of
them had already read slack passing but for its pending row). Alone but for
the own flat timing sessions in its drc phase, 4,119 s::

    SIGNOFF OPEN cre_top (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

Every check but levels passes: setup +5.7 ps and hold +1.0 ps at its worst
corner (``runs/signoff.csv``), slack 30 of 30 items in func and shift at every
corner, drc and lvs with the eight lanes of lane-ss, routing, parasitics,
electrical, clocks, ir, bench, gatesim, coverage and mutants. levels stays
open on the lane's run. The run wrote its figures to ``runs/signoff.csv``
(cell area 4,345.7 um2 outside the lanes, 912,513 um of wire).

The own flat timing check (``scripts/run_flat_sta.sh timing``, one session at
a time) on the two sign-off runs now counts no loaded driver without
parasitics (16 drivers without load skipped, two in each lane). It fails on
the lane's own setup alone: -40.4 ps at SS in func, the window loop in every
lane (TNS -50,724.5 ps), hold +11.0 ps; func at FF (setup +178.0 ps, hold
+5.5 ps), and shift at SS (setup +3,210.0 ps, hold +11.0 ps) and FF pass, with
all 73,860 register clock pins clocked and all 73,800 SI pins and scan outputs
timed. Its report lists the five worst paths only, all inside the lanes, so
the worst flat slack of the bus stage's paths into the lanes was not read.

The own skew check (``scripts/run_flat_sta.sh skew``, two sessions at a time)
on the same two runs, slow corner in func, reads 66.7 ps at ``u_lane2``
against 30 ps, as on top-ss: spine registers' mean arrival 764.0 ps, the lanes'
port registers' 770.5 ps; ``u_lane7`` 49.6 ps (911 spine registers at 733.1 to
781.6 ps, 658 port registers at 750.4 to 782.7 ps). The swap stage changed no
clock cell.
