# ==============================================================================
# magdalena_model.py: bit-accurate model of the Magdalena-BF datapath
# ==============================================================================

import math

import numpy as np

# ==============================================================================
# Sizes
# ==============================================================================

CHANNELS    = 32
FFTS        = 16
HOP         = 64
POINTS      = 128
CIC_RATIO   = 25
FIRST_BIN   = 4
BINS        = 48
BANDS       = 4
BAND_BINS   = 12
PAIRS       = 496
ROWS        = 18
COLUMNS     = 24

CSM_WIDTH   = 28
CSM_EXP     = 8
AUTO_WIDTH  = 26
AUTO_EXP    = 6

PERIODS_PER_HOP = HOP * 2 * CIC_RATIO

# ==============================================================================
# Registers
# ==============================================================================

REG_WINDOW_HOPS = 0x03
REG_PDM_OFFSET  = 0x04
REG_BAND_K0     = 0x08
REG_UX0         = 0x0C
REG_DUX         = 0x0D
REG_UY0         = 0x0E
REG_DUY         = 0x0F
REG_MIC_X0      = 0x20
REG_MIC_Y0      = 0x40

SPEED_OF_SOUND  = 343.0
COORD_UNIT      = 1e-5
BAND_CENTRES    = (7125.0, 16125.0, 25125.0, 34125.0)


def band_k_reset(frequency):
    return round(frequency * COORD_UNIT / SPEED_OF_SOUND * 2**24)


RESET_VALUES = {
    REG_WINDOW_HOPS: 64,
    REG_PDM_OFFSET:  0x1206,
    REG_UX0:         0xC000,
    REG_DUX:         0x0591,
    REG_UY0:         0xD000,
    REG_DUY:         0x05A6,
}
for _band in range(BANDS):
    RESET_VALUES[REG_BAND_K0 + _band] = band_k_reset(BAND_CENTRES[_band])
for _channel in range(CHANNELS):
    RESET_VALUES[REG_MIC_X0 + _channel] = 0
    RESET_VALUES[REG_MIC_Y0 + _channel] = 0


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class Config:

    def __init__(self, writes=()):
        self.registers = dict(RESET_VALUES)
        for address, data in writes:
            if address in self.registers:
                self.registers[address] = data & 0xFFFF

    @property
    def window_hops(self):
        hops = self.registers[REG_WINDOW_HOPS] & 0x7FF
        return min(max(hops, 1), 1024)

    @property
    def band_k(self):
        return [self.registers[REG_BAND_K0 + band] for band in range(BANDS)]

    @property
    def mic_x(self):
        return [signed(self.registers[REG_MIC_X0 + i], 16) for i in range(CHANNELS)]

    @property
    def mic_y(self):
        return [signed(self.registers[REG_MIC_Y0 + i], 16) for i in range(CHANNELS)]

    def q15(self, address):
        return signed(self.registers[address], 16)


def read_config_hex(path):
    writes = []
    for line in open(path):
        line = line.split("//")[0].strip()
        if line:
            writes.append((int(line[:2], 16), int(line[2:6], 16)))
    return Config(writes)


# ==============================================================================
# Capture and CIC
# ==============================================================================

CIC_MODULUS = 1 << 15


def _delayed_sum(values):
    total = np.cumsum(values, axis=1) % CIC_MODULUS
    delayed = np.zeros_like(total)
    delayed[:, 1:] = total[:, :-1]
    return delayed


def _difference(values):
    previous = np.zeros_like(values)
    previous[:, 1:] = values[:, :-1]
    return (values - previous) % CIC_MODULUS


def cic(bits):
    bits = np.asarray(bits)
    steps = np.where(bits != 0, 1, -1).astype(np.int64)

    # Integrators, each updated from the old value of the one before
    integrator1 = np.cumsum(steps, axis=1) % CIC_MODULUS
    integrator2 = _delayed_sum(integrator1)
    integrator3 = _delayed_sum(integrator2)

    count = bits.shape[1] // CIC_RATIO
    comb_in = integrator3[:, CIC_RATIO - 1::CIC_RATIO][:, :count]

    comb = _difference(_difference(_difference(comb_in)))
    return np.where(comb >= 1 << 14, comb - CIC_MODULUS, comb)


