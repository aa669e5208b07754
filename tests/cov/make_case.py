"""Stimulus and expected engine loads for the covariance unit bench."""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

from cov import frame_load  # noqa: E402
from stream import ANTENNAS, FRAME_WORDS, GROUPS, frame_words, split_frames  # noqa: E402

FLAG_WAIT = 1
FLAG_RESET = 2
FLAG_DISCARD = 4
NUM_ENGINES = 2
FULL = 32768


def random_frame(rng, scale=FULL):
    samples = [[(rng.randrange(-scale, scale), rng.randrange(-scale, scale))
                for _ in range(GROUPS)] for _ in range(ANTENNAS)]
    return frame_words(samples)


def constant_frame(value):
    return frame_words([[value] * GROUPS for _ in range(ANTENNAS)])


def last_snapshot_frame(rng):
    """Small random samples, full scale in the subarray g0 = 44, a0 = 5."""
    samples = [[(rng.randrange(-64, 64), rng.randrange(-64, 64))
                for _ in range(GROUPS)] for _ in range(ANTENNAS)]
    for antenna in range(5, 8):
        for group in range(44, 48):
            samples[antenna][group] = (-FULL, -FULL) if (antenna + group) % 2 else (FULL - 1, -FULL)
    return frame_words(samples)


class Stream:
    def __init__(self, rng, gap_chance=0.0):
        self.rng = rng
        self.gap_chance = gap_chance
        self.beats = []

    def add(self, words, last_at, flags=0, wait=0):
        """Beats of words, the first under flags, tlast on beat last_at if any."""
        cfg = self.rng.getrandbits(27)
        for index, word in enumerate(words):
            gap = 0
            if self.gap_chance and self.rng.random() < self.gap_chance:
                gap = self.rng.randrange(1, 6)
            beat_flags = 0
            if index == 0 and flags:
                beat_flags = flags
                gap = wait
            # a configuration change inside a frame must not reach its tag
            if index == len(words) // 2 and index > 0:
                cfg = self.rng.getrandbits(27)
            self.beats.append((cfg, beat_flags, gap, int(index == last_at), word))

    def frame(self, words, length=FRAME_WORDS):
        words = (words * 2)[:length]
        self.add(words, length - 1)

    def split(self, words, at, flags, wait):
        """A frame cut at beat 'at', whose rest follows under the given flags."""
        self.add(words[:at], None)
        self.add(words[at:], len(words) - at - 1, flags, wait)


def expected_loads(beats):
    """Loads in order, splitting the stream at each reset."""
    loads = []
    good_total = 0
    bad_total = 0
    # a reset with FLAG_DISCARD comes before any frame of its segment is loaded
    segments = [[]]
    discarded = [False]
    for beat in beats:
        if beat[1] & FLAG_RESET:
            discarded[-1] = bool(beat[1] & FLAG_DISCARD)
            segments.append([])
            discarded.append(False)
        segments[-1].append(beat)
    for segment, discard in zip(segments, discarded):
        frames, bad = split_frames([(b[4], b[3]) for b in segment])
        bad_total += bad
        good_total += len(frames)
        if discard:
            continue
        # the tag's configuration is the one presented with each frame's first beat
        firsts = []
        start = True
        for cfg, _flags, _gap, last, _word in segment:
            if start:
                firsts.append(cfg)
            start = bool(last)
        lengths = []
        count = 0
        for beat in segment:
            count += 1
            if beat[3]:
                lengths.append(count)
                count = 0
        good_cfgs = [cfg for cfg, length in zip(firsts, lengths) if length == FRAME_WORDS]
        for number, (words, cfg) in enumerate(zip(frames, good_cfgs)):
            exponent, scaled = frame_load(words)
            tag = (cfg << 8) | (number % 256)
            loads.append((number % NUM_ENGINES, exponent, tag, scaled))
    return loads, good_total, bad_total


