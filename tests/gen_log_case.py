# Motion log2 test case

import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / 'model'))

import gen_cases as cases  # noqa: E402
import vqm_model as vqm  # noqa: E402

SEED = 0x4C4F4732

# Table entries of the motion numerator, none of them reached by another case. Their values are 3 mod 8, and
# SCALE[5] puts each feature's exponent at a multiple of 8, so that even a change of one in an entry moves the
# exp2 table index and reaches the score.
FRACTIONS = (35, 92, 168, 223)
EXPONENT = 13
MOTION_SCALE = 5 - 2048 * (EXPONENT - 11)


def steered_prev(blur, total):
    """Previous-luma samples that differ from the blurred luma by total in all."""
    count = len(blur)
    prev = []
    for i, sample in enumerate(blur):
        step = total // count + (1 if i < total % count else 0)
        prev.append(sample + step if sample + step <= 0xFFFF else sample - step)
    return prev


def log_frames(rng):
    """Four frames of one stream, each with previous luma that sets its motion numerator's table entry."""
    height = 64
    width = 32
    canvas = cases.scene(rng, height + 8, width + 8, 460)
    frames = []
    for n, fraction in enumerate(FRACTIONS):
        source = cases.crop(canvas, 4 - n % 3, 4 - n, height, width)
        reconstructed = cases.degrade(rng, source, 4 + 3 * n, 4 << (n % 3), 2, n)

        # take the frame's own blurred luma and move it by the chosen total
        blur = [tdata for tdata, _ in vqm.evaluate_frame(source, reconstructed, [], True)['blur']]
        total = ((256 + fraction) << (EXPONENT - 8)) + rng.below(1 << (EXPONENT - 8))
        frames.append((f'L{n}', 0x3C, False, source, reconstructed, steered_prev(blur, total)))
    return frames


def motion_overrides():
    """Motion feature scale, and an offset centred between the first and last chosen entries."""
    low = vqm.exp2(vqm.LOG2_TABLE[FRACTIONS[0]] + 5, 12)
    high = vqm.exp2(vqm.LOG2_TABLE[FRACTIONS[-1]] + 5, 12)
    return {5: (MOTION_SCALE, -(low + high) // 2)}


if __name__ == '__main__':
    cases.write_own_case('log', SEED, log_frames, motion_overrides())
