Top on lane-pad, with the second ECO round's port margin and clock climb
========================================================================

Run ``top-pad``: the top placed, clocked and globally routed against the
tree-stage views of lane-pad (flow of commit 46b1f04), then routed, repaired
and finished with the flow of commit 7f7108d, four threads, beside the lane
trials of this pass. Its second ECO round (``5_4_eco_late``) reads the views
of lane-pad's routed database and, new in 7f7108d:

- a hold uncertainty of 12 ps on the eight lanes' clock pins, so that the
  lanes' input hold checks, and only those, keep the 11.4 ps by which flat
  timing read two top-to-lane holds worse than the views did (run top-late);
- ``climb_late_branches`` (``flow/scripts/clock_climb.tcl``): on the
  extracted layout, a clock gate whose port registers arrive more than 40 ps
  after the mean of all port registers takes its clock from higher up the
  tree, and a port register still more than 30 ps late moves to an earlier
  leaf of its own branch within 80 um.

The step's own lines::

    eco: hold uncertainty of 12 ps on 8 lane clock pins
    clock climb: 389 port registers, mean arrival 656.8 ps
    clock climb: _17403_ (128 port registers, 30.4 to 46.3 ps from the mean) now on clock_balance5_net22905, about 28.3 ps earlier
    clock climb: u_collector.u_output.moved_q$_SDFF_PN0_ from 43.5 to about 6.2 ps after the mean, on net27666
    clock climb: u_collector.u_output.res_valid$_SDFFE_PN0P_ from 44.3 to about 10.7 ps after the mean, on net27666
    clock climb: u_decoder.cand_ready$_SDFF_PN0_ from 106.1 to about -27.4 ps after the mean, on clock_balance11_net22911
    clock climb: u_decoder.in_valid_q$_SDFF_PN0_ from 107.2 to about -24.1 ps after the mean, on clock_balance11_net22911
    eco: 37 cells new or resized, 1 removed, 26459 held in place
    eco: 2204 nets to route again, 2134 of them had wires

The "about" figures are the step's estimate before the moved wires are
routed. Tried first on run top-late's final database (not written back), the
step took the port registers from -21.4 to +92.6 ps about the mean to -21.4
to +41.9 ps, by that estimate.

Route and ECO rounds
--------------------

The detailed route converged (8,344, 1,244, 923, 25, 4, 3, 3, 0 markers). The
first ECO round stopped once on a pin without access (DRT-1231), took the
wires off 5,311 more nets around the changed cells as the flow does, and
then ended its 64 rounds with 384 markers (162 metal spacing, 98 recheck, 53
end-of-line keep-out, 45 shorts), mostly on M2 and M3 beside the via stacks
that join the spine's M5 straps to its rails (x 240 to 340, y 160 to 200 um,
``u_collector.west_data_q[45]`` under one of them). The second round's route
cleared them with the rest (1,888, 244, 207, 4, 2, 0).

