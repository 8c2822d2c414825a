==================================
CABAC Rate Estimator Specification
==================================

Design
======

The CABAC rate estimator (cre) tells the mode decision of an interlaced H.264
High-profile encoder how many bits each candidate coding of a macroblock would
cost. You send a candidate (its mb_type, sub-partitions, ref_idx, motion
vector differences, coded block pattern and quantized levels) as one packet on
the candidate stream. The block binarizes it as ITU-T H.264, clause 9.3,
describes, with High-profile MBAFF context selection and field or frame
neighbour pairs taken from the candidate header. Each context-coded bin is
costed from a fractional-bit table indexed by the state of its context, and
each bypass bin costs one bit. The result word carries four 24-bit sums (mode,
reference, MVD and residual) in units of 1/256 bit.

The cost of a bin depends on the context states that the coder has reached, so
the block keeps that state. Each lane holds the committed state of all 460
contexts (the base) and writes the state after each candidate into an end
snapshot. When the encoder has chosen a macroblock coding, you commit that
candidate by its tag, and its end snapshot becomes the base of all lanes.

Eight identical lanes (``cre_lane``) cost candidates in parallel. The top
(``cre_top``) decodes packets, dispatches each candidate to one lane, runs
commits, and returns one result word for each candidate, slice, initialization
and commit packet in packet order. The block runs on one clock at 900 MHz in
ASAP7, and each lane costs ``BINS_PER_CYCLE`` context-coded bins a cycle.

Levels and names
================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - Hardened levels
     - ``cre_lane`` (placed eight times) and ``cre_top``
   * - Lane instances
     - ``u_lane0`` to ``u_lane7``
   * - Clock (port and constraint name)
     - ``clk_core``
   * - Reset
     - ``rst_core_n``, active low, synchronous to ``clk_core``
   * - Modes
     - ``func`` and ``shift`` (``scan_en`` held at 1)
   * - Sizing parameter
     - ``BINS_PER_CYCLE`` in the package ``cre_pkg``, set to 3 (range 3 to 6)
   * - Coefficient buffer wrapper
     - ``cre_sram_coef`` around ``fakeram7_64x256`` (single port, read data
       one cycle after the edge that samples the read, no write mask)
   * - Context store wrapper
     - ``cre_sram_ctx`` around ``fakeregfile_128x64`` (one read and one write
       port on ``clk_core``, bit write mask, a read of the address being
       written returns the old word)
   * - Clock gate wrapper
     - ``cre_clock_gate`` around ``ICGx2_ASAP7_75t_L``, with ``scan_en`` on
       its test enable

SRAMs, clock gates and synchronizers are instantiated only through these
wrappers. The RTL has no asynchronous reset, because no ASAP7 scan flop has
one.

Targets
=======

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Target
   * - ``func`` clock
     - 1.111 ns at SS, 0.63 V, 100 C with 5% OCV, hold also at FF
   * - ``shift`` clock
     - 10 ns
   * - Clock uncertainty
     - 35 ps setup, 8 ps hold
   * - Candidate port budget (``cand_*``)
     - 450 ps, applied to inputs and outputs
   * - Result port budget (``res_*``)
     - 500 ps, applied to inputs and outputs
   * - Other ports
     - 50% of the period
   * - Lane port budget
     - 60% of the period outside the lane
   * - Throughput
     - 960 / (8 ``BINS_PER_CYCLE``) cycles per 960-bin candidate between
       commits at the setting of 3, which is 40
   * - Commit
     - at most 40 cycles
   * - Lane utilization
     - 56%
   * - Threshold voltage
     - SLVT at most 25% of the cells of each level, LVT otherwise
   * - Routing layers
     - lane to M6, top to M7, M8 and M9 for power only
   * - Static IR drop
     - 3% for each rail, 1% inside a lane and 2% in the top

Sizes and margins
=================

Cells and macros
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Estimate
     - Basis
   * - Lane cells
     - about 80,000
     - synthesis at ``BINS_PER_CYCLE`` = 3 (about 78,000 without buffers and
       ties)
   * - Top cells
     - 14,000
     -
   * - Block cells
     - about 654,000
     - 8 x 80,000 + 14,000
   * - SRAM macros
     - 32
     - two coefficient buffers and two context stores in each lane
   * - Macro area of a lane
     - 3,674 um2
     - 2 x 33.25 x 46.8 um + 2 x 8.36 x 33.6 um

A lane was first sized at 24,000 cells for ``BINS_PER_CYCLE`` = 4. The first
synthesis at that setting counted 79,089 cells, 3.3 times as many. The
largest units were the context window (26,000 cells), the coefficient scanner
(16,900) and the binarizer (11,150). The window grows with the parameter,
which is therefore set within its range to come nearest the planned size.
That setting is 3, the lowest that the requirements allow, and the planned
lane size is now about 80,000 cells, with about 654,000 for the block. No
function is cut and nothing is added to reach a size. Throughput scales with
the parameter, and the Throughput section gives the resulting target.

Lane outline
------------

Lane utilization is the standard-cell area (taps, buffers and clock cells
included, fill and decap excluded) over the lane core less its macros and
their halos, measured on the routed lane.

The floorplan sizes the lane outline from the synthesized cell area at the
56% target. From the netlist before the RTL freeze it was 153.954 x 155.520
um (23,943 um2): the placed lane at ``BINS_PER_CYCLE`` = 3 had 84,511 cells in
a placeable area of 19,460 um2, 52.3% by this definition before the clock
tree and hold buffers, and 55.1% after them. The frozen RTL synthesized to
83,142 cells, for an outline of 154.494 x 156.060 um (24,110 um2). Synthesis
now maps the register arrays word by word, so that every flop keeps its
register's name, and the frozen RTL then gives 82,106 cells and an outline
of 154.062 x 155.520 um (23,960 um2). The routed lane on that outline is at
56.1%. Since the lane's synthesis keeps every RTL register (84,350 cells),
the lane's core is 154.062 x 155.520 um, inside an outline of 154.062 x
156.600 um (24,126 um2), and the routed lane is at 56.8% (sign-off runs of
lane-ks and top-ks).

The context window was restructured after the freeze (Context window
structure, commit ba42e74). Its lane synthesized to 79,981 cells (72,983 without buffers and
ties), and the floorplan then sized the core at 153.846 x 153.900 um for 56%
with its growth of 16%. That outline is frozen at commit 5859cfd: the lane is
153.846 x 154.980 um (23,843 um2) with its core margins.

RTL freeze
----------

The RTL is frozen with ``BINS_PER_CYCLE`` = 3. With the lane outline of the
frozen RTL above (154.062 x 155.520 um), the die is 646.110 x 367.200 um
(237,252 um2), with channels of 9.666 um between the lanes. With the lane
outline of 154.062 x 156.600 um that keeping every register gives, the die is
646.110 x 369.360 um (238,647 um2), with the same channels. With the lane outline of the
restructured window (153.846 x 154.980 um) the die is 645.894 x 366.120 um (236,475 um2), with
channels of 9.882 um. After freeze, an RTL change needs a
reason from a report, a review or a failing test, and the commit names it.
The first such change guards the context store's snapshot assertion until
reset has been seen, because the top's gate simulation failed in every run
from random starts, where the lane's reset pipe can start high.

Die and spine
-------------

Four lanes and three channels of at most 10 um make 646 um, and the core
margin brings the die width to about 648 um. Two lanes and the spine make
about 341 um of height. Both figures follow the lane outline.

The horizontal wires of the top cannot pass over the lanes, which block M1 to
M6, and M8 is kept for power. They run in the spine on M2, M4 and M6, and
their number sets its width.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Wires across the spine
     - Count
   * - candidate bus (256) and its per-lane valid, broadcast, snapshot and
       credit wires
     - 296
   * - commit gather and broadcast halves, data and valid
     - 258
   * - result chain, data and per-lane valid and acknowledge
     - 144
   * - total
     - about 700

M2, M4 and M6 give about 64 horizontal tracks per micron, and about 58 after
the M2 rails. At 40% use, which leaves the rest to local wiring, the 700 wires
need about 1,750 tracks, so the spine is about 30 um wide. The 14,000 top cells
with 15% growth take about 2,100 um2 of the 19,400 um2 spine, so the spine is
limited by wires and not by cells. The global route of the top fixes the width
before RTL freeze. A repeated wire crosses half the spine in about 170 ps.

