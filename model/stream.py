"""Input stream of the block: frame check and word layout."""

FRAME_WORDS = 192
ANTENNAS = 8
GROUPS = 48


def split_frames(beats):
    """Good frames and the count of bad ones from a list of (data, last) beats.

    A frame runs up to and including a beat with last set. It is good only
    with exactly FRAME_WORDS beats. Beats after the final last belong to a
    frame that has not ended and are not counted.
    """
    good = []
    bad = 0
    frame = []
    for data, last in beats:
        frame.append(data)
        if last:
            if len(frame) == FRAME_WORDS:
                good.append(frame)
            else:
                bad += 1
            frame = []
    return good, bad


def pack_sample(i, q):
    return (i & 0xFFFF) | ((q & 0xFFFF) << 16)


def unpack_half(half):
    i = half & 0xFFFF
    q = (half >> 16) & 0xFFFF
    if i & 0x8000:
        i -= 0x10000
    if q & 0x8000:
        q -= 0x10000
    return i, q


def frame_words(samples):
    """Words of a frame from samples[a][g] = (i, q)."""
    words = []
    for group in range(GROUPS):
        for pair in range(ANTENNAS // 2):
            low = pack_sample(*samples[2 * pair][group])
            high = pack_sample(*samples[2 * pair + 1][group])
            words.append(low | (high << 32))
    return words


def frame_samples(words):
    """samples[a][g] = (i, q) from the words of a frame."""
    samples = [[None] * GROUPS for _ in range(ANTENNAS)]
    for group in range(GROUPS):
        for pair in range(ANTENNAS // 2):
            word = words[4 * group + pair]
            samples[2 * pair][group] = unpack_half(word & 0xFFFFFFFF)
            samples[2 * pair + 1][group] = unpack_half(word >> 32)
    return samples


def selftest():
    words = list(range(FRAME_WORDS))
    beats = [(w, w == FRAME_WORDS - 1) for w in words]
    short = [(w, w == 9) for w in range(10)]
    long = [(w, w == FRAME_WORDS) for w in range(FRAME_WORDS + 1)]
    cases = [
        (beats, 1, 0),
        (short + beats, 1, 1),
        (long + beats + short, 1, 2),
        (beats + beats[:5], 1, 0),
        ([(0, True)] + beats + beats, 2, 1),
    ]
    ok = True
    for index, (stream, good, bad) in enumerate(cases):
        frames, dropped = split_frames(stream)
        if len(frames) != good or dropped != bad or any(f != words for f in frames):
            print(f"FAIL stream case {index}: {len(frames)} good, {dropped} bad")
            ok = False
    samples = [[((a * 1000 + g) - 20000, -(a * 100 + g)) for g in range(GROUPS)]
               for a in range(ANTENNAS)]
    if frame_samples(frame_words(samples)) != samples:
        print("FAIL word layout does not round-trip")
        ok = False
    return ok


if __name__ == "__main__":
    import sys
    passed = selftest()
    print("stream model self-test", "passed" if passed else "failed")
    sys.exit(0 if passed else 1)