Stage figures (flow's own timer, SS):

================  ========  ========  =========  ==========
stage             WNS (ps)  TNS (ps)  hold (ps)  time (s)
================  ========  ========  =========  ==========
clock stage       -30.7     -30.7     +9.9       42
global route      -54.2     -391.7    +5.3       298
detailed route                                   3,198
ECO, before       -26.6     -54.5     -11.8
ECO, after        +12.1     0         +1.45      5,377
late ECO, after   -0.23     -0.23     +1.71      2,679
final             +15.6     0         +1.85      44
================  ========  ========  =========  ==========

Sign-off
--------

Two runs of the sign-off command with ``--only`` on the final database (the
whole run's lvs cannot end on this machine, see ``signoff/pending``):
``--only lock,design,size,structure,crossings,placement,macros,grid,routing,antenna,power,ir,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,levels,goals``
at four jobs (436 s), and ``--only equiv,rtl,gatesim`` (131 s). Its lines::

    PASS  equiv        6 of 6 items passed, 22 s
    PASS  rtl          6 of 6 items passed, 99 s
    PASS  gatesim      24 of 24 items passed, 131 s
    PASS  slack        30 of 30 items passed, 152 s
    PASS  routing      6 of 6 items passed, 354 s
    PASS  ir           2 of 2 items passed, 436 s
    OPEN  clocks       7 of 10 items passed, 246 s
        fail port_skew/func/SS/clk_core: 0.058221 ns (at most 0.05555), u_collector.u_order_fifo.entry_q[54]$_DFFE_PP_/CLK at 0.5726, mean 0.6308; 2 of 397 port registers over
        fail slew/func/TT: 87.958 ps (at most 60), u_decoder.in_valid_q$_SDFF_PN0_/CLK; 2 of 3492 pins over
    OPEN  levels       0 of 1 items passed, 0 s
        fail cre_lane: build/signoff/cre_lane/report.json says FAIL
    ERROR goals        0 of 2 items passed, 0 s
        error bench_commit_cycles: this run measured no figure bench_commit_cycles; ...
    figures: ... setup_slack_ns=0.008965 hold_slack_ns=0.001853 ...

and lock, design, size, structure, crossings, placement, macros, grid,
power, corners, parasitics, electrical, sdc, constrained and exceptions
pass; antenna is not applicable. ``goals`` needs the bench's figures, which
a run without the bench does not measure (the throughput goal is open
anyway). The drop is 1.72% (12.0 mV) against 2%.

The clock step took the output stage's port registers from 82.5 ps late
(top-late) to within the limit, but two registers of the order FIFO now lie
58.2 ps early against a mean that the step itself moved, and the two decoder
registers it moved (106 ps late on their own leaf) sit on a BUFx4 balance
buffer's net about 80 um away, with 88.0 ps of slew at TT. A query of the
first ECO round's database found no leaf of 8x drive within 60 um of them
arriving near the mean (the nearest: their own leaf at 761 ps, and delay-line
buffers at 289 to 516 ps). The step is to check drive and slew, move early
registers too, and buffer a register that no leaf serves; not done in this
pass.

Own checks on top-pad with lane-pad (``scripts/signoff_checks.sh``'s steps,
run one by one): the scan shift passes all 36 chains; SLVT 5.5% (top) and
15.0% (lane); channels 9.666 um; 32 SRAMs; placed cells 714,984 (fails, 3.47
times the plan); lane utilization 55.0% (fails); lane drop 0.55%; top drop (with the lanes'
power) VDD 1.90%, VSS 1.73%, against 2%.

Flat timing (``scripts/run_flat_sta.sh timing``, each level's sign-off
netlist and parasitics)::

    slow func:  setup -91.4 ps (inside every lane, TNS -960,554.6 ps), hold +7.6 ps
    slow shift: setup +4,378.2 ps, hold +26.6 ps
    fast func:  setup +180.9 ps, hold -0.4 ps (u_laneN/u_scanner.nonzero_acc[21]/SI, the lane's own miss, in every lane)
    fast shift: setup +4,628.3 ps, hold +4.0 ps

The two top-to-lane-5 port holds of run top-late (-6.3 and -3.2 ps flat) are
no longer among the five worst hold paths at FF.

Top lvs, tried again
--------------------

The sign-off command's lvs of the top, which in the previous pass passed
109 GB without a result, was run again alone on top-pad
(``--only lvs``, with a watch that would have stopped it at 36 GB). With
this version of the command it traces the lanes to their pins only::

    OPEN  lvs          6 of 7 items passed, 635 s
        fail shorts: 1 shorts: VDD to VSS
        note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
        note: traced to their pins, and not checked inside: cre_lane

Peak memory 9.2 GB. Opens (0 of 28,745 nets), ports (465 labelled), wells,
devices and the GDS against the database pass. The short is not located by
the report; lane-pad's own lvs has VDD-to-VSS shorts among its 608, which
the lanes' supply pins would carry into the top's nets.

Top drc
-------

``signoff run signoff/cre_top.toml -j 8 --only drc`` on top-pad, 3,061 s::

    OPEN  drc          3 of 15 items passed, 3061 s
        fail rule/M4.S.2: 1344 of 'Min. horizontal spacing between M4 : 40nm' at (222.85, 216.89) in cre_top, (222.87, 216.89) in cre_top, (386.59, 216.89) in cre_top and 1341 more
        fail rule/M5.S.2: 516 of 'Min. vertical spacing between M5 : 40nm' at (227.05, 216.14) in cre_top, ...
        note: the deck ran on 481 of the die's 2405 windows; --seed draws others
        note: 236034 markers lie in 17 rules that stock blocks break too, and are not judged

3,431 violations in 12 rules (M4.S.2 1,344, M5.S.2 516, M4.S.1 444,
M4.AUX.3 443, V4.S.1-2-3 421, V5.S.1-2-3 144, M6.S.2 56, V3.S.2 28, V3.W.1
13, V3.S.1 12, M5.AUX.3 8, M3.W.1 2), against 3,598 on top-late. The first
positions repeat exactly one lane pitch (163.74 um) apart, at lanes 5 and 6
by their port edge: they lie in the lane's own layout, whose bounded route
leaves markers there.