# ==============================================================================
# Half-band decimator
# ==============================================================================

HALFBAND = (3, 0, -25, 0, 150, 256, 150, 0, -25, 0, 3)


def sat16(values):
    return np.clip(values, -32768, 32767)


def halfband(x):
    x = np.asarray(x, dtype=np.int64)
    count = x.shape[1] // 2
    taps = len(HALFBAND)
    padded = np.concatenate([np.zeros((x.shape[0], taps - 1), dtype=np.int64), x], axis=1)
    acc = np.zeros((x.shape[0], count), dtype=np.int64)
    newest = 2 * np.arange(count) + 1 + taps - 1
    for k, coefficient in enumerate(HALFBAND):
        if coefficient:
            acc += coefficient * padded[:, newest - k]
    return sat16((acc + 128) >> 8)


def cic_decimate(bits):
    return halfband(cic(bits))


def ring_words(y, segment):
    words = [0] * 512
    for n in range(HOP):
        for channel in range(CHANNELS):
            value = int(y[channel, segment * HOP + n]) & 0xFFFF
            words[n * 8 + (channel >> 2)] |= value << (16 * (channel & 3))
    return words


# ==============================================================================
# Window
# ==============================================================================

WINDOW_ROM = [round(65535 * math.sin(math.pi * (n + 0.5) / 128) ** 2) for n in range(64)]
WINDOW = np.array(WINDOW_ROM + WINDOW_ROM[::-1], dtype=np.int64)


def hann(samples):
    return (np.asarray(samples, dtype=np.int64) * WINDOW + 32768) >> 16


# ==============================================================================
# Two-channel FFT
# ==============================================================================

TWIDDLE_RE = np.array([round(16384 * math.cos(2 * math.pi * k / 128)) for k in range(64)], dtype=np.int64)
TWIDDLE_IM = np.array([round(-16384 * math.sin(2 * math.pi * k / 128)) for k in range(64)], dtype=np.int64)
BITREV = np.array([int(format(n, "07b")[::-1], 2) for n in range(POINTS)])
STAGES = 7


def _stage_indices(stage):
    half = 1 << stage
    top = np.array([start + j for start in range(0, POINTS, 2 * half) for j in range(half)])
    twiddle = (top % (2 * half)) * (64 >> stage)
    return top, top + half, twiddle


STAGE_INDICES = [_stage_indices(stage) for stage in range(STAGES)]


def block_shift(peak):
    return np.where(peak < 8192, 0, np.where(peak < 16384, 1, 2))


def fft_pair(xw_even, xw_odd):
    a_re = np.array(xw_even, dtype=np.int64)[..., BITREV]
    a_im = np.array(xw_odd, dtype=np.int64)[..., BITREV]
    shifts = []

    for stage in range(STAGES):
        top, bottom, k = STAGE_INDICES[stage]
        peak = np.maximum(np.abs(a_re).max(axis=-1), np.abs(a_im).max(axis=-1))
        shift = block_shift(peak)
        shifts.append(shift)
        s = np.expand_dims(shift, -1)

        q_re = a_re[..., bottom]
        q_im = a_im[..., bottom]
        t_re = (q_re * TWIDDLE_RE[k] - q_im * TWIDDLE_IM[k] + 8192) >> 14
        t_im = (q_re * TWIDDLE_IM[k] + q_im * TWIDDLE_RE[k] + 8192) >> 14
        p_re = a_re[..., top]
        p_im = a_im[..., top]

        a_re = a_re.copy()
        a_im = a_im.copy()
        a_re[..., top] = (p_re + t_re) >> s
        a_im[..., top] = (p_im + t_im) >> s
        a_re[..., bottom] = (p_re - t_re) >> s
        a_im[..., bottom] = (p_im - t_im) >> s

    shifts = np.stack(shifts, axis=-1)
    return a_re, a_im, shifts.sum(axis=-1), shifts


# ==============================================================================
# Separation into channel spectra
# ==============================================================================

