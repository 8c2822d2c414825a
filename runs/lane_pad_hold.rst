Lane padding, hold cells and layer derates
==========================================

Cause
-----

The bounded route of run ``lane-spread`` left 31,039 markers after its second
round, spread over the whole lane rather than in one window. A map of the
routed lane (5_2 database, 10 um bins) showed every bin with cells at 50 to
70% of its free area and 15 to 20 pins per um2, and the north-west port strip
up to 83% and 24.5 pins per um2, where the tree stage's hold buffers had
crowded in after placement. The flow's own tree stage had inserted 4,783 hold
buffers (4,833 BUFx2 in the final netlist), and 1,759 chains of them ended at
a scan input. The global route put 62% and 60% of the derated tracks of M2
and M3 to use, against 36%, 24% and 9% on M4 to M6, and M2 and M3 carried
most of the router's markers.

The router's markers also stood three times as thick (3,562 against about
1,100 a column) in the 0.27 um column under each pair of M5 straps, where the
M2-to-M5 via stacks cross M3 and M4 at every rail.

Fixes
-----

Three changes, each from one of these readings:

- Cells are padded by one site on each side in global placement, detailed
  placement and repair (``PLACE_PAD``, ``DETAIL_PAD``, ``REPAIR_PAD``).
- Hold repair may use the platform's hold cells (``REPAIR_HOLD_CELLS``,
  ``ECO_HOLD_CELLS``: HB1xp67 to HB4xp67), which its dont-use list bars
  with the other xp cells. They are allowed for the hold repair alone, so
  that setup repair never picks them. A trial on the tree-stage database of
  ``lane-spread`` repaired hold to the same 10 ps margin with 2,585 HB4xp67
  cells against 4,841 BUFx2, at the same setup slack (-61.5 ps) and 1.9%
  more area against 2.5%.
- The global route derates M2 by 0.30 and M3 by 0.25, and M4 to M6 by 0.05
  (``GRT_LAYER_ADJUSTMENTS``; 0.10 on every layer before), so that the
  layer assignment lifts wires from M2 and M3.

The grid's strap pitch was not changed in this run. The lane's drop is 0.56%
at sign-off against 1%, so a wider pitch, which lengthens the rails between
straps, is left for a later run.

Figures
-------

Run ``lane-pad`` (flow of this commit, eight threads, the same netlist and
outline as ``lane-spread``), slack at SS in the flow's own mode.

.. list-table::
   :header-rows: 1

   * - Stage
     - lane-spread
     - lane-pad
   * - global placement
     - 23 bins held, densest 20.4 pins per um2
     - no bin over 19.5 pins per um2 (densest 19.1), none held
   * - after placement repair
     - -3.7 ps, TNS -63 ps
     - -6.3 ps, TNS -39 ps
   * - hold cells at the tree stage (the repair's own line)
     - 4,783 BUFx2
     - 643
   * - hold cells in the final netlist (cells named hold*)
     - 4,833 BUFx2
     - 2,402 HB4xp67
   * - after the tree and its repair
     - -38.7 ps, TNS -15,103 ps, hold +8.4 ps, 14,599 um2
     - -8.1 ps, TNS -39 ps, hold +8.5 ps, 14,382 um2
   * - global route, derate 0.10 on M2 to M6
     - M2 60.3%, M3 59.6%, no overflow
     - M2 61.8%, M3 60.2%, M4 36.2%, M5 24.3%, M6 8.8%, no overflow;
       -20.3 ps, TNS -1,197 ps after repair
   * - detailed route at derate 0.10, round 0
     - 42,338 markers at 80% of the round
     - 46,437 markers at 80% of the round (stopped there)
   * - global route, derates 0.30, 0.25, 0.05
     -
     - M2 65.0%, M3 63.0%, M4 40.2%, M5 30.7%, M6 12.6% of the derated
       tracks (demand on M2 -17%, M3 -11%, M4 +21%, M5 +37%), no overflow
       after 3 extra rounds; -113.2 ps before repair, -24.5 ps, TNS -3,000 ps,
       hold +6.9 ps after it
   * - detailed route, round 0 (bound at round 1)
     - 63,059 markers
     - 50,106 markers
   * - detailed route, round 1
     - 31,039 markers
     - 28,139 markers
   * - final, on the extracted bounded route
     - -94.2 ps, TNS -129,974 ps, hold +3.9 ps
     - -91.3 ps, TNS -120,041 ps, hold -0.4 ps

The router's own lines::

    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 50106.
    [INFO DRT-0195] Start 1st optimization iteration.
    [INFO DRT-0199]   Number of violations = 28139.

Sign-off of lane-pad
--------------------

``signoff run signoff/cre_lane.toml -j 4 --record`` on the GDS and database of
lane-pad (1,959 s beside the top's flow) passed 20 checks and wrote
``runs/signoff.csv``; the record check then asked for its pending row to go.
Against the run of lane-spread earlier in this pass:

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-spread
     - lane-pad
   * - placed cells
     - 88,738
     - 86,061
   * - setup at SS
     - -94.2 ps, 2,298 endpoints
     - -91.3 ps, 2,269 endpoints
   * - hold at FF
     - met
     - -0.4 ps, one scan input
   * - lvs shorts
     - 823
     - 608
   * - drc (deck)
     - 1,025
     - 1,154
   * - pins over the slew limit at SS
     - 76
     - 90
   * - static drop
     - 0.56%
     - 0.56%
   * - clock skew, port skew
     - 82.3 ps, 37.0 ps
     - 64.4 ps, 34.8 ps

A trial that ran ``detailed_route`` again on the bounded route of lane-pad, for
up to twelve more rounds, did not move it: its rounds 0 and 1 both ended at
28,312 markers, and it was stopped. A route that goes on from a bounded one
therefore needs the router's own continuation, not a second call.

What is left
------------

The three changes gave the route about a tenth fewer markers and the tree
stage and global route far better setup, but the final slack on the dirty
route is where it was. The markers now gather in two places (10 um bins of
the round-1 report)::

    (110, 120) 2751   (120, 120) 2517   (110, 80) 1794   (100, 120) 1654
    (100, 80)  1341   (110, 70)  1235   (110, 130) 1045  (130, 120)  762

that is, x 100 to 130 um, y 110 to 140 um, north of the bank multiplexers'
window, and the window itself (x 100 to 120, y 60 to 90). The north-west port
strip no longer stands out. By layer M2 8,524, M3 6,954, M4 4,923, M5 1,953;
VSS and VDD are one side of 2,229. No bin passed the pin limit, so the
placement held none, and the two places are dense in wires rather than pins:
the next step is to hold bins by the global route's congestion there, or to
spread the context banks' registers and their read multiplexers.

The top was not built again on this lane in this pass.
