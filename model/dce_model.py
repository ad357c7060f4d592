#!/usr/bin/env python3
# Maar-DCE reference model

import argparse
import heapq
import os
import random
import sys
from dataclasses import dataclass

HEADER_BEATS = 18
MAX_PACKET_BEATS = 288
MAX_OUT_LEN = 4096
MAX_OFFSET = 4095
MIN_MATCH = 3
MAX_MATCH = 4112
MAX_CODE_BITS = 15
MAX_RUN = 15
ITEMS_PER_BEAT = 10
AXI_BEAT_BYTES = 32
BEAT_MASK = (1 << 128) - 1
ADDR_MASK = (1 << 48) - 1

OK, OVERSUB, NOCODE, OVERRUN, BADOFFSET, OVERLEN, COUNT, ADDR, TRUNC, WRESP = range(10)
STATUS_NAMES = ["OK", "OVERSUB", "NOCODE", "OVERRUN", "BADOFFSET", "OVERLEN",
                "COUNT", "ADDR", "TRUNC", "WRESP"]

# header fields: name, low bit, width
HEADER_FIELDS = [
    ("tag", 0, 16),
    ("out_len", 16, 13),
    ("lit_count", 32, 13),
    ("tok_count", 48, 13),
    ("match_count", 64, 13),
    ("lit_beats", 80, 9),
    ("tok_beats", 96, 9),
    ("off_beats", 112, 9),
]

# header bits that the engine ignores
HEADER_IGNORED = [(29, 3), (45, 3), (61, 3), (77, 3), (89, 7), (105, 7), (121, 7)]


class FaultNotApplicable(Exception):
    pass


# Huffman code lengths

def code_lengths(freqs, limit=MAX_CODE_BITS):
    lengths = [0] * len(freqs)
    used = [symbol for symbol, count in enumerate(freqs) if count > 0]
    if not used:
        return lengths
    if len(used) == 1:
        lengths[used[0]] = 1
        return lengths

    # build the Huffman tree
    heap = [(freqs[symbol], index) for index, symbol in enumerate(used)]
    heapq.heapify(heap)
    parent = [-1] * (2 * len(used) - 1)
    next_node = len(used)
    while len(heap) > 1:
        weight_a, node_a = heapq.heappop(heap)
        weight_b, node_b = heapq.heappop(heap)
        parent[node_a] = next_node
        parent[node_b] = next_node
        heapq.heappush(heap, (weight_a + weight_b, next_node))
        next_node += 1

    # count leaves per depth
    depth_count = [0] * max(2 * len(used), limit + 1)
    for index in range(len(used)):
        depth = 0
        node = index
        while parent[node] != -1:
            node = parent[node]
            depth += 1
        depth_count[depth] += 1

    # move deep leaves up, keeping the Kraft sum at 1
    for depth in range(len(depth_count) - 1, limit, -1):
        while depth_count[depth] > 0:
            upper = depth - 2
            while depth_count[upper] == 0:
                upper -= 1
            depth_count[depth] -= 2
            depth_count[depth - 1] += 1
            depth_count[upper + 1] += 2
            depth_count[upper] -= 1

    # give the shortest codes to the most frequent symbols
    order = sorted(used, key=lambda symbol: (-freqs[symbol], symbol))
    position = 0
    for depth in range(1, limit + 1):
        for _ in range(depth_count[depth]):
            lengths[order[position]] = depth
            position += 1
    return lengths


def canonical_codes(lengths):
    codes = {}
    code = 0
    previous = 0
    for length, symbol in sorted((length, symbol) for symbol, length in enumerate(lengths) if length):
        code <<= length - previous
        codes[symbol] = (code, length)
        code += 1
        previous = length
    return codes


def kraft_sum(lengths):
    return sum(1 << (MAX_CODE_BITS - length) for length in lengths if length)


class CodeTable:
    """Canonical decode table with left-justified limits, as the length loop uses."""

    def __init__(self, lengths):
        self.lengths = list(lengths)
        count = [0] * (MAX_CODE_BITS + 1)
        for length in lengths:
            if length:
                count[length] += 1
        self.used = sum(count)
        self.oversubscribed = kraft_sum(lengths) > (1 << MAX_CODE_BITS)
        self.order = [symbol for length, symbol in
                      sorted((length, symbol) for symbol, length in enumerate(lengths) if length)]
        self.first = [0] * (MAX_CODE_BITS + 1)
        self.limit = [0] * (MAX_CODE_BITS + 1)
        self.index = [0] * (MAX_CODE_BITS + 1)
        code = 0
        index = 0
        for length in range(1, MAX_CODE_BITS + 1):
            code = (code + count[length - 1]) << 1
            self.first[length] = code
            self.index[length] = index
            self.limit[length] = (code + count[length]) << (MAX_CODE_BITS - length)
            index += count[length]

    def lookup(self, pattern):
        # pattern is the next 15 bits, first stream bit as the most significant
        for length in range(1, MAX_CODE_BITS + 1):
            if pattern < self.limit[length]:
                slot = self.index[length] + (pattern >> (MAX_CODE_BITS - length)) - self.first[length]
                return self.order[slot], length
        return None, 0


# Bit streams

REVERSE15 = [int(format(value, "015b")[::-1], 2) for value in range(1 << 15)]


