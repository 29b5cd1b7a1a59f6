# Contrast test case

import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / 'model'))

import gen_cases as cases  # noqa: E402

SEED = 0x434F4E54


def contrast_frames(rng):
    """Two frames of one stream whose reconstruction has 4.75 and 5.25 times the source's contrast."""
    height = 64
    width = 32
    base = 500

    # faint texture, so that the gain is large and the variance of x small
    canvas = cases.blank(height + 8, width + 8, base)
    cases.add_value_noise(rng, canvas, 4, 12)
    canvas = cases.clip(canvas)

    # amplify it around the base level in the reconstruction
    frames = []
    for n, (dr, dc, gain) in enumerate(((0, 0, 19), (1, 2, 21))):
        source = cases.crop(canvas, 4 - dr, 4 - dc, height, width)
        reconstructed = cases.clip([[base + gain * (v - base) // 4 for v in row] for row in source])
        frames.append((f'C{n}', 0xC5, n == 0, source, reconstructed))
    return frames


if __name__ == '__main__':
    cases.write_own_case('contrast', SEED, contrast_frames)
