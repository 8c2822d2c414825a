Top clock tree, second pass
===========================

Runs ``top-cts-2`` and ``top-grt-2``: the top rebuilt against the views of
the frozen lane's tree-stage database (``make cre_top-route
CRE_LANE_ABSTRACT_DB=...``, flow of commit f004745), four threads.

Clock-pin slew
--------------

The routed trial top failed the kit's clock-pin slew bar of 60 ps at TT on
82 of 3,492 pins (122 ps at ``u_scheduler.bus_data[2]``). A TT session on
that trial's extracted layout grouped them by driver: leaf nets of 18 to 21
sinks spread over the 50 um cluster diameter (up to 122 ps), trunk nets of
6 to 9 sinks behind the clock gates (70 to 93 ps), and leaves of four lane
clock pins up to 500 um apart (97 to 133 ps)::

    clknet_leaf_6_clk_core BUFx8_ASAP7_75t_L fanout=4 slew=133
    clknet_leaf_11__09233_ BUFx8_ASAP7_75t_L fanout=21 slew=121
    clknet_4_4_0__09226_ BUFx12_ASAP7_75t_L fanout=8 slew=93

Tree-builder trials on the placed top (sessions of their own, slow corner,
placement parasitics):

- ``-distance_between_buffers 80``: 26 pins over 60 ps, worst 168 ps.
- ``-macro_clustering_size 1``: the tree builder stops with signal 11 in
  ``writeClockNetsToDb``.
- ``-distance_between_buffers 80 -macro_clustering_size 2``: 23 over, worst
  168 ps, on a repair buffer (``wire22843``) that the tree's own clock-net
  repair put on a 4-sink net about 100 um wide.

The top now uses clusters of 12 sinks within 25 um, buffering every 80 um and
lane clock pins in pairs, and a new stage (``4_2_clock``) that buffers clock
wires longer than 60 um::

    clock ports: after the tree, 44 clock pins over 50 ps at the slow corner, worst 169.0 ps
    clock ports: after buffering clock wires longer than 60 um, 0 clock pins over 50 ps at the slow corner, worst 46.2 ps

The figure at TT after routing is the sign-off run's.

South scan stage flops
----------------------

The 64 flops that register the lane chains at the south scan pins arrive 78 to
197 ps after the mean register arrival (697 ps at SS) on the tree builder's
branches. A trial that hung them higher on the tree, one buffer for each 20 um
tile and up to six levels of climbing toward the root, left them 100 to 220
ps late: the wire from the spine's branches to the south edge outweighs the
levels saved. They stay on the builder's branches and are listed under
``[[timing.offset]]`` in the top's sign-off configuration, with that reason;
their hold is left to repair.

Stage figures (flow's own timer, SS)
------------------------------------

================  ========  ========  =========  ==========
stage             WNS (ps)  TNS (ps)  hold (ps)  time (s)
================  ========  ========  =========  ==========
clock tree        +3.5      0         -2.5       101
clock stage       +0.2      0         +9.7       47
global route      -48.7     -743      +1.6       549
================  ========  ========  =========  ==========

The worst path at global route runs from the candidate bus stage to the
far lane: ``u_bus_stage.out_data[129]`` (clocked at 722 ps behind its clock
gate) through 790 ps of repeated wire to ``u_lane7/cand_data[129]``, whose
input arc in the lane's view is 101.7 ps.

Port-register balancing, tried and withdrawn
--------------------------------------------

Sign-off found 3 of 397 port registers beyond the 55.6 ps allowed from the
mean: ``u_decoder.in_valid_q`` 73 ps late, behind four long-wire buffers of the
tree, and ``u_reset_pipe.rst_port_n`` 58 ps early at TT. A step was added to
the clock stage: after the long clock wires are buffered, every register fed
from a data port, or feeding one, is timed at SS; one earlier than the mean
by more than 25 ps gets delay buffers (BUFx2, about 40 ps each) on its clock
pin, and a later one is moved to the leaf within 40 um whose arrival brings it
nearest the mean. ``insert_buffer`` crashed on these leaf nets, so the buffers
were made in the database.

On the previous pass's tree database the step changed 5 registers and took
the spread from -60.5/+67.3 ps to -16.7/+14.2 ps. On this pass's tree (new lane
views, new floorplan) the spread before it was -38.0/+106.0 ps over many
registers, and the step changed 284 of 389 of them for -35.5/+80.6 ps: moving
many registers onto a few early leaves loaded those leaves, which the step
does not allow for. The global route's repair that followed ended with
congestion (``GRT-0116``). The step was taken out again (commit 7e3e4cd), after
which the same database routed; port skew stays open.