class BitReader:
    """Reads a coded stream. Bits past the last beat read as 0."""

    def __init__(self, beats):
        self.bits = 128 * len(beats)
        data = bytearray()
        for beat in beats:
            data += (beat & BEAT_MASK).to_bytes(16, "little")
        self.data = bytes(data) + bytes(3)
        self.position = 0

    def next_symbol(self, table):
        if self.position >= self.bits:
            window = 0
        else:
            byte = self.position >> 3
            window = int.from_bytes(self.data[byte:byte + 3], "little") >> (self.position & 7)
            window &= 0x7FFF
        symbol, length = table.lookup(REVERSE15[window])
        if symbol is None:
            return None, NOCODE
        if self.position + length > self.bits:
            return None, OVERRUN
        self.position += length
        return symbol, OK

    def bits_left(self):
        return self.bits - self.position


class BitWriter:
    def __init__(self):
        self.value = 0
        self.count = 0

    def put(self, code, length):
        for bit in range(length):
            if (code >> (length - 1 - bit)) & 1:
                self.value |= 1 << (self.count + bit)
        self.count += length

    def beats(self):
        total = (self.count + 127) // 128
        return [(self.value >> (128 * index)) & BEAT_MASK for index in range(total)]


def encode_symbols(symbols, lengths):
    codes = canonical_codes(lengths)
    writer = BitWriter()
    for symbol in symbols:
        code, length = codes[symbol]
        writer.put(code, length)
    return writer


def pack_lengths(lengths):
    beats = []
    for beat in range(8):
        value = 0
        for slot in range(32):
            value |= (lengths[32 * beat + slot] & 0xF) << (4 * slot)
        beats.append(value)
    return beats


