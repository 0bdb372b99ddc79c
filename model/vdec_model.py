# ============================================================================
# vdec_model.py : reference model of the cluster's decoding
# ============================================================================

from dataclasses import dataclass, field

MASK64 = (1 << 64) - 1
LANES = 4
BEAT_BYTES = 64
ROW_VALUES = 8
MAX_VARINT_BYTES = 10

KIND_INT64 = 0
KIND_SINT64 = 1
KIND_DELTA = 2
KIND_FIXED = 3


# ----------------------------------------------------------------------------
# Encoding helpers
# ----------------------------------------------------------------------------

def varint(value, length=None):
    """Bytes of an unsigned varint, padded with continuation groups to length."""
    value &= MASK64
    out = []
    while True:
        group = value & 0x7F
        value >>= 7
        if value:
            out.append(group | 0x80)
        else:
            out.append(group)
            break
    if length is not None:
        if length < len(out):
            raise ValueError("value needs %d bytes, not %d" % (len(out), length))
        # Zero groups keep the value: the last byte moves up and gets a continuation bit.
        while len(out) < length:
            out[-1] |= 0x80
            out.append(0x00)
    return bytes(out)


def zigzag_encode(value):
    value &= MASK64
    signed = value - (1 << 64) if value >> 63 else value
    return ((signed << 1) ^ (signed >> 63)) & MASK64


def zigzag_decode(value):
    value &= MASK64
    return ((value >> 1) ^ (-(value & 1))) & MASK64


def delta_encode(values, base=0):
    """Zigzag varints of the differences, and the final base."""
    out = bytearray()
    for value in values:
        out += varint(zigzag_encode((value - base) & MASK64))
        base = value & MASK64
    return bytes(out), base


def fixed(values, width):
    out = bytearray()
    for value in values:
        out += (value & ((1 << (8 * width)) - 1)).to_bytes(width, "little")
    return bytes(out)


def descriptor(byte_length, kind, restart, final, tensor, fixed_width=0):
    return ((byte_length & 0xFFFF)
            | (kind & 3) << 16
            | int(bool(restart)) << 18
            | int(bool(final)) << 19
            | (fixed_width & 1) << 20
            | (tensor & 0xFFFF) << 32)


def decode_descriptor(word):
    return {
        "byte_length": word & 0xFFFF,
        "kind": (word >> 16) & 3,
        "restart": (word >> 18) & 1,
        "final": (word >> 19) & 1,
        "fixed_width": (word >> 20) & 1,
        "tensor": (word >> 32) & 0xFFFF,
    }


# ----------------------------------------------------------------------------
# Input framing
# ----------------------------------------------------------------------------

@dataclass
class Beat:
    data: bytes
    keep: int
    dest: int
    user: int
    last: bool

    @property
    def has_descriptor(self):
        return bool(self.user >> 64 & 1)

    @property
    def descriptor(self):
        return self.user & MASK64

    def valid_bytes(self):
        count = 0
        while count < BEAT_BYTES and self.keep >> count & 1:
            count += 1
        return self.data[:count]


def frame_segment(lane, payload, desc):
    """Cut one segment into 64-byte beats: descriptor on the first, tlast on the last."""
    if not payload:
        raise ValueError("a segment holds at least one byte")
    beats = []
    for start in range(0, len(payload), BEAT_BYTES):
        chunk = payload[start:start + BEAT_BYTES]
        first = start == 0
        beats.append(Beat(
            data=chunk + bytes(BEAT_BYTES - len(chunk)),
            keep=(1 << len(chunk)) - 1,
            dest=lane,
            user=(1 << 64 | desc) if first else 0,
            last=start + BEAT_BYTES >= len(payload),
        ))
    return beats


def frame_list(lane, payload, cuts, kind, tensor, fixed_width=0):
    """Segments of one list, cut at the given byte offsets."""
    bounds = [0] + sorted(cuts) + [len(payload)]
    beats = []
    for index in range(len(bounds) - 1):
        piece = payload[bounds[index]:bounds[index + 1]]
        desc = descriptor(len(piece), kind, index == 0, index == len(bounds) - 2,
                          tensor, fixed_width)
        beats += frame_segment(lane, piece, desc)
    return beats


def interleave(streams):
    """Round-robin merge of per-lane beat lists, keeping each lane's order."""
    merged = []
    position = [0] * len(streams)
    while any(position[k] < len(streams[k]) for k in range(len(streams))):
        for k in range(len(streams)):
            if position[k] < len(streams[k]):
                merged.append(streams[k][position[k]])
                position[k] += 1
    return merged


# ----------------------------------------------------------------------------
# Decoder
# ----------------------------------------------------------------------------

@dataclass
class Row:
    lane: int
    tensor: int
    number: int
    values: list
    last: bool

    @property
    def keep(self):
        return (1 << (8 * len(self.values))) - 1


@dataclass
class LaneState:
    dropping: bool = True
    in_list: bool = False
    in_segment: bool = False
    tensor: int = 0
    kind: int = 0
    fixed_width: int = 0
    final: bool = False
    byte_length: int = 0
    segment_bytes: int = 0
    segment_data: bytearray = field(default_factory=bytearray)
    base: int = 0
    varint_length: int = 0
    varint_value: int = 0
    list_values: list = field(default_factory=list)
    values: int = 0
    errors: int = 0
    drops: int = 0
    segment_counts: list = field(default_factory=list)
    segment_values: int = 0


