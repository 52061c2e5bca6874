#!/usr/bin/env python3
"""Generate the test images of tests/cases from seeded synthetic content, and key frames written bin by bin."""

import argparse
import os
import random
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import alpha as alpha_filters  # noqa: E402
from model import vp8_tables as T  # noqa: E402
from model.bool_encoder import BoolEncoder  # noqa: E402
from model.repartition import repartition  # noqa: E402
from model.vp8_decoder import decode_frame, IMPLIED_BMODE, LEFT_SLOT, ABOVE_SLOT  # noqa: E402
from model.vp8_decoder import TYPE_Y_AFTER_Y2, TYPE_Y2, TYPE_CHROMA, TYPE_Y_WITH_DC  # noqa: E402
from model.vp8_tables import B_PRED, B_VE_PRED, B_LD_PRED, B_VL_PRED  # noqa: E402
from model.webp_container import read_webp, write_webp  # noqa: E402

CASES_DIR = os.path.join(ROOT, 'tests', 'cases')


# synthetic content, one RGB triple per pixel

def gradient(w, h, rng):
    base = [rng.randrange(256) for _ in range(3)]
    slope_x = [rng.uniform(-3, 3) for _ in range(3)]
    slope_y = [rng.uniform(-3, 3) for _ in range(3)]
    return [[tuple(int(base[k] + slope_x[k] * x + slope_y[k] * y) % 256 for k in range(3))
             for x in range(w)] for y in range(h)]