BIN_K = np.arange(FIRST_BIN, FIRST_BIN + BINS)


def separate(z_re, z_im):
    zr = z_re[..., BIN_K]
    zi = z_im[..., BIN_K]
    cr = z_re[..., POINTS - BIN_K]
    ci = z_im[..., POINTS - BIN_K]
    even = ((zr + cr) >> 1, (zi - ci) >> 1)
    odd = ((zi + ci) >> 1, (cr - zr) >> 1)
    return even, odd


def frame(samples, h):
    segment = np.asarray(samples, dtype=np.int64)[:, HOP * (h - 1):HOP * (h + 1)]
    if segment.shape[1] != POINTS:
        raise ValueError("frame %d needs samples up to %d" % (h, HOP * (h + 1)))
    xw = hann(segment)

    z_re, z_im, exponents, _ = fft_pair(xw[0::2], xw[1::2])
    even, odd = separate(z_re, z_im)

    bins_re = np.empty((CHANNELS, BINS), dtype=np.int64)
    bins_im = np.empty((CHANNELS, BINS), dtype=np.int64)
    bins_re[0::2], bins_im[0::2] = even
    bins_re[1::2], bins_im[1::2] = odd
    return bins_re, bins_im, exponents


def bin_words(bins_re, bins_im):
    low = [0] * 512
    high = [0] * 256
    for b in range(BINS):
        for m in range(FFTS):
            fields = (bins_re[2 * m, b], bins_im[2 * m, b], bins_re[2 * m + 1, b], bins_im[2 * m + 1, b])
            word = 0
            for lane, value in enumerate(fields):
                word |= (int(value) & 0xFFFF) << (16 * lane)
            if b < 32:
                low[b * 16 + m] = word
            else:
                high[(b - 32) * 16 + m] = word
    return low, high


# ==============================================================================
# Band sums
# ==============================================================================

def pair_index(i, j):
    return i * (63 - i) // 2 + (j - i - 1)


PAIR_I = np.array([i for i in range(CHANNELS) for j in range(i + 1, CHANNELS)])
PAIR_J = np.array([j for i in range(CHANNELS) for j in range(i + 1, CHANNELS)])


def band_sums(bins_re, bins_im, exponents):
    re = np.asarray(bins_re, dtype=np.int64).reshape(CHANNELS, BANDS, BAND_BINS)
    im = np.asarray(bins_im, dtype=np.int64).reshape(CHANNELS, BANDS, BAND_BINS)
    channel_exp = np.repeat(np.asarray(exponents, dtype=np.int64), 2)

    ri, ii = re[PAIR_I], im[PAIR_I]
    rj, ij = re[PAIR_J], im[PAIR_J]
    pair_re = ((ri * rj + ii * ij + 8) >> 4).sum(axis=-1).T
    pair_im = ((ii * rj - ri * ij + 8) >> 4).sum(axis=-1).T
    pair_exp = channel_exp[PAIR_I] + channel_exp[PAIR_J] + 4

    auto = ((re * re + im * im + 8) >> 4).sum(axis=-1).T
    auto_exp = 2 * channel_exp + 4
    return (pair_re, pair_im, pair_exp), (auto, auto_exp)


# ==============================================================================
# Floating accumulation
# ==============================================================================

def _align(values, distance, width):
    limited = np.clip(distance, 1, width + 1)
    rounded = (values + (np.int64(1) << (limited - 1))) >> limited
    rounded = np.where(distance >= width + 2, 0, rounded)
    return np.where(distance == 0, values, rounded)


def _magnitude_bits(values):
    magnitude = np.where(values >= 0, values, ~values)
    count = np.zeros_like(magnitude)
    for step in (32, 16, 8, 4, 2, 1):
        above = (magnitude >> step) != 0
        count += np.where(above, step, 0)
        magnitude = np.where(above, magnitude >> step, magnitude)
    return count + (magnitude != 0)