class Decoder:
    """Expected rows and counts of the cluster for a stream of input beats."""

    def __init__(self, limit=10):
        self.set_limit(limit)
        self.lanes = [LaneState() for _ in range(LANES)]
        self.rows = []
        self.stalls = 0

    def set_limit(self, limit):
        limit &= 0xF
        self.limit = limit if 1 <= limit <= MAX_VARINT_BYTES else MAX_VARINT_BYTES

    def reset(self):
        self.lanes = [LaneState() for _ in range(LANES)]
        self.stalls = 0

    def output_cycle(self, valid, ready):
        """One clk edge of the output port: a row waiting counts a stall."""
        if valid and not ready:
            self.stalls = min(self.stalls + 1, 0xFFFF)

    def run(self, beats):
        for beat in beats:
            self.feed(beat)
        return self.rows

    def feed(self, beat):
        lane = self.lanes[beat.dest]
        if beat.has_descriptor:
            desc = decode_descriptor(beat.descriptor)
            if lane.dropping and not desc["restart"]:
                lane.drops += 1
                return
            lane.dropping = False
            self._start_segment(lane, desc)
        elif lane.dropping:
            lane.drops += 1
            return
        elif not lane.in_segment:
            raise ValueError("lane %d: beat without a descriptor outside a segment" % beat.dest)
        elif beat.keep != (1 << BEAT_BYTES) - 1 and not beat.last:
            raise ValueError("lane %d: partial beat before the segment's end" % beat.dest)
        payload = beat.valid_bytes()
        lane.segment_bytes += len(payload)
        if lane.kind == KIND_FIXED:
            lane.segment_data += payload
        else:
            for byte in payload:
                self._varint_byte(lane, byte)
        if beat.last:
            self._end_segment(beat.dest, lane)

    def _start_segment(self, lane, desc):
        if desc["restart"]:
            if lane.in_list and lane.varint_length:
                raise ValueError("restart while a varint of the list is open")
            lane.in_list = True
            lane.tensor = desc["tensor"]
            lane.base = 0
            lane.list_values = []
            lane.varint_length = 0
            lane.varint_value = 0
        elif not lane.in_list:
            raise ValueError("continuation segment without an open list")
        lane.in_segment = True
        lane.kind = desc["kind"]
        lane.fixed_width = desc["fixed_width"]
        lane.final = bool(desc["final"])
        lane.byte_length = desc["byte_length"]
        lane.segment_bytes = 0
        lane.segment_data = bytearray()
        lane.segment_values = 0

    def _write(self, lane, value):
        lane.list_values.append(value & MASK64)
        lane.values = (lane.values + 1) & 0xFFFF
        lane.segment_values += 1

    def _error(self, lane):
        lane.errors = min(lane.errors + 1, 0xFFFF)

    def _varint_byte(self, lane, byte):
        if lane.varint_length < MAX_VARINT_BYTES:
            lane.varint_value |= (byte & 0x7F) << (7 * lane.varint_length)
        lane.varint_length += 1
        if byte & 0x80:
            return
        length = lane.varint_length
        value = lane.varint_value & MASK64
        lane.varint_length = 0
        lane.varint_value = 0
        if length > self.limit:
            self._error(lane)
            return
        if lane.kind == KIND_SINT64:
            value = zigzag_decode(value)
        elif lane.kind == KIND_DELTA:
            lane.base = (lane.base + zigzag_decode(value)) & MASK64
            value = lane.base
        self._write(lane, value)

    def _end_segment(self, lane_number, lane):
        if lane.kind == KIND_FIXED:
            width = 4 if lane.fixed_width else 8
            data = bytes(lane.segment_data)
            whole = len(data) - len(data) % width
            for start in range(0, whole, width):
                self._write(lane, int.from_bytes(data[start:start + width], "little"))
            if whole != len(data):
                self._error(lane)
        if lane.segment_bytes != lane.byte_length:
            self._error(lane)
        lane.segment_counts.append(lane.segment_values)
        lane.in_segment = False
        if not lane.final:
            return
        # A varint that the final segment cuts off counts one error, whether
        # or not it has already run past LIMIT: the length error is counted
        # only at a terminator, which never comes.
        if lane.varint_length:
            self._error(lane)
            lane.varint_length = 0
            lane.varint_value = 0
        self.rows += list_rows(lane_number, lane.tensor, lane.list_values)
        lane.in_list = False
        lane.list_values = []

    def status(self):
        return {
            "values": [lane.values for lane in self.lanes],
            "errors": [lane.errors for lane in self.lanes],
            "drops": [lane.drops for lane in self.lanes],
            "stalls": self.stalls,
        }


def list_rows(lane, tensor, values):
    if not values:
        return [Row(lane, tensor, 0, [], True)]
    rows = []
    for start in range(0, len(values), ROW_VALUES):
        chunk = values[start:start + ROW_VALUES]
        rows.append(Row(lane, tensor, (start // ROW_VALUES) & 0xFFFF, list(chunk),
                        start + ROW_VALUES >= len(values)))
    return rows


def decode(beats, limit=10):
    decoder = Decoder(limit)
    decoder.run(beats)
    return decoder
