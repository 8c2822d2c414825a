=====================================
CABAC Rate Estimator Chip Integration
=====================================

The block that you place in the chip is ``cre_top``, a hardened ASAP7 macro
of 646.110 x 369.360 um (238,647 um2). It holds eight instances of the hardened
lane ``cre_lane`` in two rows of four, with the spine of top logic between the
rows. The block runs on one clock, ``clk_core``, at 900 MHz (1.111 ns). It takes
candidate packets on a 256-bit valid/ready stream at the west edge and returns
128-bit result words on a valid/ready stream at the east edge. Clock, reset
and scan enter at the south edge. The behaviour at the ports is given in the
CABAC Rate Estimator Interface, and the floorplan, clocking and power plan in
the CABAC Rate Estimator Specification.

The block is not signed off. Read Open items below before you take any view
into a chip database.

Pins
====

Every data input is registered directly behind its pin, and every output
comes from a flop. The one exception is ``res_ready``, which drives the load
enable of the result output register as well as one flop. The pins are placed
by ``flow/scripts/top_pins.tcl`` with the settings of
``flow/cre_top/config.mk``. The west and east pins lie on the two ends of the
spine. The spine is 55.080 um high, the die height less two lane outlines of
156.600 um and the 0.54 um core margins, so it runs from y 157.14 to
212.22 um. The three channels between the lane columns are 9.666 um wide, with
their centres at x 159.327, 323.055 and 486.783 um.

.. list-table:: Signal pins of ``cre_top`` (463 in all)
   :header-rows: 1
   :widths: 10 30 8 14 38

   * - Edge
     - Ports
     - Pins
     - Layer
     - Placement
   * - west
     - ``cand_ready``, ``cand_valid``, ``cand_data[255:0]``
     - 258
     - M4 and M6
     - Spread evenly over the free tracks of the spine's west end, at least
       3 tracks apart, with the bit number rising from south to north.
       ``cand_ready`` and the even data bits are on M4, ``cand_valid`` and the
       odd data bits on M6.
   * - east
     - ``res_ready``, ``res_valid``, ``res_data[127:0]``
     - 130
     - M4 and M6
     - As on the west edge, at the spine's east end. ``res_ready`` and the even
       data bits are on M4, ``res_valid`` and the odd bits on M6.
   * - south
     - ``clk_core``
     - 1
     - M7
     - The free track nearest the centre of the edge (x 323.055 um), at the
       mouth of the middle channel.
   * - south
     - ``rst_core_n``, ``scan_en``, ``scan_in[35:32]``,
       ``scan_out[35:32]``
     - 10
     - M7
     - The free tracks nearest the clock pin, at least 2 tracks apart.
   * - south
     - ``scan_in[31:0]``, ``scan_out[31:0]``
     - 64
     - M7
     - At the mouth of the channel nearest each lane's own scan pin. The west
       channel takes both ends of the chains of lanes 0 and 4 and the inputs of
       lanes 1 and 5. The middle channel takes the outputs of lanes 1 and 5 and
       the inputs of lanes 2 and 6. The east channel takes the outputs of lanes
       2 and 6 and both ends of the chains of lanes 3 and 7.

Track positions are taken only where no supply strap of the same layer runs,
so the exact coordinates are those of the LEF. Lane chain i uses
``scan_in[4i+3:4i]`` and ``scan_out[4i+3:4i]``, and the top's own chains use
bits 35 to 32.

The lane's pins are placed on its north edge on M5, in the order of the
specification's Floorplan section, with its supply pins on M6. The lane is
placed only inside ``cre_top``, so you need its views only to look into the
block.

Clock
=====

``clk_core`` is the only clock, and the block has no clock crossing. The top's
tree is built from the clock pin and balances the spine registers against each
lane's insertion delay, read from the lane's timing view. The planned M7 trunk
through the middle channel has not been built as a trunk of its own.

.. list-table:: Clock of run clean-2 (run record Sign-off from a clean checkout)
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Figure
   * - insertion delay from ``clk_core`` to the spine registers at SS
     - 598.8 to 771.3 ps, mean 666.6 ps
   * - insertion delay from ``clk_core`` to the lane port registers at SS
     - 641.4 to 750.2 ps, mean 702.9 ps
   * - port registers against their mean at SS (sign-off allows 55.6 ps),
       without the 64 scan stage flops, which that run exempted
     - within 52.5 ps
   * - clock-pin slew at TT (limit 60 ps)
     - 58.0 ps

