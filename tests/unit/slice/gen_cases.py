#!/usr/bin/env python3
"""Slice unit cases: each chunk's packed stream, offset items, expected
output and expected slice status, taken from the reference model."""

import argparse
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import dce_model as model  # noqa: E402

SLICE_CODES = (model.OK, model.OVERRUN, model.BADOFFSET, model.OVERLEN, model.COUNT)


class Job:
    def __init__(self, out_len, packed_len, match_count, packed, items, status, output, name):
        self.out_len = out_len
        self.packed_len = packed_len
        self.match_count = match_count
        self.packed = list(packed)
        self.items = list(items)
        self.status = status
        self.output = list(output)
        self.name = name
        self.tile = None
        self.lane = None


def job_from_chunk(beats, name):
    """Run the model on a chunk and keep what the slice sees of it."""
    result = model.decode_chunk(beats)
    if result.stage not in ("", "copy"):
        raise ValueError(f"{name}: fails in the {result.stage} ({result.detail})")
    header = model.parse_header(beats[0])
    off_start = model.HEADER_BEATS + header["lit_beats"] + header["tok_beats"]
    items = model.unpack_items(beats[off_start:])
    packed_len = 2 * header["match_count"] + header["lit_count"]
    return Job(header["out_len"], packed_len, header["match_count"], result.packed, items,
               result.status, result.output, name)


def job_from_pieces(pieces, name, tag=1, fault=None):
    data, operations = model.build_from_pieces(pieces)
    beats = model.encode_chunk(data, tag, 0x10000, tokens=operations, fault=fault)
    job = job_from_chunk(beats, name)
    if fault is None and (job.status != model.OK or bytes(job.output) != data):
        raise ValueError(f"{name}: model does not give the data back")
    return job


def job_from_data(data, name, tag=1, fault=None):
    beats = model.encode_chunk(data, tag, 0x10000, fault=fault)
    return job_from_chunk(beats, name)


def literals(rng, count):
    return bytes(rng.getrandbits(8) for _ in range(count))


# Case builders

def case_basic(rng):
    jobs = []
    jobs.append(job_from_pieces([(b"A", 0, 0)], "one_literal"))
    jobs.append(job_from_pieces([(literals(rng, 40), 0, 0)], "literals_only"))
    jobs.append(job_from_pieces([(b"abcdefgh", 5, 8), (b"xyz", 0, 0)], "one_match"))
    jobs.append(job_from_pieces([(b"0123456789", 12, 10), (b"", 3, 7)], "two_matches"))
    jobs.append(job_from_pieces([(literals(rng, 9), 30, 9), (literals(rng, 3), 0, 0)], "straddle"))
    return jobs


def case_offsets(rng):
    """Offsets 1 to 16 at every alignment of the output, with zero runs between."""
    jobs = []
    for distance in range(1, 17):
        pieces = [(literals(rng, 16), 0, 0)]
        position = 16
        for alignment in range(8):
            gap = (alignment - position) % 8
            pieces.append((literals(rng, gap), 3 + (alignment * 5) % 14, distance))
            position += gap + pieces[-1][1]
            # a match right behind a match, at the next alignment
            pieces.append((b"", 3 + alignment, distance))
            position += 3 + alignment
        pieces.append((literals(rng, 5), 0, 0))
        jobs.append(job_from_pieces(pieces, f"offset_{distance}"))
    return jobs


def case_overlap(rng):
    jobs = []
    for distance in (1, 2, 3, 5, 7, 8, 9, 12, 15, 16, 17, 23, 31, 40):
        pieces = [(literals(rng, distance + rng.randint(0, 7)), 200 + rng.randint(0, 60), distance),
                  (literals(rng, 3), 40, distance + 1),
                  (literals(rng, 1), 0, 0)]
        jobs.append(job_from_pieces(pieces, f"overlap_{distance}"))
    return jobs


def long_pieces(rng, seed_length=120):
    pieces = [(literals(rng, seed_length), 0, 0)]
    size = seed_length
    while size < 3900:
        length = min(rng.randint(400, 1200), 4090 - size - 2)
        offset = rng.randint(64, min(size, 4095))
        pieces.append((literals(rng, 2), length, offset))
        size += 2 + length
    pieces.append((literals(rng, 4096 - size), 0, 0))
    return pieces


def case_long4(rng):
    jobs = []
    for tile in range(4):
        job = job_from_pieces(long_pieces(rng), f"long_{tile}")
        job.tile = tile
        job.lane = tile
        jobs.append(job)
    return jobs


def case_single(rng):
    """One long match with a long offset, alone in the slice, for the copy rate."""
    job = job_from_pieces([(literals(rng, 100), 3990, 100), (literals(rng, 6), 0, 0)], "single")
    job.tile = 1
    job.lane = 2
    return [job]


