Lane without the densest cells
==============================

Run ``lane-nodense``: the lane's flow at commit f18b9b4 (synthesis without
state-machine recoding, as run lane-r6) with three more cells kept out of
synthesis and every later stage, AO32x1, AND5x1 and OR5x1, added to
``FLOW_DONT_USE`` on make's command line; eight threads,
from synthesis to the detailed route's first round, beside the top's whole
sign-off run and a CI run.

Why these cells
---------------

``scripts/report_hot_bin_cells.py`` on lane-pad's global route (10 um bins)::

    report_hot_bin_cells: 223 bins of 10 um, 17 of them at 18 or more pins per um2 (densest 19.1), 31418 of 307931 pins
    report_hot_bin_cells: AO32x1          22.3% of the hot bins' pins,   5.3% of all
    report_hot_bin_cells: NAND2x1          8.9% of the hot bins' pins,   6.7% of all
    report_hot_bin_cells: AO21x1           8.8% of the hot bins' pins,  13.0% of all
    report_hot_bin_cells: AND3x1           5.6% of the hot bins' pins,   6.6% of all
    report_hot_bin_cells: OR3x1            5.2% of the hot bins' pins,   2.3% of all
    report_hot_bin_cells: AND5x1           4.3% of the hot bins' pins,   1.0% of all
    report_hot_bin_cells: OR5x1            3.6% of the hot bins' pins,   0.6% of all

The bins of 18 or more pins per um2 held most of the detailed router's
markers (``lane_hot_grt.rst``). AO32x1, AND5x1 and OR5x1 have six pins in
0.432 um of width (13.9 pins per um), the most of any cell the lane uses;
cells of two to four inputs have 9.3 to 13.2. Flops, at 3.7 pins per um, are rare in those
bins (1.8% of their pins against 13.7% over the lane). On run lane-r6's
tree-stage database the same three cells held a third of the hot bins'
pins (AO32x1 24.4%, AND5x1 8.3%).

Synthesis and placement
-----------------------

Without the three cells, ABC maps their functions to AO32x2 (773), OR5x2
(538) and smaller cells: 80,180 cells and 12,734 um2 against lane-r6's
82,270 and 12,830 um2. At detailed placement (same outline, padding and hot-bin
blockages)::

    ==============================  ==========  =========  ==========
    bins of 10 um                   lane-pad    lane-r6    lane-nodense
    ==============================  ==========  =========  ==========
    18 or more pins per um2         13          8          1
    17 or more                      29          22         18
    16 or more                      76          58         55
    densest (pins per um2)          19.1        19.1       18.2
    ==============================  ==========  =========  ==========

Tree stage and global route
---------------------------

The tree stage took 3,466 s (beside a CI run and the top's sign-off), and
read -15.8 ps of setup (TNS -2,314 ps) and +8.2 ps of hold, against -1.6 ps
on lane-r6 and -8.1 ps on lane-pad. The global route (2,141 s) ended with no
overflow after six extra rounds, M2 at 62.6% and M3 at 63.1% of their
derated tracks (lane-pad 65.0% and 63.0%), 906,200 um of wire, and read
-34.4 ps of setup (TNS -10,988 ps) and +8.0 ps of hold after its repair
(lane-pad -24.5 ps, TNS -3,000 ps).

Detailed route
--------------

The bounded route (``DRT_END_ITER = 1``), its first round (21 min)::

    [INFO DRT-0199]   Number of violations = 47353.

against 50,106 for lane-pad's first round on the same outline (and
19,763 against 22,008 at 70% of the round, 30,774 against 32,958 at 80%).
By kind, end-of-line keep-out on M2 (12,003) and shorts on M2 (4,430) lead,
as on lane-pad. The second round stood at 36,796 at 70% of its tiles
(lane-pad 39,398 at the same point) when the session had to land.

Decision
--------

Keeping the three cells out takes the densest bins from 8 to 1 at placement
but the first round's markers only from 50,106 to 47,353 (5.5%), and it costs
setup (-34.4 ps at global route against -24.5 ps). That is not the change
that makes the lane route, so the flow keeps the cells; the run was taken no
further than 70% of its second round.
The markers follow the wiring of the bank multiplexers' window more than the
cells' pin density alone: fewer wires through the window (a different
structure of the banks' read multiplexers) or more area for it remain.

