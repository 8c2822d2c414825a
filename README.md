# CABAC rate estimator

This block estimates, for the mode decision of an interlaced H.264 High-profile encoder, how many bits
each candidate coding of a macroblock would cost under CABAC. A candidate (mb_type, sub-partitions,
ref_idx, motion vector differences, coded block pattern and quantized levels) arrives as a packet on a
256-bit stream at the west edge. One of eight lanes binarizes it with MBAFF context selection, costs every
context-coded bin from the state of its context, counts bypass bins at one bit, and returns four 24-bit
sums (mode, reference, MVD, residual) in 1/256 bit on a 128-bit result stream at the east edge, in
candidate order. A commit packet makes a candidate's end state the context base of every lane. The block
is built in ASAP7 for 900 MHz as two levels: the lane (`cre_lane`, hardened once and placed eight times)
and the top (`cre_top`).

![Routed top of run top-ss: eight lanes in two rows, the spine between them](runs/cre_top_route.png)

Documents: [specification](doc/specification.rst), [interface](doc/interface.rst),
[design review](doc/design_review.rst) and [integration notes](doc/integration.rst). The runs are listed
in `runs/runs.rst`, and `runs/history.rst` tells how they led to run clean-2.

## Status

The block is **not signed off**: no sign-off run has said SIGNOFF PASS at either level. The top's run
says SIGNOFF OPEN on one item, levels, which waits for the lane; the lane's run fails setup. `make`
builds the base revision of both levels to GDS and hand-off views. The ECO lane's route of its 1,466
added cells was started on lane-ss and stopped in its third round with 6,760 markers, so whether `make`
gets through the ECO revision is open.

The lane's layout figures come from run lane-ss: `make cre_lane-final` at commit 7f94fb7 from detailed
placement on (synthesis to scan stitching as run lane-sg2 made them), and its sign-off run with
`--record` at commit cdff389, whose lane inputs are those of 7f94fb7 (`runs/lane_ss.rst`). It is the lane of the frozen
outline with the macros stacked 0.288 um apart, shift constrained at the scan flops' SE pins, and half
of each pin's slew limit kept in hand by design repair at placement and global route; its detailed
route ends with no marker. The top's layout figures come from run top-ss-fix2: `make cre_top-final` at
commit 7f47aad against lane-ss (run top-ss), then its fix ECO round and swap stage at the flow of commit
f4f6a9b, its sign-off run with `--record` (with the `cre_top:slack` row off the pending list, as commit 215fc73 has it) and the own flat
timing and skew checks on the two sign-off runs (`runs/top_ss.rst`). The figures of the own checks that were not run on
top-ss (IR drop, channels, SLVT share, scan shift, reset, counts) still come from run clean-2, `make
signoff` from a clean checkout of commit 4bb1616 (`runs/clean_signoff.rst`). The bench figures
(function, throughput, commit) are from commit a979b42. The ECO
revision's function passes its runs on the patched RTL, and its lane and top have been built only as
trials (`runs/eco_abort_settled.rst`, `runs/eco_abort_trial.rst`, `runs/eco_top_trial.rst`).

The lane's ECO takes threshold swaps alone. Its repair mode, which sizes and buffers, reached +5.2 ps
on lane-sg2's extraction, but the router's first round over the changed nets worked the whole lane and
stopped on DRT-1231, so that mode is not used (`runs/lane_sg2.rst`). The router alone on lane-sg2's
unchanged routed database did the same (`runs/lane_ss.rst`).

Closed: the function checks (bench, equivalence and RTL comparison at both levels, gate simulation,
coverage, mutants), throughput and commit latency, the lane's route, drc and lvs, its hold, slew and
capacitance and its shift timing at every corner, and its utilization on the routed lane (lane-ss),
the top's setup (+5.7 ps at SS), hold, drc and lvs with the eight lanes, its routing, slew and
capacitance, its clocks check and its shift timing at every corner (top-ss-fix2), IR drop, channels, SLVT share, scan chains,
reset, cell counts and sizes under the revised plan (clean-2).

Open (the names in parentheses are rows of `signoff/pending`):

- Lane setup (`cre_lane:slack`, lane-ss). Setup is -40.4 ps at SS in func on the window loop (832
  endpoints, all of them window entries), after an ECO of threshold swaps alone; the route's extraction
  read -54.7 ps before the swaps where the global route's estimate read +1.1 ps. The ECO's repair mode
  needs a route of its changed nets, which on lane-sg2 worked the whole lane and stopped on DRT-1231
  (run lane-sg2). On lane-ss's extraction every path that starts at a window entry and ends elsewhere
  has at least +61.2 ps at SS, and every hold path into a window entry from elsewhere at least +12.8 ps
  at FF (`runs/lane_ss.rst`).