Memories and pins
-----------------

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Item
     - Use
   * - Context store words (4 snapshots of 52 words)
     - 208 of 256
   * - Coefficient buffer half (8 header and 24 coefficient words)
     - 32 of 64
   * - Coefficient buffer signal pins on one 46.8 um edge (975 M4 tracks)
     - about 520, 53%
   * - Context store signal pins on one 33.6 um edge (700 M4 tracks)
     - 210, 30%
   * - Lane port edge pins (about 3,200 M5 tracks)
     - about 650, 20%

Sum width
---------

A legal candidate cannot saturate a sum. The largest residual sum is below
384 levels x (16 context-coded bins at 1,469 + 30 bypass bins at 256) + 27
coded_block_flag bins at 1,469, which is 12,014,319, or 72% of 2^24 - 1. The
other sums are far smaller. The saturation flag guards the accumulators only.

Floorplan
=========

The lanes stand in two rows of four. Lanes 0 to 3 form the south row from west
to east in R0, with their port edge facing north. Lanes 4 to 7 form the north
row in the same order, mirrored about the x axis (MX), so their port edges
face south. The spine runs between the rows and holds all top logic. The
packet decoder and the scheduler sit at its west end next to the candidate
pins, the result collector at its east end next to the result pins, and the
commit turnaround at its center. The channels between the lanes of a row are
plain and carry only power, clock, scan, reset and repeaters. Clock, reset and
scan pins are on the south edge.

Inside a lane in R0, the two coefficient buffers are stacked on the west edge
in MY, so that their M4 pins face east into the logic. The two context stores
stand on the east edge in R0 with their pins facing west. The macros of each
stack stand 0.288 um apart, because a coefficient buffer's lowest read pin
lies 48 nm above its edge and the M4 spacing to the next macro's wide
obstruction is 72 nm. The scanner is
placed in front of the coefficient buffers, the window and bit cost in front
of the context stores, and the binarizer between them. The port, commit and
result registers run along the north edge, with the lane clock pin at its
center. A keep-out strip in front of each macro pin edge leaves room for pin
escape, and a placeable band behind it holds the SRAM input registers and
their hold buffers. The strip is 4 um wide in front of the coefficient
buffers and 2 um wide in front of the context stores.

The lane ports are placed on the north edge in the order below, from west to
east. The groups face the units of the spine that they connect to.

.. list-table:: Lane north-edge pin order
   :header-rows: 1
   :widths: 25 75

   * - Position
     - Pins
   * - west end
     - ``rst_core_n``, ``scan_en``, ``scan_in``
   * - west of the clock
     - ``cand_credit``, ``cand_valid``, ``cand_bcast``, ``cand_snap``,
       ``cand_data``, ``cmt_in_*``
   * - center
     - ``clk_core`` on M5
   * - east of the clock
     - ``cmt_src_*``, ``cmt_out_*``, ``res_ack``, ``res_valid``, ``res_data``
   * - east end
     - ``scan_out``

Clocking
========

There is one clock domain, so the design has no clock crossing. ``clk_core``
enters at the center of the south edge. A trunk on M7 runs north through the
middle channel to the spine center, and a balanced tree drives the eight lane
clock pins and the spine registers. The top tree allows for each lane's
insertion delay, so that spine registers and lane port registers are within
30 ps of each other at the slow corner.

Inside a lane, the SRAM clock pins are taken off the macro tree, hung on the
register tree and clocked about 40 ps early. The SRAM models have only a
typical view with a 50 ps hold time on each input, so an input needs 58 ps
with the hold uncertainty. A register that drives an input directly arrives
after about 28 ps at FF with derating, and a lane has about 800 such inputs.
The early clock turns the 30 ps shortfall into 10 ps of margin without a
buffer, at the cost of 40 ps of setup on the SRAM inputs and with 40 ps gained
on the read paths. The remaining hold buffers are counted in the lane size.

Registers that have an enable are clock-gated through ``cre_clock_gate``.
Each window bank has a separate gate instance, so that one bank can be stopped
alone, and each context entry of a bank has a gate of its own behind the
bank's gate (Context window structure).

In the built lane, each SRAM has a clock buffer of its own, whose input is
moved up the register tree until the SRAM's clock pins arrive within 10 ps of
40 ps before the mean register arrival. The clock gates sit high in the tree,
so each gate whose registers arrive early gets buffers ahead of its clock pin
until its branch lands within 10 ps of the free registers. Last, the registers
behind the lane's ports are landed within 10 ps of one target at the slow
corner, by delay buffers, other leaves, drivers of their own and resized
drivers, so that the port register window that the lane's views state is about
20 ps wide.

The top's tree is built in three parts. A buffered trunk runs from the clock
pin up the middle channel to the spine center, on the clock layers M4 to M7.
From its top, a tree of equal buffers and equal wire lengths drives the eight
lane clock pins, a pair of facing pins from each column node. The tree builder
drives the spine registers and clock gates from the same point, and its
branches are then aligned from the leaves up, so that no branch lands more
than half a delay buffer (about 12 ps at the slow corner) before the latest
one beside it. A delay line at the spine center
holds the spine registers back by the lane's port register latency, which the
lane's slow view states as a window after its clock pin, and the spine is
hung on the buffer of the line that brings the middle of its lane port
registers' arrivals nearest the middle of that window. The stage flops at the south scan pins take buffered
wires from the same line down their channels, each group landed in the same
way.

Power
=====

The lane grid has M1 and M2 rails, M5 and M6 straps and supply pins on M6. The
top grid has M7 straps that join the lane pins, and M8 and M9 straps fed from
the chip bumps, which stand on a 50 um pitch for each rail. The analysis takes
2 mW for each active SRAM, which is 8 mW for the four macros of a lane. The 3%
budget is split because the drops of the two levels add.

Scan
====

The block has 36 scan chains, four in each lane and four in the top, with at
most 2,300 flops in each. A lane at ``BINS_PER_CYCLE`` = 3 has 8,792 flops,
so its four chains hold about 2,200 flops each. Lane i uses ``scan_in[4i+3:4i]`` and
``scan_out[4i+3:4i]``, and the top uses bits 35:32. The flops are swapped to
SDFH cells by a script after floorplan and stitched by location after global
placement, so the RTL ties ``scan_out`` low. In a lane the flops are ordered
along a serpentine of 5 um columns from west to east, and that order is cut
into four equal chains. The SDFH cells have only the inverting output QN, so
every stage of a chain inverts. Shift runs in the ``shift`` mode with
``scan_en`` held at 1, which also holds all clock gates open.

Packets
=======

A beat is one 256-bit word of the candidate stream. Bits are numbered msb:lsb.
Each packet starts with a header beat that holds the common fields below.
Bits that no table names are ignored.

.. list-table:: Common header
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - type
     - packet type, see the next table
   * - 9:4
     - beats
     - beats of the packet including the header, 1 to 63 (0 is taken as 1)
   * - 15:10
     - reserved
     - ignored
   * - 31:16
     - tag
     - returned in the result word

.. list-table:: Packet types
   :header-rows: 1
   :widths: 12 30 33 25

   * - Type
     - Packet
     - Path
     - Result
   * - 1
     - slice parameters
     - broadcast to all lanes
     - one word, kind 1
   * - 2
     - context initialization
     - broadcast to all lanes
     - one word, kind 2
   * - 3
     - candidate
     - dispatched to one lane
     - one word, kind 0
   * - 4
     - commit
     - commit network
     - one word, kind 3
   * - 5
     - abort, reserved for the later ECO
     - broadcast whole, dropped by the base lane
     - none
   * - 0, 6 to 15
     - unknown
     - broadcast whole, dropped by the lane
     - none

The block takes the length of each packet from its beats field alone,
whatever its type and contents.

Slice parameters
----------------

A slice packet has one beat. The parameters apply to the candidates after it
until the next slice packet. After reset they are all zero (P slice, frame
picture, no MBAFF).

.. list-table::
   :header-rows: 1
   :widths: 15 30 55

   * - Bits
     - Field
     - Meaning
   * - 33:32
     - slice_type
     - 0 P, 1 B, 2 I, 3 illegal
   * - 34
     - mbaff
     - MbaffFrameFlag
   * - 35
     - field_pic
     - field_pic_flag (illegal together with mbaff)
   * - 36
     - transform_8x8_mode
     - transform_8x8_mode_flag
   * - 37
     - direct_8x8_inference
     - direct_8x8_inference_flag
   * - 42:38
     - num_ref_l0_minus1
     - num_ref_idx_l0_active_minus1
   * - 47:43
     - num_ref_l1_minus1
     - num_ref_idx_l1_active_minus1

Context initialization
----------------------