def unpack_lengths(beats):
    return [(beats[symbol // 32] >> (4 * (symbol % 32))) & 0xF for symbol in range(256)]


def pack_items(items):
    beats = []
    for start in range(0, len(items), ITEMS_PER_BEAT):
        value = 0
        for slot, item in enumerate(items[start:start + ITEMS_PER_BEAT]):
            value |= (item & 0xFFF) << (12 * slot)
        beats.append(value)
    return beats


def unpack_items(beats):
    return [(beat >> (12 * slot)) & 0xFFF for beat in beats for slot in range(ITEMS_PER_BEAT)]


# LZ77 parse

def match_length(data, source, target, limit):
    length = 0
    while length + 16 <= limit and data[source + length:source + length + 16] == data[target + length:target + length + 16]:
        length += 16
    while length < limit and data[source + length] == data[target + length]:
        length += 1
    return length


def greedy_parse(data, max_chain=256):
    """Greedy longest match, nearest offset on ties. Returns (run, length, offset) operations."""
    heads = {}
    operations = []
    run = 0
    position = 0
    size = len(data)

    def insert(at):
        if at + MIN_MATCH <= size:
            heads.setdefault(data[at:at + MIN_MATCH], []).append(at)

    while position < size:
        best_length = 0
        best_offset = 0
        if position + MIN_MATCH <= size:
            limit = min(MAX_MATCH, size - position)
            candidates = heads.get(data[position:position + MIN_MATCH], [])
            for source in reversed(candidates[-max_chain:]):
                offset = position - source
                if offset > MAX_OFFSET:
                    break
                length = match_length(data, source, position, limit)
                if length > best_length:
                    best_length = length
                    best_offset = offset
                    if length == limit:
                        break
        if best_length >= MIN_MATCH:
            operations.append((run, best_length, best_offset))
            run = 0
            for at in range(position, position + best_length):
                insert(at)
            position += best_length
        else:
            insert(position)
            run += 1
            position += 1
    if run:
        operations.append((run, 0, 0))
    return operations


def build_from_pieces(pieces):
    """Expand (literal bytes, length, offset) pieces into output data and operations."""
    data = bytearray()
    operations = []
    for literals, length, offset in pieces:
        data += literals
        if length:
            if offset < 1 or offset > len(data):
                raise ValueError(f"offset {offset} at position {len(data)}")
            for _ in range(length):
                data.append(data[-offset])
        operations.append((len(literals), length, offset))
    return bytes(data), operations


def check_operations(data, operations):
    position = 0
    for run, length, offset in operations:
        position += run
        if length:
            if not MIN_MATCH <= length <= MAX_MATCH:
                raise ValueError(f"match length {length}")
            if not 1 <= offset <= min(position, MAX_OFFSET):
                raise ValueError(f"offset {offset} at position {position}")
            for index in range(position, position + length):
                if index >= len(data) or data[index] != data[index - offset]:
                    raise ValueError(f"match at {position} does not reproduce the data")
            position += length
    if position != len(data):
        raise ValueError(f"operations cover {position} of {len(data)} bytes")


def match_code(length):
    return length - 2 if length <= 16 else 15


# Chunk encoder

FAULTS = {
    "oversub_lit": (OVERSUB, "literal code lengths oversubscribed"),
    "oversub_tok": (OVERSUB, "token code lengths oversubscribed"),
    "nocode_lit": (NOCODE, "literal stream holds a pattern that matches no code"),
    "nocode_tok": (NOCODE, "token stream holds a pattern that matches no code"),
    "overrun_lit": (OVERRUN, "literal stream lacks its last beat"),
    "overrun_tok": (OVERRUN, "token stream lacks its last beat"),
    "overrun_off": (OVERRUN, "offset stream lacks its last beat"),
    "badoffset": (BADOFFSET, "first offset one past the bytes already output"),
    "badoffset_zero": (BADOFFSET, "first offset is 0"),
    "badoffset_max": (BADOFFSET, "last offset is 4095"),
    "overlen": (OVERLEN, "last match passes out_len"),
    "overlen_out_len": (OVERLEN, "out_len one short, chunk ends with a match"),
    "count_out_len_zero": (COUNT, "out_len is 0"),
    "count_out_len_big": (COUNT, "out_len is 4097"),
    "count_sum": (COUNT, "2 * match_count + lit_count exceeds out_len"),
    "count_packet_long": (COUNT, "one beat more than the header gives"),
    "count_packet_short": (COUNT, "one beat less than the header gives"),
    "count_match_less": (COUNT, "match_count one low"),
    "count_match_more": (COUNT, "match_count one high"),
    "count_lit_less": (COUNT, "lit_count one low"),
    "count_lit_more": (COUNT, "lit_count one high"),
    "count_tok_less": (COUNT, "tok_count one low"),
    "count_lit_pad": (COUNT, "literal stream has an extra beat"),
    "count_tok_pad": (COUNT, "token stream has an extra beat"),
    "count_off_pad": (COUNT, "offset stream has an extra beat"),
    "count_out_len_more": (COUNT, "out_len one high, trailing literals run past the packed stream"),
    "count_out_len_less": (COUNT, "out_len one low, chunk ends with literals left in the packed stream"),
    "addr": (ADDR, "destination address not 4 KB aligned"),
    "trunc": (TRUNC, "packet longer than 288 beats"),
}


def _token_symbols(data, operations):
    symbols = []
    literals = bytearray()
    items = []
    matches = []
    position = 0
    for run, length, offset in operations:
        literals += data[position:position + run]
        position += run
        while run > MAX_RUN:
            symbols.append(MAX_RUN << 4)
            run -= MAX_RUN
        if length:
            code = match_code(length)
            matches.append(len(symbols))
            symbols.append((run << 4) | code)
            items.append(offset)
            if code == 15:
                items.append(length - 17)
            position += length
        else:
            symbols.append(run << 4)
    return symbols, bytes(literals), items, matches


def _lengthen_one(lengths):
    # lengthen the longest code that can grow, so the table becomes incomplete
    candidates = [(length, symbol) for symbol, length in enumerate(lengths) if 0 < length < MAX_CODE_BITS]
    if not candidates:
        raise FaultNotApplicable("no code can be lengthened")
    length, symbol = max(candidates)
    result = list(lengths)
    result[symbol] = length + 1
    return result


def _oversubscribe(lengths):
    result = list(lengths)
    unused = [symbol for symbol, length in enumerate(result) if length == 0]
    for symbol in unused[:2]:
        result[symbol] = 1
    if len(unused) < 2:
        shortest = min((length, symbol) for symbol, length in enumerate(result) if length > 1)
        result[shortest[1]] -= 1
    if kraft_sum(result) <= (1 << MAX_CODE_BITS):
        raise FaultNotApplicable("table could not be oversubscribed")
    return result


def _encode_with_stray(symbols, lengths, where):
    # put a pattern that matches no code in front of symbol number where
    codes = canonical_codes(lengths)
    writer = BitWriter()
    for index, symbol in enumerate(symbols):
        if index == where:
            if len(codes) == 1:
                writer.put(1, 1)
            else:
                writer.put((1 << MAX_CODE_BITS) - 1, MAX_CODE_BITS)
        code, length = codes[symbol]
        writer.put(code, length)
    return writer


def encode_chunk(data, tag, dest_addr, tokens=None, fault=None, lit_lengths=None,
                 tok_lengths=None, trunc_beats=1100, noise=None):
    """Build a chunk as a list of 128-bit beats, tlast on the last.

    tokens is a list of (run, length, offset) operations, where a run longer
    than 15 is split into tokens of match code 0, and (run, 0, 0) with a run of
    15 or less is one token without a match. fault names an entry of FAULTS.
    noise is a random.Random that fills the bits the engine ignores."""
    data = bytes(data)
    if not 1 <= len(data) <= MAX_OUT_LEN:
        raise ValueError(f"chunk of {len(data)} bytes")
    if fault is not None and fault not in FAULTS:
        raise ValueError(f"unknown fault {fault}")
    operations = list(tokens) if tokens is not None else greedy_parse(data)
    check_operations(data, operations)
    symbols, literals, items, matches = _token_symbols(data, operations)

    header = {
        "tag": tag & 0xFFFF,
        "out_len": len(data),
        "lit_count": len(literals),
        "tok_count": len(symbols),
        "match_count": len(matches),
    }

    # lengthen the last match past out_len
    if fault == "overlen":
        if not matches:
            raise FaultNotApplicable("no match")
        trailing = _trailing_literals(operations)
        last = matches[-1]
        old_code = symbols[last] & 0xF
        old_length = old_code + 2 if old_code < 15 else 17 + items[-1]
        new_length = old_length + trailing + 1
        if new_length > MAX_MATCH:
            raise FaultNotApplicable("last match too long")
        new_code = match_code(new_length)
        symbols[last] = (symbols[last] & 0xF0) | new_code
        if old_code == 15:
            items.pop()
        if new_code == 15:
            items.append(new_length - 17)

    if fault in ("badoffset", "badoffset_zero"):
        if not matches:
            raise FaultNotApplicable("no match")
        position = _first_match_position(operations)
        if fault == "badoffset_zero":
            items[0] = 0
        else:
            if position + 1 > MAX_OFFSET:
                raise FaultNotApplicable("first match too far in")
            items[0] = position + 1
    if fault == "badoffset_max":
        if not matches:
            raise FaultNotApplicable("no match")
        last_code = symbols[matches[-1]] & 0xF
        items[-2 if last_code == 15 else -1] = MAX_OFFSET

    # code lengths
    if lit_lengths is None:
        freqs = [0] * 256
        for byte in literals:
            freqs[byte] += 1
        lit_lengths = code_lengths(freqs)
    if tok_lengths is None:
        freqs = [0] * 256
        for symbol in symbols:
            freqs[symbol] += 1
        tok_lengths = code_lengths(freqs)
    lit_lengths = list(lit_lengths)
    tok_lengths = list(tok_lengths)
    for lengths, name in ((lit_lengths, "literal"), (tok_lengths, "token")):
        if kraft_sum(lengths) > (1 << MAX_CODE_BITS):
            raise ValueError(f"{name} code lengths oversubscribed")

    # coded streams
    if fault == "nocode_lit":
        if not literals:
            raise FaultNotApplicable("no literal")
        if sum(1 for length in lit_lengths if length) > 1:
            lit_lengths = _lengthen_one(lit_lengths)
        lit_writer = _encode_with_stray(literals, lit_lengths, len(literals) // 2)
    else:
        lit_writer = encode_symbols(literals, lit_lengths)
    if fault == "nocode_tok":
        if sum(1 for length in tok_lengths if length) > 1:
            tok_lengths = _lengthen_one(tok_lengths)
        tok_writer = _encode_with_stray(symbols, tok_lengths, len(symbols) // 2)
    else:
        tok_writer = encode_symbols(symbols, tok_lengths)
    lit_beats = lit_writer.beats()
    tok_beats = tok_writer.beats()
    off_beats = pack_items(items)

    # fill padding and ignored bits
    if noise is not None:
        lit_beats = _noise_padding(lit_beats, lit_writer.count, noise)
        tok_beats = _noise_padding(tok_beats, tok_writer.count, noise)
        if off_beats:
            used = len(items) - ITEMS_PER_BEAT * (len(off_beats) - 1)
            for index in range(len(off_beats)):
                off_beats[index] |= noise.getrandbits(8) << 120
            if used < ITEMS_PER_BEAT:
                off_beats[-1] |= noise.getrandbits(12 * (ITEMS_PER_BEAT - used)) << (12 * used)

    # table faults
    if fault == "oversub_lit":
        lit_lengths = _oversubscribe(lit_lengths)
    if fault == "oversub_tok":
        tok_lengths = _oversubscribe(tok_lengths)

    # stream length faults
    if fault == "overrun_lit":
        if not lit_beats:
            raise FaultNotApplicable("no literal beat")
        lit_beats = lit_beats[:-1]
    if fault == "overrun_tok":
        tok_beats = tok_beats[:-1]
    if fault == "overrun_off":
        if not off_beats:
            raise FaultNotApplicable("no offset beat")
        off_beats = off_beats[:-1]
    if fault == "count_lit_pad":
        lit_beats = lit_beats + [0]
    if fault == "count_tok_pad":
        tok_beats = tok_beats + [0]
    if fault == "count_off_pad":
        off_beats = off_beats + [0]

    header["lit_beats"] = len(lit_beats)
    header["tok_beats"] = len(tok_beats)
    header["off_beats"] = len(off_beats)

    # header count faults
    gap = header["out_len"] - 2 * header["match_count"] - header["lit_count"]
    trailing_literals = _trailing_literals(operations)
    if fault == "count_out_len_zero":
        header["out_len"] = 0
    if fault == "count_out_len_big":
        header["out_len"] = MAX_OUT_LEN + 1
    if fault == "count_sum":
        header["lit_count"] += gap + 1
    if fault == "count_match_less":
        if not matches:
            raise FaultNotApplicable("no match")
        header["match_count"] -= 1
    if fault == "count_match_more":
        if gap < 2:
            raise FaultNotApplicable("no room for a match")
        header["match_count"] += 1
    if fault == "count_lit_less":
        if not literals:
            raise FaultNotApplicable("no literal")
        header["lit_count"] -= 1
    if fault == "count_lit_more":
        if gap < 1:
            raise FaultNotApplicable("no room for a literal")
        header["lit_count"] += 1
    if fault == "count_tok_less":
        header["tok_count"] -= 1
    if fault == "count_out_len_more":
        if header["out_len"] == MAX_OUT_LEN:
            raise FaultNotApplicable("out_len at its limit")
        header["out_len"] += 1
    if fault == "count_out_len_less":
        if gap < 1 or trailing_literals < 1:
            raise FaultNotApplicable("needs a match and trailing literals")
        header["out_len"] -= 1
    if fault == "overlen_out_len":
        if gap < 1 or trailing_literals != 0:
            raise FaultNotApplicable("needs a chunk that ends with a match")
        header["out_len"] -= 1

    if fault == "addr":
        dest_addr |= 0x800
    beat0 = 0
    for name, low, width in HEADER_FIELDS:
        beat0 |= (header[name] & ((1 << width) - 1)) << low
    beat1 = dest_addr & ADDR_MASK
    if noise is not None:
        for low, width in HEADER_IGNORED:
            beat0 |= noise.getrandbits(width) << low
        beat1 |= noise.getrandbits(80) << 48

    beats = [beat0, beat1] + pack_lengths(lit_lengths) + pack_lengths(tok_lengths)
    beats += lit_beats + tok_beats + off_beats

    if len(beats) > MAX_PACKET_BEATS:
        if fault is None:
            raise ValueError(f"chunk needs {len(beats)} beats")
        if fault != "trunc":
            raise FaultNotApplicable(f"chunk with the fault needs {len(beats)} beats")

    # packet length faults
    if fault == "count_packet_long":
        beats.append(0)
    if fault == "count_packet_short":
        beats.pop()
    if fault == "trunc":
        filler = random.Random(tag)
        while len(beats) < max(trunc_beats, MAX_PACKET_BEATS + 1):
            beats.append(filler.getrandbits(128))
    return beats


def _first_match_position(operations):
    position = 0
    for run, length, offset in operations:
        position += run
        if length:
            return position
        position += length
    raise FaultNotApplicable("no match")


def _trailing_literals(operations):
    trailing = 0
    for run, length, offset in operations:
        trailing = 0 if length else trailing + run
    return trailing


def _noise_padding(beats, used_bits, noise):
    if not beats or used_bits % 128 == 0:
        return beats
    spare = 128 - used_bits % 128
    beats = list(beats)
    beats[-1] |= noise.getrandbits(spare) << (128 - spare)
    return beats


# Chunk decoder

@dataclass
class Result:
    status: int = OK
    stage: str = ""
    tag: int = 0
    dest: int = 0
    out_len: int = 0
    lit_count: int = 0
    tok_count: int = 0
    match_count: int = 0
    packet_beats: int = 0
    output: bytes = b""
    packed: bytes = b""
    symbols: int = 0
    literals: int = 0
    tokens: int = 0
    matches: int = 0
    items: int = 0
    detail: str = ""

    @property
    def bytes_written(self):
        return self.out_len if self.status == OK else 0

    @property
    def record(self):
        return self.tag | (self.status << 16) | (self.bytes_written << 32)

    @property
    def status_name(self):
        return STATUS_NAMES[self.status]


def parse_header(beat):
    return {name: (beat >> low) & ((1 << width) - 1) for name, low, width in HEADER_FIELDS}


def decode_chunk(beats):
    """Decode one packet as the engine does. Returns a Result."""
    beats = [beat & BEAT_MASK for beat in beats]
    header = parse_header(beats[0]) if beats else parse_header(0)
    result = Result(tag=header["tag"], packet_beats=len(beats))
    result.dest = beats[1] & ADDR_MASK if len(beats) > 1 else 0

    def fail(code, stage, detail):
        result.status = code
        result.stage = stage
        result.detail = detail
        result.output = b""
        return result

    # dispatcher checks
    if len(beats) > MAX_PACKET_BEATS:
        return fail(TRUNC, "dispatch", f"{len(beats)} beats")
    for name in ("out_len", "lit_count", "tok_count", "match_count"):
        setattr(result, name, header[name])
    out_len = header["out_len"]
    lit_count = header["lit_count"]
    tok_count = header["tok_count"]
    match_count = header["match_count"]
    expected_beats = HEADER_BEATS + header["lit_beats"] + header["tok_beats"] + header["off_beats"]
    if out_len == 0 or out_len > MAX_OUT_LEN:
        return fail(COUNT, "dispatch", f"out_len {out_len}")
    if 2 * match_count + lit_count > out_len:
        return fail(COUNT, "dispatch", "packed stream longer than out_len")
    if len(beats) != expected_beats:
        return fail(COUNT, "dispatch", f"{len(beats)} beats, header gives {expected_beats}")
    if result.dest & 0xFFF:
        return fail(ADDR, "dispatch", f"address {result.dest:#x}")

    # tables
    lit_table = CodeTable(unpack_lengths(beats[2:10]))
    tok_table = CodeTable(unpack_lengths(beats[10:18]))
    if lit_table.oversubscribed:
        return fail(OVERSUB, "decoder", "literal table")
    if tok_table.oversubscribed:
        return fail(OVERSUB, "decoder", "token table")

    lit_start = HEADER_BEATS
    tok_start = lit_start + header["lit_beats"]
    off_start = tok_start + header["tok_beats"]
    lit_reader = BitReader(beats[lit_start:tok_start])
    tok_reader = BitReader(beats[tok_start:off_start])
    items = unpack_items(beats[off_start:])

    # decoder: tokens lead, literals are decoded as the runs take them
    packed = bytearray()
    counts = {"literals": 0, "tokens": 0, "matches": 0}

    def emit_literals(number):
        for _ in range(number):
            symbol, code = lit_reader.next_symbol(lit_table)
            if code:
                return code
            packed.append(symbol)
            counts["literals"] += 1
        return OK

    def decoder():
        pending = 0
        run_total = 0
        for _ in range(tok_count):
            symbol, code = tok_reader.next_symbol(tok_table)
            if code:
                return code, "token stream"
            counts["tokens"] += 1
            run = symbol >> 4
            kind = symbol & 0xF
            run_total += run
            if run_total > lit_count:
                return COUNT, "runs exceed lit_count"
            if kind:
                counts["matches"] += 1
                if counts["matches"] > match_count:
                    return COUNT, "more matches than match_count"
                record_run = pending + run
                packed.append(record_run & 0xFF)
                packed.append((kind << 4) | (record_run >> 8))
                pending = 0
                code = emit_literals(record_run)
            elif counts["matches"] == match_count:
                code = emit_literals(run)
            else:
                pending += run
                code = OK
            if code:
                return code, "literal stream"
        if counts["matches"] != match_count:
            return COUNT, f"{counts['matches']} matches, header gives {match_count}"
        if run_total != lit_count:
            return COUNT, f"runs add up to {run_total}, header gives {lit_count}"
        if tok_reader.bits_left() >= 128:
            return COUNT, "token stream has a spare beat"
        if lit_reader.bits_left() >= 128:
            return COUNT, "literal stream has a spare beat"
        return OK, ""

    code, detail = decoder()
    result.packed = bytes(packed)
    result.literals = counts["literals"]
    result.tokens = counts["tokens"]
    result.matches = counts["matches"]
    result.symbols = counts["literals"] + counts["tokens"]
    if code:
        return fail(code, "decoder", detail)

    # copy from the packed stream, which ends at out_len
    packed_len = 2 * match_count + lit_count
    packed_start = out_len - packed_len
    output = bytearray()
    read = 0
    item = 0
    done = 0
    while done < match_count:
        if read + 2 > len(packed):
            return fail(COUNT, "copy", "packed stream short")
        run = packed[read] | ((packed[read + 1] & 0xF) << 8)
        kind = packed[read + 1] >> 4
        read += 2
        if len(output) + run > out_len:
            return fail(OVERLEN, "copy", f"run of {run} at {len(output)}")
        output += packed[read:read + run]
        read += run
        if item >= len(items):
            return fail(OVERRUN, "copy", "offset stream ended")
        offset = items[item]
        item += 1
        if kind == 15:
            if item >= len(items):
                return fail(OVERRUN, "copy", "offset stream ended before an extension")
            length = 17 + items[item]
            item += 1
        else:
            length = kind + 2
        if offset == 0 or offset > len(output):
            return fail(BADOFFSET, "copy", f"offset {offset} at {len(output)}")
        if len(output) + length > out_len:
            return fail(OVERLEN, "copy", f"match of {length} at {len(output)}")
        # A match that would overwrite a packed byte not yet read ends the copy,
        # because the engine would read its own output as records.
        if len(output) + length > packed_start + read:
            return fail(COUNT, "copy", f"match at {len(output)} reaches unread packed byte {packed_start + read}")
        for _ in range(length):
            output.append(output[-offset])
        done += 1
    trailing = out_len - len(output)
    if trailing != len(packed) - read:
        return fail(COUNT, "copy", f"{trailing} trailing literals, {len(packed) - read} left in the packed stream")
    output += packed[read:]
    result.items = item
    if len(items) - item >= ITEMS_PER_BEAT:
        return fail(COUNT, "copy", f"{len(items) - item} offset items left")
    result.output = bytes(output)
    return result


def axi_beats(result, dest=None):
    """Expected write beats of a good chunk: (address, 256-bit data, 32-bit strobe)."""
    if result.status != OK:
        return []
    base = result.dest if dest is None else dest
    beats = []
    for start in range(0, len(result.output), AXI_BEAT_BYTES):
        piece = result.output[start:start + AXI_BEAT_BYTES]
        beats.append((base + start, int.from_bytes(piece, "little"), (1 << len(piece)) - 1))
    return beats


# Case files

STREAM_END = "F" + "0" * 32
EXPECT_END = "F" + "0" * 79


def stream_lines(packets):
    lines = []
    for beats in packets:
        for index, beat in enumerate(beats):
            flags = 1 if index == len(beats) - 1 else 0
            lines.append(f"{flags:01X}{beat & BEAT_MASK:032X}")
    lines.append(STREAM_END)
    return lines


def expect_lines(results):
    lines = []
    for result in results:
        beats = axi_beats(result)
        value = (1 << 316) | (len(beats) << 112) | ((result.dest & ADDR_MASK) << 64) | result.record
        lines.append(f"{value:080X}")
        for address, data, strobe in beats:
            value = (2 << 316) | ((address & ADDR_MASK) << 256) | data
            lines.append(f"{value:080X}")
    lines.append(EXPECT_END)
    return lines


def read_hex_lines(path):
    lines = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("//")[0].strip()
            if text:
                lines.append((number, text))
    return lines


def read_stream(path):
    packets = []
    current = []
    ended = False
    for number, text in read_hex_lines(path):
        if ended:
            raise ValueError(f"{path}:{number}: line after the end marker")
        if len(text) != 33:
            raise ValueError(f"{path}:{number}: {len(text)} digits, expected 33")
        value = int(text, 16)
        flags = value >> 128
        if flags == 0xF and value & BEAT_MASK == 0:
            ended = True
            continue
        if flags > 1:
            raise ValueError(f"{path}:{number}: flag digit {flags:X}")
        current.append(value & BEAT_MASK)
        if flags & 1:
            packets.append(current)
            current = []
    if not ended:
        raise ValueError(f"{path}: no end marker")
    if current:
        raise ValueError(f"{path}: last packet has no tlast")
    return packets


def check_case(stem):
    """Decode a case's stream file and compare with its expect file. Returns a list of errors."""
    errors = []
    packets = read_stream(stem + ".stream.hex")
    results = [decode_chunk(packet) for packet in packets]
    wanted = expect_lines(results)
    found = [text for number, text in read_hex_lines(stem + ".expect.hex")]
    if len(found) != len(wanted):
        errors.append(f"{len(found)} expect lines, model gives {len(wanted)}")
    for index, (have, want) in enumerate(zip(found, wanted)):
        if have.upper() != want:
            errors.append(f"expect line {index + 1} differs from the model")
            break
    tags = [result.tag for result in results]
    if len(set(tags)) != len(tags):
        errors.append("tags are not unique")
    return errors, results


# Self-test

def _sample_data(rng, size, kind):
    if kind == "random":
        return bytes(rng.getrandbits(8) for _ in range(size))
    if kind == "repeat":
        return bytes([rng.getrandbits(8)]) * size
    if kind == "small":
        alphabet = bytes(rng.sample(range(256), rng.randint(2, 6)))
        return bytes(rng.choice(alphabet) for _ in range(size))
    words = [bytes(rng.choice(b"etaoinshrdlu") for _ in range(rng.randint(2, 9))) for _ in range(40)]
    text = bytearray()
    while len(text) < size:
        if rng.random() < 0.05:
            text += bytes(rng.getrandbits(8) for _ in range(rng.randint(1, 12)))
        else:
            text += words[min(int(rng.paretovariate(1.2)) - 1, len(words) - 1)] + b" "
    return bytes(text[:size])


def _fibonacci_freqs():
    freqs = [0] * 256
    a, b = 1, 1
    for symbol in range(24):
        freqs[symbol] = a
        a, b = b, a + b
    return freqs


def selftest(seed=1, rounds=300, verbose=True):
    rng = random.Random(seed)
    totals = {"passed": 0, "failed": 0}

    # run one check, counting an exception as a failure
    def check(text, body):
        try:
            ok, detail = body()
        except FaultNotApplicable:
            raise
        except Exception as error:
            ok, detail = False, f"raised {error!r}"
        if ok:
            totals["passed"] += 1
        else:
            totals["failed"] += 1
            print(f"FAIL {text}: {detail}", flush=True)
        return ok

    # code lengths
    print("code lengths", flush=True)
    tables = [_fibonacci_freqs()]
    for _ in range(50):
        tables.append([rng.choice([0, 0, 1, 2, 5, 40, 300]) for _ in range(256)])

    def lengths_check(freqs):
        lengths = code_lengths(freqs)
        ok = max(lengths) <= MAX_CODE_BITS and all((length > 0) == (count > 0) for length, count in zip(lengths, freqs))
        if sum(1 for count in freqs if count) > 1:
            ok = ok and kraft_sum(lengths) == (1 << MAX_CODE_BITS)
        return ok, f"lengths {lengths}"

    for freqs in tables:
        check("code lengths", lambda: lengths_check(freqs))
    check("Fibonacci table", lambda: (max(code_lengths(_fibonacci_freqs())) == MAX_CODE_BITS, "not limited to 15 bits"))

    # compare with chunks worked out by hand from the format
    print("hand-built chunks", flush=True)

    def hand_check(data, tag, dest, tokens, wanted, packed):
        beats = encode_chunk(data, tag, dest, tokens=tokens)
        result = decode_chunk(beats)
        if beats != wanted:
            return False, "beats differ"
        return result.packed == packed and result.output == data, f"packed {result.packed.hex()}"

    header = 0x1234 | 8 << 16 | 2 << 32 | 1 << 48 | 1 << 64 | 1 << 80 | 1 << 96 | 1 << 112
    wanted = [header, 0xABC000] + [0] * 16 + [0b10, 0, 2]
    wanted[5] = 1 << 4 | 1 << 8
    wanted[11] = 1 << 16
    check("hand-built chunk abababab",
          lambda: hand_check(b"abababab", 0x1234, 0xABC000, None, wanted, bytes([2, 0x40]) + b"ab"))

    header = 0x0042 | 21 << 16 | 4 << 32 | 1 << 48 | 1 << 64 | 1 << 80 | 1 << 96 | 1 << 112
    wanted_long = [header, 0] + [0] * 16 + [0b011010, 0, 4]
    wanted_long[5] = 1 << 96 | 2 << 100 | 2 << 104
    wanted_long[12] = 1 << 60
    data = b"xyzx" + b"xyzx" * 4 + b"x"
    check("hand-built chunk with a code-15 match",
          lambda: hand_check(data, 0x42, 0, [(4, 17, 4)], wanted_long, bytes([4, 0xF0]) + b"xyzx"))

    # round trips
    print("round trips", flush=True)
    sizes = [1, 2, 3, 4, 7, 8, 9, 15, 16, 17, 31, 32, 33, 63, 64, 65, 255, 256, 1000, 4095, 4096]
    sizes += [rng.randint(1, MAX_OUT_LEN) for _ in range(rounds)]
    kinds = ["random", "repeat", "small", "text"]

    def round_trip(data, tag, dest, noise):
        beats = encode_chunk(data, tag, dest, noise=noise)
        result = decode_chunk(beats)
        ok = (result.status == OK and result.output == data and result.tag == tag and result.dest == dest
              and len(result.packed) == 2 * result.match_count + result.lit_count
              and result.symbols == result.lit_count + result.tok_count and len(beats) <= MAX_PACKET_BEATS)
        writes = axi_beats(result)
        joined = b"".join(value.to_bytes(32, "little")[:bin(strobe).count("1")] for _, value, strobe in writes)
        ok = ok and joined == data and len(writes) == (len(data) + 31) // 32
        ok = ok and all(address == dest + 32 * index for index, (address, _, _) in enumerate(writes))
        ok = ok and all(strobe == 0xFFFFFFFF for _, _, strobe in writes[:-1])
        return ok, f"{result.status_name} {result.detail}"

    for number, size in enumerate(sizes):
        kind = kinds[number % len(kinds)]
        data = _sample_data(rng, size, kind)
        tag = rng.getrandbits(16)
        dest = rng.getrandbits(36) << 12
        noise = random.Random(number) if number % 3 == 0 else None
        check(f"round trip {kind} {size} bytes", lambda: round_trip(data, tag, dest, noise))
        if verbose and number % 50 == 0:
            print(f"  {number + 1}/{len(sizes)} chunks, last {size} bytes {kind}", flush=True)

    # explicit tokens: zero runs, split runs, offsets 1 to 16 at all alignments
    print("explicit tokens", flush=True)

    def token_check(pieces):
        data, operations = build_from_pieces(pieces)
        result = decode_chunk(encode_chunk(data, 1, 0, tokens=operations))
        return result.status == OK and result.output == data, f"{result.status_name} {result.detail}"

    for offset in range(1, 17):
        for align in range(8):
            pieces = [(bytes(rng.getrandbits(8) for _ in range(16 + align)), 0, 0)]
            pieces.append((b"", rng.randint(3, 40), offset))
            pieces.append((b"", rng.randint(3, 20), rng.randint(1, 16)))
            pieces.append((bytes(rng.getrandbits(8) for _ in range(rng.randint(0, 40))), 17 + rng.randint(0, 200), offset))
            check(f"offset {offset} align {align}", lambda: token_check(pieces))

    # faults
    print("faults", flush=True)

    def fault_check(data, fault, expected):
        beats = encode_chunk(data, 1, 0x1000, fault=fault)
        result = decode_chunk(beats)
        ok = result.status == expected and result.output == b"" and (result.record >> 32) == 0
        return ok, f"{result.status_name} ({result.stage}: {result.detail}), expected {STATUS_NAMES[expected]}"

    for fault, (expected, text) in FAULTS.items():
        hits = 0
        for attempt in range(60):
            size = rng.choice([rng.randint(40, 400), rng.randint(1, MAX_OUT_LEN), MAX_OUT_LEN])
            data = _sample_data(rng, size, kinds[attempt % len(kinds)])
            try:
                check(f"{fault} on {size} bytes", lambda: fault_check(data, fault, expected))
            except FaultNotApplicable:
                continue
            hits += 1
            if hits == 8:
                break
        check(fault, lambda: (hits > 0, "no sample could take the fault"))
        if verbose:
            print(f"  {fault}: {hits} chunks, expected {STATUS_NAMES[expected]}", flush=True)

    # one-symbol tables with a stray bit
    one_symbol, operations = build_from_pieces([(b"A", 99, 1)])
    for fault in ("nocode_lit", "nocode_tok"):
        check(f"one-symbol {fault}",
              lambda: (decode_chunk(encode_chunk(one_symbol, 7, 0, tokens=operations, fault=fault)).status == NOCODE, ""))
    check("one-symbol round trip",
          lambda: (decode_chunk(encode_chunk(one_symbol, 7, 0, tokens=operations)).output == one_symbol, ""))

    # short and long packets
    check("one-beat packet", lambda: (decode_chunk([0x12345]).status == COUNT, ""))
    check("300-beat packet", lambda: (decode_chunk([0] * 300).status == TRUNC, ""))

    print(f"{totals['passed']} passed, {totals['failed']} failed", flush=True)
    return totals["failed"] == 0


# Command line

def main(argv=None):
    parser = argparse.ArgumentParser(prog="dce_model.py")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("selftest")
    command.add_argument("--seed", type=int, default=1)
    command.add_argument("--rounds", type=int, default=300)
    command = commands.add_parser("decode")
    command.add_argument("stream")
    command = commands.add_parser("check")
    command.add_argument("paths", nargs="+")
    arguments = parser.parse_args(argv)

    if arguments.command == "selftest":
        return 0 if selftest(arguments.seed, arguments.rounds) else 1

    if arguments.command == "decode":
        for number, packet in enumerate(read_stream(arguments.stream)):
            result = decode_chunk(packet)
            print(f"chunk {number} tag {result.tag:04x} beats {len(packet)} {result.status_name}"
                  f" out_len {result.out_len} symbols {result.symbols} {result.detail}")
        return 0

    failures = 0
    stems = []
    for path in arguments.paths:
        if os.path.isdir(path):
            stems += sorted(os.path.join(path, name[:-len(".stream.hex")])
                            for name in os.listdir(path) if name.endswith(".stream.hex"))
            expects = [name for name in os.listdir(path) if name.endswith(".expect.hex")]
            for name in expects:
                if not os.path.exists(os.path.join(path, name[:-len(".expect.hex")] + ".stream.hex")):
                    print(f"FAIL {name}: no stream file")
                    failures += 1
        else:
            stems.append(path[:-len(".stream.hex")] if path.endswith(".stream.hex") else path)
    if not stems:
        print("FAIL no case found")
        return 1
    for stem in stems:
        try:
            errors, results = check_case(stem)
        except (OSError, ValueError) as error:
            errors, results = [str(error)], []
        if errors:
            failures += 1
            print(f"FAIL {os.path.basename(stem)}: " + "; ".join(errors))
        else:
            good = sum(1 for result in results if result.status == OK)
            print(f"ok   {os.path.basename(stem)}: {len(results)} chunks, {good} good")
    print(f"{len(stems) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