The insertion delay was measured by the flat skew check on the sign-off
netlists and parasitics of clean-2's top and lane. It was not recorded at TT
or FF. The lane's own shortest insertion delay, from the routed lane's view of
clean-2, is 328.0 ps at SS and 194.1 ps at FF (run record Top hold repair with
the platform's hold cells).

Every port budget counts from the mean clock arrival at the block's registers,
not from the ``clk_core`` pin. You must therefore clock the mode-decision
engine and the cost comparator so that their registers take the edge at the
block's mean register arrival, or time the interface with the block's timing
views, whose arcs start at the ``clk_core`` pin and include the insertion
delay. The constraints take ``clk_core``, like every input, as driven by a
``BUFx4_ASAP7_75t_L``. A weaker driver on ``clk_core`` changes the insertion
delay and the clock-pin slew, and the block must then be timed again.

Reset
=====

``rst_core_n`` is active low and must reach the pin already synchronous to
``clk_core``, from the chip's reset controller. The block has no asynchronous
reset and no synchronizer of its own. The reset is registered at the south
edge and reaches every flop within 8 cycles. Hold it low for at least 16
cycles with ``clk_core`` running. ``cand_ready`` rises within 8 cycles after
the release, and the first beat that the block takes is a header. Reset does
not clear the SRAMs, so candidates return ``no_context`` until you have sent
a context initialization packet. The specification's Reset section gives the
behaviour cycle by cycle.

Scan
====

``scan_en`` must be 0 in the ``func`` mode. In the ``shift`` mode it is held
at 1, which also opens every clock gate, and the clock period is 10 ns. The
block has 36 chains, four in each lane and four in the top. Each lane chain
passes a stage flop beside its south pins on the input and on the output side.
The longest chain of clean-2's final netlist is 2,200 flops with these stage
flops. The scan flops (SDFH) have only an inverting output, so every stage of a
chain inverts, and your pattern generation must allow for it.

Timing budgets
==============

The constraints are ``flow/sdc/cre_top.sdc``. The environment variable
``SIGNOFF_MODE`` selects ``func`` or ``shift``, and without it the flow's own
mode applies (the ``func`` period with ``scan_en`` free). The file sources
``/opt/signoff/sdc.tcl``, the sign-off command's helper that finds the
register nearest the mean clock arrival, so it reads only where that command
is installed. Each budget is the part of the cycle that the outside takes. An
input delay is the time from the clock edge outside to the pin, and an output
delay is the time that the outside needs from the pin to its capturing edge.
Every minimum delay is 0.

.. list-table:: Port budgets by mode
   :header-rows: 1
   :widths: 12 12 40 18 18

   * - Mode
     - Period
     - Ports
     - Maximum delay
     - Output load
   * - ``func``
     - 1,111 ps
     - ``cand_valid``, ``cand_data`` (in), ``cand_ready`` (out)
     - 450 ps
     - 5 fF
   * - ``func``
     - 1,111 ps
     - ``res_ready`` (in), ``res_valid``, ``res_data`` (out)
     - 500 ps
     - 10 fF
   * - ``func``
     - 1,111 ps
     - ``rst_core_n``, ``scan_en``, ``scan_in`` (in), ``scan_out`` (out)
     - 555.5 ps (50%)
     - 5 fF
   * - ``shift``
     - 10,000 ps
     - every input and output
     - 5,000 ps (50%)
     - 5 fF

Both modes use a clock uncertainty of 35 ps for setup and 8 ps for hold, and
derates of 5% early and late on cells and nets. Setup is required at SS
(0.63 V, 100 C), and hold also at FF. The ``func`` constraints hold
``scan_en`` at 0. The ``shift`` constraints hold the SE pin of every scan flop
at 1 instead, so that the clock passes the clock gates and every chain link is
timed, and ``scan_en`` itself is timed to the gates' test enables. The 64
south scan stage flops are held to the sign-off limit on port registers
against their mean like every other port register.

In clean-2's sign-off run of the top, setup passed with +42.4 ps at SS in
``func``, output setup with +39.3 ps, and hold with +1.2 ps at FF.

Power
=====

The supplies are ``VDD`` and ``VSS``. Their pins are the M9 straps, and the
block uses M8 and M9 for power only. Each rail has M8 and M9 straps 1.6 um
wide on a 50 um pitch, interleaved with the other rail's, so that every bump
of a rail lands on a crossing of its own straps. The bumps stand on a 50 um
pitch for each rail. ``signoff/cre_top.power.toml`` lists the feed points,
91 for ``VDD`` from (37.932, 38.040) um and 104 for ``VSS`` from (12.932,
13.040) um, each on the 50 um grid. It is written from the grid by ``make
power-sources``. Below M8, M7 straps (0.544 um on a 5.4 um pitch) join the
lanes' M6 supply pins, and M5 and M6 straps feed the rails of the spine and
channels.

The static drop is limited to 3% of each rail. The drops of the two levels
add, so the lane is allowed 1% and the top 2%. The analysis takes 2 mW for
each active SRAM, 8 mW for each lane, so the figures below are estimates. It
feeds each rail at the points above, and any drop in the bumps and the package
comes on top of these figures.

.. list-table:: Static drop of run clean-2 (run record Sign-off from a clean checkout)
   :header-rows: 1
   :widths: 50 25 25

   * - Check
     - VDD
     - VSS
   * - lane, own check (limit 1%)
     - 0.56%
     - 0.55%
   * - top, sign-off run (limit 2%)
     - 1.74%
     - 1.59%
   * - top with the lanes' power, own check (limit 2%)
     - 1.97%
     - 1.79%

Hand-off views
==============

Two revisions are delivered, and the flow writes the views of both under
``build/``. The base revision is the design as frozen. The ECO revision adds
the abort packet and early termination (specification, Abort ECO) and changes
the lane alone, so its files lie under ``build/eco/``. Each final stage writes
the netlist, DEF, SPEF and SDC beside its database, and
``flow/scripts/views.tcl`` writes the LEF and one Liberty file for each corner,
each corner in a session of its own.

.. list-table:: Views of ``cre_lane``
   :header-rows: 1
   :widths: 12 12 38 38

   * - View
     - Corner
     - Base revision
     - ECO revision
   * - GDS
     - every corner
     - ``build/cre_lane/6_final.gds``
     - ``build/eco/cre_lane/6_final.gds``
   * - LEF
     - every corner
     - ``build/cre_top/lane_final/cre_lane.lef``
     - ``build/eco/cre_lane/views/cre_lane.lef``
   * - Liberty
     - SS
     - ``build/cre_top/lane_final/cre_lane_slow.lib``
     - ``build/eco/cre_lane/views/cre_lane_slow.lib``
   * - Liberty
     - TT
     - ``build/cre_top/lane_final/cre_lane_typical.lib``
     - ``build/eco/cre_lane/views/cre_lane_typical.lib``
   * - Liberty
     - FF
     - ``build/cre_top/lane_final/cre_lane_fast.lib``
     - ``build/eco/cre_lane/views/cre_lane_fast.lib``
   * - netlist
     - every corner
     - ``build/cre_lane/6_final.v``, ``6_final.pwr.v`` with supplies
     - ``build/eco/cre_lane/6_final.v``, ``6_final.pwr.v``
   * - DEF
     - every corner
     - ``build/cre_lane/6_final.def``
     - ``build/eco/cre_lane/6_final.def``
   * - SPEF
     - every corner
     - ``build/cre_lane/6_final.spef``
     - ``build/eco/cre_lane/6_final.spef``
   * - SDC
     - by mode
     - ``build/cre_lane/6_final.sdc``, ``flow/sdc/cre_lane.sdc``
     - ``build/eco/cre_lane/6_final.sdc``, ``flow/sdc/cre_lane.sdc``

.. list-table:: Views of ``cre_top``
   :header-rows: 1
   :widths: 12 12 38 38

   * - View
     - Corner
     - Base revision
     - ECO revision
   * - GDS
     - every corner
     - ``build/cre_top/6_final.gds``, base lanes merged
     - ``build/eco/cre_top/6_final.gds``, ECO lanes merged
   * - LEF
     - every corner
     - ``build/cre_top/views/cre_top.lef``
     - ``build/eco/cre_top/views/cre_top.lef``
   * - Liberty
     - SS
     - ``build/cre_top/views/cre_top_slow.lib``
     - ``build/eco/cre_top/views/cre_top_slow.lib``
   * - Liberty
     - TT
     - ``build/cre_top/views/cre_top_typical.lib``
     - ``build/eco/cre_top/views/cre_top_typical.lib``
   * - Liberty
     - FF
     - ``build/cre_top/views/cre_top_fast.lib``
     - ``build/eco/cre_top/views/cre_top_fast.lib``
   * - netlist
     - every corner
     - ``build/cre_top/6_final.v``, ``6_final.pwr.v``, lanes as instances
     - ``build/eco/cre_top/6_final.v``, ``6_final.pwr.v``
   * - DEF
     - every corner
     - ``build/cre_top/6_final.def``
     - ``build/eco/cre_top/6_final.def``
   * - SPEF
     - every corner
     - ``build/cre_top/6_final.spef``, the top's wires only
     - ``build/eco/cre_top/6_final.spef``, the top's wires only
   * - SDC
     - by mode
     - ``build/cre_top/6_final.sdc``, ``flow/sdc/cre_top.sdc``
     - ``build/eco/cre_top/6_final.sdc``, ``flow/sdc/cre_top.sdc``

The slow, typical and fast Liberty files are written with the platform's WC,
TC and BC libraries, which ``flow/stage.mk`` names for the stages, and they
stand for the SS, TT and FF corners of the specification. They are timing
models written from the extracted layout, with one setup and one hold value
for each input. The lane's views put a maximum transition of 80 ps on every
data input, and the top's views put none. One extraction serves every corner,
because ASAP7 has a single set of RC rules. The ``6_final.sdc`` files hold the
constraints as the final stage read them, in the flow's own mode, and the
constraint files under ``flow/sdc/`` give each mode.

The SRAMs have a typical view only, so the SRAM arcs inside every lane corner
are estimates, derated by 10% in the lane's constraints. The SRAM cells stream
empty into every GDS file because their views are abstracts with no layout.
Each LEF is written with every layer that holds a shape blocked over the whole
outline. The top has signal wires on M2 to M7 and supply shapes on M1, M2 and
M5 to M9, so no chip wire can cross the block. The top is placed against the
lane's abstract in ``build/cre_top/lane``, which the flow writes from the
routed lane unless ``CRE_LANE_ABSTRACT_DB`` names an earlier lane database.

ECO revision
------------

The ECO revision keeps the base's macros, power grid, clock tree, pins and
top, so its outline, pins, supplies and budgets are those of the base. The
base already broadcasts the abort packet (type 5) and drops it in each lane,
and it returns the ``aborted`` flag (bit 118) as 0, so the engine can send
aborts to either revision.

The ECO lane is the base lane's routed database with the abort ECO applied by
``flow/scripts/eco_abort.tcl`` (run record Trial eco-abort-1). The ECO top is
not placed or routed again. ``flow/scripts/eco_top_final.tcl`` reads the base
top's final DEF with the ECO lane's abstract in place of the base lane's, and
then extracts, times and writes it as the base's final stage does. The ECO
top's GDS is streamed with the ECO lane's layout merged into the eight lane
instances, and its views are timed through the ECO lane's Liberty files. Its
netlist, DEF, SPEF, SDC and LEF therefore describe the same cells, wires and
pins as the base top's, and only its GDS and Liberty files carry the change.

The stage stops when the ECO lane's abstract differs from the lane in the
base top's database in its size or in any pin, because the base's wires end on
those pins. A changed obstruction is printed as a note in the stage's log, and
the routing check of sign-off judges the top's wires against it.

Building the views
==================

``make`` runs its default target ``all``, which is ``handoff``, and builds both
revisions from synthesis to every view in the tables above. The ECO lane needs
the base lane's routed database and the ECO top needs the base top's final
database, so this one target collects them all. ``make cre_lane-final`` builds
the base lane alone, ``make cre_top-final`` builds the base top with the lane
that it needs, and ``make cre_top-abstract-final`` writes the routed lane's
views. ``make eco-lane``, ``make eco-lane-views`` and ``make eco-top`` build the
ECO revision's lane, its views and its top.

``make signoff`` runs the same build and then the sign-off of both levels of
both revisions (``signoff/cre_lane.toml``, ``signoff/cre_top.toml``,
``signoff/cre_lane_eco.toml`` and ``signoff/cre_top_eco.toml``), the abort
runs of the bench on the patched sources, and the project's own checks of each
revision. Each stage reruns only when the content of its inputs changes. In
run clean-2 the lane took 2 h 16 min to its GDS, and the top's two ECO rounds
took 9,405 s and 4,217 s. The ECO top took about 2 minutes from the base
top's final database to its views (run record Trial eco-top-1).

The base revision's views of record are those of run clean-2, ``make
signoff`` on a clean checkout of commit 4bb1616 (run record Sign-off from a
clean checkout). Since that commit the lane's context window has been
restructured (specification, Context window structure) and settings of both
flows have changed, so a build of the present commit writes views that no run
has checked yet. The ECO revision has been built only as trials, whose figures
are not sign-off figures (run records Trial eco-abort-1 and Trial eco-top-1).

Open items
==========

The open sign-off rows are in ``signoff/pending``, and the status list at the
head of the README gives each with its run. Those that matter for integration,
as of run clean-2:

* The lane's detailed route does not converge, so the GDS of both levels is
  not clean. The lane has 1,205 deck violations and 670 lvs shorts, and the
  top's 3,368 deck violations and 41 shorts all lie inside the lanes.
* Setup misses by 82.4 ps at SS inside every lane, on the lane's own path, so
  the block does not yet run at 900 MHz at SS. The top's own paths and its
  ports pass.
* The skew between spine and lane port registers is 148.7 ps at SS against the
  planned 30 ps.
* Seven pins of the top and 65 of the lane are over the 320 ps slew limit at
  SS.
* The ECO revision has been built only as trials. The ECO lane's changed
  nets are not yet routed in detail, and it adds 261 cells against the 150
  allowed.
