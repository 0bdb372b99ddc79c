#!/usr/bin/env python3
# ============================================================================
# gen_directed.py : directed cases of the drain engine from the model
# ============================================================================

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))
sys.path.insert(0, os.path.join(HERE, ".."))

from vdec_model import KIND_DELTA, KIND_INT64, KIND_SINT64, Decoder, frame_list, interleave, varint  # noqa: E402
from gen_cases import HEADER, beat_word, row_word  # noqa: E402

rng = random.Random(20261230)


def one_byte(count):
    return b"".join(varint(rng.randrange(0, 128)) for _ in range(count))


def mixed(count):
    return b"".join(varint(rng.randrange(0, 1 << (7 * length)), length)
                    for length in (rng.randint(1, 10) for _ in range(count)))


def segments(counts, payload_of=one_byte):
    """Payload and cut offsets of segments holding the given value counts."""
    payload = b""
    cuts = []
    for count in counts:
        payload += payload_of(count)
        cuts.append(len(payload))
    return payload, cuts[:-1]


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def descriptor_rate():
    # One list of 64 one-value segments on lane 0, each segment a beat of
    # its own, so that the drain needs a new descriptor for every pair
    payload, cuts = segments([1] * 64)
    return [frame_list(0, payload, cuts, KIND_INT64, 0x0A00)]


def pad_at_five():
    # Lists whose pad falls on position 4 of a row, on every lane: as the
    # last value of a list (value 5 then lies outside the row), and before
    # a continuation segment that fills position 5. Two full rows ahead of
    # them leave a value at position 5 of both slots.
    streams = [[] for _ in range(4)]
    tensor = 0x0B00
    for lane in range(4):
        for counts in ([8], [8], [5], [1, 4], [3, 2], [5, 6], [1, 4, 3], [8, 5], [8, 5, 1], [13, 0]):
            kind = (KIND_INT64, KIND_SINT64, KIND_DELTA)[tensor % 3]
            payload, cuts = segments([count for count in counts if count], mixed)
            if counts[-1] == 0:
                payload += b"\x80" * 11 + b"\x01"
                cuts.append(len(payload) - 12)
            streams[lane] += frame_list(lane, payload, cuts, kind, tensor)
            tensor += 1
    return streams


def pad_at_seven():
    # A full row, then a pad at position 0 and one at position 7 of the
    # next row, on every lane while the output stops, so that the first
    # row still waits in its slot when the pad at position 7 is taken
    streams = [[] for _ in range(4)]
    tensor = 0x0C00
    for lane in range(4):
        for _ in range(6):
            payload, cuts = segments([8, 1, 7], mixed)
            streams[lane] += frame_list(lane, payload, cuts, KIND_INT64, tensor)
            tensor += 1
    return streams


CASES = {
    "descriptor_rate": descriptor_rate,
    "pad_at_five": pad_at_five,
    "pad_at_seven": pad_at_seven,
}


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def write(path, lines):
    with open(path, "w") as handle:
        handle.write(HEADER.replace("gen_cases.py", "directed/gen_directed.py") + "\n")
        for line in lines:
            handle.write(line + "\n")


def main():
    for name, build in CASES.items():
        beats = interleave(build())
        decoder = Decoder()
        for lane in decoder.lanes:
            lane.dropping = False
        decoder.run(beats)
        write(os.path.join(HERE, name + "_beats.hex"), [beat_word(beat) for beat in beats])
        write(os.path.join(HERE, name + "_rows.hex"), [row_word(row) for row in decoder.rows])
        print("case %-16s beats %4d rows %4d" % (name, len(beats), len(decoder.rows)))


if __name__ == "__main__":
    main()
