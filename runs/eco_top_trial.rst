Trial eco-top-1: the ECO top on clean-2's top
=============================================

Run ``eco-top-1`` builds the ECO revision's top with ``make eco-top`` from
clean-2's final top and the ECO lane of trial eco-abort-1, and runs the cheap
groups of ``signoff/cre_top_eco.toml`` on it. No lane of the present RTL has
been routed yet, so the trial proves the mechanics of the stage and the
configuration, not the figures of a revision of record.

Inputs
------

The inputs were copied into ``build/trial`` and read from there:

* ``base_top``: clean-2's ``cre_top`` final database, DEF, netlists, SPEF, SDC,
  synthesis netlist and its ``lane``, ``lane_final`` and ``views`` folders.
* ``eco_lane``: the ECO lane of trial eco-abort-1 (``6_final.odb``, ``.gds``,
  ``.v``, ``.spef``, ``.sdc`` and ``views``).
* ``build/eco/src``: the patched sources of that trial (commit 4bb1616 with
  the patch of commit 382c437), whose top modules equal the present ones.

The ECO lane was built on clean-2's lane itself: its base database has the
same MD5 sum as clean-2's ``cre_lane/6_final.odb``. Its LEF equals clean-2's
routed-lane LEF (``lane_final/cre_lane.lef``) byte for byte, so the outline
(154.062 x 156.600 um) and all 665 pins match. It differs from the LEF that
clean-2's top was placed with (``lane/cre_lane.lef``, from the lane's tree
database) only in its obstructions, which start at y = 0.481 um in place of
0.517 um on every layer.

Commands::

    make eco-top ECO_TOP_BASE=$PWD/build/trial/base_top \
        ECO_LANE_VIEWS=$PWD/build/trial/eco_lane/views ECO_LANE_GDS=$PWD/build/trial/eco_lane/6_final.gds
    signoff run signoff/cre_top_eco.toml -j 4 -D base=build/trial/base_top -D eco_lane=build/trial/eco_lane \
        --out build/signoff/cre_top_eco --only GROUPS

The sign-off command ran five times with these groups: lock, design, frozen,
placement, macros, grid and levels; bench, equiv, rtl, structure, corners,
parasitics, slack, clocks and goals; electrical, sdc, constrained, exceptions,
size and crossings; routing; electrical and levels again with the two new
pending rows. ``build/signoff/cre_lane_eco/report.json`` held the ECO lane's
run of trial eco-abort-1 (frozen and equiv only).

Stage
-----

The make took about 2 minutes on four threads: the final stage 42 s, the GDS
17 s and the three view sessions 44 s. The stage compared the abstracts and
read the DEF::

    eco top: lane abstract matches in size and 665 pins
    eco top: note: lane obstructions differ, ECO LVTN 0 481 154062 156600 against base LVTN 0 517 154062 156600
    eco top: 194997 instances, 33743 nets, 465 ports from 6_final.def

After a change of comments in the stage script its stamp ran the stage again
(43 s), and frozen and macros passed again on that database.

