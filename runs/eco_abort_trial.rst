Trial eco-abort-1: the abort ECO on clean-2's routed lane
========================================================

Run ``eco-abort-1`` applies the abort ECO to the lane of record, run clean-2,
whose RTL is that of commit 4bb1616. The RTL patch is ``eco/abort.patch`` of
commit 382c437 on branch eco12, which adds five registers where the
specification expects three. The sources of 4bb1616 (``rtl``, ``tb``,
``designs``, ``signoff``, ``tests``, ``doc``, ``model``, ``flow``) were copied
into ``build/trial/base``, that commit's ``eco/abort.patch`` and ``eco/eco.mk``
into ``build/trial/eco``, and clean-2's ``5_3_eco.odb``, ``6_final.odb`` and
netlists into ``build/trial/base_lane``. Then::

    make eco-lane eco-lane-views ECO_PATCH_DIR=build/trial/eco ECO_ROOT=build/trial/base \
        ECO_BASE_DB=build/trial/base_lane/5_3_eco.odb ECO_BASE_FINAL=build/trial/base_lane/6_final.odb \
        ECO_DETAIL_ROUTE=0
    scripts/check_eco_cells.tcl -base build/trial/base_lane/6_final.odb -eco build/eco/cre_lane/6_final.odb
    python3 scripts/check_scan_shift.py cre_lane --lane-netlist build/eco/cre_lane/6_final.v
    signoff run signoff/cre_lane_eco.toml --only frozen,equiv -D base=build/trial/base_lane \
        --out build/signoff/cre_lane_eco

Four threads, beside another lane's detailed route: synthesis about 8 minutes,
the patch stage 202 s, the final stage 175 s. The detailed route was
left out (``ECO_DETAIL_ROUTE=0``) for the reason below, so the ECO lane is
globally routed in its changed nets.

How the stage works
-------------------

