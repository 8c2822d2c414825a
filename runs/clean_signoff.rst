Sign-off from a clean checkout
==============================

Run ``clean-1``: ``make -j2 signoff`` in a fresh clone of commit 3ad38c1, with
``build/`` empty, on this machine (15 cores, 47 GB). It rebuilt both levels
from synthesis to GDS and views, then ran ``signoff run`` on the lane and on
the top and ``scripts/signoff_checks.sh``.

The first attempt, on the commit before, stopped at once: with ``-j2`` the
synthesis sub-make ran its two steps side by side, and the second read a
canonical RTLIL file that the first had not yet written. Every sub-make of the
flow now runs with ``-j1`` (commit 3ad38c1).

Stage times
-----------

Eight threads for the lane, four for the top, the two levels side by side
(the top starts once the lane's tree-stage database exists), with a second
lane and top flow on the same machine for most of the run.

.. list-table::
   :header-rows: 1

   * - Stage
     - cre_lane (s)
     - cre_top (s)
   * - synthesis
     - about 240
     - about 60
   * - floorplan, scan swap, taps, grid (lane pins at the top)
     - 35
     - 55
   * - global placement, stitching, detailed placement, repair
     - 486
     - 132
   * - clock tree (and clock stage at the top)
     - 1,304
     - 143
   * - global route and repair
     - 2,165
     - 476
   * - detailed route
     - 3,681 (bounded at round 1)
     - 3,723
   * - ECO
     - 10 (off)
     - 2,925
   * - final (fill, extraction, reports)
     - 152
     - 52
   * - lane views, early and routed
     -
     - 61 and 115
   * - top views
     -
     - 54

The flow began at 11:00 and the top's GDS was written at 16:02; the make was
held (stopped) from about 13:35 to 16:01 to leave memory to the other flow.

What failed
-----------

Both sign-off runs were ended by the kernel's out-of-memory killer, and
``make`` went on, since the Makefile ignores a sign-off run's exit status so
that the own checks still run::

    13:27:37 make: [Makefile:62: signoff-lane] Killed (ignored)
    16:21:11 make: [Makefile:65: signoff-top] Killed (ignored)

The kernel's lines name the sign-off command's own process: 18.3 GB resident
for the lane (beside the other flow's detailed route of 29 GB and an ECO of
12 GB) and 26.4 GB for the top, beside a proof of 10 GB that it had started
and a top ECO of 12 GB. A sign-off run of the top needs the machine to
itself, and one of the lane about 20 GB.

Before the kill, the lane's run had passed placement, structure, design,
grid, crossings, equiv, parasitics, corners, macros, exceptions, clocks,
constrained, sdc, bench and coverage, and found size, electrical, slack and
lvs open, as in the previous pass. The top's had passed size, structure,
placement, design, grid, equiv, crossings, parasitics, electrical, slack,
corners, macros, bench, exceptions, constrained, gatesim, sdc, power,
coverage, rtl and routing, and found clocks (port skew) and ir open. Neither
reached drc, lvs (top), mutants, goals, levels or record, so neither run has
a verdict.

Sign-off runs repeated
----------------------

In the same checkout, with no flow beside it, ``make signoff-lane
SIGNOFF_CORES=4`` found every stage current and ran the lane's sign-off alone
(16:35 to 17:15)::

    SIGNOFF OPEN cre_lane (not signed off): 19 passed; open: size, rtl, routing,
    drc, lvs, slack, electrical, record; not applicable: lock, frozen, antenna,
    rebuilt, levels, goals, faults

Its figures equal the previous pass's (the same flow on the same netlist):
823 shorts in lvs, setup -109.3 ps over 2,258 endpoints, hold -8.1 ps, 136
pins over the slew limit at SS. The top's run, repeated with four jobs, was
killed again at 27.1 GB while the own scan shift check (about 8 GB) ran beside
it.

A third attempt of the top's run had the machine to itself (17:38 to 18:07).
It passed size, placement, structure, design, grid, crossings, equiv, macros,
bench, routing, parasitics, electrical, slack, corners, power, constrained,
exceptions, sdc, coverage, rtl and gatesim, and found clocks (port skew
73.0 ps against 55.6) and ir (VSS 8.74% at the spine's edge row, 61.2 mV)
open, as expected of this commit. It was then killed after 15 minutes in its
last checks (drc, lvs, mutants, goals, levels, record), at 47.4 GB resident,
which is the whole machine::

    Out of memory: Killed process 21842 (python3) total-vm:51251408kB, anon-rss:47375764kB

A whole sign-off run of the top, with its eight lanes' layout, does not fit in
47 GB, so the top has no verdict from this machine.

To find which check needs the memory, ``signoff run signoff/cre_top.toml
--only lvs`` was run alone under a 25-minute limit (18:08 to 18:33). Its
process grew to 22.4 GB after 11 minutes, 41.5 GB after 20 and 45 GB after
24, with no result, and the limit ended it. The top's lvs, which traces the
eight lanes' layout with the top's, is what does not fit in 47 GB.
