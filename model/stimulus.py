# ==============================================================================
# stimulus.py: microphone array, far-field sources and PDM modulators
# ==============================================================================

import math

import numpy as np

import magdalena_model as model

FULL_SCALE  = 0.8
PDM_RATE    = 4.8e6
PITCH       = 1200
GRID_X      = 8
GRID_Y      = 4


# Each PDM clock drives one tile of 4 x 2 microphones, tiles in two columns
def grid_position(channel):
    tile = channel >> 3
    column = (tile & 1) * 4 + (channel & 3)
    row = (tile >> 1) * 2 + ((channel >> 2) & 1)
    return column, row


def grid_coordinates():
    x = []
    y = []
    for channel in range(model.CHANNELS):
        column, row = grid_position(channel)
        x.append(column * PITCH - (GRID_X - 1) * PITCH // 2)
        y.append(row * PITCH - (GRID_Y - 1) * PITCH // 2)
    return x, y


def config_writes(window_hops):
    x, y = grid_coordinates()
    writes = [(model.REG_WINDOW_HOPS, window_hops)]
    writes += [(model.REG_MIC_X0 + c, x[c] & 0xFFFF) for c in range(model.CHANNELS)]
    writes += [(model.REG_MIC_Y0 + c, y[c] & 0xFFFF) for c in range(model.CHANNELS)]
    return writes


def bin_frequency(k):
    return k * 96000.0 / model.POINTS


def amplitude(level_db):
    return FULL_SCALE * 10 ** (level_db / 20)


# ==============================================================================
# Far-field plane wave
# ==============================================================================

def plane_wave(config, periods, frequency, level_db, band, row, column, gains=None, phase=0.0):
    ux, uy = model.directions(config)
    x = np.array(config.mic_x, dtype=float)
    y = np.array(config.mic_y, dtype=float)

    # The map steers every bin of a band with the phase of the band centre, so
    # a tone away from the centre is placed at the direction scaled by the
    # ratio of the two frequencies to make it peak at (row, column). A
    # microphone displaced towards the source hears it earlier.
    scale = model.BAND_CENTRES[band] / frequency / 32768
    lead = (x * ux[column] + y * uy[row]) * scale * model.COORD_UNIT / model.SPEED_OF_SOUND

    if gains is None:
        gains = np.ones(model.CHANNELS)
    t = np.arange(periods) / PDM_RATE
    angle = 2 * math.pi * frequency * (t[None, :] + lead[:, None]) + phase
    return amplitude(level_db) * np.asarray(gains, dtype=float)[:, None] * np.sin(angle)


# ==============================================================================
# Second-order sigma-delta modulator
# ==============================================================================

def modulate(signal, seed):
    signal = np.asarray(signal, dtype=float)
    channels, periods = signal.shape
    rng = np.random.default_rng(seed)
    first = rng.uniform(-0.1, 0.1, channels)
    second = rng.uniform(-0.1, 0.1, channels)
    bits = np.empty((channels, periods), dtype=np.uint8)

    for n in range(periods):
        output = np.where(second >= 0, 1.0, -1.0)
        bits[:, n] = second >= 0
        first = first + signal[:, n] - output
        second = second + first - output
    return bits


def noise(periods, level_db, seed):
    rng = np.random.default_rng(seed)
    return amplitude(level_db) * rng.standard_normal((model.CHANNELS, periods))


# ==============================================================================
# Scenarios
# ==============================================================================

WORKLOAD_SOURCES = (
    # band  bin  row  column  level
    (1,     21,  5,   16,     -12.0),
    (3,     45,  12,  6,      -12.0),
)

VIEW_SOURCES = (
    # band  bin  row  column  level
    (0,     13,  3,   12,     -12.0),
    (2,     33,  9,   17,     -12.0),
    (3,     45,  14,  5,      -12.0),
)

# Field-of-view writes made while the map is formed, each sent once the host
# has the last word of the given pixel
VIEW_WRITES = (
    # pixel  register         value
    (30,     model.REG_DUY,   0x06A6),
    (100,    model.REG_UY0,   0xCD00),
    (173,    model.REG_UX0,   0xC280),
    (250,    model.REG_DUX,   0x0551),
)

LEVELS_GROUPS = (
    # first pair  last pair  level   level change per hop (dB)
    (0,           3,         None,   (0, 0, 0, 0, 0, 0)),
    (4,           7,         -40.0,  (0, 0, 36, -20, 0, 0)),
    (8,           11,        0.0,    (0, 0, -20, -3, 0, 0)),
    (12,          15,        -60.0,  (0, 0, -6, 31, 0, 0)),
)
LEVELS_BIN = 13
LEVELS_ROW = 2
LEVELS_COLUMN = 21

# The amplitude and the modulator seed were searched so that the band 0 auto
# sum of channel 6 in frame 2 is 2^26 - 1, the one sum at a floor shift of 1
# whose rounding carries out of 26 bits and needs a shift of 2
CARRY_BINS      = (4, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15)
CARRY_PHASES    = (3.2468, 2.7057, 3.687, 4.636, 6.0084, 1.7857, 4.0749, 4.3745, 1.8392, 0.0094, 6.1164)
CARRY_AMPLITUDE = 0.127886
CARRY_SEED      = 2115
CARRY_CHANNEL   = 6


def workload(hops=8):
    window_hops = 2
    config = model.Config(config_writes(window_hops))
    periods = hops * model.PERIODS_PER_HOP

    signal = noise(periods, -50.0, seed=11)
    sources = []
    for index, (band, k, row, column, level) in enumerate(WORKLOAD_SOURCES):
        frequency = bin_frequency(k)
        signal += plane_wave(config, periods, frequency, level, band, row, column, phase=0.4 + 1.3 * index)
        sources.append((band, row, column, frequency, level))

    tones = ", ".join("%.0f Hz from row %d column %d" % (frequency, row, column)
                      for _, row, column, frequency, _ in sources)
    description = "Two far-field tones at -12 dBFS (%s) with -50 dBFS noise per microphone" % tones
    return {
        "name":        "workload",
        "writes":      config_writes(window_hops),
        "config":      config,
        "bits":        modulate(signal, seed=12),
        "sources":     sources,
        "description": description,
    }


def view_write(hops=3):
    window_hops = 1
    config = model.Config(config_writes(window_hops))
    periods = hops * model.PERIODS_PER_HOP

    signal = noise(periods, -50.0, seed=31)
    sources = []
    for index, (band, k, row, column, level) in enumerate(VIEW_SOURCES):
        frequency = bin_frequency(k)
        signal += plane_wave(config, periods, frequency, level, band, row, column, phase=0.9 + 1.7 * index)
        sources.append((band, row, column, frequency, level))

    tones = ", ".join("%.0f Hz from row %d column %d" % (frequency, row, column)
                      for _, row, column, frequency, _ in sources)
    description = "Three far-field tones at -12 dBFS (%s), field of view written during the map" % tones
    return {
        "name":        "view_write",
        "writes":      config_writes(window_hops),
        "config":      config,
        "bits":        modulate(signal, seed=32),
        "sources":     sources,
        "description": description,
        "map_writes":  VIEW_WRITES,
    }


def levels(hops=6):
    window_hops = 3
    config = model.Config(config_writes(window_hops))
    periods = hops * model.PERIODS_PER_HOP
    frequency = bin_frequency(LEVELS_BIN)

    # Levels step at hop boundaries, so that the later frames of the window
    # add band sums well below and well above the stored entries
    envelope = np.zeros((model.CHANNELS, periods))
    hop_of_period = np.arange(periods) // model.PERIODS_PER_HOP
    for first, last, level, steps in LEVELS_GROUPS:
        if level is not None:
            hop_levels = level + np.cumsum(steps)
            envelope[2 * first:2 * last + 2, :] = 10 ** (hop_levels[hop_of_period] / 20)
    envelope = np.minimum(envelope, 1.0)
    signal = plane_wave(config, periods, frequency, 0.0, 0, LEVELS_ROW, LEVELS_COLUMN, phase=0.7) * envelope

    description = ("%.0f Hz tone from row %d column %d: FFT pairs 0-3 silent, 4-7 from -40 dBFS, "
                   "8-11 from 0 dBFS, 12-15 from -60 dBFS, levels stepping at hops 2 and 3"
                   % (frequency, LEVELS_ROW, LEVELS_COLUMN))
    return {
        "name":        "levels",
        "writes":      config_writes(window_hops),
        "config":      config,
        "bits":        modulate(signal, seed=21),
        "sources":     [(0, LEVELS_ROW, LEVELS_COLUMN, frequency, 0.0)],
        "description": description,
    }


def carry(hops=3):
    window_hops = 2
    config = model.Config(config_writes(window_hops))
    periods = hops * model.PERIODS_PER_HOP

    # Odd channels stay silent, so that each FFT gives its even channel the
    # full mantissa range
    t = np.arange(periods) / PDM_RATE
    tones = sum(CARRY_AMPLITUDE * np.sin(2 * math.pi * bin_frequency(k) * t + phase)
                for k, phase in zip(CARRY_BINS, CARRY_PHASES))
    signal = np.zeros((model.CHANNELS, periods))
    signal[0::2] = tones

    description = ("%d tones in band 0 on the even channels, odd channels silent: the band 0 auto sum of channel %d "
                   "in frame 2 is 2^26 - 1" % (len(CARRY_BINS), CARRY_CHANNEL))
    return {
        "name":        "carry",
        "writes":      config_writes(window_hops),
        "config":      config,
        "bits":        modulate(signal, seed=CARRY_SEED),
        "sources":     [],
        "description": description,
    }