The patched RTL is synthesized with the lane's own settings into
``build/eco/cre_lane/1_synth.v`` (84,839 cells against clean-2's 85,052). A
synthesis of the unpatched RTL of 4bb1616 gave clean-2's netlist back exactly
(apart from the source paths in its attributes), but ABC maps the whole lane again for the patch, so gate and net names differ
and 6,357 of 9,975 endpoints differ in structure. ``flow/scripts/eco_cones.py``
therefore compares functions, not structures. It simulates both netlists on
4,096 random patterns between registers (paired by name), ports and macros,
and proves the endpoints that simulate equal with ABC (``fraig``). Register data
pins, clock-gate enables (gates paired by the registers behind them), macro
inputs and outputs count as endpoints, and the scan outputs, which the RTL ties
low, do not. The patch then keeps database gates wherever the ECO netlist has
a gate of the same family, changes only their inputs, and copies ECO gates
only where the database has no net of the same function. Before the patch is
written, ABC proves the patched netlist equal to the ECO netlist at every
endpoint that it reaches; a counterexample joins the simulation patterns and
the patch is built again.

``flow/scripts/eco_abort.tcl`` applies the patch to the routed database before
fill, places each new cell at the mean of the cells that it connects to,
legalizes the new cells with every other cell locked, hangs each new flop on
the nearest clock leaf of its own clock gate, inserts it into the nearest scan
chain ahead of the nearest scan flop, and routes globally
(``-start_incremental`` / ``-end_incremental``). The wires come off the nets
whose pins changed and off the nets of the cells within 1 um of a new cell.
``flow/scripts/eco_abort_route.tcl`` runs the router's incremental round; the
base's final stage, the GDS and the views follow.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - clean-2 (base)
     - eco-abort-1
   * - endpoints that changed function
     -
     - 257 of 9,971 (2 more not proved equal, taken as changed)
   * - cells added
     -
     - 261: 256 gates (26 inverters for polarity), 5 SDFH
   * - cells moved, removed, resized
     -
     - 0, 0, 0
   * - standard-cell area
     -
     - 27.8 um2 more
   * - database gates kept with inputs changed
     -
     - 413 (445 pins rewired); 3 database nets whose loads moved to new logic
   * - nets routed again (sign-off's frozen figure)
     -
     - 5,338 with wires before, 5,581 in all
   * - supply shapes
     - 60,669
     - 60,669, unchanged
   * - scan chains
     - 4, longest 2,198
     - 4, longest 2,203 (all five new flops in chain 1)
   * - setup WNS / TNS at SS (final stage)
     - -82.37 ps / -72,879 ps
     - -72.38 ps / -20,723 ps
   * - hold WNS (final stage)
     - +5.47 ps
     - -40.71 ps
   * - router markers
     - 21,367 (bounded route)
     - not routed in detail

The patch search took 165 s and needed two rounds: in the first, ABC found
``u_coef_buffer.prefer_coef`` not equal although it simulated equal, and the
counterexamples took the second round to a proof on all 773 endpoints that the
patch reaches::

    eco cones: before: 257 endpoints differ in simulation, 9712 of 9714 proved equal by ABC (107 s)
    eco cones: rectification point 1: _060452_ takes ECO net _060805_ (direct), 26 endpoints fixed for about 26 gates
    eco cones: round 2, rectified: 256 gates (26 inverters), 5 flops, 3 rectification points, 413 database gates kept, 445 pins rewired, 94 database nets reused
    eco cones: round 2 check: 0 endpoints differ in simulation, 773 of 773 proved equal by ABC (0 s)

The placement moved the new cells by at most 8.5 um (490.2 um in all) and left
every other cell where it was. The five flops hang on ``clknet_leaf_53``,
``55`` and ``57_net40663_regs``, 1.9 to 3.2 um from the leaf drivers. The
global route left no congestion report, so it had no overflow.

The 261 added cells exceed the 150 allowed (``scripts/check_eco_cells.tcl``:
``FAIL added: 261 cells, at most 150 allowed``). By the endpoints that they
feed, they fall into these groups:

.. list-table::
   :header-rows: 1

   * - Change
     - Cells
   * - tag compare and abort flags (``entry_aborted``, ``abort_draining``, result word): 56 XNOR2 and their AND trees
     - about 125
   * - cost sums held and cleared (``sums``, ``saturated``)
     - about 52
   * - coefficient buffer read enables and addresses, ``prefer_coef``
     - about 37
   * - binarizer header grant (``pending_q``, ``request_q``)
     - about 24
   * - window bank clock enables
     - about 12
   * - scanner and result pointer
     - about 6

The patch compares the abort tag with all four record entries' tags. The
specification's Abort ECO section keeps the two buffer halves' tags in flops
for this purpose, and two 16-bit compares in place of four would save about 42
cells. Even then the patch would need about 220 cells, above the limit, so its
size goes back to the RTL patch's author.
The same patch on the global route of trial C's lane, the current RTL, adds
267 cells, and the rebuilt patch there adds 187 (Abort ECO: a smaller RTL
patch). Note that the lane's RTL holds the tags in its four records only. No
flop holds a tag for each buffer half, although the specification's table of
lane units says so, so a compare for each half would need 32 more flops.

Timing comes from the final stage's own report on its extraction. The 5,581
nets without wires carry no parasitics there, so both figures are optimistic
on the changed paths. The worst setup path is the base's own (u_packer.bin_slot
to the window bank). The worst hold miss lies on ``scan_in[1]`` to the SI pin
of ``u_binarizer.word_q[111]``, where two of the path's buffer nets
(``net41068``, ``net41069``) are among those without wires. Neither figure
holds until the changed nets are routed.

Detailed route
--------------

The router's memory grows with the area that its first round has covered,
whatever the number of nets to route, and it passed the trial's limit of 10 GB
each time (these attempts ran on an earlier copy of the patch, 273 cells):

.. list-table::
   :header-rows: 1

   * - Attempt
     - Memory when stopped
   * - 11,693 nets (3 um radius), four threads
     - 9.9 GB at 10% of round 0, 15.5 GB when stopped
   * - 5,501 nets (1 um radius), guides taken off the 78,797 other routed nets
     - 11.2 GB four minutes into round 0
   * - as above, two threads and ``MALLOC_ARENA_MAX=2``
     - 9.4 GB after five minutes, before 10%
   * - 50 nets alone
     - 8.4 GB at 10%, 9.7 GB when stopped
   * - the other routed nets' wires turned into 3,993,448 obstructions
     - 12.1 GB in the first 20 s of round 0

The stage is kept as written (``ECO_DETAIL_ROUTE`` = 1 by default) for a run
with the memory of a whole lane route. Routing the changed nets alone on this
lane needs a cut-down design, and a window would not be small: the changed
nets' guides, with 2 um around them, cover 76% of the lane's 2 um bins.

Sign-off and checks
-------------------

``signoff run signoff/cre_lane_eco.toml --only frozen,equiv`` ends SIGNOFF
PARTIAL with both groups passing::

    PASS  frozen       7 of 7 items passed, 117 s
            note: clock_tree: frozen.except allows 5 changes
    PASS  equiv        6 of 6 items passed, 132 s
            note: compared only with scan_en = 0

Its figures are cells_added 261, cells_moved 0, cells_removed 0 and
nets_rerouted 5,338. The scan shift check passes all four chains (114 s). The
cell check passes the grid and the moved count and fails the added count, and
``scripts/test_check_eco_cells.sh`` sees it fail on a budget of 0, on 400 cells
moved by one site and on one supply strap removed (3 passed).

Not run or unchecked
--------------------

- The detailed route, and with it drc, lvs, antennas and sign-off timing of
  the ECO lane.
- The rest of ``signoff/cre_lane_eco.toml`` (only frozen and equiv were run).
  Its goals fail on cells_added as the run stands.
- The ECO on main's restructured window RTL. The patch applies to it (a dry
  run of ``patch`` on main's ``rtl/`` and ``tb/`` rejects no hunk), but no
  routed lane of that RTL exists yet.
- The top's ECO revision (GDS and views of a top with the ECO lanes).
