# ============================================================================
# rcmp_model.py : reference model of the page recompressor
# ============================================================================

from dataclasses import dataclass, field

WORD_BITS = 32
WORD_MASK = (1 << WORD_BITS) - 1
WORDS_PER_LINE = 16
LINES_PER_PAGE = 64
WORDS_PER_PAGE = WORDS_PER_LINE * LINES_PER_PAGE
PLANES = 32
PLANE_BITS = WORDS_PER_PAGE
LINE_BITS = 512
LINE_MASK = (1 << LINE_BITS) - 1
BASE_BITS = 32
RUN_BITS = 5
OFFSET_MASK = (1 << 28) - 1
LOG_ENTRIES = 64


# ----------------------------------------------------------------------------
# Lines and words
# ----------------------------------------------------------------------------

def line_words(data):
    return [(data >> (WORD_BITS * k)) & WORD_MASK for k in range(WORDS_PER_LINE)]


def line_data(words):
    data = 0
    for k, word in enumerate(words):
        data |= (word & WORD_MASK) << (WORD_BITS * k)
    return data


def page_lines(words):
    return [line_data(words[WORDS_PER_LINE * s:WORDS_PER_LINE * (s + 1)]) for s in range(LINES_PER_PAGE)]


def page_words(lines):
    words = []
    for data in lines:
        words.extend(line_words(data))
    return words


# ----------------------------------------------------------------------------
# Compression
# ----------------------------------------------------------------------------

def deltas(words):
    if len(words) != WORDS_PER_PAGE:
        raise ValueError("a page holds 1024 words")
    result = [0]
    for i in range(1, WORDS_PER_PAGE):
        result.append((words[i] - words[i - 1]) & WORD_MASK)
    return result


def bit_planes(delta_words):
    planes = []
    for j in range(PLANES):
        bits = "".join("1" if (d >> j) & 1 else "0" for d in reversed(delta_words))
        planes.append(int(bits, 2))
    return planes


def xor_step(planes):
    result = list(planes)
    for j in range(PLANES - 1):
        result[j] = planes[j] ^ planes[j + 1]
    return result


def unxor_step(xored):
    planes = list(xored)
    for j in range(PLANES - 2, -1, -1):
        planes[j] = xored[j] ^ planes[j + 1]
    return planes


def header_bits(xored):
    bits = []
    j = PLANES - 1
    while j >= 0:
        if xored[j]:
            bits.append(0)
            j -= 1
            continue
        run = 0
        while j >= 0 and xored[j] == 0:
            run += 1
            j -= 1
        bits.append(1)
        bits.extend(((run - 1) >> k) & 1 for k in range(RUN_BITS))
    return bits


def line_count(zero_planes):
    return 2 * (PLANES - zero_planes) + 1


