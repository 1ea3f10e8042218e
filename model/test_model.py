import filecmp
import os

import pytest

import gen_cases
import vdc_model as model
from gen_cases import Prng

LIMIT = model.KEEP_LIMIT


# helpers

def background(seed):
    return bytearray(Prng(seed).octets(model.BLOCK_BYTES))


def key_of(octets, offset=0):
    return int.from_bytes(bytes(octets[offset:offset + 4]), "little")


def bank(octets, offset=0):
    return model.bank_of(key_of(octets, offset))


def pick(prng, size, condition):
    while True:
        octets = prng.octets(size)
        if condition(octets):
            return octets


def plant(data, position, octets):
    octets = octets[:model.BLOCK_BYTES - position]
    data[position:position + len(octets)] = octets


def shape(tokens):
    return [("L", len(token[1])) if token[0] == "literal" else ("M", token[1], token[2])
            for token in tokens]


def literals(count):
    return [("L", 16)] * (count // 16) + ([("L", count % 16)] if count % 16 else [])


def compress(data):
    return model.compress_block(bytes(data), trace=True)


def lookups_of(result, group):
    return {lookup.bank: lookup for lookup in result.trace[group].lookups}


# basic functions

def test_crc_check_value():
    assert model.crc32(b"123456789") == 0xCBF43926


def test_hash_bank_row_and_signature():
    assert model.hash_key(0x00000001) == 0x01
    assert model.hash_key(0x01010101) == 0x01 ^ 0x08 ^ 0x20 ^ 0x80
    assert model.hash_key(0x00008100) == 0x0C
    assert model.bank_of(0x01000000) == 1 and model.row_of(0x01000000) == 0
    assert model.bank_of(0x00000001) == 0 and model.row_of(0x00000001) == 1
    assert model.signature(0x01000000) == 0x800
    assert model.signature(0xFFFFFFFF) == 0


def test_token_bytes():
    assert model.token_bytes(model.match_token(16, 0xABC)) == bytes([0xDA, 0xBC])
    assert model.token_bytes(model.match_token(4, 1)) == bytes([0x10, 0x01])
    run = bytes(range(37))
    encoded = model.encode_tokens(model.literal_tokens(run))
    assert encoded == bytes([0x0F]) + run[:16] + bytes([0x0F]) + run[16:32] + bytes([0x04]) + run[32:]


def test_overlapping_match_decodes_byte_by_byte():
    stream = bytes([0x00, 0x41, 0xD0, 0x01, 0xC0, 0x01])
    assert model.decode_tokens(stream, 32) == b"A" * 32
    with pytest.raises(ValueError):
        model.decode_tokens(bytes([0xE0, 0x00]), 16)


# hand-worked blocks

BACKGROUND = 0xB0


def test_background_has_no_match():
    result = compress(background(BACKGROUND))
    assert shape(result.tokens) == literals(4096)
    assert result.length == 4352


def test_zero_block():
    # group 1 sees the insert of group 0; every later match comes from the
    # newest entry, inserted by a group that lay behind the cursor
    result = compress(bytes(4096))
    expected = [("L", 4)] + [("M", 16, 4)] * 255 + [("M", 12, 4)]
    assert shape(result.tokens) == expected
    assert result.length == 517
    assert lookups_of(result, 1)[0].candidate == 0
    assert lookups_of(result, 5)[0].candidate == 16


def planted_match(copy_position, distance=68, size=16, seed=1):
    # sources stay close to their copies, because a row of a bank takes a
    # new entry about every 128 groups and keeps only two
    prng = Prng(seed)
    string = pick(prng, size, lambda x: all(bank(x, k) == 0 for k in range(4)))
    data = background(BACKGROUND)
    plant(data, copy_position - distance, string)
    plant(data, copy_position, string)
    return data, string


def test_planted_match():
    data, _ = planted_match(1028)
    result = compress(data)
    assert shape(result.tokens) == literals(1028) + [("M", 16, 68)] + literals(4096 - 1044)
    assert model.decode_tokens(result.stream) == bytes(data)


def test_dropped_bank1_candidate():
    prng = Prng(2)
    string = pick(prng, 16, lambda x: all(bank(x, k) == 1 for k in range(4)) and bank(x, 4) == 0)
    data = background(BACKGROUND)
    plant(data, 960, string)

    # group 256 (g mod 4 = 0) drops its bank-1 candidate, group 257 matches from 4
    dropped = bytearray(data)
    plant(dropped, 1024, string)
    result = compress(dropped)
    lookup = lookups_of(result, 256)
    assert set(lookup) == {1}
    assert lookup[1].candidate == 960 and lookup[1].dropped and not lookup[1].kept
    assert shape(result.tokens) == literals(1028) + [("M", 12, 64)] + literals(4096 - 1040)

    # the same string one group later is matched whole
    kept = bytearray(data)
    plant(kept, 1028, string)
    result = compress(kept)
    assert shape(result.tokens) == literals(1028) + [("M", 16, 68)] + literals(4096 - 1044)


def tie_block(longer_bank1):
    prng = Prng(3)
    string = pick(prng, 8, lambda x: bank(x, 0) == 0 and bank(x, 1) == 1)
    data = background(BACKGROUND)
    plant(data, 960, string[0:4] + bytes([string[4] ^ 0xFF]))
    if longer_bank1:
        plant(data, 992, string[1:6] + bytes([string[6] ^ 0xFF]))
    else:
        plant(data, 992, string[1:5] + bytes([string[5] ^ 0xFF]))
    plant(data, 1028, string)
    return data


def test_tie_goes_to_bank0():
    result = compress(tie_block(longer_bank1=False))
    lookup = lookups_of(result, 257)
    assert lookup[0].length == 4 and lookup[1].length == 4
    assert result.trace[257].taken.bank == 0
    assert shape(result.tokens) == literals(1028) + [("M", 4, 68)] + literals(4096 - 1032)


def test_longer_bank1_wins():
    result = compress(tie_block(longer_bank1=True))
    assert result.trace[257].taken.bank == 1
    assert shape(result.tokens) == literals(1029) + [("M", 5, 37)] + literals(4096 - 1034)


def test_window_limited_by_source_offset():
    prng = Prng(4)
    string = pick(prng, 32, lambda x: all(bank(x, k) == 0 for k in range(4)))
    data = background(BACKGROUND)
    source = 965
    plant(data, source, string)
    while bank(data, source - 1) != 1:
        data[source - 1] = (data[source - 1] + 1) & 0xFF
    plant(data, 1028, string)
    if data[1027] == data[source - 1]:
        data[1027] ^= 0xFF
    result = compress(data)

    assert lookups_of(result, 241)[0].position == source
    assert lookups_of(result, 241)[1].position == source - 1
    # window 16 - (965 mod 8) = 11 bytes of a 32-byte repeat
    assert shape(result.tokens)[:len(literals(1028)) + 1] == literals(1028) + [("M", 11, 63)]
    assert model.decode_tokens(result.stream) == bytes(data)


def test_window_limited_by_block_end():
    data, _ = planted_match(4088, distance=64)
    result = compress(data)
    assert shape(result.tokens) == literals(4088) + [("M", 8, 64)]


def test_candidate_behind_cursor():
    data, _ = planted_match(1028)
    prng = Prng(5)
    follower = pick(prng, 16, lambda x: all(bank(x, k) == 0 for k in range(4)))
    plant(data, 896, follower)
    plant(data, 1044, follower)
    result = compress(data)

    # group 258 finds the source's second group but lies behind the cursor
    behind = lookups_of(result, 258)
    assert any(lookup.kept and not lookup.eligible for lookup in behind.values())
    assert result.trace[258].taken is None and result.trace[258].cursor == 1044

    # a candidate exactly at the cursor is eligible
    assert result.trace[261].taken.position == 1044
    assert shape(result.tokens) == (literals(1028) + [("M", 16, 68), ("M", 16, 148)]
                                    + literals(4096 - 1060))


def test_no_keys_past_4092():
    data, string = planted_match(4092, distance=68)
    result = compress(data)
    assert [lookup.position for lookup in result.trace[1023].lookups] == [4092]
    assert shape(result.tokens) == literals(4092) + [("M", 4, 68)]

    shifted = background(BACKGROUND)
    plant(shifted, 4024, string)
    plant(shifted, 4093, string[:3])
    result = compress(shifted)
    assert all(lookup.position <= 4092 for record in result.trace for lookup in record.lookups)
    assert shape(result.tokens) == literals(4096)


def test_literal_run_of_37():
    data, string = planted_match(4048, distance=64, size=11)
    if data[3984 + 11] == data[4059]:
        data[3984 + 11] ^= 0xFF
    result = compress(data)
    assert shape(result.tokens)[-4:] == [("M", 11, 64), ("L", 16), ("L", 16), ("L", 5)]
    assert shape(result.tokens) == literals(4048) + [("M", 11, 64)] + literals(37)


def test_two_way_rows():
    prng = Prng(6)
    first = pick(prng, 16, lambda x: all(bank(x, k) == 0 for k in range(4)))
    row = model.row_of(key_of(first))

    def same_row(octets):
        return (bank(octets) == 0 and model.row_of(key_of(octets)) == row
                and model.signature(key_of(octets)) != model.signature(key_of(first)))

    second = pick(prng, 4, same_row)
    third = pick(prng, 4, lambda x: same_row(x) and model.signature(key_of(x))
                 != model.signature(key_of(second)))

    # way 0 holds the newer of two equal keys
    data = background(BACKGROUND)
    plant(data, 960, first)
    plant(data, 992, first)
    plant(data, 1028, first)
    result = compress(data)
    assert lookups_of(result, 257)[0].candidate == 992
    assert shape(result.tokens) == (literals(992) + [("M", 16, 32)] + literals(20)
                                    + [("M", 16, 36)] + literals(4096 - 1044))

    # a key found in way 1 after one newer insert in its row
    data = background(BACKGROUND)
    plant(data, 960, first)
    plant(data, 992, second)
    plant(data, 1028, first)
    result = compress(data)
    assert lookups_of(result, 257)[0].candidate == 960
    assert shape(result.tokens) == literals(1028) + [("M", 16, 68)] + literals(4096 - 1044)

    # and evicted after two
    plant(data, 1008, third)
    result = compress(data)
    assert lookups_of(result, 257)[0].candidate is None
    assert shape(result.tokens) == literals(1032) + [("M", 12, 68)] + literals(4096 - 1044)


def same_signature(key, top):
    """The key with the given bits 31:19 whose signature equals that of key."""
    sig = model.signature(key)
    high = sig >> 6 ^ top
    low = (sig & 0x3F) ^ (high >> 7)
    return top << 19 | high << 6 | low


def test_signature_collision_is_verified():
    prng = Prng(13)
    string = pick(prng, 16, lambda x: all(bank(x, k) == 0 for k in range(4)))
    key = key_of(string)
    twins = [same_signature(key, top) for top in range(1 << 13)]
    twins = [twin for twin in twins if twin != key and model.hash_key(twin) == model.hash_key(key)]
    assert twins and all(model.signature(twin) == model.signature(key) for twin in twins)

    data = background(BACKGROUND)
    plant(data, 960, string)
    plant(data, 1028, twins[0].to_bytes(4, "little"))
    result = compress(data)
    lookup = lookups_of(result, 257)[0]
    assert lookup.candidate == 960 and lookup.length < 4 and not lookup.kept
    assert shape(result.tokens) == literals(4096)


# keep limit, abandon and end-of-block bound

def limit_block(pairs):
    """Eighteen 16-byte matches and a literal tail of 2912 bytes.

    With every run a multiple of 16 the block takes 4082 token bytes. Each
    pair of neighbouring runs made 4 bytes longer and 4 bytes shorter adds one
    literal token, so T = 4082 + pairs. Each source stands in the run before
    its copy, on a multiple of 8.
    """
    prng = Prng(7)
    runs = [352] + [32] * 17
    for pair in range(pairs):
        runs[2 * pair] += 4
        runs[2 * pair + 1] -= 4
    data = background(BACKGROUND)
    position = 0
    expected = []
    for run in runs:
        string = pick(prng, 16, lambda x: bank(x) == 0)
        source = (position + 7) // 8 * 8
        plant(data, source, string)
        position += run
        plant(data, position, string)
        expected += literals(run) + [("M", 16, position - source)]
        position += 16
    assert position == 1184
    expected += literals(4096 - 1184)
    return data, expected


@pytest.mark.parametrize("pairs", [5, 6, 7, 8, 9])
def test_keep_limit(pairs):
    data, expected = limit_block(pairs)
    result = compress(data)
    length = 4082 + pairs
    assert shape(result.tokens) == expected
    assert result.length == length
    assert result.trace[-1].bound == length

    # after the last match the tail is open: the bound at group 1022 is T - 2
    # and U after group 1020 is T + 1
    assert result.trace[1022].bound == length - 2
    assert result.bound == length + 1
    assert result.early == (length + 1 <= LIMIT)
    if length <= LIMIT:
        assert not result.abandoned
        assert result.sent_bytes == length
        assert len(model.compressed_stream(9, result)) == 2 + -(-length // 8)
    else:
        assert result.abandoned
        assert result.abandon_group == (1023 if length - 2 <= LIMIT else 1022)
        # the words of groups before the abandon: closed tokens plus 181 full
        # literal tokens of the 2908-byte open run
        assert result.sent_bytes == length - 3094 + 181 * 17
        assert len(model.compressed_stream(9, result)) == 1 + result.sent_bytes // 8


def test_limit_cases_at_the_edges():
    kept = compress(limit_block(6)[0])
    over = compress(limit_block(7)[0])
    assert (kept.length, kept.abandoned, kept.early) == (4088, False, False)
    assert (over.length, over.abandoned, over.abandon_group) == (4089, True, 1023)
    assert compress(limit_block(5)[0]).early


def test_random_block_abandons_mid_block():
    result = compress(Prng(8).octets(4096))
    assert result.abandoned and result.length == 4352
    group = result.abandon_group
    # an all-literal stream: 17 bytes for each full 16 of the open run
    assert result.trace[group - 1].bound <= LIMIT < result.trace[group].bound
    assert result.sent_bytes == 17 * ((4 * group) // 16)
    assert model.result_bytes(result) == 8 * (1 + result.sent_bytes // 8) + 4112


def sample_blocks(count, seed):
    prng = Prng(seed)
    words = gen_cases.vocabulary(prng, 300)
    blocks = [bytes(4096), gen_cases.random_block(prng), gen_cases.periodic(b"ab"),
              gen_cases.periodic(prng.octets(5)), gen_cases.log_records(prng, 4096)]
    kinds = ["prose", "padded", "records", "zero"]
    while len(blocks) < count:
        kind = prng.below(6)
        if kind < 4:
            blocks.append(gen_cases.mixed_block(prng, words, kinds[kind]))
        else:
            fill = prng.below(4097)
            noise = prng.octets(fill)
            blocks.append(noise + bytes(4096 - fill) if kind == 4 else bytes(4096 - fill) + noise)
    return blocks


def test_bounds_hold_on_many_blocks():
    for data in sample_blocks(40, 9):
        result = compress(data)
        assert model.decode_tokens(result.stream) == data
        assert result.trace[-1].bound == result.length
        assert result.abandoned == (result.length > LIMIT)
        assert result.length <= result.bound
        if result.early:
            assert not result.abandoned
        made = [record.made for record in result.trace]
        assert made == sorted(made) and made[-1] <= result.length
        words = model.pack_bytes(result.stream)
        assert model.token_words(result) == words[:len(model.token_words(result))]


def end_bounds(result):
    """U = E + R + ceil(R / 16) after each group, from the abandon bound of the trace."""
    bounds = []
    for record in result.trace:
        end = max(record.cursor, 4 * record.group + 4)
        remaining = model.BLOCK_BYTES - end
        bounds.append(record.bound - 2 * model.ceil16(remaining) + model.literal_cost(remaining))
    return bounds


def test_early_bound_on_many_blocks():
    soon = 0
    for data in sample_blocks(60, 12) + [gen_cases.soon_rise(0x7A7E0200)]:
        result = compress(data)
        bounds = end_bounds(result)
        last = result.abandon_group if result.abandoned else model.GROUPS - 1
        lowest = bounds[0]
        for group in range(1, last + 1):
            # the bound rises by at most one, and the abandon bound never passes an earlier bound
            assert bounds[group] <= lowest + 1
            assert result.trace[group].bound <= lowest
            lowest = min(lowest, bounds[group])
        if result.soon:
            soon += 1
            assert not result.abandoned and result.soon_bound == bounds[model.SOON_GROUP]
    assert soon > 30


def test_bound_rises_after_the_early_group():
    result = compress(gen_cases.soon_rise(0x7A7E0200))
    assert (result.length, result.soon_bound, result.bound) == (4088, 4088, 4089)
    assert result.soon and not result.early and not result.abandoned


# streams, chunks and pages

def test_stream_words():
    data = gen_cases.periodic(b"ab")
    result = model.compress_block(data)
    words = model.compressed_stream(0x1234, result)
    assert words[0] == 0x0000123400000001
    assert words[-1] == result.crc << 32 | result.length
    assert model.unpack_words(words[1:-1])[:result.length] == result.stream
    raw = model.raw_stream(7, data)
    assert len(raw) == 514 and raw[0] == 0x0000000700000002
    assert raw[-1] == model.crc32(data) << 32 | 4096


def test_tag_layout():
    tag = model.Tag(0x12345678, 3, 31, last=True, raw=True, engine=5)
    assert tag.word() == 0xA50A1F0312345678
    assert model.Tag.parse(tag.word()) == tag
    assert model.flush_record() == [0xAF10000000000000]
    with pytest.raises(ValueError):
        model.Tag.parse(0x5000000000000000)


def counts(records):
    return [(len(record) - 1, tag.first, tag.last, tag.abandon)
            for record in records for tag in [model.Tag.parse(record[0])]]


def test_chunking():
    raw = model.chunk_stream(list(range(1, 515)), 4, 2, raw=True)
    assert [count for count, *_ in counts(raw)] == [31] * 16 + [18]
    assert counts(raw)[0][1] and counts(raw)[-1][2]
    assert all(model.Tag.parse(record[0]).raw for record in raw)
    assert [model.Tag.parse(record[0]).sequence for record in raw] == list(range(17))

    assert counts(model.chunk_stream(list(range(1, 63)), 4, 2)) == [
        (31, True, False, False), (31, False, True, False)]
    assert counts(model.chunk_stream(list(range(1, 63)), 4, 2, abandoned=True)) == [
        (31, True, False, False), (31, False, False, False), (0, False, False, True)]
    assert counts(model.chunk_stream([1], 4, 2, abandoned=True)) == [(1, True, False, True)]


def test_page_packer():
    packer = model.PagePacker(40)
    first = [model.Tag(1, 0, 31).word()] + [1] * 31
    second = [model.Tag(2, 0, 8).word()] + [2] * 8
    third = [model.Tag(3, 0, 30).word()] + [3] * 30
    for record in (first, second, third):
        packer.add(record)
    pages = packer.flush()
    assert pages[0] == first + [0] * 8
    assert pages[1] == second + third
    assert pages[2] == model.flush_record() + [0] * 39
    assert [data for _, data in model.parse_page(pages[1])] == [second[1:], third[1:]]
    with pytest.raises(ValueError):
        model.parse_page(first[:20])


# deadline monitor

def test_monitor_stop():
    assert model.monitor_decision(1000, 5, 16384, 1000, 1).stop
    assert not model.monitor_decision(1001, 5, 16384, 1000, 1).stop


def test_monitor_ratio():
    cycles = 10 ** 7
    assert not model.monitor_decision(cycles, 10, 33751, 1000, 33).ratio_mode
    assert not model.monitor_decision(cycles, 10, 33751, 1000, 33).raw
    decision = model.monitor_decision(cycles, 10, 33752, 1000, 33)
    assert decision.ratio_mode and decision.raw and not decision.time_raw
    assert not model.monitor_decision(cycles, 10, 33752, 1000, 32).raw


def test_monitor_time():
    # one block left at S = 16384: need_c = 1536 and need_r = 1298
    reserve = 1000
    assert model.monitor_decision(reserve + 1535, 1, 16384, reserve, 3).raw
    assert not model.monitor_decision(reserve + 1536, 1, 16384, reserve, 3).raw
    assert model.monitor_decision(reserve + 1298, 1, 16384, reserve, 3).raw
    assert not model.monitor_decision(reserve + 1297, 1, 16384, reserve, 3).raw
    # the time rule also overrides a ratio sample
    assert model.monitor_decision(reserve + 1535, 1, 16384 * 3, reserve, 16).time_raw


def test_output_window():
    window = model.OutputWindow()
    assert window.total == 16384
    kept = model.compress_block(gen_cases.periodic(b"ab"))
    window.add(kept)
    assert window.total == 16384 - 2048 + (-(-kept.length // 8) * 8 + 16)
    abandoned = model.compress_block(Prng(8).octets(4096))
    for _ in range(8):
        window.add(abandoned)
    assert window.total == 8 * (8 * abandoned.sent_words + 4112)


# round trips through lanes, pages and recovery

@pytest.mark.parametrize("page_words", [32, 97, 2048])
def test_round_trip(page_words):
    blocks = sample_blocks(24, 10)
    raw_blocks = {3, 17}
    pages, results = model.write_dump(blocks, page_words=page_words, raw_blocks=raw_blocks)
    recovered, unusable, missing, flushes = model.recover(pages, blocks)
    assert flushes == 8 and not unusable and not missing
    for block, data in enumerate(blocks):
        entry = recovered[block]
        assert entry.crc_ok and entry.data_ok
        expect_raw = block in raw_blocks or results[block].abandoned
        assert entry.source == ("raw" if expect_raw else "compressed")
    assert any(result is not None and result.abandoned for result in results.values())


def test_lost_lane_leaves_blocks_missing():
    blocks = sample_blocks(12, 11)
    pages, _ = model.write_dump(blocks, page_words=64, lost_lanes=(5,))
    recovered, unusable, missing, _ = model.recover(pages, blocks)
    assert missing and set(unusable) <= set(missing)
    assert all(entry.crc_ok and entry.data_ok for entry in recovered.values())


@pytest.mark.parametrize("raw", [True, False])
def test_corrupted_word_is_detected(raw):
    prng = Prng(12)
    words = gen_cases.vocabulary(prng, 300)
    blocks = [gen_cases.prose(prng, words, 4096), gen_cases.random_block(prng),
              gen_cases.log_records(prng, 4096)]
    pages, _ = model.write_dump(blocks, page_words=2048, raw_blocks={1})
    target = 1 if raw else 0
    for lane in pages:
        for page in lane:
            index = 0
            for tag, data in model.parse_page(page):
                if (tag.block, tag.raw, tag.sequence) == (target, raw, 2):
                    page[index + 5] ^= 1 << 3
                index += 1 + tag.count
    recovered, unusable, _, _ = model.recover(pages, blocks)
    assert all(recovered[block].data_ok for block in range(3) if block != target)
    assert target in unusable or not recovered[target].crc_ok


# committed cases

def test_committed_cases_match_the_generator(tmp_path):
    gen_cases.main(["--out", str(tmp_path)])
    committed = os.path.join(gen_cases.ROOT, "tests", "cases")
    for name, _ in gen_cases.CASES:
        for filename in ("blocks.hex", "expect.hex", "tokens.hex"):
            assert filecmp.cmp(os.path.join(committed, name, filename),
                               os.path.join(tmp_path, name, filename), shallow=False), (name, filename)
    assert filecmp.cmp(os.path.join(committed, "README.rst"),
                       os.path.join(tmp_path, "README.rst"), shallow=False)