def float_accumulate(entry, band_sum, width, exp_bits):
    m_re, m_im, f = (np.asarray(value, dtype=np.int64) for value in entry)
    s_re, s_im, e = (np.asarray(value, dtype=np.int64) for value in band_sum)
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1

    # Reduce the band sum to the narrowest shift that fits
    b_re = s_re.copy()
    b_im = s_im.copy()
    e_b = e.copy()
    pending = (b_re < low) | (b_re > high) | (b_im < low) | (b_im > high)
    for shift in range(1, 34 - width):
        r_re = (s_re + (np.int64(1) << (shift - 1))) >> shift
        r_im = (s_im + (np.int64(1) << (shift - 1))) >> shift
        b_re = np.where(pending, r_re, b_re)
        b_im = np.where(pending, r_im, b_im)
        e_b = np.where(pending, e + shift, e_b)
        pending = pending & ((r_re < low) | (r_re > high) | (r_im < low) | (r_im > high))

    # Align to the larger exponent
    g = np.maximum(f, e_b)
    t_re = _align(m_re, g - f, width) + _align(b_re, g - e_b, width)
    t_im = _align(m_im, g - f, width) + _align(b_im, g - e_b, width)

    # Overflow by one bit, else normalize
    over = (t_re < low) | (t_re > high) | (t_im < low) | (t_im > high)
    zero = (t_re == 0) & (t_im == 0)
    room = width - 1 - np.maximum(_magnitude_bits(t_re), _magnitude_bits(t_im))
    left = np.where(zero, g, np.minimum(g, room))
    left = np.where(over, 0, left)
    lift = np.clip(left, 0, width)
    t_re = np.where(over, t_re >> 1, np.where(zero, 0, t_re << lift))
    t_im = np.where(over, t_im >> 1, np.where(zero, 0, t_im << lift))
    g = np.where(over, g + 1, g - left)

    # Saturate at the largest exponent
    top = (1 << exp_bits) - 1
    saturated = g > top
    t_re = np.where(saturated, np.where(t_re >= 0, high, low), t_re)
    t_im = np.where(saturated, np.where(t_im >= 0, high, low), t_im)
    g = np.minimum(g, top)
    return t_re, t_im, g


def empty_state():
    csm = tuple(np.zeros((BANDS, PAIRS), dtype=np.int64) for _ in range(3))
    auto = tuple(np.zeros((BANDS, CHANNELS), dtype=np.int64) for _ in range(3))
    return csm, auto


def accumulate_frame(state, bins_re, bins_im, exponents):
    csm, auto = state
    (pair_re, pair_im, pair_exp), (auto_sum, auto_exp) = band_sums(bins_re, bins_im, exponents)
    csm = float_accumulate(csm, (pair_re, pair_im, np.broadcast_to(pair_exp, pair_re.shape)),
                           CSM_WIDTH, CSM_EXP)
    auto = float_accumulate(auto, (auto_sum, np.zeros_like(auto_sum), np.broadcast_to(auto_exp, auto_sum.shape)),
                            AUTO_WIDTH, AUTO_EXP)
    return csm, auto


def integrate_window(frames):
    state = empty_state()
    for bins_re, bins_im, exponents in frames:
        state = accumulate_frame(state, bins_re, bins_im, exponents)
    return state


def csm_words(csm):
    m_re, m_im, f = csm
    words = []
    for band in range(BANDS):
        words.append([(int(m_re[band, p]) & 0xFFFFFFF)
                      | (int(m_im[band, p]) & 0xFFFFFFF) << 28
                      | int(f[band, p]) << 56 for p in range(PAIRS)])
    return words


def auto_words(auto):
    m, _, f = auto
    words = []
    for band in range(BANDS):
        for pair in range(FFTS):
            halves = [int(f[band, c]) << 26 | (int(m[band, c]) & 0x3FFFFFF) for c in (2 * pair, 2 * pair + 1)]
            words.append(halves[0] | halves[1] << 32)
    return words


# ==============================================================================
# Steering phases
# ==============================================================================

