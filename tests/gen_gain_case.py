# High-gain test case

import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / 'model'))

import gen_cases as cases  # noqa: E402

SEED = 0x4741494E

# Bands of eight rows, each a source amplitude and the reconstruction's gain. Gains of 32 to 63 with a source
# variance above 64 (vx above 1,024) give quotient digit 1 in the divider's second stage from a remainder of 12
# bits, which no other case reaches. The last two bands go on to digits 2 and 3.
BANDS = ((14, 34), (12, 40), (11, 45), (10, 50), (9, 56), (8, 62), (6, 75), (4, 110))
BASE = 512


def gain_frame(rng, height, width):
    """Binary noise of each band's amplitude in the source, and the same noise times the band's gain."""
    source = cases.blank(height, width)
    reconstructed = cases.blank(height, width)
    band_rows = height // len(BANDS)
    for r in range(height):
        amplitude, gain = BANDS[r // band_rows]
        for c in range(width):
            noise = amplitude if rng.below(2) else -amplitude
            source[r][c] = BASE + noise
            reconstructed[r][c] = BASE + gain * noise
    return cases.clip(source), cases.clip(reconstructed)


def gain_frames(rng):
    """Two frames of one stream, the first without a previous frame."""
    frames = []
    for n in range(2):
        source, reconstructed = gain_frame(rng, 64, 32)
        frames.append((f'G{n}', 0x6A, n == 0, source, reconstructed))
    return frames


if __name__ == '__main__':
    cases.write_own_case('gain', SEED, gain_frames)
