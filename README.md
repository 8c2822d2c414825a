# CABAC rate estimator

This block estimates, for an interlaced H.264 High-profile encoder's mode decision, how many bits each
candidate coding of a macroblock would cost under CABAC. A candidate (mb_type, sub-partitions, ref_idx,
motion vector differences, coded block pattern and quantized levels) arrives as a packet on a 256-bit
stream at the west edge. One of eight lanes binarizes it with MBAFF context selection, costs every
context-coded bin from the state of its context, counts bypass bins at one bit, and returns four 24-bit
sums (mode, reference, MVD, residual) in 1/256 bit on a 128-bit result stream at the east edge, in
candidate order. A commit packet makes a candidate's end state the context base of every lane. The block
is built in ASAP7 for 900 MHz as two levels: the lane (`cre_lane`, hardened once, placed eight times) and
the top (`cre_top`). The specification is `doc/specification.rst`, the ports and handshakes are in
`doc/interface.rst`, and the design review is in `doc/design_review.rst`.

![Routed top: eight lanes in two rows, the spine between them](runs/cre_top_route.png)

![Placed lane: coefficient buffers west, context stores east, the window in cyan](runs/cre_lane_place.png)

The block is **not signed off**. The RTL is frozen (see below). The top has been taken through clock
tree, routing and extraction against the lane's clock-tree-stage views, and judged by the sign-off
command on every layout and timing check that does not need the lane's GDS. The lane has its clock tree
and global route; its detailed route was stopped by the operating system for memory (29 GB) in its
third round, so the lane has no GDS, hand-off views or whole sign-off run, and every check that needs its
final layout (drc, lvs, power, ir, levels, flat timing, the own scan, skew and drop checks on final
data) is open. `signoff/pending` lists every open item with its
figure. The function figures are from commit 3f09171 (bench, coverage and mutants rerun on it); the layout
figures come from the runs recorded in `runs/`, made on the flow of commit e597933 from the netlist of
commit e262b47. One uninterrupted `make signoff` from a clean checkout has not
been run.

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| function: four sums, MBAFF context selection, bypass at 1 bit | bit-exact with the reference model | 12 of 12 bench runs pass at both levels; gate simulation of the top's synthesized and routed netlists passes every run from random starts | `make bench`, runs/top_route.rst |
| throughput, 960-bin candidates | 30 cycles a candidate | 38.58 (`BINS_PER_CYCLE` 3) | bench workload |
| commit latency | at most 40 cycles | 36, header accepted to result word | bench workload |
| setup at SS, func, 1.111 ns | WNS >= 0 | top -21.5 ps (6 endpoints, lane inputs, against the lane's tree-stage views); lane -412 ps on the global route's estimate, not extracted | runs/top_route.rst, runs/lane_global_route.rst |
| hold at FF | met | top -11.3 ps (24 endpoints, scan inputs to their south flops); lane +1.9 ps on the global route's estimate | runs/top_route.rst |
| clock tree, lane | SRAMs about 40 ps ahead of the registers | 18 to 47 ps ahead, register mean 440 ps at SS, 4,669 hold buffers | runs/lane_clock_tree.rst |
| clock tree, top | lane ports within 30 ps of the spine | lane insertion balanced by the tree builder; port registers 62 ps from the mean (sign-off allows 55.5) | runs/top_route.rst |
| clock-pin slew at TT | at most 60 ps | top 122 ps on 82 of 3,492 pins | runs/top_route.rst |
| routing | no overflow, no DRC marker | top: no overflow, 0 markers after detailed route; lane: no overflow at global route | runs/ |
| lane cells | about 24,000 | 82,785 synthesized; 87,775 placed instances after the clock tree and its hold buffers | runs/lane_clock_tree.rst |
| top cells | about 14,000 | 26,141 placed (10,961 logic cells), 5,075 of them hold buffers | runs/top_route.rst |
| total cells | about 206,000 | about 728,000 (eight lanes of 87,775 and the top of 26,141) | |
| SRAM macros | 32 | 32 (4 a lane) | |
| lane utilization | 56% | 55.1% after the clock tree, by the plan's definition; routed lane not measured | scripts/check_physical.tcl |
| channels between lanes | at most 10 um | 9.774 um | scripts/check_physical.tcl |
| scan | 36 chains, at most 1,500 flops | 4 chains a lane of 2,109 and 2,110 flops, two more each at the top's south pins; a shift through every chain passed on the placed netlists | scripts/check_scan_shift.py |
| SLVT share | at most 25% | lane 11.9% after the tree; top 5.8% placed | scripts/check_physical.tcl |
| static IR drop | lane 1%, top 2% | lane 0.56% after the tree (vectorless); top not measured after the row fix | scripts/check_ir.tcl |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | `signoff run --only mutants` |
| coverage | 90% lines and branches | 99.79% lines, 99.21% branches | `signoff run --only coverage` |

## RTL freeze

The RTL is frozen at commit 3f09171, with `BINS_PER_CYCLE` = 3. The floorplan sizes the lane from its
synthesized area: the frozen netlist gives a lane outline of 154.494 x 156.060 um (24,110 um2) and a die
of 647.838 x 368.280 um (238,585 um2), with 9.666 um channels (the netlist before the freeze gave
153.954 x 155.520 um, which held the lane at 55.1% after its clock tree against the 56% target). After freeze an RTL change needs a reason from a report, a review or
a failing test, named in its commit. The freezing commit itself carries the first such change: the
context store's snapshot assertion waits until reset has been seen, because the top's gate simulation
failed in every run from random starts. It changes no logic, but synthesis maps the lane a little
differently after it (83,142 cells against 82,781), so the lane's layout of this pass, built from the
netlist before it, is superseded, and the lane is rebuilt from synthesis.

## Open items

The sign-off rows still open are listed in `signoff/pending`. The main ones:

- The lane's detailed route, fill, GDS, views and whole sign-off run are not done: the detailed route ran
  out of memory beside a sign-off run, and the lane is being rebuilt from the frozen RTL. The top was
  routed against the lane's tree-stage views, so it must be rebuilt from the routed lane's views.
- `make signoff` has not yet run from a clean checkout.
- Lane setup: the global route's estimate reads -412 ps where placement read -0.6 ps, on gates that
  drive nets the router made long. Setup repair on that estimate did not converge. The fix (sizing and
  buffering against the routed estimate, or a post-route repair stage on extracted parasitics) is open.
- The lane's 4,669 hold buffers sit mostly on its candidate inputs, whose first registers are clocked
  after the mean arrival. They crowd the port strip, and make the lane's input arcs long, which is the
  top's worst setup path. Clocking the lane's port registers ahead of the mean would remove most of them.
- Top clock: the south scan flops sit 62 ps late of the mean, and 82 spine clock pins have a slew over
  60 ps at TT.
- Top: 14 pins over the 320 ps slew limit after extraction, and 160 constant lane result bits that the
  crossing check takes as asynchronous inputs.
- Throughput: 38.58 cycles a candidate against 30, because `BINS_PER_CYCLE` is 3 by the size rule.
- Scan: four chains a lane cannot hold the lane's 8,438 flops at 1,500 each.
- Total cells are about 3.7 times the plan's 206,000.

## Using the repository

The test command, which CI runs, is

    make ci

It checks the model, regenerates the vectors and compares them with the committed ones, runs
`signoff run --only lock,design,bench,coverage,mutants` on the top (the lane is tested where it stands in
the top's bench), runs the lane's flow through global placement and scan stitching with its constraint,
macro, supply and floorplan checks, and runs `signoff run --early` on the placed lane and on the top's
synthesized netlist. It prints `N passed, M failed` at the end.

| command | what it does |
|---|---|
| `make` | builds both levels to GDS and hand-off views (a database per stage under `build/`) |
| `make signoff` | `make`, then `signoff run` on the lane and the top, then `scripts/signoff_checks.sh` |
| `make cases` | writes the test vectors of `tests/cases/` from the reference model |
| `make model` | runs the DR-1 cycle model and the two Murphi models (needs the `rumur` package) |
| `make bench` | runs the testbench through `signoff` at both levels |
| `make pictures` | writes the routed layout pictures of both levels into `runs/` |
| `make power-sources` | writes the top's bump feed points (`signoff/cre_top.power.toml`) from its grid |
| `bash scripts/check_reset_x.sh` | four-state reset simulation in Icarus |

`scripts/signoff_checks.sh` runs the checks that the sign-off command does not make, each of which fails
on a miss and has been seen to fail on a bad input (`scripts/test_checks_timing.sh`,
`scripts/test_checks_phys.sh`): the sign-off verdict of each level, a scan shift through every chain of
each level's final netlist, the four-state reset check, flat timing across the hierarchy at SS and FF in
both modes, the skew between spine and lane port registers at every corner, the SLVT share, lane
utilization, channel widths, cell and SRAM counts, and the static drop of each level.

Each flow stage writes `build/<level>/logs/stage_times.txt`. The last lane stages took 1,853 s (clock
tree) and 4,179 s (global route with repair) on eight threads; the top took 111 s (clock tree), 969 s
(global route) and 3,795 s (detailed route) on four threads, with the lane's stages running beside it.

Tools: the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, OpenSTA, KLayout, Verilator, Icarus Verilog, Python 3.11,
and `rumur` for `make model`. `build/` may be a link to a cache folder; every result in it is rebuilt by
`make`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `cre_pkg.sv` holds `BINS_PER_CYCLE` |
| `tb/` | the self-checking top-level testbench, the four-state reset bench, macro simulation models |
| `model/` | Python reference model, vector generator, DR-1 cycle model, Murphi models |
| `tests/cases/` | generated vectors (`model/gen_cases.py`) and the own checks' bad inputs |
| `flow/` | synthesis settings, SDC by level and mode, the project's own Tcl stages |
| `scripts/` | CI, the own post-layout checks and their tests, the bump generator |
| `signoff/` | sign-off configurations, the locked limits, the pending list |
| `designs/` | design descriptions of both levels |
| `runs/` | table of runs, run records, layout pictures |
| `doc/` | specification, interface, design review |
