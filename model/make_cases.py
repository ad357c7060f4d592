#!/usr/bin/env python3
# Maar-DCE bench cases

import argparse
import os
import random
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import dce_model as model  # noqa: E402

GENERATOR = "model/make_cases.py"
LETTERS = b"etaoinshrdlcumwfgypbvkjxqz"
LETTER_WEIGHTS = [12, 9, 8, 8, 7, 7, 6, 6, 6, 4, 4, 3, 3, 2, 2, 2, 2, 2, 2, 1, 1, 1, 1, 1, 1, 1]
SEPARATORS = [b" ", b", ", b". ", b"\n"]
FIELD_CHARS = b"0123456789abcdef"

# Peak case. The letters lie in one beat of the literal code lengths and the
# literal chunks use one token symbol, to keep every table build short. The
# near bytes of the first two waves (base, added per slice below slice 3) were
# tuned in the peak check so that every copy unit reaches its far matches as
# the last decoder starts its literal chunk.
PEAK_LETTERS = b"abcdefghijklmnop"
PEAK_FIRST = 120
PEAK_NEAR_OFFSET = 16
PEAK_NEAR_BYTES = [(1110, 50), (640, 50), (0, 0)]
PEAK_LITERALS = 660


def cumulative_zipf(count, exponent):
    total = 0.0
    weights = []
    for rank in range(count):
        total += 1.0 / (rank + 1) ** exponent
        weights.append(total)
    return weights


class TextSource:
    """Text-like data: Zipf-drawn phrases from a fixed vocabulary, with hex fields between them.

    The defaults were tuned so that greedy matching of a 4 KB chunk gives about
    900 literals, 200 matches and 1,470 bytes of chunk."""

    def __init__(self, rng, phrases=50, exponent=1.0, short_field=0.10, long_field=0.17,
                 short_length=(3, 8), long_length=(16, 30), phrase_words=(3, 6)):
        self.rng = rng
        vocabulary = [bytes(rng.choices(LETTERS, LETTER_WEIGHTS, k=rng.randint(2, 9))) for _ in range(500)]
        word_weights = cumulative_zipf(len(vocabulary), 1.0)
        self.phrases = [b" ".join(rng.choices(vocabulary, cum_weights=word_weights, k=rng.randint(*phrase_words)))
                        for _ in range(phrases)]
        self.phrase_weights = cumulative_zipf(phrases, exponent)
        self.short_field = short_field
        self.long_field = long_field
        self.short_length = short_length
        self.long_length = long_length

    def chunk(self, size):
        rng = self.rng
        text = bytearray()
        while len(text) < size:
            text += rng.choices(self.phrases, cum_weights=self.phrase_weights, k=1)[0]
            draw = rng.random()
            if draw < self.long_field:
                length = rng.randint(*self.long_length)
            elif draw < self.long_field + self.short_field:
                length = rng.randint(*self.short_length)
            else:
                length = 0
            if length:
                text += b" " + bytes(rng.choice(FIELD_CHARS) for _ in range(length)) + b" "
            else:
                text += rng.choice(SEPARATORS)
        return bytes(text[:size])


def random_bytes(rng, size):
    return bytes(rng.getrandbits(8) for _ in range(size))


def literal_tokens(size):
    return [(size, 0, 0)]


def long_match_chunk(rng, size=4096, first=32, run=(1, 4), length=(17, 350), near=200):
    """Long code-15 matches with long offsets, between short literal runs."""
    pieces = [(random_bytes(rng, first), 0, 0)]
    position = first
    while position < size:
        literals = random_bytes(rng, min(rng.randint(*run), size - position))
        position += len(literals)
        room = size - position
        if room < 17:
            pieces.append((literals + random_bytes(rng, room), 0, 0))
            break
        match = min(rng.randint(*length), room)
        if room - match < 17 + run[1]:
            match = room
        farthest = min(position, model.MAX_OFFSET)
        offset = rng.randint(min(near, farthest), farthest)

        # keep the first matches from overlapping while the output is short
        if farthest < near:
            match = min(match, offset)
        pieces.append((literals, match, offset))
        position += match
    return model.build_from_pieces(pieces)


def letters(rng, size):
    return bytes(rng.choice(PEAK_LETTERS) for _ in range(size))