def pack_lines(value, length):
    count = -(-length // LINE_BITS)
    return [(value >> (LINE_BITS * k)) & LINE_MASK for k in range(count)]


@dataclass
class CompressedPage:
    base: int
    xored: list
    header: list
    zero_planes: int
    length: int
    lines: list

    def egress(self):
        last = len(self.lines) - 1
        return [(data, k == last) for k, data in enumerate(self.lines)]


def compress_page(words):
    return compress_deltas(words[0], deltas(words))


def compress_deltas(base, delta_words):
    if len(delta_words) != WORDS_PER_PAGE or delta_words[0] != 0:
        raise ValueError("a page holds 1024 deltas, the first one zero")
    xored = xor_step(bit_planes(delta_words))
    header = header_bits(xored)
    zero_planes = sum(1 for plane in xored if plane == 0)

    # base, header, nonzero planes 31 down to 0
    value = base & WORD_MASK
    length = BASE_BITS
    for bit in header:
        value |= bit << length
        length += 1
    for j in range(PLANES - 1, -1, -1):
        if xored[j]:
            value |= xored[j] << length
            length += PLANE_BITS

    lines = pack_lines(value, length)
    if len(lines) != line_count(zero_planes):
        raise AssertionError("line count does not follow from the zero planes")
    return CompressedPage(base & WORD_MASK, xored, header, zero_planes, length, lines)


# ----------------------------------------------------------------------------
# Page splitting at ingest
# ----------------------------------------------------------------------------

@dataclass
class IngestPage:
    tag: int
    slices: dict = field(default_factory=dict)
    arrivals: list = field(default_factory=list)
    error: bool = False
    ended_at_last_line: bool = False
    closed: bool = False

    @property
    def truncated(self):
        return self.closed and not self.ended_at_last_line

    @property
    def content_specified(self):
        return len(self.slices) == LINES_PER_PAGE

    def words(self):
        if not self.content_specified:
            raise ValueError("page has slices that were never written")
        return page_words([self.slices[s] for s in range(LINES_PER_PAGE)])

    def stored_deltas(self):
        # Word 0 of a line is taken against word 15 of the line accepted
        # before it in the page, which differs from slice order after a
        # repeated or reordered line. A slice keeps its last write.
        if not self.content_specified:
            raise ValueError("page has slices that were never written")
        stored = {}
        previous = None
        for index, data in self.arrivals:
            words = line_words(data)
            first = 0 if previous is None else (words[0] - previous) & WORD_MASK
            stored[index] = [first] + [(words[k] - words[k - 1]) & WORD_MASK for k in range(1, WORDS_PER_LINE)]
            previous = words[WORDS_PER_LINE - 1]
        return [d for s in range(LINES_PER_PAGE) for d in stored[s]]

    def compressed(self):
        # A page with every slice written starts with its line 0, whose word 0 is the base.
        return compress_deltas(line_words(self.slices[0])[0], self.stored_deltas())


def split_pages(lines):
    pages = []
    page = None
    expected = 0
    for index, tag, data in lines:
        if not 0 <= index < LINES_PER_PAGE:
            raise ValueError("line index out of range")

        # end before line 0 or another tag
        if page is not None and (index == 0 or tag != page.tag):
            page.error = True
            page.closed = True
            page = None
        if page is None:
            page = IngestPage(tag)
            pages.append(page)
            expected = 0

        if index != expected:
            page.error = True
        page.slices[index] = data
        page.arrivals.append((index, data))
        expected = index + 1

        # end with line 63
        if index == LINES_PER_PAGE - 1:
            page.ended_at_last_line = True
            page.closed = True
            page = None
    return pages


# ----------------------------------------------------------------------------
# Output pages and descriptors
# ----------------------------------------------------------------------------

@dataclass
class OutputPage:
    sequence: int
    tag: int
    error: bool
    compressed: CompressedPage = None

    @property
    def content_specified(self):
        return self.compressed is not None

    @property
    def log_index(self):
        return self.sequence % LOG_ENTRIES


def output_pages(ingest_pages, discard=()):
    result = []
    for position, page in enumerate(ingest_pages):
        if not page.closed:
            continue
        if position in discard:
            if not page.truncated:
                raise ValueError("only a page that ended before line 63 can be discarded")
            continue
        compressed = page.compressed() if page.content_specified else None
        result.append(OutputPage(len(result), page.tag, page.error, compressed))
    return result


def pack_descriptor(tag, offset, lines, zero_planes, index, error):
    if not 1 <= lines <= 65 or not 0 <= zero_planes <= 32:
        raise ValueError("descriptor field out of range")
    value = tag & 0xFFFF
    value |= (offset & OFFSET_MASK) << 16
    value |= lines << 44
    value |= zero_planes << 51
    value |= (index % LOG_ENTRIES) << 57
    value |= int(bool(error)) << 63
    return value


def unpack_descriptor(value):
    return {
        "tag": value & 0xFFFF,
        "offset": (value >> 16) & OFFSET_MASK,
        "lines": (value >> 44) & 0x7F,
        "zero_planes": (value >> 51) & 0x3F,
        "index": (value >> 57) & 0x3F,
        "error": (value >> 63) & 1,
    }


def descriptors(pages, base=0, unspecified=None):
    # Content-unspecified pages take their line and zero-plane counts from unspecified[sequence].
    unspecified = unspecified or {}
    result = []
    lines_before = 0
    for page in pages:
        if page.content_specified:
            lines = len(page.compressed.lines)
            zero_planes = page.compressed.zero_planes
        else:
            lines, zero_planes = unspecified[page.sequence]
        offset = (base + lines_before) & OFFSET_MASK
        result.append(pack_descriptor(page.tag, offset, lines, zero_planes, page.sequence, page.error))
        lines_before += lines
    return result


# ----------------------------------------------------------------------------
# Plane store rotation and bank addressing
# ----------------------------------------------------------------------------

def planes_per_word(lanes):
    if lanes not in (8, 16):
        raise ValueError("lanes must be 8 or 16")
    return PLANES // lanes


def slices_per_page(lanes):
    return WORDS_PER_PAGE // lanes


def slots_per_half(lanes):
    return 256 // slices_per_page(lanes)


def write_bank(pair, slice_index, lanes=16):
    return (pair + slice_index) % lanes


def write_address(slot, slice_index, lanes=16):
    return slices_per_page(lanes) * slot + slice_index


def read_slice(bank, pair, group, lanes=16):
    return lanes * group + (bank - pair) % lanes


def read_address(slot, bank, pair, group, lanes=16):
    return slices_per_page(lanes) * slot + read_slice(bank, pair, group, lanes)


def bank_word(slice_deltas, pair, lanes=16):
    width = planes_per_word(lanes)
    word = 0
    for i in range(width):
        plane = width * pair + i
        for f, delta in enumerate(slice_deltas):
            word |= ((delta >> plane) & 1) << (lanes * i + f)
    return word


def rotate_lane(word, slice_index, lanes=16):
    width = planes_per_word(lanes)
    mask = (1 << width) - 1
    result = 0
    for group in range(lanes):
        bits = (word >> (width * group)) & mask
        result |= bits << (width * ((group + slice_index) % lanes))
    return result


def write_slice(slice_deltas, slice_index, slot, lanes=16):
    # Each lane rotates its bit groups, then bank b takes group b of every lane by fixed wiring.
    width = planes_per_word(lanes)
    mask = (1 << width) - 1
    rotated = [rotate_lane(delta, slice_index, lanes) for delta in slice_deltas]
    writes = []
    for bank in range(lanes):
        word = 0
        for f, lane in enumerate(rotated):
            bits = (lane >> (width * bank)) & mask
            for i in range(width):
                word |= ((bits >> i) & 1) << (lanes * i + f)
        writes.append((bank, write_address(slot, slice_index, lanes), word))
    return writes


def read_pair(memory, slot, pair, group, lanes=16):
    # memory[bank][address]; the result is in slice order after the inverse rotation by pair
    returned = [memory[bank][read_address(slot, bank, pair, group, lanes)] for bank in range(lanes)]
    return [returned[(k + pair) % lanes] for k in range(lanes)]


def plane_data(delta_words, pair, group, lanes=16):
    width = planes_per_word(lanes)
    span = lanes * lanes
    planes = bit_planes(delta_words)
    value = 0
    for i in range(width):
        piece = (planes[width * pair + i] >> (span * group)) & ((1 << span) - 1)
        value |= piece << (span * i)
    return value


def plane_data_from_words(slice_words, lanes=16):
    # slice_words: bank words of one read in slice order
    width = planes_per_word(lanes)
    value = 0
    for k, word in enumerate(slice_words):
        for i in range(width):
            fragment = (word >> (lanes * i)) & ((1 << lanes) - 1)
            value |= fragment << (lanes * lanes * i + lanes * k)
    return value


def check_store_mapping(lanes=16, seed=1):
    import random
    generator = random.Random(seed)
    slices = slices_per_page(lanes)
    groups = slices // lanes

    # every slice write touches every bank once
    for s in range(slices):
        banks = sorted(write_bank(pair, s, lanes) for pair in range(lanes))
        assert banks == list(range(lanes)), ("write", lanes, s)

    # every plane-pair read touches every bank once
    for group in range(groups):
        for pair in range(lanes):
            returned = [read_slice(bank, pair, group, lanes) for bank in range(lanes)]
            assert sorted(returned) == list(range(lanes * group, lanes * group + lanes)), ("read", lanes, group, pair)
            for bank, s in enumerate(returned):
                assert write_bank(pair, s, lanes) == bank, ("bank", lanes, group, pair, bank)
            restored = [returned[(k + pair) % lanes] for k in range(lanes)]
            assert restored == list(range(lanes * group, lanes * group + lanes)), ("order", lanes, group, pair)

    # full store round trip, every slot
    memory = [dict() for _ in range(lanes)]
    pages = []
    for slot in range(slots_per_half(lanes)):
        words = [generator.getrandbits(WORD_BITS) for _ in range(WORDS_PER_PAGE)]
        delta_words = deltas(words)
        pages.append(delta_words)
        for s in range(slices):
            slice_deltas = delta_words[lanes * s:lanes * (s + 1)]
            writes = write_slice(slice_deltas, s, slot, lanes)
            assert sorted(bank for bank, _, _ in writes) == list(range(lanes))
            for bank, address, word in writes:
                assert 0 <= address < 256
                assert address not in memory[bank], ("address reused", lanes, slot, s, bank)
                pair = (bank - s) % lanes
                assert word == bank_word(slice_deltas, pair, lanes), ("wiring", lanes, s, bank)
                memory[bank][address] = word
    for slot, delta_words in enumerate(pages):
        for group in range(groups):
            for pair in range(lanes):
                ordered = read_pair(memory, slot, pair, group, lanes)
                for k, word in enumerate(ordered):
                    s = lanes * group + k
                    assert word == bank_word(delta_words[lanes * s:lanes * (s + 1)], pair, lanes)
                assert plane_data_from_words(ordered, lanes) == plane_data(delta_words, pair, group, lanes)


# ----------------------------------------------------------------------------
# Register ring packets
# ----------------------------------------------------------------------------

RING_WRITE = 1 << 15
RING_ANSWERED = 1 << 14
RING_STATUS_VALID = 1 << 13


def ring_header(write, hop, address, answered=False, status_valid=False):
    if not 0 <= hop < 32 or not 0 <= address < 256:
        raise ValueError("ring header field out of range")
    value = (hop << 8) | address
    if write:
        value |= RING_WRITE
    if answered:
        value |= RING_ANSWERED
    if status_valid:
        value |= RING_STATUS_VALID
    return value


def ring_fields(header):
    return {
        "write": (header >> 15) & 1,
        "answered": (header >> 14) & 1,
        "status_valid": (header >> 13) & 1,
        "hop": (header >> 8) & 0x1F,
        "address": header & 0xFF,
    }


def ring_forward_header(header, status_valid):
    # returns the forwarded header and whether this node executes the packet
    fields = ring_fields(header)
    if fields["answered"]:
        return header, False
    if fields["hop"] > 0:
        return header - (1 << 8), False
    forwarded = header | RING_ANSWERED
    if not fields["write"]:
        forwarded &= ~RING_STATUS_VALID
        if status_valid:
            forwarded |= RING_STATUS_VALID
    return forwarded, True


def ring_forward_data(header, data, register_value):
    _, executed = ring_forward_header(header, False)
    if executed and not ring_fields(header)["write"]:
        return register_value & 0xFFFF
    return data


if __name__ == "__main__":
    for lanes in (16, 8):
        check_store_mapping(lanes)
    print("store mapping checked at 16 and 8 lanes")
