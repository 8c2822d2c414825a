Flat clock skew at the lane ports, taken apart
==============================================

The own flat skew check (``scripts/run_flat_sta.sh skew``) fails on top-ks
with lane-ks: 186.3 ps at SS in func at u_lane6, against the plan's 30 ps
(``runs/top_ks.rst``). The check prints only each lane's range. To see where
the spread comes from, ``scripts/report_port_arrivals.tcl`` (one OpenSTA
session on the same flat design, the sign-off runs' netlists and SS
parasitics of top-ks and lane-ks, the top's SDC, slow corner, func mode)
wrote the clock arrival of every register on either side of a lane port, and
``scripts/summarize_port_arrivals.py`` grouped them. Mean of early and late
arrival, ps::

    spine registers by top unit
    all                               1127  min  624.0  mean  702.4  max  770.4 ps
    u_scheduler                          8  min  625.9  mean  654.6  max  694.0 ps
    u_bus_stage                        267  min  674.7  mean  679.8  max  697.1 ps
    u_collector                        641  min  629.6  mean  702.5  max  717.7 ps
    u_commit_net                       146  min  624.0  mean  724.5  max  735.5 ps
    u_reset_pipe                         1  min  735.7  mean  735.7  max  735.7 ps
    scan stage flops                    64  min  693.6  mean  750.5  max  770.4 ps
    lane port registers
    u_lane0                            657  min  741.3  mean  765.1  max  793.1 ps
    u_lane1                            657  min  723.0  mean  746.8  max  774.8 ps
    u_lane2                            657  min  724.1  mean  747.9  max  775.9 ps
    u_lane3                            657  min  733.2  mean  757.0  max  785.0 ps
    u_lane4                            657  min  745.4  mean  769.2  max  797.2 ps
    u_lane5                            657  min  714.7  mean  738.5  max  766.5 ps
    u_lane6                            657  min  758.5  mean  782.3  max  810.3 ps
    u_lane7                            657  min  724.0  mean  747.8  max  775.8 ps
    lane port registers by lane unit and side (u_lane6)
    u_lane6 u_port in_to               394  min  758.5  mean  772.1  max  802.3 ps
    u_lane6 u_store out_from           129  min  765.6  mean  790.2  max  793.3 ps
    u_lane6 u_result out_from          126  min  759.1  mean  806.2  max  810.3 ps

Every lane shows the same pattern inside, shifted by its clock pin's arrival.

Diagnosis
---------

The 186.3 ps has four parts, none of which alone fits in 30 ps:

1. Inside each lane the port registers spread over 51.8 ps: the result
   registers that drive the result port sit 34 ps after the input registers
   of the packet port (u_port 772.1, u_result 806.2 on u_lane6). The lane's
   tree balances all 8,793 flops to one target, and the port registers are
   no group of their own. Sign-off's lane check (port registers against
   their own mean, 55.6 ps allowed) passes this; the plan's 30 ps between
   spine and lane does not.
2. The lanes' clock pins are reached at different times: the lane port
   means run from 738.5 (u_lane5) to 782.3 ps (u_lane6), 43.8 ps apart.
3. The spine registers lie earlier than the lanes' port registers: the
   spine's mean is 702.4 ps, the lanes' 756.8 ps. The bus stage, which
   drives the candidate bus into the lanes, is the earliest unit (679.8 ps
   mean).
4. A few spine registers lie far ahead of the rest (624.0 to 630.0 ps:
   u_commit_net.cmt_src_*, u_scheduler.credit_pulse_q, u_collector.lane_valid_q[6],
   [7] and lane_res_ack[6]). The worst lane's figure is the earliest of
   these against u_lane6's latest result register. One of them,
   u_collector.lane_res_ack[6] at 629.7 ps, launches the path into u_lane6
   whose flat hold misses by 4.3 ps at FF (``runs/top_ks.rst``): it leaves
   the top well over 100 ps before the lane's registers take their edge at SS.

What would close it, not done in this pass: in the lane, a tree group for
the port registers with a target of its own (insert_buffer -load_pins on
the leaf nets after the tree, since the tree builder ignores pin
latencies), so that they spread over 10 ps or so; at the top, a delay per
lane clock pin that brings the eight lanes together, and the spine units'
leaves moved later by about 50 ps to meet them. The lane's port registers
come out of the lane's tree, so the top cannot fix part 1 alone.

The report script has been seen to fail on a bad input: a line with an
infinite arrival and a line with two fields each stop
``summarize_port_arrivals.py`` with exit status 1.
