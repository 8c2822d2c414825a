#!/usr/bin/env python3
# CABAC rate estimator reference model

import signal
import sys
from dataclasses import dataclass, field as member

# Sum classes
MODE, REFERENCE, MVD, RESIDUAL = 0, 1, 2, 3

# Slice types
SLICE_P, SLICE_B, SLICE_I = 0, 1, 2

# Packet types
PKT_SLICE, PKT_INIT, PKT_CANDIDATE, PKT_COMMIT, PKT_ABORT = 1, 2, 3, 4, 5
INIT_BEATS = 27

# Result kinds
KIND_CANDIDATE, KIND_SLICE, KIND_INIT, KIND_COMMIT = 0, 1, 2, 3

# Neighbour record classes
NB_INTER, NB_SKIP, NB_DIRECT, NB_INXN, NB_I16, NB_PCM = 0, 1, 2, 3, 4, 5
NB_INTRA = (NB_INXN, NB_I16, NB_PCM)

# Snapshot geometry
CONTEXTS = 460
CONTEXTS_PER_WORD = 9
SNAPSHOT_WORDS = 52
LIVE_TAGS = 24

# Fixed costs in 1/256 bit
SUM_MAX = (1 << 24) - 1
BYPASS_COST = 256
PCM_COST = 3072 * 256
TERMINATE_COST = (1, 2047)
TERMINATE_POS = 85

# Bit cost by pStateIdx, 1/256 bit, from pLPS(s) = 0.5 * a^s with a = (0.01875 / 0.5)^(1/63)
LPS_COST = [
    256, 275, 294, 314, 333, 352, 371, 391, 410, 429, 448, 468, 487, 506, 525, 545,
    564, 583, 602, 622, 641, 660, 679, 699, 718, 737, 756, 776, 795, 814, 833, 853,
    872, 891, 910, 930, 949, 968, 987, 1007, 1026, 1045, 1064, 1084, 1103, 1122, 1141, 1161,
    1180, 1199, 1218, 1238, 1257, 1276, 1295, 1315, 1334, 1353, 1372, 1392, 1411, 1430, 1449, 1469]
MPS_COST = [
    256, 238, 221, 206, 192, 180, 168, 157, 148, 139, 130, 122, 115, 108, 102, 96,
    90, 85, 80, 76, 72, 68, 64, 60, 57, 54, 51, 48, 46, 43, 41, 39,
    37, 35, 33, 31, 29, 28, 26, 25, 24, 22, 21, 20, 19, 18, 17, 16,
    15, 15, 14, 13, 12, 12, 11, 11, 10, 10, 9, 9, 8, 8, 7, 7]

# ITU-T H.264, clause 9.3.3.2.1.1, Table 9-45 (transIdxLPS)
TRANS_LPS = [
    0, 0, 1, 2, 2, 4, 4, 5, 6, 7, 8, 9, 9, 11, 11, 12,
    13, 13, 15, 15, 16, 16, 18, 18, 19, 19, 21, 21, 22, 22, 23, 24,
    24, 25, 26, 26, 27, 27, 28, 29, 29, 30, 30, 30, 31, 32, 32, 33,
    33, 33, 34, 34, 35, 35, 35, 36, 36, 36, 37, 37, 37, 38, 38, 63]


def trans_mps(state):
    return 63 if state == 63 else min(state + 1, 62)


# ITU-T H.264, clause 8.5.6, Table 8-12 (4x4 zig-zag and field scan, raster 4y + x)
ZIGZAG_4X4 = [0, 1, 4, 8, 5, 2, 3, 6, 9, 12, 13, 10, 7, 11, 14, 15]
FIELD_4X4 = [0, 4, 1, 8, 12, 5, 9, 13, 2, 6, 10, 14, 3, 7, 11, 15]

# ITU-T H.264, clause 8.5.6, Table 8-13 (8x8 zig-zag and field scan, raster 8y + x)
ZIGZAG_8X8 = [
    0, 1, 8, 16, 9, 2, 3, 10, 17, 24, 32, 25, 18, 11, 4, 5,
    12, 19, 26, 33, 40, 48, 41, 34, 27, 20, 13, 6, 7, 14, 21, 28,
    35, 42, 49, 56, 57, 50, 43, 36, 29, 22, 15, 23, 30, 37, 44, 51,
    58, 59, 52, 45, 38, 31, 39, 46, 53, 60, 61, 54, 47, 55, 62, 63]
FIELD_8X8 = [
    0, 8, 16, 1, 9, 24, 32, 17, 2, 25, 40, 48, 56, 33, 10, 3,
    18, 41, 49, 57, 26, 11, 4, 19, 34, 42, 50, 58, 27, 12, 5, 20,
    35, 43, 51, 59, 28, 13, 6, 21, 36, 44, 52, 60, 29, 14, 22, 37,
    45, 53, 61, 30, 7, 15, 38, 46, 54, 62, 23, 31, 39, 47, 55, 63]

# ITU-T H.264, clause 9.3.3.1.3, Table 9-43 (ctxIdxInc of ctxBlockCat 5 by levelListIdx)
SIG_8X8_FRAME = [
    0, 1, 2, 3, 4, 5, 5, 4, 4, 3, 3, 4, 4, 4, 5, 5,
    4, 4, 4, 4, 3, 3, 6, 7, 7, 7, 8, 9, 10, 9, 8, 7,
    7, 6, 11, 12, 13, 11, 6, 7, 8, 9, 14, 10, 9, 8, 6, 11,
    12, 13, 11, 6, 9, 14, 10, 9, 11, 12, 13, 11, 14, 10, 12]
SIG_8X8_FIELD = [
    0, 1, 1, 2, 2, 3, 3, 4, 5, 6, 7, 7, 7, 8, 4, 5,
    6, 9, 10, 10, 8, 11, 12, 11, 9, 9, 10, 10, 8, 11, 12, 11,
    9, 9, 10, 10, 8, 11, 12, 11, 9, 9, 10, 10, 8, 13, 13, 9,
    9, 10, 10, 8, 13, 13, 9, 9, 10, 10, 14, 14, 14, 14, 14]
LAST_8X8 = [
    0, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1,
    2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2,
    3, 3, 3, 3, 3, 3, 3, 3, 4, 4, 4, 4, 4, 4, 4, 4,
    5, 5, 5, 5, 6, 6, 6, 6, 7, 7, 7, 7, 8, 8, 8]

# ITU-T H.264, Table 9-34 (ctxIdxOffset of the residual elements)
CBF_OFFSET = 85
SIG_OFFSET = (105, 277)
LAST_OFFSET = (166, 338)
ABS_OFFSET = 227
SIG_8X8_OFFSET = (402, 436)
LAST_8X8_OFFSET = (417, 451)
ABS_8X8_OFFSET = 426

# ITU-T H.264, clause 9.3.3.1, Table 9-40 (ctxBlockCatOffset, categories 0 to 4)
CBF_CAT_OFFSET = (0, 4, 8, 12, 16)
SIG_CAT_OFFSET = (0, 15, 29, 44, 47)
ABS_CAT_OFFSET = (0, 10, 20, 30, 39)

# Phase positions (first position, first ctxIdx, last ctxIdx), in store order
POSITION_RANGES = [
    (0, 0, 84),
    (85, 276, 276),
    (86, 399, 401),
    (89, 105, 148),
    (133, 166, 209),
    (177, 85, 96),
    (189, 227, 256),
    (219, 277, 320),
    (263, 338, 381),
    (307, 402, 416),
    (322, 417, 425),
    (331, 426, 435),
    (341, 436, 450),
    (356, 451, 459),
    (365, 149, 165),
    (382, 210, 226),
    (399, 97, 104),
    (407, 257, 275),
    (426, 321, 337),
    (443, 382, 398),
]

