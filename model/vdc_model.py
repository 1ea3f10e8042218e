#!/usr/bin/env python3

import argparse
import collections
import dataclasses
import sys
import zlib

BLOCK_BYTES = 4096
BLOCK_WORDS = 512
GROUPS = 1024
LAST_KEY = 4092
KEEP_LIMIT = 4088
BOUND_GROUP = 1020
SOON_GROUP = 959
ROWS = 128
WINDOW = 16
MIN_MATCH = 4
LITERAL_MAX = 16

CHUNK_WORDS = 31
TAG_MARK = 0xA
FLUSH_ENGINE = 15

KIND_COMPRESSED = 0x01
KIND_RAW = 0x02

RATIO_LIMIT = 33751
SAMPLE_PERIOD = 16
WINDOW_RESULTS = 8
WINDOW_START = 16384
RAW_STREAM_BYTES = (BLOCK_WORDS + 2) * 8

MASK32 = 0xFFFFFFFF
MASK64 = 0xFFFFFFFFFFFFFFFF


def ceil16(n):
    return (n + 15) // 16


def literal_cost(n):
    return n + ceil16(n)


# keys, hash and signature

def key_at(data, position):
    return (data[position] | data[position + 1] << 8
            | data[position + 2] << 16 | data[position + 3] << 24)


def rotl8(value, amount):
    return ((value << amount) | (value >> (8 - amount))) & 0xFF


def hash_key(key):
    return ((key & 0xFF) ^ rotl8((key >> 8) & 0xFF, 3)
            ^ rotl8((key >> 16) & 0xFF, 5) ^ rotl8((key >> 24) & 0xFF, 7))


def bank_of(key):
    return hash_key(key) >> 7


def row_of(key):
    return hash_key(key) & 0x7F


def signature(key):
    return (key ^ (key >> 13)) & 0x7FFFF


def table_entry(position, sig):
    return 1 << 31 | position << 19 | sig


# tokens

def literal_tokens(run):
    tokens = []
    for start in range(0, len(run), LITERAL_MAX):
        piece = bytes(run[start:start + LITERAL_MAX])
        tokens.append(("literal", piece))
    return tokens


def match_token(length, distance):
    return ("match", length, distance)


def token_bytes(token):
    if token[0] == "literal":
        return bytes([len(token[1]) - 1]) + token[1]
    _, length, distance = token
    return bytes([(length - 3) << 4 | distance >> 8, distance & 0xFF])


def encode_tokens(tokens):
    return b"".join(token_bytes(token) for token in tokens)


def decode_tokens(stream, size=BLOCK_BYTES):
    out = bytearray()
    index = 0
    while index < len(stream):
        first = stream[index]
        if first < 0x10:
            count = first + 1
            if index + 1 + count > len(stream):
                raise ValueError(f"literal token at byte {index} runs past the stream")
            out += stream[index + 1:index + 1 + count]
            index += 1 + count
        elif first < 0xE0:
            if index + 2 > len(stream):
                raise ValueError(f"match token at byte {index} runs past the stream")
            length = (first >> 4) + 3
            distance = (first & 0x0F) << 8 | stream[index + 1]
            if distance == 0 or distance > len(out):
                raise ValueError(f"match at byte {index} has distance {distance}")
            # byte by byte, because a match may overlap its own output
            for _ in range(length):
                out.append(out[-distance])
            index += 2
        else:
            raise ValueError(f"token byte 0x{first:02X} at byte {index} is never produced")
        if len(out) > size:
            raise ValueError("tokens decode past the block end")
    if len(out) != size:
        raise ValueError(f"tokens decode to {len(out)} bytes, not {size}")
    return bytes(out)


# engine

@dataclasses.dataclass
class Lookup:
    bank: int
    position: int
    key: int
    row: int
    candidate: int = None
    dropped: bool = False
    length: int = 0
    kept: bool = False
    eligible: bool = False


@dataclasses.dataclass
class GroupRecord:
    group: int
    lookups: list
    taken: Lookup
    cursor: int
    made: int
    bound: int


