Lane run lane-ks: threshold-voltage swaps by swapMaster on lane-k's route
=========================================================================

Run ``lane-ks``: ``make cre_lane-final`` with the flow of commit f4265f7 on the
databases of run lane-k (``runs/lane_k.rst``), whose stages up to the bounded
detailed route were current, so only the ECO stage (5_3_eco), the final stage
and the GDS ran again; eight threads, beside the top's detailed route (four
threads). Then the lane's whole sign-off run, ``signoff run
signoff/cre_lane.toml -j 8 --record`` (1,288 s). The lane of record from this
pass on.

Why
---

Lane-k's sign-off run failed clocks on a clock-pin slew of 60.7 ps at TT on 3
of 8,793 pins (limit 60), and missed setup by 106.4 ps. The route is bounded and
dirty, so an ECO that moves cells or routes would work on every marker left; a
swap for a cell's twin of another threshold voltage moves nothing. The first
such ECO (lane-k's first sign-off run) used the resizer's swaps in the stage's
own session, and they took the wires off 5,197 nets.

What changed
------------

- The resizer runs in sessions of its own (``flow/scripts/eco_swaps.tcl``),
  whose database is never written, and only lists the swaps; the stage applies
  the list with odb's ``swapMaster`` and stops on any net whose wire count
  changed (``check_wires``) and on any change other than a same-outline twin
  (``check_vt_swaps``), both seen to fail in ``scripts/test_checks_phys.sh``.
- A session of the typical corner lists the clock drivers of pins over 58 ps
  (``ECO_CLOCK_SLEW_LIMIT``) for their SLVT twins; those go first.
- Each round of the setup step starts again from the route's extraction and the
  previous round's list (``ECO_SWAP_ROUNDS`` = 2); the drivers of pins over the
  slew limit at the slow corner go to SLVT first.
- In a session that holds no routes, the resizer's first swap crashed the
  router's callback::

      Signal 11 received
       2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
       4# odb::dbInst::swapMaster(odb::dbMaster*) in /usr/local/bin/openroad.bin

  so the listing session loads the routes from the guides first.

The stage's own lines::

    eco swaps: 7 clock pins over 58.0 ps at the typical corner (worst 60.73 ps); 2 of their 2 drivers listed for SLVT
    eco swaps: 16 drivers of pins over their slew limit, 12 of them swapped to SLVT
    eco swaps: 2775 cells listed
    eco: swap round 1 lists 2775 cells
    eco: swap round 2 lists 3960 cells
    eco: 3960 swaps applied with swapMaster
    eco: 3960 cells swapped to their other-threshold twins; placement and wires unchanged; 18.5% of 89262 core cells SLVT
    worst slack max -99.81
    worst slack min -0.52
    tns max -100423.14

The resizer's own estimate after round 1 read -80.4 ps (TNS -88,010 ps); the
next round, from the extraction, read -99.8 ps again: after its first swaps
the resizer times on estimated wires. A trial with three rounds (scratch
build, same inputs) ended at TNS -100,339 ps, so two are kept. Stage times:
ECO 621 s, final 140 s.

Sign-off, lane-k and lane-ks
----------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - lane-k (ECO off)
     - lane-ks
   * - verdict
     - SIGNOFF FAIL, 19 passed (clocks had no pending row)
     - SIGNOFF OPEN, 20 passed
   * - clocks: clock-pin slew at TT
     - 60.7 ps, 3 pins over 60
     - 59.3 ps, none over
   * - setup at SS
     - -106.4 ps, 2,269 endpoints, TNS 141.7 ns
     - -99.8 ps, 2,234 endpoints, TNS 100.4 ns
   * - output setup at SS
     - -25.9 ps, 4 endpoints
     - -6.4 ps, 3 endpoints
   * - hold at FF
     - -0.5 ps, 3 scan inputs
     - -0.5 ps, the same 3
   * - slew over 320 ps at SS / TT / FF
     - 81 / 39 / 44 pins
     - 61 / 38 / 43 pins, worst 427.5 ps
   * - opens (routing, lvs)
     - none
     - none (0 of 90,132 nets open)
   * - power at TT
     - 40.33 mW
     - 40.44 mW (leakage 0.82 mW)
   * - port registers at SS
     - within 28.8 ps of the mean
     - within 28.7 ps

Unchanged, since no wire moved: drc 1,472, lvs 596 shorts, 7,096 shorts in
routing, the size bar (76,941 cells) and the RTL comparison (one register,
``u_result.setup_pointer``). The sign-off command's own lines::

    PASS  clocks       10 of 10 items passed, 605 s
    OPEN  slack        32 of 36 items passed, 185 s
            fail setup/func/SS: -0.099815 ns (at least 0), u_packer.bin_slot[0]$_DFF_P_/QN to u_window.u_bank1.context_state[3]$_DFFE_PP_/D; 2234 of 18411 endpoints miss, by 100.4 ns in all
    SIGNOFF OPEN cre_lane (not signed off): 20 passed; open: size, rtl, routing, drc, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The worst path (ECO log, slow corner) is all SLVT already: from
``u_packer.bin_slot[0]`` through a buffer with fanout 21, an AO32x1 that takes
245 ps into its wire and a BUFx12f that takes 102 ps, to a bank register; its
launch clock comes through the port-balanced register tree 34 ps after its
capture clock on the gated bank tree. Swaps alone do not close it; the wires
of the bounded route and the tree's balance do.
