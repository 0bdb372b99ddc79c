# ============================================================================
# test_vdec_model.py : hand-worked checks of the reference model
# ============================================================================

import pytest

from vdec_model import (KIND_DELTA, KIND_FIXED, KIND_INT64, KIND_SINT64, MASK64,
                        Decoder, decode, descriptor, fixed, frame_list, frame_segment,
                        varint, zigzag_decode, zigzag_encode)


# ----------------------------------------------------------------------------
# Encoding
# ----------------------------------------------------------------------------

def test_varint_bytes():
    assert varint(0) == b"\x00"
    assert varint(1) == b"\x01"
    assert varint(150) == b"\x96\x01"
    assert varint(300, 3) == b"\xac\x82\x00"
    assert varint(MASK64) == b"\xff" * 9 + b"\x01"
    with pytest.raises(ValueError):
        varint(1 << 14, 2)


def test_zigzag():
    assert [zigzag_encode(v & MASK64) for v in (0, -1, 1, -2, 2)] == [0, 1, 2, 3, 4]
    assert zigzag_decode(3) == MASK64 - 1
    assert zigzag_decode(0xFFFFFFFFFFFFFFFE) == 0x7FFFFFFFFFFFFFFF


def test_descriptor_fields():
    word = descriptor(0x1234, KIND_FIXED, 1, 0, 0xBEEF, 1)
    assert word == 0x0000_BEEF_0017_1234


# ----------------------------------------------------------------------------
# Decoding
# ----------------------------------------------------------------------------

def one_list(payload, kind, cuts=(), tensor=7, limit=10, fixed_width=0):
    beats = frame_list(2, payload, list(cuts), kind, tensor, fixed_width)
    return decode(beats, limit)


def test_int64_row_and_keep():
    # 150, 1, 300: three values, one partial row
    result = one_list(b"\x96\x01\x01\xac\x02", KIND_INT64)
    row, = result.rows
    assert (row.lane, row.tensor, row.number, row.last) == (2, 7, 0, True)
    assert row.values == [150, 1, 300]
    assert row.keep == 0xFFFFFF
    assert result.status()["values"] == [0, 0, 3, 0]


def test_sint64():
    result = one_list(b"\x03\x04\x01", KIND_SINT64)
    assert result.rows[0].values == [MASK64 - 1, 2, MASK64]


def test_delta_carries_base_across_segments():
    # deltas +5, -2, +10 give 5, 3, 13, the third in a second segment
    result = one_list(b"\x0a\x03\x14", KIND_DELTA, cuts=[2])
    assert result.rows[0].values == [5, 3, 13]


def test_fixed_four_and_trailing_bytes():
    payload = fixed([1, 0xFFFFFFFF], 4) + b"\xaa"
    result = one_list(payload, KIND_FIXED, fixed_width=1)
    assert result.rows[0].values == [1, 0xFFFFFFFF]
    assert result.status()["errors"][2] == 1


def test_rows_of_nine_and_of_eight():
    nine = one_list(bytes(range(9)), KIND_INT64)
    assert [(r.number, len(r.values), r.last) for r in nine.rows] == [(0, 8, False), (1, 1, True)]
    eight = one_list(bytes(range(8)), KIND_INT64)
    assert [(r.number, r.last, r.keep) for r in eight.rows] == [(0, True, MASK64)]


def test_empty_list_row():
    # one malformed varint of 11 bytes and nothing else
    result = one_list(b"\x80" * 10 + b"\x00", KIND_INT64)
    row, = result.rows
    assert (row.values, row.keep, row.last, row.number) == ([], 0, True, 0)
    assert result.status()["errors"][2] == 1


def test_limit_and_ten_bytes():
    payload = varint(1, 10) + varint(2, 4) + varint(3)
    assert one_list(payload, KIND_INT64).rows[0].values == [1, 2, 3]
    low = one_list(payload, KIND_INT64, limit=3)
    assert low.rows[0].values == [3]
    assert low.status()["errors"][2] == 2
    # 0 and values above 10 act as 10
    assert one_list(payload, KIND_INT64, limit=0).rows[0].values == [1, 2, 3]
    assert one_list(payload, KIND_INT64, limit=15).rows[0].values == [1, 2, 3]


def test_bits_above_63_dropped():
    result = one_list(b"\xff" * 9 + b"\x7f", KIND_INT64)
    assert result.rows[0].values == [MASK64]


def test_carry_across_beat_and_segment():
    payload = bytes(60) + varint(1 << 60) + varint(5)
    result = one_list(payload, KIND_INT64, cuts=[63])
    assert result.rows[-1].values[-2:] == [1 << 60, 5]
    assert len(result.lanes[2].segment_counts) == 2
    assert result.lanes[2].segment_counts == [60, 2]


def test_final_segment_ends_inside_varint():
    result = one_list(b"\x05\x81", KIND_INT64)
    assert result.rows[0].values == [5]
    assert result.status()["errors"][2] == 1


def test_length_mismatch_counted_once():
    beats = frame_segment(1, b"\x01\x02\x03", descriptor(5, KIND_INT64, 1, 1, 3))
    result = decode(beats)
    assert result.rows[0].values == [1, 2, 3]
    assert result.status()["errors"][1] == 1


def test_drop_until_restart():
    stray = frame_segment(0, b"\x01", descriptor(1, KIND_INT64, 0, 1, 9))
    good = frame_segment(0, b"\x02", descriptor(1, KIND_INT64, 1, 1, 9))
    result = decode(stray + good)
    assert [r.values for r in result.rows] == [[2]]
    assert result.status()["drops"][0] == 1


def test_cut_varint_counts_one_error():
    # at LIMIT 4: twelve continuation bytes, then six more in the final segment
    payload = b"\x05" + b"\x80" * 12
    result = one_list(payload, KIND_INT64, limit=4)
    assert result.rows[0].values == [5]
    assert result.status()["errors"][2] == 1
    result = one_list(b"\x05" + b"\x80" * 8 + b"\x81" * 6, KIND_INT64, cuts=[9], limit=4)
    assert result.status()["errors"][2] == 1
    # a terminated overlong varint before the cut one adds its own error
    result = one_list(b"\xff" * 6 + b"\x01" + b"\x80" * 3, KIND_INT64, limit=4)
    assert (result.rows[0].values, result.status()["errors"][2]) == ([], 2)


def test_stalls_hold_and_reset():
    decoder = Decoder()
    for cycle in range(65534):
        decoder.output_cycle(True, False)
    assert decoder.status()["stalls"] == 65534
    decoder.output_cycle(True, False)
    assert decoder.status()["stalls"] == 65535
    for cycle in range(5000):
        decoder.output_cycle(True, False)
    decoder.output_cycle(True, True)
    decoder.output_cycle(False, False)
    assert decoder.status()["stalls"] == 65535
    decoder.reset()
    assert decoder.status()["stalls"] == 0
    decoder.output_cycle(True, False)
    assert decoder.status()["stalls"] == 1
