=============
Design Review
=============

The design was reviewed against its requirements before design work began,
by working concrete cases through it and recomputing its budgets. Each fault
below is stated with the case that fails, its severity, the fix now in the
CABAC Rate Estimator Specification or the reason for none, and the test or run
that covers it. DR-11 to DR-15 were found when the revised design was reviewed
again. DR-16 to DR-22 were found when the context window's structure, revised
after the RTL freeze, was reviewed from the requirements and the changed
specification alone, by working a phase change, same-context runs of bins,
loads during writes, aborts in each phase, scan shift, slots beyond a bank's
size and write-backs during writes. The review also recomputed the commit latency, the macro area, the
memory use, the pin and track counts of the lane port edge and the spine, the
sum width and the port budgets, and found them within their targets.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A 960-bin P_16x16 frame candidate (28 header, 700 luma, 8 chroma DC and
       224 chroma AC bins) takes 249 to 265 lane cycles with two window banks
       and a 26-cycle copy of the base ahead of luma, which is 31 to 33 cycles
       a candidate against 30.
     - high
     - Three window banks, each with two phases' time to write back and
       reload. Chroma DC and AC form one phase, a cycle can take bins from two
       banks, write-back is masked, the uncovered contexts are copied in idle
       store cycles, and contexts are stored in phase order.
     - cycle model (workload and shortest real phases), workload run
       (``FIGURE cycles_per_candidate``)
   * - DR-2
     - With a registered ``res_ready``, a word shown while ready is 1 in one
       cycle and 0 in the next is lost, and with ready rising instead it is
       taken twice.
     - high
     - ``res_ready`` drives the output register enable from the pin, and a
       two-entry buffer ahead of it absorbs the lag of the registered copy.
       Lane result ports use a valid and a registered acknowledge, and each
       word is captured once.
     - backpressure run (random ``res_ready``, ready falling in the cycle
       after a word appears)
   * - DR-3
     - One 2,000-bin intra candidate in lane 0 among skip candidates. Lane 0
       stops granting with two candidates buffered, lanes 1 to 7 reach three
       live tags, and the 24th candidate becomes the fourth tag of lane 1 and
       overwrites the second candidate, so a commit of it misses after only
       24 candidates.
     - high
     - No lane gets its fourth live tag while another holds fewer than three.
       Once all hold three, the next candidate goes to the lane with the
       oldest live tag, so the latest 24 can always be committed.
     - dispatch run (one long candidate among short ones, commits of each of
       the latest 24 tags, an evicted tag that misses), Murphi protocol model
       (``make model``)
   * - DR-4
     - A B_8x8 candidate with four B_Bi_4x4 sub-macroblocks carries 64 MVD
       components and the MBAFF neighbour data, about 1,900 bits, against
       768 bits in three header beats.
     - high
     - Up to eight header beats, kept in the coefficient buffer half and read
       as the binarizer walks the header. The specification states that
       packets over 30 beats are limited by the west port.
     - headers run (each header length, the largest B_8x8 and P_8x8
       candidates in frame and field pairs), mbaff run
   * - DR-5
     - An SDFH register that drives an SRAM input directly arrives about
       28 ps after the clock at FF, against 58 ps required, on about 800
       inputs a lane. Plain hold repair would put thousands of buffers where
       the pin-escape strip is.
     - high
     - SRAM clock pins hang on the register tree and are clocked about 40 ps
       early, with the reason at the constraint. The remaining hold buffers
       are counted in the lane size, and a placeable band lies behind the
       strip.
     - lane placed timing, hold at FF in the lane sign-off run and the
       hold-buffer count in its run record
   * - DR-6
     - The abort of candidate 9 arrives in its chroma phase while another
       bank loads the header contexts of candidate 17 in the same lane.
       Freezing a single window clock gate stops that load while the
       sequencer runs on, so candidate 17 starts on stale contexts, or the
       lane hangs if the freeze waits for its start.
     - high
     - Each bank has a separate named clock gate, the ECO freezes only the
       running bank, and the candidate start strobe is a named net.
     - ECO testbench runs (abort in each phase, abort while the next
       candidate preloads, abort of a finished and of an unknown tag), not
       built yet
   * - DR-7
     - Four chained transitions need about 1,015 ps of the 1,111 ps period
       with clock-to-Q, setup, uncertainty and OCV, and each further chained
       bin adds about 150 ps, so 5 or 6 bins a cycle cannot close.
     - medium
     - The next states for one to ``BINS_PER_CYCLE`` hits on a context are
       computed in parallel from one read, and each bin selects by its count
       of earlier hits, so the loop is one lookup deep at any setting.
     - lane placed timing at the chosen setting
   * - DR-8
     - At 6 bins a cycle a lane needs 160 cycles a candidate (20 for eight
       lanes), but each candidate needs at least 27 beats on the west port
       and the lane bus.
     - medium
     - None in the design. The accepted range stays, the specification states
       the port limit, and the parameter is set by size.
     - workload run at the chosen setting
   * - DR-9
     - The area estimate gives a 102.8 um lane side, not 104 um, and 104 um
       gives 54%. With the growth of the scan swap and of routing, a 104 um
       lane lands between 55% and 63%.
     - medium
     - The outline is sized from the first synthesis's scan netlist with the
       measured growth and hold buffers, snapped to the grid, and fixed at
       RTL freeze.
     - utilization script on the routed lane
   * - DR-10
     - With all 16 buffer halves full, the candidate at the decoder head
       waits, ``cand_ready`` falls, and an abort behind it reaches the lanes
       only after a half frees, often after its candidate has finished.
     - medium
     - None in the design, since the top keeps one broadcast path. The
       interface states the wait, and that an engine that has kept at most 16
       candidates unfinished since the last initialization never makes a
       later packet wait for a lane.
     - ECO run ``eco_outstanding``: behind 16 candidates the stream is held
       only in the 6 cycles after reset and the abort is answered in 3
       cycles; behind 17 the block holds the stream for 299 cycles before it
       takes the abort. The unknown run covers the broadcast path
   * - DR-11
     - A candidate without a luma phase (skip or I_PCM) does not complete its
       end snapshot, because the copy of uncovered contexts runs only during
       the luma phase.
     - high
     - The copy runs in any idle store cycle from the start of the candidate,
       whatever its phases, and the candidate finishes and returns its result
       only after the copy and its last write-back are complete.
     - cycle model short cases (P_Skip, one-block luma, chroma DC only),
       backpressure run (mixed case), Murphi pipeline model
   * - DR-12
     - The registered grant of a lane is still high in the cycle after the
       lane has taken a candidate into its last free half, so the scheduler
       sends the next candidate to a lane with no free half.
     - high
     - The grant is a credit, one pulse for each freed half, with two credits
       for each lane after reset and one spent for each dispatch.
     - dispatch run, Murphi protocol model
   * - DR-13
     - The lifetime of a tag across commits is not defined, so a commit of a
       candidate costed before an earlier commit, or of a tag used twice, has
       no defined snapshot.
     - medium
     - Tags stay live through commits until their snapshot is reused, an
       initialization clears them all, and when a tag occurs twice the
       newest entry is committed.
     - dispatch run, edge run (a tag used twice and then committed), Murphi
       protocol model
   * - DR-14
     - An abort during the header phase freezes the bank that the next
       candidate's header needs, so that candidate cannot load its header
       contexts.
     - high
     - In the ECO the frozen bank is released once the partial sums are
       captured, and the next candidate's header contexts are then loaded
       normally before its start strobe.
     - ECO runs ``eco_header`` and ``eco_queued`` on the patched RTL
   * - DR-15
     - The ECO cannot abort a candidate that waits in a lane, because its tag
       is held only in the coefficient buffer.
     - medium
     - In the ECO each lane compares the abort's tag with every record
       whose word has not been loaded, four at most, and marks each that
       holds it. The running candidate is untouched, and a marked waiting
       one returns zero sums with the aborted flag as soon as the words
       before it have been loaded, also behind an aborted candidate that
       the lane still finishes.
     - ECO runs ``eco_queued`` and ``eco_twice`` on the patched RTL
   * - DR-16
     - At a phase change a chroma bin on bank 2 slot 27 and a header bin on
       bank 0 slot 27 share a cycle. If an entry's write select used the slot
       alone, entry 27 of both banks would take the OR of two next states, and
       a load of bank 0 in a chroma cycle would let chroma writes into bank 0.
     - high
     - Each bank's write enable holds only the bins of its own phase that are
       last on their context, and a bin reads its own bank's output by its
       bank number (Context window structure).
     - window assertion (one write a context a cycle), which stopped the
       MBAFF lane run of the mutant without the bank condition
   * - DR-17
     - Three MPS bins on one context at state 10: an OR of every selected
       bin's next state would write 11 | 12 | 13 = 15 in place of 13.
     - high
     - The data OR takes only the bins that write the entry, and only the last
       bin on a context writes.
     - the MBAFF lane run, which fails the mutant whose data OR takes every
       selected bin (result 2 differs from the model)
   * - DR-18
     - Bins on ctxIdx 273 and 27 share a cycle and have the same slot in
       banks 2 and 0. A same-context count by slot would cost ctxIdx 27 with
       one hit too many and lose ctxIdx 273's update.
     - medium
     - The packer compares phase positions, as it did before the revision;
       the specification now says so.
     - workload and dispatch runs (the model checks every sum and end
       snapshot)
   * - DR-19
     - A candidate without luma residual follows one with full chroma, so its
       chroma bins can come while bank 2 still writes back and reloads; a bin
       whose pair loads in the same cycle would lose its write to the load.
     - medium
     - A phase's bins enter the window only once its bank has loaded for
       their candidate, so a load never meets a write in one bank; the
       specification now says so.
     - window assertion (no load and write in one bank), workload and
       dispatch runs
   * - DR-20
     - A skip candidate's only header bin shares a cycle with the previous
       candidate's chroma; an unload of pair 0 in that cycle would miss its
       update.
     - low
     - A bank's write-back starts after its phase's end marker has left the
       loop register; the specification now says so.
     - workload and dispatch runs (end snapshots checked through commits)
   * - DR-21
     - An abort early in a B_8x8 header captures the partial sums and
       releases bank 0, which then loads the next candidate, while the
       aborted candidate's later header bins still reach the window and
       overwrite the next candidate's contexts. At a phase change two banks
       run, so "the running bank" is not one bank.
     - high
     - In the ECO the aborted candidate's remaining bins pass its own phases
       silently after the flagged word, so no bank reloads under them, and
       the freeze acts on every bank by the candidate's parity.
     - ECO runs ``eco_header``, ``eco_phase`` and ``eco_stream`` on the
       patched RTL
   * - DR-22
     - The terminate bin (ctxIdx 276, bank 0 slot 85) is always last on its
       context; if it wrote, the header write-back would change a context
       that the costing rules leave unchanged.
     - low
     - The terminate bin never writes (it is no context bin in the packer).
     - window assertion (the terminate bin never writes), which stopped the
       header and MBAFF lane runs of the mutant that lets it write. Without
       the assertion every run passed that mutant, because position 85 is
       stored and never read, so its write is not seen at the ports

The testbench runs, the cycle model and the Murphi models are part of the
base design. Their results, and those of placed timing and the utilization
script, are kept in the run records and not in this table.