An initialization packet has 27 beats. Beat i (1 to 26) carries store word
2(i-1) of the base snapshot in bits 63:0 and word 2(i-1)+1 in bits 127:64, in
the layout of the Snapshot layout section. Bits 255:128 are ignored. Each lane
writes the words into its snapshot 0. The packet also clears the live-tag
table, and it ends the no-context state that reset leaves.

Candidate
---------

A candidate packet has 1 to 8 header beats followed by one coefficient beat for
each present 4x4 block. Beat 0 holds the common header and the fields below.

.. list-table:: Candidate beat 0
   :header-rows: 1
   :widths: 15 22 63

   * - Bits
     - Field
     - Meaning
   * - 34:32
     - hdr_beats_minus1
     - header beats less one. Header words that are not sent read as zero.
   * - 35
     - skip
     - P_Skip or B_Skip (mb_skip_flag = 1), ignored in I slices
   * - 36
     - field
     - mb_field_decoding_flag, coded or inferred (equal to field_pic outside
       MBAFF)
   * - 37
     - bottom
     - bottom macroblock of its pair (0 outside MBAFF)
   * - 38
     - top_skipped
     - bottom macroblock only, the top macroblock of the pair is skipped
   * - 39
     - transform_8x8
     - transform_size_8x8_flag, used only where the flag is coded
   * - 45:40
     - mb_type
     - numbered as ITU-T H.264, Tables 7-11, 7-13 and 7-14, for the slice type
       (I 0 to 25, P 0 to 4 inter and 5 to 30 intra as 5 + I type, B 0 to 22
       inter and 23 to 48 intra as 23 + I type), ignored for skip
   * - 61:46
     - sub_mb_type
     - 4 bits at 46 + 4k for mbPartIdx k (P 0 to 3, B 0 to 12 as ITU-T
       H.264, Table 7-18, with 10 B_L0_4x4, 11 B_L1_4x4 and 12 B_Bi_4x4)
   * - 67:62
     - cbp
     - luma bits 65:62 and chroma 67:66 (0 to 2, 3 is a format error),
       ignored for I_16x16 (derived from mb_type), skip and I_PCM
   * - 68
     - prev_qp_nonzero
     - ctxIdxInc of the first mb_qp_delta bin (the previous macroblock in
       decoding order has a nonzero mb_qp_delta and is neither skip, I_PCM
       nor without residual)
   * - 69
     - reserved
     - ignored
   * - 77:70
     - mb_qp_delta
     - signed, -26 to 25
   * - 79:78
     - intra_chroma_pred_mode
     -
   * - 143:80
     - intra modes
     - 4 bits at 80 + 4k for 4x4 block k (0 to 15 in decoding order) or 8x8
       block k (0 to 3). Bit 3 is prev_intra_pred_mode_flag and bits 2:0 are
       rem_intra_pred_mode, used when the flag is 0.
   * - 191:144
     - ref_idx
     - ref_idx_lX[mbPartIdx], 6 bits unsigned at 144 + 6(4X + mbPartIdx)
   * - 255:192
     - reserved
     - ignored

Beats 1 to 3 form a 768-bit neighbour field N = {beat 3, beat 2, beat 1}, and
record r (144 bits) is N[144r+143:144r].

.. list-table:: Neighbour records
   :header-rows: 1
   :widths: 10 45 45

   * - r
     - MBAFF slice
     - Other slices
   * - 0
     - left pair, top macroblock
     - left macroblock
   * - 1
     - left pair, bottom macroblock
     - unused
   * - 2
     - above pair, top macroblock
     - above macroblock
   * - 3
     - above pair, bottom macroblock
     - unused
   * - 4
     - top macroblock of the current pair, the above neighbour of a bottom
       frame macroblock
     - unused

A left record describes the right column of 4x4 blocks of that macroblock
(edge index e is the row). An above record and record 4 describe the bottom
row (e is the column).

.. list-table:: Neighbour record
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 0
     - avail
     - 0 when the macroblock is not available, and the rest is then ignored
   * - 3:1
     - class
     - 0 inter (not skip, not B_Direct_16x16), 1 P_Skip or B_Skip,
       2 B_Direct_16x16, 3 I_NxN, 4 I_16x16, 5 I_PCM (6 and 7 are taken as
       inter)
   * - 4
     - field
     - mb_field_decoding_flag (equal for both macroblocks of a pair)
   * - 5
     - transform_8x8
     - transform_size_8x8_flag
   * - 11:6
     - cbp
     - luma bits 9:6 and chroma 11:10, as coded or derived (derived for
       I_16x16, 0 for skip)
   * - 12
     - icpm_nonzero
     - intra_chroma_pred_mode is not 0
   * - 16:13
     - cbf_luma[e]
     - coded_block_flag of edge 4x4 luma block e (category 1 or 2)
   * - 18:17
     - cbf_cb[e]
     - edge chroma AC blocks e = 0 and 1 (chroma blocks 1 and 3 for a left
       record, 2 and 3 for an above record)
   * - 20:19
     - cbf_cr[e]
     - as cbf_cb
   * - 21
     - cbf_luma_dc
     - category 0
   * - 22
     - cbf_cb_dc
     -
   * - 23
     - cbf_cr_dc
     -
   * - 31:24
     - ref[e][X]
     - 2 bits at 24 + 4e + 2X for edge 8x8 block e (8x8 blocks 1 and 3 for a
       left record, 2 and 3 for an above record). 0 means no reference for
       list X (predFlagLX is 0 or the block is direct-predicted), 1 refIdx 0,
       2 refIdx 1, 3 refIdx 2 or more.
   * - 143:32
     - mvd_abs[e][X][c]
     - 7 bits at 32 + 28e + 14X + 7c for edge 4x4 block e (c = 0 horizontal,
       1 vertical). Abs(mvd) of the partition covering the block, saturated
       at 127, 0 where there is no mvd.

Beats 4 and 5 hold the motion vector differences of list 0 and beats 6 and 7
those of list 1. Entry j = 4 mbPartIdx + subMbPartIdx of list X is 32 bits at
32(j mod 8) of beat 4 + 2X + j/8, with the horizontal component in bits 15:0
and the vertical in bits 31:16, both signed. A 16x16 partition uses entry 0,
16x8 and 8x16 partitions use entries 0 and 4, and 8x8 sub-partition s of
8x8 block k uses entry 4k + s.

The coefficient beats follow the header beats, one for each present 4x4 block,
in block order b. Blocks 0 to 15 are the luma 4x4 blocks in decoding order
(blkIdx, in 8x8 quadrant q = b/4), blocks 16 to 19 the Cb blocks 0 to 3 and
blocks 20 to 23 the Cr blocks. A beat holds 16 signed 16-bit levels, level k
in bits 16k+15:16k, where k is the raster position 4y + x in the block.

* The luma blocks of quadrant q are present when cbp luma bit q is set. All
  16 are present for I_16x16.
* All eight chroma blocks are present when cbp chroma is not 0.
* With the 8x8 transform, the four beats of quadrant q hold the 64 levels of
  the 8x8 block in raster order (8y + x), level k in beat 4q + k/16 at slot
  k mod 16.
* For I_16x16, slot 0 of each luma beat is the DC level of that block. The 16
  DC levels form a 4x4 block by block position (x and y of the 4x4 block in
  the macroblock), which is scanned as a 4x4 block (category 0). The AC levels
  in slots 1 to 15 (category 1) are read only when cbp luma is 15.
* Slot 0 of each chroma beat is its DC level. The 2x2 DC block of a component
  is c[blk] for blk 0 to 3 in that order (category 3). The AC levels in slots
  1 to 15 (category 4) are read only when cbp chroma is 2.
* Skip and I_PCM candidates have no coefficient beats.

The expected length of a candidate is its header beats plus its luma and
chroma beats, at most 32. A candidate whose mb_type is out of range for the
slice type has no coefficient beats in its expected length.

Commit
------

A commit packet has one beat. Its tag names the candidate whose end snapshot
becomes the new base in all lanes.

Format errors
-------------

A packet with a format error is consumed whole and returns its result word
with format_error set. It has no effect beyond the one that the table gives.

