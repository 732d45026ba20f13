#!/usr/bin/env python3
# ==============================================================================
# test_model.py: self-check of the reference model
# ==============================================================================

import math
import os
import sys

import numpy as np

# Keep the source tree free of bytecode caches
sys.dont_write_bytecode = True

import magdalena_model as model  # noqa: E402
import stimulus                  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

results = []


def report(name, passed, detail):
    results.append(passed)
    print("%s  %-34s %s" % ("PASS" if passed else "FAIL", name, detail))


def flat_config(window_hops):
    return model.Config(stimulus.config_writes(window_hops))


def tone_samples(config, hops, k, level_db, band, row, column):
    # Decimated samples of a plane wave, as the capture chain would give them
    frequency = stimulus.bin_frequency(k)
    x = np.array(config.mic_x, dtype=float)
    y = np.array(config.mic_y, dtype=float)
    ux, uy = model.directions(config)
    scale = model.BAND_CENTRES[band] / frequency / 32768
    lead = (x * ux[column] + y * uy[row]) * scale * model.COORD_UNIT / model.SPEED_OF_SOUND
    t = np.arange(model.HOP * (hops + 1)) / 96000.0
    peak = stimulus.amplitude(level_db) * 31250
    wave = peak * np.sin(2 * math.pi * frequency * (t[None, :] + lead[:, None]) + 0.3)
    return np.round(wave).astype(np.int64)


def float_spectrum(samples, h):
    segment = samples[:, model.HOP * (h - 1):model.HOP * (h + 1)].astype(float)
    spectrum = np.fft.fft(segment * model.WINDOW / 65536.0, axis=-1)
    return spectrum[:, model.BIN_K]


def entry_float(m, f):
    return np.asarray(m, dtype=float) * np.exp2(np.asarray(f, dtype=float))


# ==============================================================================
# Tables and reset values
# ==============================================================================

def case_tables():
    band_k = [model.band_k_reset(f) for f in model.BAND_CENTRES]
    passed = band_k == [3485, 7887, 12289, 16692]
    passed &= model.Config().band_k == band_k
    passed &= model.WINDOW_ROM[0] == round(65535 * math.sin(math.pi * 0.5 / 128) ** 2)
    passed &= model.SINE_ROM[255] == round(32767 * math.sin(2 * math.pi * 255.5 / 1024))
    angles = np.arange(1024)
    error = np.abs(model.sine(angles) - 32767 * np.sin(2 * math.pi * (angles + 0.5) / 1024)).max()
    error = max(error, np.abs(model.cosine(angles) - 32767 * np.cos(2 * math.pi * (angles + 0.5) / 1024)).max())
    passed &= error <= 0.5
    report("tables and reset values", passed, "BAND_K %s, sine error %.2f LSB" % (band_k, error))


def case_fft():
    rng = np.random.default_rng(3)
    points = rng.integers(-32768, 32768, (16, 2, model.POINTS))
    z_re, z_im, exponent, shifts = model.fft_pair(points[:, 0], points[:, 1])
    reference = np.fft.fft(points[:, 0] + 1j * points[:, 1], axis=-1)
    error = np.abs((z_re + 1j * z_im) * np.exp2(exponent)[:, None] - reference).max() / np.abs(reference).max()
    in_range = max(np.abs(z_re).max(), np.abs(z_im).max()) <= 32767
    passed = error < 2e-3 and in_range and (exponent == shifts.sum(axis=-1)).all()
    report("fixed-point FFT against float FFT", passed,
           "peak error %.1e of full scale, exponents %d..%d" % (error, exponent.min(), exponent.max()))