CTX_TO_POS = [None] * CONTEXTS
for _first_pos, _first_ctx, _last_ctx in POSITION_RANGES:
    for _ctx in range(_first_ctx, _last_ctx + 1):
        CTX_TO_POS[_ctx] = _first_pos + _ctx - _first_ctx

# Context sets of the three phases, inclusive position ranges
HEADER_SET = (0, 88)
LUMA_SETS = {"4x4 frame": (89, 218), "4x4 field": (177, 306),
             "8x8 frame": (307, 340), "8x8 field": (331, 364)}
CHROMA_SETS = {"frame": (365, 425), "field": (399, 459)}

# ITU-T H.264, clause 7.4.5, Table 7-13 (P mb_type: shape, prediction list mask per partition)
PRED_L0, PRED_L1, PRED_BI = 1, 2, 3
P_TYPES = {0: ("16x16", [PRED_L0]), 1: ("16x8", [PRED_L0, PRED_L0]),
           2: ("8x16", [PRED_L0, PRED_L0]), 3: ("8x8", None)}

# ITU-T H.264, clause 7.4.5, Table 7-14 (B mb_type)
B_TYPES = {0: ("direct", None), 1: ("16x16", [PRED_L0]), 2: ("16x16", [PRED_L1]),
           3: ("16x16", [PRED_BI]), 22: ("8x8", None)}
_B_PAIRS = [(PRED_L0, PRED_L0), (PRED_L1, PRED_L1), (PRED_L0, PRED_L1), (PRED_L1, PRED_L0),
            (PRED_L0, PRED_BI), (PRED_L1, PRED_BI), (PRED_BI, PRED_L0), (PRED_BI, PRED_L1),
            (PRED_BI, PRED_BI)]
for _index, _pair in enumerate(_B_PAIRS):
    B_TYPES[4 + 2 * _index] = ("16x8", list(_pair))
    B_TYPES[5 + 2 * _index] = ("8x16", list(_pair))

# ITU-T H.264, clause 7.4.5.2, Tables 7-17 and 7-18 (sub_mb_type: shape, prediction list mask)
P_SUB_TYPES = {0: ("8x8", PRED_L0), 1: ("8x4", PRED_L0), 2: ("4x8", PRED_L0), 3: ("4x4", PRED_L0)}
B_SUB_TYPES = {0: ("direct", 0), 1: ("8x8", PRED_L0), 2: ("8x8", PRED_L1), 3: ("8x8", PRED_BI),
               4: ("8x4", PRED_L0), 5: ("4x8", PRED_L0), 6: ("8x4", PRED_L1), 7: ("4x8", PRED_L1),
               8: ("8x4", PRED_BI), 9: ("4x8", PRED_BI), 10: ("4x4", PRED_L0),
               11: ("4x4", PRED_L1), 12: ("4x4", PRED_BI)}

# Sub-partitions of an 8x8 block in 4x4 units (x, y, width, height)
SUB_SHAPES = {"8x8": [(0, 0, 2, 2)], "8x4": [(0, 0, 2, 1), (0, 1, 2, 1)],
              "4x8": [(0, 0, 1, 2), (1, 0, 1, 2)],
              "4x4": [(0, 0, 1, 1), (1, 0, 1, 1), (0, 1, 1, 1), (1, 1, 1, 1)]}

# Macroblock partitions in 4x4 units
PART_SHAPES = {"16x16": [(0, 0, 4, 4)], "16x8": [(0, 0, 4, 2), (0, 2, 4, 2)],
               "8x16": [(0, 0, 2, 4), (2, 0, 2, 4)]}

# ITU-T H.264, clause 9.3.2.5, Table 9-37 (mb_type bin strings, P and B prefixes)
P_MB_BINS = {0: "000", 1: "011", 2: "010", 3: "001"}
P_INTRA_PREFIX = "1"
B_MB_BINS = {0: "0", 1: "100", 2: "101", 3: "110000", 4: "110001", 5: "110010", 6: "110011",
             7: "110100", 8: "110101", 9: "110110", 10: "110111", 11: "111110", 12: "1110000",
             13: "1110001", 14: "1110010", 15: "1110011", 16: "1110100", 17: "1110101",
             18: "1110110", 19: "1110111", 20: "1111000", 21: "1111001", 22: "111111"}
B_INTRA_PREFIX = "111101"

# ITU-T H.264, clause 9.3.2.5, Table 9-38 (sub_mb_type bin strings)
P_SUB_BINS = {0: "1", 1: "00", 2: "011", 3: "010"}
B_SUB_BINS = {0: "0", 1: "100", 2: "101", 3: "11000", 4: "11001", 5: "11010", 6: "11011",
              7: "111000", 8: "111001", 9: "111010", 10: "111011", 11: "11110", 12: "11111"}


def bits(value, lsb, width):
    return (value >> lsb) & ((1 << width) - 1)


def signed(value, width):
    return value - (1 << width) if value >> (width - 1) else value


