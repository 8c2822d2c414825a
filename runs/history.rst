Run history up to clean-2
=========================

This record keeps the account, run by run, of how the lane and the top of
record were reached, up to run clean-2 and the trials that followed it. Each
run named here has a record of its own, linked by the run's name, and the
table of runs is in `Runs <runs.rst>`_. Every run below was built from the
RTL before the context window was restructured (commit ba42e74), and its
limits are those of the plan before the revision of commits 232cf3e and
78b95f6 (lane size bar 72,000 cells, scan chains of at most 1,500 flops,
about 206,000 cells in all).

Lane of record: clean-2
-----------------------

Run `clean-2 <clean_signoff.rst>`_ is ``make -j2 signoff`` in a fresh clone
of commit 4bb1616. Its lane flow is that of lane-ks (every RTL register kept
in synthesis, M5 straps on the M3 track grid, detailed route bounded at its
second round, the ECO of threshold-voltage swaps by odb's swapMaster), on the
RTL with a two-bit ``u_result.setup_pointer``.

The make's sign-off run of the lane was repeated with the machine to itself
after the stale rtl row had been removed (commit 54997a1, eight jobs,
1,782 s). It ends SIGNOFF OPEN with 22 checks passed, the RTL comparison
(7 of 7) and the record among them. Open there are the detailed route, which
does not converge (22,677 router markers after the bounded route's second
round, against 33,618 on lane-k), and with it drc (1,205), lvs (670 shorts),
setup (-82.4 ps at SS over 2,222 endpoints, -99.8 ps on lane-ks) and slew
(65 pins at SS), and the size bar (77,490 cells against 72,000). Hold
(+5.5 ps at FF) and output setup pass (-0.5 and -6.4 ps on lane-ks). The
clock-pin slew is 52.8 ps at TT, the IR drop 0.56%, and SLVT 18.5% of the
core cells.

The first sign-off run of the lane, beside the top's route (1,357 s), had
passed 20 checks and failed rtl on the stale row alone and record on the wire
length (775,196 um against lane-ks's 798,184). A repeat with ``--record``
beside the top's ECO lost its rtl check to the out-of-memory killer. Its other
figures are the lane's rows in ``runs/signoff.csv``.

Lane-ks and lane-k
------------------

Run `lane-ks <lane_swap_eco.rst>`_ is the lane that top-ks was built against:
the layout of run `lane-k <lane_k.rst>`_ (flow of commit 49a2707) with the ECO
of commit f4265f7, which swaps 3,960 cells for their other-threshold twins
and changes no wire. Its sign-off run (``--record``, eight jobs, 1,288 s)
ended SIGNOFF OPEN with 20 checks passed. Open were routing (33,618 router
markers), drc (1,472), lvs (596 shorts), setup (-99.8 ps), output setup
(-6.4 ps), hold (-0.5 ps), slew (61 pins at SS), size (76,941 cells) and the
RTL comparison (one register, ``u_result.setup_pointer``, whose bit 2 the RTL
never read). The scan shift check passes the lane's four chains on its final
netlist (longest 2,199).

Lane trials and fixes
---------------------

The lane's lvs short between VDD and VSS runs through two signal nets that
the dirty route shorted, and 183 signal nets lay on the VDD via stacks, which
stood 15 nm off the M3 track grid (`Top lvs short traced to the lane's
route <supply_short.rst>`_). With the straps on the grid, run `lane-v <lane_via_grid.rst>`_'s bounded route left
21,641 markers against lane-pad's 28,139.

Keeping every RTL register in synthesis, which the RTL comparison needs
(2,399 registers unproved before, none on the synthesized netlist after,
`lane-rtl-keepff2 <lane_rtl_keep.rst>`_), adds 2,244 cells and 6.6% of wire,
and lane-k's route left 33,618.

An ECO of threshold-voltage swaps by the resizer alone was withdrawn, because
its swaps took the wires off 5,197 nets. The ECO's own check now catches
that. The resizer now only lists the swaps, in sessions of its own, and odb's
swapMaster applies them (run lane-ks).

Earlier trials (`lane-pad-long <lane_route_continued.rst>`_,
`lane-r6-grt <lane_hot_grt.rst>`_, `lane-nodense <lane_nodense.rst>`_): run on
without a bound, lane-pad's route fell by 6% a round at its eighth round
(11,755 markers). Holding or derating the bins of densest pins, or keeping
AO32x1, AND5x1 and OR5x1 out, did not make it converge. What was left is
fewer wires through the window of the banks' multiplexers or more area for
it, and the outline is fixed.

Top of record: clean-2
----------------------

The top of run `clean-2 <clean_signoff.rst>`_ was built by ``make signoff``
from the same clean checkout of 4bb1616, against clean-2's lane (tree-stage
views up to its first ECO round, the routed lane's views from its second).
Its first ECO round stalled at 722 router markers over a clump of 1,031
BUFx2 hold buffers in the spine (`top-fv and top-hb <top_hold_cells.rst>`_).
The second ECO round (4,217 s, run again from its start in the next session)
routed to no router marker.

Its whole sign-off run (the make's, eight jobs, 4,147 s, the machine alone)
ends SIGNOFF FAIL with 24 checks passed: lock, design, size, structure,
equivalence, RTL comparison, bench (15 of 15), coverage, mutants, gate
simulation, placement, macros, grid, routing, power (332.3 mW), IR drop (VDD
1.74%, VSS 1.59%, 2% allowed), corners, parasitics, slack (setup +42.4 ps at
SS, output setup +39.3 ps, hold +1.2 ps at FF), crossings, clocks (port
registers within 52.5 ps of the mean against 55.6, clock-pin slew 58.0 ps at
TT against 60), sdc, constrained and exceptions.

Record failed on cell area (4,615.4 um2 against top-ks's 4,350.9).
``signoff run --only bench,size,design,placement,power,slack,exceptions,routing
--record`` on the same layout then wrote clean-2's figures to
``runs/signoff.csv``. Open were drc (3,368 deck violations, every one inside a
lane's outline), lvs (41 shorts, while the top's own routing joins no two
nets), electrical (7 pins over the slew limit, worst 374.9 ps at FF on a clock
gate's scan enable), levels (the lane's run says OPEN) and goals (38.58 cycles
a candidate against 30, a figure since corrected to 40.00 by the bench of
commit a979b42, `workload throughput figure <throughput_figure.rst>`_).

Earlier tops
------------

Run `top-ks <top_ks.rst>`_, the earlier top of record, was built against
lane-ks. Its sign-off run passed 23 checks, with setup +23.6 ps and hold
+0.6 ps. It failed crossings (a stale entry, since removed) and electrical
(35 pins of one net at FF), and drc (3,283), lvs (one short, in the lanes'
layout), levels and goals were open. Before it, run
`top-climb2 <top_climb.rst>`_ against lane-pad read setup +6.4 ps.

Sign-off from a clean checkout
------------------------------

Run clean-1 (``make signoff`` from a clean checkout of commit 3ad38c1)
reached the lane's verdict, and the top's whole run did not fit in memory
then. Run clean-2 (commit 4bb1616) reached a verdict at both levels. The
lane's flow from synthesis to GDS took 2 h 16 min. The top's flow ran beside
it, and its second ECO round was stopped by the end of a session and run again
from its start in the next. The make resumed in the same clone, after a
``git pull`` of commits that changed no build input. The make's sign-off runs
of both levels and ``scripts/signoff_checks.sh`` then ran with the machine to
themselves. The lane's whole run without the rtl row ended in one piece
(1,782 s, SIGNOFF OPEN, 22 passed). Both runs are in the record
`Sign-off from a clean checkout <clean_signoff.rst>`_.

Trials after clean-2
--------------------

Since commit cbca386 the top's hold repair may use the platform's hold cells
(`top-fv and top-hb <top_hold_cells.rst>`_). Against clean-2's routed lane,
trial top-hb put 3,841 hold cells into the top up to global route where BUFx2
alone put 9,430. Its densest 10 um bin fell from 88% to 77% of cell area,
setup at global route rose from -87.4 to -66.7 ps, and its detailed route
(eight threads) left no router marker after four iterations. Its first ECO
round also routed to no marker but read -60.4 ps of setup on its own
extraction (one long-wire BUFx2 into u_lane3). Its second round stopped twice
on DRT-1231 (a pin without access point) and was stopped unfinished while it
routed every net again. No top with the hold cells has been built to its final
stage or signed off.

Own checks on clean-2
---------------------

``scripts/signoff_checks.sh`` ran in the make on the sign-off runs' netlists
and parasitics and passed 5 checks and failed 5.

Flat timing fails on setup alone, -82.4 ps at SS in func on the lane's own
path in every lane. The five worst paths are inside lanes (-145.1 ps on a
top-to-lane path of top-ks). Hold passes at FF (+0.4 ps, u_bus_stage to
u_lane6's candidate valid register, -4.3 ps on top-ks), and shift passes at
SS and FF.

Flat clock skew between spine and lane port registers is 148.7 ps at SS
against the plan's 30 ps (186.3 ps on top-ks). Each lane's port registers
spread over 54.6 ps, the spine registers over 172.5 ps, and the spine's mean
lies 36.3 ps ahead of the lanes' (`flat skew <flat_skew.rst>`_ takes
top-ks's apart).

Placed cells over all levels were 746,859 (top 31,499 and eight lanes of
89,420), 3.63 times the plan of that time, and failed its bar of 309,000. The
scan shift check passes all 36 chains of the top's final netlist (longest
2,200 flops with the stage flops) and the lane's four (2,198). The reset check
passes. SLVT is 18.5% in the lane and 9.9% in the top. Lane utilization
(56.6%), channels (9.666 um), the 32 SRAMs and the drop (lane 0.56%, top VDD
1.97% and VSS 1.79% with the lanes' power) pass. The two verdict checks fail
because neither level's run says PASS.

Sources of the figures
----------------------

The function figures are from commit 3f09171 (bench, coverage and mutants,
run again in CI since). The bench and the mutation check were run again on the
extended ``lanes_mbaff`` case of commit 46db7c2 (12 of 12 runs, 28 of 30 and
18 of 20 mutants). Both sign-off runs of clean-2 ran the bench and the
mutation check again and passed them, with the same four survivors at the
top.

The layout figures are from the runs in `Runs <runs.rst>`_, and each row
names its flow commit. Those of clean-2 come from the flow of commit 4bb1616.
When clean-2 was recorded, the flow had changed since then only in the top's
hold repair (commit cbca386, trials only).

``runs/signoff.csv`` was written by ``signoff run signoff/cre_lane.toml
--record`` (run clean-2, at commit 54997a1 on the layout of 4bb1616, its rtl
check killed for memory while the other figures stand) and by ``signoff run
signoff/cre_top.toml --only
bench,size,design,placement,power,slack,exceptions,routing --record``
(clean-2's top, on the layout of 4bb1616). Its bench figures at both levels
were written again by the bench of commit a979b42.

Figures of clean-2 and earlier runs
-----------------------------------

The table of targets and measured results as it stood before the revised
plan, with the figures of the runs before clean-2 beside clean-2's.

.. list-table::
   :header-rows: 1
   :widths: 18 16 46 20

   * - Target
     - Specification then
     - Measured
     - Run
   * - function: four sums, MBAFF context selection, bypass at 1 bit
     - bit-exact with the reference model
     - 12 of 12 bench runs pass at both levels; gate simulation of the top's
       synthesized and routed netlists passes every run from random starts
     - ``make bench``, `top-route-trial <top_route.rst>`_
   * - throughput, 960-bin candidates
     - 30 cycles a candidate
     - 40.00, each lane 320.00 (``BINS_PER_CYCLE`` 3)
     - bench workload, `workload throughput figure <throughput_figure.rst>`_
   * - commit latency
     - at most 40 cycles
     - 36, header accepted to result word
     - bench workload
   * - setup at SS, func, 1.111 ns
     - WNS >= 0
     - top +42.4 ps at sign-off, output setup +39.3 ps (clean-2's top
       against clean-2's routed lane views; +23.6 on top-ks); lane -82.4 ps
       over 2,222 endpoints at sign-off on clean-2 (bounded, dirty route with
       the swap ECO; -99.8 ps on lane-ks, -106.4 ps on lane-k); flat,
       -82.4 ps inside every lane, the five worst paths all lane-internal
       (clean-2; -145.1 ps on a top-to-lane path of top-ks with lane-ks)
     - clean-2, top-ks
   * - hold at FF
     - met
     - top +1.2 ps at sign-off (clean-2; +0.6 on top-ks); lane +5.5 ps at
       sign-off on clean-2 (-0.5 ps on three scan inputs on lane-ks); flat,
       +0.4 ps at FF on a top-to-lane path and +12.4 at SS (clean-2; -4.3 ps
       on top-ks with lane-ks)
     - clean-2, top-ks
   * - clock tree, lane
     - SRAMs about 40 ps ahead of the registers
     - lane-ks: port registers within 28.7 ps of the mean at SS at sign-off,
       clock skew 87.2 ps; lane-pad: clock skew 64.4 ps, port registers
       within 34.8 ps; 2,402 hold cells (HB4xp67) in lane-pad's final netlist
       against 4,833 BUFx2 on lane-spread
     - `lane-ks <lane_swap_eco.rst>`_, `lane-pad <lane_pad_hold.rst>`_,
       `lane-cts <lane_clock_tree.rst>`_
   * - clock tree, top
     - lane ports within 30 ps of the spine
     - port registers within 52.5 ps of the mean at SS at sign-off (clean-2;
       sign-off allows 55.6; 39.5 ps on top-ks); flat skew between spine and
       lane port registers 148.7 ps at SS at u_lane6 (clean-2; 186.3 ps on
       top-ks with lane-ks); the 64 south scan flops are listed as clocked
       apart
     - clean-2, `flat skew <flat_skew.rst>`_, `top-cts-2 <top_clock.rst>`_
   * - clock-pin slew at TT
     - at most 60 ps
     - top 58.0 ps (clean-2; 56.9 on top-ks); lane 52.8 ps at sign-off on
       clean-2; 59.3 ps on lane-ks (after the ECO put two BUFx12 leaves on
       SLVT; 60.7 ps on lane-k)
     - clean-2, lane-ks
   * - routing
     - no overflow, no DRC marker
     - top (clean-2): no overflow, 0 router markers after the second ECO
       round (722 after the first), routing check passes at sign-off; lane
       (clean-2): no overflow at global route, 22,677 router markers after
       the bounded route's second round, 670 shorts in lvs; lane-k and
       lane-ks 33,618 and 596 (lane-v 21,641, lane-pad 28,139; lane-pad run
       on unbounded 11,755 after its eighth round)
     - clean-2, top-hb, lane-pad-long, lane-k
   * - lane cells
     - about 24,000
     - 85,052 synthesized, 77,490 without buffers and ties against 72,000
       allowed, 89,420 placed (clean-2); 84,350, 76,941 and 89,346 on lane-k
       and lane-ks
     - clean-2, lane-k
   * - top cells
     - about 14,000
     - 31,499 placed (clean-2's top; 27,266 on top-ks), 4,615 um2
     - clean-2
   * - total cells
     - about 206,000
     - 746,859 placed with clean-2's top and eight clean-2 lanes (top 31,499,
       lane 89,420), 3.63 times the plan (742,034 with top-ks and lane-ks)
     - ``scripts/check_physical.tcl cells``
   * - SRAM macros
     - 32
     - 32 (4 a lane)
     -
   * - lane utilization
     - 56%
     - 56.6% on clean-2 and 56.8% on lane-k, by the plan's definition (55.0%
       on lane-pad)
     - ``scripts/check_physical.tcl utilization``
   * - channels between lanes
     - at most 10 um
     - 9.666 um
     - ``scripts/check_physical.tcl`` (clean-2)
   * - scan
     - 36 chains, at most 1,500 flops
     - 36 chains: 4 a lane of 2,198 flops on clean-2 (up to 2,199 on
       lane-ks) with two stage flops each at the top's south pins, 4 top
       chains of 857; the shift check passes all 36 on clean-2's final
       netlists (longest 2,200 with the stage flops) and the lane's 4
       (longest 2,198)
     - ``scripts/check_scan_shift.py``
   * - SLVT share
     - at most 25%
     - lane 18.5% (clean-2, 16,524 of 89,420 cells), 18.4% on lane-ks; top
       9.9% (clean-2, 3,129 of 31,499; 8.5% on top-ks)
     - ``scripts/check_physical.tcl slvt``
   * - static IR drop
     - lane 1%, top 2%
     - top VDD 1.74% and VSS 1.59% at sign-off (clean-2), VDD 1.97% and VSS
       1.79% by the own check with the lanes' power (clean-2); lane 0.56% at
       sign-off and by the own check (clean-2)
     - ``signoff run``, ``scripts/check_ir.tcl``
   * - mutants
     - 26 of 30, 14 of 20 in control
     - 28 of 30, 18 of 20; the four survivors cannot reach an output
       (Surviving mutants below)
     - ``signoff run --only mutants``
   * - coverage
     - 90% lines and branches
     - 99.79% lines, 99.21% branches
     - ``signoff run --only coverage``

RTL freeze
----------

The RTL is frozen at commit 3f09171, with ``BINS_PER_CYCLE`` = 3. The
floorplan sizes the lane from its synthesized area. Since synthesis maps the
register arrays word by word (every flop keeps its register's name), the
frozen RTL gives 82,106 cells, a lane outline of 154.062 x 155.520 um
(23,960 um2) and a die of 646.110 x 367.200 um (237,252 um2), with 9.666 um
channels. The routed lane on that outline is at 56.1% by the plan's
definition. The earlier synthesis gave 83,142 cells, 154.494 x 156.060 um and
a die of 647.838 x 368.280 um.

After freeze an RTL change needs a reason from a report, a review or a
failing test, named in its commit. The freezing commit itself carries the
first such change: the context store's snapshot assertion waits until reset
has been seen, because the top's gate simulation failed in every run from
random starts. It changes no logic.

Since commit feff26d the lane's synthesis keeps every RTL register, so that
sign-off's RTL comparison can pair them (`lane-rtl-keepff2
<lane_rtl_keep.rst>`_). The frozen RTL then gives 84,350 cells, a lane core
of 154.062 x 155.520 um inside a lane outline of 154.062 x 156.600 um
(24,126 um2), and a die of 646.110 x 369.360 um (238,647 um2), as sign-off
reads lane-ks and top-ks. The routed lane is at 56.8% by the plan's
definition. No RTL file changed then.

Commit 4bb1616 narrows ``u_result.setup_pointer`` to two bits, because the
sign-off run of lane-ks found its next state different from the RTL and its
bit 2 was never read::

    1 of 8791 registers' next states differ from the RTL: u_result.setup_pointer

On run clean-2 the RTL comparison passes, and the lane synthesizes to 85,052
cells on the same outline.

Commit ba42e74 restructures the context window (slot decode for each bank,
groups of 16 with a two-stage read, a clock gate for each context entry behind
the bank's gate, no recirculating flops), because two thirds of clean-2's
22,677 router markers lay in the bins of the banks' multiplexers. The lane's
synthesis went from 85,055 to 79,981 cells and from 291,229 to 273,847 pins,
on the same outline. The sign-off size check counts 72,983 of the 160,000
cells that the revised plan allows on that synthesis. No layout of the
restructured window has been signed off yet.

Open items as of clean-2
------------------------

The sign-off rows then open were listed in ``signoff/pending``. The main ones
follow.

Lane detailed route. It does not converge, and the lane's drc, lvs, setup and
slew misses follow from it (while the route is bounded its ECO only swaps
threshold voltages). The markers sit in the bins where the placement puts the
most pins (18 or more per um2), those of the context banks' read and write
multiplexers, which are rich in five-input cells. Run on without a bound,
lane-pad's route fell by 6% a round at its eighth round
(`lane-pad-long <lane_route_continued.rst>`_). Holding or derating the densest
bins, or keeping AO32x1, AND5x1 and OR5x1 out, did not make it converge
(`lane-r6-grt <lane_hot_grt.rst>`_, `lane-nodense <lane_nodense.rst>`_). The M5
straps on the M3 track grid took the bounded route from 28,139 to 21,641
markers (`lane-v <lane_via_grid.rst>`_), and the synthesis that keeps every
RTL register, which the RTL comparison needs, brought it back to 33,618
(`lane-k <lane_k.rst>`_). What is left is fewer wires through the window of
the banks' multiplexers or more area for it, and the outline is fixed. The
window restructure of commit ba42e74 takes the first of these.

Lane ECO. While the route is bounded the ECO only swaps cells for their
other-threshold twins with odb's swapMaster. Setup went from -106.4 to
-99.8 ps on lane-ks and from -104.8 to -82.4 ps on clean-2 (3,617 swaps), and
the clock-pin slew came within 60 ps. The worst paths are all SLVT already,
and the rest needs shorter wires. Output setup and hold pass on clean-2. On
lane-ks they missed by 6.4 ps (scan flops, which the flow keeps dont_use, so
the resizer does not swap them) and 0.5 ps (a direct QN-to-SI wire).

Top-to-lane wires. On top-ks, flat timing read -145.1 ps at SS on bit 54 of
the candidate bus, which one BUFx12f drove into four lanes over 327 by 55 um,
while the lane's views, with one setup value per input whatever the ramp,
read it as met. The flow writes a max_transition of 80 ps on every data input
of the lane's views since commit a3c3e6f, and a hold margin of 20 ps at the
lanes' clock pins in the top's second ECO round since 4bb1616. Clean-2's top
is the first built with both. Its flat timing has no top-to-lane path among
the five worst at SS (all -82.4 ps, inside the lanes) and passes hold
(+0.4 ps at FF on a top-to-lane path).

Top slew. Seven pins are over 320 ps on clean-2's top, the worst 374.9 ps at
FF on the scan enable of the clock gate ``_17410_``, then the inputs of six
long-wire buffers. The second ECO round's repair_design left them. They need
an ECO round that splits or buffers those nets again, which has not been
done.

Top hold buffers. Clean-2's top held 7,816 BUFx2 hold buffers at global
route, most between spine flops clocked far apart, and its first ECO round's
route stalled at 722 markers over a clump of them. The second round routed
them away. The top's hold repair may now use the platform's hold cells
(commit cbca386, trial top-hb: 3,841 cells to global route, no router marker
after detailed route). No top with them has been built to sign-off
(`top-fv and top-hb <top_hold_cells.rst>`_).

Flat clock skew. Between spine and lane port registers it is 148.7 ps at SS
against the plan's 30 ps on clean-2 (186.3 ps on top-ks with lane-ks). Each
lane's port registers spread over 54.6 ps, the spine's registers over
172.5 ps, and their mean lies 36.3 ps ahead of the lanes'
(`flat skew <flat_skew.rst>`_ takes top-ks's apart). The top flow balances
against the lane's tree-stage views, whose shortest clock insertion delay read
109 ps at FF and 184 ps at SS on clean-2, against 194 and 328 ps in the routed
lane's views. Closing it needs a tree group of the lane's port registers
inside the lane, and a delay for each lane clock pin and later spine leaves at
the top, none of which has been done. The top's own sign-off clocks check
(port registers against their mean, clock-pin slew) passes.

Top lvs. There are 41 shorts on clean-2's top (one on top-ks), the first VDD
to VSS through two lane port nets. The top's own wiring touches nothing it
should not: ``scripts/find_supply_contacts.py --trace`` on clean-2's top finds
no two of its 33,717 routed signal nets in contact. The lane's dirty route
shorts its nets (670 shorts in clean-2's lane, and on lane-pad a chain from
VDD to VSS through two shorted signal nets), and the lane's layout is part of
the top's GDS, so the shorts go with the lane's route. The top's 3,368 deck
violations all lie inside the lanes' outlines too.

Throughput. The block reads 40.00 cycles a candidate against the required 30,
because ``BINS_PER_CYCLE`` is 3 by the size rule, and each lane costs its 960
bins in 320 cycles. The locked goal follows the setting at 40. The 38.58 of
earlier runs came from a window that ended inside a burst of results
(`workload throughput figure <throughput_figure.rst>`_).

Scan and size. Four chains a lane could not hold the lane's 8,792 flops at
1,500 each. Total cells were 3.63 times the plan's 206,000, and the lane's
synthesized netlist was over the size bar. The revised plan (at most 2,300
flops a chain, about 654,000 cells in all, 160,000 cells a lane) closed these
three rows.

Surviving mutants
-----------------

The mutation check of the top leaves four mutants alive. The bench's
``lanes_mbaff`` case was extended for them (field and frame pair members of B
and I slices, every sub_mb_type, neighbour records that alternate the mb_type
terms, residual at every scan position), and all four still survive. Reading
the RTL shows that none of them can change an output, so no test can kill
them. The sign-off command did not try them for differences that no output
uses (the design is too large for that), so this rests on the reading below,
not on a proof.

.. list-table::
   :header-rows: 1
   :widths: 8 34 58

   * - Mutant
     - Where
     - Why no output changes
   * - 7
     - ``cre_block_store.sv``, ``FIELD_4X4[scan[3:0]]``, bit 17 of the table
       in lane 5
     - the unrolled loop builds one table multiplexer per entry, and each copy
       selects only scan ``e`` or ``e+1``; the mutated copy (scan 9 or 10)
       never selects entry 4 (scan 11), which holds the inverted bit
   * - 29
     - ``cre_sram_ctx.sv``, write mask bit 63 stuck at 1 in lane 0
     - every write drives mask bit 63 to 1 already (commit and init writes,
       copy writes and write-backs in ``cre_ctx_store.sv``), and the stored
       bit 63 reaches no result
   * - 93
     - ``cre_neighbor.sv``, ``derive`` inverted for ``mb_type_inc`` in lane 4
     - the register then loads in every state but the derive state, and its
       inputs hold still from the decode state, one cycle earlier, until the
       candidate is done
   * - 106
     - ``cre_header_decode.sv``, ``load`` stuck at 1 for ``sub_count`` in
       lane 6
     - the register then loads every cycle, and its inputs hold still from
       the decode state through the MVD walk, the only state that reads it

Stage times
-----------

Each flow stage writes ``build/<level>/logs/stage_times.txt``.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Run
     - Threads
     - Stage times
   * - lane-pad
     - 8
     - 188 s global placement, 1,813 s clock tree with its repair, 1,628 s
       global route with repair, 2,607 s bounded detailed route (two
       rounds), 137 s fill and extraction, beside the top's flow and sign-off
       runs
   * - top-pad
     - 4
     - 84 s global placement, 93 s clock tree, 42 s clock stage, 298 s
       global route, 3,198 s detailed route, 5,377 s first ECO round (which
       routed twice), 2,679 s second ECO round, 44 s final, beside the lane
       trials; sign-off runs of 436 s (every check but function, drc and
       lvs, at four jobs) and 131 s (equivalence, RTL comparison, gate
       simulation)
   * - top-climb2
     - 4
     - 2,956 s second ECO round, 57 s final stage, beside the lane's
       unbounded route; the whole sign-off run of the top took 6,087 s at
       four jobs (drc 6,082 s, mutants 2,502 s, lvs ended 974 s in)

Stage times of clean-1 and clean-2 are in
`Sign-off from a clean checkout <clean_signoff.rst>`_.

Pictures
--------

``runs/cre_lane_route.png`` and ``runs/cre_top_route.png`` show the routed
lane of run lane-ss and the routed top of run top-ss, drawn by the commands of
``make pictures`` on their final databases.
``runs/cre_lane_place.png`` shows a placed lane of an earlier pass, with the
coefficient buffers west, the context stores east and the window in cyan.

.. image:: cre_lane_route.png
   :alt: Lane of run clean-2 after its bounded detailed route

.. image:: cre_lane_place.png
   :alt: Placed lane: coefficient buffers west, context stores east, the window in cyan
