#!/usr/bin/env python3
"""Write a mode partition for the mode parser bench and its records from the reference model."""

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, ROOT)

from model import vp8_tables as T  # noqa: E402
from model.bool_decoder import BoolDecoder  # noqa: E402
from model.bool_encoder import BoolEncoder  # noqa: E402
from model.vp8_decoder import IMPLIED_BMODE, FrameHeader, MbInfo, decode_mb_modes  # noqa: E402


def tree_path(tree, value, index=0):
    """(node index, bin) pairs from the root of a tree to the leaf of value."""
    for bit in (0, 1):
        entry = tree[index + bit]
        if entry <= 0:
            if -entry == value:
                return [(index, bit)]
        else:
            rest = tree_path(tree, value, entry)
            if rest is not None:
                return [(index, bit)] + rest
    return None


def write_tree(encoder, tree, probs, value):
    path = tree_path(tree, value)
    for index, bit in path:
        encoder.write_bool(probs[index >> 1], bit)
    return len(path)


def mode_word(mb):
    """mb_mode_t packed as in harissa_pkg."""
    bmodes = 0
    for b in range(16):
        bmodes |= mb.bmodes[b] << (4 * b)
    word = mb.mb_x
    word = (word << 10) | mb.mb_y
    word = (word << 2) | mb.segment
    word = (word << 1) | mb.skip
    word = (word << 3) | mb.ymode
    word = (word << 64) | bmodes
    word = (word << 2) | mb.uvmode
    return word


def choose_hu(rng, mb):
    mb.segment = rng.randrange(4)
    mb.skip = rng.randrange(2)
    mb.ymode = T.B_PRED
    mb.bmodes = [T.B_HU_PRED] * 16
    mb.uvmode = T.TM_PRED


def choose_random(rng, mb):
    mb.segment = rng.randrange(4)
    mb.skip = rng.randrange(2)
    mb.ymode = rng.choice([T.DC_PRED, T.V_PRED, T.H_PRED, T.TM_PRED, T.B_PRED, T.B_PRED])
    if mb.ymode == T.B_PRED:
        mb.bmodes = [rng.randrange(10) for _ in range(16)]
    else:
        mb.bmodes = [IMPLIED_BMODE[mb.ymode]] * 16
    mb.uvmode = rng.randrange(4)


def random_prob(rng):
    return rng.choice([0, 1, 255, rng.randrange(256), rng.randrange(256)])


def make_case(section, cols, rows, seed):
    """Encode the modes of cols x rows MBs; return header, partition bytes, bins per MB and the intended MBs."""
    rng = random.Random(seed)
    header = FrameHeader()
    header.width = 16 * cols
    header.height = 16 * rows
    if section == 'hu':
        header.update_map = True
        header.segment_probs = [rng.randrange(1, 256) for _ in range(3)]
        header.skip_enabled = True
        header.skip_prob = rng.randrange(1, 256)
        choose = choose_hu
    else:
        header.update_map = rng.randrange(2) == 1
        header.segment_probs = [random_prob(rng) for _ in range(3)]
        header.skip_enabled = rng.randrange(2) == 1
        header.skip_prob = random_prob(rng)
        choose = choose_random

    encoder = BoolEncoder()
    intended = []
    bins = []
    above = [[T.B_DC_PRED] * 4 for _ in range(cols)]
    for mb_y in range(rows):
        left = [T.B_DC_PRED] * 4
        for mb_x in range(cols):
            mb = MbInfo(mb_x, mb_y)
            choose(rng, mb)
            if not header.update_map:
                mb.segment = 0
            if not header.skip_enabled:
                mb.skip = 0
            count = 0
            if header.update_map:
                count += write_tree(encoder, T.MB_SEGMENT_TREE, header.segment_probs, mb.segment)
            if header.skip_enabled:
                encoder.write_bool(header.skip_prob, mb.skip)
                count += 1
            count += write_tree(encoder, T.KF_YMODE_TREE, T.KF_YMODE_PROBS, mb.ymode)
            if mb.ymode == T.B_PRED:
                for b in range(16):
                    above_mode = above[mb_x][b & 3] if b < 4 else mb.bmodes[b - 4]
                    left_mode = left[b >> 2] if (b & 3) == 0 else mb.bmodes[b - 1]
                    count += write_tree(encoder, T.BMODE_TREE, T.KF_BMODE_PROBS[above_mode][left_mode],
                                        mb.bmodes[b])
            for i in range(4):
                above[mb_x][i] = mb.bmodes[12 + i]
                left[i] = mb.bmodes[4 * i + 3]
            count += write_tree(encoder, T.UV_MODE_TREE, T.KF_UV_MODE_PROBS, mb.uvmode)
            intended.append(mb)
            bins.append(count)
    return header, encoder.flush(), bins, intended


def reference_records(header, data):
    """MB records of the partition as the reference model decodes them."""
    decoder = BoolDecoder(data)
    records = []
    above = [[T.B_DC_PRED] * 4 for _ in range(header.mb_cols)]
    for mb_y in range(header.mb_rows):
        left = [T.B_DC_PRED] * 4
        for mb_x in range(header.mb_cols):
            mb = MbInfo(mb_x, mb_y)
            decode_mb_modes(decoder, header, mb, above[mb_x], left)
            records.append(mb)
    return records


def write_hex(path, words, digits):
    with open(path, 'w') as handle:
        for word in words:
            handle.write('%0*x\n' % (digits, word))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('section', choices=['hu', 'random'])
    parser.add_argument('cols', type=int)
    parser.add_argument('rows', type=int)
    parser.add_argument('seed', type=int)
    parser.add_argument('out')
    args = parser.parse_args()

    header, data, bins, intended = make_case(args.section, args.cols, args.rows, args.seed)
    records = reference_records(header, data)
    for mb, want in zip(records, intended):
        if mode_word(mb) != mode_word(want):
            sys.exit('encoder and reference model disagree at MB (%d, %d)' % (mb.mb_x, mb.mb_y))

    os.makedirs(args.out, exist_ok=True)
    write_hex(os.path.join(args.out, 'partition.hex'), list(data), 2)
    info = [len(data), len(records), args.cols - 1, args.rows - 1, int(header.update_map),
            header.segment_probs[0], header.segment_probs[1], header.segment_probs[2],
            int(header.skip_enabled), header.skip_prob]
    write_hex(os.path.join(args.out, 'info.hex'), info, 8)
    write_hex(os.path.join(args.out, 'modes.hex'), [mode_word(mb) for mb in records], 23)
    print('%s %dx%d: %d MBs, %d to %d bins per MB, %.1f bits per MB' % (
        args.section, args.cols, args.rows, len(records), min(bins), max(bins),
        8.0 * len(data) / len(records)))


if __name__ == '__main__':
    main()
