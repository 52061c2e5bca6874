#!/usr/bin/env python3
"""Check the reference model against dwebp on every case of tests/cases."""

import argparse
import os
import shutil
import subprocess
import sys
import tempfile
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import engine  # noqa: E402
from model import vp8_decoder  # noqa: E402
from model.vp8_decoder import decode_frame, DecodeError  # noqa: E402
from model.webp_container import read_webp, alpha_header  # noqa: E402

CASES_DIR = os.path.join(ROOT, 'tests', 'cases')


def read_cases(path):
    cases = []
    for line in open(path):
        if line.startswith('#') or not line.strip():
            continue
        fields = [field.strip() for field in line.split('|')]
        cases.append((fields[0], int(fields[4]), int(fields[5])))
    return cases


def planes_from_beats(result):
    """Rebuild the cropped Y, U, V and alpha planes from the pixel beats."""
    frame = result.frame
    width = frame.width
    height = frame.height
    chroma_width = (width + 1) >> 1
    chroma_height = (height + 1) >> 1
    y_plane = bytearray(width * height)
    u_plane = bytearray(chroma_width * chroma_height)
    v_plane = bytearray(chroma_width * chroma_height)
    a_plane = bytearray(width * height)
    written = {}
    packet = None
    row = 0
    for beat in result.beats:
        if beat.tuser & engine.TUSER_HEADER:
            packet = (beat.tdata & 255, (beat.tdata >> 16) & 0xFFFF, (beat.tdata >> 32) & 0xFFFF)
            row = 0
            continue
        kind, x0, y0 = packet
        data = beat.tdata.to_bytes(16, 'little')
        for i in range(16):
            if not (beat.tkeep >> i) & 1:
                continue
            if kind == engine.PKT_PIX_UV:
                plane = u_plane if i < 8 else v_plane
                index = (y0 + row) * chroma_width + x0 + (i & 7)
            else:
                plane = y_plane if kind == engine.PKT_PIX_Y else a_plane
                index = (y0 + row) * width + x0 + i
            key = (kind, i >= 8 and kind == engine.PKT_PIX_UV, index)
            written[key] = written.get(key, 0) + 1
            plane[index] = data[i]
        row += 1
    twice = sum(1 for count in written.values() if count > 1)
    return bytes(y_plane), bytes(u_plane), bytes(v_plane), bytes(a_plane), len(written), twice


def check_case(name, expected_error, expected_warning, work):
    """Return (passed, text) for one case."""
    path = os.path.join(CASES_DIR, name + '.webp')
    data = open(path, 'rb').read()
    frame_bytes, alpha_chunk = read_webp(data)

    dwebp_yuv = os.path.join(work, name + '.yuv')
    dwebp_run = subprocess.run(['dwebp', '-quiet', '-nodither', path, '-yuv', '-o', dwebp_yuv],
                               capture_output=True)
    dwebp_ok = dwebp_run.returncode == 0

    if expected_error:
        try:
            decode_frame(frame_bytes)
            return False, 'model accepted the frame, expected error %d' % expected_error
        except DecodeError as error:
            if error.code != expected_error:
                return False, 'model error %d, expected %d' % (error.code, expected_error)
        return True, 'error %d (dwebp %s)' % (expected_error, 'decodes it' if dwebp_ok else 'rejects it')

    frame = decode_frame(frame_bytes, keep_traces=True)
    if frame.warning != bool(expected_warning):
        return False, 'model warning %d, expected %d' % (frame.warning, expected_warning)
    if not dwebp_ok:
        if expected_warning:
            return True, 'warning set, dwebp rejects the frame so no pixel compare'
        return False, 'dwebp failed: %s' % dwebp_run.stderr.decode().strip()
    y_plane, u_plane, v_plane = frame.cropped_planes()
    reference = open(dwebp_yuv, 'rb').read()
    if FAULT == 'expected':
        reference = bytes([reference[0] ^ 1]) + reference[1:]
    # dwebp appends the alpha plane after V
    reference_alpha = reference[len(y_plane) + 2 * len(u_plane):]
    reference = reference[:len(y_plane) + 2 * len(u_plane)]
    if y_plane + u_plane + v_plane != reference:
        model = y_plane + u_plane + v_plane
        first = next(i for i in range(min(len(model), len(reference))) if model[i] != reference[i])
        return False, 'YUV mismatch, first differing byte %d of %d' % (first, len(reference))

    alpha_stream = None
    method = 0
    if alpha_chunk is not None:
        compression, method, _ = alpha_header(alpha_chunk)
        if compression != 0:
            return False, 'alpha chunk is compressed, the model reads raw alpha only'
        alpha_stream = engine.plane_to_stream_order(alpha_chunk[1:], frame.width, frame.height,
                                                    frame.mb_cols, frame.mb_rows)
    result = engine.expected_output(frame_bytes, alpha_stream, method)

    # every pixel must reach the stream exactly once
    beat_y, beat_u, beat_v, beat_a, count, twice = planes_from_beats(result)
    chroma_count = 2 * len(u_plane)
    expected_count = len(y_plane) + chroma_count + (len(y_plane) if alpha_chunk else 0)
    if (beat_y, beat_u, beat_v) != (y_plane, u_plane, v_plane) or count != expected_count or twice:
        return False, 'pixel packets do not cover the image exactly once'

    notes = []
    if alpha_chunk is not None:
        if beat_a != reference_alpha:
            return False, 'alpha mismatch (method %d)' % method
        notes.append('alpha method %d' % method)

    header = frame.header
    notes.insert(0, '%dx%d, %d MBs, %d partitions, %s filter level %d sharpness %d, up to %d mode bins an MB'
                 % (frame.width, frame.height, frame.mb_cols * frame.mb_rows, header.num_parts,
                    'simple' if header.filter_simple else 'normal', header.filter_level,
                    header.sharpness, max(mb.mode_bins for mb in frame.mbs)))
    if frame.warning:
        notes.append('warning set')
    return True, ', '.join(notes)


FAULT = None


def main():
    global FAULT
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--fault', choices=['hev', 'expected'],
                        help='break the model (hev threshold one higher) or the expected YUV on purpose')
    parser.add_argument('cases', nargs='*', help='case names (default: all of cases.txt)')
    args = parser.parse_args()
    FAULT = args.fault

    if FAULT == 'hev':
        original = vp8_decoder.filter_strength

        def raised_hev(level, sharpness):
            interior, hev_threshold = original(level, sharpness)
            return interior, hev_threshold + 1
        vp8_decoder.filter_strength = raised_hev

    for tool in ('dwebp', 'cwebp'):
        if shutil.which(tool) is None:
            print('model_check: %s not found (Debian package webp)' % tool)
            return 2

    cases = read_cases(os.path.join(CASES_DIR, 'cases.txt'))
    if args.cases:
        cases = [case for case in cases if case[0] in args.cases]
    failed = 0
    start = time.time()
    with tempfile.TemporaryDirectory() as work:
        for name, expected_error, expected_warning in cases:
            try:
                ok, text = check_case(name, expected_error, expected_warning, work)
            except Exception as error:
                ok, text = False, 'exception: %r' % error
            failed += 0 if ok else 1
            print('%s %-26s %s' % ('PASS' if ok else 'FAIL', name, text))
    print('model_check: %d cases, %d passed, %d failed (%.1f s)'
          % (len(cases), len(cases) - failed, failed, time.time() - start))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
