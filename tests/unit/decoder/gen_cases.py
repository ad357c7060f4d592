#!/usr/bin/env python3
"""Decoder unit cases with their own expected results."""

import argparse
import heapq
import os
import random
import sys

OK, OVERSUB, NOCODE, OVERRUN, COUNT = 0, 1, 2, 3, 6
MAX_LEN = 15


def huffman_lengths(freqs, limit=MAX_LEN):
    """Code lengths of at most `limit` bits for the symbols with a nonzero count."""
    used = [s for s, f in enumerate(freqs) if f > 0]
    lengths = [0] * len(freqs)
    if not used:
        return lengths
    if len(used) == 1:
        lengths[used[0]] = 1
        return lengths
    weights = {s: freqs[s] for s in used}
    while True:
        heap = [(w, i, [s]) for i, (s, w) in enumerate(sorted(weights.items()))]
        heapq.heapify(heap)
        depth = {s: 0 for s in used}
        tie = len(heap)
        while len(heap) > 1:
            w1, _, a = heapq.heappop(heap)
            w2, _, b = heapq.heappop(heap)
            for s in a + b:
                depth[s] += 1
            heapq.heappush(heap, (w1 + w2, tie, a + b))
            tie += 1
        if max(depth.values()) <= limit:
            for s in used:
                lengths[s] = depth[s]
            return lengths
        weights = {s: w // 2 + 1 for s, w in weights.items()}


def canonical_codes(lengths):
    """Canonical codes as DEFLATE assigns them: {symbol: (code, length)}."""
    count = [0] * (MAX_LEN + 2)
    for n in lengths:
        if n:
            count[n] += 1
    code = 0
    first = [0] * (MAX_LEN + 2)
    for n in range(1, MAX_LEN + 1):
        code = (code + count[n - 1]) << 1 if n > 1 else 0
        first[n] = code
    codes = {}
    nxt = list(first)
    for s, n in enumerate(lengths):
        if n:
            codes[s] = (nxt[n], n)
            nxt[n] += 1
    return codes


def kraft_over(lengths):
    return sum(2.0 ** -n for n in lengths if n) > 1.0


class BitWriter:
    def __init__(self):
        self.bits = []

    def put(self, code, length):
        for i in range(length - 1, -1, -1):
            self.bits.append((code >> i) & 1)

    def beats(self):
        nbeats = (len(self.bits) + 127) // 128
        out = []
        for b in range(nbeats):
            v = 0
            for i in range(128):
                k = b * 128 + i
                if k < len(self.bits) and self.bits[k]:
                    v |= 1 << i
            out.append(v)
        return out


class StreamReader:
    """Reads symbols as the engine does: bits past the end read as 0."""

    def __init__(self, beats, lengths):
        self.beats = beats
        self.nbits = len(beats) * 128
        self.pos = 0
        self.table = {(n, c): s for s, (c, n) in canonical_codes(lengths).items()}

    def bit(self, i):
        if i >= self.nbits:
            return 0
        return (self.beats[i // 128] >> (i % 128)) & 1

    def next(self):
        code = 0
        for n in range(1, MAX_LEN + 1):
            code = (code << 1) | self.bit(self.pos + n - 1)
            if (n, code) in self.table:
                if n > self.nbits - self.pos:
                    return None, OVERRUN
                self.pos += n
                return self.table[(n, code)], OK
        return None, NOCODE

    def left(self):
        return self.nbits - self.pos


def make_content(rng, n_matches, n_literals, trailing, skew, clump=0.0):
    """Random tokens and literals with `n_matches` matches and `n_literals` literals."""
    runs = [0] * (n_matches + 1)
    if n_matches == 0:
        runs[0] = n_literals
    else:
        body = n_literals - trailing
        spread = [rng.expovariate(1.0) ** clump for _ in range(n_matches)]
        for i in rng.choices(range(n_matches), weights=spread, k=body):
            runs[i] += 1
        runs[n_matches] = trailing
    tokens = []
    for i in range(n_matches):
        r = runs[i]
        while r > 15:
            tokens.append(15 << 4)
            r -= 15
        code = min(15, 1 + int(rng.expovariate(0.35)))
        tokens.append((r << 4) | code)
    r = runs[n_matches]
    while r > 0:
        piece = min(r, 15)
        tokens.append(piece << 4)
        r -= piece
    alphabet = list(range(256))
    weights = [1.0 / (1 + k) ** skew for k in range(256)]
    rng.shuffle(alphabet)
    literals = rng.choices(alphabet, weights=weights, k=n_literals)
    return tokens, literals


class Chunk:
    def __init__(self, tokens, literals, slice_=0, tile=0, tag=0):
        self.tokens = tokens
        self.literals = literals
        self.slice = slice_
        self.tile = tile
        self.tag = tag
        lf = [0] * 256
        for s in literals:
            lf[s] += 1
        tf = [0] * 256
        for s in tokens:
            tf[s] += 1
        self.lit_len = huffman_lengths(lf)
        self.tok_len = huffman_lengths(tf)
        self.lit_count = len(literals)
        self.tok_count = len(tokens)
        self.match_count = sum(1 for t in tokens if t & 15)
        self.extra_lit_beats = 0
        self.extra_tok_beats = 0
        self.lit_beats_override = None
        self.tok_beats_override = None
        self.tok_bits_override = None
        self.expect_err = OK

    def encode(self):
        lc = canonical_codes(self.lit_len)
        tc = canonical_codes(self.tok_len)
        lw = BitWriter()
        for s in self.literals:
            lw.put(*lc[s])
        tw = BitWriter()
        for s in self.tokens:
            tw.put(*tc[s])
        if self.tok_bits_override is not None:
            tw.bits = self.tok_bits_override
        self.lit_stream = lw.beats() + [0] * self.extra_lit_beats
        self.tok_stream = tw.beats() + [0] * self.extra_tok_beats
        if self.lit_beats_override is not None:
            self.lit_stream = self.lit_stream[:self.lit_beats_override]
        if self.tok_beats_override is not None:
            self.tok_stream = self.tok_stream[:self.tok_beats_override]
        items = []
        for t in self.tokens:
            if t & 15:
                items.append(1)
                if t & 15 == 15:
                    items.append(0)
        off_beats = (len(items) + 9) // 10
        beats = []
        header = (self.tag
                  | (4096 << 16)
                  | (self.lit_count << 32)
                  | (self.tok_count << 48)
                  | (self.match_count << 64)
                  | (len(self.lit_stream) << 80)
                  | (len(self.tok_stream) << 96)
                  | (off_beats << 112))
        beats.append(header)
        beats.append(0)
        for lengths in (self.lit_len, self.tok_len):
            for b in range(8):
                v = 0
                for i in range(32):
                    v |= lengths[b * 32 + i] << (4 * i)
                beats.append(v)
        beats += self.lit_stream + self.tok_stream
        beats += [0x001001001001001001001001001001] * off_beats
        self.beats = beats
        self.expected = self.predict()

    def predict(self):
        """Tokens lead and literals are decoded as the runs need them."""
        if kraft_over(self.lit_len) or kraft_over(self.tok_len):
            return OVERSUB, []
        lits = StreamReader(self.lit_stream, self.lit_len)
        toks = StreamReader(self.tok_stream, self.tok_len)
        out = []
        pending = 0
        total = 0
        matches = 0
        for _ in range(self.tok_count):
            t, err = toks.next()
            if err:
                return err, []
            total += t >> 4
            if total > self.lit_count:
                return COUNT, []
            pending += t >> 4
            if t & 15:
                matches += 1
                if matches > self.match_count:
                    return COUNT, []
                out += [pending & 0xFF, ((t & 15) << 4) | (pending >> 8)]
            if t & 15 or matches == self.match_count:
                for _ in range(pending):
                    s, err = lits.next()
                    if err:
                        return err, []
                    out.append(s)
                pending = 0
        if matches != self.match_count or total != self.lit_count:
            return COUNT, []
        if toks.left() >= 128 or lits.left() >= 128:
            return COUNT, []
        return OK, out


def write_case(path, chunks, start_word, grant_percent, gap_percent, overhead=0):
    stage = [0] * 512
    word = start_word
    rows = []
    for c in chunks:
        c.encode()
        base = word % 512
        for b, v in enumerate(c.beats):
            w = (base + b // 2) % 512
            if b % 2:
                stage[w] |= v << 128
            else:
                stage[w] |= v
        word += (len(c.beats) + 1) // 2
        rows.append((base, c))
    if word - start_word > 512:
        sys.exit(f"{path}: chunks need {word - start_word} staging words")
    with open(path, "w") as f:
        f.write(f"# Generated by tests/unit/decoder/gen_cases.py\n")
        f.write(f"grant {grant_percent} gap {gap_percent}\n")
        if overhead:
            f.write(f"overhead {overhead}\n")
        for w in range(512):
            f.write(f"w {stage[w]:064x}\n")
        for base, c in rows:
            err, packed = c.expected
            if c.expect_err is not None and err != c.expect_err:
                sys.exit(f"{path}: chunk predicted status {err}, wanted {c.expect_err}")
            f.write(f"c {base} {len(c.lit_stream)} {len(c.tok_stream)} {c.lit_count} {c.tok_count} "
                    f"{c.match_count} {c.slice} {c.tile} {err} {len(packed)}\n")
            for x in packed:
                f.write(f"b {x:02x}\n")
        f.write("e\n")
    return rows


def typical_chunk(rng, tag, literals=900, matches=200, skew=1.1):
    trailing = rng.randrange(0, 20)
    tokens, lits = make_content(rng, matches, literals, trailing, skew, clump=2.0)
    return Chunk(tokens, lits, rng.randrange(4), rng.randrange(4), tag)


def small_chunk(rng, tag, literals, matches, skew=0.8):
    trailing = rng.randrange(0, literals + 1) if matches else literals
    trailing = min(trailing, literals)
    tokens, lits = make_content(rng, matches, literals, trailing, skew)
    return Chunk(tokens, lits, rng.randrange(4), rng.randrange(4), tag)


def cut_chunk(rng, tag, stream, past, literals=200, skew=0.8, bits=None):
    """A chunk whose literal or token stream, cut to its whole beats, leaves
    exactly its last `past` codes ending past the stream's end; `bits` gives
    the coded length of the stream before the cut. Nothing else is wrong."""
    for _ in range(20000):
        c = small_chunk(rng, tag, literals, 23, skew)
        symbols, lengths = (c.literals, c.lit_len) if stream == "lit" else (c.tokens, c.tok_len)
        ends = []
        for s in symbols:
            ends.append((ends[-1] if ends else 0) + lengths[s])
        if not ends or ends[-1] < 128 or ends[-1] % 128 == 0:
            continue
        if bits is not None and ends[-1] != bits:
            continue
        beats = ends[-1] // 128
        if sum(1 for e in ends if e > 128 * beats) != past:
            continue
        if stream == "lit":
            c.lit_beats_override = beats
        else:
            c.tok_beats_override = beats
        c.expect_err = OVERRUN
        return c
    sys.exit(f"gen_cases: no chunk with {past} {stream} codes past the end")


def cases(outdir, seed):
    rng = random.Random(seed)
    made = []

    def emit(name, chunks, start=None, grant=33, gap=0, overhead=0):
        path = os.path.join(outdir, name + ".case")
        write_case(path, chunks, rng.randrange(512) if start is None else start, grant, gap, overhead)
        made.append(path)
        print(f"gen_cases: {name}: {len(chunks)} chunks")

    # hand-sized chunks
    c = Chunk([0x13], [0x41], tag=1)
    c2 = Chunk([0x00 | 0x21, 0x10], [7, 8, 9], tag=2)
    c3 = Chunk([0x0F], [], tag=3)
    c4 = Chunk([0x30], [1, 2, 3], tag=4)
    emit("tiny", [c, c2, c3, c4], start=0)

    # empty streams and one-symbol alphabets
    e1 = Chunk([], [], tag=5)
    e2 = Chunk([0x01, 0x01, 0x01], [], tag=6)
    e3 = Chunk([0xF0, 0xF0, 0x23], [5] * 32, tag=7)
    emit("empty", [e1, e2, e3, e1])

    # long runs, record runs above 255, extended matches
    rows = []
    for t in range(4):
        tokens, lits = make_content(rng, 3, 700, 50, 0.5)
        rows.append(Chunk(tokens, lits, t, 3 - t, 10 + t))
    emit("longrun", rows)

    # mixed sizes with random grants
    rows = [small_chunk(rng, 20 + i, rng.randrange(0, 300), rng.randrange(0, 60)) for i in range(8)]
    emit("mixed", rows, grant=50, gap=30)

    # table ring: large alphabets force waits for space
    rows = []
    for i in range(5):
        tokens, lits = make_content(rng, 120, 600, 5, 0.0)
        rows.append(Chunk(tokens, lits, i % 4, i % 4, 40 + i))
    emit("ring", rows, grant=33)

    # slow grants
    rows = [small_chunk(rng, 50 + i, 200, 40) for i in range(4)]
    emit("slowgrant", rows, grant=10)

    # sustained 4 KB chunks for the cycle figure
    rows = [typical_chunk(rng, 60 + i) for i in range(6)]
    emit("perf", rows, grant=33, overhead=80)

    # faults, one per chunk, between good chunks
    faults = []
    good = lambda t: small_chunk(rng, t, 100, 20)

    f = good(70)
    f.lit_len = list(f.lit_len)
    used = [s for s, n in enumerate(f.lit_len) if n]
    f.lit_len[used[0]] = 1
    f.lit_len[used[1]] = 1
    f.lit_len[used[2]] = 1
    f.expect_err = OVERSUB
    faults.append(f)
    faults.append(good(71))

    f = Chunk([0x11, 0x11], [3, 3], tag=72)
    f.tok_len = [0] * 256
    f.tok_len[0x11] = 1
    f.tok_bits_override = [0, 1] + [0] * 126
    f.expect_err = NOCODE
    faults.append(f)
    faults.append(good(73))

    f = good(74)
    f.lit_beats_override = 0
    f.expect_err = None
    faults.append(f)

    f = good(75)
    f.extra_tok_beats = 1
    f.expect_err = COUNT
    faults.append(f)

    f = good(76)
    f.match_count += 1
    f.expect_err = COUNT
    faults.append(f)

    f = good(77)
    f.lit_count -= 1
    f.expect_err = None
    faults.append(f)

    f = good(79)
    f.lit_count += 1
    f.expect_err = COUNT
    faults.append(f)

    # a literal stream that fills its beat exactly, with lit_count one high:
    # the extra literal is never needed, so the runs give COUNT and not OVERRUN
    f = Chunk([0xF0] * 8 + [0x81], [rng.choice([1, 2]) for _ in range(128)], tag=85)
    f.lit_count += 1
    f.expect_err = COUNT
    faults.append(f)

    faults.append(good(78))
    emit("faults", faults, grant=40, gap=20)

    # overrun: literal stream cut by one beat
    rows = []
    for t in range(3):
        f = good(80 + t)
        f.encode()
        f.lit_beats_override = len(f.lit_stream) - 1
        f.expect_err = None
        rows.append(f)
    rows.append(good(84))
    emit("overrun", rows)

    # tables written across the ring end
    rows = [small_chunk(rng, 90 + i, 400, 80, 0.0) for i in range(6)]
    emit("wrap", rows, start=480)

    # random regression
    for k in range(6):
        rows = []
        for i in range(rng.randrange(2, 7)):
            kind = rng.random()
            if kind < 0.2:
                rows.append(typical_chunk(rng, 100 + i, literals=rng.randrange(300, 900),
                                          matches=rng.randrange(50, 200), skew=rng.uniform(0.3, 1.5)))
            else:
                rows.append(small_chunk(rng, 100 + i, rng.randrange(0, 400), rng.randrange(0, 80),
                                        rng.uniform(0.0, 2.0)))
        emit(f"random{k}", rows, grant=rng.choice([20, 33, 60, 100]), gap=rng.choice([0, 20, 70]))

    # table ring with every read granted at once: fill writes wait for ring space
    # while the next beat is already requested
    rows = []
    for i in range(5):
        tokens, lits = make_content(rng, 120, 600, 5, 0.0)
        rows.append(Chunk(tokens, lits, i % 4, 3 - i % 4, 140 + i))
    emit("ringfast", rows, grant=100)

    # small chunks back to back with every read granted at once, so that the table build sets the pace
    rows = [small_chunk(rng, 150 + i, rng.randrange(20, 120), rng.randrange(0, 30), 1.0) for i in range(12)]
    emit("buildfast", rows, grant=100)

    # the last code of a literal or token stream ends past the stream's end, and
    # nothing else is wrong: OVERRUN, not the count of bits left after the last
    # symbol. The first chunk has 201 literals in 900 bits, cut to 7 beats.
    rows = [cut_chunk(rng, 160, "lit", 1, literals=201, skew=1.25, bits=900), small_chunk(rng, 161, 100, 20),
            cut_chunk(rng, 162, "tok", 1), cut_chunk(rng, 163, "lit", 1), cut_chunk(rng, 164, "tok", 1)]
    # a literal read with no literal bits and an empty literal table: NOCODE past the end
    f = Chunk([0x20], [7, 9], tag=165)
    f.lit_len = [0] * 256
    f.literals = []
    f.expect_err = NOCODE
    rows += [f, small_chunk(rng, 166, 100, 20)]
    emit("overrun_last", rows, grant=40, gap=20)

    # two or three codes past the stream's end: OVERRUN from the first of them
    rows = [cut_chunk(rng, 170, "lit", 2), cut_chunk(rng, 171, "tok", 2), small_chunk(rng, 172, 100, 20),
            cut_chunk(rng, 173, "lit", 3), cut_chunk(rng, 174, "tok", 3), small_chunk(rng, 175, 100, 20)]
    emit("overrun_tail", rows, grant=40, gap=20)
    return made


def main():
    ap = argparse.ArgumentParser(description=__doc__)
    ap.add_argument("--out", default="build/decoder/cases")
    ap.add_argument("--seed", type=int, default=1)
    args = ap.parse_args()
    os.makedirs(args.out, exist_ok=True)
    made = cases(args.out, args.seed)
    with open(os.path.join(args.out, "list"), "w") as f:
        for p in made:
            f.write(p + "\n")


if __name__ == "__main__":
    main()
