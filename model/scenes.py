# Test scenes for the model

import numpy as np

import reference

SAMPLE_MAX = 2**17 - 1


# Microphone array on a sunflower spiral. The golden angle between neighbours keeps the
# positions from lining up, which would raise grating lobes in the maps.
def spiral_positions(radius=3000):
    positions = []
    for mic in range(16):
        angle = mic * 2.399963
        distance = radius * np.sqrt((mic + 0.5) / 16)
        x = int(round(distance * np.cos(angle)))
        y = int(round(distance * np.sin(angle)))
        positions.append((x, y))
    return positions


def quantize(samples, step=1):
    values = np.round(np.asarray(samples) * 2**17 / step) * step
    values = np.clip(values, -SAMPLE_MAX, SAMPLE_MAX)
    return values.astype(np.int64)


def to_snapshots(complex_samples, step=1):
    real = quantize(complex_samples.real, step)
    imag = quantize(complex_samples.imag, step)
    return [list(zip(real[n].tolist(), imag[n].tolist())) for n in range(real.shape[0])]


# Plane-wave sources in white noise
def sources(rng, mic_pos, wavenumber, directions, amplitudes, noise, count, step=1):
    signal = np.zeros((count, 16), dtype=complex)
    for (u, v), amplitude in zip(directions, amplitudes):
        phasor = reference.steering_vector(mic_pos, wavenumber, u, v)
        draws = rng.standard_normal(count) + 1j * rng.standard_normal(count)
        signal += np.outer(amplitude * draws / np.sqrt(2), phasor)
    if noise > 0:
        signal += noise * (rng.standard_normal((count, 16)) + 1j * rng.standard_normal((count, 16))) / np.sqrt(2)
    signal = np.clip(signal.real, -0.999, 0.999) + 1j * np.clip(signal.imag, -0.999, 0.999)
    return to_snapshots(signal, step)


# Noise-free source of equal amplitude at every microphone
def rank_one(rng, mic_pos, wavenumber, direction, amplitude, count):
    phasor = reference.steering_vector(mic_pos, wavenumber, *direction)
    phases = np.exp(2j * np.pi * rng.random(count))
    return to_snapshots(amplitude * np.outer(phases, phasor))


# Correlated random snapshots with falling microphone gains
def random_field(rng, amplitude, count, gains=None):
    mixing = rng.standard_normal((16, 16)) + 1j * rng.standard_normal((16, 16))
    draws = rng.standard_normal((count, 16)) + 1j * rng.standard_normal((count, 16))
    signal = draws @ mixing.T
    if gains is not None:
        signal = signal * np.asarray(gains)[None, :]
    signal *= amplitude / np.max(np.abs(np.concatenate([signal.real, signal.imag])))
    return to_snapshots(signal)


# Spectrum words of one bin
def words(snapshots):
    stream = []
    for snapshot in snapshots:
        for real, imag in snapshot:
            stream.append(((real & 0x3FFFF) << 18) | (imag & 0x3FFFF))
    return stream


def halve(snapshots):
    return [[(real >> 1, imag >> 1) for real, imag in snapshot] for snapshot in snapshots]


# Register writes of a scene, HOLD left set
def configuration(mic_pos, wavenumbers, snapshots=16, sweeps=6, nu=1, width=12, height=9,
                  origin=(-24000, -20000), step=(4363, 5000)):
    writes = [
        (0x010, snapshots),
        (0x014, sweeps),
        (0x018, nu),
        (0x01C, (height << 16) | width),
        (0x020, ((origin[1] & 0xFFFF) << 16) | (origin[0] & 0xFFFF)),
        (0x024, ((step[1] & 0xFFFF) << 16) | (step[0] & 0xFFFF)),
    ]
    for bin, wavenumber in sorted(wavenumbers.items()):
        writes.append((0x040 + 4 * bin, wavenumber))
    for mic, (x, y) in enumerate(mic_pos):
        writes.append((0x080 + 4 * mic, ((y & 0xFFFF) << 16) | (x & 0xFFFF)))
    return writes


def context(writes, bin):
    registers = dict(writes)
    size = registers.get(0x01C, 0x0078_00A0)
    origin = registers.get(0x020, 0)
    step = registers.get(0x024, 0)

    def signed16(value):
        value &= 0xFFFF
        return value - 0x10000 if value & 0x8000 else value

    return {
        "bin": bin,
        "nu": max(registers.get(0x018, 1) & 0xFF, 1),
        "width": size & 0xFF,
        "height": (size >> 16) & 0xFF,
        "u0": signed16(origin),
        "v0": signed16(origin >> 16),
        "du": signed16(step),
        "dv": signed16(step >> 16),
        "wavenumber": registers.get(0x040 + 4 * bin, 0) & 0xFFFF,
    }