def peak_copy_chunk(rng, first, near_bytes, size=4096, length=(200, 600), far=64):
    """Literals, a near match that copies slowly, then long far matches back to back.

    The near match reads two words back, so every step waits for the write of
    the word before it. Far offsets of 64 or more never wait."""
    pieces = [(letters(rng, first), 0, 0)]
    position = first
    while near_bytes > 0:
        match = min(near_bytes, model.MAX_MATCH)
        pieces.append((b"", match, PEAK_NEAR_OFFSET))
        position += match
        near_bytes -= match
    while position < size:
        room = size - position
        match = min(rng.randint(*length), room)
        if room - match < length[0]:
            match = room
        offset = rng.randint(far, min(position, model.MAX_OFFSET - 2))
        pieces.append((b"", match, offset))
        position += match
    return model.build_from_pieces(pieces)


def short_match_chunk(rng, size=4096, run=(0, 2), length=(3, 8)):
    """Many short matches, for a long offset stream."""
    pieces = [(random_bytes(rng, 16), 0, 0)]
    position = 16
    while position < size:
        literals = random_bytes(rng, min(rng.randint(*run), size - position))
        position += len(literals)
        room = size - position
        if room < 3:
            pieces.append((literals + random_bytes(rng, room), 0, 0))
            break
        match = min(rng.randint(*length), room)
        if 0 < room - match < 3:
            match = room
        offset = rng.randint(1, min(position, model.MAX_OFFSET))
        pieces.append((literals, match, offset))
        position += match
    return model.build_from_pieces(pieces)


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.packets = []
        self.results = []
        self.labels = []
        self.used_tags = set()
        self.used_pages = set()

    def new_tag(self):
        while True:
            tag = self.rng.getrandbits(16)
            if tag not in self.used_tags:
                self.used_tags.add(tag)
                return tag

    def new_dest(self, page=None):
        while page is None or page in self.used_pages:
            page = self.rng.getrandbits(36)
        self.used_pages.add(page)
        return page << 12

    def add(self, label, data, tokens=None, fault=None, dest=None, **options):
        tag = self.new_tag()
        if dest is None:
            dest = self.new_dest()
        beats = model.encode_chunk(data, tag, dest, tokens=tokens, fault=fault, **options)
        return self.add_packet(label, beats, data=data, fault=fault)

    def add_packet(self, label, beats, data=None, fault=None):
        result = model.decode_chunk(beats)
        if fault is None:
            if result.status != model.OK or result.output != data:
                raise RuntimeError(f"{self.name} {label}: {result.status_name} {result.detail}")
        elif result.status != model.FAULTS[fault][0]:
            raise RuntimeError(f"{self.name} {label}: {result.status_name}, expected {model.FAULTS[fault][0]}")
        self.packets.append(beats)
        self.results.append(result)
        self.labels.append(label)
        return result

    def write(self, folder):
        comment = f"// Generated by {GENERATOR} from the reference model, case {self.name}. Do not edit."
        paths = []
        for suffix, lines in (("stream", model.stream_lines(self.packets)),
                              ("expect", model.expect_lines(self.results))):
            path = os.path.join(folder, f"{self.name}.{suffix}.hex")
            with open(path, "w") as handle:
                handle.write(comment + "\n")
                handle.write("\n".join(lines) + "\n")
            paths.append(path)
        return sum(os.path.getsize(path) for path in paths)

    def summary(self):
        good = [result for result in self.results if result.status == model.OK]
        beats = sum(len(packet) for packet in self.packets)
        output = sum(result.out_len for result in good)
        return f"{len(self.results)} chunks ({len(good)} good), {beats} beats in, {output} bytes out"


def mix_line(results):
    rows = [(result.lit_count, result.match_count, result.tok_count, result.lit_count + result.tok_count,
             16 * result.packet_beats) for result in results]
    means = [statistics.mean(column) for column in zip(*rows)]
    lows = [min(column) for column in zip(*rows)]
    highs = [max(column) for column in zip(*rows)]
    names = ["literals", "matches", "tokens", "symbols", "chunk bytes"]
    return ", ".join(f"{name} {mean:.0f} ({low} to {high})" for name, mean, low, high in zip(names, means, lows, highs))


# Cases

def case_sustained():
    case = Case("sustained", 101)
    source = TextSource(case.rng)
    for number in range(64):
        case.add(f"text {number}", source.chunk(4096))
    print(f"  mix per chunk: {mix_line(case.results)}")
    return case


