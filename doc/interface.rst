==============================
CABAC Rate Estimator Interface
==============================

The block has a candidate stream on the west edge, a result stream on the east
edge, and clock, reset and scan on the south edge. The inputs are registered
directly behind their pins and the outputs come from flops. The one exception
is ``res_ready``, which drives the load enable of the output register as well
as one flop. The packet
and result formats, the costing rules and the reset length are given in the
CABAC Rate Estimator Specification, and this document refers to its sections
by name.

Block ports
===========

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 10 58

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk_core``
     - in
     - 1
     - south
     - the only clock
   * - ``rst_core_n``
     - in
     - 1
     - south
     - synchronous reset, active low
   * - ``cand_valid``
     - in
     - 1
     - west
     - 1 when a beat is offered on ``cand_data``
   * - ``cand_data``
     - in
     - 256
     - west
     - packet beat
   * - ``cand_ready``
     - out
     - 1
     - west
     - 1 when the block can take a beat in this cycle, from a register
   * - ``res_valid``
     - out
     - 1
     - east
     - 1 when a result word is offered on ``res_data``, from a register
   * - ``res_data``
     - out
     - 128
     - east
     - result word, from a register
   * - ``res_ready``
     - in
     - 1
     - east
     - 1 when you take the word in this cycle, drives the output register
       enable
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable, 0 in the ``func`` mode
   * - ``scan_in``
     - in
     - 36
     - south
     - scan chain inputs, bits 4i+3:4i to lane i and 35:32 to the top
   * - ``scan_out``
     - out
     - 36
     - south
     - scan chain outputs, same mapping

Candidate stream
================

A beat is transferred at each rising edge of ``clk_core`` that ends a cycle in
which ``cand_valid`` and ``cand_ready`` are both 1. The block looks at
``cand_data`` only in such cycles, so what you drive in other cycles does not
matter, and a beat offered while ``cand_ready`` is 0 must be offered again. The
first beat after reset is a header, and after the last beat of a packet (as its
beats field counts) the next beat is the header of the next packet. You can
leave gaps anywhere, also inside a packet.

``cand_ready`` comes from a register, but the input of that register depends
on ``cand_valid`` to avoid a bubble after a stall. The two-entry skid buffer
behind the input register holds the beats that arrive before a fall of
``cand_ready`` takes effect.

