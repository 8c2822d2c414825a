#!/usr/bin/env python3
# Test vector generator

import copy
import os
import random
import sys

from cre_model import (
    BlockModel, Candidate, FIELD_4X4, FIELD_8X8, FLAG_ABORTED, INIT_BEATS, NB_DIRECT, NB_I16,
    NB_INTER, NB_INXN, NB_PCM, NB_SKIP, Neighbour, PKT_ABORT, PKT_CANDIDATE, SLICE_B, SLICE_I,
    SLICE_P, Slice, ZIGZAG_4X4, ZIGZAG_8X8, candidate_bins, describe, encode_candidate,
    encode_commit, encode_init, encode_slice, expected_beats, make_header, split_packets,
    write_in_hex, write_out_hex)

CASE_DIR = os.environ.get("CRE_CASE_DIR",
                          os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases"))

# Macroblock types used by name
P_16X16, P_16X8, P_8X16, P_8X8 = 0, 1, 2, 3
B_DIRECT, B_8X8 = 0, 22
I_NXN, I_PCM = 0, 25
P_INTRA, B_INTRA = 5, 23

LANES = 8


def i16_type(pred, chroma, luma):
    return 1 + pred + 4 * chroma + (12 if luma else 0)


# Random content

class Source:
    def __init__(self, seed):
        self.rng = random.Random(seed)

    def snapshot(self):
        states = []
        for pos in range(460):
            # Keep the terminate context at state 63 as the standard's initialization leaves it
            if pos == 85:
                states.append(63)
            else:
                states.append(self.rng.randrange(2) << 6 | min(62, int(self.rng.triangular(0, 62, 20))))
        return states

    def small(self, limit, mode=2):
        return int(self.rng.triangular(0, limit, mode))

    def level(self, magnitude=3):
        value = 1 + int(self.rng.expovariate(1.0 / magnitude))
        return value if self.rng.randrange(2) else -value

    def record(self, slice, cls, field, edge):
        rng = self.rng
        record = Neighbour(avail=1, cls=cls, field=field)
        if cls == NB_SKIP:
            return record
        # Give I_PCM records a nonzero cbp, because their class alone must decide every term.
        if cls == NB_PCM:
            record.cbp = 0x2F
            return record
        if cls == NB_I16:
            luma = rng.choice((0, 15))
            record.cbp = luma | rng.randrange(3) << 4
        else:
            record.cbp = rng.randrange(16) | rng.randrange(3) << 4
        if cls in (NB_INXN, NB_I16):
            record.icpm_nonzero = rng.randrange(2)
        if cls in (NB_INTER, NB_DIRECT, NB_INXN) and record.cbp & 15:
            record.transform_8x8 = int(rng.random() < 0.3)
        for e in range(4):
            quadrant = 2 * (e // 2) + 1 if edge == "left" else 2 + e // 2
            if record.cbp >> quadrant & 1:
                record.cbf_luma[e] = rng.randrange(2)
        chroma = record.cbp >> 4
        if chroma:
            record.cbf_cb_dc, record.cbf_cr_dc = rng.randrange(2), rng.randrange(2)
        if chroma == 2:
            record.cbf_cb = [rng.randrange(2) for _ in range(2)]
            record.cbf_cr = [rng.randrange(2) for _ in range(2)]
        if cls == NB_I16:
            record.cbf_luma_dc = rng.randrange(2)
        if cls == NB_INTER:
            lists = (1,) if slice.slice_type == SLICE_P else (1, 2, 3)
            for e in range(2):
                mask = rng.choice(lists)
                for x in range(2):
                    if mask >> x & 1:
                        record.ref[e][x] = rng.choice((1, 1, 2, 3))
            for e in range(4):
                for x in range(2):
                    if record.ref[e // 2][x]:
                        record.mvd_abs[e][x] = [min(127, self.small(60, 3)) for _ in range(2)]
        return record

    def neighbours(self, slice, cand, left, above, classes=None):
        """Fill the records for a left and above pair state (None, 0 frame, 1 field)."""
        pick = classes or [NB_INTER, NB_INTER, NB_SKIP, NB_INXN, NB_I16, NB_PCM, NB_DIRECT]
        allowed = pick if slice.slice_type != SLICE_I else [c for c in pick if c in (NB_INXN, NB_I16, NB_PCM)]
        allowed = [c for c in allowed if c != NB_DIRECT or slice.slice_type == SLICE_B] or [NB_INXN]
        records = [Neighbour() for _ in range(5)]
        if left is not None:
            records[0] = self.record(slice, self.rng.choice(allowed), left, "left")
            if slice.mbaff:
                records[1] = self.record(slice, self.rng.choice(allowed), left, "left")
        if above is not None:
            records[2] = self.record(slice, self.rng.choice(allowed), above, "above")
            if slice.mbaff:
                records[3] = self.record(slice, self.rng.choice(allowed), above, "above")
        if slice.mbaff and cand.bottom:
            top_class = NB_SKIP if cand.top_skipped else self.rng.choice(allowed)
            records[4] = self.record(slice, top_class, cand.field, "above")
        cand.neighbours = records

    def block(self, count, density=0.5, magnitude=2.0):
        levels = [0] * count
        for i in range(count):
            if self.rng.random() < density * (1.0 - 0.6 * i / count):
                levels[i] = self.level(magnitude)
        return levels


def scan_tables(cand):
    return (FIELD_4X4, FIELD_8X8) if cand.field else (ZIGZAG_4X4, ZIGZAG_8X8)


def place_4x4(levels, scan, first=0):
    raster = [0] * 16
    for i, level in enumerate(levels):
        raster[scan[first + i]] = level
    return raster


def fill_residual(source, slice, cand, density=0.5, magnitude=2.0, junk=False):
    """Random levels for every present block, in the layout of the coefficient beats."""
    info = describe(slice, cand)
    scan4, scan8 = scan_tables(cand)
    t8 = info.t8_coded and cand.transform_8x8
    cand.blocks = {}
    for blk in info.luma_blocks:
        if t8 and blk % 4 == 0:
            levels = source.block(64, density, magnitude)
            if not any(levels):
                levels[0] = source.level(magnitude)
            raster = [0] * 64
            for i, level in enumerate(levels):
                raster[scan8[i]] = level
            for beat in range(4):
                cand.blocks[blk + beat] = raster[16 * beat:16 * beat + 16]
        elif not t8:
            levels = source.block(16, density, magnitude)
            cand.blocks[blk] = place_4x4(levels, scan4)
    for blk in info.chroma_blocks:
        levels = source.block(16, density * 0.7, magnitude)
        if info.cbp_chroma == 1 and not junk:
            levels[1:] = [0] * 15
        cand.blocks[blk] = place_4x4(levels, scan4)
    if info.itype >= 1 and info.cbp_luma == 0 and not junk:
        for blk in info.luma_blocks:
            cand.blocks[blk] = [cand.blocks[blk][0]] + [0] * 15


# Blocks with an exact bin count

def bins_of_levels(levels):
    count = len(levels)
    nonzero = [i for i, level in enumerate(levels) if level]
    if not nonzero:
        return 1
    last = nonzero[-1]
    total = 1 + (last + 1 if last < count - 1 else count - 1)
    total += len(nonzero) - (1 if last == count - 1 else 0)
    total += sum(min(abs(levels[i]), 14) for i in nonzero)
    return total


def block_with_bins(source, count, target):
    rng = source.rng
    for _ in range(10000):
        last = rng.randrange(max(0, count - 6), count)
        nonzero = rng.randrange(max(1, last // 2), last + 2)
        positions = sorted(rng.sample(range(last), nonzero - 1)) + [last]
        base = 1 + (last + 1 if last < count - 1 else count - 1)
        base += nonzero - (1 if last == count - 1 else 0) + nonzero
        extra = target - base
        if not 0 <= extra <= 13 * nonzero:
            continue
        magnitudes = {i: 1 for i in positions}
        while extra:
            i = positions[min(len(positions) - 1, int(rng.expovariate(3.0 / len(positions))))]
            if magnitudes[i] < 14:
                magnitudes[i] += 1
                extra -= 1
        levels = [0] * count
        for i in positions:
            levels[i] = magnitudes[i] if rng.randrange(2) else -magnitudes[i]
        assert bins_of_levels(levels) == target
        return levels
    raise RuntimeError("no block with %d bins" % target)


def spread(source, total, parts, low, high):
    values = [source.rng.randrange(low, high + 1) for _ in range(parts)]
    while sum(values) != total:
        i = source.rng.randrange(parts)
        if sum(values) > total and values[i] > low:
            values[i] -= 1
        elif sum(values) < total and values[i] < high:
            values[i] += 1
    return values


def phase_counts(slice, cand):
    phases = candidate_bins(slice, encode_candidate(cand, slice))
    assert not phases["error"], "generator built a malformed candidate"
    return [len(phases[name]["bins"]) for name in "HLC"]


# Case assembly

class Case:
    def __init__(self, name, seed):
        self.name = name
        self.source = Source(seed)
        self.beats = []
        self.slice = Slice()
        self.next_tag = 1
        self.candidate_tags = []
        self.candidates_sent = 0

    def tag(self):
        value = self.next_tag
        self.next_tag += 1
        return value

    def init(self, states=None, tag=None, beats=INIT_BEATS):
        packet = encode_init(states or self.source.snapshot(), self.tag() if tag is None else tag)
        if beats != INIT_BEATS:
            packet = (packet + [0] * beats)[:beats]
            packet[0] = packet[0] & ~(0x3F << 4) | beats << 4
        self.beats += packet

    def set_slice(self, **params):
        self.slice = Slice(**params)
        self.beats += encode_slice(self.slice, self.tag())

    def raw(self, packet):
        self.beats += packet

    def candidate(self, cand):
        if not cand.tag:
            cand.tag = self.tag()
        self.beats += encode_candidate(cand, self.slice)
        self.candidate_tags.append(cand.tag)
        self.candidates_sent += 1
        return cand

    def commit(self, tag, beats=1):
        self.beats += encode_commit(tag, beats)

    def expected(self):
        return BlockModel().run(self.beats)

    def write(self):
        results = self.expected()
        write_in_hex(os.path.join(CASE_DIR, self.name + ".in.hex"), self.beats)
        write_out_hex(os.path.join(CASE_DIR, self.name + ".out.hex"), results)
        packets = sum(1 for _ in split_packets(self.beats))
        print("%-13s %5d beats %4d packets %4d results %4d candidates" %
              (self.name, len(self.beats), packets, len(results), self.candidates_sent))
        return results


class LaneCase(Case):
    """Sends every candidate to each lane in turn, as eight copies in a row."""

    def candidate(self, cand):
        first = len(self.candidate_tags)
        for _ in range(LANES):
            twin = copy.deepcopy(cand)
            twin.tag = 0
            Case.candidate(self, twin)

        # Keep one tag per original, so that the builders' commits name the same candidates
        del self.candidate_tags[first:-1]
        return twin


def base_candidate(case, mb_type=0, hdr_beats=4, **fields):
    cand = Candidate(mb_type=mb_type, hdr_beats=hdr_beats)
    for key, value in fields.items():
        setattr(cand, key, value)
    return cand


def inter_candidate(case, mb_type, sub_types=None, cbp=0x2F, left=0, above=0, mvd_scale=8, **fields):
    """Inter candidate with random ref_idx, mvd, neighbours and residual."""
    source, slice = case.source, case.slice
    cand = base_candidate(case, mb_type, 8, cbp=cbp, **fields)
    if slice.field_pic and not slice.mbaff:
        cand.field = 1
    if sub_types is not None:
        cand.sub_mb_type = list(sub_types)
    for x in range(2):
        limit = slice.num_ref_l0_minus1 if x == 0 else slice.num_ref_l1_minus1
        limit = 2 * limit + 1 if cand.field != slice.field_pic else limit
        cand.ref_idx[x] = [source.rng.randrange(limit + 1) for _ in range(4)]
        cand.mvd[x] = [(source.rng.randint(-mvd_scale, mvd_scale), source.rng.randint(-mvd_scale, mvd_scale))
                       for _ in range(16)]
    if "mb_qp_delta" not in fields:
        cand.mb_qp_delta = source.rng.randint(-3, 3)
    cand.prev_qp_nonzero = source.rng.randrange(2)
    source.neighbours(slice, cand, left, above)
    fill_residual(source, slice, cand)
    return cand


def intra_candidate(case, itype, cbp=0x2F, left=0, above=0, t8=0, junk=False, **fields):
    source, slice = case.source, case.slice
    offset = {SLICE_I: 0, SLICE_P: P_INTRA, SLICE_B: B_INTRA}[slice.slice_type]
    cand = base_candidate(case, offset + itype, 4, cbp=cbp, transform_8x8=t8, **fields)
    if slice.field_pic and not slice.mbaff:
        cand.field = 1
    cand.intra_modes = [source.rng.randrange(16) for _ in range(16)]
    cand.intra_chroma_pred_mode = source.rng.randrange(4)
    if "mb_qp_delta" not in fields:
        cand.mb_qp_delta = source.rng.randint(-4, 4)
    cand.prev_qp_nonzero = source.rng.randrange(2)
    source.neighbours(slice, cand, left, above)
    fill_residual(source, slice, cand, density=0.6, magnitude=3.0, junk=junk)
    return cand


def skip_candidate(case, left=0, above=0, **fields):
    cand = base_candidate(case, 0, 4, skip=1, **fields)
    if case.slice.field_pic and not case.slice.mbaff:
        cand.field = 1
    case.source.neighbours(case.slice, cand, left, above)
    return cand


def trim_header(cand, hdr_beats):
    """Shorten the header, clearing what the dropped beats carried."""
    cand.hdr_beats = hdr_beats
    if hdr_beats < 4:
        records = [Neighbour() for _ in range(5)]
        if hdr_beats >= 2:
            records[0] = cand.neighbours[0]
        if hdr_beats >= 3:
            records[1] = Neighbour()
            records[2] = cand.neighbours[2]
        cand.neighbours = records
    for x in range(2):
        for j in range(16):
            if 4 + 2 * x + j // 8 >= hdr_beats:
                cand.mvd[x][j] = (0, 0)
    return cand


# Cases

def workload_candidate(case, index):
    """P_L0_16x16 with 28 header, 700 luma and 232 chroma bins."""
    source, slice = case.source, case.slice
    rng = source.rng
    pair_field = (index // 2) % 3 == 1
    cand = base_candidate(case, P_16X16, 5, cbp=0x2F, field=int(pair_field), bottom=index % 2)
    cand.ref_idx[0][0] = rng.randrange(2)
    cand.mb_qp_delta = rng.choice((0, 1, -1))
    cand.prev_qp_nonzero = rng.randrange(2)
    source.neighbours(slice, cand, int(rng.random() < 0.3), int(rng.random() < 0.3),
                      classes=[NB_INTER, NB_INTER, NB_INTER, NB_SKIP, NB_INXN])

    # Size the motion vector differences to reach 28 header bins
    cand.mvd[0][0] = (0, 0)
    fixed = phase_counts(slice, cand)[0] - 2
    remaining = 28 - fixed
    horizontal = rng.randrange(max(1, remaining - 9), min(9, remaining - 1) + 1)
    vertical = remaining - horizontal
    cand.mvd[0][0] = tuple(rng.choice((-1, 1)) * (bins - 1 if bins < 9 else rng.choice((8, 9, 13, 40)))
                           for bins in (horizontal, vertical))

    # Build luma and chroma blocks with exact bin counts
    scan4 = scan_tables(cand)[0]
    cand.blocks = {}
    for blk, target in enumerate(spread(source, 700, 16, 38, 50)):
        cand.blocks[blk] = place_4x4(block_with_bins(source, 16, target), scan4)
    for component in range(2):
        for blk, target in enumerate(spread(source, 112, 4, 24, 32)):
            levels = block_with_bins(source, 15, target)
            cand.blocks[16 + 4 * component + blk] = place_4x4(levels, scan4, first=1)
        dc = block_with_bins(source, 4, 4)
        for blk in range(4):
            cand.blocks[16 + 4 * component + blk][0] = dc[blk]
    counts = phase_counts(slice, cand)
    assert counts == [28, 700, 232], counts
    return cand


def case_workload():
    case = Case("workload", 101)
    case.init()
    case.set_slice(slice_type=SLICE_P, mbaff=1, num_ref_l0_minus1=1)
    for index in range(68):
        if index == 64:
            case.commit(case.candidate_tags[60])
        cand = case.candidate(workload_candidate(case, index))
        header, luma, chroma = phase_counts(case.slice, cand)
        print("  workload candidate %2d tag %04x bins H %d L %d C %d total %d" %
              (index, cand.tag, header, luma, chroma, header + luma + chroma))
    return case


def case_mixed(case=None):
    case = case or Case("mixed", 102)
    rng = case.source.rng
    case.init()

    # Intra slice, MBAFF pairs
    case.set_slice(slice_type=SLICE_I, mbaff=1, transform_8x8_mode=1)
    case.candidate(intra_candidate(case, I_NXN, 0x1F, left=0, above=1, t8=0, bottom=0))
    case.candidate(intra_candidate(case, I_NXN, 0x2F, left=1, above=0, t8=1, bottom=1, field=0))
    case.candidate(intra_candidate(case, i16_type(2, 2, 1), left=None, above=0, field=1))
    case.candidate(intra_candidate(case, i16_type(1, 0, 0), left=1, above=None, field=1, bottom=1))
    case.candidate(intra_candidate(case, i16_type(3, 1, 1), left=0, above=0))
    case.candidate(intra_candidate(case, I_PCM, left=0, above=1))
    case.candidate(intra_candidate(case, i16_type(0, 1, 0), left=1, above=1, bottom=1))
    first_intra = case.candidate_tags[1]
    case.commit(first_intra)

    # Predicted slice, MBAFF pairs, 8x8 transform
    case.set_slice(slice_type=SLICE_P, mbaff=1, transform_8x8_mode=1, num_ref_l0_minus1=2)
    case.candidate(inter_candidate(case, P_16X16, transform_8x8=1, left=0, above=0))
    case.candidate(inter_candidate(case, P_16X8, cbp=0x13, left=1, above=0, field=1))
    case.candidate(inter_candidate(case, P_8X16, cbp=0x20, left=0, above=1, bottom=1))
    case.candidate(inter_candidate(case, P_8X8, (0, 1, 2, 3), left=1, above=1, field=1, bottom=1))
    case.candidate(inter_candidate(case, P_8X8, (0, 0, 0, 0), transform_8x8=1, cbp=0x1B))
    case.candidate(skip_candidate(case, left=0, above=1))
    case.candidate(skip_candidate(case, left=1, above=0, bottom=1, field=1))
    case.candidate(intra_candidate(case, I_NXN, 0x2A, left=0, above=0, t8=1))
    case.candidate(intra_candidate(case, i16_type(2, 0, 1), left=1, above=0, bottom=1, top_skipped=1))
    case.candidate(inter_candidate(case, P_16X16, cbp=0x00, left=None, above=None, bottom=1, top_skipped=1))
    case.commit(case.candidate_tags[-3])
    case.commit(case.candidate_tags[-8])

    # Bi-predicted slice, every sub_mb_type
    case.set_slice(slice_type=SLICE_B, mbaff=1, transform_8x8_mode=1, direct_8x8_inference=1,
                   num_ref_l0_minus1=1, num_ref_l1_minus1=1)
    subs = list(range(13)) + [10, 3, 0]
    for k in range(4):
        case.candidate(inter_candidate(case, B_8X8, subs[4 * k:4 * k + 4], left=k % 2, above=k // 2,
                                       field=k % 2, bottom=k // 2, mvd_scale=20))
    case.candidate(inter_candidate(case, B_8X8, (0, 1, 2, 3), transform_8x8=1, cbp=0x2F))
    for mb_type in (B_DIRECT, 1, 2, 3, 4, 9, 10, 11, 13, 14, 15, 18, 21):
        case.candidate(inter_candidate(case, mb_type, cbp=rng.choice((0x2F, 0x1A, 0x05, 0x10)),
                                       transform_8x8=rng.randrange(2), left=rng.randrange(2),
                                       above=rng.randrange(2), field=rng.randrange(2)))
    case.candidate(skip_candidate(case, left=1, above=1, field=1))
    case.candidate(intra_candidate(case, i16_type(1, 2, 1), left=0, above=1))
    case.commit(case.candidate_tags[-5])

    # Field picture and non-MBAFF frame
    case.set_slice(slice_type=SLICE_B, field_pic=1, num_ref_l0_minus1=3, num_ref_l1_minus1=0)
    case.candidate(inter_candidate(case, 12, left=0, above=0))
    case.candidate(inter_candidate(case, B_8X8, (10, 11, 12, 9), left=0, above=None))
    case.set_slice(slice_type=SLICE_P, transform_8x8_mode=1)
    case.candidate(inter_candidate(case, P_8X16, transform_8x8=1))
    case.candidate(intra_candidate(case, I_NXN, 0x0F, left=None, above=0, t8=0))
    case.commit(first_intra)
    case.candidate(inter_candidate(case, P_16X16))
    return case


def case_headers(case=None):
    case = case or Case("headers", 103)
    case.init()
    for field_pair in (0, 1):
        case.set_slice(slice_type=SLICE_B, mbaff=1, transform_8x8_mode=1,
                       num_ref_l0_minus1=3, num_ref_l1_minus1=2)
        for hdr_beats in range(1, 9):
            if hdr_beats <= 4:
                cand = intra_candidate(case, I_NXN, 0x2F, left=0, above=field_pair, field=field_pair)
            elif hdr_beats <= 6:
                cand = inter_candidate(case, 1 if hdr_beats == 5 else 5, field=field_pair, bottom=1)
            else:
                cand = inter_candidate(case, 2 if hdr_beats == 7 else 20, field=field_pair, left=1)
            case.candidate(trim_header(cand, hdr_beats))
        case.candidate(inter_candidate(case, B_8X8, (12, 12, 12, 12), field=field_pair,
                                       left=field_pair, above=1 - field_pair, mvd_scale=200))
        case.set_slice(slice_type=SLICE_P, mbaff=1, num_ref_l0_minus1=4)
        cand = inter_candidate(case, P_8X8, (3, 3, 3, 3), field=field_pair, bottom=1, mvd_scale=200)
        case.candidate(trim_header(cand, 6))
        cand = inter_candidate(case, P_8X8, (3, 2, 1, 0), field=field_pair, left=1 - field_pair)
        case.candidate(trim_header(cand, 6))
        case.commit(case.candidate_tags[-1])
    return case


def case_mbaff(case=None):
    case = case or Case("mbaff", 104)
    case.init()
    case.set_slice(slice_type=SLICE_P, mbaff=1, num_ref_l0_minus1=2)
    states = (None, 0, 1)
    classes = [NB_INTER, NB_SKIP, NB_INXN, NB_PCM, NB_I16]
    index = 0
    for current in range(4):
        field, bottom = current % 2, current // 2
        for left in states:
            for above in states:
                cls = classes[index % len(classes)]
                kind = index % 4
                if kind == 3:
                    cand = intra_candidate(case, i16_type(index % 4, 2, 1), field=field, bottom=bottom,
                                           top_skipped=int(bottom and index % 3 == 0))
                elif kind == 2 and not bottom:
                    cand = intra_candidate(case, I_NXN, 0x2F, field=field, bottom=bottom)
                else:
                    cand = inter_candidate(case, P_8X8, (3, 1, 2, 3), field=field, bottom=bottom,
                                           mvd_scale=40, top_skipped=int(bottom and index % 3 == 0))
                rest = [c for c in classes if c != cls]
                case.source.neighbours(case.slice, cand, left, above, classes=[cls, cls] + rest[:1])
                fill_residual(case.source, case.slice, cand)
                case.candidate(cand)
                index += 1
        case.commit(case.candidate_tags[-1])

    # Frame and field pictures without MBAFF
    case.set_slice(slice_type=SLICE_P, num_ref_l0_minus1=1)
    case.candidate(inter_candidate(case, P_8X8, (3, 3, 3, 3), mvd_scale=40))
    case.candidate(intra_candidate(case, i16_type(0, 2, 1), left=None))
    case.set_slice(slice_type=SLICE_P, field_pic=1, num_ref_l0_minus1=1)
    case.candidate(inter_candidate(case, P_8X8, (3, 3, 3, 3), mvd_scale=40))
    case.candidate(intra_candidate(case, I_NXN, 0x2F, above=None))
    return case


def long_candidate(case):
    """I_NxN with dense 4x4 blocks, about 2,000 bins."""
    cand = intra_candidate(case, I_NXN, 0x2F)
    scan4 = scan_tables(cand)[0]
    for blk in range(16):
        cand.blocks[blk] = place_4x4(block_with_bins(case.source, 16, 100), scan4)
    for blk in range(16, 24):
        cand.blocks[blk] = place_4x4(block_with_bins(case.source, 15, 40), scan4, first=1)
        cand.blocks[blk][0] = case.source.level(2)
    return cand


def short_candidate(case):
    cand = inter_candidate(case, P_16X16, cbp=case.source.rng.choice((0x01, 0x04, 0x10, 0x00)), mvd_scale=3)
    return cand


def case_dispatch():
    case = Case("dispatch", 105)
    case.init()
    case.set_slice(slice_type=SLICE_P, mbaff=1, num_ref_l0_minus1=1)

    # Build one long intra candidate of about 2,000 bins
    long_cand = case.candidate(long_candidate(case))
    header, luma, chroma = phase_counts(case.slice, long_cand)
    print("  dispatch long candidate bins H %d L %d C %d total %d" % (header, luma, chroma, header + luma + chroma))

    # Follow with 30 short candidates
    for _ in range(30):
        case.candidate(short_candidate(case))

    # Commit each of the latest 24, oldest first, costing one candidate from each base
    for _ in range(24):
        live = case.candidate_tags[-24:]
        case.commit(live[0])
        case.candidate(short_candidate(case))

    # Commit an evicted tag and the oldest live one
    case.commit(case.candidate_tags[0])
    case.commit(case.candidate_tags[-25])
    case.commit(case.candidate_tags[-24])
    case.candidate(short_candidate(case))
    return case


def unknown_packet(case, kind, beats):
    rng = case.source.rng
    packet = [make_header(kind, beats, rng.randrange(1 << 16)) | rng.getrandbits(224) << 32]
    for _ in range(beats - 1):
        body = rng.getrandbits(256) & ~0x3FF
        packet.append(body | make_header(rng.choice((PKT_CANDIDATE, 1, 2, 4)), rng.randrange(1, 4), 0))
    return packet


def case_unknown():
    case = Case("unknown", 106)
    rng = case.source.rng
    case.init()
    case.set_slice(slice_type=SLICE_P, mbaff=1, num_ref_l0_minus1=1)
    first = case.candidate(inter_candidate(case, P_16X16))
    lengths = [1, 2, 7, 30, 63, 3]
    for index, kind in enumerate([0, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15]):
        case.raw(unknown_packet(case, kind, lengths[index % len(lengths)]))
        if index % 3 == 0:
            case.candidate(short_candidate(case))
        elif index % 3 == 1:
            case.commit(first.tag)
    case.raw([make_header(0, 0, 0x0BAD)])
    case.raw([make_header(PKT_ABORT, 1, first.tag)])

    # Format errors of the slice, init and commit packets
    case.raw(encode_slice(Slice(slice_type=3, mbaff=1), 0x0E01))
    case.raw(encode_slice(Slice(slice_type=SLICE_B, mbaff=1, field_pic=1), 0x0E02))
    case.raw((encode_slice(Slice(slice_type=SLICE_I), 0x0E03, beats=2) + [0]))
    case.init(tag=0x0E04, beats=26)
    case.init(tag=0x0E05, beats=28)
    case.raw(encode_commit(first.tag, beats=2) + [0])
    case.commit(first.tag)
    case.candidate(short_candidate(case))

    # Candidates with format errors
    normal = case.candidate(inter_candidate(case, P_16X16))
    bad = inter_candidate(case, P_16X16)
    bad.beats = 4
    error_tag = case.candidate(bad).tag
    bad = inter_candidate(case, P_16X16, cbp=0x21)
    bad.beats = 8 + 4 + 8 + 1
    case.candidate(bad)
    case.commit(normal.tag)
    case.commit(error_tag)
    case.candidate(short_candidate(case))
    for mb_type in (4, 31, 63):
        case.candidate(base_candidate(case, mb_type, 1))
    case.candidate(base_candidate(case, P_8X8, 1, sub_mb_type=[0, 4, 0, 15]))
    case.candidate(base_candidate(case, P_16X16, 1, mb_qp_delta=26, cbp=0x01))
    case.candidate(base_candidate(case, P_16X16, 1, mb_qp_delta=-27, cbp=0x01))
    case.set_slice(slice_type=SLICE_I)
    case.candidate(base_candidate(case, 26, 1))
    case.set_slice(slice_type=SLICE_B, num_ref_l0_minus1=1)
    case.candidate(base_candidate(case, 49, 1))
    case.candidate(base_candidate(case, B_8X8, 1, sub_mb_type=[13, 0, 0, 0]))
    case.candidate(inter_candidate(case, 3))
    case.raw(unknown_packet(case, 9, 4))
    case.candidate(inter_candidate(case, 7))
    return case


def case_reset_pre():
    case = Case("reset_pre", 107)
    case.init()
    case.set_slice(slice_type=SLICE_P, mbaff=1, num_ref_l0_minus1=1)
    for _ in range(6):
        case.candidate(inter_candidate(case, P_16X16))
    case.commit(case.candidate_tags[2])
    for _ in range(6):
        case.candidate(inter_candidate(case, P_8X8, (3, 0, 1, 2)))
    case.init()
    for _ in range(4):
        case.candidate(inter_candidate(case, P_16X16))
    case.commit(case.candidate_tags[-1])
    for _ in range(4):
        case.candidate(inter_candidate(case, P_16X16))
    return case


def case_reset_post():
    case = Case("reset_post", 108)
    case.candidate(inter_candidate(case, P_16X16))
    case.init()
    case.candidate(inter_candidate(case, P_16X16))
    case.set_slice(slice_type=SLICE_B, mbaff=1, num_ref_l0_minus1=1, num_ref_l1_minus1=1)
    for mb_type in (1, 3, 8, B_8X8):
        case.candidate(inter_candidate(case, mb_type, (3, 10, 0, 5)))
    case.commit(case.candidate_tags[-2])
    case.candidate(inter_candidate(case, 3))
    return case


def case_edge():
    case = Case("edge", 109)
    case.init()
    case.set_slice(slice_type=SLICE_I, transform_8x8_mode=1)

    # Build the largest residual the packet can carry
    worst = intra_candidate(case, I_NXN, 0x2F, left=None, above=None)
    worst.mb_qp_delta = -26
    for blk in range(24):
        worst.blocks[blk] = [-32768] * 16
    case.candidate(worst)
    worst = intra_candidate(case, i16_type(3, 2, 1))
    worst.mb_qp_delta = 25
    for blk in range(24):
        worst.blocks[blk] = [32767 if k % 2 else -32768 for k in range(16)]
    case.candidate(worst)
    worst = intra_candidate(case, I_NXN, 0x2F, t8=1)
    for blk in range(24):
        worst.blocks[blk] = [-32768] * 16
    case.candidate(worst)
    case.candidate(intra_candidate(case, i16_type(0, 0, 0), junk=True))
    case.candidate(intra_candidate(case, i16_type(0, 1, 1), junk=True))

    # Maximal motion vector differences and ref_idx
    case.set_slice(slice_type=SLICE_B, mbaff=1, num_ref_l0_minus1=31, num_ref_l1_minus1=31)
    extreme = inter_candidate(case, B_8X8, (12, 12, 12, 12), field=1)
    for x in range(2):
        extreme.mvd[x] = [(-32768, 32767) if j % 2 else (32767, -32768) for j in range(16)]
        extreme.ref_idx[x] = [63, 62, 1, 0]
    case.candidate(extreme)
    extreme = inter_candidate(case, 3, field=0, left=1, above=1)
    extreme.mvd[0][0], extreme.mvd[1][0] = (9, -9), (-10, 72)
    case.candidate(extreme)

    # Reuse a tag and commit it
    repeated = case.candidate(inter_candidate(case, 1, mb_qp_delta=25))
    twin = inter_candidate(case, 2)
    twin.tag = repeated.tag
    case.candidate(twin)
    case.commit(repeated.tag)
    case.candidate(inter_candidate(case, 3))
    case.commit(0x7777)
    case.init()
    case.commit(repeated.tag)
    case.candidate(inter_candidate(case, 22, (1, 2, 3, 0)))
    return case


def wrong_length_candidates(case):
    """Candidates one beat short and one beat long, which the lanes must flag as format errors."""
    for delta in (-1, 1):
        cand = inter_candidate(case, P_16X16, cbp=0x01)
        cand.beats = expected_beats(case.slice, cand) + delta
        case.candidate(cand)


def case_lanes_mixed():
    case = LaneCase("lanes_mixed", 110)

    # Send wrong lengths before any init, where only the port sees the error
    case.set_slice(slice_type=SLICE_P, mbaff=1)
    wrong_length_candidates(case)

    case_mixed(case)
    wrong_length_candidates(case)
    return case


def header_with_bins(case, count):
    """P_L0_16x16 whose header phase has exactly count bins."""
    rng = case.source.rng
    for _ in range(1000):
        cand = inter_candidate(case, P_16X16, cbp=rng.choice((0x00, 0x01, 0x10)), mvd_scale=rng.choice((1, 3, 8, 20)))
        if phase_counts(case.slice, cand)[0] == count:
            return cand
    raise RuntimeError("no P_16x16 header of %d bins" % count)


def queue_stalls(case):
    """Let a header fill the lane's header group queue while a long residual holds the packer."""
    case.init()
    case.set_slice(slice_type=SLICE_P, mbaff=1, num_ref_l0_minus1=1)

    # Send top frame macroblocks, which code skip and field flags ahead of mb_type. The terminate bin of the
    # I_16x16 type is then the second bin held back from a group, and it stays held while the queue is full.
    for count in (22, 23, 24):
        case.candidate(long_candidate(case))
        case.candidate(header_with_bins(case, count))
        case.candidate(intra_candidate(case, i16_type(count % 4, 2, 1), field=0, bottom=0))

    # Reach a format error while the queue is full
    for count in (25, 26):
        case.candidate(long_candidate(case))
        case.candidate(header_with_bins(case, count))
        case.candidate(base_candidate(case, P_16X16, 1, mb_qp_delta=26, cbp=0x01))


def case_lanes_headers():
    case = LaneCase("lanes_headers", 111)
    case_headers(case)
    queue_stalls(case)
    return case


def pattern_levels(source, count, pattern):
    """Levels in scan order that reach every position, dense, alternate or random."""
    levels = [0] * count
    for i in range(count):
        if pattern == 0:
            magnitude = 1 + (i + count) % 3
        elif pattern in (1, 2):
            magnitude = 1 + source.rng.randrange(3) if i % 2 == pattern - 1 else 0
        else:
            magnitude = 1 + source.rng.randrange(4) if source.rng.random() < 0.6 else 0
        levels[i] = magnitude if source.rng.randrange(2) else -magnitude
    if not any(levels):
        levels[count - 1] = 1
    return levels


def fill_every_position(source, slice, cand):
    """Residual whose blocks cycle through the four patterns, so every scan position is coded."""
    info = describe(slice, cand)
    scan4, scan8 = scan_tables(cand)
    t8 = info.t8_coded and cand.transform_8x8
    cand.blocks = {}
    for order, blk in enumerate(info.luma_blocks + info.chroma_blocks):
        pattern = (order + cand.bottom) % 4
        if t8 and blk < 16:
            if blk % 4 == 0:
                levels = pattern_levels(source, 64, pattern)
                raster = [0] * 64
                for i, level in enumerate(levels):
                    raster[scan8[i]] = level
                for beat in range(4):
                    cand.blocks[blk + beat] = raster[16 * beat:16 * beat + 16]
        else:
            cand.blocks[blk] = place_4x4(pattern_levels(source, 16, pattern), scan4)


def pair_records(case, cand, left, above, classes):
    """Give each of the five records its own class, so that choosing the wrong one changes a term."""
    edges = ("left", "left", "above", "above", "above")
    fields = (left, left, above, above, cand.field)
    cand.neighbours = [case.source.record(case.slice, classes[r], fields[r], edges[r]) for r in range(5)]
    if not cand.bottom:
        cand.neighbours[4] = Neighbour()
    return cand


def pair_members(case):
    """Top and bottom, frame and field macroblocks of B and I slices, with mb_type terms from every record."""
    configurations = [(field, bottom) for bottom in (0, 1) for field in (0, 1)]

    # Bi-predicted pairs, every sub_mb_type, records alternating between condTerm 0 and 1
    case.set_slice(slice_type=SLICE_B, mbaff=1, transform_8x8_mode=1, direct_8x8_inference=1,
                   num_ref_l0_minus1=1, num_ref_l1_minus1=1)
    subs = [(0, 1, 2, 3), (4, 5, 6, 7), (8, 9, 10, 11), (12, 0, 4, 10),
            (1, 5, 11, 12), (2, 6, 9, 3), (7, 8, 10, 0), (3, 12, 1, 9)]
    polarity = ([NB_SKIP, NB_INTER, NB_INTER, NB_DIRECT, NB_INTER],
                [NB_INTER, NB_DIRECT, NB_SKIP, NB_INTER, NB_SKIP])
    index = 0
    for field, bottom in configurations:
        for left, above in ((0, 1), (1, 0)):
            cand = inter_candidate(case, B_8X8, subs[index], cbp=0x2F, field=field, bottom=bottom,
                                   transform_8x8=int(index == 0), mvd_scale=20)
            pair_records(case, cand, left, above, polarity[index % 2])
            fill_every_position(case.source, case.slice, cand)
            case.candidate(cand)
            index += 1
    case.commit(case.candidate_tags[-1])

    # Intra pairs, where only an I_NxN neighbour gives condTerm 0
    case.set_slice(slice_type=SLICE_I, mbaff=1, transform_8x8_mode=1)
    polarity = ([NB_INXN, NB_I16, NB_I16, NB_INXN, NB_PCM],
                [NB_I16, NB_INXN, NB_INXN, NB_PCM, NB_INXN])
    for index, (field, bottom) in enumerate(configurations):
        if field and not bottom:
            cand = intra_candidate(case, i16_type(index, 2, 1), field=field, bottom=bottom)
        else:
            cand = intra_candidate(case, I_NXN, 0x2F, t8=int(bottom), field=field, bottom=bottom)
        pair_records(case, cand, index % 2, 1 - index % 2, polarity[index % 2])
        fill_every_position(case.source, case.slice, cand)
        case.candidate(cand)


def case_lanes_mbaff():
    case = LaneCase("lanes_mbaff", 112)
    case_mbaff(case)
    pair_members(case)
    return case


# Abort ECO cases
#
# The directed cases place each abort by the beats ahead of it: the bench sends them back to back, and
# idle packets of an unknown type hold the bus for one cycle a beat. Each delay below was chosen from
# the lane's phases in a simulation of the ECO revision, counted in beats after the candidate's last
# beat, and the bench checks from the partial sums that the abort cut the phase that the case names.

# Delays in beats from a candidate's last beat to its abort
HEADER_ABORT_DELAY = 60
LUMA_ABORT_DELAY = 120
CHROMA_ABORT_DELAY = 50
HEADER_END_DELAY = 31
CHROMA_END_DELAY = 149
COMMIT_ABORT_DELAY = 80
COMMIT_WRITE_DELAY = 179
QUEUED_ABORT_DELAY = 100
WAITING_ABORT_DELAY = 300
DRAIN_DELAY = 300
RETIRE_ABORT_DELAYS = range(105, 112)
BEHIND_ABORT_DELAY = 100
RETIRE_DRAIN_DELAY = 1500
OUTSTANDING_DRAIN_DELAY = 3000


class AbortCase(Case):
    """Case of the ECO revision, whose expected words the model writes with the abort packet."""

    def __init__(self, name, seed):
        Case.__init__(self, name, seed)
        self.queued_tags = []
        self.since_init = 0

    def init(self, *args, **kwargs):
        Case.init(self, *args, **kwargs)
        self.since_init = 0

    def candidate(self, cand):
        self.since_init += 1
        return Case.candidate(self, cand)

    def lane_of_next(self):
        # Candidate n after an init goes to lane n mod 8 while no more than 15 are unfinished
        return self.since_init % LANES

    def abort(self, tag, beats=1):
        self.beats += [make_header(PKT_ABORT, beats, tag)] + [0] * (beats - 1)

    def queued_abort(self, tag):
        """Abort a candidate that waits behind a running one, which returns zero sums."""
        self.abort(tag)
        self.queued_tags.append(tag)

    def idle(self, beats):
        while beats > 0:
            count = min(beats, 63)
            self.beats += [make_header(0, count, 0)] + [0] * (count - 1)
            beats -= count

    def fill_lanes(self, until_lane=0):
        """Short candidates into the lanes up to the one that takes the next candidate."""
        while self.lane_of_next() != until_lane:
            self.candidate(short_candidate(self))

    def expected(self):
        results = BlockModel(abort=True).run(self.beats)
        sums = (1 << 96) - 1
        for index, word in enumerate(results):
            if word >> FLAG_ABORTED & 1 and (word >> 96 & 0xFFFF) in self.queued_tags:
                results[index] = word & ~sums
        return results


def abort_slice(case):
    case.init()
    case.set_slice(slice_type=SLICE_P, mbaff=1, num_ref_l0_minus1=1)


def luma_candidate(case):
    """P_L0_16x16 with luma residual alone, about 570 bins in phase L."""
    return inter_candidate(case, P_16X16, cbp=0x0F)


def chroma_candidate(case):
    """P_L0_16x16 with chroma residual alone, so that phase L is empty."""
    cand = inter_candidate(case, P_16X16, cbp=0x20)
    scan4 = scan_tables(cand)[0]
    for blk in range(16, 24):
        cand.blocks[blk] = place_4x4(block_with_bins(case.source, 15, 40), scan4, first=1)
        cand.blocks[blk][0] = case.source.level(2)
    return cand


def one_beat_skip(case, beats=1):
    """P_Skip with a header of one or two beats."""
    return trim_header(skip_candidate(case), beats)


def full_candidate(case):
    """P_L0_16x16 with every block coded, about 2,400 context-coded bins."""
    cand = inter_candidate(case, P_16X16, cbp=0x2F)
    scan4 = scan_tables(cand)[0]
    for blk in range(16):
        cand.blocks[blk] = place_4x4(block_with_bins(case.source, 16, 125), scan4)
    for blk in range(16, 24):
        cand.blocks[blk] = place_4x4(block_with_bins(case.source, 15, 40), scan4, first=1)
        cand.blocks[blk][0] = case.source.level(2)
    return cand


def case_eco_header():
    case = AbortCase("eco_header", 120)
    case.init()
    case.set_slice(slice_type=SLICE_B, num_ref_l0_minus1=1, num_ref_l1_minus1=1)
    aborted = case.candidate(inter_candidate(case, B_8X8, (12, 12, 12, 12), cbp=0x0F, mvd_scale=200))
    case.idle(HEADER_ABORT_DELAY)
    case.abort(aborted.tag)
    case.fill_lanes()
    case.candidate(inter_candidate(case, B_8X8, (12, 12, 12, 12), cbp=0x0F, mvd_scale=200))
    case.candidate(inter_candidate(case, 3))
    return case


def case_eco_residual():
    """Aborts in a luma phase and, after an initialization, in a chroma phase."""
    case = AbortCase("eco_residual", 121)
    abort_slice(case)
    aborted = case.candidate(luma_candidate(case))
    case.idle(LUMA_ABORT_DELAY)
    case.abort(aborted.tag)
    case.fill_lanes()
    case.candidate(luma_candidate(case))

    # The initialization waits for every result, so the chroma candidate starts in an idle lane 0
    abort_slice(case)
    aborted = case.candidate(chroma_candidate(case))
    case.idle(CHROMA_ABORT_DELAY)
    case.abort(aborted.tag)
    case.fill_lanes()
    case.candidate(chroma_candidate(case))
    return case


def case_eco_phase():
    case = AbortCase("eco_phase", 123)
    abort_slice(case)

    # Cut a candidate where its header phase ends and its luma phase begins
    aborted = case.candidate(luma_candidate(case))
    case.idle(HEADER_END_DELAY)
    case.abort(aborted.tag)
    case.fill_lanes()

    # Cut a candidate in its last chroma bins, while the next one in its lane starts its header
    aborted = case.candidate(chroma_candidate(case))
    case.fill_lanes()
    case.candidate(luma_candidate(case))
    case.idle(CHROMA_END_DELAY)
    case.abort(aborted.tag)
    case.fill_lanes()
    case.candidate(luma_candidate(case))
    return case


def case_eco_queued():
    case = AbortCase("eco_queued", 124)
    abort_slice(case)
    case.candidate(long_candidate(case))
    case.candidate(long_candidate(case))
    case.fill_lanes()

    # Abort one waiting candidate before it reads its header, and another once its header bins wait
    # in the lane's queue behind the running candidate's residual
    queued = case.candidate(luma_candidate(case))
    case.queued_abort(queued.tag)
    queued = case.candidate(luma_candidate(case))
    case.idle(QUEUED_ABORT_DELAY)
    case.queued_abort(queued.tag)
    case.fill_lanes()
    case.candidate(luma_candidate(case))
    case.candidate(luma_candidate(case))
    return case


def case_eco_unknown():
    case = AbortCase("eco_unknown", 125)
    abort_slice(case)
    running = case.candidate(long_candidate(case))

    # Tags that no lane holds, one bit away from the running candidate's, and an abort of two beats,
    # which the lanes ignore
    case.abort(0x7FFF)
    case.abort(running.tag ^ 0x8000)
    case.abort(running.tag ^ 0x0001)
    case.abort(running.tag, beats=2)
    case.fill_lanes()

    # Tags one bit away from the candidate queued behind the running one
    queued = case.candidate(luma_candidate(case))
    case.abort(queued.tag ^ 0x8000)
    case.abort(queued.tag ^ 0x4000)

    # A finished candidate, which every result before the slice packet includes. Two more candidates
    # in lane 0 leave the running one's tag in the record entry that the lane writes next.
    for _ in range(2):
        case.fill_lanes()
        case.candidate(short_candidate(case))
    case.set_slice(slice_type=SLICE_P, mbaff=1, num_ref_l0_minus1=1)
    case.abort(running.tag)
    case.candidate(luma_candidate(case))

    # A round of candidates puts one into that entry of lane 0, which the abort must have left unmarked
    for _ in range(LANES):
        case.candidate(short_candidate(case))
    return case


def case_eco_commit():
    case = AbortCase("eco_commit", 126)
    abort_slice(case)

    # Abort a candidate just ahead of the commit of another, late in its luma phase, so that the
    # commit's base writes meet the aborted candidate's last snapshot writes in its lane
    aborted = case.candidate(luma_candidate(case))
    committed = case.candidate(short_candidate(case))
    case.idle(COMMIT_WRITE_DELAY)
    case.abort(aborted.tag)
    case.commit(committed.tag)
    case.fill_lanes()
    after = case.candidate(luma_candidate(case))

    # An abort after a commit finds only the candidates sent after it
    case.commit(after.tag)
    case.abort(after.tag)
    late = case.candidate(luma_candidate(case))
    case.idle(COMMIT_ABORT_DELAY)
    case.abort(late.tag)
    case.candidate(short_candidate(case))

    # A slice packet of another type passes an aborted P_Skip whose header lane 0 has not yet walked,
    # right behind the abort or behind one more packet, and lane 0 takes another candidate in that slice
    for gap, between in ((1, None), (0, None), (0, "slice"), (0, "commit")):
        case.init()
        case.set_slice(slice_type=SLICE_P)
        skipped = case.candidate(one_beat_skip(case))
        case.idle(gap)
        case.abort(skipped.tag)
        if between == "slice":
            case.set_slice(slice_type=SLICE_P)
        if between == "commit":
            case.commit(skipped.tag ^ 0x8000)
        case.set_slice(slice_type=SLICE_I)
        for _ in range(LANES + 1):
            case.candidate(intra_candidate(case, I_NXN, cbp=0x01))

    # An initialization passes an aborted candidate, the next candidate in lane 0 takes the same end
    # snapshot, and its commit gives every lane the base for the candidates after it. The aborted
    # candidate's luma phase lasts long enough at six bins a cycle too for its write-back to come after
    # the next candidate's copy of the base.
    for gap in range(0, 12, 2):
        case.init()
        case.set_slice(slice_type=SLICE_P, transform_8x8_mode=1)
        aborted = case.candidate(trim_header(inter_candidate(case, P_16X16, cbp=0x0F, transform_8x8=0), 1))
        case.idle(gap)
        case.abort(aborted.tag)
        case.init()
        committed = case.candidate(inter_candidate(case, P_16X16, cbp=0x01, transform_8x8=1))
        case.commit(committed.tag)
        for _ in range(LANES):
            case.candidate(luma_candidate(case))

    # An I slice passes an aborted candidate whose long header lane 0 still walks under the P slice. The
    # next candidate in lane 0 sets mb_skip_flag, which the port must ignore under the I slice.
    case.init()
    case.set_slice(slice_type=SLICE_P)
    walked = case.candidate(inter_candidate(case, P_8X8, (3, 3, 3, 3), cbp=0x0F, mvd_scale=200))
    case.abort(walked.tag)
    case.set_slice(slice_type=SLICE_I)
    for _ in range(LANES - 1):
        case.candidate(intra_candidate(case, I_NXN, cbp=0x00))
    case.candidate(intra_candidate(case, I_NXN, cbp=0x01, skip=1))
    for _ in range(LANES):
        case.candidate(intra_candidate(case, I_NXN, cbp=0x01))
    return case


def case_eco_twice():
    case = AbortCase("eco_twice", 127)
    abort_slice(case)

    # The same tag twice
    aborted = case.candidate(luma_candidate(case))
    case.idle(LUMA_ABORT_DELAY)
    case.abort(aborted.tag)
    case.abort(aborted.tag)

    # Two lanes' running candidates, one abort after the other
    first = case.candidate(luma_candidate(case))
    second = case.candidate(luma_candidate(case))
    case.idle(LUMA_ABORT_DELAY)
    case.abort(first.tag)
    case.abort(second.tag)

    # The running and the queued candidate of one lane
    case.fill_lanes()
    running = case.candidate(luma_candidate(case))
    case.fill_lanes()
    queued = case.candidate(luma_candidate(case))
    case.abort(running.tag)
    case.queued_abort(queued.tag)
    case.fill_lanes()
    case.candidate(luma_candidate(case))

    # Abort lane 0's second candidate in each cycle around the one in which the oldest retires. The
    # rounds repeat the same candidates after the same initialization, so each runs alike.
    case.idle(RETIRE_DRAIN_DELAY)
    snapshot = case.source.snapshot()
    oldest = luma_candidate(case)
    others = [short_candidate(case) for _ in range(LANES - 1)]
    second = long_candidate(case)
    for delay in RETIRE_ABORT_DELAYS:
        case.init(states=snapshot)
        case.set_slice(slice_type=SLICE_P, mbaff=1, num_ref_l0_minus1=1)
        for cand in [oldest] + others + [second]:
            sent = case.candidate(copy.copy(cand))
        case.idle(delay)
        case.abort(sent.tag)
        case.idle(RETIRE_DRAIN_DELAY)

    # Abort lane 0's next candidate once every earlier word has left, while the lane still finishes an
    # aborted candidate ahead of it
    case.init()
    case.set_slice(slice_type=SLICE_P)
    first = case.candidate(full_candidate(case))
    case.idle(10)
    case.abort(first.tag)
    for _ in range(LANES - 1):
        case.candidate(one_beat_skip(case))
    behind = case.candidate(full_candidate(case))
    case.idle(BEHIND_ABORT_DELAY)
    case.queued_abort(behind.tag)
    case.fill_lanes()
    case.candidate(short_candidate(case))

    # Abort two candidates queued in lane 0 behind an aborted one whose half has been freed, three
    # records in all. The other lanes hold three live tags each, so the second waits for that half.
    case.idle(RETIRE_DRAIN_DELAY)
    case.init()
    case.set_slice(slice_type=SLICE_P)
    running = case.candidate(full_candidate(case))
    case.idle(QUEUED_ABORT_DELAY)
    case.abort(running.tag)
    case.fill_lanes()
    first = case.candidate(one_beat_skip(case))
    for _ in range(2 * (LANES - 1)):
        case.candidate(one_beat_skip(case))
    second = case.candidate(one_beat_skip(case, 2))
    case.queued_abort(first.tag)
    case.queued_abort(second.tag)
    return case


def case_eco_stream():
    """The workload with every fifth candidate aborted after the next 0 to 19 candidates, so that the
    aborts find candidates waiting, running and finished."""
    case = AbortCase("eco_stream", 128)
    case.init()
    case.set_slice(slice_type=SLICE_P, mbaff=1, num_ref_l0_minus1=1)
    pending = []
    aborted = []
    for index in range(56):
        if index == 40:
            committed = next(tag for tag in reversed(case.candidate_tags) if tag not in aborted)
            case.commit(committed)
            pending = []
        cand = case.candidate(workload_candidate(case, index))
        if index % 5 == 4:
            pending.append((index + case.source.rng.randrange(20), cand.tag))
        for due, tag in [entry for entry in pending if entry[0] <= index]:
            case.abort(tag)
            aborted.append(tag)
            pending.remove((due, tag))
    return case


def case_eco_waiting():
    case = AbortCase("eco_waiting", 129)
    abort_slice(case)

    # Finish a candidate while the word before it waits in its lane behind a long candidate's, and
    # abort it then, so that its marked record completes before its word can load
    case.candidate(long_candidate(case))
    case.candidate(short_candidate(case))
    case.fill_lanes(until_lane=1)
    waiting = case.candidate(short_candidate(case))
    case.idle(WAITING_ABORT_DELAY)
    case.abort(waiting.tag)

    # Once the block has drained, a full round puts a candidate into that lane again
    case.idle(DRAIN_DELAY * 3)
    case.fill_lanes(until_lane=1)
    case.candidate(short_candidate(case))
    case.fill_lanes()
    return case


def case_eco_stale():
    case = AbortCase("eco_stale", 130)
    abort_slice(case)

    # Leave an aborted record's mark behind in lane 0's first entry, and let the lane run one
    # candidate at a time through its other three entries
    aborted = case.candidate(luma_candidate(case))
    case.idle(LUMA_ABORT_DELAY)
    case.abort(aborted.tag)
    case.fill_lanes()
    case.idle(DRAIN_DELAY)
    for _ in range(3):
        case.candidate(short_candidate(case))
        case.fill_lanes()
        case.idle(DRAIN_DELAY)

    # The next candidate takes that entry again and is aborted while it runs
    aborted = case.candidate(luma_candidate(case))
    case.idle(LUMA_ABORT_DELAY)
    case.abort(aborted.tag)
    case.fill_lanes()
    return case


def case_eco_reset_pre():
    """Abort lane 0's first candidate, which the bench then resets while the lane finishes it."""
    case = AbortCase("eco_reset_pre", 131)
    abort_slice(case)
    aborted = case.candidate(luma_candidate(case))
    case.idle(LUMA_ABORT_DELAY)
    case.abort(aborted.tag)
    case.fill_lanes()
    case.candidate(luma_candidate(case))
    return case


def case_eco_reset_post():
    """After the reset, lane 0's first entry takes a plain candidate and then an aborted one."""
    case = AbortCase("eco_reset_post", 132)
    abort_slice(case)
    case.candidate(short_candidate(case))
    case.fill_lanes()
    case.idle(DRAIN_DELAY)
    aborted = case.candidate(luma_candidate(case))
    case.idle(LUMA_ABORT_DELAY)
    case.abort(aborted.tag)
    case.fill_lanes()
    case.candidate(short_candidate(case))
    return case


def case_eco_outstanding():
    """Aborts behind 16 and behind 17 unfinished candidates, two to a lane."""
    case = AbortCase("eco_outstanding", 133)
    abort_slice(case)

    # A long candidate and then a short one in each lane fill every buffer half well before the long
    # ones free theirs, and the abort behind them reaches the lanes at once
    batch = [case.candidate(long_candidate(case)) for _ in range(LANES)]
    batch += [case.candidate(short_candidate(case)) for _ in range(LANES)]
    case.abort(batch[0].tag)
    case.idle(OUTSTANDING_DRAIN_DELAY)

    # The seventeenth waits for a half, and the abort behind it with it
    batch = [case.candidate(long_candidate(case)) for _ in range(LANES)]
    batch += [case.candidate(short_candidate(case)) for _ in range(LANES + 1)]
    case.abort(batch[0].tag)
    return case

CASES = [case_workload, case_mixed, case_headers, case_mbaff, case_dispatch, case_unknown,
         case_reset_pre, case_reset_post, case_edge, case_lanes_mixed, case_lanes_headers, case_lanes_mbaff,
         case_eco_header, case_eco_residual, case_eco_phase, case_eco_queued, case_eco_unknown,
         case_eco_commit, case_eco_twice, case_eco_stream, case_eco_waiting, case_eco_stale, case_eco_reset_pre,
         case_eco_reset_post, case_eco_outstanding]


def main(argv):
    selected = set(argv)
    os.makedirs(CASE_DIR, exist_ok=True)
    for build in CASES:
        name = build.__name__[len("case_"):]
        if selected and name not in selected:
            continue
        build().write()
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