def case_peak():
    case = Case("peak", 202)
    rng = case.rng

    # three waves of copy chunks, one chunk per slice in each
    for wave, (near_bytes, stagger) in enumerate(PEAK_NEAR_BYTES):
        for slice_index in range(4):
            data, tokens = peak_copy_chunk(rng, PEAK_FIRST, near_bytes + stagger * (3 - slice_index))
            case.add(f"copy wave {wave}, slice {slice_index}", data, tokens=tokens)

    # then one literal chunk per slice, which waits for a copy unit
    for slice_index in range(4):
        data = letters(rng, PEAK_LITERALS)
        case.add(f"literals, slice {slice_index}", data, tokens=literal_tokens(len(data)))

    print(f"  mix per chunk: {mix_line(case.results)}")
    return case


def case_limits():
    case = Case("limits", 303)
    rng = case.rng
    source = TextSource(rng)

    # sizes
    case.add("one byte", b"\x5a")
    case.add("two literals, no match", random_bytes(rng, 2))
    case.add("4096 bytes of text", source.chunk(4096))
    incompressible = random_bytes(rng, 4096)
    case.add("4096 random bytes, all literals", incompressible, tokens=literal_tokens(4096))

    # largest legal chunk: flat literals, 12 codes of 15 bits fill the packet to 288 beats
    flat = bytearray(value for value in range(256) for _ in range(16))
    rng.shuffle(flat)
    lengths = [8] * 256
    for symbol in rng.sample(range(256), 12):
        lengths[symbol] = 15
    result = case.add("288 beats", bytes(flat), tokens=literal_tokens(4096), lit_lengths=lengths)
    if result.packet_beats != model.MAX_PACKET_BEATS:
        raise RuntimeError(f"largest chunk has {result.packet_beats} beats")

    # single-symbol tables, longest match and longest record run
    data, tokens = model.build_from_pieces([(b"A", 99, 1)])
    case.add("one-symbol tables", data, tokens=tokens)
    data, tokens = model.build_from_pieces([(random_bytes(rng, 1), 4095, 1)])
    case.add("longest match, offset 1 length 4095", data, tokens=tokens)
    data, tokens = model.build_from_pieces([(random_bytes(rng, 4093), 3, 100)])
    case.add("record run of 4093", data, tokens=tokens)
    data, tokens = model.build_from_pieces([(random_bytes(rng, 16), 3, 1), (random_bytes(rng, 15), 3, 2),
                                            (random_bytes(rng, 30), 16, 7), (random_bytes(rng, 31), 17, 8),
                                            (random_bytes(rng, 45), 18, 40), (random_bytes(rng, 3), 0, 0)])
    case.add("runs of 15, 16, 30, 31 and 45, lengths 3, 16, 17, 18", data, tokens=tokens)

    # offsets 1, 7, 8 and the largest legal offset, 4093
    pieces = [(random_bytes(rng, 64), 40, 1), (random_bytes(rng, 3), 40, 7), (random_bytes(rng, 5), 40, 8)]
    data, tokens = model.build_from_pieces(pieces)
    filler = random_bytes(rng, 4093 - len(data))
    data, tokens = model.build_from_pieces(pieces + [(filler, 3, 4093)])
    case.add("offsets 1, 7, 8 and 4093", data, tokens=tokens)

    # offsets 1 to 16 at every output alignment, some behind a zero run
    for offset_group in range(4):
        pieces = [(random_bytes(rng, 16), 0, 0)]
        position = 16
        for offset in range(4 * offset_group + 1, 4 * offset_group + 5):
            for align in range(8):
                gap = (align - position) % 8 or 8
                length = rng.randint(3, 40)
                pieces.append((random_bytes(rng, gap), length, offset))
                position += gap + length
                if rng.random() < 0.5:
                    length = rng.randint(3, 24)
                    pieces.append((b"", length, rng.randint(1, 16)))
                    position += length
        data, tokens = model.build_from_pieces(pieces)
        case.add(f"offsets {4 * offset_group + 1} to {4 * offset_group + 4} at all alignments", data, tokens=tokens)

    # overlapping matches at offsets 8 to 32
    pieces = [(random_bytes(rng, 32), 0, 0)]
    for offset in range(8, 33):
        pieces.append((random_bytes(rng, rng.randint(0, 3)), rng.randint(100, 150), offset))
    data, tokens = model.build_from_pieces(pieces)
    case.add("overlapping matches, offsets 8 to 32", data, tokens=tokens)

    # short chunks
    for number in range(24):
        case.add(f"short chunk {number}", source.chunk(rng.randint(8, 96)))

    # ignored bits set
    case.add("ignored header, address and padding bits set", source.chunk(3000), noise=random.Random(7))
    case.add("top address page", source.chunk(1000), dest=case.new_dest((1 << 36) - 1))

    # identical chunks, four to a slice
    data, tokens = model.build_from_pieces([(random_bytes(rng, 64), 4032, 64)])
    for number in range(16):
        case.add(f"identical chunk {number}", data, tokens=tokens)

    # odd beat count last
    for size in range(1000, 1100):
        data = source.chunk(size)
        beats = model.encode_chunk(data, 0, 0)
        if len(beats) % 2:
            break
    result = case.add("odd beat count, last of the case", data)
    if result.packet_beats % 2 == 0:
        raise RuntimeError("last chunk has an even beat count")
    return case