def directions(config):
    ux0, dux = config.q15(REG_UX0), config.q15(REG_DUX)
    uy0, duy = config.q15(REG_UY0), config.q15(REG_DUY)
    ux = [signed(ux0 + p * dux, 17) for p in range(COLUMNS)]
    uy = [signed(uy0 + q * duy, 17) for q in range(ROWS)]
    return np.array(ux, dtype=np.int64), np.array(uy, dtype=np.int64)


def steering_phases(config):
    ux, uy = directions(config)
    x = np.array(config.mic_x, dtype=np.int64)
    y = np.array(config.mic_y, dtype=np.int64)
    k = np.array(config.band_k, dtype=np.int64)
    delay = (x * ux[None, :, None] + y * uy[:, None, None]) >> 15
    return ((delay[..., None] * k) >> 8) & 0xFFFF


# ==============================================================================
# Sine table
# ==============================================================================

SINE_ROM = [round(32767 * math.sin(2 * math.pi * (t + 0.5) / 1024)) for t in range(256)]
SINE_TABLE = np.array(SINE_ROM, dtype=np.int64)


def sine(n):
    n = np.asarray(n, dtype=np.int64) & 0x3FF
    quadrant = n >> 8
    t = n & 0xFF
    value = SINE_TABLE[np.where(quadrant & 1, 255 - t, t)]
    return np.where(quadrant >= 2, -value, value)


def cosine(n):
    return sine(np.asarray(n, dtype=np.int64) + 256)


# ==============================================================================
# Band exponents and 16-bit cut
# ==============================================================================

def _bit_length(values):
    return _magnitude_bits(np.abs(np.asarray(values, dtype=np.int64)))


def band_exponents(auto):
    m, _, f = auto
    candidates = f + _bit_length(m) - 15
    return np.maximum(candidates.max(axis=1), 0)


def cut16(m, f, exponent):
    m = np.asarray(m, dtype=np.int64)
    up = np.clip(f - exponent, 0, 40)
    down = np.clip(exponent - f, 0, 62)
    return sat16(np.where(f >= exponent, m << up, m >> down))


# ==============================================================================
# Map pixels
# ==============================================================================

def map_pixels(csm, auto, config):
    m_re, m_im, f = csm
    exponents = band_exponents(auto)
    phases = steering_phases(config)
    pixels = np.zeros((ROWS, COLUMNS, BANDS), dtype=np.int64)

    for band in range(BANDS):
        eb = exponents[band]
        a16 = cut16(auto[0][band], auto[2][band], eb)
        cr16 = cut16(m_re[band], f[band], eb)
        ci16 = cut16(m_im[band], f[band], eb)

        phase = phases[..., band]
        difference = (phase[..., PAIR_I] - phase[..., PAIR_J]) & 0xFFFF
        n = difference >> 6
        terms = (cr16 * cosine(n) + ci16 * sine(n)) >> 9
        power = int((a16 << 5).sum()) + terms.sum(axis=-1)
        power = (power + (1 << 31)) % (1 << 32) - (1 << 31)
        pixels[..., band] = np.where(power < 0, 0, np.minimum(power >> 14, 0xFFFE))

    return pixels, exponents


def map_packet(pixels, exponents, map_number, first_hop):
    e = [int(value) for value in exponents]
    words = [0xFF01, map_number & 0x7FFF, first_hop & 0x7FFF, e[1] << 8 | e[0], e[3] << 8 | e[2]]
    words += [int(value) for value in np.asarray(pixels).reshape(-1)]
    return words


def peak_pixel(pixels, band):
    plane = np.asarray(pixels)[..., band]
    row, column = np.unravel_index(int(np.argmax(plane)), plane.shape)
    return int(row), int(column)


# ==============================================================================
# First window of a capture
# ==============================================================================

def first_window(bits, config):
    samples = cic_decimate(bits)
    frames = []
    for h in range(1, config.window_hops + 1):
        frames.append(frame(samples, h))
    csm, auto = integrate_window(frames)
    pixels, exponents = map_pixels(csm, auto, config)
    return {
        "samples":   samples,
        "frames":    frames,
        "csm":       csm,
        "auto":      auto,
        "pixels":    pixels,
        "exponents": exponents,
        "packet":    map_packet(pixels, exponents, 0, 1),
    }