.. list-table::
   :header-rows: 1
   :widths: 15 50 35

   * - Packet
     - Error
     - Outcome
   * - slice
     - beats other than 1, slice_type 3, or mbaff and field_pic both set
     - not broadcast, parameters unchanged
   * - initialization
     - beats other than 27
     - not broadcast, base and tag table unchanged
   * - commit
     - beats other than 1
     - no lane changes, commit_miss 0 and lane 0
   * - candidate
     - beats other than the expected length, mb_type out of range for the
       slice type (not checked for skip, and P_8x8ref0 is out of range
       because CABAC has no code for it), sub_mb_type out of range (checked
       for P_8x8 and B_8x8 only), chroma cbp 3 (checked where cbp is read),
       or mb_qp_delta outside -26 to 25
       (checked on every candidate with context, whether or not it is coded)
     - zero sums, end snapshot a copy of the base

Result word
===========

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 23:0
     - mode
     - mode sum in 1/256 bit, saturating at 2^24 - 1
   * - 47:24
     - reference
     - reference sum
   * - 71:48
     - mvd
     - MVD sum
   * - 95:72
     - residual
     - residual sum
   * - 111:96
     - tag
     - tag of the packet
   * - 113:112
     - kind
     - 0 candidate, 1 slice, 2 initialization, 3 commit
   * - 114
     - saturated
     - a sum of this candidate saturated
   * - 115
     - no_context
     - the candidate came before any initialization since reset
   * - 116
     - format_error
     - the packet has a format error
   * - 117
     - commit_miss
     - the commit tag is not live
   * - 118
     - aborted
     - spare flag reserved for the abort ECO, 0 in the base
   * - 119
     - reserved
     - 0
   * - 122:120
     - lane
     - for a candidate the lane that costed it, for a commit the source lane
       (0 on a miss), otherwise 0
   * - 124:123
     - snapshot
     - for every candidate its end snapshot (1 to 3), also with format_error
       or no_context, otherwise 0
   * - 127:125
     - reserved
     - 0

Slice, initialization and commit results carry zero sums. A no-context
candidate returns zero sums and writes no snapshot. A candidate with a format
error writes a copy of the base as its end snapshot.

A candidate sets format_error when its beat count differs from the expected
length. It also sets format_error for an error in its header fields, but only
when it has context. A no-context candidate is still checked for its beat
count, and it returns both no_context and format_error when both apply. The
lane and snapshot fields depend on dispatch timing, and the reference model
writes them as 0. The lane fills the snapshot field and the collector fills
the lane field, so a lane does not need to know its index.

Costing rules
=============

Syntax elements, their binarization and their ctxIdx follow ITU-T H.264,
clauses 7.3.5, 9.3.2 and 9.3.3.1, for High profile, 4:2:0 and 8-bit samples.
Neighbours are derived as clauses 6.4.10 and 6.4.12.2 and Table 6-4 give for
MBAFF. The elements of a macroblock are coded in this order:

#. mb_skip_flag, in P and B slices.
#. mb_field_decoding_flag, in MBAFF slices, for a top macroblock that is not
   skipped and for a bottom macroblock that is not skipped when top_skipped is
   set.
#. mb_type, with its terminate bin. An I_PCM candidate ends here.
#. sub_mb_type of each 8x8 block (P_8x8 and B_8x8).
#. transform_size_8x8_flag, for I_NxN when transform_8x8_mode is set.
#. The intra prediction modes and intra_chroma_pred_mode (intra only).
#. ref_idx_l0 of each partition, then ref_idx_l1.
#. mvd_l0 of each partition (horizontal, then vertical), then mvd_l1.
#. coded_block_pattern, except for I_16x16.
#. transform_size_8x8_flag in its second position of clause 7.3.5.
#. mb_qp_delta, when cbp is not 0 or the macroblock is I_16x16.
#. The residual. Luma comes first (for I_16x16 the DC block and then the AC
   blocks, otherwise the 4x4 or 8x8 blocks in order), then chroma DC of Cb and
   of Cr, then chroma AC of Cb blocks 0 to 3 and of Cr blocks 0 to 3.

A context-coded bin of value v on a context in state s (pStateIdx) with MPS m
(valMPS) costs MPS[s] when v equals m and LPS[s] otherwise. After an MPS the
state becomes min(s + 1, 62), and state 63 stays 63. After an LPS the state
becomes transIdxLPS(s), and the MPS flips when s is 0. Bins that share a
context within one cycle are costed and updated in coding order, exactly as if
they were coded one at a time.

The rules below complete the standard for costing.

* end_of_slice_flag is not counted.
* mb_skip_flag of a top macroblock, or of a bottom macroblock whose top is
  skipped, precedes the coded mb_field_decoding_flag. Its ctxIdxInc therefore
  uses the field flag inferred as ITU-T H.264, clauses 7.3.4 and 7.4.4, give
  it (from the left pair if available, else from the above pair, else frame),
  and not the field bit of the candidate.
* The ctxIdxInc of bin 2 of the B-slice mb_type prefix is 5 when bin 1 is 0
  and 4 when bin 1 is 1.
* The terminate bin of mb_type (ctxIdx 276) costs 1 for value 0 and 2047 for
  value 1, and it changes no state.
* An I_PCM candidate adds 3072 x 256 to the residual sum for its samples. No
  alignment bits are counted.
* Bypass bins (mvd suffix and sign, coeff_abs_level_minus1 suffix and
  coeff_sign_flag) cost 256 each.
* ref_idx is coded for partition p and list X when the partition uses list X
  and either num_ref_lX_minus1 is above 0 or field differs from field_pic.
* For refIdxZeroFlagN in MBAFF, a frame macroblock with a field neighbour
  takes refIdx > 1 as nonzero, and all other cases take refIdx > 0.
  Direct-predicted neighbours (B_Skip, B_Direct_16x16 and B_Direct_8x8) give
  condTerm 0.
* The mvd ctxIdxInc sums absMvdComp of A and B after the MBAFF vertical
  scaling (doubled for a frame macroblock with a field neighbour, halved with
  integer division for a field macroblock with a frame neighbour). A sum below
  3 gives 0, 3 to 32 gives 1 and above 32 gives 2.
* An 8x8 block whose cbp bit is set but whose levels are all zero codes no
  bins, because CABAC in 4:2:0 cannot represent it.
* The coded_block_flag of a neighbour block in an 8x8-transformed macroblock
  is taken as 1 when the cbp bit of its quadrant is set (clause 7.4.5.3.3).
  Otherwise the block is not available.
* The ctxIdxInc of 8x8 significance and last flags follow Table 9-43.
* Frame macroblocks use the zig-zag scans and field macroblocks the field
  scans of clause 8.5.6 (Tables 8-12 and 8-13). A field macroblock is an MBAFF
  field macroblock or any macroblock of a field picture, and it uses the field
  context sets of significant_coeff_flag and last_significant_coeff_flag
  (ctxIdx from 277, 338, 436 and 451).

.. list-table:: Sum classes
   :header-rows: 1
   :widths: 10 15 75

   * - Class
     - Sum
     - Syntax elements
   * - 0
     - mode
     - mb_skip_flag, mb_field_decoding_flag, mb_type with its terminate bin,
       sub_mb_type, transform_size_8x8_flag, intra prediction modes,
       intra_chroma_pred_mode, coded_block_pattern, mb_qp_delta
   * - 1
     - reference
     - ref_idx
   * - 2
     - mvd
     - mvd with its bypass bins
   * - 3
     - residual
     - coded_block_flag, significant_coeff_flag, last_significant_coeff_flag,
       coeff_abs_level_minus1 with its suffix, coeff_sign_flag, PCM samples

The cost tables give -256 log2 of the bin probability, rounded half up, with
pLPS(s) = 0.5 a^s and a = (0.01875 / 0.5)^(1/63). State s is the row plus the
column offset.

.. table:: MPS[s] (1/256 bit)

   ====== ====== ====== ====== ====== ====== ====== ====== ======
   s          +0     +1     +2     +3     +4     +5     +6     +7
   ====== ====== ====== ====== ====== ====== ====== ====== ======
   0         256    238    221    206    192    180    168    157
   8         148    139    130    122    115    108    102     96
   16         90     85     80     76     72     68     64     60
   24         57     54     51     48     46     43     41     39
   32         37     35     33     31     29     28     26     25
   40         24     22     21     20     19     18     17     16
   48         15     15     14     13     12     12     11     11
   56         10     10      9      9      8      8      7      7
   ====== ====== ====== ====== ====== ====== ====== ====== ======

