Top trial top-ramp: a ramp limit on the lane's view inputs
=========================================================

Why
---

Flat timing of run top-ks with lane-ks (``runs/top_ks.rst``) missed setup by
145.1 ps on bit 54 of the candidate bus, which one BUFx12f drives into lanes
2, 3, 6 and 7 over a net of 327 by 55 um. The top's own timing read the same
path as met (+80.8 ps): it sees a ramp of 920.9 ps at ``u_lane7/cand_data[54]``,
but the lane's view (``write_timing_model``) gives each input one setup value
(201.8 ps at SS), whatever the ramp, and sets no ``max_transition`` on the
inputs, so neither the top's repair nor the slew checks hold a lane pin. The
lane's first cell behind the pin, a hold buffer, takes 587.6 ps from that
ramp in flat timing.

What changed
------------

``flow/scripts/views.tcl`` writes ``max_transition`` on every data input of
each view it writes (not on the clock), from ``VIEW_INPUT_MAX_TRANSITION``
(80 ps, set in the lane's configuration; the lane's own constraints drive its
inputs with a BUFx4).

Run
---

Trial ``top-ramp``: the top's flow of commit 61d0b6d with that change, in a
scratch checkout, from synthesis to global route, against lane-k's tree-stage
database (the database that run top-ks was placed against), four threads,
beside CI. Global route of top-ks and of the trial, each read again with the
global route's parasitics (one session each, the same script)::

    top-ks    lane data inputs 3208, worst ramp 920.734863 ps at u_lane7/cand_data[54], 1207 over 80 ps
    top-ramp  lane data inputs 3208, worst ramp 295.792847 ps at u_lane7/cand_data[118], 24 over 80 ps

.. list-table::
   :header-rows: 1

   * - Stage (flow's own timer, SS)
     - top-ks
     - top-ramp
   * - placement repair: slew misses found, buffers
     - 1,605, 8,542
     - 1,815, 10,250
   * - tree: hold buffers
     - 5,567
     - 7,259
   * - global route after repair: setup, TNS, hold
     - -84.2 ps, -1,472.9 ps, +3.8 ps
     - -85.7 ps, -2,656.8 ps, -4.9 ps
   * - ``u_lane7/cand_data[54]`` ramp at global route
     - 920.7 ps
     - 49.0 ps
   * - cells at global route; overflow
     - 27,201; none
     - 31,915; none
   * - global route time
     - 672 s
     - 1,068 s (beside CI)

The limit costs about 1,700 buffers in placement and 1,700 hold buffers in the
tree stage (4,714 cells more at global route, 17% of the top's cells), leaves setup at global route where it was, and takes the ramps at
the lane pins from 1,207 over 80 ps to 24. The trial was not routed, and no
top has been built with the change to sign-off: the top of record, top-ks,
was made without it. The change is in the flow from the commit that adds this
record on, for the next top run; the top's sign-off will then hold the lane
pins to 80 ps too, since its electrical check reads Liberty's limits.
