"""The whole block: result frames from input beats and a configuration."""

import sys
from dataclasses import dataclass
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import cov  # noqa: E402
from common import entry_index  # noqa: E402
import engine  # noqa: E402
import out  # noqa: E402
import stream  # noqa: E402


@dataclass(frozen=True)
class Config:
    max_paths: int
    rel_threshold: int
    abs_floor: int

    def word(self):
        """The fields in the frame tag's order, {abs_floor, rel_threshold, max_paths}."""
        return (self.abs_floor << 11) | (self.rel_threshold << 3) | self.max_paths


# the register block's reset value of CONFIG, 0x0100_2004
DEFAULT_CONFIG = Config(max_paths=4, rel_threshold=0x20, abs_floor=0x0100)


def estimate(words, config, seq):
    """Result words of one good frame."""
    exponent, load = cov.frame_load(words)
    matrix, vector_rows, _ = engine.solve(load, exponent)
    eigen = [matrix[entry_index(k, k)] for k in range(engine.SIZE)]
    vectors = [vector_rows[k][c] for c in range(engine.SIZE) for k in range(engine.SIZE)]
    tag = out.pack_tag(seq, config.max_paths, config.rel_threshold, config.abs_floor)
    return out.result_frame(eigen, vectors, exponent, tag)


def run(beats, config):
    """Result frames and (good, bad) frame counts for a list of (data, last) beats.

    config is one Config for every frame, or a list with one for each good frame.
    """
    good, bad = stream.split_frames(beats)
    configs = config if isinstance(config, list) else [config] * len(good)
    results = [estimate(words, configs[n], n % 256) for n, words in enumerate(good)]
    return results, (len(good), bad)