def block_xy(blk):
    return (2 * ((blk // 4) % 2) + (blk % 4) % 2, 2 * ((blk // 4) // 2) + (blk % 4) // 2)


XY_TO_BLOCK = {block_xy(blk): blk for blk in range(16)}


# Packet fields

@dataclass
class Slice:
    slice_type: int = SLICE_P
    mbaff: int = 0
    field_pic: int = 0
    transform_8x8_mode: int = 0
    direct_8x8_inference: int = 0
    num_ref_l0_minus1: int = 0
    num_ref_l1_minus1: int = 0


@dataclass
class Neighbour:
    avail: int = 0
    cls: int = NB_INTER
    field: int = 0
    transform_8x8: int = 0
    cbp: int = 0
    icpm_nonzero: int = 0
    cbf_luma: list = member(default_factory=lambda: [0] * 4)
    cbf_cb: list = member(default_factory=lambda: [0] * 2)
    cbf_cr: list = member(default_factory=lambda: [0] * 2)
    cbf_luma_dc: int = 0
    cbf_cb_dc: int = 0
    cbf_cr_dc: int = 0
    ref: list = member(default_factory=lambda: [[0, 0], [0, 0]])
    mvd_abs: list = member(default_factory=lambda: [[[0, 0], [0, 0]] for _ in range(4)])


@dataclass
class Candidate:
    tag: int = 0
    beats: int = 0
    hdr_beats: int = 1
    skip: int = 0
    field: int = 0
    bottom: int = 0
    top_skipped: int = 0
    transform_8x8: int = 0
    mb_type: int = 0
    sub_mb_type: list = member(default_factory=lambda: [0] * 4)
    cbp: int = 0
    prev_qp_nonzero: int = 0
    mb_qp_delta: int = 0
    intra_chroma_pred_mode: int = 0
    intra_modes: list = member(default_factory=lambda: [0] * 16)
    ref_idx: list = member(default_factory=lambda: [[0] * 4, [0] * 4])
    neighbours: list = member(default_factory=lambda: [Neighbour() for _ in range(5)])
    mvd: list = member(default_factory=lambda: [[(0, 0)] * 16 for _ in range(2)])
    blocks: dict = member(default_factory=dict)


def packet_header(beat):
    return bits(beat, 0, 4), max(1, bits(beat, 4, 6)), bits(beat, 16, 16)


def make_header(kind, beats, tag):
    return kind | (beats << 4) | ((tag & 0xFFFF) << 16)


def decode_slice(beat):
    return Slice(slice_type=bits(beat, 32, 2), mbaff=bits(beat, 34, 1), field_pic=bits(beat, 35, 1),
                 transform_8x8_mode=bits(beat, 36, 1), direct_8x8_inference=bits(beat, 37, 1),
                 num_ref_l0_minus1=bits(beat, 38, 5), num_ref_l1_minus1=bits(beat, 43, 5))


def encode_slice(slice, tag=0, beats=1):
    beat = make_header(PKT_SLICE, beats, tag)
    beat |= slice.slice_type << 32 | slice.mbaff << 34 | slice.field_pic << 35
    beat |= slice.transform_8x8_mode << 36 | slice.direct_8x8_inference << 37
    beat |= slice.num_ref_l0_minus1 << 38 | slice.num_ref_l1_minus1 << 43
    return [beat]


def decode_neighbour(word):
    record = Neighbour()
    record.avail = bits(word, 0, 1)
    record.cls = bits(word, 1, 3)
    record.field = bits(word, 4, 1)
    record.transform_8x8 = bits(word, 5, 1)
    record.cbp = bits(word, 6, 6)
    record.icpm_nonzero = bits(word, 12, 1)
    record.cbf_luma = [bits(word, 13 + e, 1) for e in range(4)]
    record.cbf_cb = [bits(word, 17 + e, 1) for e in range(2)]
    record.cbf_cr = [bits(word, 19 + e, 1) for e in range(2)]
    record.cbf_luma_dc = bits(word, 21, 1)
    record.cbf_cb_dc = bits(word, 22, 1)
    record.cbf_cr_dc = bits(word, 23, 1)
    record.ref = [[bits(word, 24 + 4 * e + 2 * x, 2) for x in range(2)] for e in range(2)]
    record.mvd_abs = [[[bits(word, 32 + 28 * e + 14 * x + 7 * c, 7) for c in range(2)]
                       for x in range(2)] for e in range(4)]
    return record


def encode_neighbour(record):
    word = record.avail | record.cls << 1 | record.field << 4 | record.transform_8x8 << 5
    word |= record.cbp << 6 | record.icpm_nonzero << 12
    for e in range(4):
        word |= record.cbf_luma[e] << (13 + e)
    for e in range(2):
        word |= record.cbf_cb[e] << (17 + e) | record.cbf_cr[e] << (19 + e)
    word |= record.cbf_luma_dc << 21 | record.cbf_cb_dc << 22 | record.cbf_cr_dc << 23
    for e in range(2):
        for x in range(2):
            word |= record.ref[e][x] << (24 + 4 * e + 2 * x)
    for e in range(4):
        for x in range(2):
            for c in range(2):
                word |= min(record.mvd_abs[e][x][c], 127) << (32 + 28 * e + 14 * x + 7 * c)
    return word


# Macroblock description

@dataclass
class MacroblockInfo:
    error: bool = False
    skip: bool = False
    intra: bool = False
    itype: int = -1
    shape: str = ""
    modes: list = None
    sub_types: list = None
    cbp_luma: int = 0
    cbp_chroma: int = 0
    t8_coded: bool = False
    luma_blocks: list = member(default_factory=list)
    chroma_blocks: list = member(default_factory=list)


def i16_fields(itype):
    index = itype - 1
    return index % 4, (index // 4) % 3, 15 if index >= 12 else 0


def no_sub_below_8x8(slice, info):
    for sub in info.sub_types:
        shape = sub[0]
        if shape == "direct":
            if not slice.direct_8x8_inference:
                return False
        elif shape != "8x8":
            return False
    return True


def describe(slice, cand):
    info = MacroblockInfo()
    kind = slice.slice_type

    # Ignore the skip bit in I slices, which have no mb_skip_flag.
    info.skip = bool(cand.skip) and kind != SLICE_I

    # Check mb_qp_delta on every candidate, whether the element is coded or not.
    if not -26 <= cand.mb_qp_delta <= 25:
        info.error = True
    if info.skip:
        return info
    mb_type = cand.mb_type
    if kind == SLICE_I:
        if mb_type > 25:
            info.error = True
            return info
        info.itype = mb_type
    elif kind == SLICE_P:
        if mb_type == 4 or mb_type > 30:
            info.error = True
            return info
        if mb_type >= 5:
            info.itype = mb_type - 5
    else:
        if mb_type > 48:
            info.error = True
            return info
        if mb_type >= 23:
            info.itype = mb_type - 23
    info.intra = info.itype >= 0

    # Take the partitions and the coded block pattern
    if info.intra:
        if info.itype == 25:
            return info
        if info.itype == 0:
            info.t8_coded = bool(slice.transform_8x8_mode)
            info.cbp_luma = cand.cbp & 15
            info.cbp_chroma = (cand.cbp >> 4) & 3
        else:
            _, info.cbp_chroma, info.cbp_luma = i16_fields(info.itype)
    else:
        table = P_TYPES if kind == SLICE_P else B_TYPES
        info.shape, info.modes = table[mb_type]
        if info.shape == "8x8":
            sub_table = P_SUB_TYPES if kind == SLICE_P else B_SUB_TYPES
            info.sub_types = []
            for k in range(4):
                if cand.sub_mb_type[k] not in sub_table:
                    info.error = True
                    return info
                info.sub_types.append(sub_table[cand.sub_mb_type[k]])
        info.cbp_luma = cand.cbp & 15
        info.cbp_chroma = (cand.cbp >> 4) & 3
    # Reject a chroma cbp of 3, because its TU binarization has cMax 2.
    if info.cbp_chroma == 3:
        info.error = True

    # Decide where transform_size_8x8_flag is coded
    if not info.intra and info.cbp_luma and slice.transform_8x8_mode:
        allowed = True
        if info.shape == "8x8":
            allowed = no_sub_below_8x8(slice, info)
        elif info.shape == "direct":
            allowed = bool(slice.direct_8x8_inference)
        info.t8_coded = allowed

    # List the coefficient beats
    if info.itype >= 1:
        info.luma_blocks = list(range(16))
    else:
        info.luma_blocks = [blk for blk in range(16) if info.cbp_luma >> (blk // 4) & 1]
    if info.cbp_chroma:
        info.chroma_blocks = list(range(16, 24))
    return info


def is_pcm(info):
    return info.itype == 25


# Take transform_size_8x8_flag from the candidate only where the element is coded.
def transform_8x8(cand, info):
    return 1 if info.t8_coded and cand.transform_8x8 else 0


def present_blocks(slice, cand):
    info = describe(slice, cand)
    if info.skip or is_pcm(info):
        return []
    return info.luma_blocks + info.chroma_blocks


def expected_beats(slice, cand):
    return cand.hdr_beats + len(present_blocks(slice, cand))


def decode_candidate(slice, beats):
    first = beats[0]
    cand = Candidate()
    _, cand.beats, cand.tag = packet_header(first)
    cand.hdr_beats = bits(first, 32, 3) + 1
    header = [beats[i] if i < min(cand.hdr_beats, len(beats)) else 0 for i in range(8)]
    cand.skip = bits(first, 35, 1)
    cand.field = bits(first, 36, 1)
    cand.bottom = bits(first, 37, 1)
    cand.top_skipped = bits(first, 38, 1)
    cand.transform_8x8 = bits(first, 39, 1)
    cand.mb_type = bits(first, 40, 6)
    cand.sub_mb_type = [bits(first, 46 + 4 * k, 4) for k in range(4)]
    cand.cbp = bits(first, 62, 6)
    cand.prev_qp_nonzero = bits(first, 68, 1)
    cand.mb_qp_delta = signed(bits(first, 70, 8), 8)
    cand.intra_chroma_pred_mode = bits(first, 78, 2)
    cand.intra_modes = [bits(first, 80 + 4 * k, 4) for k in range(16)]
    cand.ref_idx = [[bits(first, 144 + 6 * (4 * x + part), 6) for part in range(4)] for x in range(2)]

    # Unpack the neighbour records
    records = header[1] | header[2] << 256 | header[3] << 512
    cand.neighbours = [decode_neighbour(bits(records, 144 * r, 144)) for r in range(5)]

    # Unpack the motion vector differences
    cand.mvd = []
    for x in range(2):
        entries = []
        for j in range(16):
            word = bits(header[4 + 2 * x + j // 8], 32 * (j % 8), 32)
            entries.append((signed(bits(word, 0, 16), 16), signed(bits(word, 16, 16), 16)))
        cand.mvd.append(entries)

    # Unpack the coefficient beats
    for index, blk in enumerate(present_blocks(slice, cand)):
        beat_index = cand.hdr_beats + index
        beat = beats[beat_index] if beat_index < len(beats) else 0
        cand.blocks[blk] = [signed(bits(beat, 16 * k, 16), 16) for k in range(16)]
    return cand


def encode_candidate(cand, slice=None):
    # Pack the first header beat
    first = (cand.hdr_beats - 1) << 32 | cand.skip << 35 | cand.field << 36 | cand.bottom << 37
    first |= cand.top_skipped << 38 | cand.transform_8x8 << 39 | cand.mb_type << 40
    for k in range(4):
        first |= cand.sub_mb_type[k] << (46 + 4 * k)
    first |= cand.cbp << 62 | cand.prev_qp_nonzero << 68 | (cand.mb_qp_delta & 0xFF) << 70
    first |= cand.intra_chroma_pred_mode << 78
    for k in range(16):
        first |= cand.intra_modes[k] << (80 + 4 * k)
    for x in range(2):
        for part in range(4):
            first |= cand.ref_idx[x][part] << (144 + 6 * (4 * x + part))
    header = [first] + [0] * 7

    # Pack the neighbour records and the motion vector differences
    records = 0
    for r in range(5):
        records |= encode_neighbour(cand.neighbours[r]) << (144 * r)
    for i in range(3):
        header[1 + i] = bits(records, 256 * i, 256)
    for x in range(2):
        for j in range(16):
            horizontal, vertical = cand.mvd[x][j]
            word = (horizontal & 0xFFFF) | (vertical & 0xFFFF) << 16
            header[4 + 2 * x + j // 8] |= word << (32 * (j % 8))

    # Append the coefficient beats of the present blocks
    beats = header[:cand.hdr_beats]
    order = present_blocks(slice, cand) if slice else sorted(cand.blocks)
    for blk in order:
        levels = cand.blocks.get(blk, [0] * 16)
        beat = 0
        for k in range(16):
            beat |= (levels[k] & 0xFFFF) << (16 * k)
        beats.append(beat)

    # Cut or pad to the beat count of the header
    count = cand.beats if cand.beats else len(beats)
    beats = (beats + [0] * count)[:count]
    beats[0] |= make_header(PKT_CANDIDATE, count, cand.tag)
    return beats


# Neighbour derivation, ITU-T H.264, clause 6.4.12.2, Table 6-4

class Neighbourhood:
    def __init__(self, slice, cand):
        self.mbaff = bool(slice.mbaff)
        self.records = cand.neighbours
        self.field = cand.field
        self.bottom = cand.bottom if self.mbaff else 0

    def record(self, r):
        record = self.records[r]
        return record if record.avail else None

    def left_pair(self):
        for r in (0, 1):
            if self.records[r].avail:
                return self.records[r]
        return None

    def above_pair(self):
        for r in (2, 3):
            if self.records[r].avail:
                return self.records[r]
        return None

    def left(self, y, height):
        """Macroblock and yM of luma or chroma row y at x = -1."""
        if not self.mbaff:
            return self.record(0), y
        pair = self.left_pair()
        if pair is None:
            return None, 0
        left_field = pair.field
        if not self.field:
            if not left_field:
                return self.record(1 if self.bottom else 0), y
            base = height if self.bottom else 0
            return self.record(y % 2), (y + base) >> 1
        if left_field:
            return self.record(1 if self.bottom else 0), y
        row = (y << 1) + (1 if self.bottom else 0)
        if y < height // 2:
            return self.record(0), row
        return self.record(1), row - height

    def above(self):
        """Macroblock holding the row at y = -1."""
        if not self.mbaff:
            return self.record(2)
        if not self.field:
            return self.record(4) if self.bottom else self.record(3)
        if self.bottom:
            return self.record(3)
        pair = self.above_pair()
        if pair is None:
            return None
        return self.record(2) if pair.field else self.record(3)


def nb_class(record):
    return record.cls if record.cls < 6 else NB_INTER


# Bin lists

class BinList:
    def __init__(self):
        self.bins = []
        self.bypass = [0, 0, 0, 0]
        self.pcm = False

    def add(self, ctx, value, cls):
        self.bins.append((CTX_TO_POS[ctx], int(bool(value)), cls, 0))

    def terminate(self, value):
        self.bins.append((TERMINATE_POS, int(bool(value)), MODE, 1))

    def add_string(self, contexts, string, cls):
        for index, char in enumerate(string):
            self.add(contexts(index, string), char == "1", cls)


def exp_golomb_length(value, k):
    length = 0
    while value >= (1 << k):
        value -= 1 << k
        k += 1
        length += 1
    return length + 1 + k


# Header phase, ITU-T H.264 clauses 7.3.4, 7.3.5, 9.3.2 and 9.3.3.1

class HeaderCoder:
    def __init__(self, slice, cand, info):
        self.slice = slice
        self.cand = cand
        self.info = info
        self.nb = Neighbourhood(slice, cand)
        self.out = BinList()
        self.mb_a = self.nb.left(0, 16)[0]
        self.mb_b = self.nb.above()
        self.ref_map = [[None] * 4, [None] * 4]
        self.mvd_map = [[[(0, 0)] * 4 for _ in range(4)] for _ in range(2)]

    def code(self):
        slice, cand, info, out = self.slice, self.cand, self.info, self.out

        # Code mb_skip_flag
        if slice.slice_type != SLICE_I:
            mb_a, mb_b = self.mb_a, self.mb_b

            # Use the inferred field flag where mb_skip_flag precedes the coded one (clauses 7.3.4, 7.4.4)
            if slice.mbaff and (not cand.bottom or cand.top_skipped):
                inferred = Neighbourhood(slice, cand)
                pair = inferred.left_pair() or inferred.above_pair()
                inferred.field = pair.field if pair else 0
                mb_a, mb_b = inferred.left(0, 16)[0], inferred.above()
            inc = sum(1 for n in (mb_a, mb_b) if n and nb_class(n) != NB_SKIP)
            out.add((11 if slice.slice_type == SLICE_P else 24) + inc, info.skip, MODE)
            if info.skip:
                return out

        # Code mb_field_decoding_flag
        if slice.mbaff and (not cand.bottom or cand.top_skipped):
            inc = sum(1 for n in (self.nb.left_pair(), self.nb.above_pair()) if n and n.field)
            out.add(70 + inc, cand.field, MODE)

        self.code_mb_type()
        if is_pcm(info):
            out.pcm = True
            return out

        if info.shape == "8x8":
            self.code_sub_types()
        elif info.itype == 0:
            if info.t8_coded:
                self.code_transform_flag()
            self.code_intra_modes()
        if info.intra:
            self.code_chroma_pred_mode()
        elif info.shape == "8x8":
            self.code_sub_prediction()
        elif info.shape != "direct":
            self.code_prediction()

        if info.itype < 1:
            self.code_cbp()
            if info.t8_coded and info.itype != 0:
                self.code_transform_flag()
        if info.cbp_luma or info.cbp_chroma or info.itype >= 1:
            self.code_qp_delta()
        return out

    def code_mb_type(self):
        slice, cand, info, out = self.slice, self.cand, self.info, self.out
        if slice.slice_type == SLICE_I:
            inc = sum(1 for n in (self.mb_a, self.mb_b) if n and nb_class(n) != NB_INXN)
            self.code_intra_type(3, 3 + inc)
        elif slice.slice_type == SLICE_P:
            if info.intra:
                out.add_string(self.p_contexts, P_INTRA_PREFIX, MODE)
                self.code_intra_type(17, 17)
            else:
                out.add_string(self.p_contexts, P_MB_BINS[cand.mb_type], MODE)
        else:
            inc = sum(1 for n in (self.mb_a, self.mb_b)
                      if n and nb_class(n) not in (NB_SKIP, NB_DIRECT))
            string = B_INTRA_PREFIX if info.intra else B_MB_BINS[cand.mb_type]
            out.add_string(lambda index, s: self.b_contexts(index, s, inc), string, MODE)
            if info.intra:
                self.code_intra_type(32, 32)

    # ITU-T H.264, Table 9-39 (ctxIdxInc of the mb_type and sub_mb_type bins)
    @staticmethod
    def p_contexts(index, string):
        if index < 2:
            return 14 + index
        return 16 if string[1] != "1" else 17

    @staticmethod
    def b_contexts(index, string, inc):
        # Bin 2 takes ctxIdxInc 4 after b1 = 1 and 5 after b1 = 0 (clause 9.3.3.1.2).
        if index == 0:
            return 27 + inc
        if index == 1:
            return 30
        if index == 2:
            return 31 if string[1] == "1" else 32
        return 32

    def code_intra_type(self, offset, first_ctx):
        # ITU-T H.264, Table 9-36 (bin string) and Table 9-39 (ctxIdxInc by bin)
        out = self.out
        itype = self.info.itype
        if itype == 0:
            out.add(first_ctx, 0, MODE)
            return
        out.add(first_ctx, 1, MODE)
        out.terminate(itype == 25)
        if itype == 25:
            return
        pred, chroma, luma = i16_fields(itype)
        if offset == 3:
            luma_ctx, chroma_ctx, chroma2_ctx, pred_ctx = 6, 7, 8, (9, 10)
        else:
            luma_ctx, chroma_ctx, chroma2_ctx, pred_ctx = offset + 1, offset + 2, offset + 2, \
                (offset + 3, offset + 3)
        out.add(luma_ctx, luma != 0, MODE)
        out.add(chroma_ctx, chroma != 0, MODE)
        if chroma:
            out.add(chroma2_ctx, chroma == 2, MODE)
        out.add(pred_ctx[0], pred >> 1, MODE)
        out.add(pred_ctx[1], pred & 1, MODE)

    def code_sub_types(self):
        p_slice = self.slice.slice_type == SLICE_P
        for k in range(4):
            value = self.cand.sub_mb_type[k]
            if p_slice:
                self.out.add_string(lambda index, s: 21 + index, P_SUB_BINS[value], MODE)
            else:
                self.out.add_string(self.b_sub_contexts, B_SUB_BINS[value], MODE)

    @staticmethod
    def b_sub_contexts(index, string):
        if index < 2:
            return 36 + index
        if index == 2:
            return 38 if string[1] == "1" else 39
        return 39

    def code_transform_flag(self):
        inc = sum(1 for n in (self.mb_a, self.mb_b) if n and n.transform_8x8)
        self.out.add(399 + inc, self.cand.transform_8x8, MODE)

    def code_intra_modes(self):
        count = 4 if transform_8x8(self.cand, self.info) else 16
        for k in range(count):
            mode = self.cand.intra_modes[k]
            self.out.add(68, mode >> 3, MODE)
            if not mode >> 3:
                for bit in range(3):
                    self.out.add(69, (mode >> bit) & 1, MODE)

    def code_chroma_pred_mode(self):
        inc = 0
        for n in (self.mb_a, self.mb_b):
            if n and nb_class(n) in (NB_INXN, NB_I16) and n.icpm_nonzero:
                inc += 1
        value = self.cand.intra_chroma_pred_mode
        contexts = [64 + inc, 67, 67]
        for index in range(3):
            self.out.add(contexts[index], index < value, MODE)
            if index >= value:
                break

    # Prediction elements

    def code_prediction(self):
        shape, modes = self.info.shape, self.info.modes
        parts = PART_SHAPES[shape]
        for x in range(2):
            for part, (px, py, w, h) in enumerate(parts):
                if modes[part] >> x & 1:
                    self.code_ref(x, part, px, py, w, h)
        for x in range(2):
            for part, (px, py, w, h) in enumerate(parts):
                if modes[part] >> x & 1:
                    self.code_mvd(x, 4 * part, px, py, w, h)

    def code_sub_prediction(self):
        subs = self.info.sub_types
        for x in range(2):
            for k in range(4):
                shape, mask = subs[k]
                if shape != "direct" and mask >> x & 1:
                    self.code_ref(x, k, 2 * (k % 2), 2 * (k // 2), 2, 2)
        for x in range(2):
            for k in range(4):
                shape, mask = subs[k]
                if shape == "direct" or not mask >> x & 1:
                    continue
                for s, (sx, sy, w, h) in enumerate(SUB_SHAPES[shape]):
                    self.code_mvd(x, 4 * k + s, 2 * (k % 2) + sx, 2 * (k // 2) + sy, w, h)

    def ref_coded(self, x):
        slice = self.slice
        active = slice.num_ref_l0_minus1 if x == 0 else slice.num_ref_l1_minus1
        return active > 0 or self.cand.field != slice.field_pic

    def ref_condition(self, x, px, py, left):
        if (px > 0) if left else (py > 0):
            qx, qy = ((px - 1) if left else px) // 2, (py if left else py - 1) // 2
            value = self.ref_map[x][2 * qy + qx]
            return int(value is not None and value > 0)
        if left:
            record, row = self.nb.left(4 * py, 16)
            edge = row >> 3
        else:
            record = self.nb.above()
            edge = px >> 1
        if record is None or nb_class(record) in (NB_SKIP, NB_DIRECT) + NB_INTRA:
            return 0
        code = record.ref[edge][x]
        if code == 0:
            return 0
        if self.nb.mbaff and not self.cand.field and record.field:
            return int(code == 3)
        return int(code >= 2)

    def code_ref(self, x, part, px, py, w, h):
        value = self.cand.ref_idx[x][part] if self.ref_coded(x) else 0
        if self.ref_coded(x):
            inc = self.ref_condition(x, px, py, True) + 2 * self.ref_condition(x, px, py, False)
            contexts = [54 + inc, 58]
            for index in range(value + 1):
                ctx = contexts[index] if index < 2 else 59
                self.out.add(ctx, index < value, REFERENCE)
        for qy in range(py // 2, (py + h + 1) // 2):
            for qx in range(px // 2, (px + w + 1) // 2):
                self.ref_map[x][2 * qy + qx] = value

    def mvd_neighbour(self, x, c, px, py, left):
        if (px > 0) if left else (py > 0):
            bx, by = (px - 1, py) if left else (px, py - 1)
            return self.mvd_map[x][by][bx][c]
        if left:
            record, row = self.nb.left(4 * py, 16)
            edge = row >> 2
        else:
            record = self.nb.above()
            edge = px
        if record is None or nb_class(record) in (NB_SKIP, NB_DIRECT) + NB_INTRA:
            return 0
        value = record.mvd_abs[edge][x][c]
        if c == 1 and self.nb.mbaff:
            if not self.cand.field and record.field:
                value *= 2
            elif self.cand.field and not record.field:
                value //= 2
        return value

    def code_mvd(self, x, entry, px, py, w, h):
        values = self.cand.mvd[x][entry]
        for c in range(2):
            value = values[c]
            total = self.mvd_neighbour(x, c, px, py, True) + self.mvd_neighbour(x, c, px, py, False)
            inc = 0 if total < 3 else (1 if total <= 32 else 2)
            base = 40 if c == 0 else 47
            magnitude = abs(value)
            prefix = min(magnitude, 9)
            for index in range(prefix + (1 if prefix < 9 else 0)):
                ctx = base + (inc if index == 0 else min(index + 2, 6))
                self.out.add(ctx, index < prefix, MVD)
            if magnitude >= 9:
                self.out.bypass[MVD] += exp_golomb_length(magnitude - 9, 3)
            if magnitude:
                self.out.bypass[MVD] += 1
        for by in range(py, py + h):
            for bx in range(px, px + w):
                self.mvd_map[x][by][bx] = (abs(values[0]), abs(values[1]))

    # Coded block pattern and quantizer

    def cbp_condition_luma(self, b8, left):
        cbp = self.info.cbp_luma
        x8, y8 = b8 % 2, b8 // 2
        if (x8 == 1) if left else (y8 == 1):
            inner = b8 - 1 if left else b8 - 2
            return int(not cbp >> inner & 1)
        if left:
            record, row = self.nb.left(8 * y8, 16)
            inner = 2 * (row >> 3) + 1
        else:
            record = self.nb.above()
            inner = 2 + x8
        if record is None or nb_class(record) == NB_PCM:
            return 0
        if nb_class(record) != NB_SKIP and record.cbp >> inner & 1:
            return 0
        return 1

    def cbp_condition_chroma(self, record, bin_index):
        if record is None:
            return 0
        if nb_class(record) == NB_PCM:
            return 1
        if nb_class(record) == NB_SKIP:
            return 0
        chroma = record.cbp >> 4 & 3
        return int(chroma != 0) if bin_index == 0 else int(chroma == 2)

    def code_cbp(self):
        cbp = self.info.cbp_luma
        for b8 in range(4):
            inc = self.cbp_condition_luma(b8, True) + 2 * self.cbp_condition_luma(b8, False)
            self.out.add(73 + inc, cbp >> b8 & 1, MODE)
        chroma = self.info.cbp_chroma
        for bin_index in range(2):
            inc = self.cbp_condition_chroma(self.mb_a, bin_index)
            inc += 2 * self.cbp_condition_chroma(self.mb_b, bin_index)
            self.out.add(77 + 4 * bin_index + inc, chroma > bin_index, MODE)
            if chroma <= bin_index:
                break

    def code_qp_delta(self):
        value = self.cand.mb_qp_delta
        mapped = 2 * value - 1 if value > 0 else -2 * value
        for index in range(mapped + 1):
            ctx = 60 + self.cand.prev_qp_nonzero if index == 0 else (62 if index == 1 else 63)
            self.out.add(ctx, index < mapped, MODE)


# Residual phases, ITU-T H.264 clauses 7.3.5.3 and 9.3.3.1.1.9, 9.3.3.1.3

class ResidualCoder:
    def __init__(self, slice, cand, info):
        self.slice = slice
        self.cand = cand
        self.info = info
        self.nb = Neighbourhood(slice, cand)
        self.field = cand.field
        self.t8 = transform_8x8(cand, info)
        self.luma_cbf = [0] * 16
        self.chroma_cbf = [[0] * 4, [0] * 4]
        self.mb_a = self.nb.left(0, 16)[0]
        self.mb_b = self.nb.above()

    def levels(self, blk):
        return self.cand.blocks.get(blk, [0] * 16)

    def code(self):
        luma, chroma = BinList(), BinList()
        info = self.info
        if info.skip or is_pcm(info) or info.error:
            return luma, chroma
        scan = FIELD_4X4 if self.field else ZIGZAG_4X4

        # Code the luma blocks
        if info.itype >= 1:
            matrix = [0] * 16
            for blk in range(16):
                bx, by = block_xy(blk)
                matrix[4 * by + bx] = self.levels(blk)[0]
            self.code_block(luma, 0, [matrix[k] for k in scan], self.luma_dc_inc())
            if info.cbp_luma == 15:
                for blk in range(16):
                    coeffs = [self.levels(blk)[k] for k in scan[1:]]
                    self.luma_cbf[blk] = self.code_block(luma, 1, coeffs, self.luma_inc(blk))
        elif self.t8:
            scan8 = FIELD_8X8 if self.field else ZIGZAG_8X8
            for quadrant in range(4):
                if info.cbp_luma >> quadrant & 1:
                    raster = []
                    for beat in range(4):
                        raster += self.levels(4 * quadrant + beat)
                    self.code_block(luma, 5, [raster[k] for k in scan8], None)
        else:
            for blk in range(16):
                if info.cbp_luma >> (blk // 4) & 1:
                    coeffs = [self.levels(blk)[k] for k in scan]
                    self.luma_cbf[blk] = self.code_block(luma, 2, coeffs, self.luma_inc(blk))

        # Code the chroma blocks
        if info.cbp_chroma:
            for component in range(2):
                coeffs = [self.levels(16 + 4 * component + k)[0] for k in range(4)]
                self.code_block(chroma, 3, coeffs, self.chroma_dc_inc(component))
        if info.cbp_chroma == 2:
            for component in range(2):
                for blk in range(4):
                    coeffs = [self.levels(16 + 4 * component + blk)[k] for k in scan[1:]]
                    coded = self.code_block(chroma, 4, coeffs, self.chroma_ac_inc(component, blk))
                    self.chroma_cbf[component][blk] = coded
        return luma, chroma

    # coded_block_flag neighbours

    def unavailable(self):
        return int(self.info.intra)

    def luma_edge(self, record, edge, b8):
        if record is None:
            return self.unavailable()
        cls = nb_class(record)
        if cls == NB_PCM:
            return 1
        if cls == NB_SKIP or not record.cbp >> b8 & 1:
            return 0
        if record.transform_8x8:
            return 1
        return record.cbf_luma[edge]

    def luma_inc(self, blk):
        bx, by = block_xy(blk)
        if bx > 0:
            inner = XY_TO_BLOCK[(bx - 1, by)]
            cond_a = self.luma_cbf[inner] if self.info.cbp_luma >> (inner // 4) & 1 else 0
        else:
            record, row = self.nb.left(4 * by, 16)
            cond_a = self.luma_edge(record, row >> 2, 2 * (row >> 3) + 1)
        if by > 0:
            inner = XY_TO_BLOCK[(bx, by - 1)]
            cond_b = self.luma_cbf[inner] if self.info.cbp_luma >> (inner // 4) & 1 else 0
        else:
            cond_b = self.luma_edge(self.nb.above(), bx, 2 + (bx >> 1))
        return cond_a + 2 * cond_b

    def luma_dc_inc(self):
        inc = 0
        for weight, record in ((1, self.mb_a), (2, self.mb_b)):
            if record is None or nb_class(record) == NB_PCM:
                cond = 1
            elif nb_class(record) == NB_I16:
                cond = record.cbf_luma_dc
            else:
                cond = 0
            inc += weight * cond
        return inc

    def chroma_condition(self, record, need_ac):
        if record is None:
            return None, self.unavailable()
        cls = nb_class(record)
        if cls == NB_PCM:
            return None, 1
        chroma = record.cbp >> 4 & 3
        if cls == NB_SKIP or chroma == 0 or (need_ac and chroma != 2):
            return None, 0
        return record, None

    def chroma_dc_inc(self, component):
        inc = 0
        for weight, record in ((1, self.mb_a), (2, self.mb_b)):
            record, cond = self.chroma_condition(record, False)
            if record is not None:
                cond = record.cbf_cr_dc if component else record.cbf_cb_dc
            inc += weight * cond
        return inc

    def chroma_ac_inc(self, component, blk):
        bx, by = blk % 2, blk // 2
        if bx > 0:
            cond_a = self.chroma_cbf[component][blk - 1]
        else:
            record, row = self.nb.left(4 * by, 8)
            record, cond_a = self.chroma_condition(record, True)
            if record is not None:
                cond_a = (record.cbf_cr if component else record.cbf_cb)[row >> 2]
        if by > 0:
            cond_b = self.chroma_cbf[component][blk - 2]
        else:
            record, cond_b = self.chroma_condition(self.nb.above(), True)
            if record is not None:
                cond_b = (record.cbf_cr if component else record.cbf_cb)[bx]
        return cond_a + 2 * cond_b

    # One transform block

    def code_block(self, out, cat, coeffs, cbf_inc):
        field_index = 1 if self.field else 0
        coded = any(coeffs)
        if cat != 5:
            out.add(CBF_OFFSET + CBF_CAT_OFFSET[cat] + cbf_inc, coded, RESIDUAL)

        # An all-zero 8x8 block codes nothing, because category 5 has no coded_block_flag in 4:2:0.
        if not coded:
            return 0

        # Code the significance map
        last = max(i for i, level in enumerate(coeffs) if level)
        for i in range(len(coeffs) - 1):
            significant = coeffs[i] != 0
            if cat == 5:
                sig_ctx = SIG_8X8_OFFSET[field_index] + \
                    (SIG_8X8_FIELD if self.field else SIG_8X8_FRAME)[i]
                last_ctx = LAST_8X8_OFFSET[field_index] + LAST_8X8[i]
            else:
                inc = min(i, 2) if cat == 3 else i
                sig_ctx = SIG_OFFSET[field_index] + SIG_CAT_OFFSET[cat] + inc
                last_ctx = LAST_OFFSET[field_index] + SIG_CAT_OFFSET[cat] + inc
            out.add(sig_ctx, significant, RESIDUAL)
            if significant:
                out.add(last_ctx, i == last, RESIDUAL)
                if i == last:
                    break

        # Code the levels in reverse scan order
        base = ABS_8X8_OFFSET if cat == 5 else ABS_OFFSET + ABS_CAT_OFFSET[cat]
        gt1_limit = 3 if cat == 3 else 4
        equal_one = greater_one = 0
        for i in range(last, -1, -1):
            if not coeffs[i]:
                continue
            value = abs(coeffs[i]) - 1
            prefix = min(value, 14)
            first_inc = 0 if greater_one else min(4, 1 + equal_one)
            later_inc = 5 + min(gt1_limit, greater_one)
            for index in range(prefix + (1 if prefix < 14 else 0)):
                out.add(base + (first_inc if index == 0 else later_inc), index < prefix, RESIDUAL)
            if value >= 14:
                out.bypass[RESIDUAL] += exp_golomb_length(value - 14, 0)
            out.bypass[RESIDUAL] += 1
            if value == 0:
                equal_one += 1
            else:
                greater_one += 1
        return 1


# Candidate bins and costs

def luma_set_name(cand, info):
    size = "8x8" if transform_8x8(cand, info) else "4x4"
    return size + (" field" if cand.field else " frame")


def candidate_bins(slice, beats):
    """Phase H, L and C bins of one candidate packet."""
    cand = decode_candidate(slice, beats)
    info = describe(slice, cand)
    if cand.beats != len(beats) or expected_beats(slice, cand) != cand.beats:
        info.error = True
    result = {"error": info.error, "tag": cand.tag,
              "luma_set": luma_set_name(cand, info),
              "chroma_set": "field" if cand.field else "frame"}
    if info.error:
        empty = {"bins": [], "bypass": [0, 0, 0, 0], "pcm": False}
        result.update(H=dict(empty), L=dict(empty), C=dict(empty))
        return result
    header = HeaderCoder(slice, cand, info).code()
    luma, chroma = ResidualCoder(slice, cand, info).code()
    for name, phase in (("H", header), ("L", luma), ("C", chroma)):
        result[name] = {"bins": phase.bins, "bypass": phase.bypass, "pcm": phase.pcm}
    return result


def cost_bins(bins, states, sums):
    for pos, value, cls, term in bins:
        if term:
            sums[cls] += TERMINATE_COST[value]
            continue
        state = states[pos]
        mps, index = state >> 6, state & 63
        if value == mps:
            sums[cls] += MPS_COST[index]
            index = trans_mps(index)
        else:
            sums[cls] += LPS_COST[index]
            if index == 0:
                mps = 1 - mps
            index = TRANS_LPS[index]
        states[pos] = mps << 6 | index


def cost_candidate(slice, beats, base):
    """Sums, flags and end snapshot of one candidate costed from the base snapshot."""
    phases = candidate_bins(slice, beats)
    end = list(base)
    flags = {"saturated": False, "format_error": phases["error"]}
    sums = [0, 0, 0, 0]
    if phases["error"]:
        return sums, flags, end
    for name in "HLC":
        phase = phases[name]
        cost_bins(phase["bins"], end, sums)
        for cls in range(4):
            sums[cls] += BYPASS_COST * phase["bypass"][cls]
        if phase["pcm"]:
            sums[RESIDUAL] += PCM_COST
    for cls in range(4):
        if sums[cls] > SUM_MAX:
            sums[cls] = SUM_MAX
            flags["saturated"] = True
    return sums, flags, end


# Snapshots and store words

def snapshot_to_words(states):
    words = [0] * SNAPSHOT_WORDS
    for pos, state in enumerate(states):
        words[pos // CONTEXTS_PER_WORD] |= (state & 127) << (7 * (pos % CONTEXTS_PER_WORD))
    return words


def words_to_snapshot(words):
    return [bits(words[pos // CONTEXTS_PER_WORD], 7 * (pos % CONTEXTS_PER_WORD), 7)
            for pos in range(CONTEXTS)]


def encode_init(states, tag=0, beats=INIT_BEATS):
    words = snapshot_to_words(states)
    packet = [make_header(PKT_INIT, beats, tag)]
    for pair in range(SNAPSHOT_WORDS // 2):
        packet.append(words[2 * pair] | words[2 * pair + 1] << 64)
    return packet


def encode_commit(tag, beats=1):
    return [make_header(PKT_COMMIT, beats, tag)]


FLAG_ABORTED = 118


def result_word(kind, tag, sums=(0, 0, 0, 0), saturated=False, no_context=False,
                format_error=False, commit_miss=False):
    word = 0
    for cls in range(4):
        word |= (sums[cls] & SUM_MAX) << (24 * cls)
    word |= (tag & 0xFFFF) << 96 | kind << 112
    word |= int(saturated) << 114 | int(no_context) << 115
    word |= int(format_error) << 116 | int(commit_miss) << 117
    return word


class ModelError(Exception):
    """A packet stream whose results the specification leaves undefined."""


# End snapshot of a candidate that an abort may have cut short
INCOMPLETE = "incomplete"


# Whole block

def split_packets(beats):
    index = 0
    while index < len(beats):
        _, count, _ = packet_header(beats[index])
        yield beats[index:index + count]
        index += count


class BlockModel:
    """Packet semantics of the block, with the lane and snapshot fields written as 0.

    With abort set, the model takes the abort packet of the ECO revision. Whether an abort finds a
    candidate depends on timing and on the candidate's place among its lane's records, so the model
    sets the aborted flag on the word of every candidate that the abort may still find and keeps its
    complete sums there as the bound of the partial ones.
    """

    def __init__(self, abort=False):
        self.abort = abort
        self.reset()

    def reset(self):
        self.slice = Slice()
        self.base = None
        self.table = []
        self.results = []
        self.open = []

    def run(self, beats):
        self.results = []
        for packet in split_packets(beats):
            word = self.packet(packet)
            if word is not None:
                self.results.append(word)
        return self.results

    def lookup(self, tag):
        for entry_tag, snapshot in reversed(self.table):
            if entry_tag == tag:
                return True, snapshot
        return False, None

    def packet(self, packet):
        kind, count, tag = packet_header(packet[0])
        if kind == PKT_SLICE:
            return self.slice_packet(packet, count, tag)
        if kind == PKT_INIT:
            return self.init_packet(packet, count, tag)
        if kind == PKT_COMMIT:
            return self.commit_packet(count, tag)
        if kind == PKT_CANDIDATE:
            return self.candidate_packet(packet, tag)
        if kind == PKT_ABORT and self.abort and count == 1:
            self.abort_packet(tag)
        return None

    def slice_packet(self, packet, count, tag):
        self.open = []
        params = decode_slice(packet[0])
        bad = count != 1 or params.slice_type == 3 or (params.mbaff and params.field_pic)
        if not bad:
            self.slice = params
        return result_word(KIND_SLICE, tag, format_error=bad)

    def init_packet(self, packet, count, tag):
        self.open = []
        if count != INIT_BEATS:
            return result_word(KIND_INIT, tag, format_error=True)
        words = []
        for beat in packet[1:]:
            words += [bits(beat, 0, 64), bits(beat, 64, 64)]
        self.base = words_to_snapshot(words)
        self.table = []
        return result_word(KIND_INIT, tag)

    def commit_packet(self, count, tag):
        self.open = []
        if count != 1:
            return result_word(KIND_COMMIT, tag, format_error=True)
        # A tag costed before any init is live but has no snapshot, so its commit leaves the base alone.
        hit, snapshot = self.lookup(tag)
        if hit and snapshot is INCOMPLETE:
            raise ModelError("commit of tag %04x, which an abort may have cut short" % tag)
        if hit and snapshot is not None:
            self.base = list(snapshot)
        return result_word(KIND_COMMIT, tag, commit_miss=not hit)

    def candidate_packet(self, packet, tag):
        self.open.append((len(self.results), len(self.table), tag))
        if self.base is None:
            phases = candidate_bins(self.slice, packet)
            self.remember(tag, None)
            return result_word(KIND_CANDIDATE, tag, no_context=True, format_error=phases["error"])
        sums, flags, end = cost_candidate(self.slice, packet, self.base)
        self.remember(tag, end)
        return result_word(KIND_CANDIDATE, tag, sums, flags["saturated"],
                           format_error=flags["format_error"])

    def remember(self, tag, snapshot):
        self.table.append((tag, snapshot))
        if len(self.table) > LIVE_TAGS:
            self.table.pop(0)
            self.open = [(index, entry - 1, open_tag) for index, entry, open_tag in self.open]

    def abort_packet(self, tag):
        # A slice, initialization or commit packet waits for every earlier result, so only the
        # candidates since the last of them can still be unfinished when the abort reaches the lanes.
        for index, entry, candidate_tag in self.open:
            if candidate_tag != tag:
                continue
            self.results[index] |= 1 << FLAG_ABORTED
            if entry >= 0 and self.table[entry][1] is not None:
                self.table[entry] = (tag, INCOMPLETE)


# Vector files

def read_in_hex(path):
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    count = int(lines[0], 16)
    return [int(line, 16) for line in lines[1:1 + count]]


def write_in_hex(path, beats):
    with open(path, "w") as handle:
        handle.write("%x\n" % len(beats))
        for beat in beats:
            handle.write("%064x\n" % beat)


def write_out_hex(path, words):
    with open(path, "w") as handle:
        handle.write("%x\n" % len(words))
        for word in words:
            handle.write("%032x\n" % word)


# Command line

def print_bins(path):
    slice = Slice()
    have_context = False
    index = 0
    for packet in split_packets(read_in_hex(path)):
        kind, count, tag = packet_header(packet[0])
        if kind == PKT_SLICE:
            params = decode_slice(packet[0])
            if count == 1 and params.slice_type != 3 and not (params.mbaff and params.field_pic):
                slice = params
            continue
        if kind == PKT_INIT:
            have_context = have_context or count == INIT_BEATS
            continue
        if kind != PKT_CANDIDATE:
            continue
        phases = candidate_bins(slice, packet)
        print("candidate %d tag %04x" % (index, tag))
        if not have_context:
            print("status no_context")
        elif phases["error"]:
            print("status format_error")
        else:
            print("sets %s, %s" % (phases["luma_set"], phases["chroma_set"]))
            for name in "HLC":
                for pos, value, cls, term in phases[name]["bins"]:
                    print("%s %d %d %d %d" % (name, pos, value, cls, term))
            for name in "HLC":
                print("bypass %s %s" % (name, " ".join(str(n) for n in phases[name]["bypass"])))
            print("pcm %d" % int(phases["H"]["pcm"]))
        print("end %d" % index)
        index += 1


def print_context_map():
    for ctx in range(CONTEXTS):
        print("%d %d" % (ctx, CTX_TO_POS[ctx]))


def print_results(path, abort=False):
    for word in BlockModel(abort).run(read_in_hex(path)):
        print("%032x" % word)


def main(argv):
    # Stop quietly when the listing is piped into head
    signal.signal(signal.SIGPIPE, signal.SIG_DFL)

    if len(argv) == 2 and argv[0] == "bins":
        print_bins(argv[1])
    elif len(argv) == 1 and argv[0] == "ctx":
        print_context_map()
    elif len(argv) == 2 and argv[0] == "results":
        print_results(argv[1])
    elif len(argv) == 3 and argv[0] == "results" and argv[1] == "--abort":
        print_results(argv[2], abort=True)
    else:
        print("usage: cre_model.py bins CASE.in.hex | ctx | results [--abort] CASE.in.hex", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
