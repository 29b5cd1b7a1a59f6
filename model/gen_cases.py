# Murau-VQM test case generator

import argparse
import sys
import time
from pathlib import Path

import vqm_model as vqm

SEED = 0x4D55524155
ECO_SEED = 0x4D41534B
MASK64 = (1 << 64) - 1
CASES = Path(__file__).resolve().parent.parent / 'tests' / 'cases'


class Random:
    """Splitmix64 generator, so that the cases do not depend on the Python version."""

    def __init__(self, seed):
        self.state = seed & MASK64

    def next(self):
        """Next 64-bit output."""
        self.state = (self.state + 0x9E3779B97F4A7C15) & MASK64
        z = self.state
        z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
        z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK64
        return z ^ (z >> 31)

    def below(self, n):
        """Integer in 0..n-1."""
        return self.next() % n

    def between(self, low, high):
        """Integer in low..high."""
        return low + self.below(high - low + 1)


def blank(height, width, value=0):
    """Image of one value."""
    return [[value] * width for _ in range(height)]


def clip(image):
    """Image limited to 10-bit samples."""
    return [[vqm.clamp(v, 0, vqm.SAMPLE_MAX) for v in row] for row in image]


def crop(image, top, left, height, width):
    """Part of an image."""
    return [row[left:left + width] for row in image[top:top + height]]


def add_gradient(image, level, horizontal, vertical):
    """Add a linear ramp of the given swings across the image."""
    height = len(image)
    width = len(image[0])
    for r in range(height):
        for c in range(width):
            image[r][c] += level + horizontal * c // width + vertical * r // height