.. table:: LPS[s] (1/256 bit)

   ====== ====== ====== ====== ====== ====== ====== ====== ======
   s          +0     +1     +2     +3     +4     +5     +6     +7
   ====== ====== ====== ====== ====== ====== ====== ====== ======
   0         256    275    294    314    333    352    371    391
   8         410    429    448    468    487    506    525    545
   16        564    583    602    622    641    660    679    699
   24        718    737    756    776    795    814    833    853
   32        872    891    910    930    949    968    987   1007
   40       1026   1045   1064   1084   1103   1122   1141   1161
   48       1180   1199   1218   1238   1257   1276   1295   1315
   56       1334   1353   1372   1392   1411   1430   1449   1469
   ====== ====== ====== ====== ====== ====== ====== ====== ======

.. table:: transIdxLPS(s), ITU-T H.264, Table 9-45

   ====== ====== ====== ====== ====== ====== ====== ====== ======
   s          +0     +1     +2     +3     +4     +5     +6     +7
   ====== ====== ====== ====== ====== ====== ====== ====== ======
   0           0      0      1      2      2      4      4      5
   8           6      7      8      9      9     11     11     12
   16         13     13     15     15     16     16     18     18
   24         19     19     21     21     22     22     23     24
   32         24     25     26     26     27     27     28     29
   40         29     30     30     30     31     32     32     33
   48         33     33     34     34     35     35     35     36
   56         36     36     37     37     37     38     38     63
   ====== ====== ====== ====== ====== ====== ====== ====== ======

Snapshot layout
===============

A snapshot holds the 460 contexts in 52 store words of 64 bits. The contexts
are stored in phase order rather than ctxIdx order, so that each phase reads
the fewest words. The context at phase position p is in word p/9 at bits
7(p mod 9)+6 : 7(p mod 9), as valMPS in bit 6 and pStateIdx in bits 5:0. Bit
63 of each word is unused and written 0. Word w of snapshot s is in store
w mod 2 at address 26s + w/2, so the two stores move a snapshot at two words a
cycle. Snapshot 0 is the base, and snapshots 1 to 3 are end snapshots.

.. list-table:: Phase positions
   :header-rows: 1
   :widths: 18 18 64

   * - Positions
     - ctxIdx
     - Contexts
   * - 0 to 84
     - 0 to 84
     - header (mb_type, skip, sub_mb_type, mvd, ref_idx, mb_qp_delta, chroma
       prediction, intra modes, field, coded_block_pattern)
   * - 85
     - 276
     - terminate (stored, not used)
   * - 86 to 88
     - 399 to 401
     - transform_size_8x8_flag
   * - 89 to 132
     - 105 to 148
     - luma 4x4 frame significant (categories 0 to 2)
   * - 133 to 176
     - 166 to 209
     - luma 4x4 frame last
   * - 177 to 188
     - 85 to 96
     - luma coded_block_flag (categories 0 to 2)
   * - 189 to 218
     - 227 to 256
     - luma coeff_abs_level_minus1 (categories 0 to 2)
   * - 219 to 262
     - 277 to 320
     - luma 4x4 field significant
   * - 263 to 306
     - 338 to 381
     - luma 4x4 field last
   * - 307 to 321
     - 402 to 416
     - 8x8 frame significant
   * - 322 to 330
     - 417 to 425
     - 8x8 frame last
   * - 331 to 340
     - 426 to 435
     - 8x8 coeff_abs_level_minus1
   * - 341 to 355
     - 436 to 450
     - 8x8 field significant
   * - 356 to 364
     - 451 to 459
     - 8x8 field last
   * - 365 to 381
     - 149 to 165
     - chroma frame significant (categories 3 and 4)
   * - 382 to 398
     - 210 to 226
     - chroma frame last
   * - 399 to 406
     - 97 to 104
     - chroma coded_block_flag (categories 3 and 4)
   * - 407 to 425
     - 257 to 275
     - chroma coeff_abs_level_minus1
   * - 426 to 442
     - 321 to 337
     - chroma field significant
   * - 443 to 459
     - 382 to 398
     - chroma field last

A phase is one group of syntax elements with a separate set of contexts. Each
candidate has a header phase (H), a luma phase (L) and a chroma phase (C), and
each phase uses one contiguous range of positions.

.. list-table:: Phases
   :header-rows: 1
   :widths: 20 30 20 30

   * - Phase
     - Set
     - Positions
     - Store words
   * - H
     - header
     - 0 to 88
     - 0 to 9
   * - L
     - 4x4 frame (also I_16x16)
     - 89 to 218
     - 9 to 24
   * - L
     - 4x4 field (also I_16x16)
     - 177 to 306
     - 19 to 34
   * - L
     - 8x8 frame
     - 307 to 340
     - 34 to 37
   * - L
     - 8x8 field
     - 331 to 364
     - 36 to 40
   * - C
     - frame
     - 365 to 425
     - 40 to 47
   * - C
     - field
     - 399 to 459
     - 44 to 51

The end snapshot of a candidate holds the state of each context after the
candidate's bins have been coded in order from the base. A context that no
bin of the candidate uses keeps its base value.

Lane
====

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Function
   * - Port
     - registers the lane inputs, writes a dispatched candidate into the free
       coefficient buffer half, applies broadcast beats, keeps the tag and
       snapshot of the last dispatched packet and the error and no-context
       state of both halves in flops, and pulses a credit when a half is
       freed and fewer than four candidate records are in use
   * - Coefficient buffer
     - two ``cre_sram_coef`` halves of one candidate each. Word i (0 to 7)
       holds header beat i and word 8 + b holds coefficient block b. Only
       present blocks are written, and the port computes their words.
   * - Binarizer and context index
     - walks the syntax elements of the header, derives the MBAFF neighbours
       A and B, and emits the phase H bins with their position and class and
       a count of bypass bins. It is the only control-heavy unit.
   * - Coefficient scanner
     - reads one buffer word (one 4x4 block) a cycle and emits the coded
       block, significance map and level bins of phases L and C in frame or
       field scan
   * - Bin packer
     - packs the producers' groups into ``BINS_PER_CYCLE`` bins a cycle and
       counts, a stage ahead, the earlier bins of the cycle on the same
       context
   * - Context window
     - three banks of context state (90, 162 and 72 contexts), each behind a
       separate clock gate and each context behind a gate of its own, with the
       per-bin transition and write-back in one cycle
   * - Bit cost
     - cost tables, an adder tree and four 24-bit saturating accumulators
   * - Context store
     - two ``cre_sram_ctx``, four snapshots
   * - Result and commit
     - builds the result word, reads a snapshot for a commit and writes the
       base from the commit broadcast

Phases and window banks
-----------------------

The binarizer produces phase H, and the scanner produces phase L and then
phase C. Phases use disjoint contexts, so the packer takes the scanner's bins
as soon as phase H has ended in the window, and the binarizer prepares the
next candidate while the scanner works on the current one.

Each window bank has a fixed role. Bank 0 holds the header set, bank 1 the
luma set and bank 2 the chroma set. With three phases a candidate this is the
same as rotating the banks through the phases. The banks are aligned to store
word pairs and hold 90, 162 and 72 contexts, which is enough for the largest
set of each phase. While one bank runs its phase, the next is already loaded
from the base, and the previous one writes its contexts back to the end
snapshot. The largest bank (9 pairs) takes 9 cycles to load or write back at
one pair a cycle. A cycle at a phase change takes bins from two banks, so the
workload loses no cycle at phase or candidate changes.

The luma and chroma context sets and the error status of a candidate are
taken in the first cycle in which its setup is valid. A bank loads for a
candidate only once that candidate's record exists. The header bank also
waits until the result of the candidate two places earlier has been formed,
so two sets of sums are enough.

A phase write-back writes the contexts of its phase and every other context of
its words that no phase of the candidate covers, through the bit mask of the
store, because phases share words at their boundaries. The copy engine
copies from the base only the pairs that lie outside all three banks, in any
idle store cycle from the start of the candidate. A candidate with a format
error copies all 26 pairs, and a no-context candidate writes nothing. A
candidate is finished, and its result is returned, only after the copy and
its last write-back are complete. A candidate does not write its end snapshot
while an earlier write to the same snapshot is still pending. For the
workload candidate (4x4 frame luma and frame chroma) the loads, write-backs
and copy take 27 pair reads and 27 pair writes, 27 cycles of the 320, so the
store is busy about 8% of the time.

Commit and initialization writes use the write port of the store directly
from the lane input registers.

Each bank's registers are behind one named clock gate (``u_gate_bank0`` to
``u_gate_bank2``), each with a single named enable net (``bank0_clock_enable``
to ``bank2_clock_enable``). The net ``candidate_start`` strobes in the cycle
in which the first header bins of a candidate, or the end of an empty header,
enter the window. The abort ECO uses these names.

Context window structure
------------------------

