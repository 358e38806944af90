"""Bit-exact reference model of the Serrana-BNR function, one stripe at a time.

The stripe is an array of shape (H, W, 4) of 12-bit samples, one plane per
last index, in the quad bit order of the specification.
"""

from dataclasses import dataclass, field

import numpy as np

PLANES = 4
TAPS = (1, 4, 6, 4, 1)
SPATIAL = ((1, 2, 1), (2, 4, 2), (1, 2, 1))


def recip_table():
    table = []
    for index in range(256):
        divisor = 4096 + 16 * index + 7
        table.append((2 ** 22 + divisor) // (2 * divisor))
    return table


RECIP = recip_table()


def mirror(index, size):
    if index < 0:
        return -index
    if index >= size:
        return 2 * size - 2 - index
    return index


def mirror_rows(size, offsets):
    return [[mirror(i + o, size) for o in offsets] for i in range(size)]


@dataclass
class Settings:
    segments: int = 16
    black: list = field(default_factory=lambda: [0] * PLANES)
    range_shift: list = field(default_factory=lambda: [0] * PLANES)
    range_table: list = field(default_factory=lambda: [[0] * 16 for _ in range(PLANES)])
    gain: list = field(default_factory=lambda: [0] * PLANES)
    breakpoint: list = None
    base: list = None
    slope: list = None

    def __post_init__(self):
        if self.breakpoint is None:
            self.breakpoint = [[0] * self.segments for _ in range(PLANES)]
        if self.base is None:
            self.base = [[0] * self.segments for _ in range(PLANES)]
        if self.slope is None:
            self.slope = [[0] * self.segments for _ in range(PLANES)]


def reduce(plane):
    """5x5 binomial with 2:1 decimation, rounded once."""
    height, width = plane.shape
    data = plane.astype(np.int64)
    rows = np.array([[mirror(2 * i + a, height) for a in range(-2, 3)] for i in range(height // 2)])
    vertical = np.zeros((height // 2, width), dtype=np.int64)
    for tap, weight in enumerate(TAPS):
        vertical += weight * data[rows[:, tap], :]
    columns = np.array([[mirror(2 * j + b, width) for b in range(-2, 3)] for j in range(width // 2)])
    total = np.zeros((height // 2, width // 2), dtype=np.int64)
    for tap, weight in enumerate(TAPS):
        total += weight * vertical[:, columns[:, tap]]
    return (total + 128) >> 8


def expand_level2(g2, height, width):
    """Row repeat vertically, linear horizontally, to the size of G1."""
    g2 = g2.astype(np.int64)
    result = np.zeros((height, width), dtype=np.int64)
    quarter = g2.shape[1]
    for n in range(height):
        row = g2[n >> 1]
        for j in range(width):
            if j % 2 == 0:
                result[n, j] = row[j // 2]
            else:
                right = mirror((j + 1) // 2, quarter)
                result[n, j] = (row[(j - 1) // 2] + row[right] + 1) >> 1
    return result


def bilateral(detail, shift, table):
    """3x3 bilateral on signed D1 with reciprocal normalisation."""
    height, width = detail.shape
    d = detail.astype(np.int64)
    table = np.array(table, dtype=np.int64)
    recip = np.array(RECIP, dtype=np.int64)
    sum_w = np.zeros_like(d)
    num = np.zeros_like(d)
    for a in (-1, 0, 1):
        rows = np.array([mirror(n + a, height) for n in range(height)])
        for b in (-1, 0, 1):
            columns = np.array([mirror(j + b, width) for j in range(width)])
            neighbour = d[rows][:, columns]
            index = np.minimum(np.abs(neighbour - d) >> shift, 15)
            weight = SPATIAL[a + 1][b + 1] * table[index]
            sum_w += weight
            num += weight * neighbour
    safe = np.maximum(sum_w, 1)
    leading = np.zeros_like(safe)
    for bit in range(11, -1, -1):
        leading = np.where(safe < (1 << bit), 12 - bit, leading)
    leading = np.where(safe >= 2048, 0, leading)
    normal = safe << leading
    r = recip[(normal >> 3) & 255]
    value = (num * r * (1 << leading) + (1 << 19)) >> 20
    value = np.clip(value, -4095, 4095)
    return np.where(sum_w == 0, 0, value)


def expand_level1(r1, height, width):
    """Bilinear at half-sample phase, rounded once."""
    r1 = r1.astype(np.int64)
    half_height, half_width = r1.shape
    vertical = np.zeros((height, half_width), dtype=np.int64)
    for y in range(height):
        if y % 2 == 0:
            vertical[y] = 2 * r1[y // 2]
        else:
            vertical[y] = r1[(y - 1) // 2] + r1[mirror((y + 1) // 2, half_height)]
    both = np.zeros((height, width), dtype=np.int64)
    for x in range(width):
        if x % 2 == 0:
            both[:, x] = 2 * vertical[:, x // 2]
        else:
            both[:, x] = vertical[:, (x - 1) // 2] + vertical[:, mirror((x + 1) // 2, half_width)]
    return (both + 2) >> 2


def noise_sigma(mean, breakpoint, base, slope):
    mean = mean.astype(np.int64)
    segment = np.zeros_like(mean)
    for i, point in enumerate(breakpoint):
        segment = np.where(mean >= point, i, segment)
    points = np.array(breakpoint, dtype=np.int64)[segment]
    delta = np.maximum(mean - points, 0)
    slopes = np.array(slope, dtype=np.int64)[segment]
    value = np.array(base, dtype=np.int64)[segment] + ((slopes * delta + 32) >> 6)
    return np.clip(value, 0, 4095)


def core(g0, e1, gain, breakpoint, base, slope):
    sigma = noise_sigma(e1, breakpoint, base, slope)
    threshold = (gain * sigma + 8) >> 4
    d = g0.astype(np.int64) - e1
    shrunk = np.sign(d) * np.maximum(np.abs(d) - threshold, 0)
    return e1 + shrunk


def process_plane(samples, plane, settings, levels=None):
    g0 = np.maximum(samples.astype(np.int64) - settings.black[plane], 0)
    height, width = g0.shape
    g1 = reduce(g0)
    g2 = reduce(g1)
    e2 = expand_level2(g2, height // 2, width // 2)
    d1 = g1 - e2
    b1 = bilateral(d1, settings.range_shift[plane], settings.range_table[plane])
    r1 = np.clip(e2 + b1, 0, 4095)
    e1 = expand_level1(r1, height, width)
    out = core(g0, e1, settings.gain[plane], settings.breakpoint[plane],
               settings.base[plane], settings.slope[plane])
    if levels is not None:
        levels.update(g0=g0, g1=g1, g2=g2, e2=e2, d1=d1, b1=b1, r1=r1, e1=e1)
    return out


def process_stripe(stripe, settings):
    """Image in, image out: (H, W, 4) array of 12-bit samples."""
    height, width, planes = stripe.shape
    assert planes == PLANES
    assert height % 4 == 0 and height >= 16
    assert width % 4 == 0 and width >= 16
    out = np.zeros_like(stripe, dtype=np.int64)
    for plane in range(PLANES):
        out[:, :, plane] = process_plane(stripe[:, :, plane], plane, settings)
    return out


def pack_quad(samples):
    value = 0
    for plane in range(PLANES):
        value |= (int(samples[plane]) & 0xFFF) << (12 * plane)
    return value


def unpack_quad(value):
    return [(value >> (12 * plane)) & 0xFFF for plane in range(PLANES)]


def ring_fields(segments):
    """Register map: (name, plane, index, width) in ring order from bit 0."""
    fields = []
    for plane in range(PLANES):
        fields.append(("black", plane, 0, 12))
    for plane in range(PLANES):
        fields.append(("range_shift", plane, 0, 4))
        for index in range(16):
            fields.append(("range_table", plane, index, 8))
    for plane in range(PLANES):
        fields.append(("gain", plane, 0, 8))
        for index in range(segments):
            fields.append(("breakpoint", plane, index, 12))
            fields.append(("base", plane, index, 12))
            fields.append(("slope", plane, index, 8))
    return fields


def ring_length(segments):
    return sum(width for _, _, _, width in ring_fields(segments))


def _field_value(settings, name, plane, index):
    value = getattr(settings, name)[plane]
    if isinstance(value, list):
        value = value[index]
    return value


def ring_bits(settings):
    """Settings as the list of ring bits, bit 0 first (shifted in first)."""
    bits = []
    for name, plane, index, width in ring_fields(settings.segments):
        value = _field_value(settings, name, plane, index) & ((1 << width) - 1)
        bits.extend((value >> b) & 1 for b in range(width))
    return bits


def settings_from_bits(bits, segments):
    settings = Settings(segments=segments)
    position = 0
    for name, plane, index, width in ring_fields(segments):
        value = sum(bits[position + b] << b for b in range(width))
        position += width
        if name == "slope" and value >= 128:
            value -= 256
        target = getattr(settings, name)
        if isinstance(target[plane], list):
            target[plane][index] = value
        else:
            target[plane] = value
    return settings