def add_value_noise(rng, image, cell, amplitude):
    """Add a smooth texture interpolated from a random grid."""
    height = len(image)
    width = len(image[0])
    grid = [[rng.between(-amplitude, amplitude) for _ in range(width // cell + 2)] for _ in range(height // cell + 2)]
    for r in range(height):
        gr, fr = divmod(r, cell)
        for c in range(width):
            gc, fc = divmod(c, cell)
            top = grid[gr][gc] * (cell - fc) + grid[gr][gc + 1] * fc
            bottom = grid[gr + 1][gc] * (cell - fc) + grid[gr + 1][gc + 1] * fc
            image[r][c] += (top * (cell - fr) + bottom * fr) // (cell * cell)


def add_shapes(rng, image, count):
    """Add rectangles and discs of random level, with sharp edges."""
    height = len(image)
    width = len(image[0])
    for _ in range(count):
        level = rng.between(-300, 300)
        top = rng.below(height)
        left = rng.below(width)
        size_r = rng.between(4, 24)
        size_c = rng.between(4, 40)
        disc = rng.below(2)
        for r in range(top, min(top + size_r, height)):
            for c in range(left, min(left + size_c, width)):
                dr = 2 * (r - top) - size_r
                dc = 2 * (c - left) - size_c
                if not disc or dr * dr * size_c * size_c + dc * dc * size_r * size_r <= (size_r * size_c) ** 2:
                    image[r][c] += level


def add_stripes(image, top, left, height, width, period, amplitude):
    """Add diagonal bars of the given period inside a rectangle."""
    for r in range(top, min(top + height, len(image))):
        for c in range(left, min(left + width, len(image[0]))):
            if (c + r // 2) % period < period // 2:
                image[r][c] += amplitude


def add_grain(rng, image, amplitude):
    """Add independent noise to every sample."""
    for row in image:
        for c in range(len(row)):
            row[c] += rng.between(-amplitude, amplitude)


def scene(rng, height, width, base):
    """Textured scene with a gradient, shapes, bars and grain."""
    image = blank(height, width)
    add_gradient(image, base, rng.between(-300, 300), rng.between(-200, 200))
    add_value_noise(rng, image, 16, 160)
    add_value_noise(rng, image, 4, 40)
    add_shapes(rng, image, 10)
    add_stripes(image, rng.below(height // 2), rng.below(width // 2), 24, 48, rng.between(3, 6), 150)
    add_grain(rng, image, 6)
    return clip(image)


def smooth(image, strength):
    """Mix a 3x3 binomial blur into the image with weight strength/16."""
    height = len(image)
    width = len(image[0])
    result = blank(height, width)
    for r in range(height):
        for c in range(width):
            total = 0
            for dr, wr in ((-1, 1), (0, 2), (1, 1)):
                for dc, wc in ((-1, 1), (0, 2), (1, 1)):
                    total += wr * wc * image[vqm.clamp(r + dr, 0, height - 1)][vqm.clamp(c + dc, 0, width - 1)]
            blurred = (total + 8) >> 4
            result[r][c] = (image[r][c] * (16 - strength) + blurred * strength + 8) >> 4
    return result


def degrade(rng, source, strength, step, noise, blocks):
    """Reconstructed luma: blur, quantization, noise and a few flat 8x8 blocks."""
    image = smooth(source, strength)
    image = [[(v + step // 2) // step * step for v in row] for row in image]
    add_grain(rng, image, noise)
    height = len(image)
    width = len(image[0])
    for _ in range(blocks):
        top = 8 * rng.below(height // 8)
        left = 8 * rng.below(width // 8)
        size = 8 * rng.between(1, 2)
        rows = range(top, min(top + size, height))
        columns = range(left, min(left + size, width))
        mean = sum(image[r][c] for r in rows for c in columns) // (len(rows) * len(columns))
        for r in rows:
            for c in columns:
                image[r][c] = mean
    return clip(image)


def workload_frames(rng):
    """Frames A0, B0, A1 and B1 of the workload case."""
    height = 64
    width = 256

    # stream A: a scene that moves by (2, 3) between its frames
    canvas = scene(rng, height + 8, width + 8, 420)
    a0 = crop(canvas, 4, 4, height, width)
    a1 = crop(canvas, 2, 1, height, width)

    # stream B: the content changes at frame column 224, the seam of the two stripes
    left = scene(rng, height + 8, width, 520)
    right = blank(height + 8, width, 150)
    add_stripes(right, 0, 0, height + 8, width, 4, 700)
    add_grain(rng, right, 20)
    canvas = [l_row[:224] + r_row[224:] for l_row, r_row in zip(left, clip(right))]
    b0 = crop(canvas, 4, 0, height, width)
    b1 = [[v + 12 for v in row] for row in crop(canvas, 3, 0, height, width)]

    return [
        ('A0', 0x11, True, a0, degrade(rng, a0, 6, 8, 3, 3)),
        ('B0', 0x22, True, b0, degrade(rng, b0, 10, 16, 4, 5)),
        ('A1', 0x11, False, a1, degrade(rng, a1, 4, 4, 2, 1)),
        ('B1', 0x22, False, clip(b1), degrade(rng, clip(b1), 14, 32, 6, 8)),
    ]


def small_frames(rng):
    """Three frames of one stream, panning across a scene."""
    height = 64
    width = 32
    canvas = scene(rng, height + 8, width + 8, 480)
    frames = []
    for n, (dr, dc, strength, step, blocks) in enumerate(((0, 0, 4, 4, 0), (1, 2, 8, 16, 2), (2, 4, 12, 32, 4))):
        source = crop(canvas, 4 - dr, 4 - dc, height, width)
        frames.append((f'S{n}', 0x5A, n == 0, source, degrade(rng, source, strength, step, 2, blocks)))
    return frames


def edge_frames(rng):
    """Flat field, flat reconstruction and 0/1023 checkerboard, each a first frame of 64 x 64 pairs."""
    height = 64
    width = 32

    # flat field
    flat = blank(height, width, 512)

    # textured source, reconstruction without variance
    textured = scene(rng, height, width, 500)
    level = blank(height, width, 400)

    # checkerboard reconstruction over a source whose lower half swings by two codes, to saturate the gain
    board = [[vqm.SAMPLE_MAX * ((r + c) & 1) for c in range(width)] for r in range(height)]
    faint = [[2 * ((r + c) & 1) + int((r + c) & 1 and r % 8 == 1 and c % 8 == 2) for c in range(width)]
             for r in range(height)]
    source = board[:height // 2] + faint[height // 2:]

    return [
        ('E0', 0xE1, True, flat, [row[:] for row in flat]),
        ('E1', 0xE2, True, textured, level),
        ('E2', 0xE3, True, source, board),
    ]


def eco_level_frames(rng):
    """Four frames of one stream, each level's coefficient at 0, 255, a middle value and 32 in turn."""
    height = 64
    width = 32
    canvas = scene(rng, height + 8, width + 8, 500)

    # give every frame four different coefficients, so that a coefficient sent to the wrong level shows
    middle = (0x4D, 0x96, 0x6A, 0xB3)
    masks = []
    for n in range(4):
        values = (0, 255, None, vqm.MASK_RESET)
        masks.append(tuple(middle[level] if values[(level + n) % 4] is None else values[(level + n) % 4]
                           for level in range(vqm.LEVELS)))

    frames = []
    for n, (dr, dc, strength, step) in enumerate(((0, 0, 6, 8), (1, 1, 8, 16), (2, 3, 10, 8), (3, 4, 4, 32))):
        source = crop(canvas, 4 - dr, 4 - dc, height, width)
        frames.append((f'L{n}', 0x4C, n == 0, source, degrade(rng, source, strength, step, 3, 2)))
    return frames, masks


def eco_write_frames(rng):
    """Three frames of one stream: reset coefficients, then levels 2 and 4 written before the second frame."""
    height = 64
    width = 32
    canvas = scene(rng, height + 8, width + 8, 440)
    frames = []
    for n, (dr, dc, strength, step) in enumerate(((0, 0, 8, 16), (1, 2, 8, 16), (2, 4, 8, 16))):
        source = crop(canvas, 4 - dr, 4 - dc, height, width)
        frames.append((f'W{n}', 0x57, n == 0, source, degrade(rng, source, strength, step, 3, 2)))
    written = (vqm.MASK_RESET, 96, vqm.MASK_RESET, 8)
    return frames, [vqm.MASK_DEFAULTS, written, written]


def check_masks(name, frames, masks):
    """Fail unless a coefficient applied a frame early or late, or at another level, changes a detail-loss total."""
    print(f'  checking that case {name} tells its coefficients apart')
    totals = [vqm.dlm_total(source, reconstructed, mask)[0] for (_, _, _, source, reconstructed, *_), mask
              in zip(frames, masks)]

    # a write between frames n - 1 and n, applied to frame n - 1 or only from frame n + 1
    for n in range(1, len(frames)):
        if masks[n] == masks[n - 1]:
            continue
        late = vqm.dlm_total(frames[n][3], frames[n][4], masks[n - 1])[0]
        early = vqm.dlm_total(frames[n - 1][3], frames[n - 1][4], masks[n])[0]
        print(f'    frame {frames[n][0]}: numerator {totals[n]}, {late} with the write late; '
              f'frame {frames[n - 1][0]}: {totals[n - 1]}, {early} with it early')
        if late == totals[n] or early == totals[n - 1]:
            raise SystemExit(f'case {name}: the write before frame {frames[n][0]} does not show when it applies')

    # two levels' coefficients exchanged
    for (label, _, _, source, reconstructed, *_), mask, total in zip(frames, masks, totals):
        for first in range(vqm.LEVELS):
            for second in range(first + 1, vqm.LEVELS):
                if mask[first] == mask[second]:
                    continue
                swapped = list(mask)
                swapped[first], swapped[second] = mask[second], mask[first]
                if vqm.dlm_total(source, reconstructed, swapped)[0] == total:
                    raise SystemExit(f'case {name}: frame {label} gives the same total with levels {first + 1} '
                                     f'and {second + 1} exchanged')


def log_ratio(total):
    """L(num) - L(den) of one feature total."""
    return vqm.log2(total[0]) - vqm.log2(total[1])


def design_scale(ratios):
    """SCALE and OFFSET that spread a feature's frames over about 1.5 and centre them on 0."""
    low = min(ratios)
    high = max(ratios)
    ceiling = 28000
    target = 6144

    # find the largest scale that keeps the top frame below the ceiling
    lower, upper = -32768, 32767
    while lower < upper:
        middle = (lower + upper + 1) // 2
        if vqm.exp2(high + middle, 12) <= ceiling:
            lower = middle
        else:
            upper = middle - 1
    scale = lower

    # find the smallest scale that reaches the target spread, if below that
    if high > low:
        lower, upper = -32768, scale
        while lower < upper:
            middle = (lower + upper) // 2
            if vqm.exp2(high + middle, 12) - vqm.exp2(low + middle, 12) >= target:
                upper = middle
            else:
                lower = middle + 1
        scale = lower
    else:
        scale = min(scale, vqm.clamp(-high, -32768, 32767))

    offset = -(vqm.exp2(high + scale, 12) + vqm.exp2(low + scale, 12)) // 2
    return scale, vqm.clamp(offset, -32768, 32767)


def design_model(rng, results, count, overrides):
    """Support vectors, SCALE, OFFSET and BIAS for the frames of one case."""
    scales = []
    offsets = []
    for i in range(vqm.FEATURES):
        scale, offset = design_scale([log_ratio(result['totals'][i]) for result in results])
        scale, offset = overrides.get(i, (scale, offset))
        scales.append(scale)
        offsets.append(offset)
    features = [vqm.form_features(result['totals'], scales, offsets)[0] for result in results]

    # place centres near the frames' features, the first one exactly on a frame and every fourth one far away
    vectors = []
    for j in range(count):
        base = features[rng.below(len(features))]
        spread = 24000 if j % 4 == 3 else 3000
        if j == 0:
            spread = 0
        centres = tuple(vqm.clamp(x + rng.between(-spread, spread), -32768, 32767) for x in base)
        vectors.append((centres, rng.between(-(1 << 23), 1 << 23)))
    bias = rng.between(-(1 << 20), 1 << 20)
    return {'vectors': vectors, 'scales': scales, 'offsets': offsets, 'bias': bias}


def config_writes(model):
    """Register writes (address, data) that load NUM_VECTORS, BIAS, SCALE and OFFSET."""
    writes = [(vqm.REG_NUM_VECTORS, len(model['vectors'])), (vqm.REG_BIAS, vqm.to_unsigned(model['bias'], 32))]
    for i in range(vqm.FEATURES):
        writes.append((vqm.REG_SCALE + 4 * i, vqm.to_unsigned(model['scales'][i], 32)))
    for i in range(vqm.FEATURES):
        writes.append((vqm.REG_OFFSET + 4 * i, vqm.to_unsigned(model['offsets'][i], 32)))
    return writes


def write_hex(path, digits, values):
    """Write one hexadecimal entry a line."""
    with open(path, 'w') as file:
        for value in values:
            file.write(f'{value:0{digits}x}\n')


def build_case(name, frames, vector_count, overrides, rng, folder, masks=None):
    """Evaluate one case's frames, design its model and write its files."""
    print(f'case {name}: {len(frames)} frames, {vector_count} support vectors')
    coefficients = masks or [vqm.MASK_DEFAULTS] * len(frames)
    results = []
    pairs = []
    prev_samples = []
    blur = []
    stripes = 0
    last_blur = {}
    counts = dict.fromkeys(vqm.RULES, 0)

    # evaluate the frames in stream order, with the previous-luma samples that a frame gives as its sixth entry
    for (label, tag, first, source, reconstructed, *given), mask in zip(frames, coefficients):
        start = time.time()
        prev = [] if first else given[0] if given else last_blur[tag]
        result = vqm.evaluate_frame(source, reconstructed, prev, first, mask)
        results.append(result)
        pairs.extend(vqm.frame_pairs(source, reconstructed, tag, first))
        prev_samples.extend(prev)
        blur.extend(result['blur'])
        stripes += len(result['widths'])
        last_blur[tag] = [tdata for tdata, _ in result['blur']]
        for rule in vqm.RULES:
            counts[rule] += result['counts'][rule]
        print(f'  frame {label} tag 0x{tag:02x} first {int(first)} stripes {result["widths"]} '
              f'totals {result["totals"]} ({time.time() - start:.2f} s)')
        if masks:
            print(f'  frame {label} masking coefficients {mask}')

    # score the frames with the case's model
    model = design_model(rng, results, vector_count, overrides)
    scores = []
    kernel_terms = []
    for (label, tag, *_), result in zip(frames, results):
        features, saturations = vqm.form_features(result['totals'], model['scales'], model['offsets'])
        score, terms, far = vqm.svr_score(features, model['vectors'], len(model['vectors']), model['bias'])
        counts['E saturation'] += saturations
        counts['dd >= 2^15'] += far
        scores.append(score)
        kernel_terms.extend(terms)
        print(f'  frame {label} features {features} score {score}')
    print(f'  SCALE {model["scales"]} OFFSET {model["offsets"]} BIAS {model["bias"]}')

    # check that the model tells the frames apart
    zero = kernel_terms.count(0)
    one = kernel_terms.count(1 << 15)
    print(f'  kernel terms: {zero} zero, {one} one, {len(kernel_terms) - zero - one} between')
    if zero + one == len(kernel_terms):
        raise SystemExit(f'case {name}: every kernel term is zero or one')
    if len(set(scores)) != len(scores):
        raise SystemExit(f'case {name}: two frames have the same score')
    if masks:
        check_masks(name, frames, masks)

    # write the files
    folder.mkdir(parents=True, exist_ok=True)
    writes = config_writes(model)
    write_hex(folder / 'pairs.hex', 13, [tlast << 48 | tuser << 32 | tdata for tlast, tuser, tdata in pairs])
    write_hex(folder / 'prev.hex', 4, prev_samples)
    write_hex(folder / 'blur.hex', 5, [tlast << 16 | tdata for tdata, tlast in blur])
    write_hex(folder / 'model.hex', 32, [vqm.pack_vector(centres, alpha) for centres, alpha in model['vectors']])
    write_hex(folder / 'config.hex', 12, [address << 32 | data for address, data in writes])
    entries = []
    for (label, tag, *_), result, score in zip(frames, results, scores):
        entries.append(tag << 32 | vqm.to_unsigned(score, 32))
        for numerator, denominator in result['totals']:
            entries.extend((numerator, denominator))
    write_hex(folder / 'frames.hex', 10, entries)
    if masks:
        write_hex(folder / 'mask.hex', 8, [vqm.mask_word(mask) for mask in masks])
    header = [len(pairs), len(frames), len(prev_samples), len(blur), len(writes), len(model['vectors']), stripes]
    write_hex(folder / 'header.hex', 8, header)
    print(f'  wrote {folder}: {len(pairs)} pairs, {len(prev_samples)} prev, {len(blur)} blur samples')
    return counts


def write_own_case(name, seed, make_frames, overrides=None):
    """Write one case of a test's own generator, from a seed of its own, into tests/cases/NAME."""
    rng = Random(seed)
    build_case(name, make_frames(rng), 16, overrides or {}, rng, CASES / name)


def main():
    """Generate every case and check that every rule was reached."""
    parser = argparse.ArgumentParser(description='Write the test cases of the reference model.')
    parser.add_argument('--out', type=Path, default=CASES)
    arguments = parser.parse_args()
    start = time.time()
    rng = Random(SEED)

    # generate the cases
    totals = dict.fromkeys(vqm.RULES, 0)
    cases = (
        ('workload', workload_frames(rng), 256, {}),
        ('small', small_frames(rng), 16, {}),
        ('edge', edge_frames(rng), 4, {0: (7000, -16000)}),
    )
    for name, frames, vector_count, overrides in cases:
        counts = build_case(name, frames, vector_count, overrides, rng, arguments.out / name)
        print('  rules: ' + ', '.join(f'{rule} {counts[rule]}' for rule in vqm.RULES))
        for rule in vqm.RULES:
            totals[rule] += counts[rule]

    # generate the masking-coefficient cases from a seed of their own, so that the cases above stay as they are
    eco_rng = Random(ECO_SEED)
    for name, (frames, masks) in (('eco_levels', eco_level_frames(eco_rng)), ('eco_write', eco_write_frames(eco_rng))):
        counts = build_case(name, frames, 16, {}, eco_rng, arguments.out / name, masks)
        print('  rules: ' + ', '.join(f'{rule} {counts[rule]}' for rule in vqm.RULES))
        for rule in vqm.RULES:
            totals[rule] += counts[rule]

    # report the rules over all cases
    print('rules over all cases: ' + ', '.join(f'{rule} {totals[rule]}' for rule in vqm.RULES))
    missing = [rule for rule in vqm.RULES if totals[rule] == 0]
    if missing:
        print(f'FAIL: never reached: {", ".join(missing)}')
        return 1
    print(f'done in {time.time() - start:.1f} s')
    return 0


if __name__ == '__main__':
    sys.exit(main())
