Lane of record: slew margin at placement and global route
=========================================================

Run ``lane-ss``: ``make cre_lane-final`` in the main checkout at commit
7f94fb7, eight threads, with the machine to itself during the detailed route,
in the build folder of run lane-sg2, then ``make signoff-lane`` at commit
7657818 (the lane's inputs are those of 7f94fb7). The flow change of 7f94fb7
(a 50% slew margin in design repair at placement and global route, and setup
repair at global route toward a 30 ps margin with a TNS range of 100%) changed
the stamps from detailed placement on, so synthesis, floorplan, global
placement and scan stitching were kept from lane-sg2 and everything after ran
again.

Why the change
--------------

On lane-sg2's route the global route's estimate and the extraction gave about
the same Elmore delay per net over the whole lane, but long nets carried 6 to
25% more capacitance in the extraction. On its worst path the estimate read
+11.0 ps and the extraction -80.2 ps; 82 ps of that lay in the data path,
most of it on two of the window's select nets (30 and 48 loads), whose wire
delay rose from 73 to 94 ps and from 91 to 115 ps and whose far-load slew rose
from 221 to 282 ps and from 275 to 347 ps. The estimate showed no slew
violation where the extraction showed 36. Keeping half of each pin's slew
limit in hand makes the resizer split such nets before the route.

Placement, tree and global route
--------------------------------

From the flow's own timer (SS, func), as the stage logs print them:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Area (um2)
     - What it did
   * - detailed placement
     - -111.6
     -
     - 13,876
     - repair_design at the 50% margin: 603 slew violations found, 1,013
       buffers in 502 nets, 108 cells resized
   * - placement repair
     - -5.0
     -
     - 13,890
     - 2,266 endpoints repaired: 73 buffers, 465 cells resized (325 of them
       threshold), 3 clones
   * - clock tree
     - -4.8
     - -12.2
     - 14,445
     - 70 hold buffers, port registers at 517.7 to 554.8 ps (37.2 ps)
   * - global route
     - +1.1
     - +8.1
     - 14,682
     - no overflow, 816,914 um of wire; -89.6 ps before repair; 173
       buffers, 2,095 cells resized (1,693 threshold), 22 clones, 19 hold
       buffers

Detailed route
--------------

The route ran to the router's own end in 2 h 1 min (7,357 s for the stage),
with a peak of 29.7 GB, and left no marker::

    [INFO DRT-0199]   Number of violations = 32955.
    [INFO DRT-0199]   Number of violations = 6074.
    [INFO DRT-0199]   Number of violations = 4781.
    [INFO DRT-0199]   Number of violations = 209.
    [INFO DRT-0199]   Number of violations = 31.
    [INFO DRT-0199]   Number of violations = 22.
    [INFO DRT-0199]   Number of violations = 21.
    [INFO DRT-0199]   Number of violations = 21.
    [INFO DRT-0199]   Number of violations = 0.

The last round (stubborn tiles) took 21 minutes and cleared the last 21
markers. 674,349 um of wire and 1,046,647 vias.

ECO, threshold swaps alone
--------------------------

On the route's extraction setup read -54.7 ps at SS (TNS -41,542 ps), against
+1.1 ps on the global route's estimate, and hold +5.6 ps. Two rounds of swaps
(734 cells listed, then 1,521) took setup to -40.4 ps (TNS -6,167 ps), with no
cell moved and no wire changed; 14.6% of 85,560 core cells are SLVT. The
stage took 897 s.

Sign-off run
------------

``make signoff-lane`` at commit 7657818 (1,512 s with eight jobs)::

    SIGNOFF FAIL cre_lane (not signed off): 26 passed; failed: electrical, record; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults

- electrical failed on its pending row alone ("nothing fails under the
  pending row cre_lane:electrical: remove the row"): no pin is over the slew
  or capacitance limit at any corner in either mode, worst slew 252.9 ps at
  FF on ``_090534_/A2`` against 320 ps. The row is removed.
- record failed on the cell area, 10,935 um2 against the 10,669 um2 of the
  last recorded run (2% allowed), which the slew buffers and the global
  route's repair explain; the run was repeated with ``--record``.

The repeat (``signoff run signoff/cre_lane.toml -j 8 --record`` at commit
cdff389, with the two pending rows removed) renewed ``runs/signoff.csv``
and read::

    SIGNOFF FAIL cre_lane (not signed off): 26 passed; failed: rtl; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its rtl check failed because the kernel's out-of-memory killer ended its Yosys
session (14.9 GB resident) beside the top's detailed route (about 10 GB) and
the run's other jobs; the rtl check of the first run, on the same lane and RTL,
passed (7 of 7). An earlier start of the repeat was ended the same way, in its
own process (18.1 GB), beside the top's flow, the ECO stage below and a
timing session. electrical now passes with no row, and every other figure
equals the first run's. A whole run of the lane with eight jobs needs about
35 GB beside nothing else.
- drc, lvs, routing, equiv, gatesim, bench (15 of 15), mutants, power, ir,
  clocks and the rest pass.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
   * - func
     - SS
     - -40.4 (832 of 18,733 endpoints, 6.17 ns in all)
     - +22.5
   * - func
     - TT
     - +169.5
     - +13.8
   * - func
     - FF
     - +230.4
     - +5.6
   * - shift
     - SS
     - +2,908.8
     - +22.5
   * - shift
     - TT
     - +3,189.3
     - +13.8
   * - shift
     - FF
     - +3,331.0
     - +5.6

The worst setup path runs from ``u_packer.bin_slot[19]`` to
``u_window.u_bank0.g_entry[22].context_state[4]``, the window loop of
lane-sg2's. Shift is timed with the scan flops' SE pins held; its worst hold
is the SI link ``u_binarizer.mvd_inc_q[1]`` to ``u_scanner.p2_valid`` at FF,
the same path as func hold.

Utilization
-----------

``scripts/check_floorplan.tcl`` on the routed ``6_final`` database::

    check_floorplan: PASS utilization: 56.7% on the routed lane (11008.1 um2 of cells over 19424.7 um2 of rows), target 56%

Every item of that check passes (26 of 26): the four scan chains of 2,198
flops, pins, keep-outs and no signal above M6. The ``lane_utilization``
pending row is removed.

.. image:: cre_lane_route.png
   :width: 600

Lane-ss's final layout (``flow/scripts/lane_image.tcl`` on its ``6_final``
database): coefficient buffers west, context stores east.

Seen and not acted on
---------------------

- The gap between the global route's estimate and the extraction is still
  56 ps on the worst path. The setup repair at global route stopped at
  +1.1 ps and did not reach its 30 ps margin.
- 5% on-chip variation on a clock path of about 470 ps that the launch and
  capture do not share costs about 47 ps. The packer's flops hang on the
  register tree behind eight delay buffers, and the window's entries sit
  behind two clock gates, so the loop's launch and capture share little of the
  tree.
- A trial of the router alone on lane-sg2's routed database, with no change
  to it (``detailed_route -droute_end_iter 1``, four threads), read 2,348,
  3,777 and 5,334 markers at 30, 60 and 80 to 90% of its first round (24 to
  25 GB) and stopped after 31 minutes on the same DRT-1231 at
  ``u_window.u_bank1.g_entry[65].context_state[3]`` SE as the repair-mode ECO
  of lane-sg2. So the markers and the stop come from the router reading the
  routed lane again, not from the ECO's changes.

Window entries' clock: what a later capture would buy
-----------------------------------------------------

A scratch timing session (both corners, lane-ss's ``6_final`` database and
its extraction, the lane SDC with propagated clocks) split the registers into
the 2,592 flops of the window's entries (``u_window.u_bank*.g_entry*``) and
the 6,524 others. All 832 failing endpoints at SS are entry flops. Delaying
the entries' clock by a common amount would move these worst slacks:

.. list-table::
   :header-rows: 1

   * - Paths
     - Check, corner
     - Worst slack now (ps)
     - With a later capture
   * - others to entries
     - setup, SS
     - -40.4
     - gains the delay
   * - entries to others
     - setup, SS
     - +61.2 (``u_window.cost_next[16]``)
     - loses it
   * - entries to entries
     - setup, SS
     - +37.1
     - unchanged
   * - others to entries
     - hold, FF
     - +12.8 (``u_window.u_bank1.g_entry[13].context_state[1]`` D)
     - loses it
   * - others to entries
     - hold, SS
     - +31.1
     - loses it
   * - entries to others
     - hold, FF
     - +8.2
     - gains it

A delay of about 45 ps on the entries' branch of the tree would leave setup
at about +5 ps into the entries and +16 ps out of them, but the hold paths into the entries with less
than about 45 ps at FF would need hold buffers. This was not tried: it is a
change of the tree stage, and the lane's route after it takes about two hours
that the top's build against lane-ss needed in this session.

ECO stage on lane-ss (run eco-ss)
---------------------------------

``make build/eco/cre_lane/5_4_abort.odb`` at commit 7f47aad, four threads,
on lane-ss's routed database (``5_3_eco.odb``), with the patched RTL's
synthesis kept from the earlier ECO runs (its inputs unchanged)::

    eco abort: 1466 cells added, 32 of them scan flops
    eco abort: 1466 cells added, 0 moved, 0 removed
    eco abort: 18290 nets to route again, 16824 of them had wires

The cone search's rectified patch (489 gates, 32 flops) failed its proof at
``u_result.head_partial`` in all eight rounds, as on the earlier base, so the
stage took the copied cones (1,434 gates, 32 flops; 1,848 of 1,848 endpoints
proved equal by the stage's own check). The stage took 1,325 s for the cone
search. Its route (``5_5_abort_route``) was not run: 18,290 nets, about a
fifth of the lane, lose their wires, and the router's memory (25 GB or more
at four threads on this lane) did not fit beside the top's build.

ECO route on lane-ss (run eco-ss, continued)
-------------------------------------------

``make build/eco/cre_lane/5_5_abort_route.odb`` at the flow of commit
f4f6a9b, four threads, which runs the router to its own end (the base's route
is clean) and meets DRT-1231 by the nets of the pin's cell. The abort stage
was run again first, since its settings changed, and gave the same result
(1,466 cells added, 0 moved, 18,290 nets without wires, 1,391 s before; 1,070
s for the cone search now). The route stage took the guides off 69,696 routed
nets, so that the router works only on the 17,893 open nets and the nets
within 1 um of a new cell, and the router did not stop on DRT-1231:

.. list-table::
   :header-rows: 1

   * - Round
     - Time
     - Markers after it
     - Memory
   * - 0 (first, incremental)
     - 59 min
     - 29,102
     - 25.4 GB peak
   * - 1
     - 69 min
     - 6,928
     - 25.9 GB
   * - 2
     - stopped at half of the round, 25 min in
     - 6,760 at that point
     - 24.8 GB

The route was stopped there, after 2 h 35 min, to give its memory to the top's
sign-off run: beside the route, that run twice took the machine's free memory
under a watchdog's floor (2.5 GB at eight jobs, 1.5 GB at four), which ended
it. No ECO lane database was written, so
the ECO lane's final stage, views and sign-off, and the ECO top, were not run.
The nets whose guides were taken off cannot move, so every marker between
them and a rerouted net has to be met by the rerouted net alone; whether the
route converges was not learnt.

Trial: the window's banks clocked late (run lane-us)
----------------------------------------------------

The tree stage of lane-ss again, from its ``3_place`` database, in a scratch
folder with a copy of ``flow/scripts/cts.tcl`` that, after the port
registers are balanced, puts a chain of BUFx4 ahead of the clock pin of each of
the window's three bank gates (``u_window.u_gate_bank*.u_icg``), four threads,
beside the top's route. Each BUFx4 there took 25.5 ps at SS on the placement
estimate, so three of them clocked the banks 76.5 ps later, more than the
+61.2 ps of the entries' outgoing paths, and that try was stopped. With two:

.. list-table::
   :header-rows: 1

   * - Tree stage, SS, placement estimate
     - lane-ss
     - lane-us (banks 51.0 ps later)
   * - setup before repair (ps)
     - -57.2
     - -36.4
   * - hold before repair (ps)
     - -69.6
     - -88.5
   * - hold buffers inserted
     - 70
     - 2,961
   * - setup after repair (ps)
     - -4.8
     - -1.6
   * - hold after repair (ps)
     - -12.2
     - -21.1
   * - cell area (um2)
     - 14,445
     - 14,408

The later capture cost about 2,900 more hold buffers at the tree stage and
left hold 9 ps worse. Which hold paths took the buffers was not read; scan
links that enter an entry from a register outside the entries are short paths
of the kind that a later capture shortens. Its global route
was stopped before its end to leave the machine to the top's sign-off run, so
the trial was not judged at global route and the change is not in the flow.
