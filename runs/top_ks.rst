Top run top-ks: the top built again against lane-ks
====================================================

Run ``top-ks``: ``make cre_top-final`` with the flow of commit f4265f7 (the
top's part as in f18b9b4, run top-climb2; the ECO script changed only in the
lane's swap mode, and was in place before the top's ECO stages), four threads, against the
lane of record: placed, clocked, routed and given its first ECO round against
lane-k's tree-stage views, then its second ECO round, final stage, GDS and
views against the routed lane's views, which the make wrote from lane-ks's
final database (the lane's ECO of commit f4265f7 ran in the same checkout
before the top reached that step). Then the top's whole sign-off run,
``signoff run signoff/cre_top.toml -j 8 --record`` (3,180 s, the machine to
itself), and the own checks. The top of record from this pass on.

Stage figures
-------------

Flow's own timer, SS, func.

================  ========  ==========  =========  ==========
stage             WNS (ps)  TNS (ps)    hold (ps)  time (s)
================  ========  ==========  =========  ==========
repair (placed)   +9.2      0                      21
tree              -16.5     -16.5       -1.2       186
clock stage       +0.2      0           +9.8       44
global route      -84.2     -1,472.9    +3.8       672
detailed route                                     2,961
ECO, before       -11.4     -34.2       -17.1
ECO, after        -23.8     -34.6       +4.0       3,114
late ECO, before  +21.1     0           +4.0
late ECO, after   +21.5     0           +0.6       2,314
final                                              42
================  ========  ==========  =========  ==========

The first ECO round times against the lane's tree-stage views; the late
round, on the routed lane's views, read +21.1 ps before its repair. Global
route had no overflow (23.9% of the resources used, M2 46.7%). The router's
own lines, detailed route and the two ECO rounds::

    [INFO DRT-0199]   Number of violations = 0.    (5_2_route, after 79 and 1)
    [INFO DRT-0199]   Number of violations = 0.    (5_3_eco)
    [INFO DRT-0199]   Number of violations = 0.    (5_4_eco_late, after 1,738, 223, 219, 3, 3)

Sign-off
--------

``SIGNOFF FAIL cre_top (not signed off): 23 passed; failed: crossings,
electrical; open: drc, lvs, levels, goals``.

- Passed: lock, size, placement, structure, design, grid, equivalence,
  parasitics, slack (setup +23.6 ps at SS, hold +0.6 ps at FF), corners,
  macros, bench (15 of 15), exceptions, constrained, clocks (port registers
  within 39.5 ps of the mean at SS against 55.6; clock-pin slew 56.9 ps at
  TT), gate simulation, sdc, power (334.5 mW), routing, coverage, RTL
  comparison, IR drop (1.75%), mutants.
- Failed, crossings: the static crossing entry for eight lane result bits
  (112, 113, 117 to 119, 125 to 127) matched nothing. Since the lane's
  synthesis keeps every register (commit feff26d), those bits leave the lane
  from registers whose inputs are tied low, the lane's view has a clock arc
  for them, and the top times them. The entry is removed (commit after this
  run); ``signoff run signoff/cre_top.toml --only crossings`` then passes
  (2 of 2 items).
- Failed, electrical: 35 pins over the 320 ps slew limit at FF only (worst
  335.4 ps), all on one net (net20189: a BUFx24 long-wire buffer, wire20193,
  drives the A1 inputs of OA21x2 cells); the late ECO round's own report read
  the same 335.4 ps after its repair_design. A pending row was written after
  the run; not repaired.
- Open: drc (3,283 deck violations, first positions inside lanes 5 and 1),
  lvs (one short, VDD to VSS to lane_res_data[132] to lane_res_data[260];
  ``scripts/find_supply_contacts.py`` on the top's database with the lane's
  supply shapes finds no contact through those nets, so it lies in the lanes'
  layout), levels (the lane's run says OPEN), goals (38.58 cycles a candidate
  against 30).

Own checks
----------

Run in the same checkout on the sign-off run's netlists and parasitics.

- Flat timing (``scripts/run_flat_sta.sh timing``, 833 s): FAIL. Setup
  -145.1 ps at SS in func on a top-to-lane path, then the lane's own -99.8 ps
  in every lane; hold -4.3 ps at FF on ``u_collector.lane_res_ack[6]`` to
  ``u_lane6``'s ``u_port.result_ack``, and -0.5 ps on the lane's own scan
  input path in every lane; shift passes at SS. The worst path::

      4   94.6   16.1   37.2 1212.8 v rebuffer30437/Y (BUFx12f_ASAP7_75t_SL)
      1    2.1   83.1  587.6 1800.4 v u_lane7/hold42022/Y (HB4xp67_ASAP7_75t_L)
      ...
                                -145.1   slack (VIOLATED)

  One BUFx12f drives bit 54 of the candidate bus into lanes 2, 3, 6 and 7
  over a net of 327 by 55 um; the lane's first cell behind the pin takes
  587.6 ps from that ramp. The top's timing through the lane's views reads
  the path as met (+23.6 ps overall at sign-off): a session with the flow's
  final database, the routed lane's slow view and the top's extraction reads
  a ramp of 920.9 ps at ``u_lane7/cand_data[54]`` and +80.8 ps of slack,
  with a library setup time of 201.8 ps; the view's setup constraint on each
  input is a single value, and it sets no max_transition on the inputs, so
  neither the flow's repair nor the slew checks hold the lane pins. On top-climb2 with lane-pad no top path was among
  the five worst.
- Flat clock skew (``scripts/run_flat_sta.sh skew``): FAIL, 186.3 ps at SS
  at u_lane6 against 30 ps, in func and shift; each lane's own port
  registers spread over 51.8 ps.
- Physical (``scripts/check_physical.tcl all``): SLVT 18.4% in the lane
  (16,474 of 89,346 cells) and 8.5% in the top pass; lane utilization 56.8%
  passes; channels 9.666 um pass; 32 SRAMs pass; placed cells 742,034 (3.60
  times the plan) fail.
- Drop (``scripts/check_ir.tcl``): lane VDD 0.56%, VSS 0.55%; top VDD 1.98%,
  VSS 1.80%, with the lanes' power; both pass.
- Reset from unknown state (``scripts/check_reset_x.sh``): passes.
- Scan shift (``scripts/check_scan_shift.py``): the lane's four chains pass
  on lane-ks's final netlist (103 s), and all 36 chains of the top's final
  netlist with it pass (longest 2,201 flops with the stage flops, 147 s)::

      check_scan_shift: cre_top: 36 chains, longest 2201, 147 s
      check_scan_shift: PASS