def case_memory_words():
    rng = np.random.default_rng(4)
    samples = rng.integers(-30000, 30000, (model.CHANNELS, 2 * model.HOP))
    bins_re, bins_im, exponents = model.frame(samples, 1)
    passed = True

    ring = model.ring_words(samples, 1)
    for channel in range(model.CHANNELS):
        for n in range(model.HOP):
            word = ring[n * 8 + (channel >> 2)]
            passed &= model.signed(word >> (16 * (channel & 3)), 16) == samples[channel, model.HOP + n]

    low, high = model.bin_words(bins_re, bins_im)
    for b in range(model.BINS):
        for m in range(model.FFTS):
            word = low[b * 16 + m] if b < 32 else high[(b - 32) * 16 + m]
            fields = [model.signed(word >> (16 * lane), 16) for lane in range(4)]
            passed &= fields == [bins_re[2 * m, b], bins_im[2 * m, b], bins_re[2 * m + 1, b], bins_im[2 * m + 1, b]]

    passed &= all(model.pair_index(i, j) == p for p, (i, j) in enumerate(zip(model.PAIR_I, model.PAIR_J)))

    csm, auto = model.integrate_window([(bins_re, bins_im, exponents)] * 3)
    for band, words in enumerate(model.csm_words(csm)):
        for p, word in enumerate(words):
            fields = (model.signed(word, 28), model.signed(word >> 28, 28), word >> 56)
            passed &= fields == tuple(int(part[band, p]) for part in csm)
    for address, word in enumerate(model.auto_words(auto)):
        band, pair = divmod(address, model.FFTS)
        for half, channel in enumerate((2 * pair, 2 * pair + 1)):
            entry = word >> (32 * half)
            passed &= (model.signed(entry, 26), (entry >> 26) & 0x3F) == (auto[0][band, channel], auto[2][band, channel])
    report("memory word layouts", passed, "ring, bin_lo, bin_hi, csm0..3 and auto_ram words decode to the model")


# ==============================================================================
# Floating accumulation, scalar form against the vectorized model
# ==============================================================================

def scalar_accumulate(m_re, m_im, f, s_re, s_im, e, width, exp_bits):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1

    def align(value, distance):
        if distance == 0:
            return value
        if distance >= width + 2:
            return 0
        return (value + (1 << (distance - 1))) >> distance

    def fits(value):
        return low <= value <= high

    for reduce in range(34 - width):
        b_re = s_re if reduce == 0 else (s_re + (1 << (reduce - 1))) >> reduce
        b_im = s_im if reduce == 0 else (s_im + (1 << (reduce - 1))) >> reduce
        if fits(b_re) and fits(b_im):
            break
    e_b = e + reduce
    g = max(f, e_b)
    t_re = align(m_re, g - f) + align(b_re, g - e_b)
    t_im = align(m_im, g - f) + align(b_im, g - e_b)

    if not (low <= t_re <= high and low <= t_im <= high):
        t_re >>= 1
        t_im >>= 1
        g += 1
    else:
        fits = [l for l in range(g + 1) if low <= t_re << l <= high and low <= t_im << l <= high]
        shift = g if t_re == 0 and t_im == 0 else max(fits)
        t_re <<= shift
        t_im <<= shift
        g -= shift

    if g > (1 << exp_bits) - 1:
        t_re = high if t_re >= 0 else low
        t_im = high if t_im >= 0 else low
        g = (1 << exp_bits) - 1
    return t_re, t_im, g


def case_float_scalar():
    rng = np.random.default_rng(5)
    count = 4000
    mismatches = 0
    for width, exp_bits, complex_entry in ((model.CSM_WIDTH, model.CSM_EXP, True),
                                           (model.AUTO_WIDTH, model.AUTO_EXP, False)):
        half = 1 << (width - 1)
        m_re = rng.integers(-half, half, count)
        m_re[:200] = rng.integers(-8, 8, 200)
        m_re[200:300] = half - 1
        m_re[300:400] = -half
        f = rng.integers(0, 1 << exp_bits, count)
        f[400:600] = (1 << exp_bits) - rng.integers(1, 3, 200)
        f[600:800] = 0
        s_re = rng.integers(-(1 << 31), 1 << 31, count)
        s_re[800:1000] = rng.integers(-64, 64, 200)
        s_re[1000:1100] = 0
        e = rng.integers(0, 33, count)
        if complex_entry:
            m_im = rng.integers(-half, half, count)
            s_im = rng.integers(-(1 << 31), 1 << 31, count)
        else:
            m_re = np.abs(m_re) & (half - 1)
            s_re = np.abs(s_re) & 0x7FFFFFFF
            m_im = np.zeros(count, dtype=np.int64)
            s_im = np.zeros(count, dtype=np.int64)
        m_re[1100:1200] = 0
        m_im[1100:1200] = 0

        vector = model.float_accumulate((m_re, m_im, f), (s_re, s_im, e), width, exp_bits)
        for n in range(count):
            expected = scalar_accumulate(int(m_re[n]), int(m_im[n]), int(f[n]), int(s_re[n]),
                                         int(s_im[n]), int(e[n]), width, exp_bits)
            if expected != tuple(int(part[n]) for part in vector):
                mismatches += 1
    report("float accumulate, scalar agreement", mismatches == 0,
           "%d random and edge entries, %d mismatches" % (2 * count, mismatches))


