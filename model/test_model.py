# ============================================================================
# test_model.py : tests of the reference model
# ============================================================================

import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import rcmp_model as model

MASK = 0xFFFFFFFF
PLANE_MASK = (1 << 1024) - 1


# ----------------------------------------------------------------------------
# Independent decoder
# ----------------------------------------------------------------------------

def decode(egress):
    lines = [data for data, _ in egress]
    assert [last for _, last in egress] == [False] * (len(lines) - 1) + [True]
    value = 0
    for k, data in enumerate(lines):
        assert 0 <= data < (1 << 512)
        value |= data << (512 * k)

    base = value & MASK
    position = 32

    # header
    zero = [False] * 32
    j = 31
    while j >= 0:
        bit = (value >> position) & 1
        position += 1
        if bit:
            run = ((value >> position) & 31) + 1
            position += 5
            assert run <= j + 1
            for plane in range(j, j - run, -1):
                zero[plane] = True
            j -= run
        else:
            j -= 1

    # planes, then zero padding
    xored = [0] * 32
    for j in range(31, -1, -1):
        if not zero[j]:
            xored[j] = (value >> position) & PLANE_MASK
            assert xored[j] != 0
            position += 1024
    assert value >> position == 0
    assert len(lines) == -(-position // 512)

    planes = [0] * 32
    planes[31] = xored[31]
    for j in range(30, -1, -1):
        planes[j] = xored[j] ^ planes[j + 1]
    delta = [sum(((planes[j] >> i) & 1) << j for j in range(32)) for i in range(1024)]
    assert delta[0] == 0
    words = [base]
    for i in range(1, 1024):
        words.append((words[-1] + delta[i]) & MASK)
    return words, zero.count(True)


def page_from_deltas(base, delta):
    words = [base & MASK]
    for i in range(1, 1024):
        words.append((words[-1] + delta[i]) & MASK)
    return words


def ingest(tag, words, order=None):
    lines = model.page_lines(words)
    if order is None:
        order = range(64)
    return [(s, tag, lines[s]) for s in order]


def random_pages(seed):
    generator = random.Random(seed)
    pages = []
    pages.append([generator.getrandbits(32)] * 1024)
    pages.append([generator.getrandbits(32) for _ in range(1024)])
    pages.append([(7 + 3 * i) & MASK for i in range(1024)])
    pages.append(page_from_deltas(generator.getrandbits(32), [generator.randint(-9, 9) for _ in range(1024)]))
    sparse = [0] * 1024
    for i in generator.sample(range(1024), 12):
        sparse[i] = generator.getrandbits(20)
    pages.append(sparse)
    for plane in (0, 5, 30, 31):
        delta = []
        for _ in range(1024):
            value = generator.getrandbits(32)
            if plane == 31:
                value &= 0x7FFFFFFF
            else:
                value &= ~(1 << (plane + 1))
                value |= ((value >> plane) & 1) << (plane + 1)
            delta.append(value)
        pages.append(page_from_deltas(generator.getrandbits(32), delta))
    return pages


# ----------------------------------------------------------------------------
# Hand-worked pages
# ----------------------------------------------------------------------------

def test_constant_page():
    page = model.compress_page([0x12345678] * 1024)
    assert page.header == [1, 1, 1, 1, 1, 1]
    assert page.zero_planes == 32
    assert page.length == 38
    assert page.lines == [0x12345678 | (0x3F << 32)]
    assert page.egress() == [(0x12345678 | (0x3F << 32), True)]


def test_only_plane_zero():
    delta = [i & 1 for i in range(1024)]
    page = model.compress_page(page_from_deltas(0xCAFEF00D, delta))
    plane = int("10" * 512, 2)
    assert page.header == [1, 0, 1, 1, 1, 1, 0]
    assert page.zero_planes == 31
    assert len(page.lines) == 3
    assert page.lines[0] == (0xCAFEF00D | (0b0111101 << 32) | (plane << 39)) & model.LINE_MASK
    assert page.lines[1] == (plane >> 473) & model.LINE_MASK
    assert page.lines[2] == 0x5555555555


def test_ramp_page():
    page = model.compress_page([(5 + 3 * i) & MASK for i in range(1024)])
    assert page.header == [1, 1, 0, 1, 1, 1, 0, 1, 0, 0, 0, 0, 0]
    assert page.zero_planes == 31
    assert page.xored[1] == PLANE_MASK - 1
    assert len(page.lines) == 3


def test_no_zero_plane():
    generator = random.Random(5)
    page = model.compress_page([generator.getrandbits(32) for _ in range(1024)])
    assert page.zero_planes == 0
    assert page.header == [0] * 32
    assert len(page.lines) == 65
    assert page.length == 32 + 32 + 32 * 1024
    assert page.egress()[-1][1]


def test_header_runs():
    xored = [1] * 32
    for j in (30, 29, 28, 0):
        xored[j] = 0
    bits = model.header_bits(xored)
    assert bits == [0] + [1, 0, 1, 0, 0, 0] + [0] * 27 + [1, 0, 0, 0, 0, 0]
    assert model.header_bits([0] * 32) == [1, 1, 1, 1, 1, 1]
    assert model.header_bits([1] * 32) == [0] * 32
    alternating = [j & 1 for j in range(32)]
    assert model.header_bits(alternating) == [0, 1, 0, 0, 0, 0, 0] * 16


def test_line_counts():
    for zero_planes in range(33):
        assert model.line_count(zero_planes) == 2 * (32 - zero_planes) + 1
    assert model.line_count(0) == 65
    assert model.line_count(32) == 1


# ----------------------------------------------------------------------------
# Round trip
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("seed", [1, 2, 3])
def test_round_trip(seed):
    for words in random_pages(seed):
        page = model.compress_page(words)
        decoded, zero_planes = decode(page.egress())
        assert decoded == words
        assert zero_planes == page.zero_planes
        assert len(page.lines) == model.line_count(zero_planes)


def test_one_zero_plane_pages():
    for words in random_pages(9)[5:]:
        assert model.compress_page(words).zero_planes == 1
        assert len(model.compress_page(words).lines) == 63


# ----------------------------------------------------------------------------
# Plane store
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("lanes", [16, 8])
def test_store_mapping(lanes):
    model.check_store_mapping(lanes)


def test_store_examples():
    assert model.write_bank(0, 0) == 0
    assert model.write_bank(15, 1) == 0
    assert model.write_bank(3, 63) == 2
    assert model.write_address(2, 17) == 145
    assert model.read_slice(0, 1, 2) == 47
    assert model.read_address(3, 5, 5, 1) == 208
    assert model.write_address(1, 127, lanes=8) == 255
    assert model.rotate_lane(0x3, 1) == 0xC
    assert model.rotate_lane(0xC0000000, 1) == 0x3
    assert model.rotate_lane(0xF0000000, 1, lanes=8) == 0xF


def test_mapping_check_fails_on_bad_rotation(monkeypatch):
    monkeypatch.setattr(model, "read_slice", lambda bank, pair, group, lanes=16: lanes * group + (bank + pair) % lanes)
    with pytest.raises(AssertionError):
        model.check_store_mapping(16)


# ----------------------------------------------------------------------------
# Page splitting
# ----------------------------------------------------------------------------

def constant(value):
    return [value] * 1024


def test_split_exact_pages():
    stream = ingest(1, constant(1)) + ingest(1, constant(2)) + ingest(9, constant(3))
    pages = model.split_pages(stream)
    assert [p.tag for p in pages] == [1, 1, 9]
    assert all(p.closed and not p.error and p.content_specified for p in pages)
    out = model.output_pages(pages)
    assert [p.compressed.base for p in out] == [1, 2, 3]


def test_split_lost_line():
    stream = ingest(4, constant(1), [s for s in range(64) if s != 30]) + ingest(5, constant(2))
    pages = model.split_pages(stream)
    assert len(pages) == 2
    assert pages[0].error and pages[0].ended_at_last_line and not pages[0].content_specified
    assert not pages[0].truncated
    assert not pages[1].error and pages[1].content_specified


def test_split_repeated_line():
    words = list(range(1024))
    lines = model.page_lines(words)
    stream = ingest(4, words, list(range(21)) + [20] + list(range(21, 64)))
    stream[21] = (20, 4, 0xABC)
    stream[20] = (20, 4, lines[20] ^ 1)
    pages = model.split_pages(stream)
    assert len(pages) == 1
    assert pages[0].error and pages[0].content_specified
    assert pages[0].slices[20] == 0xABC


def test_split_swapped_lines():
    words = list(range(1024))
    pages = model.split_pages(ingest(4, words, list(range(41)) + [42, 41] + list(range(43, 64))))
    assert len(pages) == 1
    assert pages[0].error and pages[0].content_specified
    assert pages[0].words() == words


def test_reordered_lines_take_arrival_deltas():
    # Word 0 of each line is taken against word 15 of the line accepted before it.
    generator = random.Random(11)
    words = [generator.getrandbits(32) for _ in range(1024)]
    pages = model.split_pages(ingest(4, words, list(range(41)) + [42, 41] + list(range(43, 64))))
    assert pages[0].error and pages[0].content_specified
    expected = model.deltas(words)
    expected[16 * 42] = (words[16 * 42] - words[16 * 40 + 15]) & MASK
    expected[16 * 41] = (words[16 * 41] - words[16 * 42 + 15]) & MASK
    expected[16 * 43] = (words[16 * 43] - words[16 * 41 + 15]) & MASK
    assert expected != model.deltas(words)
    assert pages[0].stored_deltas() == expected
    out = model.output_pages(pages)
    assert out[0].compressed.lines == model.compress_deltas(words[0], expected).lines
    decoded, _ = decode(out[0].compressed.egress())
    assert decoded != words


def test_repeated_line_takes_arrival_deltas():
    generator = random.Random(12)
    words = [generator.getrandbits(32) for _ in range(1024)]
    lines = model.page_lines(words)
    first = lines[20] ^ (0xFFFF << 480)
    stream = ingest(4, words, list(range(21)) + [20] + list(range(21, 64)))
    stream[20] = (20, 4, first)
    page = model.split_pages(stream)[0]
    expected = model.deltas(words)
    expected[16 * 20] = (words[16 * 20] - model.line_words(first)[15]) & MASK
    assert page.stored_deltas() == expected


def test_split_tag_change():
    stream = ingest(7, constant(1), range(32)) + ingest(8, constant(2), range(32, 64)) + ingest(8, constant(3))
    pages = model.split_pages(stream)
    assert [p.tag for p in pages] == [7, 8, 8]
    assert pages[0].error and pages[0].truncated and not pages[0].content_specified
    assert pages[1].error and pages[1].ended_at_last_line and not pages[1].content_specified
    assert not pages[2].error


def test_split_late_start_and_truncation():
    stream = ingest(2, constant(1), range(5, 64)) + ingest(3, constant(2), range(41)) + ingest(3, constant(4))
    pages = model.split_pages(stream)
    assert [p.tag for p in pages] == [2, 3, 3]
    assert pages[0].error and not pages[0].truncated
    assert pages[1].error and pages[1].truncated
    assert not pages[2].error
    out = model.output_pages(pages)
    assert [p.content_specified for p in out] == [False, False, True]
    assert out[2].compressed.base == 4


def test_split_open_page():
    pages = model.split_pages(ingest(1, constant(1)) + ingest(2, constant(1), range(10)))
    assert not pages[1].closed
    assert len(model.output_pages(pages)) == 1


def test_discard():
    stream = ingest(1, constant(1)) + ingest(2, constant(2), range(41)) + ingest(3, constant(3))
    pages = model.split_pages(stream)
    out = model.output_pages(pages, discard={1})
    assert [(p.sequence, p.tag) for p in out] == [(0, 1), (1, 3)]
    with pytest.raises(ValueError):
        model.output_pages(pages, discard={0})


# ----------------------------------------------------------------------------
# Descriptors
# ----------------------------------------------------------------------------

def test_descriptor_fields():
    value = model.pack_descriptor(0xBEEF, 0xFFFFFFF, 65, 0, 70, True)
    assert value == 0xBEEF | (0xFFFFFFF << 16) | (65 << 44) | (6 << 57) | (1 << 63)
    assert model.unpack_descriptor(value) == {
        "tag": 0xBEEF, "offset": 0xFFFFFFF, "lines": 65, "zero_planes": 0, "index": 6, "error": 1}


def test_descriptor_offsets():
    generator = random.Random(3)
    stream = []
    for k in range(70):
        words = constant(k) if k % 7 else [generator.getrandbits(32) for _ in range(1024)]
        stream += ingest(k, words)
    stream += ingest(99, constant(0), range(5, 64))
    out = model.output_pages(model.split_pages(stream))
    base = 0xFFFFFF0
    result = [model.unpack_descriptor(d) for d in model.descriptors(out, base, {70: (17, 24)})]
    total = 0
    for k, fields in enumerate(result):
        assert fields["offset"] == (base + total) & 0xFFFFFFF
        assert fields["index"] == k % 64
        assert fields["tag"] == (99 if k == 70 else k)
        total += fields["lines"]
    assert result[0]["lines"] == 65 and result[1]["lines"] == 1
    assert result[70]["lines"] == 17 and result[70]["zero_planes"] == 24 and result[70]["error"] == 1
    assert result[1]["offset"] == 0xFFFFFF0 + 65 - 0x10000000


# ----------------------------------------------------------------------------
# Ring packets
# ----------------------------------------------------------------------------

def test_ring_header():
    assert model.ring_header(True, 3, 0x10) == 0x8310
    assert model.ring_fields(0xE210) == {"write": 1, "answered": 1, "status_valid": 1, "hop": 2, "address": 0x10}


def test_ring_forwarding():
    read_far = model.ring_header(False, 2, 0x11)
    assert model.ring_forward_header(read_far, True) == (model.ring_header(False, 1, 0x11), False)
    read_here = model.ring_header(False, 0, 0x11)
    assert model.ring_forward_header(read_here, True) == (0x6011, True)
    assert model.ring_forward_header(read_here, False) == (0x4011, True)
    write_here = model.ring_header(True, 0, 0x03)
    assert model.ring_forward_header(write_here, True) == (0xC003, True)
    answered = model.ring_header(False, 4, 0x12, answered=True)
    assert model.ring_forward_header(answered, True) == (answered, False)
    assert model.ring_forward_data(read_here, 0x1234, 0x5678) == 0x5678
    assert model.ring_forward_data(write_here, 0x1234, 0x5678) == 0x1234
    assert model.ring_forward_data(read_far, 0x1234, 0x5678) == 0x1234