The window's structure was revised after the RTL freeze. The reason is the
routing report of the lane of record (run clean-2): its bounded detailed route
left 22,677 router markers, and two thirds of them lay in the 10 um bins of
17.5 or more signal pins per um2, which hold the banks' read and write
multiplexers. In the frozen RTL each of the 324 entries (7 bits each) compares
every bin's 8-bit slot with its own index for reads and again for writes, each
flop recirculates its own output through a hold multiplexer behind the bank's
single clock gate, and each bin's read is one AND-OR over all the entries of a
bank. The revision keeps the bank sizes, the loop depth, the pipeline and every
port of the window, and changes only how a bank selects, reads and writes its
entries.

* Slot decode. Each bank decodes each bin's slot once, into a one-hot group
  select from ``slot[7:4]`` (one line for each group of the bank) and a one-hot
  entry select from ``slot[3:0]`` (16 lines). Entry e = 16g + l is selected for
  bin i by ``group_select[i][g] & entry_select[i][l]``. Reads and writes use the
  same decode, and no entry compares a slot of its own.
* Groups. The entries of a bank form groups of 16 consecutive slots: 6 groups
  in bank 0 (the last of 10 entries), 11 in bank 1 (the last of 2) and 5 in
  bank 2 (the last of 8). A bin's read has two stages: a one-hot 16-to-1
  AND-OR on the entry select inside each group, then a one-hot AND-OR over the
  groups on the group select. Only 7 wires a group and bin leave a group, so
  the first stage is local to the 112 flops that it reads.
* Entry clock gates. Each entry has a clock gate of its own (``cre_clock_gate``,
  instance ``g_entry[e].u_gate_entry`` in the bank), clocked from the bank's
  gated clock. Its enable is ``load_e | hit_e``, where ``load_e`` is a load of
  the entry's store word pair and ``hit_e`` is a write of the entry by any bin
  of the cycle. The entry's seven flops take the load data when ``load_e``,
  else the OR of the next states of the bins that write it, and never
  recirculate their own output.
* Writes. Bin i writes bank k (``write_enable[i]`` of that bank) when it is
  valid, belongs to bank k's phase, is not the terminate bin, and is the last
  bin of the cycle on its context. The packer finds the last bin by comparing
  phase positions, not slots, so two bins of different banks with the same
  slot are never taken for one context, and at most one bin writes a context
  in a cycle. A bin's read takes its own bank's output, selected by its bank
  number.
* Loads and write-backs. A phase's bins enter the window only once its bank
  has loaded for their candidate, so a load and a write never meet in one
  bank; the window checks both rules with assertions in simulation. A load
  would take precedence over a write, as in the frozen RTL. A bank's
  write-back starts after its phase's end marker has left the loop register,
  that is, after the last write of the phase.
* Bank gates. Each bank keeps its gate ``u_gate_bank0`` to ``u_gate_bank2`` with
  its single enable net ``bank0_clock_enable`` to ``bank2_clock_enable`` (a
  write by any bin of the bank's phase, or a load of the bank). Every entry gate
  of a bank is clocked through the bank's gate, so the bank's enable net alone
  still freezes every entry of the bank, which the abort ECO uses. A bank's
  registers sit behind two clock gates in series, and ``scan_en`` opens both.
* Unchanged. The bank sizes (90, 162 and 72 entries, aligned to store word
  pairs), the pair-wide load and write-back, the unload multiplexer, the
  transition logic, the loop register and every cycle count. A bank sized to
  its largest set in words would hold 144 luma entries in place of 162, but
  the loads and write-backs move word pairs, so the bank would have to drop
  half a pair on load and mask it on write-back in the sequencer and the
  store; that saves 18 of 324 entries (6%) and is not taken.

The loop's path from the bin's slot to the entry's data input passes the
decode, the two read stages, the transition and the write AND-OR; the hold
multiplexer stage is gone. The entry gate's enable path (slot, decode, write
select) does not pass the transition. The pipeline does not change, so the
cycle model and the store-pipeline model are unchanged.

Window loop
-----------

The loop (state read, one transition, selection among the cycle's bins that
share a context, and write-back) closes in one cycle. The next states after
one to ``BINS_PER_CYCLE`` hits on one context are computed in parallel from
the state read, and each bin selects by its count of earlier hits in the
cycle, which the packer has computed a stage ahead. The loop is therefore one
lookup deep at any setting of the parameter, about 850 ps at SS including the
window read and write-back. Chained transitions would need about 1,015 ps for
four bins and about 150 ps for each further bin, which does not close.

Results
-------

A lane runs its candidates in dispatch order and returns their results in that
order. It returns a candidate's result only after its end snapshot is
completely written.

Top
===

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Function
   * - Packet decoder
     - input register, two-entry skid buffer behind it, type and length
       decoding. ``cand_ready`` is registered, and the input of that register
       depends on the ``cand_valid`` pin to avoid bubbles after a stall.
       Packets pass back to back without a bubble.
   * - Candidate scheduler
     - drives one 256-bit bus to all lanes, registered once at the spine
       midpoint, with a valid and a broadcast strobe for each lane. It holds
       the lane credits and the live-tag table, a 24-entry shift register of
       tag, lane and snapshot with the newest entry first.
   * - Commit network
     - looks up the tag, commands the source lane through one register at
       the spine center, and gathers its word pairs (one-hot AND-OR) into one
       center register, which also drives the broadcast to all eight lanes
   * - Result collector
     - order FIFO of 32 lane numbers, status FIFO of 4 entries, a two-stage
       8:1 chain along the spine, and the output stage with a four-entry
       buffer ahead of the output register. ``res_ready`` drives only the
       output register enable and one flop. The buffer has four entries
       because a captured word is promised a slot up to 3 cycles before it
       lands.

Dispatch and eviction
---------------------

A candidate is live from its dispatch until a later candidate reuses its
snapshot or an initialization clears the table. Commits do not end it. The
scheduler dispatches as follows.

#. A lane can take a candidate when the scheduler holds a credit for it. Each
   lane has two credits after reset. A dispatch spends one, and each credit
   pulse from the lane returns one.
#. Among the lanes with a credit, the candidate goes to the one with the
   fewest live tags, lowest index first. After reset or initialization the
   end snapshots of a lane are given out in the order 1, 2, 3.
#. No lane gets its fourth live tag while another lane holds fewer than three.
   The candidate waits for a lane with fewer than three live tags to have a
   credit.
#. Once all lanes hold three live tags, the candidate goes to the lane that
   holds the oldest live tag and takes the snapshot of that evicted entry,
   and the old tag is no longer live. The candidate waits for that lane's
   credit.

As a result, you can commit any of the latest 24 candidates since the last
initialization or reset. When one tag occurs twice in the table, a commit uses
the newest entry. A commit whose tag is not live returns commit_miss and
changes no lane.

Ordering
--------

Packets leave the decoder whole and in input order. A slice, initialization or
commit packet waits until all earlier candidates have returned their results
to the collector, and the packets after it wait until it has been applied in
all lanes. This holds also when the packet has a format error. A slice or
initialization packet counts as applied once its last beat is on the bus. A
commit counts as applied once its last word pair reaches the spine center,
and its result word reaches the pin in the cycle after the last base write.
An unknown packet waits only for the bus and not for a commit. A candidate
that waits for a lane holds back the packets behind it.

Commit latency
==============

The latency is counted from the cycle the commit header is accepted at the
block input, with no candidate in flight, to the cycle the last base word is
written in the last lane.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Step
     - Cycles
   * - input register, decode and table lookup
     - 3
   * - command registered at the spine center
     - 1
   * - lane command decode and first store read
     - 1
   * - store read and lane output register
     - 2
   * - gather into the center register
     - 1
   * - broadcast from the center register to all lanes
     - 1
   * - lane input register and store write
     - 1
   * - remaining 25 word pairs
     - 25
   * - total, against 40
     - 35

The testbench measures 35 cycles to the last base write. It also measures the
commit from the acceptance of the header to the result word at the pin, which
is 36 cycles and is held to the same 40 cycles.

Throughput
==========

The target is one 960-bin candidate every 960 / (8 ``BINS_PER_CYCLE``) cycles
between commits, which is 40 cycles at the setting of 3. A lane costs such a
candidate in 320 cycles and loses no cycle at phase or candidate changes (cycle
model), so eight lanes return one every 40 cycles. The formula holds at the
setting of 3. At the setting of 6 a lane takes about 170 cycles for a 960-bin
P_L0_16x16 candidate with full residual, not 160, because the binarizer and
the scanner supply fewer than six bins in some cycles.

