#!/usr/bin/env python3

import argparse
import os
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import vdc_model as model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RATIO_RANGE = (0.47, 0.50)


class Prng:
    """SplitMix64, so that the cases do not depend on the library's generator."""

    def __init__(self, seed):
        self.state = seed & model.MASK64

    def next(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & model.MASK64
        value = self.state
        value = ((value ^ (value >> 30)) * 0xBF58476D1CE4E5B9) & model.MASK64
        value = ((value ^ (value >> 27)) * 0x94D049BB133111EB) & model.MASK64
        return value ^ (value >> 31)

    def below(self, limit):
        return self.next() % limit

    def octets(self, count):
        return bytes(self.below(256) for _ in range(count))

    def shuffle(self, items):
        for index in range(len(items) - 1, 0, -1):
            other = self.below(index + 1)
            items[index], items[other] = items[other], items[index]


# data kinds

SYLLABLES = ["ka", "to", "ri", "an", "el", "or", "mi", "su", "ve", "lo",
             "da", "ne", "pa", "il", "us", "ro", "te", "ma", "in", "co"]
HOSTS = ["alpha", "bravo", "delta", "omega", "sigma"]
OPERATIONS = ["read", "write", "trim", "flush"]


def vocabulary(prng, count):
    return ["".join(SYLLABLES[prng.below(len(SYLLABLES))] for _ in range(1 + prng.below(4)))
            for _ in range(count)]


def prose(prng, words, size):
    parts = []
    length = 0
    while length < size:
        # two draws and the smaller, so that short ranks are common
        word = words[min(prng.below(len(words)), prng.below(len(words)))]
        if prng.below(12) == 0:
            word = word.capitalize()
        pick = prng.below(20)
        separator = [". ", ", ", "\n"][pick] if pick < 3 else " "
        parts.append(word + separator)
        length += len(word) + len(separator)
    return "".join(parts).encode()[:size]


def log_records(prng, size):
    lines = []
    length = 0
    sequence = prng.below(100000)
    while length < size:
        sequence += 1 + prng.below(3)
        line = (f"seq={sequence:06d} host={HOSTS[prng.below(len(HOSTS))]} "
                f"op={OPERATIONS[prng.below(len(OPERATIONS))]} lba=0x{prng.below(1 << 32):08x} "
                f"len={512 << prng.below(4)} st=ok\n")
        lines.append(line)
        length += len(line)
    return "".join(lines).encode()[:size]


def padded(prng, words, fill):
    return prose(prng, words, fill) + bytes(model.BLOCK_BYTES - fill)


def random_block(prng):
    return prng.octets(model.BLOCK_BYTES)


def periodic(pattern):
    repeats = -(-model.BLOCK_BYTES // len(pattern))
    return (bytes(pattern) * repeats)[:model.BLOCK_BYTES]


# the 2:1 mix of dense, padded and zero blocks

MIX = ["prose", "padded", "records", "zero", "prose", "padded",
       "zero", "records", "padded", "zero", "prose", "padded"]


def mixed_block(prng, words, kind):
    size = model.BLOCK_BYTES
    if kind == "prose":
        return prose(prng, words, size)
    if kind == "records":
        return log_records(prng, size)
    if kind == "padded":
        fill = 4 * (256 + prng.below(512))
        return padded(prng, words, fill)
    return bytes(size)


def two_to_one(prng, count):
    words = vocabulary(prng, 300)
    kinds = []
    while len(kinds) < count:
        batch = list(MIX)
        prng.shuffle(batch)
        kinds += batch
    return [mixed_block(prng, words, kind) for kind in kinds[:count]]


# blocks near the keep limit

def near_limit(seed, target, layout):
    """Search for a block whose full token stream is exactly target bytes long.

    The block holds n random bytes and zeros elsewhere, with the random bytes
    first or last. T grows by about 15/16 of a byte for each random byte, and
    a short shift of the random bytes reaches the values that n alone skips.
    """
    noise = Prng(seed).octets(model.BLOCK_BYTES)
    for shift in range(16):
        def build(count):
            if layout == "random-first":
                head = shift
            else:
                head = model.BLOCK_BYTES - count - shift
            return bytes(head) + noise[:count] + bytes(model.BLOCK_BYTES - head - count)

        low, high = 0, model.BLOCK_BYTES - shift
        while low < high:
            middle = (low + high) // 2
            if model.compress_block(build(middle)).length < target:
                low = middle + 1
            else:
                high = middle
        for count in range(max(0, low - 4), min(model.BLOCK_BYTES - shift, low + 4) + 1):
            data = build(count)
            if model.compress_block(data).length == target:
                return data
    raise RuntimeError(f"no block found with T = {target}")


RATE_TARGETS = [(4080, "random-first"), (4088, "random-last"), (4089, "random-last"),
                (4094, "random-last"), (4100, "random-last"), (4110, "random-first")]


def soon_rise(seed):
    """Search for a kept block whose bound passes after group 959 but not after group 1020.

    The block is a marker byte and zeros, then n random bytes to its end, which form one literal
    run. U after group 1020 is one above U after group 959 when that run ends 13 to 16 bytes into
    a token at group 1020, so the search keeps the first n that gives T = U(959) = 4088.
    """
    noise = Prng(seed).octets(model.BLOCK_BYTES)
    for count in range(3700, 3900):
        data = bytes([1]) + bytes(model.BLOCK_BYTES - count - 1) + noise[:count]
        result = model.compress_block(data)
        if result.soon and not result.early and not result.abandoned:
            return data
    raise RuntimeError("no kept block found whose bound rises after group 959")


# blocks at the rules' limits

def key_block(seed, target):
    """Search for a kept block whose group 895 takes a match at target, 3581 to 3583.

    The target is the lowest position of its bank in the group but not the
    group's first, so the block shows whether that position has a key.
    """
    for attempt in range(256):
        prng = Prng(seed + attempt)
        data = bytearray(model.BLOCK_BYTES)
        data[512:3648] = prng.octets(3136)
        source = 3540 + 4 * prng.below(8)
        data[target:target + 8] = data[source:source + 8]
        result = model.compress_block(bytes(data), trace=True)
        taken = result.trace[895].taken
        if not result.abandoned and taken is not None and taken.position == target:
            return bytes(data)
    raise RuntimeError(f"no block found whose group 895 takes a match at {target}")


def opens_token(result, group):
    """Whether the literal bytes of the group start a literal token."""
    cursor = result.trace[group - 1].cursor if group > 0 else 0
    taken = result.trace[group].taken
    end = taken.position if taken is not None else 4 * group + 4
    return any((position - cursor) % model.LITERAL_MAX == 0
               for position in range(max(cursor, 4 * group), end))


def limit_without_header(seed):
    """A kept block whose bound is exactly 4088 at a group that opens no literal token."""
    data = near_limit(seed, model.KEEP_LIMIT, "random-last")
    result = model.compress_block(data, trace=True)
    if not any(record.bound == model.KEEP_LIMIT and not opens_token(result, record.group)
               for record in result.trace):
        raise RuntimeError("the block at the keep limit opens a token wherever its bound is 4088")
    return data


def misaligned_abandon(seed):
    """Search for an abandoned block whose open literal token starts two bytes into a group.

    A 6-byte match at position 8 starts the literal run at 14, so every token
    of the run begins in a group that first fills the token before it. The
    open token's header byte must also begin a word, and the token must hold
    at least 7 literals, so that the word is full before the abandoning group.
    """
    for attempt in range(64):
        data = bytearray(Prng(seed + attempt).octets(model.BLOCK_BYTES))
        data[8:14] = data[0:6]
        result = model.compress_block(bytes(data), trace=True)
        if not result.abandoned:
            continue
        before = result.trace[result.abandon_group - 1]
        run = max(before.cursor, 4 * result.abandon_group) - before.cursor
        start = before.cursor + model.LITERAL_MAX * (run // model.LITERAL_MAX)
        if run % model.LITERAL_MAX >= 7 and start % 4 == 2 and result.sent_bytes % 8 == 0:
            return bytes(data)
    raise RuntimeError("no abandoned block found with its open token two bytes into a group")


def tail_bound_take(seed):
    """Search for a kept block whose group 1020 takes a match from bank 0 with U after that group just above 4088.

    Zeros come first and random bytes after them. Bytes 4080 to 4083 repeat bytes 4040 to 4043, so that group 1020
    takes a match of 4 from its first position, and bytes 4088 to 4095 repeat bytes 4048 to 4055, which group 1022
    takes later and brings T below U. The search keeps the first block whose group 1019 opens a literal token and whose
    bounds after groups 959 and 1020 both lie above 4088, U after 1020 at most 4092.
    """
    noise = Prng(seed).octets(model.BLOCK_BYTES)
    for head in range(150, 700):
        data = bytearray(head) + bytearray(noise[:model.BLOCK_BYTES - head])
        data[4080:4084] = data[4040:4044]
        data[4088:4096] = data[4048:4056]
        result = model.compress_block(bytes(data), trace=True)
        taken = result.trace[model.BOUND_GROUP].taken
        if result.abandoned or taken is None or taken.bank != 0 or taken.position != 4080:
            continue
        if (model.KEEP_LIMIT < result.bound <= model.KEEP_LIMIT + 4 and result.soon_bound > model.KEEP_LIMIT
                and opens_token(result, model.BOUND_GROUP - 1)):
            return bytes(data)
    raise RuntimeError("no kept block found whose group 1020 takes a bank 0 match above the bound")


def carry_over(record):
    """Whether the cursor after the group lies past the next multiple of 16 above 4g + 4."""
    end = max(record.cursor, 4 * record.group + 4)
    return end // 16 > (4 * record.group + 4) // 16


def tail_carry(seed):
    """Search for a kept block of T = 4087 or 4088 whose last match runs to the block end from group 1021.

    Bytes 4084 to 4095 repeat bytes 4060 to 4071 after zeros and random bytes, so the abandon bound of group 1021
    equals T with the cursor past the next 16 bytes, and it would exceed 4088 if the bound left out that carry.
    """
    noise = Prng(seed).octets(model.BLOCK_BYTES)
    for head in range(150, 700):
        data = bytearray(head) + bytearray(noise[:model.BLOCK_BYTES - head])
        data[4084:4096] = data[4060:4072]
        result = model.compress_block(bytes(data), trace=True)
        if result.abandoned or not model.KEEP_LIMIT - 1 <= result.length <= model.KEEP_LIMIT:
            continue
        if any(carry_over(record) and record.bound + 2 > model.KEEP_LIMIT for record in result.trace):
            return bytes(data)
    raise RuntimeError("no kept block found at the keep limit whose bound holds a carry")


# the eight figures that the limits dump leaves in S, one byte over the ratio limit
LIMITS_WINDOW = model.RATIO_LIMIT + 1
LIMITS_FILLERS = 3


def limits_case():
    keys = [key_block(0x6B000000 + 0x1000 * index, 3581 + index) for index in range(3)]
    edge = limit_without_header(0x7A7E0100)
    abandon = misaligned_abandon(0x6C000000)
    spare = LIMITS_WINDOW - sum(model.result_bytes(model.compress_block(data))
                                for data in keys + [edge, abandon])
    share = spare // LIMITS_FILLERS // 8 * 8
    targets = [share - 16] * (LIMITS_FILLERS - 1)
    targets.append(spare - share * (LIMITS_FILLERS - 1) - 16)
    fillers = [near_limit(0x6D000000 + 0x100 * index, target, "random-first")
               for index, target in enumerate(targets)]
    below = near_limit(0x6D000000 + 0x100 * LIMITS_FILLERS, targets[-1] - 8, "random-first")
    return keys + [edge] + fillers + [abandon, below, tail_bound_take(0x7E100001), tail_carry(0x7E000000)]


# cases

def workload_case():
    return two_to_one(Prng(0x5EED0001), 48)


def rate_case():
    prng = Prng(0x5EED0002)
    fillers = two_to_one(prng, len(RATE_TARGETS) + 1)
    blocks = []
    for index, (target, layout) in enumerate(RATE_TARGETS):
        blocks.append(fillers[index])
        blocks.append(near_limit(0x7A7E0000 + 0x100 * index, target, layout))
    blocks.append(soon_rise(0x7A7E0200))
    blocks.append(fillers[-1])
    return blocks


def incompressible_case():
    prng = Prng(0x5EED0003)
    return [random_block(prng) for _ in range(8)]


def repeats_case():
    prng = Prng(0x5EED0004)
    blocks = [periodic(b"\x5A"), periodic(b"ab"), periodic(b"xyz"),
              periodic(prng.octets(7)), periodic(prng.octets(13))]

    phrase = bytearray(periodic(prng.octets(37)))
    for _ in range(24):
        phrase[prng.below(model.BLOCK_BYTES)] = prng.below(256)
    blocks.append(bytes(phrase))

    runs = bytearray()
    while len(runs) < model.BLOCK_BYTES:
        runs += bytes([prng.below(256)]) * (1 + prng.below(40))
    blocks.append(bytes(runs[:model.BLOCK_BYTES]))

    half = prng.octets(model.BLOCK_BYTES // 2)
    blocks.append(half + half)
    return blocks


def deadline_case():
    return two_to_one(Prng(0x5EED0005), 24)


def mixed_case():
    prng = Prng(0x5EED0006)
    return [random_block(prng) for _ in range(4)] + two_to_one(prng, 12)


CASES = [("workload", workload_case), ("rate", rate_case),
         ("incompressible", incompressible_case), ("repeats", repeats_case),
         ("deadline", deadline_case), ("mixed", mixed_case), ("limits", limits_case)]


# files

def expect_word(result):
    kind = 0x01 if result.abandoned else 0x00
    return kind << 56 | result.sent_bytes << 32 | result.crc


def write_case(directory, blocks):
    os.makedirs(directory, exist_ok=True)
    results = []
    with open(os.path.join(directory, "blocks.hex"), "w") as blocks_file, \
            open(os.path.join(directory, "expect.hex"), "w") as expect_file, \
            open(os.path.join(directory, "tokens.hex"), "w") as tokens_file:
        for block, data in enumerate(blocks):
            result = model.compress_block(data)
            if model.decode_tokens(result.stream) != data:
                raise RuntimeError(f"block {block} does not decode")
            results.append(result)

            for word in model.pack_bytes(data):
                blocks_file.write(f"{word:016x}\n")
            expect_file.write(f"{expect_word(result):016x}\n")
            words = model.token_words(result)
            words += [0] * (model.BLOCK_WORDS - len(words))
            for word in words:
                tokens_file.write(f"{word:016x}\n")
    return results


def output_ratio(results):
    return sum(model.result_bytes(result) for result in results) / (model.BLOCK_BYTES * len(results))


def summary_rows(results):
    rows = []
    for block, result in enumerate(results):
        rows.append([str(block), str(result.length),
                     "abandoned" if result.abandoned else "kept",
                     str(result.abandon_group) if result.abandoned else "",
                     str(result.sent_bytes), str(result.bound),
                     "yes" if result.early else "no",
                     "" if result.soon_bound is None else str(result.soon_bound),
                     "yes" if result.soon else "no", f"{model.result_bytes(result)}"])
    return rows


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lead = "   * -" if index == 0 else "     -"
            if not cell:
                lines.append(lead)
                continue
            lines += textwrap.wrap(cell, 79, initial_indent=lead + " ",
                                   subsequent_indent=" " * (len(lead) + 1))
    return "\n".join(lines)


def paragraph(text):
    return textwrap.fill(text, 79) + "\n\n"


README_HEAD = """\
Test cases
==========

These files are written by ``model/gen_cases.py`` from the reference model and
fixed seeds. Remake them from the repository root with::

    python3 model/gen_cases.py

and commit them together with any change to the generator or the model.

Every case is a folder with three files that ``$readmemh`` reads directly, one
64-bit word a line as 16 hex digits. Blocks are numbered from 0 in dump order.

.. list-table::
   :header-rows: 1

   * - File
     - Lines
     - Content
   * - ``blocks.hex``
     - 512 a block
     - the block's words, byte ``i`` of a word in bits ``8i+7:8i``
   * - ``expect.hex``
     - 1 a block
     - bits 63:56 kind (0x00 kept, 0x01 abandoned), bits 55:48 zero, bits 47:32
       token bytes, bits 31:0 CRC-32 of the block
   * - ``tokens.hex``
     - 512 a block
     - the token words that the compressed stream carries between its header
       and trailer, zero-padded to 512 lines

For a kept block the token bytes are ``T`` and the block has ``ceil(T / 8)``
token words. For an abandoned block they are the token bytes made by the groups
before the abandoning group, and the abandoned stream holds the header and
``floor(bytes / 8)`` token words, with no trailer. A partial last word is never
sent. Full 16-byte literal tokens of an open run count as made at the accept
of the group that completes them.

Cases
-----

"""

README_CASES = {
    "workload": "Dense prose and log records, padded blocks (prose then zeros) and zero "
                "blocks in a shuffled mix that compresses about 2:1 overall.",
    "rate": "Blocks of the 2:1 mix alternating with blocks whose full token stream ends "
            "at 4080 to 4110 bytes, so that some are just kept and some just abandoned, then a "
            "block kept at 4088 whose bound passes after group 959 but not after group 1020, "
            "and a block of the mix.",
    "incompressible": "Random blocks, every one abandoned.",
    "repeats": "Runs of one byte, short periods (2, 3, 7 and 13 bytes), a mutated "
               "37-byte phrase, byte runs of random length and a block whose halves are equal.",
    "deadline": "Blocks of the 2:1 mix.",
    "mixed": "Four random blocks followed by twelve blocks of the 2:1 mix.",
    "limits": "Blocks built at the rules' limits, with the figures of blocks 0 to 7 adding up "
              "to 33752 in S, one over the ratio limit.",
}

LIMITS_ROLES = [
    "group 895 takes a match at 3581, the lowest position of its bank",
    "group 895 takes a match at 3582, the lowest position of its bank",
    "group 895 takes a match at 3583, the lowest position of its bank",
    "T = 4088, with the bound at 4088 in a group that opens no literal token",
    "filler", "filler", "filler",
    "abandoned, its open literal token starting two bytes into a group with the header "
    "byte at the start of a word",
    "filler 8 bytes below block 6, which brings the sum to 33744",
    "group 1020 takes a match from bank 0 after a group that opens a literal token, with U at 4090 after "
    "group 1020 and 4092 after group 959",
    "T = 4087, the abandon bound at T in groups 1021 and 1022, whose match runs past the next 16 bytes",
]


def limits_rows(results):
    rows = []
    for block, result in enumerate(results):
        rows.append([str(block), str(result.length), "abandoned" if result.abandoned else "kept",
                     str(model.result_bytes(result)), LIMITS_ROLES[block]])
    return rows


def write_readme(path, figures, rate_results):
    rows = []
    for name, results in figures:
        abandoned = sum(result.abandoned for result in results)
        rows.append([f"``{name}``", str(len(results)), str(len(results) - abandoned),
                     str(abandoned), f"{output_ratio(results):.4f}", README_CASES[name]])
    text = README_HEAD
    text += paragraph("The ratio is the output bytes of the streams (header, token words and "
                      "trailer of a kept block, the abandoned stream and the raw stream of an "
                      "abandoned block) over the input bytes.")
    text += table(["Case", "Blocks", "Kept", "Abandoned", "Ratio", "Content"], rows)
    text += "\n\nRate blocks\n-----------\n\n"
    text += paragraph("The table lists every block of ``rate`` with its full token count "
                      "``T``, the abandoning group, the token bytes in ``expect.hex``, the "
                      "end-of-block bound ``U`` after group 1020, whether the engine can take "
                      "the next load early, the bound after group 959 (none where the block is "
                      "abandoned by then), whether the engine is soon free, and the block's "
                      "figure in the output window ``S``.")
    text += table(["Block", "T", "Result", "Group", "Bytes", "U", "Early", "U at 959", "Soon",
                   "S figure"],
                  summary_rows(rate_results))
    text += "\n\nLimits blocks\n-------------\n\n"
    text += paragraph("The table lists every block of ``limits`` with its full token count "
                      "``T`` and its figure in ``S``. Blocks 0 to 7 add up to 33752, and with "
                      "block 8 in place of block 6 to 33744. Blocks 9 and 10 follow a window of "
                      "33744 and are not part of it.")
    text += table(["Block", "T", "Result", "S figure", "Built for"], limits_rows(dict(figures)["limits"]))
    text += "\n"
    with open(path, "w") as handle:
        handle.write(text)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the testbench cases from the reference model.")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    args = parser.parse_args(argv)

    figures = []
    for name, build in CASES:
        results = write_case(os.path.join(args.out, name), build())
        figures.append((name, results))
        abandoned = sum(result.abandoned for result in results)
        print(f"{name:15s} {len(results):3d} blocks  {abandoned:2d} abandoned  "
              f"ratio {output_ratio(results):.4f}")

    workload = dict(figures)["workload"]
    ratio = output_ratio(workload)
    if not RATIO_RANGE[0] <= ratio <= RATIO_RANGE[1] or any(r.abandoned for r in workload):
        raise RuntimeError(f"workload ratio {ratio:.4f} is outside {RATIO_RANGE}")

    rate = dict(figures)["rate"]
    rise = rate[2 * len(RATE_TARGETS)]
    if rise.abandoned or rise.early or not rise.soon:
        raise RuntimeError(f"rate block {2 * len(RATE_TARGETS)} does not rise after group 959")
    for block in range(1, 2 * len(RATE_TARGETS), 2):
        if not 4080 <= rate[block].length <= 4110:
            raise RuntimeError(f"rate block {block} has T = {rate[block].length}")
        print(f"rate block {block:2d}  T {rate[block].length}  "
              f"{'abandoned at group ' + str(rate[block].abandon_group) if rate[block].abandoned else 'kept'}"
              f"  U {rate[block].bound}")

    limits = [model.result_bytes(result) for result in dict(figures)["limits"]]
    if sum(limits[:8]) != LIMITS_WINDOW or limits[8] != limits[6] - 8:
        raise RuntimeError(f"limits figures {limits} do not reach {LIMITS_WINDOW}")

    write_readme(os.path.join(args.out, "README.rst"), figures, rate)
    return 0


if __name__ == "__main__":
    sys.exit(main())
