Lane of record with the restructured window, routed without a bound
===================================================================

Run ``lane-wp``: ``make signoff-lane`` in the main checkout at commit 35a8cc3
(the window of ba42e74, the frozen outline of 5859cfd, the tree stage's
port-register step of 52ecfa2, the detailed route without a bound), eight
threads, on a machine with nothing else larger than 10 GB beside it. Synthesis
was that of lane-w (same RTL and settings, so its stamp held), every later
stage ran again.

Placement and tree
------------------

Global placement held no bin (densest 18.2 pins per um2), and timing repair
ended at -2.9 ps. At the tree stage the builder's 1,265 buffers under the
entry gates were taken out, the gated branches took 39 balance buffers, and
the port-register step narrowed the 660 port registers from 70.7 to 29.2 ps
at SS::

    port balance: before, 660 port registers at 461.6 to 532.3 ps (70.7 ps), mean 506.2 ps, 165 outside 501.6 +- 10 ps
    port balance: 17 buffers added, 2 drivers resized, 12 registers moved to another leaf
    port balance: after, 660 port registers at 491.7 to 520.9 ps (29.2 ps), mean 500.0 ps, 3 outside 501.6 +- 10 ps

Trial B's copy had reached 19.4 ps. Here three registers stay outside the
window, and two of them are window entries behind their own entry gates
(``u_window.u_bank1.g_entry[99]`` at 520.9 ps, ``g_entry[53]`` at 513.6 ps),
which have no branch above the gate that the step could move. After the
stage's repair (2,895 hold buffers), setup read -0.09 ps and hold +8.57 ps.

Global route
------------

No overflow after the router's extra rounds, 812,939 um of wire. The
estimate read -77.5 ps (TNS -46,382 ps) before repair and -6.7 ps (TNS
-162 ps) after it, hold +8.0 ps, 14,416 um2 of cells.

Detailed route
--------------

The route ran to the router's own end in 1 h 49 min, with a peak of 34.6 GB.
Its counts, one a round::

    [INFO DRT-0199]   Number of violations = 32740.
    [INFO DRT-0199]   Number of violations = 5774.
    [INFO DRT-0199]   Number of violations = 4762.
    [INFO DRT-0199]   Number of violations = 209.
    [INFO DRT-0199]   Number of violations = 34.
    [INFO DRT-0199]   Number of violations = 19.
    [INFO DRT-0199]   Number of violations = 19.
    [INFO DRT-0199]   Number of violations = 1.
    (42 more rounds at 1)

Rounds 0 to 2 follow lane-w's (30,444, 5,581, 4,166), and the fourth round,
the first that works only round the markers, took the count from 4,762 to
209. The route converges. The last marker is::

    violation type: Metal Spacing
        srcs: inst:u_coef_buffer.u_half0.u_macro net:u_coef_buffer.u_half1.read_data\[0\]
        bbox = (33.2140, 47.3760) - (33.2500, 47.4240) on Layer M4

The two coefficient buffers are stacked on the west edge with no gap
(``u_half0`` from y 0.576 to 47.376 um, ``u_half1`` from 47.376 um). The
upper macro's ``rd_out[0]`` pin lies 48 nm above its lower edge, and the
lower macro's M4 obstruction covers its whole outline, so the wire on that pin
stands 48 nm from a wide shape, against the 72 nm that the M4 spacing table
asks. No route can clear it. The floorplan now stacks macros 0.288 um apart
(``FLOORPLAN_STACK_GAP``); a floorplan run of that commit placed ``u_half1``
at y 47.664 um and the second store at 34.464 um, and the lane has not been
routed with it yet.

ECO and sign-off
----------------

The route's extraction read -58.5 ps at SS (TNS -47,260 ps) and hold
+2.7 ps in the ECO stage, against -6.7 ps on the global route's estimate. The
ECO of that commit only swaps cells to their other threshold: 2,695 cells,
15.5% of 83,525 core cells SLVT, setup -50.1 ps and TNS -15,836 ps.

