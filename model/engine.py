"""Expected pixel stream, frame done status and requests of the engine for one frame."""

import argparse
import sys

from . import alpha as alpha_filters
from .vp8_decoder import decode_frame, DecodeError, ERR_NONE
from .webp_container import read_webp, alpha_header

# compressed stream data packet type
PKT_DATA = 0x02

# pixel stream packet types and tuser bits
PKT_PIX_Y = 0x10
PKT_PIX_UV = 0x11
PKT_PIX_A = 0x12
PKT_REQUEST = 0x20
PKT_FRAME_DONE = 0x21
TUSER_HEADER = 0x1
TUSER_STATUS = 0x2

REQUEST_BYTES = 64


class Beat:
    """One beat of the pixel stream."""

    def __init__(self, tdata, tkeep, tuser, tlast):
        self.tdata = tdata
        self.tkeep = tkeep
        self.tuser = tuser
        self.tlast = tlast

    def hex(self):
        """The 38-digit line of the bench vectors: {3'b000, tlast, tuser, tkeep, tdata}."""
        word = (self.tlast << 148) | (self.tuser << 144) | (self.tkeep << 128) | self.tdata
        return '%038x' % word


class EngineResult:
    """Pixel packet beats and frame done fields of one frame."""

    def __init__(self):
        self.beats = []
        self.error = ERR_NONE
        self.warning = False
        self.mb_count = 0
        self.frame = None
        self.alpha_plane = None


def _pack(values):
    word = 0
    for i, value in enumerate(values):
        word |= (value & 255) << (8 * i)
    return word


def _header_beat(packet_type, x, y, rows):
    tdata = packet_type | (x << 16) | (y << 32) | (rows << 48)
    return Beat(tdata, 0xFFFF, TUSER_HEADER, 0)


def _packet(packet_type, x, y, rows, keep):
    """Header beat and row beats of one pixel packet; rows is a list of 16-byte rows."""
    if not rows:
        return []
    beats = [_header_beat(packet_type, x, y, len(rows))]
    for i, row in enumerate(rows):
        beats.append(Beat(_pack(row), keep, 0, 1 if i == len(rows) - 1 else 0))
    return beats


def _keep_mask(first_column, width):
    mask = 0
    for i in range(16):
        if first_column + i < width:
            mask |= 1 << i
    return mask


def _chroma_keep_mask(first_column, chroma_width):
    mask = 0
    for i in range(8):
        if first_column + i < chroma_width:
            mask |= (1 << i) | (1 << (8 + i))
    return mask


def mb_packets(frame, mb_x, mb_y, luma_rows, chroma_rows):
    """Luma then chroma packet of the given MB rows, clipped to the image height."""
    width = frame.width
    height = frame.height
    chroma_width = (width + 1) >> 1
    chroma_height = (height + 1) >> 1

    luma = []
    first_luma = None
    for r in luma_rows:
        y = 16 * mb_y + r
        if y < height:
            if first_luma is None:
                first_luma = y
            start = y * frame.y_stride + 16 * mb_x
            luma.append(frame.y[start:start + 16])

    chroma = []
    first_chroma = None
    for r in chroma_rows:
        y = 8 * mb_y + r
        if y < chroma_height:
            if first_chroma is None:
                first_chroma = y
            start = y * frame.uv_stride + 8 * mb_x
            chroma.append(bytes(frame.u[start:start + 8]) + bytes(frame.v[start:start + 8]))

    beats = _packet(PKT_PIX_Y, 16 * mb_x, first_luma, luma, _keep_mask(16 * mb_x, width))
    beats += _packet(PKT_PIX_UV, 8 * mb_x, first_chroma, chroma,
                     _chroma_keep_mask(8 * mb_x, chroma_width))
    return beats


def alpha_packet(frame, plane, mb_x, mb_y):
    """Alpha packet of one MB from the unfiltered, MB-padded alpha plane."""
    stride = 16 * frame.mb_cols
    rows = []
    for r in range(16):
        y = 16 * mb_y + r
        if y < frame.height:
            start = y * stride + 16 * mb_x
            rows.append(plane[start:start + 16])
    return _packet(PKT_PIX_A, 16 * mb_x, 16 * mb_y, rows, _keep_mask(16 * mb_x, frame.width))


def stream_order_to_plane(stream_bytes, mb_cols, mb_rows):
    """Rearrange alpha bytes from stream order (MB by MB) to a raster plane padded to whole MBs."""
    stride = 16 * mb_cols
    plane = bytearray(stride * 16 * mb_rows)
    index = 0
    for mb_y in range(mb_rows):
        for mb_x in range(mb_cols):
            for r in range(16):
                start = (16 * mb_y + r) * stride + 16 * mb_x
                plane[start:start + 16] = stream_bytes[index:index + 16]
                index += 16
    return bytes(plane)


def plane_to_stream_order(plane, width, height, mb_cols, mb_rows):
    """Pad a width x height raster plane with zeros to whole MBs and put it in stream order."""
    out = bytearray()
    for mb_y in range(mb_rows):
        for mb_x in range(mb_cols):
            for r in range(16):
                y = 16 * mb_y + r
                for c in range(16):
                    x = 16 * mb_x + c
                    out.append(plane[y * width + x] if x < width and y < height else 0)
    return bytes(out)


