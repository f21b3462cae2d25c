#!/usr/bin/env python3
# Residual error of the circular delay ramp

import sys
import time

import numpy as np

LENGTH = 256
RECORD = 8192
RECORDS = 4
RMS = 400.0
PASS_EDGE = 0.35
EDGE_WIDTH = 0.10
DELAY_STEPS = range(0, 65, 8)
KEPT = slice(64, 192)
NEWEST = slice(128, 256)


def report(text):
    print(text, flush=True)


# Arithmetic primitives

def rhe(value, shift):
    if shift == 0:
        return value
    floor = value >> shift
    rest = value - (floor << shift)
    half = 1 << (shift - 1)
    up = (rest > half) | ((rest == half) & ((floor & 1) == 1))
    return floor + up


def sat(value, width):
    return np.clip(value, -(1 << (width - 1)), (1 << (width - 1)) - 1)


def neg(value):
    return sat(-value, 16)


def cmul(a_re, a_im, b_re, b_im, shift):
    product_re = a_re * b_re - a_im * b_im
    product_im = a_re * b_im + a_im * b_re
    return sat(rhe(product_re, shift), 16), sat(rhe(product_im, shift), 16)


def bitrev8(index):
    result = np.zeros_like(index)
    for bit in range(8):
        result |= ((index >> bit) & 1) << (7 - bit)
    return result


# Lookup tables as software loads them

QUARTER = np.arange(256)
TABLE_COS = np.rint(32767 * np.cos(2 * np.pi * QUARTER / 1024)).astype(np.int64)
TABLE_SIN = np.rint(32767 * np.sin(2 * np.pi * QUARTER / 1024)).astype(np.int64)

EXPONENT = np.arange(256)
TWIDDLE_RE = np.rint(32767 * np.cos(2 * np.pi * EXPONENT / 256)).astype(np.int64)
TWIDDLE_IM = np.rint(-32767 * np.sin(2 * np.pi * EXPONENT / 256)).astype(np.int64)


def phasor(index):
    quadrant = (index >> 8) & 3
    word = index & 255
    cos = TABLE_COS[word]
    sin = TABLE_SIN[word]
    phasor_re = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [cos, neg(sin), neg(cos)], sin)
    phasor_im = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [sin, cos, neg(sin)], neg(cos))
    return phasor_re, phasor_im


# Radix-2^2 transform in position order