- Top levels (`cre_top:levels`, top-ss-fix2). The top's levels check needs a lane run that says PASS;
  the lane's run says OPEN on setup alone (`make signoff-lane`, which passes rtl again, without `--record`);
  every other check of the top passes, and its figures are recorded (`runs/signoff.csv`).
- Flat timing and clock skew (`flat_timing`, `clock_skew`). Flat timing of top-ss-fix2 with lane-ss fails
  on the lane's own setup alone: -40.4 ps at SS in func in every lane; func at FF and shift at SS and
  FF pass, every register clocked and every scan link timed. Flat skew is 66.7 ps at SS (top-ss-fix2 as top-ss; 148.7 ps on
  clean-2) against 30 ps; the spine's and the lanes' means lie 6.0 ps apart, and a lane's own port
  registers spread over 32.3 ps, over the 30 ps by themselves.
- Shift timing in the ECO revision. The constraints hold the scan flops' SE pins, so the clock passes
  the clock gates, and CI's constraint check, the flat timing check and the skew check fail a shift
  session on an unclocked register or an untimed scan link. Lane-ss and top-ss are timed in shift with
  them at every corner (top hold fails only on the open net's path); no ECO lane has been.
- Lane utilization before the tree (`lane_utilization`). CI's floorplan check reads 57.4% on the placed
  lane, above its window of 46.3% to 56% for the growth that it expects after placement, since the
  slew margin now adds its buffers at placement; the routed lane of lane-ss reads 56.7% and meets the
  56% target.
- ECO cell budget (`cre_lane_eco:goals:cells_added`). The abort patch that acts on every record and
  keeps each buffer half's slice parameters adds 1,466 cells, 32 of them flops, on lane-ss's routed
  database against the limit of 150, with no existing cell moved (run eco-ss, `runs/lane_ss.rst`); its
  route of 17,893 open nets read 29,102 and 6,928 markers after its first two rounds (2 h 8 min, four
  threads, 25.9 GB) and was stopped in the third to leave the machine to the top's sign-off run.
- ECO tests (`runs/eco_abort_settled.rst`). Two of 18 hand mutants of the abort logic survive: the
  second record never frozen, and the slice copy taken while its half is full. Neither changes a value
  at the block's ports in any case tried, so no bench check sees them. The older abort runs fail at
  `BINS_PER_CYCLE` 6 because their aborts are placed by beat counts taken at 3, and case A run alone
  fails there and at 3 because none of its aborts can be timed.
- ECO revision (`cre_top_eco:electrical`, `cre_top_eco:levels`). The ECO lane has not been routed to
  the end on a base of record, so no sign-off run of its own has judged its GDS, and its top keeps the
  base top's seven slew pins.

## Targets and measured results

| target | base revision | ECO revision | figure from |
|---|---|---|---|
| function, bit-exact with the reference model | bench 15 of 15 at both levels, gate simulation of the top passes | not built | bench at a979b42, clean-2 at 4bb1616 (top sign-off run) |
| coverage, 90% of lines and branches | 99.79% lines, 99.21% branches | not built | coverage at 3f09171 |
| mutants killed, 26 of 30 and 14 of 20 in control | 28 of 30, 18 of 20 | not built | mutation check at 46db7c2 |
| throughput, 960 / (8 `BINS_PER_CYCLE`) cycles a 960-bin candidate at the setting of 3, which is 40 | 40.00, each lane 320.00 | not built | bench at a979b42 (`runs/throughput_figure.rst`) |
| commit latency, at most 40 cycles | 36 | not built | bench at a979b42 |
| setup at SS in func (1.111 ns), lane | -40.4 ps over 832 endpoints (lane-sg2: -67.6 ps) | not built | lane-ss at 7f94fb7, lane sign-off run at cdff389 |
| setup at SS in func, top, ports at 450 ps and 500 ps | +5.7 ps (met) | not built | top-ss-fix2 at f4f6a9b, top sign-off run with `--record` |
| setup at SS in func, flat over both levels | -40.4 ps, the lane's own window loop in every lane; TNS -50,724.5 ps | not built | top-ss-fix2 and lane-ss, own flat check on the sign-off runs (flow of f4f6a9b) |
| hold at FF | lane +5.6 ps (lane-ss), top +1.0 ps at its worst corner, flat +5.5 ps inside the lanes (top-ss-fix2) | not built | lane-ss at 7f94fb7, lane sign-off run at cdff389; top-ss-fix2 at f4f6a9b, top sign-off run and own flat check |
| shift, setup and hold at SS, TT and FF | both levels pass (lane hold +5.6 ps at FF, lane-ss; top-ss-fix2); flat at SS and FF: every register clocked and every scan link timed, setup +3,210.0 ps, hold +5.5 ps at FF | not built | lane-ss and top-ss-fix2, sign-off runs and own flat check |
| flat clock skew, spine to lane port registers, 30 ps at SS | 66.7 ps (u_lane2; means 6.5 ps apart; on top-ss a lane's own port registers over 32.3 ps) | not built | top-ss-fix2 and lane-ss, own skew check on the sign-off runs (slow func session) |
| top port registers against their mean, 55.6 ps at SS | 31.8 ps, no register exempt | not built | top-ss at 7f47aad, top sign-off run at cdff389 |
| clock-pin slew at TT, 60 ps | lane 52.8 ps (clean-2), top 44.1 ps (top-ss) | not built | clean-2 at 4bb1616; top-ss at 7f47aad, top sign-off run at cdff389 |
| slew, 320 ps (80 ps at the lanes' inputs) | none over at either level: lane worst 252.9 ps at FF (lane-ss), top worst 79.9 ps at a lane input against 80 (top-ss) | not built | lane-ss and top-ss, sign-off runs at cdff389 |
| lane utilization 56%, channels at most 10 um | 56.7% on the routed lane (11,008.1 um2 of cells over 19,424.7 um2 of rows); channels 9.666 um | not built | lane-ss at 7f94fb7, own floorplan check on its 6_final database; clean-2 at 4bb1616, own checks |
| SLVT share, at most 25% of each level's cells | lane 14.6% (lane-ss, ECO log), top 16.4% of 25,892 core cells (top-ss-fix2, swap stage log; 9.9% on clean-2) | not built | lane-ss at 7f94fb7, flow log; top-ss-fix2, flow of f4f6a9b, stage 5_6_swap log |
| static IR drop, lane 1%, top 2% | lane 0.56%, top 1.74% (1.97% with the lanes' power) | not built | clean-2 at 4bb1616, top sign-off run and own checks |
| scan, 36 chains of at most 2,300 flops | lane chains of 2,198, 2,200 with the top's stage flops, shift passes in all 36 | not built | clean-2 at 4bb1616, own checks and floorplan check |
| SRAM macros, 32 | 32 | not built | clean-2 at 4bb1616, own checks |
| cells, lane about 80,000, top about 14,000 | lane 79,835 synthesized and 85,560 core cells routed (lane-ss; 85,052 and 89,420 placed on clean-2), top 31,499 placed (11,609 synthesized, clean-2) | not built | lane-ss at 7f94fb7, lane sign-off run at cdff389 and ECO log; clean-2 at 4bb1616, sign-off runs and own checks |
| total cells, about 654,000, at most 981,000 | 746,859 placed | not built | clean-2 at 4bb1616, own checks (`check_physical.tcl cells`) |
| size check, lane 160,000 cells, top 28,000 | lane 72,983, top passes | not built | lane: synthesis at ba42e74 or later; top: clean-2 at 4bb1616 |
| outlines, die 238,647 um2, lane 24,126 um2 | die 238,647 um2, lane 24,126 um2 on clean-2; frozen since at die 236,474.7 um2, lane 23,843.1 um2 | not built | clean-2 at 4bb1616, sign-off runs; outline of 5859cfd |
| routing layers, lane to M6, top to M7 | not measured | not built | |
| routing, no open and no router marker | none at either level (lane-ss, top-ss-fix2) | not built | lane-ss and top-ss-fix2, sign-off runs at cdff389 and with the flow of f4f6a9b |
| drc, no violation | none at either level (lane-ss, top-ss-fix2 with its eight lanes) | not built | lane-ss and top-ss-fix2, sign-off runs at cdff389 and with the flow of f4f6a9b |
| lvs, clean | clean at both levels (lane-ss, top-ss-fix2 with its eight lanes) | not built | lane-ss and top-ss-fix2, sign-off runs at cdff389 and with the flow of f4f6a9b |
| ECO: at most 150 cells added and 300 moved a lane | not applicable | 1,466 added (missed), 0 moved (on lane-ss's routed database, before the ECO's route, which was stopped in its third round) | run eco-ss at 7f47aad (`runs/lane_ss.rst`) |
| ECO: abort answered within 6 cycles | not applicable | 3 cycles, the 12 abort runs pass on the patched RTL at BINS_PER_CYCLE 3; 16 of 18 hand mutants killed, the other two with no port-visible difference | abort bench at 7689e6b (`runs/eco_abort_settled.rst`) |
| ECO: equivalence of the ECO netlist to the patched RTL, frozen items | not applicable | equiv 6 of 6, frozen 7 of 7 (trial) | ECO trial at aef100b |

Every figure of clean-2 is in `runs/clean_signoff.rst` or `runs/signoff.csv`. Its total cells and
chain length failed the plan of that time (309,000 cells, 1,500 flops) and are within the revised plan
(commit 78b95f6). The SRAMs have a typical timing view only, and the drop analysis takes 2 mW for each
active SRAM, so the timing of SRAM paths and the drop figures are estimates.

## RTL freeze

The RTL was frozen at commit 3f09171, with `BINS_PER_CYCLE` = 3. After freeze an RTL change needs a
reason from a report, a review or a failing test, named in its commit. Since freeze the snapshot
assertion waits for reset, `u_result.setup_pointer` has two bits (4bb1616) and the context window is
restructured (ba42e74, for clean-2's routing report), as `runs/history.rst` and `runs/lane_window.rst`
tell. The restructured window's synthesis sized the lane again for 56%, and that outline is frozen at
commit 5859cfd (`FLOORPLAN_OUTLINE` in `flow/cre_lane/config.mk`):
a core of 153.846 x 153.900 um inside a lane outline of 153.846 x 154.980 um (23,843.1 um2, against
154.062 x 156.600 um and 24,126.2 um2 before), a die of 645.894 x 366.120 um (236,474.7 um2, against
646.110 x 369.360 um) and channels of 9.882 um.

## Building and checking

The test command, which CI runs, is

    make ci

It runs the model tests, the vector check, `signoff run --only lock,design,bench,coverage,mutants` (top)
and `--only lock,design,bench` (lane), the lane's flow to scan stitching with its constraint, macro, supply
and floorplan checks, and `signoff run --early` on both levels, and prints `N passed, M failed`. The
function steps run beside the flow steps; `HOME= bash .ci/run` in a fresh clone of commit 97291af
passed 8 of 8 in about 15 minutes.

| command | what it does |
|---|---|
| `make` | builds both levels of both revisions to GDS and hand-off views (target `handoff`; a database for each stage under `build/`, the ECO revision's under `build/eco/`) |
| `make signoff` | `make`, then `signoff run` on the lane and the top of both revisions and the ECO's abort runs, then `scripts/signoff_checks.sh base` and `eco` |
| `make bench` | runs the testbench through `signoff` at both levels |
| `make pictures` | draws the routed lane and top into `runs/` |
| `make model` | runs the DR-1 cycle model and the two Murphi models (needs `rumur`) |
| `make cases` | writes the test vectors of `tests/cases/` from the reference model (`model/gen_cases.py`) |
| `make power-sources` | writes the top's bump feed points (`signoff/cre_top.power.toml`) from its grid |
| `make eco-src`, `make eco-bench` | the abort ECO revision's sources (the base with `eco/abort.patch` applied, in `build/eco/src`) and its testbench runs (`runs/eco_abort_function.rst`) |
| `make eco-lane` | the abort ECO on the routed lane: the patched RTL's synthesis, the patch, its placement and route, fill, extraction and GDS in `build/eco/cre_lane/` (`runs/eco_abort_trial.rst`) |
| `make eco-lane-check` | added and moved cells and the supply shapes of the ECO lane against the base lane (`bash scripts/test_check_eco_cells.sh` runs it on bad inputs) |
| `make eco-lane-scan` | scan shift through every chain of the ECO lane's netlist |
| `make eco-lane-views`, `make eco-top` | the ECO lane's views, and the ECO top: the base top's final layout read with the ECO lane's abstract, extracted, timed against the ECO lane's Liberty, streamed with the ECO lane's GDS and written out as views in `build/eco/cre_top/` (`runs/eco_top_trial.rst`) |

The own checks (`scripts/signoff_checks.sh`) cover the verdicts, scan shift through every chain, reset
in four states (`scripts/check_reset_x.sh`), flat timing and skew, SLVT, utilization, channels, counts
and drop. Each has failed on a bad input (`scripts/test_checks_timing.sh`, `scripts/test_checks_phys.sh`).

Tools: the installed `signoff` command, which is the project's sign-off (only SIGNOFF PASS at every
level signs the block off), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD,
OpenSTA, KLayout, Verilator, Icarus Verilog, Python 3.11, and `rumur` for `make model`. `build/` may be a
link to a cache folder, and `make` rebuilds everything in it.

RTL is in `rtl/` (one module per file, `BINS_PER_CYCLE` in `cre_pkg.sv`), testbenches and macro models
in `tb/`, the reference, cycle and Murphi models in `model/`, vectors and the own checks' bad inputs in
`tests/cases/`, flow settings, SDC and Tcl stages in `flow/`, design descriptions in `designs/`, CI and
the own checks in `scripts/`, and sign-off configurations, locked limits and the pending list in
`signoff/`.