def fault_sample(source, rng, fault, size=(200, 1500)):
    for _ in range(200):
        data = source.chunk(rng.randint(*size))
        try:
            model.encode_chunk(data, 0, 0x1000, fault=fault)
            return data
        except model.FaultNotApplicable:
            continue
    raise RuntimeError(f"no sample takes fault {fault}")


def case_errors():
    case = Case("errors", 404)
    rng = case.rng
    source = TextSource(rng)

    def good():
        case.add("good", source.chunk(rng.randint(100, 2000)))

    order = ["oversub_lit", "oversub_tok", "nocode_lit", "nocode_tok", "overrun_lit", "overrun_tok",
             "overrun_off", "badoffset", "badoffset_zero", "badoffset_max", "overlen", "overlen_out_len",
             "count_out_len_zero", "count_out_len_big", "count_sum", "count_packet_long", "count_packet_short",
             "count_match_less", "count_match_more", "count_lit_less", "count_lit_more", "count_tok_less",
             "count_lit_pad", "count_tok_pad", "count_off_pad", "count_out_len_more", "count_out_len_less",
             "addr"]
    if sorted(order + ["trunc"]) != sorted(model.FAULTS):
        raise RuntimeError("fault list out of date")
    for fault in order:
        data = fault_sample(source, rng, fault)
        case.add(model.FAULTS[fault][1], data, fault=fault)
        good()

    # one-symbol tables with a stray bit
    data, tokens = model.build_from_pieces([(b"A", 99, 1)])
    case.add("one-symbol literal table, stray 1 bit", data, tokens=tokens, fault="nocode_lit")
    good()
    case.add("one-symbol token table, stray 1 bit", data, tokens=tokens, fault="nocode_tok")
    good()

    # packets over 288 beats
    case.add("289-beat packet", source.chunk(1000), fault="trunc", trunc_beats=289)
    good()
    case.add("1100-beat packet", source.chunk(1000), fault="trunc", trunc_beats=1100)
    good()

    codes = sorted({result.status for result in case.results})
    print("  codes: " + " ".join(model.STATUS_NAMES[code] for code in codes))
    return case


def case_matches600():
    case = Case("matches600", 505)
    rng = case.rng
    source = TextSource(rng)
    case.add("text", source.chunk(4096))
    data, tokens = short_match_chunk(rng)
    result = case.add("about 600 short matches", data, tokens=tokens)
    print(f"  {result.match_count} matches, {result.tok_count} tokens, {result.items} offset items")
    case.add("text", source.chunk(4096))

    data, tokens = model.build_from_pieces([(random_bytes(rng, 1), 0, 0)] + [(b"", 3, 1)] * 1365)
    result = case.add("1365 matches of 3 bytes", data, tokens=tokens)
    print(f"  {result.match_count} matches in the densest chunk")
    case.add("text", source.chunk(4096))

    data, tokens = long_match_chunk(rng, first=17, run=(0, 0), length=(17, 17), near=1)
    result = case.add("code-15 matches only", data, tokens=tokens)
    print(f"  {result.match_count} code-15 matches, {result.items} offset items")
    for number in range(3):
        case.add("text", source.chunk(4096))

    def spare_items(items, extended, fault):
        # the padding beat adds ten items to those left in the last beat
        spare = (10 - items % 10) % 10 + (10 if fault else 0)
        data, tokens = counted_matches(rng, items - extended, extended)
        result = case.add(f"{spare} spare offset items", data, tokens=tokens, fault=fault)
        print(f"  {items} offset items and {spare} spare: {model.STATUS_NAMES[result.status]}")

    # more than 512 offset items in every tile, spare items between
    for number in range(20):
        data, tokens = short_match_chunk(rng, size=4096 - 8 * (number % 4))
        result = case.add(f"many offsets {number}", data, tokens=tokens)
        if not 540 <= result.items < 1024:
            raise RuntimeError(f"offsets chunk {number} has {result.items} items")
        if number % 4 == 3:
            spare_items(60, 3, "count_off_pad")
            spare_items(59, 2, "count_off_pad")
            spare_items(51, 4, None)
    return case


