Top clocks: the clock step of the second ECO round, made to check its own moves
===============================================================================

Runs ``top-climb`` and ``top-climb2``: the second ECO round (``5_4_eco_late``),
the final stage and the GDS of the top, started again from run top-pad's first
ECO round (``5_3_eco.odb``, flow of commit 7f7108d), against lane-pad's routed
views, four threads, beside the lane's unbounded route (eight threads). Only
``flow/scripts/clock_climb.tcl``, ``flow/scripts/eco.tcl`` and the round's
settings in ``flow/top.mk`` differ from top-pad.

What sign-off read on top-pad
-----------------------------

``signoff run signoff/cre_top.toml --only ...`` on top-pad left the clocks
check open on two items::

    port_skew/func/SS/clk_core  fail  0.058221 ns (at most 0.05555), u_collector.u_order_fifo.entry_q[54]$_DFFE_PP_/CLK at 0.5726, mean 0.6308; 2 of 397 port registers over
    slew/func/TT                fail  87.958 ps (at most 60), u_decoder.in_valid_q$_SDFF_PN0_/CLK; 2 of 3492 pins over

Diagnosis
---------

- The step's own list of port registers held 389, sign-off's 397. The step
  left out every register behind a scan port; sign-off leaves out only the
  south scan stage flops (``[[timing.offset]]`` of the top's configuration).
  The eight others are the first and last flops of the four top chains, which
  meet ``scan_in[32..35]`` and ``scan_out[32..35]`` directly:
  ``u_collector.u_order_fifo.entry_q[54]``, the first flop of the chain from
  ``scan_in[35]``, is one of them, and no step looked at it. ``scan_en`` must
  stay out (it reaches every scan flop, and sign-off's modes hold it by case
  analysis); with it in, the list held 3,428 registers.
- The two decoder registers at the west edge (``u_decoder.in_valid_q``,
  ``u_decoder.cand_ready``) were 106 ps late on their own leaf, at the end of
  a chain of long-wire buffers that repair put on the branch to the west edge
  (seven buffers from ``clkbuf_2_1_0_clk_core_regs`` at x 294 um to the leaf
  at x 86 um). The step moved them onto the nearest earlier leaf of their
  branch, which was the net of a BUFx4 balance buffer about 80 um away, and
  did not look at drive or slew.

Fixes, in order of the runs
---------------------------

``top-climb`` (the first try):

- the step's port registers are sign-off's 397;
- a leaf that takes a moved register must be driven by a buffer of drive 8 or
  more, within 60 um (80 before);
- a late port register that no leaf serves gets a buffer of its own: a BUFx4
  beside it, fed from the clock net of its own branch (same clock gate, or the
  free tree) whose pin nearest the register, plus 0.25 ps a um of wire and
  20 ps for the buffer, comes nearest the mean; beyond 60 um a BUFx12f at the
  tapped pin drives the long wire;
- a port register more than 30 ps before the mean gets one or two buffers in
  front of its clock pin.

Sign-off (``--only`` all but the function, drc and lvs checks) of top-climb:
port skew passed at every corner (37.1 ps at SS), but two items failed::

    slew/func/TT   fail  74.081 ps (at most 60), u_decoder.in_valid_q$_SDFF_PN0_/CLK; 2 of 3492 pins over
    hold/func/FF   fail  -0.002718 ns (at least 0), u_collector.u_output.count_q[2]$_SDFF_PN0_/QN to u_collector.u_output.moved_q$_SDFF_PN0_/SI; 1 of 10124 endpoints miss

The BUFx12f sat at the tapped pin, 69 um from the registers; its output slew
was 23.7 ps and the register pins read 77.7 ps at SS (18 fF of wire): the
wire, not the driver, made the slew. The hold miss is on a register that the
step moved 47 ps earlier by its estimate: the round's own timing reads the
extraction made before the step, which holds none of the new wires, so it
took the register's new clock as earlier than it is, and its hold repair let
the path through. (That sign-off run's IR figure, 0.53%, is not comparable:
it ran without the lane's sign-off report, from which the top takes the
lanes' power. Top-climb2's run had it.)

``top-climb2``:

- the far buffer sits halfway between the tapped pin and the register, and a
  register whose best tap is an earlier register's new buffer, or the same
  tapped pin, shares that buffer (the two decoder registers share one);
  BUFx4 taps reach 40 um;
- the registers that the step moves get a hold uncertainty of their own,
  ``ECO_CLIMB_HOLD_MARGIN`` = 20 ps, before the round's hold repair.

The step's own lines in top-climb2::

    clock climb: 397 port registers, mean arrival 656.8 ps
    clock climb: _17403_ (128 port registers, 30.5 to 46.3 ps from the mean) now on clock_balance5_net22905, about 28.3 ps earlier
    clock climb: _17405_ (1 port registers, 52.0 to 52.0 ps from the mean) now on delaynet_59_clk_core, about 28.0 ps earlier
    clock climb: mean arrival 648.4 ps after the gates moved
    clock climb: u_collector.u_status_fifo.entry_q\[62\]$_DFFE_PP_ from 32.2 to about 1.9 ps after the mean, on clknet_0__09228_
    clock climb: u_scheduler.u_tag_table.tag_q\[168\]$_DFFE_PP_ from 37.9 to about 2.6 ps after the mean, on clknet_2_1__leaf__09236_
    clock climb: u_collector.u_order_fifo.entry_q\[54\]$_DFFE_PP_ from -40.7 to about -20.7 ps after the mean, behind 1 buffer(s) of its own fed from clknet_leaf_16_clk_core_regs (its own leaf)
    clock climb: u_collector.lane_res_ack\[1\]$_SDFF_PN0_ from -39.6 to about -19.6 ps after the mean, behind 1 buffer(s) of its own fed from clknet_leaf_12_clk_core_regs (its own leaf)
    clock climb: u_collector.u_output.moved_q$_SDFF_PN0_ from 51.9 to about 4.6 ps after the mean, behind 1 buffer(s) of its own fed from clock_balance4_net22904 (nearest pin _17399_/CLK 27 um away)
    clock climb: u_collector.u_output.res_valid$_SDFFE_PN0P_ from 53.1 to about 2.6 ps after the mean, behind 1 buffer(s) of its own fed from clock_balance4_net22904 (nearest pin climb_buf_3/A 18 um away)
    clock climb: u_decoder.cand_ready$_SDFF_PN0_ from 114.6 to about 1.0 ps after the mean, behind 1 buffer(s) of its own fed from clock_balance11_net22911 (nearest pin clock_balance1122915/Y 69 um away)
    clock climb: u_decoder.in_valid_q$_SDFF_PN0_ from 115.7 to about -1.2 ps after the mean, sharing climb_net_5
    clock climb: 5 buffers inserted for port registers
    eco: hold uncertainty of 20 ps on 8 registers that the clock step moved
    eco: 76 cells new or resized, 1 removed, 26458 held in place
    eco: 3224 nets to route again, 3151 of them had wires

The round's route ended clean (2,707, 291, 245, 5, 2, 2, 0 markers).

Results
-------

Sign-off of top-climb2 (``--only`` every check but bench, coverage, mutants,
gatesim, equiv, rtl, drc, lvs, frozen, rebuilt, faults, levels, goals, record;
four jobs, 436 s): every check ran passes, and the clocks check fails only on
its pending row, which had nothing left to cover and is removed::

    port_skew/func/SS/clk_core  pass  0.037229 ns (at most 0.05555), u_decoder.in_data_q[150]$_DFFE_PP_/CLK at 0.594, mean 0.6312; 0 of 397 port registers over
    port_skew/func/TT/clk_core  pass  0.027403 ns (at most 0.05555)
    port_skew/func/FF/clk_core  pass  0.024696 ns (at most 0.05555)
    slew/func/TT                pass  38.048 ps (at most 60), u_decoder.beat_data[34]$_DFFE_PP_/CLK; 0 of 3492 pins over

======================  ==========  ==========  ===========
figure                  top-pad     top-climb   top-climb2
======================  ==========  ==========  ===========
port skew at SS         58.2 ps     37.1 ps     37.2 ps
clock-pin slew at TT    88.0 ps     74.1 ps     38.0 ps
setup at SS             +9.0 ps     +8.4 ps     +6.4 ps
hold at FF              +1.9 ps     -2.7 ps     +2.0 ps
IR drop                 1.72%       (no lane power)  1.72%
second ECO round        2,679 s     2,737 s     2,956 s
final stage             44 s        44 s        57 s
placed cells (top)      26,496      26,533      26,534
======================  ==========  ==========  ===========

A second run with ``--only equiv,rtl,gatesim`` (89 s) passed all three:
equivalence (6 of 6), RTL comparison (6 of 6) and gate simulation (24 of 24).

The flow's own final report on top-climb2: worst setup +15.08 ps, worst hold
+1.96 ps, no TNS. The second round's own timing after its route read
-0.72 ps of setup and -1.79 ps of hold on the fresh extraction; sign-off,
which extracts again, reads both positive.

Whole sign-off run
------------------

``signoff run signoff/cre_top.toml --record`` on top-climb2 (four jobs, at
commit f18b9b4, beside the lane's unbounded route until that was killed for
memory, then beside a lane trial), 6,087 s::

    SIGNOFF FAIL cre_top (not signed off): 25 passed; failed: record; open: drc, lvs, levels, goals; not applicable: frozen, antenna, rebuilt, faults

- passed: lock, design, size, structure, equiv, rtl, bench (15 of 15, 376 s),
  coverage, mutants (2,502 s), gatesim, crossings, placement, macros, grid,
  routing, power, ir, corners, parasitics, slack, clocks, electrical, sdc,
  constrained, exceptions;
- drc (6,082 s): 3,427 deck violations in 12 rules on the 481 windows drawn
  (M4.S.2 1,344, M5.S.2 516, M4.S.1 442, M4.AUX.3 441, V4.S.1-2-3 421; 3,431
  on top-pad), at positions inside the lanes that repeat one lane pitch apart;
- lvs (974 s into the run): one short, VDD to VSS, as on top-pad;
- levels: the lane's run (lane-pad) says FAIL;
- goals: 38.58 cycles a candidate against 30;
- record: the top's 17 figures went to ``runs/signoff.csv``, and the item
  failed only because the pending row for it had nothing left to cover; the
  row is removed.

Own checks on top-climb2 with lane-pad (``scripts/run_flat_sta.sh``, on the
sign-off run's netlists and parasitics): flat timing fails only inside the
lanes (setup -91.4 ps at SS in func, hold -0.4 ps at FF in func on the
lane's scan-input path), with no top path among the five worst; flat clock
skew between spine and lane port registers is 183.9 ps at SS (u_lane6)
against the plan's 30 ps, 138.0 ps at TT.