# ==============================================================================
# (a) Longest window at full scale and at -60 dBFS
# ==============================================================================

def case_long_window(level_db, float_limit, chain_limit):
    hops = 1024
    band = 1
    config = flat_config(hops)
    samples = tone_samples(config, hops, 21, level_db, band, 7, 11)

    state = model.empty_state()
    exact_re = np.zeros((model.PAIRS,), dtype=object)
    exact_im = np.zeros((model.PAIRS,), dtype=object)
    exact_auto = np.zeros((model.CHANNELS,), dtype=object)
    reference_pair = np.zeros(model.PAIRS, dtype=complex)
    reference_auto = np.zeros(model.CHANNELS)
    largest_exponent = 0

    for h in range(1, hops + 1):
        bins_re, bins_im, exponents = model.frame(samples, h)
        largest_exponent = max(largest_exponent, int(exponents.max()))
        (pair_re, pair_im, pair_exp), (auto, auto_exp) = model.band_sums(bins_re, bins_im, exponents)
        state = model.accumulate_frame(state, bins_re, bins_im, exponents)

        scale = np.array([1 << int(value) for value in pair_exp], dtype=object)
        exact_re = exact_re + pair_re[band].astype(object) * scale
        exact_im = exact_im + pair_im[band].astype(object) * scale
        exact_auto = exact_auto + auto[band].astype(object) * np.array([1 << int(v) for v in auto_exp], dtype=object)

        spectrum = float_spectrum(samples, h)[:, band * 12:(band + 1) * 12]
        reference_pair += (spectrum[model.PAIR_I] * np.conj(spectrum[model.PAIR_J])).sum(axis=-1)
        reference_auto += (np.abs(spectrum) ** 2).sum(axis=-1)

    (m_re, m_im, f), (m_auto, _, f_auto) = state
    saturated = int((f == (1 << model.CSM_EXP) - 1).sum() + (f_auto == (1 << model.AUTO_EXP) - 1).sum())

    # Floating form against the exact sum of the band sums
    value_pair = entry_float(m_re[band], f[band]) + 1j * entry_float(m_im[band], f[band])
    value_auto = entry_float(m_auto[band], f_auto[band])
    exact_pair = np.array([float(value) for value in exact_re]) + 1j * np.array([float(value) for value in exact_im])
    exact_auto = np.array([float(value) for value in exact_auto])
    norm = np.sqrt(exact_auto[model.PAIR_I] * exact_auto[model.PAIR_J])
    float_error = max(np.abs(value_pair - exact_pair).max() / norm.min(),
                      (np.abs(value_auto - exact_auto) / exact_auto).max())

    # Whole numeric chain against a double-precision spectrum
    norm = np.sqrt(reference_auto[model.PAIR_I] * reference_auto[model.PAIR_J])
    chain_error = max((np.abs(value_pair - reference_pair) / norm).max(),
                      (np.abs(value_auto - reference_auto) / reference_auto).max())

    passed = saturated == 0 and float_error < float_limit and chain_error < chain_limit
    report("(a) 1024 hops, %g dBFS tone" % level_db, passed,
           "FFT exp <= %d, CSM F %d..%d, auto F %d..%d, saturated %d, float error %.1e (limit %g), "
           "chain error %.1e (limit %g)"
           % (largest_exponent, f[band].min(), f[band].max(), f_auto[band].min(), f_auto[band].max(),
              saturated, float_error, float_limit, chain_error, chain_limit))


