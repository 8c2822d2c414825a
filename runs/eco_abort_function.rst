Abort ECO: function of the patched RTL
======================================

The abort ECO's RTL and bench change is ``eco/abort.patch``, which
``make -f eco/eco.mk eco-src`` applies to a copy in ``build/eco/src``.
``make -f eco/eco.mk eco-bench`` then runs the design and bench checks of
sign-off on the copy, once with the base runs and once with the abort runs
(``signoff/cre_top_abort.toml`` of the copy). The RTL was not synthesized, and
no gate simulation, coverage or layout check was run on it.

Bench
-----

The patch was applied to two bases: the branch's own, with the window of the
frozen RTL, and the main line's, with the window restructured after freeze.
Both took every hunk (the main line's bench with offsets of up to 48 lines).

.. list-table::
   :header-rows: 1

   * - Base
     - Base runs (12)
     - Abort runs (9)
     - Figures
   * - branch (frozen window)
     - pass, 34 s
     - pass, 34 s
     - abort_response_cycles 3, cycles_per_candidate 38.58 (the branch's
       window of measure), commit_cycles 36
   * - main line (restructured window)
     - pass, 85 s
     - pass, 73 s
     - abort_response_cycles 3, cycles_per_candidate 40 (320 for each lane),
       commit_cycles 36

The abort runs print the phase that each abort cut, read from the partial
sums, for example::

    [cycle 147] abort response of candidate 0003: 12 cycles at the pins, 3 in the lane
    [cycle 147] abort of candidate 0003: header, sums 10788 4666 10920 0 of 15191 4666 199822 203020
    [cycle 472] abort of candidate 000b: residual, sums 4562 882 4187 114758 of 4562 882 4187 134293
    [cycle 835] abort of candidate 000b: none, sums 0 0 0 0 of 0 0 0 0

A scratch copy of the bench that probed the lanes' packer phases placed each
directed abort: the header abort 84 cycles after the candidate's header beat
reached lane 0, the abort at the header-to-luma change in the cycle before
the packer's change, and the abort at the chroma end in the cycle before the
next candidate's header phase, which shares the window with the aborted
candidate's last chroma bins there (bank 2 frozen, bank 0 written). The same
probe gave the top's fixed latencies that the bench subtracts: 3 cycles from
acceptance at the pins to the lanes' inputs and 6 from a lane's ``res_valid``
to the block's.

The four-state reset check (``scripts/check_reset_x.sh build/eco/src/rtl``)
passes on the patched RTL: 72 cycles checked, none with an unknown control
output.

Mutants
-------

``signoff run --only mutants`` draws its mutants over all modules and cannot
be pointed at the ECO's lines, so the abort logic was mutated by hand: one
edit of the patched RTL a mutant (a scratch script, not kept), each run
against the nine abort runs until one failed or hung. The first round, on the
branch's base, left four survivors. Two only change when the lane does its
work (the window's freeze and the held buffer reads), one turns the held half
of a header read to the other half, and the fourth removed the store's
relaxed assertion, which showed that no run let a commit's base writes meet an
aborted candidate's last snapshot writes. The patch then got assertions that
a frozen candidate's bins never clock a bank and that a held half is never
read, and ``eco_commit`` got an abort late in the luma phase, just ahead of a
commit. The second round ran on the main line's base. The assertions killed
the three mutants of the freeze and the reads (in ``eco_luma`` and
``eco_queued``), and the store's assertion as in the base fired in
``eco_commit``. After the second round ``eco_stream`` was widened so that its
aborts also come after finished candidates (0 to 19 candidates later, from 0
to 11), and the mutant that it had killed, the record mark kept over a push,
was run again and is still killed by it.

.. list-table::
   :header-rows: 1

   * - Round
     - Mutants
     - Killed
     - Survivors
   * - first
     - 22
     - 18
     - window freeze off, reads not held, header read held on the other
       half, store assertion as in the base
   * - second
     - 22
     - 22
     - none

Size
----

Synthesized alone with Yosys and ABC on the LVT TT libraries of ASAP7, the
lane's result unit went from 1,087 cells to 1,196 with the patch, and the other
changes add about 25 gates by count (the three bank enables, the bin freeze,
the buffer grants, the accumulator enables and the abort decode). That is
about 135 cells against the limit of 150, about 85 of them in the four
16-bit tag compares. New flops: the four record marks and the shown flag;
result bit 118 has a flop in the base netlist already. These are estimates
from the RTL; the physical ECO counts the real ones.

Smaller patch
-------------

The patch was rebuilt for size, with the freeze moved to the first cost
stage, the banks' clock enables by the candidate that each bank serves, the
buffer's half enables, the binarizer's grant and the scanner's step. Its bench
runs, its reset check and a new round of hand mutants on the changed logic
are in Abort ECO: a smaller RTL patch, and the figures above are those of the
previous patch.