def build(case, rng):
    if case == "basic":
        stream = Stream(rng)
        for _ in range(4):
            stream.frame(random_frame(rng))
        return stream, {"engine_hold": 300}
    if case == "malformed":
        stream = Stream(rng, gap_chance=0.1)
        stream.frame(random_frame(rng), length=1)
        stream.frame(random_frame(rng))
        stream.frame(random_frame(rng), length=10)
        stream.frame(random_frame(rng), length=191)
        stream.frame(random_frame(rng))
        stream.frame(random_frame(rng), length=193)
        stream.frame(random_frame(rng), length=260)
        stream.frame(random_frame(rng))
        return stream, {"engine_hold": 500}
    if case == "last_snapshot":
        stream = Stream(rng)
        stream.frame(last_snapshot_frame(rng))
        stream.frame(last_snapshot_frame(rng))
        return stream, {"engine_hold": 50}
    if case == "extremes":
        stream = Stream(rng)
        stream.frame(constant_frame((-FULL, -FULL)))
        stream.frame(constant_frame((0, 0)))
        single = [0] * FRAME_WORDS
        single[rng.randrange(FRAME_WORDS)] = 1
        stream.frame(single)
        stream.frame(random_frame(rng, scale=4))
        stream.frame(constant_frame((FULL - 1, -FULL)))
        return stream, {"engine_hold": 100}
    if case == "backpressure":
        stream = Stream(rng)
        for _ in range(6):
            stream.frame(random_frame(rng))
        return stream, {"engine_hold": 15000}
    if case == "reset":
        stream = Stream(rng, gap_chance=0.05)
        stream.frame(random_frame(rng))
        cut = random_frame(rng)
        stream.split(cut, 100, FLAG_WAIT | FLAG_RESET, 1)
        stream.frame(random_frame(rng))
        stream.frame(random_frame(rng))
        return stream, {"engine_hold": 200}
    if case in ("reset_accumulating", "reset_loading"):
        # the reset waits for no load and then the delay, which puts it into
        # the first frame's accumulation or into its load
        stream = Stream(rng)
        stream.frame(random_frame(rng))
        stream.frame(random_frame(rng))
        stream.add(random_frame(rng), FRAME_WORDS - 1, FLAG_WAIT | FLAG_RESET | FLAG_DISCARD, 0)
        stream.frame(random_frame(rng))
        delay = 1500 if case == "reset_accumulating" else 2560
        return stream, {"engine_hold": 200, "reset_delay": delay}
    raise SystemExit(f"unknown case {case}")


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: make_case.py CASE SEED FOLDER")
    case, seed, folder = sys.argv[1], int(sys.argv[2]), sys.argv[3]
    rng = random.Random(f"{case}-{seed}")
    stream, options = build(case, rng)
    loads, good, bad = expected_loads(stream.beats)
    os.makedirs(folder, exist_ok=True)

    # A beat is 27 hex digits: configuration (28 bits), flags (4), idle cycles
    # before the beat or the load count to wait for (8), tlast (4), data (64).
    with open(os.path.join(folder, "stim.hex"), "w") as out:
        for cfg, flags, gap, last, word in stream.beats:
            out.write(f"{cfg:07x}{flags:01x}{gap:02x}{last:01x}{word:016x}\n")
    # The counts of good and bad frames, then a header and 78 words per load.
    with open(os.path.join(folder, "expect.hex"), "w") as out:
        out.write(f"{good:08x}{bad:08x}\n")
        for engine, exponent, tag, words in loads:
            out.write(f"{(engine << 48) | ((exponent & 0x3F) << 40) | tag:016x}\n")
            for word in words:
                out.write(f"{word & 0x3FFFF:016x}\n")
    with open(os.path.join(folder, "args"), "w") as out:
        out.write(f"+beats={len(stream.beats)} +loads={len(loads)}"
                  f" +engine_hold={options['engine_hold']}"
                  f" +reset_delay={options.get('reset_delay', 0)}\n")


if __name__ == "__main__":
    main()