The workload run sends 64 P_L0_16x16 candidates with full residual in an MBAFF
P slice, 29 beats each, after an initialization, then a commit and 4 more. Each
has exactly 960 context-coded bins (28 header, 700 luma and 232 chroma) and 184
to 220 bypass bins, which are counted at one bit and take no window cycle. The
west port delivers a candidate every 29 cycles, faster than the lanes take
them, so each lane starts 29 cycles after the one before it and keeps that
offset. Results therefore leave in bursts of eight within about 203 cycles,
followed by a gap of about 117. The testbench skips the first eight results and
measures whole rounds of eight results, and it fails unless every lane returns
one result a round. It reads 40.00 cycles a candidate for the block and 320.00
for each lane (``FIGURE lane0_cycles_per_candidate`` to
``lane7_cycles_per_candidate``). An earlier window that ended inside a burst
read 38.58.

A
candidate of P beats also occupies the west port and the lane bus for P
cycles, so the port limits throughput when 960 / (8 B) is below P, that is
above B = 120 / P bins a cycle. A P_L0_16x16 candidate with full residual in
an MBAFF slice has 29 beats (five header beats and 24 coefficient beats),
which puts the limit at 4.1 bins a cycle. At the current setting the port is
busy for 29 of the 40 cycles. A full-residual candidate with three header
beats has 27 beats, which puts the limit at 4.4. Settings above that add area
but no throughput. A candidate packet of more than 30 beats cannot keep the
30-cycle rate that the setting of 4 would give.

However short a candidate, its end snapshot takes at least 26 cycles of store
writes, so a lane finishes at most one candidate in 26 cycles. Candidates wait
behind slice, initialization and commit packets as the Ordering section
states, so the rate holds between commits only.

Reset
=====

The block has one clock domain and one reset, so a reset always resets the
whole block. ``rst_core_n`` comes from the chip reset controller already
synchronous to ``clk_core``. It is registered at the south edge and pipelined
to the spine and to each lane, and it reaches the last flop at most 8 cycles
after the pin. The clock must run during reset.

The minimum assertion is 16 cycles. Units enter and leave reset up to 8
cycles apart, and no register path between two units is longer than 8 stages.
With 16 cycles, a transfer that a unit launches just before it enters reset
still finds the receiving unit in reset, so no beat, credit, acknowledge or
commit word survives the reset. Beats can still be accepted at the first two
edges that sample ``rst_core_n`` low, and they are dropped. From the third
such edge ``cand_ready`` and ``res_valid`` are 0. The first beat can be
transferred at the sixth edge after the first edge that samples
``rst_core_n`` high, so no port accepts a transfer while the logic behind it
is in reset.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Unit
     - State after reset
   * - Packet decoder
     - input register and skid buffer empty, the next beat is a header
   * - Scheduler
     - live-tag table empty, two credits for each lane, next snapshot 1 in
       each lane, no dispatch in progress
   * - Commit network
     - idle
   * - Result collector
     - order FIFO and output buffers empty, ``res_valid`` 0
   * - Lane port
     - both halves free, no packet in progress, slice parameters zero
   * - Lane
     - The no-context state is set. The binarizer, scanner, packer and window
       are idle, no result is pending, and the commit word counter is zero.

Reset does not clear the SRAM contents, so the base and end snapshots and the
coefficient buffers are undefined. Data registers that are loaded before they
are read, such as the window banks, are not reset either. Until an
initialization packet has been applied, each candidate returns zero sums
with no_context. A commit in that time moves undefined contents and does not
end the no-context state.

Abort ECO
=========

Early termination is delivered as an ECO on the frozen base design. The base
reserves packet type 5 and result flag 118 for it. The ECO revision changes the
lane alone, and all eight lanes take the same change.

Abort packet
------------

An abort packet has one beat, and its tag names the candidates to stop. It
returns no result word. The top broadcasts it like any unknown type, so it
waits behind any earlier packet that waits for a lane, and behind a slice,
initialization or commit packet until that packet has been applied. An abort
packet of more than one beat is consumed whole and has no effect.

A record exists from the last beat of its packet until the lane has finished
the candidate. A lane holds at most four records and loads their result words
into its result register in candidate order. A plain record retires when its
word is loaded. An aborted record has its word loaded early and stays until
the lane has finished the candidate, so records whose word has been loaded
can stand ahead of the others. Each lane compares the tag with the tag of
every record whose word has not been loaded, and marks each that holds it. An
abort therefore acts on every unfinished candidate with its tag in the lane.

Response
--------

Let the abort beat be at the lane's inputs in cycle t. The lane decodes it in
cycle t+1 and marks the records in cycle t+2. From then on, until the marked
candidate's result word is loaded, the lane freezes the candidate:

* the bit cost unit takes in none of its bins, so that its sums hold,
* the window banks that serve it take no clock, for writes and loads alike,
  and
* its half of the coefficient buffer is not enabled, the binarizer gets no
  grant on it and the scanner takes no step for it, so its readers wait.

The freeze acts by candidate parity on the two oldest records. A marked
record further back waits behind an older live record of its own parity and
costs nothing until that one retires, when it becomes one of the two oldest.

A marked candidate has its word loaded as soon as every earlier word of its
lane has been loaded and the result register is free, also while the lane
still finishes an aborted candidate ahead of it. When the earlier words have
already left, the word is loaded in cycle t+2 and ``res_valid`` of the lane is
1 with it from cycle t+3, against a limit of 6 cycles. The word waits only
while the result register still holds an earlier word that the collector has
not taken, or while an earlier record of the lane has not yet had its word
loaded.

The word carries the held sums with ``aborted`` set. A candidate counts as
running when it was the oldest record of its lane when it was marked, and as
queued otherwise:

.. list-table:: Sums of an aborted word
   :header-rows: 1
   :widths: 35 65

   * - Candidate
     - Sums
   * - running, word loaded in cycle t+2
     - the bins that entered the window up to cycle t-2, with the bypass and
       I_PCM costs of each phase whose end entered by then
   * - running, word waiting for the result register
     - the bins that entered the window up to cycle t, with the bypass and
       I_PCM costs of each phase whose end entered the window at least four
       cycles before the word is loaded
   * - queued
     - zero, whatever it had costed

The bypass and I_PCM costs of a phase are taken with its end marker, which
passes a frozen candidate's window like any bin, so a waiting word can hold
them for a phase whose last bins it lacks. Every sum is still at most the
complete one. ``saturated`` follows the sums. ``format_error`` is set when the
error was known at the load, which holds for a wrong beat count and for a
header error once the header is decoded. ``no_context``, the tag and the
snapshot field are as for any candidate.

Once its word is loaded, the freeze ends and the lane finishes the candidate
without returning anything more: its readers take the rest of the half, its
bins pass the window and its sums are discarded when the candidate completes.
It writes nothing more into the context store, because the store drops its
copies of the base and its write-backs, so its end snapshot is left
incomplete. A bank that loaded during the freeze kept its old contexts, so the
rest of the candidate is costed from them and discarded with it. Its buffer
half is freed and its credit returned when its readers finish, as for any
candidate. The lane is busy for about as long as the candidate would have
taken.

Because the top releases a slice, initialization or commit packet once every
earlier word has left the block, such a packet can reach a lane while the lane
still finishes aborted candidates. It changes nothing that they use. The port
decodes each packet with the latest slice parameters and keeps a copy of them
with the packet's buffer half, and the header walk reads the copy of the half
that it walks, so a candidate keeps the parameters that its packet was decoded
with. The store writes no snapshot
for them, so a later candidate can take the same end snapshot (after an
initialization, or when their tag is evicted) and a base write never meets
one of their writes.