def edges(w, h, rng):
    image = [[(rng.randrange(256),) * 3] * w for _ in range(h)]
    image = [list(row) for row in image]
    for _ in range(6 + (w * h) // 400):
        x0 = rng.randrange(w)
        y0 = rng.randrange(h)
        x1 = min(w, x0 + rng.randrange(2, 24))
        y1 = min(h, y0 + rng.randrange(2, 24))
        colour = tuple(rng.randrange(256) for _ in range(3))
        for y in range(y0, y1):
            for x in range(x0, x1):
                image[y][x] = colour
    return image


def noise(w, h, rng):
    return [[tuple(rng.randrange(256) for _ in range(3)) for x in range(w)] for y in range(h)]


def text(w, h, rng):
    paper = (235, 232, 220)
    ink = (20, 24, 40)
    image = [[paper] * w for _ in range(h)]
    image = [list(row) for row in image]
    # glyphs of 5x7 strokes in 6x9 cells
    for top in range(1, h - 7, 9):
        for left in range(1, w - 5, 6):
            if rng.random() < 0.15:
                continue
            for _ in range(3):
                if rng.random() < 0.5:
                    row = top + rng.randrange(7)
                    for x in range(left, left + 5):
                        image[row][x] = ink
                else:
                    col = left + rng.randrange(5)
                    for y in range(top, top + 7):
                        image[y][col] = ink
    return image


def flat(w, h, rng):
    colour = tuple(rng.randrange(256) for _ in range(3))
    return [[colour] * w for _ in range(h)]


def mixed(w, h, rng):
    """Regions of 32x32 pixels, filled by the other generators in turn."""
    image = [[(0, 0, 0)] * w for _ in range(h)]
    image = [list(row) for row in image]
    kinds = [gradient, edges, noise, text, flat]
    first = rng.randrange(len(kinds))
    index = 0
    for top in range(0, h, 32):
        for left in range(0, w, 32):
            rw = min(32, w - left)
            rh = min(32, h - top)
            region = kinds[(first + index) % len(kinds)](rw, rh, rng)
            index += 1
            for y in range(rh):
                image[top + y][left:left + rw] = region[y]
    return image


def smooth(w, h, rng):
    """Soft gradients with a few low-contrast shapes, cheap in bins per MB."""
    base = [rng.randrange(64, 192) for _ in range(3)]
    slope_x = [rng.uniform(-0.3, 0.3) for _ in range(3)]
    slope_y = [rng.uniform(-1, 1) for _ in range(3)]
    image = [[tuple(min(255, max(0, int(base[k] + slope_x[k] * x + slope_y[k] * y))) for k in range(3))
              for x in range(w)] for y in range(h)]
    for _ in range(4):
        cx = rng.randrange(w)
        cy = rng.randrange(h)
        radius = rng.randrange(8, 24)
        shade = rng.randrange(-30, 30)
        for y in range(max(0, cy - radius), min(h, cy + radius)):
            for x in range(max(0, cx - radius), min(w, cx + radius)):
                if (x - cx) ** 2 + (y - cy) ** 2 < radius * radius:
                    image[y][x] = tuple(min(255, max(0, c + shade)) for c in image[y][x])
    return image


def sparse(w, h, rng):
    """Grey field with a few small dots, so that most MBs can be skipped."""
    image = [[(128, 128, 128)] * w for _ in range(h)]
    image = [list(row) for row in image]
    for _ in range(w * h // 300):
        x = rng.randrange(w - 2)
        y = rng.randrange(h - 2)
        colour = (rng.randrange(256),) * 3
        for dy in range(2):
            image[y + dy][x:x + 2] = [colour, colour]
    return image


GENERATORS = {'gradient': gradient, 'edges': edges, 'noise': noise, 'text': text,
              'flat': flat, 'mixed': mixed, 'smooth': smooth, 'sparse': sparse}


def make_image(kind, w, h, seed, detail_right=False):
    rng = random.Random(seed)
    image = GENERATORS[kind](w, h, rng)
    if detail_right:
        # Noise in the last MB column, so that the encoder picks B_PRED there.
        first = 16 * ((w - 1) // 16)
        for y in range(h):
            for x in range(first, w):
                image[y][x] = tuple(rng.randrange(256) for _ in range(3))
    return image


def alpha_plane(kind, w, h, seed):
    rng = random.Random(seed)
    plane = bytearray(w * h)
    cx = rng.randrange(w)
    cy = rng.randrange(h)
    for y in range(h):
        for x in range(w):
            if kind == 'disc':
                distance = ((x - cx) ** 2 + (y - cy) ** 2) ** 0.5
                value = max(0, min(255, int(255 - 6 * distance)))
            elif kind == 'ramp':
                value = (x * 7 + y * 3) & 255
            else:
                value = rng.randrange(256) if (x // 8 + y // 8) & 1 else 200
            plane[y * w + x] = value
    return bytes(plane)


def write_pnm(path, image, alpha=None):
    h = len(image)
    w = len(image[0])
    body = bytearray()
    for y in range(h):
        for x in range(w):
            body += bytes(image[y][x])
            if alpha is not None:
                body.append(alpha[y * w + x])
    if alpha is None:
        head = b'P6\n%d %d\n255\n' % (w, h)
    else:
        head = b'P7\nWIDTH %d\nHEIGHT %d\nDEPTH 4\nMAXVAL 255\nTUPLTYPE RGB_ALPHA\nENDHDR\n' % (w, h)
    with open(path, 'wb') as handle:
        handle.write(head + body)


# case list: name, content, size, seed, cwebp options, post-processing
CASES = [
    ('flat_16x16', 'flat', 16, 16, 1, '-q 75', None),
    ('gradient_32x32_q5', 'gradient', 32, 32, 2, '-q 5', None),
    ('edges_32x32_q95', 'edges', 32, 32, 3, '-q 95 -segments 1', None),
    ('mixed_16x48', 'mixed', 16, 48, 4, '-q 60 -segments 2', None),
    ('text_33x17', 'text', 33, 17, 5, '-q 70 -segments 3', None),
    ('mixed_64x64_seg4', 'mixed', 64, 64, 6, '-q 50 -segments 4 -sns 100', None),
    ('noise_48x32_q20', 'noise', 48, 32, 7, '-q 20 -segments 4', None),
    ('simple_64x32', 'mixed', 64, 32, 8, '-q 55 -nostrong -f 60', None),
    ('simple_sharp_48x48', 'mixed', 48, 48, 9, '-q 30 -nostrong -f 100 -sharpness 7', None),
    ('normal_sharp_48x32', 'mixed', 48, 32, 10, '-q 40 -strong -f 90 -sharpness 4', None),
    ('normal_sharp2_32x32', 'edges', 32, 32, 11, '-q 25 -strong -f 70 -sharpness 2', None),
    ('nofilter_32x32', 'mixed', 32, 32, 12, '-q 60 -f 0', None),
    ('plimit_64x48', 'noise', 64, 48, 13, '-q 100 -partition_limit 100', None),
    ('skip_128x64', 'sparse', 128, 64, 27, '-q 0 -m 2', None),
    ('skip_mixed_128x64', 'mixed', 128, 64, 33, '-q 15 -m 2 -segments 4', None),
    ('parts2_32x48', 'mixed', 32, 48, 14, '-q 65', 'partitions 2'),
    ('parts4_48x80', 'mixed', 48, 80, 15, '-q 65', 'partitions 4'),
    ('parts8_16x160', 'mixed', 16, 160, 16, '-q 70', 'partitions 8'),
    ('parts8_256x144', 'mixed', 256, 144, 17, '-q 45', 'partitions 8'),
    ('drops_noise_16x320_p2', 'noise', 16, 320, 386, '-q 90', 'partitions 2'),
    ('wide_2048x32_bpred', 'smooth', 2048, 32, 18, '-q 80', 'detail right'),
    ('wide_2045x24_bpred', 'smooth', 2045, 24, 28, '-q 80', 'detail right'),
    ('workload_256x64_alpha', 'smooth', 256, 64, 20, '-q 85 -alpha_method 0 -alpha_filter none', 'alpha disc'),
    ('alpha_fast_32x32', 'mixed', 32, 32, 21, '-q 60 -alpha_method 0 -alpha_filter fast', 'alpha ramp'),
    ('alpha_best_33x17', 'text', 33, 17, 22, '-q 60 -alpha_method 0 -alpha_filter best', 'alpha checker'),
    ('alpha_horizontal_64x32', 'mixed', 64, 32, 23, '-q 60', 'alpha method 1 disc'),
    ('alpha_vertical_48x32', 'edges', 48, 32, 24, '-q 60', 'alpha method 2 ramp'),
    ('alpha_gradient_40x40', 'smooth', 40, 40, 25, '-q 60', 'alpha method 3 checker'),
    ('alpha_ramp_256x128', 'smooth', 256, 128, 61, '-q 85 -alpha_method 0 -alpha_filter none', 'alpha ramp'),
    ('alpha_gradient_64x32', 'smooth', 64, 32, 62, '-q 60', 'alpha method 3 ramp'),
    ('alpha_small_32x16', 'mixed', 32, 16, 63, '-q 60', 'alpha method 2 checker'),
    ('width_2064x16', 'smooth', 2064, 16, 26, '-q 50', 'expect 2'),
]

# frames made by patching a case above: name, source, change, error, warning
PATCHED_CASES = [
    ('err_start_code', 'flat_16x16', 'byte 3 set to 0x9c', 1, 0),
    ('err_not_key_frame', 'text_33x17', 'bit 0 of byte 0 set', 1, 0),
    ('err_start_code_alpha', 'alpha_horizontal_64x32', 'byte 5 set to 0x2b', 1, 0),
    ('err_height_zero', 'gradient_32x32_q5', 'height field set to 0', 2, 0),
    ('err_part_table', 'parts4_48x80', 'first entry of the partition size table set to 0xffffff', 3, 0),
    ('err_truncated', 'mixed_64x64_seg4', 'frame cut 4 bytes before the end of the first partition', 3, 0),
    ('err_truncated_alpha', 'alpha_small_32x16', 'frame cut 4 bytes before the end of the first partition', 3, 0),
    ('warn_short_tokens', 'mixed_16x48', 'last 40% of the only token partition cut off', 0, 1),
]

# one token partition cut to under 2 bytes after re-encoding: name, content,
# size, seed, cwebp options, partitions, partition cut, bytes left, warning
SHORT_PARTITION_CASES = [
    ('unused0_48x16', 'mixed', 48, 16, 41, '-q 60', 2, 1, 0, 1),
    ('unused1_48x16', 'mixed', 48, 16, 41, '-q 60', 2, 1, 1, 1),
    ('used0_32x32', 'mixed', 32, 32, 42, '-q 60', 2, 1, 0, 1),
    ('used1_32x32', 'mixed', 32, 32, 42, '-q 60', 2, 1, 1, 1),
    ('mid0_32x64', 'mixed', 32, 64, 43, '-q 60', 4, 1, 0, 1),
    ('skiprow0_64x32', 'sparse', 64, 32, 44, '-q 0 -m 2', 2, 1, 0, 1),
    ('rows1_16x96', 'mixed', 16, 96, 45, '-q 60', 2, 1, 1, 1),
    ('rows1_16x160', 'mixed', 16, 160, 46, '-q 60', 4, 1, 1, 1),
    ('last1_16x128', 'mixed', 16, 128, 47, '-q 60', 4, 3, 1, 1),
]

# the tallest image the header can carry, listed after the short partitions
TALL_CASE = ('tall_16x16383', 'flat', 16, 16383, 48, '-q 75')

# first partition size in the frame tag changed, with every byte left in place,
# so the rest of the old first partition becomes token data: name, source,
# size, error, warning. The header and modes of first111_64x64 shift exactly
# 8 x (111 - 1) = 880 bits, and those of first98_32x32 one bit less than
# 8 x (98 - 1). first16_48x80 fails at its partition table, and the engine
# decodes header fields past the end of its first partition before it knows.
FIRST_SIZE_CASES = [
    ('first3_16x16', 'flat_16x16', 3, 0, 1),
    ('first1_32x32', 'gradient_32x32_q5', 1, 0, 1),
    ('first1_48x32', 'noise_48x32_q20', 1, 0, 1),
    ('first0_16x16', 'flat_16x16', 0, 0, 1),
    ('first111_64x64', 'mixed_64x64_seg4', 111, 0, 1),
    ('first98_32x32', 'nofilter_32x32', 98, 0, 0),
    ('first16_48x80', 'err_part_table', 16, 3, 0),
]

# cases for the token decoder's requests and bin rate, listed last: name,
# content, size, seed, cwebp options, post-processing
TOKEN_CASES = [
    ('skipped_13x21_p2', 'sparse', 13, 21, 51, '-q 0 -m 2', 'partitions 2'),
    ('tokens_256x64_alpha', 'noise', 256, 64, 53, '-q 96 -alpha_method 0 -alpha_filter none', 'alpha disc'),
]


# frames written bin by bin with the model's bool encoder

def tree_path(tree, value):
    """(node index, bin) pairs from the root of a tree in the format's array form to leaf value."""
    def walk(index):
        for bit in (0, 1):
            entry = tree[index + bit]
            if entry > 0:
                rest = walk(entry)
                if rest is not None:
                    return [(index, bit)] + rest
            elif -entry == value:
                return [(index, bit)]
        return None
    return walk(0)


def write_tree(encoder, tree, probs, value):
    for index, bit in tree_path(tree, value):
        encoder.write_bool(probs[index >> 1], bit)


def write_literal(encoder, value, bits):
    for i in reversed(range(bits)):
        encoder.write_bool(128, (value >> i) & 1)


def write_flagged_signed(encoder, value, bits):
    write_literal(encoder, int(value != 0), 1)
    if value != 0:
        write_literal(encoder, abs(value), bits)
        write_literal(encoder, int(value < 0), 1)


# Every MB is B_PRED with sixteen B_HU_PRED sub-blocks (seven bins each), TM_PRED
# chroma, two segment bins and a skip flag, which gives 119 mode bins an MB and
# no token at all.
MODE_BINS_SEGMENT_QUANT = [0, 6, -6, 12]
MODE_BINS_SEGMENT_LEVEL = [0, -8, 6, 14]
MODE_BINS_SEGMENT_PROBS = [128, 128, 128]
MODE_BINS_SKIP_PROB = 16


def mode_bins_frame(w, h):
    """Key frame payload of the mode-bin throughput case."""
    mb_cols = (w + 15) >> 4
    mb_rows = (h + 15) >> 4
    encoder = BoolEncoder()

    # colour space, clamping, segmentation with map and delta data
    write_literal(encoder, 0, 1)
    write_literal(encoder, 0, 1)
    write_literal(encoder, 1, 1)
    write_literal(encoder, 1, 1)
    write_literal(encoder, 1, 1)
    write_literal(encoder, 0, 1)
    for value in MODE_BINS_SEGMENT_QUANT:
        write_flagged_signed(encoder, value, 7)
    for value in MODE_BINS_SEGMENT_LEVEL:
        write_flagged_signed(encoder, value, 6)
    for prob in MODE_BINS_SEGMENT_PROBS:
        write_literal(encoder, 1, 1)
        write_literal(encoder, prob, 8)

    # normal loop filter at level 24, sharpness 3, no deltas, one token partition
    write_literal(encoder, 0, 1)
    write_literal(encoder, 24, 6)
    write_literal(encoder, 3, 3)
    write_literal(encoder, 0, 1)
    write_literal(encoder, 0, 2)

    # quantiser index 40 without deltas, no probability update, skip flags on
    write_literal(encoder, 40, 7)
    for _ in range(5):
        write_literal(encoder, 0, 1)
    write_literal(encoder, 0, 1)
    for plane in T.COEF_UPDATE_PROBS:
        for band in plane:
            for context in band:
                for prob in context:
                    encoder.write_bool(prob, 0)
    write_literal(encoder, 1, 1)
    write_literal(encoder, MODE_BINS_SKIP_PROB, 8)

    # MB modes
    above_bmodes = [[T.B_DC_PRED] * 4 for _ in range(mb_cols)]
    for mb_y in range(mb_rows):
        left_bmodes = [T.B_DC_PRED] * 4
        for mb_x in range(mb_cols):
            write_tree(encoder, T.MB_SEGMENT_TREE, MODE_BINS_SEGMENT_PROBS, (mb_x + 2 * mb_y) & 3)
            encoder.write_bool(MODE_BINS_SKIP_PROB, 1)
            write_tree(encoder, T.KF_YMODE_TREE, T.KF_YMODE_PROBS, T.B_PRED)
            for b in range(16):
                above = above_bmodes[mb_x][b] if b < 4 else T.B_HU_PRED
                left = left_bmodes[b >> 2] if (b & 3) == 0 else T.B_HU_PRED
                write_tree(encoder, T.BMODE_TREE, T.KF_BMODE_PROBS[above][left], T.B_HU_PRED)
            above_bmodes[mb_x] = [T.B_HU_PRED] * 4
            left_bmodes = [T.B_HU_PRED] * 4
            write_tree(encoder, T.UV_MODE_TREE, T.KF_UV_MODE_PROBS, T.TM_PRED)
    first = encoder.flush()
    tokens = BoolEncoder().flush()

    # key frame, version 0, shown
    tag = (1 << 4) | (len(first) << 5)
    header = bytes([tag & 255, (tag >> 8) & 255, tag >> 16, 0x9d, 0x01, 0x2a,
                    w & 255, w >> 8, h & 255, h >> 8])
    return header + first + tokens


# the frame written from scratch: name, size, alpha method and plane, seed
MODE_BINS_CASE = ('mode_bins_256x64', 256, 64, 1, 'disc', 64)


def check_mode_bins(name, data):
    """Every MB must take 119 mode bins and no token bin, and all four segments must occur."""
    frame = decode_frame(read_webp(data)[0], keep_traces=True)
    for mb in frame.mbs:
        if mb.mode_bins != 119 or mb.token_bins != 0 or not mb.skip:
            raise SystemExit('%s: MB (%d, %d) has %d mode bins and %d token bins'
                             % (name, mb.mb_x, mb.mb_y, mb.mode_bins, mb.token_bins))
        if mb.ymode != B_PRED or mb.bmodes != [T.B_HU_PRED] * 16 or mb.uvmode != T.TM_PRED:
            raise SystemExit('%s: MB (%d, %d) has other modes' % (name, mb.mb_x, mb.mb_y))
    if {mb.segment for mb in frame.mbs} != {0, 1, 2, 3} or frame.warning:
        raise SystemExit('%s: segments or warning not as written' % name)


# Key frames with real token partitions, written token by token. The encoder
# keeps the decoder's contexts (VP8 Data Format and Decoding Guide, sections 9
# and 13): nonzero flags left and above per plane, Y2 only without B_PRED and
# Y from position 1 after it, and no EOB check after a DCT_0. A block's
# tokens end on a nonzero value, so every EOB follows a nonzero token.

class CountingEncoder(BoolEncoder):
    """Bool encoder that counts the bins it writes."""

    def __init__(self):
        super().__init__()
        self.bins = 0

    def write_bool(self, prob, bit):
        self.bins += 1
        super().write_bool(prob, bit)


class MbPlan:
    """Modes of one MB and the coefficient values of each block from its first position."""

    def __init__(self, ymode, uvmode, bmodes=None):
        self.ymode = ymode
        self.uvmode = uvmode
        self.bmodes = bmodes if bmodes is not None else [IMPLIED_BMODE[ymode]] * 16
        self.blocks = [[] for _ in range(25)]


def coefficient_token(magnitude):
    """Token and extra-bit value of a nonzero coefficient magnitude."""
    if magnitude <= 4:
        return magnitude, 0
    category = max(k for k in range(6) if T.DCT_CAT_BASE[k] <= magnitude)
    return T.DCT_CAT1 + category, magnitude - T.DCT_CAT_BASE[category]


def write_block_tokens(encoder, type_probs, context, first, values):
    c = first
    after_zero = False
    for value in values:
        probs = type_probs[T.COEF_BANDS[c]][context]
        if not after_zero:
            encoder.write_bool(probs[0], 1)
        if value == 0:
            encoder.write_bool(probs[1], 0)
            context = 0
            after_zero = True
            c += 1
            continue

        # tree below the EOB and DCT_0 nodes
        encoder.write_bool(probs[1], 1)
        token, extra = coefficient_token(abs(value))
        for index, bit in tree_path(T.COEF_TREE, token)[2:]:
            encoder.write_bool(probs[index >> 1], bit)
        if token >= T.DCT_CAT1:
            extra_probs = T.PCAT_PROBS[token - T.DCT_CAT1]
            for i, prob in enumerate(extra_probs):
                encoder.write_bool(prob, (extra >> (len(extra_probs) - 1 - i)) & 1)
        encoder.write_bool(128, int(value < 0))
        context = 2 if abs(value) > 1 else 1
        after_zero = False
        c += 1
    if c < 16:
        encoder.write_bool(type_probs[T.COEF_BANDS[c]][context][0], 0)


def write_mb_tokens(encoder, plan, left_ctx, above_ctx):
    has_y2 = plan.ymode != B_PRED
    order = [24] + list(range(24)) if has_y2 else list(range(24))
    for b in order:
        if b == 24:
            plane_type = TYPE_Y2
            first = 0
        elif b < 16:
            plane_type = TYPE_Y_AFTER_Y2 if has_y2 else TYPE_Y_WITH_DC
            first = 1 if has_y2 else 0
        else:
            plane_type = TYPE_CHROMA
            first = 0
        values = plan.blocks[b]
        if len(values) > 16 - first or (values and values[-1] == 0):
            raise SystemExit('block %d does not fit its positions or ends on a zero' % b)
        context = left_ctx[LEFT_SLOT[b]] + above_ctx[ABOVE_SLOT[b]]
        write_block_tokens(encoder, T.COEF_DEFAULT_PROBS[plane_type], context, first, values)
        left_ctx[LEFT_SLOT[b]] = int(bool(values))
        above_ctx[ABOVE_SLOT[b]] = int(bool(values))


def write_mb_modes(encoder, plan, above_bmodes, left_bmodes):
    write_tree(encoder, T.KF_YMODE_TREE, T.KF_YMODE_PROBS, plan.ymode)
    if plan.ymode == B_PRED:
        for b in range(16):
            above = above_bmodes[b] if b < 4 else plan.bmodes[b - 4]
            left = left_bmodes[b >> 2] if (b & 3) == 0 else plan.bmodes[b - 1]
            write_tree(encoder, T.BMODE_TREE, T.KF_BMODE_PROBS[above][left], plan.bmodes[b])
    for i in range(4):
        above_bmodes[i] = plan.bmodes[12 + i]
        left_bmodes[i] = plan.bmodes[4 * i + 3]
    write_tree(encoder, T.UV_MODE_TREE, T.KF_UV_MODE_PROBS, plan.uvmode)


def token_frame(w, h, filter_level, q_index, plans):
    """Key frame payload with four token partitions and no skip flags; also returns the token bins of each MB."""
    mb_cols = (w + 15) >> 4
    mb_rows = (h + 15) >> 4
    encoder = BoolEncoder()

    # colour space, clamping, no segmentation
    write_literal(encoder, 0, 3)

    # normal loop filter, sharpness 0, no deltas, four token partitions
    write_literal(encoder, 0, 1)
    write_literal(encoder, filter_level, 6)
    write_literal(encoder, 0, 3)
    write_literal(encoder, 0, 1)
    write_literal(encoder, 2, 2)

    # quantiser without deltas, no probability update, no skip flags
    write_literal(encoder, q_index, 7)
    for _ in range(5):
        write_literal(encoder, 0, 1)
    write_literal(encoder, 0, 1)
    for plane in T.COEF_UPDATE_PROBS:
        for band in plane:
            for context in band:
                for prob in context:
                    encoder.write_bool(prob, 0)
    write_literal(encoder, 0, 1)

    # MB modes and tokens, MB row y in partition y mod 4
    partitions = [CountingEncoder() for _ in range(4)]
    bins = []
    above_bmodes = [[T.B_DC_PRED] * 4 for _ in range(mb_cols)]
    above_ctx = [[0] * 9 for _ in range(mb_cols)]
    for mb_y in range(mb_rows):
        left_bmodes = [T.B_DC_PRED] * 4
        left_ctx = [0] * 9
        part = partitions[mb_y % 4]
        for mb_x in range(mb_cols):
            plan = plans[mb_y * mb_cols + mb_x]
            write_mb_modes(encoder, plan, above_bmodes[mb_x], left_bmodes)
            before = part.bins
            write_mb_tokens(part, plan, left_ctx, above_ctx[mb_x])
            bins.append(part.bins - before)
    first = encoder.flush()
    tokens = [part.flush() for part in partitions]

    # key frame, version 0, shown, with the sizes of the first three partitions
    tag = (1 << 4) | (len(first) << 5)
    header = bytes([tag & 255, (tag >> 8) & 255, tag >> 16, 0x9d, 0x01, 0x2a,
                    w & 255, w >> 8, h & 255, h >> 8])
    sizes = b''.join(len(part).to_bytes(3, 'little') for part in tokens[:-1])
    return header + first + sizes + b''.join(tokens), bins


SMALL_TOKEN_VALUES = [0, 0, 1, 1, 1, 1, 2, 2, 3, 4]


def signed(rng, magnitude):
    return -magnitude if rng.random() < 0.5 else magnitude


def small_tokens(rng, count):
    values = [signed(rng, rng.choice(SMALL_TOKEN_VALUES)) for _ in range(count - 1)]
    return values + [signed(rng, rng.choice(SMALL_TOKEN_VALUES[2:]))]


def large_value(rng):
    """A value of DCT_CAT1 to DCT_CAT6, its extra bits random in their six low bits."""
    category = rng.randrange(6)
    bits = len(T.PCAT_PROBS[category])
    return signed(rng, T.DCT_CAT_BASE[category] + rng.randrange(1 << min(bits, 6)))


def mixed_tokens(rng, count):
    values = []
    for i in range(count):
        if rng.random() < 0.3:
            values.append(large_value(rng))
        elif i < count - 1:
            values.append(signed(rng, rng.choice(SMALL_TOKEN_VALUES)))
        else:
            values.append(signed(rng, rng.choice(SMALL_TOKEN_VALUES[2:])))
    return values


I16_MODES = [T.DC_PRED, T.V_PRED, T.H_PRED, T.TM_PRED]

# Token counts of a block, chosen for about 310 token bins an MB in rate_i16
# and 620 in rate_mixed.
SMALL_TOKEN_COUNTS = [1, 1, 1, 2, 2, 2, 2, 3, 4, 6]
MIXED_TOKEN_WEIGHTS = [6, 5, 4, 3, 3, 2, 2, 1, 1, 1]


def rate_plans(kind, mb_count, rng):
    plans = []
    for _ in range(mb_count):
        if kind == 'mixed' and rng.random() < 0.3:
            plan = MbPlan(B_PRED, rng.choice(I16_MODES), [rng.randrange(10) for _ in range(16)])
        else:
            plan = MbPlan(rng.choice(I16_MODES), rng.choice(I16_MODES))
        blocks = range(25) if plan.ymode != B_PRED else range(24)
        for b in blocks:
            if kind == 'i16':
                plan.blocks[b] = small_tokens(rng, rng.choice(SMALL_TOKEN_COUNTS))
            elif kind == 'sparse':
                plan.blocks[b] = [signed(rng, 1)]
            elif rng.random() < 0.9:
                plan.blocks[b] = mixed_tokens(rng, rng.choices(range(1, 11), MIXED_TOKEN_WEIGHTS)[0])
        plans.append(plan)
    return plans


# frames written token by token: name, size, filter level, quantiser index,
# block contents, alpha plane, seed
RATE_CASES = [
    ('rate_i16_512x64', 512, 64, 32, 60, 'i16', 'disc', 71),
    ('rate_sparse_512x64', 512, 64, 32, 60, 'sparse', 'disc', 72),
    ('rate_mixed_256x64', 256, 64, 10, 24, 'mixed', 'ramp', 73),
]

RATE_CONTENT = {
    'i16': 'I16 MBs, 1 to 6 tokens of DCT_0 to DCT_4 in each of 25 blocks',
    'sparse': 'I16 MBs, one token of +-1 at the first position of each of 25 blocks',
    'mixed': 'I16 and 30% B_PRED MBs, 90% of blocks with 1 to 10 tokens, 30% of them DCT_CAT1 to DCT_CAT6',
}


def window_bins(bins, mb_cols):
    """Mean token bins an MB over the MBs that the bench's bin_rate window covers."""
    window = bins[mb_cols + 1:len(bins) - 4]
    return sum(window) / len(window)


def check_token_frame(name, data, plans, bins):
    """Every MB must decode to the modes, token positions and token bins written."""
    frame = decode_frame(read_webp(data)[0], keep_traces=True)
    if frame.warning or frame.header.num_parts != 4 or len(frame.mbs) != len(plans):
        raise SystemExit('%s: warning, partitions or MB count not as written' % name)
    for mb, plan, count in zip(frame.mbs, plans, bins):
        where = '%s: MB (%d, %d)' % (name, mb.mb_x, mb.mb_y)
        if mb.skip or mb.ymode != plan.ymode or mb.uvmode != plan.uvmode or mb.bmodes != plan.bmodes:
            raise SystemExit('%s has other modes or a skip flag' % where)
        if mb.token_bins != count:
            raise SystemExit('%s has %d token bins, %d written' % (where, mb.token_bins, count))
        for b, entries in mb.entries:
            first = 1 if b < 16 and plan.ymode != B_PRED else 0
            written = [T.ZIGZAG[first + i] for i, value in enumerate(plan.blocks[b]) if value != 0]
            if [position for position, _ in entries] != written:
                raise SystemExit('%s, block %d: tokens at other positions' % (where, b))


def run(command):
    subprocess.run(command, check=True)


def encode(work, name, kind, w, h, seed, options, post):
    rgb_path = os.path.join(work, name + '.pnm')
    out_path = os.path.join(work, name + '.webp')
    detail_right = post == 'detail right'
    image = make_image(kind, w, h, seed, detail_right)

    cwebp_alpha = None
    if post and post.startswith('alpha') and 'method' not in post:
        cwebp_alpha = alpha_plane(post.split()[1], w, h, seed)
    write_pnm(rgb_path, image, cwebp_alpha)
    run(['cwebp', '-quiet'] + options.split() + [rgb_path, '-o', out_path])
    data = open(out_path, 'rb').read()

    if post is None or post == 'detail right' or post.startswith('expect') or cwebp_alpha is not None:
        return data

    # cwebp has no option for token partitions, so we re-encode the frame's
    # bins into the wanted count with our own bool encoder. Pixels are unchanged.
    frame, _ = read_webp(data)
    if post.startswith('partitions'):
        count = int(post.split()[1])
        frame = repartition(frame, count.bit_length() - 1)
        return write_webp(frame, w, h)

    # cwebp writes uncompressed alpha unfiltered whatever -alpha_filter says,
    # so methods 1 to 3 are filtered here and the ALPH chunk is written by hand.
    words = post.split()
    method = int(words[2])
    plane = alpha_plane(words[3], w, h, seed)
    filtered = alpha_filters.apply_filter(method, plane, w, h)
    chunk = bytes([method << 2]) + filtered
    return write_webp(frame, w, h, chunk)


def patch(data, name):
    frame, alpha_chunk = read_webp(data)
    frame = bytearray(frame)
    width = (frame[6] | (frame[7] << 8)) & 0x3FFF
    height = (frame[8] | (frame[9] << 8)) & 0x3FFF
    if name == 'err_start_code':
        frame[3] = 0x9c
    elif name == 'err_not_key_frame':
        frame[0] |= 1
    elif name == 'err_start_code_alpha':
        frame[5] = 0x2b
    elif name == 'err_height_zero':
        frame[8] = 0
        frame[9] &= 0xC0
    elif name == 'err_part_table':
        first_size = (frame[0] | (frame[1] << 8) | (frame[2] << 16)) >> 5
        start = 10 + first_size
        frame[start:start + 3] = b'\xff\xff\xff'
    elif name in ('err_truncated', 'err_truncated_alpha'):
        first_size = (frame[0] | (frame[1] << 8) | (frame[2] << 16)) >> 5
        frame = frame[:10 + first_size - 4]
    elif name == 'warn_short_tokens':
        first_size = (frame[0] | (frame[1] << 8) | (frame[2] << 16)) >> 5
        token_size = len(frame) - 10 - first_size
        frame = frame[:len(frame) - token_size * 2 // 5]
    return write_webp(bytes(frame), width, height, alpha_chunk)


def cut_partition(frame, count, index, keep):
    """Keep the first keep bytes of token partition index and fix the size table."""
    first_size = (frame[0] | (frame[1] << 8) | (frame[2] << 16)) >> 5
    table = 10 + first_size
    sizes = [int.from_bytes(frame[table + 3 * k:table + 3 * k + 3], 'little') for k in range(count - 1)]
    start = table + 3 * (count - 1) + sum(sizes[:index])
    end = start + sizes[index] if index < count - 1 else len(frame)
    out = bytearray(frame[:start + keep] + frame[end:])
    if index < count - 1:
        out[table + 3 * index:table + 3 * index + 3] = keep.to_bytes(3, 'little')
    return bytes(out)


def set_first_size(data, size):
    frame, alpha_chunk = read_webp(data)
    frame = bytearray(frame)
    width = (frame[6] | (frame[7] << 8)) & 0x3FFF
    height = (frame[8] | (frame[9] << 8)) & 0x3FFF
    tag = (frame[0] | (frame[1] << 8) | (frame[2] << 16)) & 0x1F | (size << 5)
    frame[0:3] = tag.to_bytes(3, 'little')
    return write_webp(bytes(frame), width, height, alpha_chunk)


def check_bpred_right(name, data):
    """The last MB column must be B_PRED, and below the top row a right-hand sub-block must read above-right."""
    frame = decode_frame(read_webp(data)[0])
    last = frame.mb_cols - 1
    mbs = [frame.mb(last, y) for y in range(frame.mb_rows)]
    if any(mb.ymode != B_PRED for mb in mbs):
        raise SystemExit('%s: last MB column is not all B_PRED' % name)
    uses = [mb.bmodes[b] in (B_VE_PRED, B_LD_PRED, B_VL_PRED) for mb in mbs[1:] for b in (3, 7, 11, 15)]
    if not any(uses):
        raise SystemExit('%s: no sub-block of the last column reads the above-right pixels' % name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--out', default=CASES_DIR)
    args = parser.parse_args()

    if shutil.which('cwebp') is None:
        raise SystemExit('cwebp not found (Debian package webp)')
    os.makedirs(args.out, exist_ok=True)
    made = {}
    lines = ['# generated by scripts/make_cases.py',
             '# name | content | cwebp options | after cwebp | expected error | expected warning']
    short_lines = []
    token_lines = []

    with tempfile.TemporaryDirectory() as work:
        for name, kind, w, h, seed, options, post in CASES:
            data = encode(work, name, kind, w, h, seed, options, post)
            if post == 'detail right':
                check_bpred_right(name, data)
            made[name] = data
            error = post.split()[1] if post and post.startswith('expect') else '0'
            after = post if post and not post.startswith('expect') else '-'
            lines.append('%s | %s %dx%d seed %d | %s | %s | %s | 0'
                         % (name, kind, w, h, seed, options, after, error))

        for name, kind, w, h, seed, options, count, index, keep, warning in SHORT_PARTITION_CASES:
            data = encode(work, name, kind, w, h, seed, options, 'partitions %d' % count)
            frame, _ = read_webp(data)
            made[name] = write_webp(cut_partition(frame, count, index, keep), w, h)
            after = 'partitions %d, size of partition %d set to %d' % (count, index, keep)
            short_lines.append('%s | %s %dx%d seed %d | %s | %s | 0 | %d'
                               % (name, kind, w, h, seed, options, after, warning))

        name, kind, w, h, seed, options = TALL_CASE
        made[name] = encode(work, name, kind, w, h, seed, options, None)
        short_lines.append('%s | %s %dx%d seed %d | %s | - | 0 | 0' % (name, kind, w, h, seed, options))
        for name, kind, w, h, seed, options, post in TOKEN_CASES:
            made[name] = encode(work, name, kind, w, h, seed, options, post)
            token_lines.append('%s | %s %dx%d seed %d | %s | %s | 0 | 0' % (name, kind, w, h, seed, options, post))

    name, w, h, method, kind, seed = MODE_BINS_CASE
    plane = alpha_plane(kind, w, h, seed)
    chunk = bytes([method << 2]) + alpha_filters.apply_filter(method, plane, w, h)
    made[name] = write_webp(mode_bins_frame(w, h), w, h, chunk)
    check_mode_bins(name, made[name])
    lines.append('%s | B_PRED, sixteen B_HU_PRED, TM_PRED chroma %dx%d | - | '
                 'written by the bool encoder, four segments, every MB skipped, alpha method %d %s seed %d | 0 | 0'
                 % (name, w, h, method, kind, seed))

    rate_lines = []
    for name, w, h, filter_level, q_index, kind, alpha_kind, seed in RATE_CASES:
        plans = rate_plans(kind, ((w + 15) >> 4) * ((h + 15) >> 4), random.Random(seed))
        frame, bins = token_frame(w, h, filter_level, q_index, plans)
        made[name] = write_webp(frame, w, h, bytes([0]) + alpha_plane(alpha_kind, w, h, seed))
        check_token_frame(name, made[name], plans, bins)
        print('%s: %.1f token bins an MB in the bin_rate window' % (name, window_bins(bins, (w + 15) >> 4)))
        rate_lines.append('%s | %s %dx%d seed %d | - | written by the bool encoder, four partitions, filter level %d, '
                          'quantiser %d, alpha method 0 %s seed %d | 0 | 0'
                          % (name, RATE_CONTENT[kind], w, h, seed, filter_level, q_index, alpha_kind, seed))

    for name, source, description, error, warning in PATCHED_CASES:
        made[name] = patch(made[source], name)
        lines.append('%s | from %s | - | %s | %d | %d' % (name, source, description, error, warning))
    lines += short_lines + token_lines + rate_lines

    for name, source, size, error, warning in FIRST_SIZE_CASES:
        made[name] = set_first_size(made[source], size)
        lines.append('%s | from %s | - | first partition size set to %d in the frame tag | %d | %d'
                     % (name, source, size, error, warning))

    for name, data in made.items():
        with open(os.path.join(args.out, name + '.webp'), 'wb') as handle:
            handle.write(data)
    with open(os.path.join(args.out, 'cases.txt'), 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print('%d cases written to %s' % (len(made), args.out))


if __name__ == '__main__':
    main()