def expected_output(frame_bytes, alpha_stream=None, alpha_method=0):
    """Run the engine model on a frame and, if given, its filtered alpha bytes in stream order."""
    result = EngineResult()
    try:
        frame = decode_frame(frame_bytes)
    except DecodeError as error:
        result.error = error.code
        return result

    result.frame = frame
    result.warning = frame.warning
    result.mb_count = frame.mb_cols * frame.mb_rows

    plane = None
    if alpha_stream is not None:
        padded = stream_order_to_plane(alpha_stream, frame.mb_cols, frame.mb_rows)
        plane = alpha_filters.unfilter(alpha_method, padded, 16 * frame.mb_cols, 16 * frame.mb_rows)
        result.alpha_plane = plane

    top_rows = (list(range(12)), list(range(4)))
    bottom_rows = (list(range(12, 16)), list(range(4, 8)))
    beats = result.beats
    last_x = frame.mb_cols - 1
    for mb_y in range(frame.mb_rows):
        for mb_x in range(frame.mb_cols):
            if mb_y > 0:
                beats += mb_packets(frame, mb_x, mb_y - 1, *bottom_rows)
            if mb_x > 0:
                beats += mb_packets(frame, mb_x - 1, mb_y, *top_rows)
            if plane is not None:
                beats += alpha_packet(frame, plane, mb_x, mb_y)
        beats += mb_packets(frame, last_x, mb_y, *top_rows)
    for mb_x in range(frame.mb_cols):
        beats += mb_packets(frame, mb_x, frame.mb_rows - 1, *bottom_rows)
    return result


def frame_done_beat(result, unknown_packets=0, cycles=0):
    """Frame done status beat; the cycle count is not predicted and is passed in."""
    tdata = PKT_FRAME_DONE | (result.error << 8) | (int(result.warning) << 16)
    tdata |= (unknown_packets & 255) << 24
    tdata |= (result.mb_count & 0xFFFFFFFF) << 32
    tdata |= (cycles & 0xFFFFFFFF) << 64
    return Beat(tdata, 0xFFFF, TUSER_HEADER | TUSER_STATUS, 1)


def request_beat(tag, offset, length, frame_number):
    """Data request status beat."""
    tdata = PKT_REQUEST | (tag << 8) | (length << 16) | ((frame_number & 255) << 24) | (offset << 32)
    return Beat(tdata, 0xFFFF, TUSER_HEADER | TUSER_STATUS, 1)


def answer_header(request):
    """Header beat of the data packet that answers a request beat: bits [63:8] are copied."""
    return (request.tdata & 0xFFFFFFFFFFFFFF00) | PKT_DATA


def request_sequence(frame_bytes, frame_number=0):
    """Request beats of a simple policy in MB order, for information only."""
    # The mode parser reads the header and first partition 64 bytes at a time.
    # The token decoder asks for its row's partition at each row start, on
    # buffer (row mod 2), and refills 64 bytes at a time as it consumes them.
    frame = decode_frame(frame_bytes)
    header = frame.header
    requests = []
    header_end = 10 + header.first_size + 3 * (header.num_parts - 1)
    mode_requested = [0]
    part_requested = list(header.part_offsets)
    part_end = [o + s for o, s in zip(header.part_offsets, header.part_sizes)]

    def need_mode(upto):
        upto = min(upto, header_end)
        while mode_requested[0] < upto:
            length = min(REQUEST_BYTES, header_end - mode_requested[0])
            requests.append(request_beat(0, mode_requested[0], length, frame_number))
            mode_requested[0] += length

    def need_tokens(part, tag, upto):
        upto = min(upto, part_end[part])
        while part_requested[part] < upto:
            length = min(REQUEST_BYTES, part_end[part] - part_requested[part])
            requests.append(request_beat(tag, part_requested[part], length, frame_number))
            part_requested[part] += length

    need_mode(1)
    for mb_y in range(frame.mb_rows):
        part = mb_y % header.num_parts
        tag = 1 + (mb_y & 1)
        need_tokens(part, tag, part_requested[part] + 1)
        for mb_x in range(frame.mb_cols):
            mb = frame.mb(mb_x, mb_y)
            need_mode(mb.mode_end)
            need_tokens(part, tag, mb.token_end)
    return requests


def main():
    parser = argparse.ArgumentParser(description='Print the engine model outputs of a WebP file.')
    parser.add_argument('webp')
    parser.add_argument('--requests', action='store_true', help='print the request sequence')
    parser.add_argument('--frame-number', type=int, default=0, help='frame number of the requests')
    parser.add_argument('--beats', action='store_true', help='print the pixel beats')
    args = parser.parse_args()

    frame_bytes, alpha_chunk = read_webp(open(args.webp, 'rb').read())
    if args.requests:
        for request in request_sequence(frame_bytes, args.frame_number):
            print('%s answer %016x' % (request.hex(), answer_header(request)))
    if args.beats:
        alpha_stream = None
        method = 0
        if alpha_chunk is not None:
            frame = decode_frame(frame_bytes)
            compression, method, _ = alpha_header(alpha_chunk)
            if compression != 0:
                print('alpha is compressed, which the model cannot read', file=sys.stderr)
                return 1
            alpha_stream = plane_to_stream_order(alpha_chunk[1:], frame.width, frame.height,
                                                 frame.mb_cols, frame.mb_rows)
        result = expected_output(frame_bytes, alpha_stream, method)
        for beat in result.beats:
            print(beat.hex())
        print('error %d warning %d mbs %d' % (result.error, result.warning, result.mb_count))
    return 0


if __name__ == '__main__':
    sys.exit(main())