.. table:: Candidate beats (x don't care, - no transfer)

   ============== ==== ==== ==== ==== ==== ==== ==== ====
   Cycle           1    2    3    4    5    6    7    8
   ============== ==== ==== ==== ==== ==== ==== ==== ====
   cand_valid      1    1    1    0    1    1    1    1
   cand_ready      1    1    1    1    0    0    1    1
   cand_data       H    D1   D2   x    D3   D3   D3   D4
   transfer        H    D1   D2   \-   \-   \-   D3   D4
   ============== ==== ==== ==== ==== ==== ==== ==== ====

In cycle 4 you have no beat. D3 is offered in cycle 5, while ``cand_ready`` is
0, and it is transferred in cycle 7.

Result stream
=============

A word is transferred at each rising edge that ends a cycle in which
``res_valid`` and ``res_ready`` are both 1. Once ``res_valid`` is 1, it and
``res_data`` hold until the word is transferred. ``res_ready`` can change in
any cycle, and the block reacts to it in the same cycle because it drives the
output register enable directly from the pin. A four-entry buffer ahead of the
output register absorbs the lag of the registered copy of ``res_ready`` that
the logic behind it uses. It needs four entries because the collector
promises a captured word a slot up to 3 cycles before the word lands. No word
is dropped or repeated under any pattern of ``res_ready``. ``res_ready`` must
not wait for ``cand_ready``, or the block can deadlock (see Results under
backpressure).

.. table:: Result words with res_ready falling after a word appears

   ============== ==== ==== ==== ==== ==== ====
   Cycle           1    2    3    4    5    6
   ============== ==== ==== ==== ==== ==== ====
   res_valid       0    1    1    1    1    0
   res_data        x    A    B    B    C    x
   res_ready       1    1    0    1    1    1
   transfer        \-   A    \-   B    C    \-
   ============== ==== ==== ==== ==== ==== ====

B appears in cycle 3, in which ``res_ready`` falls, and is held until cycle 4.
Results leave in packet order, one word for each slice, initialization,
candidate and commit packet.

Clock, reset and scan
=====================

The specification's Reset section gives the minimum length of
``rst_core_n``, what it clears, and the cycles in which ``cand_ready`` and
``res_valid`` are forced to 0. ``clk_core`` must run while ``rst_core_n`` is
low. ``scan_en`` must be 0 in the ``func`` mode.

Lane ports
==========

These are the ports of ``cre_lane``. Lane inputs are registered at the
lane edge and lane outputs come from flops, so no path crosses a lane
without a register.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk_core``
     - in
     - 1
     - clock
   * - ``rst_core_n``
     - in
     - 1
     - reset from the top reset pipeline, registered in the lane
   * - ``cand_valid``
     - in
     - 1
     - 1 with a beat of a candidate dispatched to this lane
   * - ``cand_bcast``
     - in
     - 1
     - 1 with a broadcast beat (slice, initialization, unknown types)
   * - ``cand_data``
     - in
     - 256
     - beat on the shared bus
   * - ``cand_snap``
     - in
     - 2
     - end snapshot (1 to 3) of the dispatched candidate, valid with its
       header beat
   * - ``cand_credit``
     - out
     - 1
     - one-cycle pulse each time a coefficient buffer half becomes free
   * - ``cmt_src_valid``
     - in
     - 1
     - one-cycle command to send snapshot ``cmt_src_snap`` on ``cmt_out``
   * - ``cmt_src_snap``
     - in
     - 2
     - snapshot to send (1 to 3)
   * - ``cmt_out_valid``
     - out
     - 1
     - 1 with a word pair of the commit source on ``cmt_out_data``
   * - ``cmt_out_data``
     - out
     - 128
     - word pair k holds store words 2k in bits 63:0 and 2k+1 in bits
       127:64 of the snapshot
   * - ``cmt_in_valid``
     - in
     - 1
     - 1 with a base word pair on ``cmt_in_data``
   * - ``cmt_in_data``
     - in
     - 128
     - base word pair, same layout
   * - ``res_valid``
     - out
     - 1
     - level, 1 while a result word is on ``res_data``
   * - ``res_data``
     - out
     - 128
     - result word with kind 0, the snapshot field filled for every candidate
       and the lane field 0
   * - ``res_ack``
     - in
     - 1
     - one-cycle pulse after the collector has captured the word
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 4
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - scan chain outputs, tied to 0 in the RTL and stitched after placement

Lane handshakes
===============

Dispatch and credits
--------------------

The scheduler sends a candidate to a lane only while it holds a credit for
that lane. It sends the header beat with the lane's ``cand_valid`` and the end
snapshot on ``cand_snap``, and then the remaining beats of the packet with the
same ``cand_valid``, in order and with gaps where the decoder has no beat. The
lane takes each beat that is marked for it, because the credit guarantees a
free half. It drops beats beyond the 32 that a half holds. When the binarizer
and the scanner have both finished reading a half, the lane pulses
``cand_credit`` for one cycle. The lane holds the pulse back while four
candidate records are in use, and sends it once a record is freed. The scheduler's count rises once the pulse has
passed the registers between the lane and the scheduler.

.. table:: Dispatch to one lane (credits held by the scheduler)

   ============== ==== ==== ==== ==== ==== ==== ====
   Cycle           1    2    3    4    n    n+1  n+2
   ============== ==== ==== ==== ==== ==== ==== ====
   cand_valid      1    1    0    1    0    0    0
   cand_data       H    D1   x    D2   x    x    x
   cand_snap       2    x    x    x    x    x    x
   cand_credit     0    0    0    0    1    0    0
   credits         2    1    1    1    1    1    2
   ============== ==== ==== ==== ==== ==== ==== ====

Broadcast beats
---------------

A broadcast beat is marked with ``cand_bcast`` on all lanes, and each lane
takes it in any cycle after its reset. The bus carries one beat a cycle, and
packets leave the decoder whole, so ``cand_bcast`` and a lane's
``cand_valid`` are not 1 in the same cycle, and beats of two packets do not
interleave.

Lane results
------------

The lane shows a word by holding ``res_valid`` at 1 with ``res_data``. The
collector captures the word and then pulses ``res_ack`` for one cycle, with a
latency that is free. After the ack the lane drops ``res_valid`` for at least
one cycle before it shows the next word. The collector captures a word only
on a ``res_valid`` that it has seen at 0 since its last capture from that
lane, so each word is taken once whatever the latency.

.. table:: Two results from one lane, at the lane pins

   ============== ==== ==== ==== ==== ==== ==== ====
   Cycle           1    2    3    4    5    6    7
   ============== ==== ==== ==== ==== ==== ==== ====
   res_valid       1    1    1    1    0    1    1
   res_data        A    A    A    A    x    B    B
   res_ack         0    0    1    0    0    0    0
   ============== ==== ==== ==== ==== ==== ==== ====

Commit
------

The commit network pulses ``cmt_src_valid`` for one cycle with
``cmt_src_snap`` at the source lane. That lane sends the 26 word pairs of the
snapshot on ``cmt_out`` in order k = 0 to 25, not necessarily in consecutive
cycles. The network selects the source lane's ``cmt_out``, so the value of
``cmt_out_data`` on the other lanes does not matter. It delivers the pairs in
the same order on ``cmt_in`` of all eight lanes, the source included. Each
lane counts the pairs from 0 and writes pair k to address k of both stores,
which is snapshot 0, and its count returns to 0 after pair 25. The write is
made directly from the lane input register.

.. table:: Commit at the source lane

   ============== ==== ==== ==== ==== ==== ==== ====
   Cycle           1    2    3    4    5    6    7
   ============== ==== ==== ==== ==== ==== ==== ====
   cmt_src_valid   1    0    0    0    0    0    0
   cmt_src_snap    3    x    x    x    x    x    x
   cmt_out_valid   0    0    0    1    1    0    1
   cmt_out_data    x    x    x    P0   P1   x    P2
   ============== ==== ==== ==== ==== ==== ==== ====

Concurrent requests
===================

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Case
     - Outcome
   * - Commit and candidates
     - A commit waits until all earlier candidates, the named one included,
       have returned their results to the collector. Candidates behind it wait
       until all lanes have written the new base. A candidate therefore does
       not read a base that is being written, and each candidate after a
       commit is costed from the new base. You can send a commit right after
       the candidate that it names.
   * - Commit read and base write in the source lane
     - The source lane reads snapshot 1, 2 or 3 while it writes snapshot 0,
       so the two do not share an address.
   * - Broadcast and candidate beats
     - They cannot meet (see Broadcast beats). A lane takes broadcast beats
       while it costs candidates. Slice and initialization packets reach the
       lanes only when every earlier result word has left the block, and
       unknown packets are dropped, so no candidate sees a change of its
       parameters or base. In the base revision no candidate is then in any
       lane. In the ECO revision a lane can still be finishing aborted
       candidates, which keep the slice parameters of their buffer half and
       write no snapshot (specification, section "Abort ECO").
   * - Slice or initialization with candidates buffered
     - It waits as the specification's Ordering section states, also when it
       has a format error. The earlier
       candidates are costed with the old parameters or base and the later
       ones with the new. An initialization also clears the live-tag table,
       so a later commit of an earlier tag returns commit_miss.
   * - Eviction
     - When a candidate takes the snapshot of the oldest live tag (Dispatch
       and eviction), that tag stops being live. A later commit of it returns
       commit_miss with lane field 0 and changes no lane. Nothing is evicted
       while fewer than 24 candidates are live.
   * - A tag used twice
     - Tags need not be unique, and each result carries the tag of its
       packet. Both entries stay in the table until their snapshots are
       reused, and a commit of the tag uses the newest.
   * - Commit of a tag that no live candidate carries
     - It returns commit_miss and changes no lane. This also holds for a tag
       that you send only after the commit.
   * - Commit of a candidate with a format error
     - Its end snapshot is a copy of the base, so the base keeps its values.
   * - Unknown types
     - Types 0 and 5 to 15 are broadcast whole, with the length from their
       beats field, return no result and change no state. They wait only for
       the bus, behind the earlier packets. In the ECO revision type 5 is the
       abort packet (specification, section "Abort ECO").
   * - Format errors
     - One result word with format_error, and no effect beyond the one that
       the specification's Format errors section gives. The block takes each
       packet length from the beats field, so a beats field that differs from
       the beats you send misaligns the stream until the next reset.
   * - Results under backpressure
     - While ``res_ready`` is 0, results wait in the block in order. When the
       collector's buffers are full it stops taking lane results, the lanes
       hold their words and stall, the credits stop, and ``cand_ready``
       falls. ``res_ready`` must therefore not wait for
       ``cand_ready`` or for a candidate beat to be accepted, because the
       block would then deadlock.
   * - Reset in mid-transfer
     - A reset discards all packets that the block has partly or wholly
       accepted and all results not yet transferred, including a packet cut
       between beats, a commit in progress and a partly applied
       initialization. Beats and words transferred at the first two edges
       that sample ``rst_core_n`` low are lost too.
   * - First cycle after reset
     - You can hold ``cand_valid`` at 1 from the first cycle after
       ``rst_core_n`` rises. No beat is transferred until ``cand_ready``
       rises, within 8 cycles, and the first beat transferred is taken as a
       header.
       Candidates return no_context until a complete initialization.
   * - Credit pulse and dispatch in one cycle
     - The credit count is unchanged.

Unfinished candidates
=====================

A candidate is unfinished from the transfer of its header beat until the
transfer of its result word. Results return in packet order, so the
unfinished candidates are always the latest ones that you sent. Whatever their
number, no beat or word is lost and the order is kept.

If, since the last initialization or reset, you have sent each candidate only
while at most 15 earlier candidates were unfinished (16 with it, two per
lane), no packet waits for a lane. In the ECO revision this holds only until
a result word with ``aborted`` set. From then on the lanes can take candidates
out of turn and a candidate can wait for its lane, as the next paragraph
describes, until the next initialization or reset at which no lane still
finishes an aborted candidate. Under the first condition, and before any such
word, the dispatch rules give the lanes their candidates in turn, so candidate
n (counted from 0 after the initialization or reset) goes to lane n mod 8. Eight
consecutive candidates are therefore costed once in each lane. That lane then
holds at most one unfinished candidate (n - 8) and has a free half. An abort
therefore reaches the lanes as soon as the bus is free, unless it waits behind
a slice, initialization or commit packet, which waits for all earlier
candidates.

If more candidates have been unfinished since the last initialization, for
example 24 sent behind one long candidate, the rules can give one lane two
consecutive candidates, and the lanes keep that order until the next
initialization. A candidate can then wait for its lane with as few as 9
candidates unfinished, and the packets behind it wait too. Such a wait ends
when the older of the two candidates in that lane has been read from its half.