def case_clash(rng):
    """Two identical chunks started together, so both units book one bank in one cycle."""
    pieces = [(literals(rng, 64), 900, 64), (literals(rng, 5), 700, 300), (literals(rng, 3), 0, 0)]
    jobs = []
    for tile in (0, 2):
        job = job_from_pieces(pieces, f"clash_{tile}")
        job.tile = tile
        job.lane = tile
        jobs.append(job)
    return jobs


def case_errors(rng):
    jobs = []
    base = [(literals(rng, 20), 10, 5), (literals(rng, 7), 30, 17), (literals(rng, 2), 25, 40),
            (literals(rng, 6), 0, 0)]
    for fault in ("badoffset", "badoffset_zero", "badoffset_max", "overlen", "overrun_off",
                  "count_out_len_more", "count_out_len_less", "count_off_pad"):
        try:
            jobs.append(job_from_pieces(base, fault, fault=fault))
        except model.FaultNotApplicable as error:
            print(f"gen_cases: {fault} not applicable: {error}")
    ending = [(literals(rng, 20), 10, 5), (literals(rng, 7), 30, 17)]
    jobs.append(job_from_pieces(ending, "overlen_out_len", fault="overlen_out_len"))

    # packed stream cut short by its lane
    job = job_from_pieces(base, "short_lane")
    job.packed = job.packed[:len(job.packed) - 9]
    job.status = model.COUNT
    job.output = []
    jobs.append(job)

    # offset stream whose last beat is missing, so a match finds no offset
    many = [(literals(rng, 12), 3 + index % 9, 1 + index % 12) for index in range(14)]
    job = job_from_pieces(many, "short_offsets")
    job.items = job.items[:model.ITEMS_PER_BEAT]
    job.status = model.OVERRUN
    job.output = []
    jobs.append(job)

    # offset beyond the output written so far
    job = job_from_pieces(base, "offset_far")
    job.items[1] = 60
    job.status = model.BADOFFSET
    job.output = []
    jobs.append(job)

    # match past out_len
    job = job_from_pieces(base, "match_past_end")
    job.out_len -= 12
    job.packed_len = job.packed_len
    job.status = None
    jobs.append(job)

    for job in jobs:
        if job.status is None:
            job.status, job.output = expected_from_streams(job)
        if job.status == model.OK:
            raise ValueError(f"{job.name}: error case without error")
    return jobs


def expected_from_streams(job):
    """Status of a hand-altered job, by the model's copy rules on the slice's inputs."""
    packed = job.packed
    start = job.out_len - job.packed_len
    output = bytearray()
    read = 0
    item = 0
    for _ in range(job.match_count):
        if read + 2 > len(packed):
            return model.COUNT, []
        run = packed[read] | ((packed[read + 1] & 0xF) << 8)
        kind = packed[read + 1] >> 4
        read += 2
        if len(output) + run > job.out_len:
            return model.OVERLEN, []
        output += bytes(packed[read:read + run])
        read += run
        if item >= len(job.items):
            return model.OVERRUN, []
        offset = job.items[item]
        item += 1
        if kind == 15:
            if item >= len(job.items):
                return model.OVERRUN, []
            length = 17 + job.items[item]
            item += 1
        else:
            length = kind + 2
        if offset == 0 or offset > len(output):
            return model.BADOFFSET, []
        if len(output) + length > job.out_len:
            return model.OVERLEN, []
        if len(output) + length > start + read:
            return model.COUNT, []
        for _ in range(length):
            output.append(output[-offset])
    if job.out_len - len(output) != len(packed) - read:
        return model.COUNT, []
    if len(job.items) - item >= model.ITEMS_PER_BEAT:
        return model.COUNT, []
    return model.OK, list(output + bytes(packed[read:]))


def sample(rng, size):
    kind = rng.choice(["text", "text", "small", "repeat", "random"])
    if kind == "random":
        return literals(rng, size)
    if kind == "repeat":
        return bytes([rng.getrandbits(8)]) * size
    if kind == "small":
        alphabet = bytes(rng.sample(range(256), rng.randint(2, 6)))
        return bytes(rng.choice(alphabet) for _ in range(size))
    words = [bytes(rng.choice(b"etaoinshrdlu") for _ in range(rng.randint(2, 9))) for _ in range(40)]
    text = bytearray()
    while len(text) < size:
        text += rng.choice(words) + b" "
    return bytes(text[:size])