def counted_matches(rng, matches, extended=0):
    """A short chunk of exactly this many matches, the first ones code 15."""
    pieces = [(random_bytes(rng, 8), 0, 0)]
    position = 8
    for number in range(matches):
        literals = random_bytes(rng, rng.randint(0, 3))
        position += len(literals)
        length = rng.randint(17, 40) if number < extended else rng.randint(3, 12)
        pieces.append((literals, length, rng.randint(1, min(position, 64))))
        position += length
    pieces.append((random_bytes(rng, rng.randint(1, 9)), 0, 0))
    return model.build_from_pieces(pieces)


def case_mixed():
    case = Case("mixed", 606)
    rng = case.rng
    sources = [TextSource(rng), TextSource(rng, phrases=200, short_field=0.4, long_field=0.3),
               TextSource(rng, phrases=10, exponent=1.5, short_field=0.02, long_field=0.02)]
    kinds = ["text", "sparse text", "dense text", "random", "long matches", "short matches", "repeated byte"]
    for number in range(40):
        kind = kinds[number % len(kinds)] if number < len(kinds) else rng.choice(kinds)
        size = rng.choice([rng.randint(1, 64), rng.randint(1, 4096), rng.randint(1, 4096), 4096])
        tokens = None
        if kind == "text":
            data = sources[0].chunk(size)
        elif kind == "sparse text":
            data = sources[1].chunk(size)
        elif kind == "dense text":
            data = sources[2].chunk(size)
        elif kind == "random":
            data = random_bytes(rng, size)
        elif kind == "long matches":
            size = max(size, 200)
            data, tokens = long_match_chunk(rng, size=size)
        elif kind == "short matches":
            size = max(size, 32)
            data, tokens = short_match_chunk(rng, size=size)
        else:
            data = bytes([rng.getrandbits(8)]) * size
        noise = random.Random(number) if rng.random() < 0.5 else None
        case.add(f"{kind}, {size} bytes", data, tokens=tokens, noise=noise)
    return case


def case_fill_queues():
    case = Case("fill_queues", 9)
    rng = case.rng
    source = TextSource(rng)

    # fill slices 1 to 3 with slow overlapping copies and slice 0 with tiny chunks
    for group in range(4):
        case.add("tiny", source.chunk(16))
        for number in range(3):
            data, tokens = model.build_from_pieces([(random_bytes(rng, 17), 4096 - 17, 17)])
            case.add(f"offset 17 copy {group}.{number}", data, tokens=tokens)
    case.add("tiny", source.chunk(16))

    # add matches without literals, for two bytes a cycle on every lane
    for number in range(16):
        size = 2560 - rng.randrange(0, 640)
        data, tokens = short_match_chunk(rng, size=size, run=(0, 0))
        case.add(f"matches only {number}", data, tokens=tokens)
    return case


def case_reclaim():
    case = Case("reclaim", 808)
    rng = case.rng
    source = TextSource(rng)

    # let one decoder release more than seven tiny chunks behind a long one
    # The dispatcher counts each decoder's released chunks until their words
    # leave staging in arrival order, which can be every entry of its queue.
    for group in range(12):
        data, tokens = short_match_chunk(rng, size=rng.randint(4096, 4096), run=(0, 0), length=(3, 8))
        case.add(f"matches only {group}", data, tokens=tokens)
        for number in range(3):
            case.add("tiny", source.chunk(rng.randint(8, 24)))
    return case


CASES = {
    "sustained": case_sustained,
    "peak": case_peak,
    "limits": case_limits,
    "errors": case_errors,
    "matches600": case_matches600,
    "mixed": case_mixed,
    "fill_queues": case_fill_queues,
    "reclaim": case_reclaim,
}


def main():
    parser = argparse.ArgumentParser(prog="make_cases.py")
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("names", nargs="*", default=list(CASES))
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    total = 0
    for name in arguments.names:
        print(f"{name}", flush=True)
        case = CASES[name]()
        size = case.write(arguments.out)
        total += size
        print(f"  {case.summary()}, files {size / 1024:.0f} KB", flush=True)
    print(f"all cases: {total / 1024:.0f} KB")
    return 0


if __name__ == "__main__":
    sys.exit(main())