# ==============================================================================
# (b) Whole chain, one frame
# ==============================================================================

def chain_gain(frequency):
    ratio = frequency / stimulus.PDM_RATE
    cic = (math.sin(math.pi * ratio * model.CIC_RATIO) / math.sin(math.pi * ratio)) ** 3
    taps = np.arange(len(model.HALFBAND))
    halfband = abs(np.sum(np.array(model.HALFBAND) * np.exp(-2j * math.pi * frequency / 192000.0 * taps))) / 256
    return cic * halfband


def fitted_amplitude(samples, frequency):
    t = np.arange(samples.shape[1]) / 96000.0
    basis = np.stack([np.sin(2 * math.pi * frequency * t), np.cos(2 * math.pi * frequency * t)], axis=1)
    fit = np.linalg.lstsq(basis, samples.T.astype(float), rcond=None)[0]
    return np.hypot(fit[0], fit[1])


def case_chain(level_db, gain_limit_db, power_limit, exponent_range):
    band, k, row, column = 2, 33, 3, 20
    config = flat_config(1)
    frequency = stimulus.bin_frequency(k)
    periods = 2 * model.PERIODS_PER_HOP
    signal = stimulus.plane_wave(config, periods, frequency, level_db, band, row, column)
    result = model.first_window(stimulus.modulate(signal, seed=31), config)

    samples = result["samples"]
    settled = samples[:, 16:]
    expected = stimulus.amplitude(level_db) * chain_gain(frequency)
    measured = fitted_amplitude(settled, frequency)
    gain_error = np.abs(20 * np.log10(measured / expected)).max()

    _, _, exponents = result["frames"][0]
    m, _, f = result["auto"]
    auto = entry_float(m[band], f[band])
    spectrum = float_spectrum(samples, 1)[:, band * 12:(band + 1) * 12]
    reference = (np.abs(spectrum) ** 2).sum(axis=-1)
    power_error = (np.abs(auto - reference) / reference).max()

    peak = model.peak_pixel(result["pixels"], band)
    passed = (np.abs(samples).max() < 32767 and gain_error < gain_limit_db and power_error < power_limit
              and exponent_range[0] <= exponents.min() and exponents.max() <= exponent_range[1]
              and peak == (row, column))
    report("(b) whole chain, %g dBFS tone" % level_db, passed,
           "|y| <= %d, gain error %.2f dB, FFT exp %d..%d, auto error %.1e, peak %s (source %s)"
           % (np.abs(samples).max(), gain_error, exponents.min(), exponents.max(), power_error,
              peak, (row, column)))


# ==============================================================================
# (c) Silence and a low tone keep the minimum block exponent
# ==============================================================================

def case_minimum_exponent():
    config = flat_config(1)
    periods = 3 * model.PERIODS_PER_HOP
    silence = stimulus.modulate(np.zeros((model.CHANNELS, periods)), seed=41)
    low = stimulus.plane_wave(config, periods, stimulus.bin_frequency(10), -40.0, 0, 8, 8)
    low = stimulus.modulate(low, seed=42)

    details = []
    passed = True
    for name, bits in (("silence", silence), ("-40 dBFS", low)):
        samples = model.cic_decimate(bits)
        for h in (1, 2):
            bins_re, bins_im, exponents = model.frame(samples, h)
            passed &= bool((exponents == 0).all())
        details.append("%s exp %d..%d, |y| <= %d" % (name, exponents.min(), exponents.max(), np.abs(samples).max()))

    # A PDM bit taken as 0 or 1 instead of -1 or +1 would leave 7,812 of offset
    offset = np.abs(model.cic_decimate(silence)[:, 16:].mean(axis=1)).max()
    passed &= offset < 2
    details.append("silence offset %.2f" % offset)
    report("(c) silence and low tone", passed, "; ".join(details))


