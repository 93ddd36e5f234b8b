"""Cable downstream test signal for gmunden-acr: 64-QAM plus the spillover of an adjacent NTSC channel."""

import numpy as np

SAMPLE_RATE = 10.72e6
SAMPLES_PER_SYMBOL = 2
LINE_SAMPLES = 681.25
COLOUR_SPACING = 3.579545e6
AURAL_SPACING = 4.5e6
FULL_SCALE = 32768.0

# levels relative to full scale, carriers relative to the visual carrier
QAM_RMS = 0.03
VISUAL_LEVEL = 0.35
COLOUR_DB = -20.0
AURAL_DB = -17.0
VIDEO_PEAK = 0.8
VIDEO_HARMONICS = 24

# per lane: visual carrier offset and tuner frequency error in Hz
VISUAL_OFFSET = [-1.50e6, -1.48e6, -1.52e6, -1.46e6]
TUNER_ERROR = [180.0, -140.0, 220.0, -90.0]
PHASE_NOISE = 3e-4


def nominal_carriers(lane):
    visual = VISUAL_OFFSET[lane]
    return [visual, visual + COLOUR_SPACING, visual + AURAL_SPACING]


def freq_word(frequency):
    return int(round(frequency / SAMPLE_RATE * (1 << 24))) % (1 << 24)


def raised_cosine(rolloff=0.25, span=4):
    m = np.arange(-span * SAMPLES_PER_SYMBOL, span * SAMPLES_PER_SYMBOL + 1) / SAMPLES_PER_SYMBOL
    denominator = 1.0 - (2.0 * rolloff * m) ** 2
    safe = np.where(np.abs(denominator) < 1e-9, 1.0, denominator)
    taps = np.sinc(m) * np.cos(np.pi * rolloff * m) / safe
    taps = np.where(np.abs(denominator) < 1e-9, np.pi / 4 * np.sinc(1.0 / (2 * rolloff)), taps)
    return taps


def qam64(rng, n):
    taps = raised_cosine()
    symbols = n // SAMPLES_PER_SYMBOL + len(taps)
    levels = np.arange(-7, 8, 2)
    points = rng.choice(levels, symbols) + 1j * rng.choice(levels, symbols)
    upsampled = np.zeros(symbols * SAMPLES_PER_SYMBOL, complex)
    upsampled[::SAMPLES_PER_SYMBOL] = points
    shaped = np.convolve(upsampled, taps)[len(taps):len(taps) + n]
    return shaped / np.sqrt(np.mean(np.abs(shaped) ** 2)) * QAM_RMS


def video(rng, n):
    # luminance that repeats every line, with harmonics drifting by a few percent over thousands of lines
    t = np.arange(n)
    m = np.arange(1, VIDEO_HARMONICS + 1)[:, None]
    amplitude = rng.uniform(0.5, 1.0, (VIDEO_HARMONICS, 1)) / m
    phase = rng.uniform(0, 2 * np.pi, (VIDEO_HARMONICS, 1))
    drift_period = rng.uniform(2e5, 5e5, (VIDEO_HARMONICS, 1))
    drift_phase = rng.uniform(0, 2 * np.pi, (VIDEO_HARMONICS, 1))
    drift = 1.0 + 0.05 * np.sin(2 * np.pi * t / drift_period + drift_phase)
    line = np.sum(amplitude * drift * np.cos(2 * np.pi * m * t / LINE_SAMPLES + phase), axis=0)
    return line / np.max(np.abs(line)) * VIDEO_PEAK


def analog_channel(rng, n, lane):
    t = np.arange(n)
    visual, colour, aural = nominal_carriers(lane)
    error = TUNER_ERROR[lane]
    oscillator = np.cumsum(rng.normal(0.0, PHASE_NOISE, n))
    start = rng.uniform(0, 2 * np.pi, 3)

    def tone(frequency, level, index):
        phase = 2 * np.pi * (frequency + error) / SAMPLE_RATE * t + oscillator + start[index]
        return level * np.exp(1j * phase)

    vision = tone(visual, VISUAL_LEVEL, 0) * (1.0 + video(rng, n))
    chroma = tone(colour, VISUAL_LEVEL * 10 ** (COLOUR_DB / 20), 1)
    sound = tone(aural, VISUAL_LEVEL * 10 ** (AURAL_DB / 20), 2)
    return vision + chroma + sound


def lane_input(lane, n, seed, analog=True):
    # returns the 16-bit samples (n x 2), the wanted signal and the interference, both in LSB
    rng = np.random.default_rng(seed)
    wanted = qam64(rng, n) * FULL_SCALE
    if analog:
        interference = analog_channel(rng, n, lane) * FULL_SCALE
    else:
        interference = np.zeros(n, complex)
    total = wanted + interference
    samples = np.stack([np.round(total.real), np.round(total.imag)], axis=1).astype(np.int64)
    if np.any(samples > 32767) or np.any(samples < -32768):
        raise ValueError("stimulus saturates the 16-bit input")
    return samples, wanted, interference