The top's database is not edited. Reading it through its DEF changes only
what the DEF does not carry: the 322,254 global-route guides and the two
global-connect rules of the base database are not in the ECO database, and the
supply pins of 31 long-wire and rebuffer cells, which the base database held
as ordinary connections of VDD and VSS, are special connections after the
read. Their nets are the same. The added obstruction band lies along the die
edge of each lane, and no wire or supply shape of the top on M1 to M7 lies in
it (a scan of the ECO top's DEF, margin 50 nm).

.. list-table:: ECO top against clean-2's top
   :header-rows: 1

   * - File
     - Against the base's
   * - ``6_final.v``, ``6_final.pwr.v``
     - the same lines in another order (and VDD, VSS first among the ports)
   * - ``6_final.def``
     - the same but for the 31 cells' supply connections above
   * - ``6_final.sdc``
     - equal
   * - ``6_final.spef``
     - the same total net capacitance (166.818 pF), with its name map in
       another order
   * - ``views/cre_top.lef``
     - the same pins and obstructions, pins in another order
   * - ``views/cre_top_*.lib``
     - 36 to 114 lines differ, through the ECO lane's arcs
   * - ``6_final.gds``
     - top cell equal (352,247 shapes, 631,656 instances), ``cre_lane`` is the
       ECO lane's (1,321,838 instances and 1,024,636 shapes, against the base
       lane's 1,422,070 and 1,124,346)

The final stage's own report reads the base's figures (setup +25.46 ps, hold
+1.16 ps, no TNS), because its worst paths are the top's own. At the lane
pins the ECO lane's views do change the slack. In the flow's own mode at SS,
the worst setup into a lane pin (``u_lane3/cand_data[193]``) reads +58.2 ps
against +92.4 ps with the base lane's views, and the worst setup from a lane
output +224.5 ps against +194.2 ps. The ECO lane's 5,581 changed nets carry
no wires, so these lane figures are optimistic and not sign-off figures.

Sign-off
--------

.. list-table:: ``signoff/cre_top_eco.toml`` on the trial
   :header-rows: 1

   * - Group
     - Result
   * - lock, design, placement, grid, macros
     - pass (die 238,647.19 um2)
   * - frozen
     - pass, 26 of 26 items (every kind and M1 to M9, V1 to V8): cells added,
       removed, resized and moved 0, nets rerouted 0
   * - bench
     - pass, 12 runs on the patched sources, 38.58 cycles a candidate, commit 36
   * - equiv, rtl, structure, size, crossings
     - pass; rtl proves the final netlist against the patched RTL
   * - corners, parasitics, slack, clocks
     - pass: setup +39.3 ps, hold +1.2 ps, port skew 52.5 ps, clock-pin slew
       58.0 ps at TT, all as in clean-2's run
   * - sdc, constrained, exceptions
     - pass
   * - goals
     - bench_cycles_per_candidate and bench_commit_cycles pass; die_area_um2
       was measured in the first run only, where it is within the goal
   * - electrical
     - fail, then open on its pending row: the base top's seven pins over
       320 ps (``_17410_/SE`` 374.9 ps at FF)
   * - levels
     - fail, then open on its pending row: the ECO lane's run (frozen and
       equiv only) judged no GDS
   * - routing
     - not run: the check passed 9.8 GB within half a minute and was ended,
       over the 8 GB that the trial had

Own checks
----------

The own checks were run one at a time on the flow's own files, since the
sign-off runs that ``scripts/signoff_checks.sh eco`` reads were partial. The
physical check of clean-2 was run again with the present script, and its other
figures are those of clean-2's own checks:

.. list-table::
   :header-rows: 1

   * - Check
     - clean-2
     - eco-top-1
   * - ``check_physical.tcl all`` (SLVT, utilization, channels, cells, macros)
     - 18 passed, 746,859 placed cells, lane at 56.6%
     - 18 passed, 748,947 placed cells, lane at 56.7%
   * - ``check_ir.tcl lane``, VDD and VSS (limit 1%)
     - 0.56%, 0.55% (47.4 mW)
     - 0.56%, 0.55% (47.5 mW)
   * - ``check_ir.tcl top`` with the lane's power, VDD and VSS (limit 2%)
     - 1.97%, 1.79%
     - 1.97%, 1.79%
   * - ``check_scan_shift.py cre_top`` (the flow's netlists of top and lane)
     - 36 chains, longest 2,200
     - 36 chains, longest 2,205, PASS in 153 s
   * - ``check_reset_x.sh`` on the patched RTL
     -
     - PASS, 72 cycles, no unknown control output
   * - ``check_eco_cells.tcl`` against clean-2's lane
     -
     - FAIL on 261 cells added (150 allowed), 0 moved, supply shapes unchanged

The drop check of the top first stopped on the base lane's typical view, which
its settings named (``cannot read file .../cre_top/lane/cre_lane_typical.lib``).
It now takes ``-lane_views``, and ``scripts/signoff_checks.sh eco`` gives it the
ECO lane's views.

Not run or unchecked
--------------------

- drc, lvs, routing, antenna, power, ir, gatesim, coverage, mutants, rebuilt,
  faults and record of the ECO top, and a whole run of either ECO level.
- ``scripts/signoff_checks.sh eco`` as a whole, the scan check of the lane
  alone, and flat timing and skew, whose sessions hold 10 to 14 GB.
- The ECO top on a lane of the present RTL, and with an ECO lane whose changed
  nets are routed in detail.
- ``make handoff`` and ``make signoff`` as whole targets. Their order and
  prerequisites were read from ``make -n``.