The worst path runs from the packer's slot register through the slot decode,
the two read stages and the next-state logic into a bank 0 entry. Its delay
is carried by long select nets, not by logic depth (the flow's timer at SS
after the swaps)::

     21   38.59   17.56   22.73  693.63 v place14454/Y (BUFx12f_ASAP7_75t_SL)
      1    0.51   53.04   93.41  787.04 ^ _097207_/Y (NAND2x2_ASAP7_75t_SL)
     ...
     34   59.46   31.58   31.32 1425.80 v place11540/Y (BUFx24_ASAP7_75t_SL)
      5    9.38   20.77   75.99 1501.80 v place11539/Y (BUFx12f_ASAP7_75t_SL)
                                -50.08   slack (VIOLATED)

The make's sign-off run (``signoff run signoff/cre_lane.toml -j 8``, 1,093 s
to its last check) ended SIGNOFF FAIL:

.. list-table::
   :header-rows: 1

   * - Check
     - lane-wp
     - clean-2
   * - drc
     - no violation in the 52 windows drawn; failed only because the pending
       row had nothing left under it
     - 1,205 deck violations
   * - lvs
     - every pin and port on its net; failed only on the pending row
     - 670 shorts
   * - routing
     - 1 marker (above), no open net
     - 22,264 router violations
   * - slack
     - setup -50.1 ps at SS, 1,186 of 18,733 endpoints; hold +2.7 ps
     - -82.4 ps, 2,222 endpoints
   * - electrical
     - 48 pins over 320 ps at SS, 49 at TT, 72 at FF (worst 380.7 ps at FF)
     - 65 at SS
   * - record
     - four figures moved (cells, area, wire, setup), not yet recorded
     -

Every other check passed, bench (15 runs), equiv, rtl, gatesim, mutants, ir
and power among them. The drc and lvs rows went from signoff/pending, and the
routing, slack and electrical rows carry these figures.

Recorded figures
----------------

``signoff run signoff/cre_lane.toml -j 6 --record`` on lane-wp's swap-only
databases wrote its 25 figures into ``runs/signoff.csv``. In that run the rtl
check's Yosys was ended by the kernel (exit -9) while the CI run of commit
cc87e5d ran beside it, so it read ERROR there; ``--only rtl`` alone then
passed 7 of 7 items in 804 s. Its other checks gave the results of the first
run, with drc and lvs passing now that their pending rows are gone.

ECO in repair mode (run lane-wpe)
---------------------------------

The stage's repair mode (``ECO_VT_SWAP_ONLY`` = 0, commit 7c86c6a) ran on the
same routed database: ``make signoff-lane`` again, so only the ECO stage was
repeated. On the route's extraction, slew repair added 11 buffers, setup
repair resized 499 cells (215 up, 284 to the other threshold), cloned 24 and
swapped pins on 138, and hold repair added 12 buffers::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -58.465 |     -805.1 |   -47122.5 |   2215 | ...
    final |       0 |     499 |        0 |     24 |   138 |    +0.1% |    5.009 |        0.0 |        0.0 |      0 | ...
    eco: 453 cells new or resized, 0 removed, 83203 held in place
    eco: 17475 nets to route again, 17428 of them had wires

Legalization moved the changed cells by at most 6.6 um. The nets of every
cell within 1 um of a changed one lost their wires with them, 20% of the
lane's nets, and the router's first three rounds then read::

    [INFO DRT-0199]   Number of violations = 28564.
    [INFO DRT-0199]   Number of violations = 6274.
    [INFO DRT-0199]   Number of violations = 33066.

Round 0 alone took 23 minutes, and the peak was 30.1 GB. With the count
rising again in round 2, the run was stopped there, 1 h 35 min after it
started, and lane-wp's swap-only databases were put back. The flow keeps
threshold swaps alone. The repair's own count (453 cells for +5.0 ps)
shows that the setup miss is reachable on the routed lane. What is open is a
route of the changed nets that converges. Taking the wires off only the nets
whose pins changed, about 1,800 nets, is the next attempt. The stage's log of
this run was overwritten when the swap-only files were put back, and the
figures above were read from it while it ran.

The layout picture ``cre_lane_route.png`` now shows run lane-sg2's lane
(``runs/lane_sg2.rst``).