def fft256(data_re, data_im):
    count = data_re.shape[0]
    for block, size in enumerate((256, 64, 16, 4), start=1):
        half = size // 2
        quarter = size // 4
        re = data_re.reshape(count, -1, size)
        im = data_im.reshape(count, -1, size)

        # first butterfly with halving
        re = sat(np.concatenate((rhe(re[..., :half] + re[..., half:], 1), rhe(re[..., :half] - re[..., half:], 1)), axis=-1), 16)
        im = sat(np.concatenate((rhe(im[..., :half] + im[..., half:], 1), rhe(im[..., :half] - im[..., half:], 1)), axis=-1), 16)

        # multiply the last quarter by -j
        rotated_re = im[..., 3 * quarter:].copy()
        rotated_im = neg(re[..., 3 * quarter:])
        re[..., 3 * quarter:] = rotated_re
        im[..., 3 * quarter:] = rotated_im

        # second butterfly with saturation
        re = re.reshape(count, -1, 2, 2, quarter)
        im = im.reshape(count, -1, 2, 2, quarter)
        re = np.stack((sat(re[..., 0, :] + re[..., 1, :], 16), sat(re[..., 0, :] - re[..., 1, :], 16)), axis=-2)
        im = np.stack((sat(im[..., 0, :] + im[..., 1, :], 16), sat(im[..., 0, :] - im[..., 1, :], 16)), axis=-2)
        re = re.reshape(count, -1, size)
        im = im.reshape(count, -1, size)

        # twiddle after blocks 1 to 3
        if block < 4:
            position = np.arange(size)
            upper = position // half
            lower = (position // quarter) % 2
            exponent = (position % quarter) * (upper + 2 * lower) * (256 // size)
            product_re, product_im = cmul(re, im, TWIDDLE_RE[exponent], TWIDDLE_IM[exponent], 15)
            re = np.where(exponent == 0, re, product_re)
            im = np.where(exponent == 0, im, product_im)

        data_re = re.reshape(count, LENGTH)
        data_im = im.reshape(count, LENGTH)
    return data_re, data_im


POSITION = np.arange(LENGTH)
BIN_AT_POSITION = bitrev8(POSITION)
POSITION_OF_BIN = np.argsort(BIN_AT_POSITION)
SIGNED_BIN = np.where(BIN_AT_POSITION < 128, BIN_AT_POSITION, BIN_AT_POSITION - 256)


# Passes of one block with one replica

def receive_pass(samples_re, samples_im):
    return fft256(samples_re, samples_im)


def replica_pass(samples_re, samples_im, delay):
    gain_re = np.int64(1024)
    gain_im = np.int64(0)
    scaled_re, scaled_im = cmul(samples_re, samples_im, gain_re, gain_im, 10)
    rotor_re, rotor_im = phasor(np.zeros_like(samples_re))
    rotated_re, rotated_im = cmul(scaled_re, scaled_im, rotor_re, rotor_im, 15)
    spectrum_re, spectrum_im = fft256(rotated_re, rotated_im)
    ramp_re, ramp_im = phasor(np.mod(rhe(-SIGNED_BIN * delay, 5), 1024))
    return cmul(spectrum_re, spectrum_im, ramp_re, ramp_im, 15)


def inverse_pass(received_re, received_im, replica_re, replica_im):
    accumulated_re = sat(replica_re, 24)
    accumulated_im = sat(replica_im, 24)
    difference_re = sat(received_re - accumulated_re, 16)[:, POSITION_OF_BIN]
    difference_im = sat(received_im - accumulated_im, 16)[:, POSITION_OF_BIN]
    out_im, out_re = fft256(difference_im, difference_re)
    return out_re[:, POSITION_OF_BIN], out_im[:, POSITION_OF_BIN]


# Test signal

def band_shape():
    frequency = np.abs(np.fft.fftfreq(RECORD))
    edge = 0.5 * (1 + np.cos(np.pi * (frequency - PASS_EDGE) / EDGE_WIDTH))
    power = np.where(frequency <= PASS_EDGE, 1.0, np.where(frequency >= PASS_EDGE + EDGE_WIDTH, 0.0, edge))
    return np.sqrt(power)


def records(seed):
    generator = np.random.default_rng(seed)
    shape = band_shape()
    spectra = []
    for _ in range(RECORDS):
        noise = generator.standard_normal(RECORD) + 1j * generator.standard_normal(RECORD)
        spectrum = noise * shape
        spectrum *= RMS * np.sqrt(2 / np.sum(np.abs(spectrum) ** 2))
        spectra.append(spectrum)
    return np.array(spectra)


def windows(spectra, delay):
    frequency = np.fft.fftfreq(RECORD)
    signal = np.fft.ifft(spectra * np.exp(-2j * np.pi * frequency * delay / 128), axis=1) * RECORD
    signal = signal.reshape(-1, LENGTH)
    samples_re = sat(np.rint(signal.real).astype(np.int64), 12)
    samples_im = sat(np.rint(signal.imag).astype(np.int64), 12)
    return samples_re, samples_im, signal


# Self-check of the transform

def check_transform(spectra):
    samples_re, samples_im, _ = windows(spectra, 0)
    out_re, out_im = fft256(samples_re, samples_im)
    expected = np.fft.fft(samples_re + 1j * samples_im, axis=1)[:, BIN_AT_POSITION] / 16
    forward_error = np.abs(out_re + 1j * out_im - expected)
    back_re, back_im = inverse_pass(out_re, out_im, np.zeros_like(out_re), np.zeros_like(out_im))
    round_trip_error = np.abs((back_re - samples_re) + 1j * (back_im - samples_im))
    forward_rms = np.sqrt(np.mean(forward_error ** 2))
    round_trip_rms = np.sqrt(np.mean(round_trip_error ** 2))
    report(f"transform check: forward against DFT/16 {forward_rms:.2f} LSB rms, {np.max(forward_error):.2f} largest; "
           f"round trip {round_trip_rms:.2f} LSB rms, {np.max(round_trip_error):.2f} largest")

    # A wrong exponent or sign leaves errors of hundreds of LSB, rounding alone about one.
    return forward_rms < 2 and round_trip_rms < 2


def decibels(ratio):
    return 10 * np.log10(ratio) if ratio > 0 else -np.inf


def level(error, reference):
    return decibels(np.mean(error) / np.mean(reference))


def worst(error, reference):
    return decibels(np.max(np.mean(error, axis=0)) / np.mean(reference))


def cell(value, width):
    return f"{'exact':>{width}}" if value < -150 else f"{value:{width}.1f}"


def main():
    start = time.time()
    report(f"generating {RECORDS} records of {RECORD} samples, {RECORDS * RECORD // LENGTH} windows")
    spectra = records(seed=20)
    if not check_transform(spectra):
        report("FAIL: transform does not match its definition")
        return 1

    rows = []
    profile = None
    replica_re, replica_im, replica_exact = windows(spectra, 0)
    for delay in DELAY_STEPS:
        report(f"delay t = {delay}")
        received_re, received_im, received_exact = windows(spectra, delay)
        received_spectrum = receive_pass(received_re, received_im)
        replica_spectrum = replica_pass(replica_re, replica_im, delay)
        out_re, out_im = inverse_pass(*received_spectrum, *replica_spectrum)
        error = out_re.astype(float) ** 2 + out_im.astype(float) ** 2
        power = received_re.astype(float) ** 2 + received_im.astype(float) ** 2

        # floating-point ramp on the exact signal
        bins = np.fft.fftfreq(LENGTH) * LENGTH
        ramp = np.exp(-2j * np.pi * bins * delay / 128 / LENGTH)
        estimate = np.fft.ifft(np.fft.fft(replica_exact, axis=1) * ramp, axis=1)
        exact_error = np.abs(received_exact - estimate) ** 2

        rows.append((delay, level(error[:, KEPT], power[:, KEPT]), worst(error[:, KEPT], power[:, KEPT]),
                     level(exact_error[:, KEPT], power[:, KEPT]), level(error[:, NEWEST], power[:, NEWEST]),
                     worst(error[:, NEWEST], power[:, NEWEST])))
        if delay == 64:
            profile = np.mean(error, axis=0) / np.mean(power)

    report("")
    report("Residual power relative to the received power, dB")
    report("")
    report("               samples 64..191           samples 128..255")
    report("  t   delay     mean   worst   float      mean   worst")
    for delay, kept, kept_worst, kept_exact, newest, newest_worst in rows:
        report(f"{delay:3d}  {delay / 128:6.4f}  {cell(kept, 6)}  {cell(kept_worst, 6)}  {cell(kept_exact, 6)}    "
               f"{cell(newest, 6)}  {cell(newest_worst, 6)}")

    report("")
    report("Residual by window position at t = 64, dB")
    for first in range(0, LENGTH, 32):
        band = 10 * np.log10(np.mean(profile[first:first + 32]))
        report(f"  samples {first:3d}..{first + 31:3d}  {band:6.1f}")

    kept_half, newest_half = rows[-1][1], rows[-1][4]
    report("")
    report(f"at t = 64 the kept samples are {newest_half - kept_half:.1f} dB cleaner than samples 128..255")
    report(f"done in {time.time() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
