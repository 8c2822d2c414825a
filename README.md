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

![Lane after its bounded detailed route](runs/cre_lane_route.png)

![Placed lane: coefficient buffers west, context stores east, the window in cyan](runs/cre_lane_place.png)

The pictures show this pass's routed lane (flow c4d2381, bounded route) and top (run top-eco-late),
drawn by the commands of `make pictures`.

The block is **not signed off**. The RTL is frozen (see below). Both levels reach fill, extraction, GDS
and hand-off views from `make`. What is closed and what is open, as of the runs named here:

- Lane, run lane-pad (flow of commit 46b1f04: cells padded one site a side, hold repair with the
  platform's hold cells, M2 and M3 derated at global route; `runs/lane_pad_hold.rst`). Its sign-off run
  (`signoff run signoff/cre_lane.toml --record`) passes 20 checks: equivalence, crossings, structure,
  gate simulation of both netlists, clock tree (port skew 34.8 ps, clock-pin slew 41.9 ps), power, IR drop
  (0.56%), placement, macros, grid, parasitics, corners, constraints, exceptions, bench and coverage; the
  kit has no antenna rules. Open: the detailed route, which still does not converge (bounded at its second
  round, 28,139 router markers against 31,039 on the previous placement), and with it drc (1,154), lvs
  (608 shorts), setup (-91.3 ps at SS), hold (-0.4 ps on one scan input) and slew (90 pins at SS); the
  size bar (74,762 cells against 72,000); the RTL comparison (registers that the check pairs but finds
  different, a count that moves between runs, while equivalence and gate simulation pass).
- Top, run top-late (the top of run top-eco-late, whose second ECO round and final stage were run again
  with the routed lane's views, flow of commit 46b1f04, against lane-spread, the lane of commit c4d2381).
  The earlier whole sign-off run of this top, run alone with 64 GB of swap beside the machine's 47 GB,
  passed lock, placement, size, structure, design, equivalence, grid, crossings, macros, parasitics,
  electrical, power, corners, bench, exceptions, constraints, routing, RTL comparison, gate simulation,
  coverage and mutants, and read the VSS and VDD drop at 1.66% and 1.73% (2% allowed): the edge-row fix is
  confirmed. It then found one hold miss (-4.7 ps), which came from the late stages timing the top with
  the tree-stage views (`runs/top_eco.rst`); with that mended, a sign-off run of slack, clocks,
  electrical, corners, parasitics and ir passes all but clocks (setup +8.2 ps, hold +5.1 ps). Open: port
  skew (82.5 ps at SS on 4 of 397 port registers, against 55.6); drc (3,598 deck violations in the 481
  windows drawn, at the positions checked inside the lanes' layout); lvs, which the sign-off command runs
  flat over the eight lanes' layout and which passed 109 GB without a result ('tool:' row); the record
  and levels rows, which follow from those.
- The top has not yet been built on the lane of lane-pad; its late stages read the previous lane.
- `make signoff` ran once from a clean checkout (commit 3ad38c1, `runs/clean_signoff.rst`) through both
  levels' flows to GDS and views, and on to the own checks. The lane reached a verdict there (SIGNOFF
  OPEN); the top's run cannot end on this machine (its lvs).

The function figures are from commit 3f09171 (bench, coverage and mutants, rerun in CI since); the bench
and the mutation check were run again on the extended `lanes_mbaff` case of commit 46db7c2 (12 of 12
runs, 28 of 30 and 18 of 20 mutants). The layout figures are from the runs in `runs/runs.rst`; each row
names its flow commit. `runs/signoff.csv` is written by `signoff run signoff/cre_lane.toml --record` (run
lane-pad).

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| function: four sums, MBAFF context selection, bypass at 1 bit | bit-exact with the reference model | 12 of 12 bench runs pass at both levels; gate simulation of the top's synthesized and routed netlists passes every run from random starts | `make bench`, runs/top_route.rst |
| throughput, 960-bin candidates | 30 cycles a candidate | 38.58 (`BINS_PER_CYCLE` 3) | bench workload |
| commit latency | at most 40 cycles | 36, header accepted to result word | bench workload |
| setup at SS, func, 1.111 ns | WNS >= 0 | top +8.2 ps at sign-off (run top-late, flow 46b1f04, against the routed lane-spread's views); lane -91.3 ps over 2,269 endpoints at sign-off on lane-pad's bounded (dirty) route (flow 46b1f04; -94.2 ps on lane-spread) | runs/top_eco.rst, runs/lane_pad_hold.rst |
| hold at FF | met | top +5.1 ps at sign-off (run top-late; -4.7 ps before the late stages read the routed lane's views); lane -0.4 ps on one scan input at sign-off on lane-pad (met on lane-spread) | runs/top_eco.rst, runs/lane_pad_hold.rst |
| clock tree, lane | SRAMs about 40 ps ahead of the registers | lane-pad: clock skew 64.4 ps, port registers within 34.8 ps of the mean at sign-off; 2,402 hold cells (HB4xp67) in the final netlist against 4,833 BUFx2 on lane-spread | runs/lane_pad_hold.rst, runs/lane_clock_tree.rst |
| clock tree, top | lane ports within 30 ps of the spine | port registers up to 82.5 ps from the mean at SS on 4 of 397 at sign-off (run top-late; sign-off allows 55.6); the 64 south scan flops, 78 to 197 ps late, are listed as clocked apart | runs/top_clock.rst |
| clock-pin slew at TT | at most 60 ps | top 43.5 ps; lane 41.9 ps (lane-pad) | runs/top_clock.rst, runs/lane_pad_hold.rst |
| routing | no overflow, no DRC marker | top: no overflow, 0 router markers; lane-pad: no overflow at global route, 28,139 router markers after the bounded route's second round (31,039 on lane-spread), 608 shorts in lvs | runs/lane_pad_hold.rst |
| lane cells | about 24,000 | 82,102 synthesized, 74,762 of them without buffers and ties against 72,000 allowed; 86,061 placed on lane-pad | runs/lane_pad_hold.rst |
| top cells | about 14,000 | 27,640 placed, 4,370 um2 | runs/top_eco.rst |
| total cells | about 206,000 | 737,341 placed in the levels built together (eight lane-spread lanes of 88,738 and the top of 27,437), 3.58 times the plan; a lane-pad lane has 86,061 | scripts/check_physical.tcl cells |
| SRAM macros | 32 | 32 (4 a lane) | |
| lane utilization | 56% | 55.0% on lane-pad (fewer hold cells on the same outline), 56.1% on lane-spread, by the plan's definition | scripts/check_physical.tcl utilization |
| channels between lanes | at most 10 um | 9.666 um | scripts/check_physical.tcl, this pass |
| scan | 36 chains, at most 1,500 flops | 36 chains: 4 a lane of up to 2,108 flops with two stage flops each at the top's south pins, 4 top chains of 857; the shift check passes all 36 on this pass's final netlists (flow c4d2381) | scripts/check_scan_shift.py |
| SLVT share | at most 25% | lane 15.0% (lane-pad), top 6.7% (flow c4d2381) | scripts/check_physical.tcl slvt |
| static IR drop | lane 1%, top 2% | top VSS 1.66%, VDD 1.73% at sign-off (this pass's top, spine edge row removed); lane 0.56% at sign-off (lane-pad and lane-spread) | `signoff run` |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20; the four survivors cannot reach an output (see Surviving mutants) | `signoff run --only mutants` |
| coverage | 90% lines and branches | 99.79% lines, 99.21% branches | `signoff run --only coverage` |

## RTL freeze

The RTL is frozen at commit 3f09171, with `BINS_PER_CYCLE` = 3. The floorplan sizes the lane from its
synthesized area. Since synthesis now maps the register arrays word by word (every flop keeps its
register's name), the frozen RTL gives 82,106 cells, a lane outline of 154.062 x 155.520 um (23,960
um2) and a die of 646.110 x 367.200 um (237,252 um2), with 9.666 um channels; the routed lane on that
outline is at 56.1% by the plan's definition. The earlier synthesis gave 83,142 cells, 154.494 x 156.060
um and a die of 647.838 x 368.280 um. After freeze an RTL change needs a reason from a report, a review
or a failing test, named in its commit. The freezing commit itself carries the first such change: the
context store's snapshot assertion waits until reset has been seen, because the top's gate simulation
failed in every run from random starts. It changes no logic.

## Open items

The sign-off rows still open are listed in `signoff/pending`. The main ones:

- Lane detailed route: it does not converge. Padding, hold cells and the M2 and M3 derates
  (`runs/lane_pad_hold.rst`) took the bounded route from 31,039 to 28,139 markers and the tree stage's
  setup from -38.7 to -8.1 ps, but the markers now gather north of the bank multiplexers' window
  (x 100 to 130 um, y 110 to 140 um) and in the window itself, which are dense in wires rather than pins.
  The route is still bounded at its second round and the lane's ECO is off, so its drc, lvs, setup and
  slew misses follow from that route. A second `detailed_route` call on the bounded route changed nothing,
  so the route must run unbounded in one call. Next: hold bins by the global route's congestion there, or
  spread the context banks' registers and read multiplexers, then the route unbounded and the ECO on.
- Lane utilization on lane-pad is 55.0% against 56%: with hold cells the lane grows less than the outline
  allowed for. The outline would have to shrink, which the RTL freeze fixed.
- Top: port skew of 82.5 ps at SS on 4 of 397 port registers against 55.6. Flat timing at FF finds two
  top-to-lane-5 port paths 6.3 and 3.2 ps short of hold that the top's timing through the lane's views
  passes. A second ECO round with a hold margin of 16 ps on every endpoint touched 1,323 cells and 20,069
  nets and was stopped; a margin at the lanes' ports alone is next. Flat clock skew at SS is 241.2 ps
  between spine and lane port registers against the plan's 30 ps, and the skew script stops in shift
  mode (a Tcl domain error). The top has not been built on the lane of lane-pad.
- Top lvs: the sign-off command's lvs traces the eight lanes' layout flat and passed 109 GB without a
  result, swap included; no own check stands in.
- Lane rtl: the check pairs every register but finds several thousand next states different, a count
  that moves between runs, while equivalence of the netlists and gate simulation pass.
- Throughput: 38.58 cycles a candidate against 30, because `BINS_PER_CYCLE` is 3 by the size rule.
- Scan: four chains a lane cannot hold the lane's 8,424 flops at 1,500 each.
- Total cells are 3.58 times the plan's 206,000; the lane's synthesized netlist is over the size bar.

## Surviving mutants

The mutation check of the top leaves four mutants alive. The bench's `lanes_mbaff` case was extended for
them (field and frame pair members of B and I slices, every sub_mb_type, neighbour records that alternate
the mb_type terms, residual at every scan position), and all four still survive. Reading the RTL shows
that none of them can change an output, so no test can kill them. The sign-off command did not try them
for differences that no output uses (the design is too large for that), so this rests on the reading
below, not on a proof.

| mutant | where | why no output changes |
|---|---|---|
| 7 | `cre_block_store.sv`, `FIELD_4X4[scan[3:0]]`, bit 17 of the table in lane 5 | the unrolled loop builds one table mux per entry, and each copy selects only scan `e` or `e+1`; the mutated copy (scan 9 or 10) never selects entry 4 (scan 11), which holds the inverted bit |
| 29 | `cre_sram_ctx.sv`, write mask bit 63 stuck at 1 in lane 0 | every write drives mask bit 63 to 1 already (commit and init writes, copy writes and write-backs in `cre_ctx_store.sv`), and the stored bit 63 reaches no result |
| 93 | `cre_neighbor.sv`, `derive` inverted for `mb_type_inc` in lane 4 | the register then loads in every state but the derive state, and its inputs hold still from the decode state, one cycle earlier, until the candidate is done |
| 106 | `cre_header_decode.sv`, `load` stuck at 1 for `sub_count` in lane 6 | the register then loads every cycle, and its inputs hold still from the decode state through the MVD walk, the only state that reads it |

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

Each flow stage writes `build/<level>/logs/stage_times.txt`. Run lane-pad took 188 s (global placement),
1,813 s (clock tree with its repair), 1,628 s (global route with repair), 2,607 s (bounded detailed route,
two rounds) and 137 s (fill and extraction) on eight threads, beside the top's flow and sign-off runs. The
top of the previous pass took 101 s (clock tree), 47 s (clock stage), 549 s (global route), 3,410 s
(detailed route), 2,929 s (ECO) and 52 s (final) on four threads.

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
