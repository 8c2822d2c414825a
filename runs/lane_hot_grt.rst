Lane: densest bins, held in placement or derated at global route
================================================================

Runs ``lane-r6-place`` and ``lane-r6-grt``: the lane from synthesis with the
flow of commits aaa2105 and after (state machines keep their RTL encoding,
the frozen outline given), eight threads, beside the top's detailed route
and ECO rounds.

Where the router fails
----------------------

On lane-pad's global-route database, signal pins were counted in 10 um bins
(standard cells only, by cell centre) and set beside the bounded route's
marker report (24,655 markers listed). Markers per bin, by the bin's pins per
um2::

    pins per um2   bins   mean markers
    16              61        36
    17              38       115
    18              17       275
    19               9     1,358

The 39 bins of 17 pins per um2 or more held 18,465 of the 24,655 markers,
the 26 of 17.5 or more 16,886. The two hot places (north of the bank
multiplexers' window, x 100 to 130, y 110 to 140 um, and the window itself)
hold 620 and 547 of the lane's 2,720 AO32 cells, with AND5 and OR5: the
context banks' read and write multiplexers. Their cell area is 0.46 of the
bin, below the lane's 0.50 to 0.54: the load is pins and wires, not cells.

Holding more bins in placement
------------------------------

The placement's bin hold (partial blockages at 60% over bins above a pin
limit, then another placement) was run with a limit of 17 pins per um2 and
three rounds in place of 19.5 and two. It held 17, then 19, then 39 more
bins (75 in all), and the cells pushed out crowded the bins around them::

    global place: 75 bins held, densest bin 20.9 pins per um2

    placement          bins >= 19   bins >= 18   bins >= 17   densest
    lane-pad (19.5)         1           11           26         19.1
    limit 17                9           35           58         20.9

The hold makes the placement denser in pins, not less, where the limit lies
near the lane's mean (16 to 17). The run was stopped after global placement
and the limit set back to 19.5 (two rounds; no bin was held on this netlist).

Derating the densest bins at global route
-----------------------------------------

The global router was given less capacity in the bins of 17.5 pins per um2
or more (14 bins on this netlist), on top of the lane's derates (M2 0.30,
M3 0.25, M4 to M6 0.05), by ``set_global_routing_region_adjustment``
(``flow/scripts/global_route.tcl``, ``GRT_HOT_*``):

- M2 0.55, M3 0.50, M4 0.35, M5 0.30, M6 0.10: the router warned
  ``[WARNING GRT-0113] Underflow in reduce: cap, reducedCap: 0, 65532`` on 40
  edges. FastRoute then sets such an edge's capacity to the wrapped value,
  so the result would not be sound; M5 and M6, whose edges under the grid's
  straps have no capacity left, are left out since. The first try was stopped.
- M2 0.55, M3 0.50, M4 0.35: no warning, but the router did not clear its
  overflow in 50 extra rounds (lane-pad needed 3), dropped the clock nets'
  rules (``GRT-0273``) and went on; stopped after 62 minutes.
- M2 0.45, M3 0.40, M4 0.20: the same; after 50 extra rounds the router
  dropped the bank clock's rules (``GRT-0273``,
  ``clknet_0_u_window.bank1_clock``) and went on; stopped after 39 minutes.

Neither derate left the router a way around the bins: their own nets fill
them, and any capacity taken from them overflows. The flow keeps the hot-bin
derate as an option (``GRT_HOT_PINS``) but the lane leaves it unset. The
route's markers sit where the placement puts the most pins, and neither
holding those bins in placement nor derating them at global route brings the
pins per um2 down there; that needs fewer pins in the banks' multiplexers
(their five-input cells), or more area for them, which the frozen outline at
56% does not give.

Stage figures
-------------

Tree stage (flow's timer, SS, placement parasitics), against lane-pad:

    lane-r6:  worst slack max -1.57 ps, tns max -2.82 ps, hold +8.21 ps, 14,225 um2
    lane-pad: worst slack max -8.12 ps, tns max -38.73 ps, hold +8.47 ps, 14,382 um2

Synthesis without state-machine recoding gives 82,270 cells (82,106) and
8,398 flops (8,424).

RTL comparison of the new synthesis
-----------------------------------

``signoff run --only rtl`` on the synthesized netlist of this run (a trial
configuration naming it as the final database; scan is stitched later, and
the check holds scan_en at 0), 718 s:

    fail registers: 2399 of 8713 registers' next states differ from the RTL:
        u_store.read_bank, u_packer.bin_slot[13], ...
    fail macros: 108 of 822 macro inputs differ from the RTL:
        u_store.u_store1.u_macro/wmask_in[0], ...
    note: 177 registers of the RTL have no partner: u_store.read_bank[0],
        u_store.pending_mask[126], ...
    note: 5 registers of the final netlist have no partner:
        u_store.read_bank[0], u_store.read_bank[1],
        u_window.g_sequencer[0].u_sequencer.candidate[0] to [2]

against 3,351 registers on lane-pad's final netlist (flow with state-machine
recoding). The window sequencers' state registers and ``u_store.copy_state``
now pair. Of the 2,399, 2,398 are listed as unmatched; the registers left
without a partner are the write-mask register's merged bits
(``pending_mask``, 108, the same 108 macro inputs), constant bits
(``cost_next[14]`` to ``[19]``, two bits of every residual queue entry),
``read_bank`` (two bits on both sides, unpaired although the netlist's flops
take ``load_request_bank`` directly) and the sequencer's ``candidate``, which
the RTL side names ``bank_candidate``. The context banks' 2,115 registers,
loaded through ``read_bank``'s selection, are among the unmatched. Not
resolved; the Yosys session of this check holds 13.6 GB.