# ==============================================================================
# (d) and (f) Plane wave of equal amplitude: pair weight and null
# ==============================================================================

PLANE_BAND = 2
PLANE_ROW = 6
PLANE_COLUMN = 9


def plane_wave_entries(config):
    # Every entry is the steering vector product of the source pixel, at a
    # level that cuts the autos to 24,576.
    phases = model.steering_phases(config)[PLANE_ROW, PLANE_COLUMN, :, PLANE_BAND]
    angle = 2 * math.pi * phases / 65536.0
    level = 3 << 22
    csm, auto = model.empty_state()
    m_re, m_im, f = (part.copy() for part in csm)
    difference = angle[model.PAIR_I] - angle[model.PAIR_J]
    m_re[PLANE_BAND] = np.round(level * np.cos(difference)).astype(np.int64)
    m_im[PLANE_BAND] = np.round(level * np.sin(difference)).astype(np.int64)
    f[PLANE_BAND] = 10
    auto_m, auto_im, auto_f = (part.copy() for part in auto)
    auto_m[PLANE_BAND] = level
    auto_f[PLANE_BAND] = 10
    return (m_re, m_im, f), (auto_m, auto_im, auto_f), angle


def check_plane_wave_map(pixels, config, csm, auto, angle):
    exponent = model.band_exponents(auto)[PLANE_BAND]
    a16 = model.cut16(auto[0][PLANE_BAND], auto[2][PLANE_BAND], exponent).astype(float)
    c16 = (model.cut16(csm[0][PLANE_BAND], csm[2][PLANE_BAND], exponent)
           + 1j * model.cut16(csm[1][PLANE_BAND], csm[2][PLANE_BAND], exponent))

    # Full Hermitian quadratic form, weight 1 for every entry
    phases = model.steering_phases(config)[..., PLANE_BAND] * (2 * math.pi / 65536.0)
    steer = np.exp(-1j * (phases[..., model.PAIR_I] - phases[..., model.PAIR_J]))
    power = a16.sum() + 2 * np.real(c16 * steer).sum(axis=-1)
    expected = 32 * power / 16384

    plane = pixels[..., PLANE_BAND].astype(float)
    source = expected[PLANE_ROW, PLANE_COLUMN]
    peak_error = abs(plane[PLANE_ROW, PLANE_COLUMN] - source)

    response = np.abs(np.exp(1j * (phases - angle)).sum(axis=-1)) ** 2
    null = np.unravel_index(int(np.argmin(response)), response.shape)
    null_ratio = plane[null] / plane[PLANE_ROW, PLANE_COLUMN]

    passed = peak_error <= 2 + 2e-3 * source and null_ratio < 5e-3
    detail = ("source %d expected %.0f, null %s at %.2f%% of source"
              % (plane[PLANE_ROW, PLANE_COLUMN], source, tuple(int(v) for v in null), 100 * null_ratio))
    return passed, detail


# Pairs at weight 1, the mistake that case (f) must catch
def equal_weight_pixels(csm, auto, config):
    exponents = model.band_exponents(auto)
    phases = model.steering_phases(config)
    pixels = np.zeros((model.ROWS, model.COLUMNS, model.BANDS), dtype=np.int64)
    for band in range(model.BANDS):
        a16 = model.cut16(auto[0][band], auto[2][band], exponents[band])
        cr16 = model.cut16(csm[0][band], csm[2][band], exponents[band])
        ci16 = model.cut16(csm[1][band], csm[2][band], exponents[band])
        n = ((phases[..., model.PAIR_I, band] - phases[..., model.PAIR_J, band]) & 0xFFFF) >> 6
        power = int((a16 << 5).sum()) + ((cr16 * model.cosine(n) + ci16 * model.sine(n)) >> 10).sum(axis=-1)
        pixels[..., band] = np.where(power < 0, 0, np.minimum(power >> 14, 0xFFFE))
    return pixels


