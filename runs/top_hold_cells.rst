Top hold repair with the platform's hold cells (trials top-fv and top-hb)
=========================================================================

Why: the 722 router markers of clean-2's first top ECO round
-------------------------------------------------------------

The first ECO round of run clean-2's top (``runs/clean_signoff.rst``) ended
with 722 router markers, where top-ks's ended with none. Read from its
marker report (``reports/5_3_eco_drc.rpt`` of that build) with a short
script:

- 430 of the 722 are on M2 and 196 name VDD or VSS; 139 are shorts, 234
  end-of-line keep-outs and 231 spacing markers.
- 211 lie in one window of 15 by 12 um, x 250 to 265 um and y 200 to
  212 um, at the north edge of the spine under lane 5; the two nets with the
  most markers there (44 and 36) are the A1 and B2 inputs of 58 AO221x1
  cells in that window.
- That window holds 1,298 cells with 124 um2 of cell area in its 180 um2,
  1,031 of them BUFx2 hold buffers (``hold*``). Following each chain from
  its head: 173 chains of 5 to 7 buffers end there, 99 of them on the D
  inputs of ``u_collector.west_data_q`` and most of the rest on the
  collector's AO22/AO221 select cells, and they start on u_lane5's
  ``res_data`` outputs.
- In 10 um bins over the whole top, the densest bin of clean-2's first ECO
  database holds 81% cell area with 525 hold buffers, (260, 200) um; the
  densest of top-ks's holds 74%.

One of those paths, timed in OpenROAD on that database with the top's SDC,
the tree-stage lane views and the round's own extraction, at FF: u_lane1's
clock pin at 176.8 ps, ``res_data[41]`` at 377.2 ps (200.3 ps from the
view), then three logic cells and seven BUFx2 to
``u_collector.west_data_q[41]``, whose clock arrives at 487.7 ps through
the leaf, a clock gate and two more buffers; hold slack +24.1 ps after the
repair. The routed lane's view gives 280.8 ps for the same output, and its
shortest clock insertion delay is 194.1 ps at FF against 109.3 ps in the
tree stage's view (328.0 against 184.3 ps at SS), so the tree-stage views
make the lane's outputs and clock look 80 to 145 ps earlier than the routed
lane's.

Hold repair in the top used BUFx2 alone; the lane's hold repair uses the
platform's hold cells (HB1xp67 to HB4xp67), which on the tree-stage lane of
run lane-spread took 2,585 cells where BUFx2 alone took 4,841. On clean-2's
clock-stage database, the hold chains end on 1,233 scan inputs, 881 D
inputs and 1,544 logic inputs, and of their heads 1,648 are driven by spine
flops (SDFHx1 QN) and 331 by lane result outputs.

Trials
------

Both trials ran `make <build>/cre_top/5_1_grt.odb` in worktrees of
commit 8ed7a9c with ``CRE_LANE_ABSTRACT_DB`` and ``CRE_LANE_FINAL_DB``
set to clean-2's routed lane (``6_final.odb``), so that both read the
routed lane's views from synthesis on, at four threads:

- top-fv: the flow as committed (hold repair with BUFx2 alone);
- top-hb: the same, with ``REPAIR_HOLD_CELLS`` (HB1xp67 to HB4xp67 at
  LVT) allowed for hold repair alone in the clock-tree, clock and global
  route stages (and ``ECO_HOLD_CELLS`` for the ECO rounds), as the lane
  does.

Hold cells inserted by stage, and the result at global route (the flow's
own timer at SS in func, after the stage's repair; densest 10 um bin of
cell area outside the lanes):

.. list-table::
   :header-rows: 1

   * - Run
     - lane views
     - clock tree
     - clock stage
     - global route
     - all
     - setup (ps)
     - hold (ps)
     - overflow
     - densest bin
   * - clean-2
     - tree stage
     - 6,144
     - 1,604
     - 68
     - 7,816
     - -132.2
     - +3.9
     - 0
     - 81%, (260, 200) um
   * - top-ks
     - lane-k's tree stage
     - 5,567
     - 912
     - 143
     - 6,622
     - -84.2
     - +3.8
     - 0
     - 74%, (10, 170) um
   * - top-fv
     - clean-2 routed
     - 7,270
     - 1,439
     - 721
     - 9,430
     - -87.4
     - -0.8
     - 0
     - 88%, (10, 170) um
   * - top-hb
     - clean-2 routed
     - 3,185
     - 315
     - 341
     - 3,841
     - -66.7
     - +1.9
     - 0
     - 77%, (440, 190) um

With the same views, the hold cells take 59% fewer cells for hold at
global route, the densest bin 11 points lower, and setup 20.7 ps better.
Reading the routed lane's views from the start did not lower the hold
count (top-fv against clean-2): most hold chains are between spine flops.

The flow now allows the hold cells in the top (``flow/cre_top/config.mk``,
``flow/scripts/top_clock_ports.tcl``). The top still reads the lane's
tree-stage views up to its first ECO round.

Detailed route of top-hb
------------------------

Top-hb's detailed route (``make <build>/cre_top/5_2_route.odb`` at eight
threads, so its figures need not repeat at the flow's four) took 2,635 s
with a peak of 14.2 GB and left no router marker after its fourth
iteration (8,168, 1,387, 960, 33, 0 markers). Clean-2's took 4,612 s beside
the lane's route (9,560 to 0 in nine iterations) and top-ks's 2,961 s
(8,346 to 0 in five).

Top-hb's ECO rounds ran after clean-2's sign-off runs, also at eight
threads (``make <build>/cre_top/5_4_eco_late.odb``):

- First round (2,448 s): before its repair -60.3 ps setup and -6.8 ps hold
  on the route's extraction; its repair resized 186 cells and inserted 11
  hold cells (166 cells new or resized at the end), routed 6,741 nets again, and its route
  went from 8,798 markers to 0 in seven iterations, with no DRT-1231. On its
  own extraction after the route it read -60.4 ps of setup (TNS -351.9 ps),
  +5.3 ps of hold and nine pins over their slew limits (six lane inputs over
  the views' 80 ps, three long-wire buffers over 320 ps). The worst setup
  path runs from ``u_bus_stage.out_data[255]`` to ``u_lane3/cand_data[255]``
  through a BUFx2 (``wire37770``) driving 38.7 fF at a 195 ps ramp, which
  the repair had timed on the wires before the route; this was not looked
  into further.
- Second round: before its repair -25.4 ps of setup and +5.3 ps of hold
  against the routed lane's views; 20 cells new or resized and 5 removed,
  1,933 nets routed again (2,804 and then 304 markers), then DRT-1231 on a
  pin without access, 1,627 more nets within 6 um unrouted, and the route
  began again (4,042 and then 587 markers); DRT-1231 stopped it again, the
  round took the wires off all 25,353 nets to route them from their guides,
  and it was stopped there, with the landing of this pass. It has no
  result.

No top with the hold cells has been built to its final stage or signed
off.