Settled cases
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Tag that no record of the lane holds
     - No effect, no result word. This includes a candidate whose word the lane
       has already loaded, even if the word has not yet left the block.
   * - Tag of a record behind an aborted candidate that the lane still
       finishes
     - The record is marked as any queued record, and its word, with zero
       sums, is loaded as soon as the words before it have been loaded.
   * - Abort at a phase change
     - The freeze acts on each bank whose sequencer serves the aborted
       candidate, and only that candidate's bins write a bank. At its own
       change from header to luma both banks take no clock. At its last chroma
       bins bank 2 takes none, while the next candidate's first header bins
       write bank 0.
   * - Bins after the word is loaded
     - The candidate's phases run to their end markers as in the base, so a
       bank loads the next candidate's contexts only after the aborted
       candidate's last bin of that bank has left the window, and the
       candidate's sums are cleared when it completes, before the next
       candidate of the same parity can reach them.
   * - Abort in a candidate's last cycles
     - If the candidate's word is loaded before cycle t+2, the abort has no
       effect and the word is the complete one without ``aborted``. Otherwise
       the word has ``aborted`` set and its sums can be complete.
   * - Second abort of the same tag, back to back or later
     - No effect beyond the first. The candidate returns one word.
   * - Aborts of two tags back to back
     - Each acts on its own candidates.
   * - Abort after a slice, initialization or commit packet
     - It reaches the lanes only after that packet is applied, so it finds only
       candidates sent after it.
   * - Slice or initialization packet after an abort
     - It waits for the aborted candidate's word, not for its lane to finish
       the candidate. The aborted candidate keeps its slice parameters and its
       base reads are discarded with it. Candidates sent after the packet are
       costed with the new parameters or base, also when one of them takes the
       aborted candidate's end snapshot.
   * - Commit after an abort
     - The commit waits for the aborted candidate's word, not for its lane to
       finish the candidate. The aborted candidate writes no snapshot by then,
       so the commit's base writes meet none of its writes. Candidates after
       the commit are costed from the new base.
   * - Commit of an aborted tag
     - Its end snapshot is incomplete. You must not commit a tag whose word
       came back with ``aborted`` set. A word without the flag means the abort
       came too late, and its snapshot is complete.
   * - Reset
     - Clears every mark with the records.

Names
-----

.. list-table:: Nets, registers and instances of the ECO
   :header-rows: 1
   :widths: 35 65

   * - Name
     - Function
   * - ``u_port.abort_beat``
     - type 5 on a broadcast header beat, present in the base
   * - ``abort_valid``, ``abort_tag``
     - a one-beat abort and its tag, from the port to the records
   * - ``u_result.entry_named[3:0]``
     - the abort's tag equals the tag of a record that is live and not yet
       marked
   * - ``u_result.entry_marked[3:0]``
     - marks of the four record entries, cleared when the record retires and
       in reset
   * - ``u_result.word_pointer``
     - the record whose word is loaded next. The records from the oldest
       (``result_pointer``) up to it have shown an aborted word
   * - ``u_result.entry_shown[3:0]``
     - the entry's record has shown an aborted word and is still being
       finished
   * - ``u_result.result_done``, ``result_early``, ``result_pop``
     - load of a complete oldest record's word, load of a marked record's
       word, and retirement of the oldest record
   * - ``u_result.head_partial``
     - the oldest record was marked while it was the oldest, so its word keeps
       its sums
   * - ``u_result.head_frozen``, ``parity_frozen[1:0]``
     - frozen by candidate parity: the marked oldest and second records until
       their word is loaded
   * - ``u_window.bank_frozen[2:0]``
     - the candidate that the bank's sequencer serves is frozen
   * - ``bank0_clock_enable`` to ``bank2_clock_enable``
     - low while their bank is frozen
   * - ``read_hold[1:0]``, ``u_coef_buffer.header_hold``, ``coef_hold``
     - coefficient buffer and scanner inputs, frozen by half
   * - ``coef_read_enable0``, ``coef_read_enable1``
     - low while their half is held, so the macro is not enabled
   * - ``hdr_gnt``
     - low while the binarizer's half is held
   * - ``u_scanner.item_fire``
     - low while the scanner's half is held
   * - ``sums_hold[1:0]``, ``u_bit_cost.cost_frozen``
     - bit cost input, the bins that the first cost stage does not take in
   * - ``u_store.write_dropped``
     - the copy or write-back about to enter the store's write register
       belongs to a record in ``entry_shown`` (``writeback_entry`` from the
       window names a write-back's record)
   * - ``u_port.latest_slice_*``
     - the parameters of the latest slice packet, which the port's own decode
       reads. Each reference count is kept only as whether it exceeds one
   * - ``u_port.half_frame``, ``half_coding``
     - each half's copy of them: the type and frame fields, copied while the
       half is empty, and the coding fields, copied at the half's header beat
   * - ``u_port.slice_*``
     - present in the base, now the copy of the header half, which the header
       walk reads one cycle after the header half changes
   * - ``candidate_start``
     - unchanged, the next candidate's strobe after its contexts are loaded

The change adds 32 flops in each lane (four record marks, the three bits of
``word_pointer``, ``head_partial``, eight bits of the latest slice parameters
and 16 of the halves' copies), gives the flop of result bit 118 a data input, and adds
logic next to the records, the store's write register, the header walk's
slice inputs, the buffer's half enables and binarizer grant, the scanner's
step, the bank enables and the first cost stage. The new control nets are kept
whole in synthesis, so that the ECO reaches them as single nets. It may add at
most 150 cells and move at most 300 in each lane. The macros, power grid,
clock tree, pins and top are frozen. New flops join existing clock leaves and
scan chains.

Verification of the ECO
-----------------------

With its abort option, the reference model sets ``aborted`` on the word of
every candidate that an abort may still find, that is every candidate with its
tag sent after the last slice, initialization or commit packet, and keeps the
complete sums in that word. The testbench takes such a word as a bound: the
lane's word either has ``aborted`` set, each sum at most the model's, and
``saturated`` and ``format_error`` set only where the model sets them, or it is
the model's word without the flag. The generator writes the word of a
candidate aborted while it was queued with zero sums, and the testbench
compares it exactly. The directed runs require the flag, except
``eco_unknown`` and ``eco_outstanding``, and ``eco_header``,
``eco_residual`` (a luma and a chroma phase), ``eco_stale``, ``eco_reset``
and ``eco_queued`` also require the cut that the bench reads from the sums: a
partial header with no residual, a complete header with a partial residual,
or zero sums.

These directed runs cover the record control and its limits:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Run
     - Case
   * - ``eco_twice``
     - besides repeated aborts, aborts lane 0's second candidate in each of
       seven cycles around the one in which the oldest record retires. It
       then aborts lane 0's next candidate while the lane still finishes an
       aborted one, with the response timed, and aborts two candidates
       queued behind an aborted one whose half has been freed, with three
       records in the lane
   * - ``eco_commit``
     - besides a commit right behind an abort, sends a slice packet of
       another type right behind the abort of a P_Skip whose header lane 0
       has not walked (with no gap, a one-cycle gap, or one more packet
       between), and an initialization right behind the abort of lane 0's
       candidate, whose end snapshot the next candidate in that lane takes
       and which is then committed. Last, an I slice passes an aborted
       candidate whose long header lane 0 still walks, and lane 0's next
       candidate is an I macroblock with mb_skip_flag set
   * - ``eco_waiting``
     - aborts a finished candidate whose word waits behind an earlier word in
       its lane, and checks the lane's next word
   * - ``eco_stale``
     - aborts a running candidate in the record entry of an aborted candidate
       three candidates earlier, and requires a partial residual
   * - ``eco_reset``
     - resets the block 40 cycles after the abort of lane 0's first
       candidate, whose flagged word has left while the lane finishes it, and
       then runs a case from the reset state, with a plain and then an
       aborted candidate in lane 0
   * - ``eco_outstanding``
     - aborts the first candidate of a batch of 16, two to a lane, and of a
       batch of 17, where the block holds the stream until a half is freed.
       It prints the cycles for which the block held the stream ahead of each
       abort

The bench times each
abort of a candidate whose earlier results have all left the block, and
subtracts the top's fixed 3 cycles from the pins to the lanes and 6 cycles
from a lane to ``res_valid``. It prints the worst lane response as
``FIGURE abort_response_cycles`` and fails above 6.

Verification
============

A Python reference model computes the sums and the end snapshot of each
candidate and the result words of the whole block, and writes the testbench
vectors. The self-checking testbench runs at the top, which also tests each
lane where it stands. A cycle model of the packer and the store ports checks
the candidate cycle count before the window RTL, and two Murphi models, run by
``make model``, check the snapshot and commit protocol and the window and
store pipeline against commits.

The ``lanes_*`` runs of the testbench send each candidate eight times in a
row, so that every lane costs it. They rely on the dispatch rules giving the
lanes their candidates in turn while no lane waits, as the interface
specification states under Unfinished candidates.

.. list-table:: Vector files
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``NAME.in.hex``
     - the number of beats N in hex on the first line, then N lines of 64 hex
       digits, one beat each, msb first. Packets follow back to back, and the
       testbench chooses the gaps.
   * - ``NAME.out.hex``
     - the number of result words M in hex on the first line, then M lines
       of 32 hex digits in order