def case_plane_wave():
    config = flat_config(1)
    csm, auto, angle = plane_wave_entries(config)
    pixels, _ = model.map_pixels(csm, auto, config)
    passed, detail = check_plane_wave_map(pixels, config, csm, auto, angle)
    report("(d) plane wave, pair weight 2", passed, detail)

    wrong = equal_weight_pixels(csm, auto, config)
    rejected, detail = check_plane_wave_map(wrong, config, csm, auto, angle)
    report("(f) equal-weight map is rejected", not rejected, "check reports: " + detail)


# ==============================================================================
# (e) Sources at known directions
# ==============================================================================

def case_directions():
    scenario = stimulus.workload(hops=3)
    result = model.first_window(scenario["bits"], scenario["config"])
    found = []
    passed = True
    for band, row, column, _, _ in scenario["sources"]:
        peak = model.peak_pixel(result["pixels"], band)
        passed &= peak == (row, column)
        found.append("band %d %s (source %s)" % (band, peak, (row, column)))

    config = flat_config(1)
    periods = 2 * model.PERIODS_PER_HOP
    signal = stimulus.plane_wave(config, periods, stimulus.bin_frequency(8), -20.0, 0, 15, 2)
    result = model.first_window(stimulus.modulate(signal, seed=51), config)
    peak = model.peak_pixel(result["pixels"], 0)
    passed &= peak == (15, 2)
    found.append("band 0 %s (source %s)" % (peak, (15, 2)))
    report("(e) sources at known directions", passed, ", ".join(found))


# ==============================================================================
# (g) Committed vectors reproduce
# ==============================================================================

def read_words(path):
    words = []
    for line in open(path):
        line = line.split("//")[0].strip()
        if line:
            words.append(int(line, 16))
    return words


def case_vectors():
    for name in ("workload", "levels", "carry", "view_write"):
        directory = os.path.join(CASES, name)
        try:
            config = model.read_config_hex(os.path.join(directory, "config.hex"))
            lines = read_words(os.path.join(directory, "pdm.hex"))
            csm = read_words(os.path.join(directory, "csm.hex"))
            packet = read_words(os.path.join(directory, "map.hex"))
        except OSError as error:
            report("(g) committed %s vectors" % name, False, str(error))
            continue

        words = np.array(lines, dtype=np.uint64)
        bits = ((words[None, :] >> np.arange(model.CHANNELS, dtype=np.uint64)[:, None]) & np.uint64(1))
        result = model.first_window(bits.astype(np.uint8), config)
        expected_csm = sum(model.csm_words(result["csm"]), []) + model.auto_words(result["auto"])
        passed = csm == expected_csm and packet == result["packet"] and len(packet) == 1733
        passed &= len(csm) == 2048
        if name == "carry":
            _, (auto, _) = model.band_sums(*result["frames"][1])
            passed &= int(auto[0, stimulus.CARRY_CHANNEL]) == (1 << 26) - 1
        if name == "view_write":
            writes = list(config.registers.items())
            for number, (_, address, data) in enumerate(stimulus.VIEW_WRITES, start=1):
                writes.append((address, data))
                pixels, exponents = model.map_pixels(result["csm"], result["auto"], model.Config(writes))
                live_packet = read_words(os.path.join(directory, "map_%d.hex" % number))
                passed &= live_packet == model.map_packet(pixels, exponents, 0, 1)
        report("(g) committed %s vectors" % name, passed,
               "%d PDM lines, %d CSM words, %d MAP words match the model"
               % (len(lines), len(csm), len(packet)) if passed else "mismatch against the model")


# ==============================================================================
# Run
# ==============================================================================

def main():
    case_tables()
    case_fft()
    case_memory_words()
    case_float_scalar()
    case_long_window(0.0, 1e-4, 1e-3)
    case_long_window(-60.0, 2e-3, 2e-2)
    case_chain(0.0, 0.1, 1e-3, (6, 8))
    case_chain(-60.0, 1.0, 2e-2, (0, 0))
    case_minimum_exponent()
    case_plane_wave()
    case_directions()
    case_vectors()

    failed = results.count(False)
    print("%d of %d cases passed" % (len(results) - failed, len(results)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