def case_sustained(first, count, lanes):
    """Chunks of the engine's sustained case, text-like 4 KB chunks, through the model."""
    packets = model.read_stream(os.path.join(ROOT, "tests", "cases", "sustained.stream.hex"))
    jobs = []
    for index in range(first, first + count):
        job = job_from_chunk(packets[index], f"sustained_{index}")
        if job.status != model.OK:
            raise ValueError(f"{job.name}: status {job.status}")
        job.tile = (index - first) % 4
        job.lane = (index - first) % lanes
        jobs.append(job)
    return jobs


def case_random(rng, count):
    jobs = []
    for index in range(count):
        size = rng.choice([rng.randint(1, 64), rng.randint(64, 1024), rng.randint(1024, 4096), 4096])
        jobs.append(job_from_data(sample(rng, size), f"random_{index}", tag=index))
    return jobs


# Case files

# how the bench holds the offsets back until the packed stream is complete
OVERLAPPED = 1
ALONE = 2


class Pace:
    """How the bench feeds a case, and the copy pace it demands."""

    def __init__(self, credit, lane, two, together=False, fill_first=0, rate_floor=0, lag_ceiling=0):
        self.credit = credit
        self.lane = lane
        self.two = two
        self.together = together
        self.fill_first = fill_first
        self.rate_floor = rate_floor
        self.lag_ceiling = lag_ceiling


def write_case(path, jobs, pace):
    with open(path, "w") as handle:
        handle.write(f"{pace.credit:x} {pace.lane:x} {pace.two:x} {int(pace.together):x} {int(pace.fill_first):x} "
                     f"{pace.rate_floor:x} {pace.lag_ceiling:x} {len(jobs):x}\n")
        for index, job in enumerate(jobs):
            tile = job.tile if job.tile is not None else index % 4
            lane = job.lane if job.lane is not None else index % 4
            output = job.output if job.status == model.OK else []
            handle.write(f"{tile:x} {lane:x} {job.out_len:x} {job.packed_len:x} {job.match_count:x} "
                         f"{job.status:x} {len(job.packed):x} {len(job.items):x} {len(output):x}\n")
            for values in (job.packed, job.items, output):
                for start in range(0, len(values), 32):
                    handle.write(" ".join(f"{value:x}" for value in values[start:start + 32]) + "\n")
                handle.write("\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=40)
    parser.add_argument("--rate-floor", type=int, default=500,
                        help="least copy rate after a complete fill, in hundredths of a byte per cycle")
    parser.add_argument("--lag-ceiling", type=int, default=150,
                        help="most cycles from the end of the fill to the completion at decoder pace")
    args = parser.parse_args(argv)

    os.makedirs(args.out, exist_ok=True)
    rng = random.Random(args.seed)
    # The decoder pace of the sustained mix is about 1.14 packed bytes a
    # cycle (1,310 bytes in 1,150 cycles): lanes busy 76% with half the
    # transfers two bytes wide. In the engine a slice fills one or two tiles
    # at a time; the crowded case fills three.
    cases = [
        ("basic", case_basic(rng), Pace(100, 100, 50)),
        ("offsets", case_offsets(rng), Pace(100, 80, 50)),
        ("overlap", case_overlap(rng), Pace(100, 100, 50)),
        ("single", case_single(rng), Pace(100, 100, 100, together=True)),
        ("long4", case_long4(rng), Pace(100, 100, 100, together=True)),
        ("clash", case_clash(rng), Pace(100, 100, 100, together=True)),
        ("errors", case_errors(rng), Pace(100, 70, 50)),
        ("sparse", case_random(rng, 8), Pace(12, 60, 30)),
        ("random", case_random(rng, args.random), Pace(60, 70, 40)),
        ("full_rate", case_random(rng, 12), Pace(100, 100, 100)),
        ("sustained_paced", case_sustained(0, 12, 2), Pace(100, 76, 50, lag_ceiling=args.lag_ceiling)),
        ("sustained_crowded", case_sustained(36, 12, 3), Pace(100, 76, 50, lag_ceiling=args.lag_ceiling)),
        ("sustained_alone", case_sustained(12, 12, 1), Pace(100, 100, 100, fill_first=ALONE,
                                                            rate_floor=args.rate_floor)),
        ("sustained_filled", case_sustained(24, 12, 1), Pace(100, 100, 100, fill_first=OVERLAPPED)),
    ]
    with open(os.path.join(args.out, "list"), "w") as listing:
        for name, jobs, pace in cases:
            for job in jobs:
                if job.status not in SLICE_CODES:
                    raise ValueError(f"{job.name}: status {job.status} is not the slice's")
            path = os.path.join(args.out, f"{name}.case")
            write_case(path, jobs, pace)
            errors = sum(1 for job in jobs if job.status != model.OK)
            print(f"gen_cases: {name}: {len(jobs)} chunks, {errors} with errors")
            listing.write(path + "\n")


if __name__ == "__main__":
    main()