@dataclasses.dataclass
class BlockResult:
    data: bytes
    crc: int
    tokens: list
    stream: bytes
    abandoned: bool
    abandon_group: int
    sent_bytes: int
    bound: int
    early: bool
    trace: list
    soon_bound: int = None
    soon: bool = False

    @property
    def length(self):
        return len(self.stream)

    @property
    def sent_words(self):
        return 1 + self.sent_bytes // 8


def crc32(data):
    return zlib.crc32(bytes(data)) & MASK32


def compress_block(data, trace=False):
    data = bytes(data)
    if len(data) != BLOCK_BYTES:
        raise ValueError(f"a block is {BLOCK_BYTES} bytes, not {len(data)}")

    table = [[0] * ROWS for _ in range(2)]
    tokens = []
    emitted = 0
    made = 0
    cursor = 0
    abandon_group = None
    sent_bytes = None
    bound_u = None
    soon_u = None
    records = [] if trace else None

    for group in range(GROUPS):
        base = 4 * group

        # lookup positions, lowest of the group in each bank
        lookups = []
        for position in range(base, min(base + 4, LAST_KEY + 1)):
            key = key_at(data, position)
            digest = hash_key(key)
            bank = digest >> 7
            if all(lookup.bank != bank for lookup in lookups):
                lookups.append(Lookup(bank, position, key, digest & 0x7F))
        lookups.sort(key=lambda lookup: lookup.bank)

        # lookup, insert and verify
        for lookup in lookups:
            sig = signature(lookup.key)
            row_word = table[lookup.bank][lookup.row]
            for way in (row_word & MASK32, row_word >> 32):
                if way >> 31 and (way & 0x7FFFF) == sig:
                    lookup.candidate = (way >> 19) & 0xFFF
                    break
            table[lookup.bank][lookup.row] = ((row_word & MASK32) << 32
                                              | table_entry(lookup.position, sig))

            if lookup.candidate is None:
                continue
            if lookup.bank == 1 and group % 4 == 0:
                lookup.dropped = True
                continue
            source = lookup.candidate
            window = min(WINDOW - source % 8, BLOCK_BYTES - lookup.position)
            length = 0
            while length < window and data[source + length] == data[lookup.position + length]:
                length += 1
            lookup.length = length
            lookup.kept = length >= MIN_MATCH

        # accept, bank 0 on a tie
        taken = None
        for lookup in lookups:
            lookup.eligible = lookup.kept and lookup.position >= cursor
            if lookup.eligible and (taken is None or lookup.length > taken.length):
                taken = lookup

        if taken is not None:
            group_tokens = literal_tokens(data[cursor:taken.position])
            group_tokens.append(match_token(taken.length, taken.position - taken.candidate))
            tokens += group_tokens
            emitted += sum(len(token_bytes(token)) for token in group_tokens)
            cursor = taken.position + taken.length

        # abandon bound and end-of-block bound
        end = max(cursor, base + 4)
        open_run = end - cursor
        coded = emitted + literal_cost(open_run)
        remaining = BLOCK_BYTES - end
        bound = coded + 2 * ceil16(remaining)
        if abandon_group is None and bound > KEEP_LIMIT:
            abandon_group = group
            sent_bytes = made
        if group == BOUND_GROUP:
            bound_u = coded + literal_cost(remaining)
        if group == SOON_GROUP and abandon_group is None:
            soon_u = coded + literal_cost(remaining)

        # full literal tokens of the open run are made as soon as they are known
        made = emitted + (LITERAL_MAX + 1) * (open_run // LITERAL_MAX)

        if trace:
            records.append(GroupRecord(group, lookups, taken, cursor, made, bound))

    tokens += literal_tokens(data[cursor:])
    stream = encode_tokens(tokens)
    abandoned = abandon_group is not None
    if not abandoned:
        sent_bytes = len(stream)
    early = bound_u <= KEEP_LIMIT and (abandon_group is None or abandon_group > BOUND_GROUP)
    soon = soon_u is not None and soon_u <= KEEP_LIMIT
    return BlockResult(data, crc32(data), tokens, stream, abandoned, abandon_group,
                       sent_bytes, bound_u, early, records, soon_bound=soon_u, soon=soon)


# stream words

def pack_bytes(octets):
    padded = bytes(octets) + bytes(-len(octets) % 8)
    return [int.from_bytes(padded[index:index + 8], "little") for index in range(0, len(padded), 8)]


def unpack_words(words):
    return b"".join(word.to_bytes(8, "little") for word in words)


def header_word(kind, block):
    return (block & MASK32) << 32 | kind


def trailer_word(length, crc):
    return crc << 32 | length


def token_words(result):
    """Token words that the engine sends between header and trailer."""
    words = pack_bytes(result.stream)
    if result.abandoned:
        return words[:result.sent_bytes // 8]
    return words


def compressed_stream(block, result):
    words = [header_word(KIND_COMPRESSED, block)] + token_words(result)
    if not result.abandoned:
        words.append(trailer_word(result.length, result.crc))
    return words


def raw_stream(block, data):
    return ([header_word(KIND_RAW, block)] + pack_bytes(data)
            + [trailer_word(BLOCK_BYTES, crc32(data))])


# chunks

@dataclasses.dataclass
class Tag:
    block: int
    sequence: int
    count: int
    first: bool = False
    last: bool = False
    abandon: bool = False
    raw: bool = False
    flush: bool = False
    engine: int = 0

    def word(self):
        return (TAG_MARK << 60 | self.engine << 56 | self.flush << 52 | self.raw << 51
                | self.abandon << 50 | self.last << 49 | self.first << 48
                | self.count << 40 | self.sequence << 32 | self.block)

    @classmethod
    def parse(cls, word):
        if word >> 60 != TAG_MARK:
            raise ValueError(f"word 0x{word:016X} has no tag mark")
        if (word >> 45) & 0x7 or (word >> 53) & 0x7:
            raise ValueError(f"tag 0x{word:016X} has reserved bits set")
        count = (word >> 40) & 0x1F
        flush = bool(word >> 52 & 1)
        engine = (word >> 56) & 0xF
        if flush and (count != 0 or engine != FLUSH_ENGINE):
            raise ValueError(f"flush tag 0x{word:016X} is malformed")
        return cls(word & MASK32, (word >> 32) & 0xFF, count, bool(word >> 48 & 1),
                   bool(word >> 49 & 1), bool(word >> 50 & 1), bool(word >> 51 & 1),
                   flush, engine)


def chunk_stream(words, block, engine, raw=False, abandoned=False):
    """Cut a stream into records, closing a chunk only when it is full or the stream ends.

    An abandoned stream ends with an ABANDON chunk that holds the words left
    after the last full chunk, which is an empty chunk when none are left.
    """
    records = []
    starts = list(range(0, len(words), CHUNK_WORDS))
    if abandoned and len(words) % CHUNK_WORDS == 0:
        starts.append(len(words))
    for sequence, start in enumerate(starts):
        data = words[start:start + CHUNK_WORDS]
        final = sequence == len(starts) - 1
        tag = Tag(block, sequence, len(data), first=sequence == 0,
                  last=final and not abandoned, abandon=final and abandoned,
                  raw=raw, engine=engine)
        records.append([tag.word()] + data)
    return records


def flush_record():
    return [Tag(0, 0, 0, flush=True, engine=FLUSH_ENGINE).word()]


def block_records(block, data, engine, raw=False):
    """Every record that a block leaves on the lanes, in the order the engine sends them."""
    if raw:
        return chunk_stream(raw_stream(block, data), block, engine, raw=True), None
    result = compress_block(data)
    records = chunk_stream(compressed_stream(block, result), block, engine,
                           abandoned=result.abandoned)
    if result.abandoned:
        records += chunk_stream(raw_stream(block, data), block, engine, raw=True)
    return records, result


# deadline monitor

def result_bytes(result):
    if result.abandoned:
        return 8 * result.sent_words + RAW_STREAM_BYTES
    return -(-result.length // 8) * 8 + 16


class OutputWindow:
    def __init__(self):
        self.results = collections.deque([WINDOW_START // WINDOW_RESULTS] * WINDOW_RESULTS,
                                         maxlen=WINDOW_RESULTS)

    def add(self, result):
        self.results.append(result_bytes(result))

    @property
    def total(self):
        return sum(self.results)


@dataclasses.dataclass
class Decision:
    stop: bool
    raw: bool
    ratio_mode: bool
    time_raw: bool


def monitor_decision(cycles_left, blocks_left, window_total, reserve, block):
    ratio_mode = window_total > RATIO_LIMIT
    if cycles_left <= reserve:
        return Decision(True, False, ratio_mode, False)
    available = cycles_left - reserve
    need_compressed = max(256 * blocks_left, (blocks_left * window_total) >> 6) + 1280
    need_raw = 528 * blocks_left + 770
    time_raw = need_compressed > available and need_raw <= available
    raw = time_raw or (ratio_mode and block % SAMPLE_PERIOD != 0)
    return Decision(False, raw, ratio_mode, time_raw)


# pages

class PagePacker:
    def __init__(self, page_words):
        if page_words < CHUNK_WORDS + 1:
            raise ValueError("a page must hold a full record")
        self.page_words = page_words
        self.pages = []
        self.page = None

    def _close(self):
        self.page += [0] * (self.page_words - len(self.page))
        self.pages.append(self.page)
        self.page = None

    def add(self, record):
        if self.page is not None and len(record) > self.page_words - len(self.page):
            self._close()
        if self.page is None:
            self.page = []
        self.page += record
        if len(self.page) == self.page_words:
            self._close()

    def flush(self):
        self.add(flush_record())
        if self.page is not None:
            self._close()
        return self.pages


def write_dump(blocks, page_words=2048, lanes=8, engines=6, raw_blocks=(), lost_lanes=()):
    """Lay the records of a dump on the lanes, turning the lane for every chunk.

    Which lane serves a chunk is free in the design, so any spread is valid.
    """
    packers = [PagePacker(page_words) for _ in range(lanes)]
    results = {}
    lane = 0
    for block, data in enumerate(blocks):
        records, result = block_records(block, data, block % engines, block in raw_blocks)
        results[block] = result
        for record in records:
            packers[lane].add(record)
            lane = (lane + 1) % lanes
    pages = [packer.flush() for packer in packers]
    for lost in lost_lanes:
        pages[lost] = []
    return pages, results


# recovery

def parse_page(words):
    records = []
    index = 0
    while index < len(words):
        if words[index] == 0:
            if any(words[index:]):
                raise ValueError(f"nonzero word after the padding at word {index}")
            break
        tag = Tag.parse(words[index])
        data = words[index + 1:index + 1 + tag.count]
        if len(data) != tag.count:
            raise ValueError(f"record at word {index} crosses the page end")
        records.append((tag, data))
        index += 1 + tag.count
    return records


@dataclasses.dataclass
class RecoveredBlock:
    block: int
    source: str
    data: bytes
    length: int
    crc: int
    crc_ok: bool
    data_ok: bool = None


def assemble(chunks):
    """Words of a complete stream, or None when a chunk is missing."""
    by_sequence = {}
    for tag, data in chunks:
        if tag.sequence in by_sequence and by_sequence[tag.sequence] != (tag, data):
            raise ValueError(f"block {tag.block} has two different chunks {tag.sequence}")
        by_sequence[tag.sequence] = (tag, data)
    ends = [sequence for sequence, (tag, _) in by_sequence.items() if tag.last]
    if len(ends) != 1 or 0 not in by_sequence or not by_sequence[0][0].first:
        return None
    if any(sequence not in by_sequence for sequence in range(ends[0] + 1)):
        return None
    if any(sequence > ends[0] for sequence in by_sequence):
        raise ValueError("chunks past the LAST chunk")
    words = []
    for sequence in range(ends[0] + 1):
        words += by_sequence[sequence][1]
    return words


def decode_stream(block, words, raw):
    if len(words) < 2:
        raise ValueError(f"block {block}: stream of {len(words)} words")
    header, trailer = words[0], words[-1]
    if header != header_word(KIND_RAW if raw else KIND_COMPRESSED, block):
        raise ValueError(f"block {block}: bad header 0x{header:016X}")
    length = trailer & 0xFFFF
    crc = trailer >> 32
    if (trailer >> 16) & 0xFFFF:
        raise ValueError(f"block {block}: bad trailer 0x{trailer:016X}")
    body = unpack_words(words[1:-1])
    if raw:
        if length != BLOCK_BYTES or len(body) != BLOCK_BYTES:
            raise ValueError(f"block {block}: raw stream of {len(body)} bytes, T = {length}")
        data = body
    else:
        if len(words) - 2 != -(-length // 8):
            raise ValueError(f"block {block}: {len(words) - 2} token words for T = {length}")
        if any(body[length:]):
            raise ValueError(f"block {block}: nonzero padding after the tokens")
        data = decode_tokens(body[:length])
    return RecoveredBlock(block, "raw" if raw else "compressed", data, length, crc,
                          crc32(data) == crc)


def recover(lane_pages, originals=None):
    """Rebuild every block from the pages of all lanes.

    Returns the recovered blocks by number, the blocks that have chunks but no
    usable stream (with the reason), the originals that were not recovered, and
    the count of flush records.
    """
    streams = collections.defaultdict(list)
    flushes = 0
    for pages in lane_pages:
        for page in pages:
            for tag, data in parse_page(page):
                if tag.flush:
                    flushes += 1
                else:
                    streams[(tag.block, tag.raw)].append((tag, data))

    recovered = {}
    unusable = {}
    for block in sorted({block for block, _ in streams}):
        compressed = streams.get((block, False), [])
        result = None
        reason = "no complete stream"
        try:
            if compressed and not any(tag.abandon for tag, _ in compressed):
                words = assemble(compressed)
                if words is not None:
                    result = decode_stream(block, words, raw=False)
            if result is None and (block, True) in streams:
                words = assemble(streams[(block, True)])
                if words is not None:
                    result = decode_stream(block, words, raw=True)
        except ValueError as error:
            reason = str(error)
        if result is None:
            unusable[block] = reason
            continue
        if originals is not None and block < len(originals):
            result.data_ok = result.data == bytes(originals[block])
        recovered[block] = result

    missing = []
    if originals is not None:
        missing = [block for block in range(len(originals)) if block not in recovered]
    return recovered, unusable, missing, flushes


# command line

def main(argv=None):
    parser = argparse.ArgumentParser(description="Compress a file in 4 KB blocks as the engine does.")
    parser.add_argument("file", help="input file, zero-padded to whole blocks")
    parser.add_argument("--tokens", action="store_true", help="print every token")
    args = parser.parse_args(argv)

    with open(args.file, "rb") as handle:
        content = handle.read()
    content += bytes(-len(content) % BLOCK_BYTES)

    output_bytes = 0
    print("block      T  kind       group      U  early  crc")
    for block in range(len(content) // BLOCK_BYTES):
        data = content[block * BLOCK_BYTES:(block + 1) * BLOCK_BYTES]
        result = compress_block(data)
        kind = "abandoned" if result.abandoned else "kept"
        group = result.abandon_group if result.abandoned else "-"
        print(f"{block:5d} {result.length:6d}  {kind:9s} {group!s:>6s} {result.bound:6d}  "
              f"{'yes' if result.early else 'no':5s}  {result.crc:08x}")
        if args.tokens:
            for token in result.tokens:
                if token[0] == "literal":
                    print(f"    literal {len(token[1])}")
                else:
                    print(f"    match {token[1]} distance {token[2]}")
        output_bytes += result_bytes(result)
    print(f"output bytes / input bytes = {output_bytes / len(content):.4f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
