"""Engine images and expected frames for the output unit bench."""

import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import numpy as np  # noqa: E402

import out  # noqa: E402

MATRIX_WORDS = 78
IMAGE_WORDS = MATRIX_WORDS + 144


def image(eigen, vector_words):
    words = [0] * IMAGE_WORDS
    for k in range(out.SIZE):
        words[out.entry_index(k, k)] = eigen[k] & 0x3FFFF
    for index, word in enumerate(vector_words):
        words[MATRIX_WORDS + index] = word & 0x3FFFF
    return words


def random_scene(rng, nrng):
    count = rng.randint(1, 4)
    paths = [(rng.uniform(-3.0, 3.0), rng.uniform(-3.0, 3.0), rng.uniform(0.2, 1.0)) for _ in range(count)]
    entries, _ = out.scene_matrix(paths, 10 ** rng.uniform(-4, -1), scale_bits=rng.randint(20, 44))
    return out.engine_stand_in(entries, nrng)


def floor_cases(rng, nrng):
    """One scene with floors just under and just over its largest eigenvalue."""
    scene = random_scene(rng, nrng)
    exp, eigen, _ = scene
    largest = max(eigen)
    listed = []
    for spare in (0, 3):
        shift = max(0, largest.bit_length() - 11 + spare)
        power = exp + shift
        if 0 <= power < 32:
            mantissa = largest >> shift
            listed.append((scene, power << 11 | mantissa))
            listed.append((scene, power << 11 | (mantissa + 1)))
    return listed


def cases(count, seed):
    rng = random.Random(seed)
    nrng = np.random.default_rng(seed)
    zero = (0, [0] * out.SIZE, [0] * (out.SIZE * out.SIZE))
    weak_entries, _ = out.scene_matrix([(0.5, 0.5, 1.0)], 1e-3, scale_bits=4)
    flat = (3, [1000] * out.SIZE, [4096 if k == c else 0 for c in range(out.SIZE) for k in range(out.SIZE)])
    listed = [zero, out.engine_stand_in(weak_entries, nrng), flat, flat, flat]
    floors = [0, 100, 3 << 11 | 1000, 3 << 11 | 1001, 0]
    while len(listed) < count:
        if len(listed) % 8 == 5:
            for scene, floor in floor_cases(rng, nrng):
                listed.append(scene)
                floors.append(floor)
        listed.append(random_scene(rng, nrng))
        floors.append(0)
    listed = listed[:count]
    tags = []
    for n in range(count):
        max_paths = rng.choice([0, 1, 2, 3, 4, 4, 4, 7]) if n > 4 else 4
        tags.append(out.pack_tag(n & 0xFF, max_paths, rng.choice([0, 13, 26, 51]), floors[n]))
    return listed, tags


def chain_cases():
    """Correlated pairs through the covariance and engine models, and the
    frames whose result misses the specification's tolerances."""
    listed, tags, misses = [], [], []
    for n, (name, paths) in enumerate(out.correlated_scenes()):
        exp, eigen, vector_words = out.chain_images(out.waves(paths))
        tag = out.pack_tag(n & 0xFF, 4, 13, 0)
        listed.append((exp, eigen, vector_words))
        tags.append(tag)
        header, reported = out.decode(out.result_frame(eigen, vector_words, exp, tag))
        angle, delay, ratio = out.chain_errors(paths, reported, exp)
        if header["paths"] != 2 or max(angle, delay) > out.TOLERANCE_ANGLE or ratio > out.TOLERANCE_POWER:
            misses.append(f"frame {n}, {name}: {header['paths']} paths, errors {angle:.5f} {delay:.5f} rad, "
                          f"{100 * ratio:.2f}%")
    return listed, tags, misses


def main():
    folder = Path(sys.argv[1])
    seed = int(sys.argv[3])
    folder.mkdir(parents=True, exist_ok=True)
    if sys.argv[2] == "chain":
        listed, tags, misses = chain_cases()
        count = len(listed)
        (folder / "misses.txt").write_text("".join(line + "\n" for line in misses))
    else:
        count = int(sys.argv[2])
        listed, tags = cases(count, seed)
    images, meta, expected = [], [], []
    frames = 0
    for (exp, eigen, vector_words), tag in zip(listed, tags):
        images.extend(image(eigen, vector_words))
        meta.append(tag << 6 | (exp & 0x3F))
        words = out.result_frame(eigen, vector_words, exp, tag)
        for index, word in enumerate(words):
            expected.append((index == len(words) - 1) << 64 | word)
        frames += 1
    (folder / "images.hex").write_text("".join(f"{w:05x}\n" for w in images))
    (folder / "meta.hex").write_text("".join(f"{w:011x}\n" for w in meta))
    (folder / "expected.hex").write_text("".join(f"{w:017x}\n" for w in expected))
    (folder / "counts.txt").write_text(f"+matrices={count} +words={len(expected)}\n")


if __name__ == "__main__":
    main()
