#!/usr/bin/env python3
import argparse
import math
import random
import sys

import numpy as np

SAMPLES_PER_CHIP = 30
CHIP_TAPS = 8
PHASES = 480
TAP_WORDS = 2048
GAIN_DEPTH = 512
MAX_PD_TAPS = 4
CENTRE_SAMPLE = 120
LATE_CYCLES = 64
CAPTURE_DEPTH = 512
LAG_RANGE = 32
FIRST_PAIR = LAG_RANGE - 1
PD_LATENCY = 10
FB_CTRL_RESET = 0x00000424
CTRL_IQ_SWAP = 1 << 4

CODE_TAPS_I = (10, 9, 8, 7, 6, 0)
CODE_TAPS_Q = (10, 8, 7, 4, 3, 2, 1, 0)


# fixed point helpers

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def clip(value, limit):
    return max(-limit, min(limit, value))


def sign(value):
    return (value > 0) - (value < 0)


def pack(real, imag, bits=16):
    mask = (1 << bits) - 1
    return ((real & mask) << bits) | (imag & mask)


def unpack(word):
    return signed(word >> 16, 16), signed(word, 16)


def unpack_feedback(word):
    return signed(word >> 16, 12), signed(word, 12)


# times

def time_parts(word):
    return (word >> 4) & 0xFFFFFFF, word & 0xF


def cycle_difference(later, earlier):
    return signed(later - earlier, 28)


def burst_time(epoch, resp_delay, path_trim, loop_delay=0, loop_valid=False):
    path = signed(path_trim, 16)
    if loop_valid:
        path += signed(loop_delay, 16)
    arrival = (epoch + resp_delay - path) % (1 << 32)
    whole = -(-arrival // 16)
    first_sample = (whole - CENTRE_SAMPLE) % (1 << 28)
    phase_offset = 16 * whole - arrival
    return arrival, first_sample, phase_offset


def is_late(first_sample, now):
    return cycle_difference(first_sample, now) < LATE_CYCLES


# framer

def code_sequence(seed, taps, length):
    state = seed & 0x7FF
    sequence = []
    for _ in range(length):
        sequence.append(state >> 10 & 1)
        feedback = 0
        for tap in taps:
            feedback ^= state >> tap & 1
        state = ((state << 1) | feedback) & 0x7FF
    return sequence


def message_bits(words):
    return [word >> (31 - position) & 1 for word in words for position in range(32)]


def spreading_factor(spread):
    return (spread & 0xFF) + 1


def chip_count(word_count, spread):
    return 32 * word_count * spreading_factor(spread)


def burst_samples(word_count, spread):
    return (chip_count(word_count, spread) + CHIP_TAPS - 1) * SAMPLES_PER_CHIP


def chips(words, spread, code_seed):
    factor = spreading_factor(spread)
    bits = message_bits(words)
    count = len(bits) * factor
    code_i = code_sequence(code_seed & 0x7FF, CODE_TAPS_I, count)
    code_q = code_sequence(code_seed >> 16 & 0x7FF, CODE_TAPS_Q, count)
    chips_i = [1 - 2 * (bits[c // factor] ^ code_i[c]) for c in range(count)]
    chips_q = [1 - 2 * (bits[c // factor] ^ code_q[c]) for c in range(count)]
    return chips_i, chips_q


# interpolator

def unpack_taps(words):
    taps = []
    for phase in range(TAP_WORDS // 4):
        row = []
        for offset in range(4):
            word = words[4 * phase + offset]
            row.append(signed(word, 16))
            row.append(signed(word >> 16, 16))
        taps.append(row)
    return taps


def pack_taps(taps):
    words = []
    for row in taps:
        for offset in range(4):
            words.append(pack(row[2 * offset + 1], row[2 * offset]))
    return words


def interpolate(chips_i, chips_q, tap_words, phase_offset):
    taps = unpack_taps(tap_words)
    count = len(chips_i)
    samples = []
    for j in range((count + CHIP_TAPS - 1) * SAMPLES_PER_CHIP):
        chip = j // SAMPLES_PER_CHIP
        phase = (j % SAMPLES_PER_CHIP) * 16 + phase_offset
        sum_i = 0
        sum_q = 0
        for k in range(CHIP_TAPS):
            if 0 <= chip - k < count:
                sum_i += chips_i[chip - k] * taps[phase][k]
                sum_q += chips_q[chip - k] * taps[phase][k]
        samples.append((sat(sum_i, 16), sat(sum_q, 16)))
    return samples


# predistorter

def magnitude_index(x_i, x_q):
    larger = max(abs(x_i), abs(x_q))
    smaller = min(abs(x_i), abs(x_q))
    return min(GAIN_DEPTH - 1, (larger + smaller // 2) // 64)


def unpack_gains(gain_words, table_count):
    return [[unpack(gain_words[m * GAIN_DEPTH + i]) for i in range(GAIN_DEPTH)]
            for m in range(table_count)]


def predistort(samples, gain_words, pd_taps):
    gains = unpack_gains(gain_words, pd_taps)
    output = []
    for j in range(len(samples)):
        acc_i = 0
        acc_q = 0
        for m in range(pd_taps):
            if j - m < 0:
                continue
            x_i, x_q = samples[j - m]
            g_i, g_q = gains[m][magnitude_index(x_i, x_q)]
            acc_i += x_i * g_i - x_q * g_q
            acc_q += x_i * g_q + x_q * g_i
        output.append((sat((acc_i + (1 << 15)) >> 16, 14),
                       sat((acc_q + (1 << 15)) >> 16, 14)))
    return output


# DAC port

def ctrl_iq_swap(ctrl):
    return bool(ctrl & CTRL_IQ_SWAP)


def dac_port(output, iq_swap=False):
    if iq_swap:
        return [(d_q, d_i) for d_i, d_q in output]
    return list(output)


def burst(words, spread, code_seed, tap_words, phase_offset, gain_words, pd_taps, iq_swap=False):
    chips_i, chips_q = chips(words, spread, code_seed)
    samples = interpolate(chips_i, chips_q, tap_words, phase_offset)
    return samples, dac_port(predistort(samples, gain_words, pd_taps), iq_swap)


# adaptation pass

def correlate(ref, fb, base):
    result = []
    for offset in range(LAG_RANGE):
        total = 0
        for n in range(FIRST_PAIR, CAPTURE_DEPTH - base):
            r_i, r_q = ref[n - offset]
            z_i, z_q = fb[n + base]
            total += sign(r_i) * z_i + sign(r_q) * z_q
        result.append(total)
    return result


def find_lag(correlation, base):
    peak = max(correlation)
    return base + correlation.index(peak), peak, peak > 0


def update_tables(ref, fb, lag, gains, pd_taps, mu, clamp):
    tables = [list(table) for table in gains]
    rounding = 1 << (13 + mu)
    shift = 14 + mu
    for n in range(CAPTURE_DEPTH):
        if n + lag > CAPTURE_DEPTH - 1:
            break
        r_i, r_q = ref[n]
        z_i, z_q = fb[n + lag]
        e_i = sat(r_i - 16 * z_i, 16)
        e_q = sat(r_q - 16 * z_q, 16)
        for m in range(pd_taps):
            if n - m < 0:
                continue
            b_i = ref[n - m][0]
            b_q = sat(-ref[n - m][1], 16)
            q_i = e_i * b_i - e_q * b_q
            q_q = e_i * b_q + e_q * b_i
            d_i = (q_i + rounding) >> shift
            d_q = (q_q + rounding) >> shift
            index = magnitude_index(*ref[n - m])
            g_i, g_q = tables[m][index]
            tables[m][index] = (clip(g_i + d_i, clamp), clip(g_q + d_q, clamp))
    return tables


def adapt_pass(ref_words, fb_words, gain_words, pd_taps, adapt_ctrl, adapt_clamp):
    ref = [unpack(word) for word in ref_words]
    fb = [unpack_feedback(word) for word in fb_words]
    mu = adapt_ctrl & 0xF
    base = adapt_ctrl >> 8 & 0xFF
    clamp = adapt_clamp & 0x7FFF
    correlation = correlate(ref, fb, base)
    lag, peak, valid = find_lag(correlation, base)
    words = list(gain_words)
    if valid:
        tables = update_tables(ref, fb, lag, unpack_gains(gain_words, pd_taps), pd_taps, mu, clamp)
        for m in range(pd_taps):
            for i in range(GAIN_DEPTH):
                words[m * GAIN_DEPTH + i] = pack(*tables[m][i])
    return {
        "correlation": correlation,
        "lag": lag,
        "peak": peak,
        "valid": valid,
        "gain_words": words,
    }


# feedback

def fb_separation(fb_ctrl):
    field = fb_ctrl & 0x7
    return field if 2 <= field <= 6 else 4


def fb_phase(fb_ctrl):
    return fb_ctrl >> 12 & 0xF


def rising_copy(phase):
    return 6 <= phase <= 13


def capture_latency(separation, phase):
    return 16 * (separation + 2) - phase


def pass_loop_delay(lag, separation, phase):
    return (16 * (lag - PD_LATENCY) - capture_latency(separation, phase)) & 0xFFFF


# tap sets

def rrc_pulse(time, rolloff):
    if abs(time) < 1e-12:
        return 1 - rolloff + 4 * rolloff / math.pi
    edge = 1 / (4 * rolloff)
    if abs(abs(time) - edge) < 1e-9:
        angle = math.pi / (4 * rolloff)
        return rolloff / math.sqrt(2) * ((1 + 2 / math.pi) * math.sin(angle)
                                         + (1 - 2 / math.pi) * math.cos(angle))
    numerator = math.sin(math.pi * time * (1 - rolloff)) + 4 * rolloff * time * math.cos(math.pi * time * (1 + rolloff))
    return numerator / (math.pi * time * (1 - (4 * rolloff * time) ** 2))


def pulse_taps(pulse, full_scale):
    # t counts samples from the start of the 8-chip span, centre at 120
    values = [[pulse((k * SAMPLES_PER_CHIP + phase / 16 - CENTRE_SAMPLE) / SAMPLES_PER_CHIP)
               for k in range(CHIP_TAPS)] for phase in range(PHASES)]
    scale = full_scale / max(sum(abs(value) for value in row) for row in values)
    while True:
        taps = [[math.floor(scale * value + 0.5) for value in row] for row in values]
        if max(sum(abs(tap) for tap in row) for row in taps) <= full_scale:
            break
        scale *= 0.9999
    return taps + [[0] * CHIP_TAPS for _ in range(TAP_WORDS // 4 - PHASES)]


def rrc_taps(rolloff=0.35, full_scale=32767):
    return pack_taps(pulse_taps(lambda time: rrc_pulse(time, rolloff), full_scale))


def centre_taps(half_width=14, peak=32000):
    def pulse(time):
        offset = time * SAMPLES_PER_CHIP
        if abs(offset) >= half_width:
            return 0.0
        return math.cos(math.pi * offset / (2 * half_width)) ** 2
    return pack_taps(pulse_taps(pulse, peak))


def first_chip_centre(dac):
    # chip 0 alone covers samples 100 to 135 with the narrow pulse
    window = range(100, 136)
    weight = sum(dac[j][0] for j in window)
    return sum(j * dac[j][0] for j in window) / weight


# independent implementations for the selftest

# r[k] at chip c - 11 is u(c - 1 - k), so each feedback tap k is a delay of k + 1 chips
RECURRENCE_I = (11, 10, 9, 8, 7, 1)
RECURRENCE_Q = (11, 9, 8, 5, 4, 3, 2, 1)


def msb_seen(toggle, rising):
    # clk_dac edge, counted from the one at time 0, at which the synchronized msb
    # shows a toggle at the given time in sixteenths; an edge at the toggle misses it
    if rising:
        return math.floor(toggle / 16) + 2
    return math.floor((toggle - 8) / 16) + 2


def sampling_margin(toggle, rising):
    distance = (toggle - (0 if rising else 8)) % 16
    return min(distance, 16 - distance)


def edge_latency(separation, phase, adc_phase, toggle_offset):
    # the rising copy loads the sample of a clk_adc edge inside cycle 0 at edge
    # S + 2. the falling copy expects the read pointer one entry lower for
    # FB_PHASE 0 to 5, which delays every read by one edge
    rising = rising_copy(phase)
    lower = 0 if rising or phase > 5 else 1
    return 16 * (separation + lower + msb_seen(adc_phase + toggle_offset, rising)) - adc_phase


def code_recurrence(seed, delays, length):
    sequence = [seed >> (10 - c) & 1 for c in range(min(11, length))]
    for c in range(11, length):
        value = 0
        for delay in delays:
            value ^= sequence[c - delay]
        sequence.append(value)
    return sequence[:length]


def interpolate_numpy(chips_i, chips_q, tap_words, phase_offset):
    words = np.array(tap_words, dtype=np.int64)
    low = (words & 0xFFFF) - ((words & 0x8000) << 1)
    high = ((words >> 16) & 0xFFFF) - (((words >> 16) & 0x8000) << 1)
    taps = np.stack([low, high], axis=1).reshape(TAP_WORDS // 4, CHIP_TAPS)
    count = len(chips_i)
    padded_i = np.concatenate([np.zeros(CHIP_TAPS, np.int64), np.array(chips_i, np.int64), np.zeros(CHIP_TAPS, np.int64)])
    padded_q = np.concatenate([np.zeros(CHIP_TAPS, np.int64), np.array(chips_q, np.int64), np.zeros(CHIP_TAPS, np.int64)])
    j = np.arange((count + CHIP_TAPS - 1) * SAMPLES_PER_CHIP)
    chip = j // SAMPLES_PER_CHIP
    phase = (j % SAMPLES_PER_CHIP) * 16 + phase_offset
    sum_i = np.zeros(len(j), np.int64)
    sum_q = np.zeros(len(j), np.int64)
    for k in range(CHIP_TAPS):
        sum_i += padded_i[chip - k + CHIP_TAPS] * taps[phase, k]
        sum_q += padded_q[chip - k + CHIP_TAPS] * taps[phase, k]
    return np.clip(sum_i, -32768, 32767), np.clip(sum_q, -32768, 32767)


def predistort_numpy(x_i, x_q, gain_words, pd_taps):
    words = np.array(gain_words, dtype=np.int64).reshape(MAX_PD_TAPS, GAIN_DEPTH)
    gain_i = ((words >> 16) & 0xFFFF) - (((words >> 16) & 0x8000) << 1)
    gain_q = (words & 0xFFFF) - ((words & 0x8000) << 1)
    magnitude = np.maximum(np.abs(x_i), np.abs(x_q)) + np.minimum(np.abs(x_i), np.abs(x_q)) // 2
    index = np.minimum(GAIN_DEPTH - 1, magnitude // 64)
    acc_i = np.zeros(len(x_i), np.int64)
    acc_q = np.zeros(len(x_i), np.int64)
    for m in range(pd_taps):
        delayed_i = np.concatenate([np.zeros(m, np.int64), x_i[:len(x_i) - m]])
        delayed_q = np.concatenate([np.zeros(m, np.int64), x_q[:len(x_q) - m]])
        delayed_index = np.concatenate([np.zeros(m, np.int64), index[:len(index) - m]])
        g_i = gain_i[m][delayed_index]
        g_q = gain_q[m][delayed_index]
        acc_i += delayed_i * g_i - delayed_q * g_q
        acc_q += delayed_i * g_q + delayed_q * g_i
    return (np.clip((acc_i + (1 << 15)) >> 16, -8192, 8191),
            np.clip((acc_q + (1 << 15)) >> 16, -8192, 8191))


def correlate_numpy(ref, fb, base):
    ref = np.array(ref, np.int64)
    fb = np.array(fb, np.int64)
    signs = np.sign(ref)
    result = []
    end = CAPTURE_DEPTH - base
    for offset in range(LAG_RANGE):
        result.append(int(np.sum(signs[FIRST_PAIR - offset:end - offset] * fb[FIRST_PAIR + base:])))
    return result


def update_grouped(ref, fb, lag, gains, pd_taps, mu, clamp):
    # every step computed at once, then applied bin by bin in visiting order
    ref_array = np.array(ref, np.int64)
    fb_array = np.array(fb, np.int64)
    count = CAPTURE_DEPTH - lag
    error = np.clip(ref_array[:count] - 16 * fb_array[lag:lag + count], -32768, 32767)
    tables = [list(table) for table in gains]
    for m in range(pd_taps):
        visits = np.arange(m, count)
        e_i = error[visits, 0]
        e_q = error[visits, 1]
        b_i = ref_array[visits - m, 0]
        b_q = np.minimum(-ref_array[visits - m, 1], 32767)
        step_i = (e_i * b_i - e_q * b_q + (1 << (13 + mu))) >> (14 + mu)
        step_q = (e_i * b_q + e_q * b_i + (1 << (13 + mu))) >> (14 + mu)
        bins = {}
        for position, n in enumerate(visits):
            index = magnitude_index(*ref[n - m])
            bins.setdefault(index, []).append((int(step_i[position]), int(step_q[position])))
        for index, steps in bins.items():
            g_i, g_q = tables[m][index]
            for d_i, d_q in steps:
                g_i = clip(g_i + d_i, clamp)
                g_q = clip(g_q + d_q, clamp)
            tables[m][index] = (g_i, g_q)
    return tables


# selftest

def random_complex(rng, count, limit=32768):
    return [(rng.randrange(-limit, limit), rng.randrange(-limit, limit)) for _ in range(count)]


def selftest():
    rng = random.Random(20240611)
    failures = []

    def check(name, condition):
        print(("pass " if condition else "FAIL ") + name)
        if not condition:
            failures.append(name)

    # burst time
    good = True
    for _ in range(2000):
        epoch = rng.randrange(1 << 32)
        resp_delay = rng.randrange(1 << 32)
        path_trim = rng.randrange(1 << 16)
        loop_delay = rng.randrange(1 << 16)
        loop_valid = rng.random() < 0.5
        arrival, first_sample, phase_offset = burst_time(epoch, resp_delay, path_trim, loop_delay, loop_valid)
        path = signed(path_trim, 16) + (signed(loop_delay, 16) if loop_valid else 0)
        good &= arrival == (epoch + resp_delay - path) & 0xFFFFFFFF
        good &= 0 <= phase_offset <= 15 and 0 <= first_sample < (1 << 28)
        good &= ((first_sample + CENTRE_SAMPLE) * 16 - phase_offset - arrival) % (1 << 32) == 0
    check("times: t1 and f rebuild A", good)
    check("times: A wraps when E + R overflows",
          burst_time(0xFFFFFFF0, 0x30, 0) == (0x20, (2 - CENTRE_SAMPLE) % (1 << 28), 0))
    check("times: top of range rounds up to cycle 0",
          burst_time(0xFFFFFFF1, 0, 0) == (0xFFFFFFF1, (-CENTRE_SAMPLE) % (1 << 28), 15))
    check("times: negative trim moves the burst later", burst_time(1600, 0, 0xFFF0)[0] == 1616)
    check("times: parse 28.4", time_parts(0x12345678) == (0x1234567, 8))
    now = (1 << 28) - 10
    check("times: late test", [is_late(first, now) for first in (
        (now + 64) % (1 << 28), (now + 63) % (1 << 28), now - 1,
        (now + (1 << 27) - 1) % (1 << 28), (now + (1 << 27)) % (1 << 28))] == [False, True, True, False, True])

    # code generators
    good = True
    for _ in range(200):
        seed = rng.randrange(1 << 11)
        good &= code_sequence(seed, CODE_TAPS_I, 600) == code_recurrence(seed, RECURRENCE_I, 600)
        good &= code_sequence(seed, CODE_TAPS_Q, 600) == code_recurrence(seed, RECURRENCE_Q, 600)
    check("framer: shift register equals recurrence", good)

    # chip map despreads back to the message
    good = True
    for _ in range(20):
        words = [rng.randrange(1 << 32) for _ in range(rng.randrange(2, 6))]
        spread = rng.randrange(4)
        code_seed = rng.randrange(1 << 32)
        chips_i, chips_q = chips(words, spread, code_seed)
        factor = spreading_factor(spread)
        good &= len(chips_i) == chip_count(len(words), spread)
        code_i = code_recurrence(code_seed & 0x7FF, RECURRENCE_I, len(chips_i))
        code_q = code_recurrence(code_seed >> 16 & 0x7FF, RECURRENCE_Q, len(chips_q))
        for c in range(len(chips_i)):
            bit = words[c // factor // 32] >> (31 - c // factor % 32) & 1
            good &= chips_i[c] == (1 if bit == code_i[c] else -1)
            good &= chips_q[c] == (1 if bit == code_q[c] else -1)
    check("framer: chips despread to the message", good)

    # tap sets
    good = True
    for words in (rrc_taps(), centre_taps()):
        taps = unpack_taps(words)
        good &= max(sum(abs(tap) for tap in taps[phase]) for phase in range(PHASES)) <= 32767
        good &= all(taps[phase][k] == taps[PHASES - phase][CHIP_TAPS - 1 - k]
                    for phase in range(1, PHASES) for k in range(CHIP_TAPS))
        good &= taps[0][4] == max(abs(tap) for row in taps[:PHASES] for tap in row)
    check("taps: symmetric about tap 4 phase 0, peak there, sum within 16 bits", good)
    centre = unpack_taps(centre_taps())
    check("taps: narrow pulse nonzero only within 14 samples of the centre",
          all((centre[phase][k] != 0) == ((k == 3 and phase > 256) or (k == 4 and phase < 224))
              for phase in range(PHASES) for k in range(CHIP_TAPS)))

    # interpolator against numpy, random full-scale taps so sat16 acts
    good = True
    saturated = 0
    for _ in range(6):
        tap_words = [rng.randrange(1 << 32) for _ in range(TAP_WORDS)]
        words = [rng.randrange(1 << 32) for _ in range(2)]
        chips_i, chips_q = chips(words, rng.randrange(2), rng.randrange(1 << 32))
        phase_offset = rng.randrange(16)
        samples = interpolate(chips_i, chips_q, tap_words, phase_offset)
        x_i, x_q = interpolate_numpy(chips_i, chips_q, tap_words, phase_offset)
        good &= [sample[0] for sample in samples] == x_i.tolist()
        good &= [sample[1] for sample in samples] == x_q.tolist()
        saturated += int(np.sum(np.abs(x_i) >= 32767))
    check(f"interp: loop equals numpy ({saturated} saturated samples)", good and saturated > 0)

    # predistorter against numpy
    check("pd: index edges", [magnitude_index(*x) for x in (
        (0, 0), (63, 0), (64, 0), (0, -127), (100, 60), (-32768, -32768), (32767, 0), (-32704, 0), (-32703, 1))]
          == [0, 0, 1, 1, 2, 511, 511, 511, 510])
    good = True
    for pd_taps in (2, 3, 4):
        samples = random_complex(rng, 3000)
        gain_words = [rng.randrange(1 << 32) for _ in range(MAX_PD_TAPS * GAIN_DEPTH)]
        dac = predistort(samples, gain_words, pd_taps)
        d_i, d_q = predistort_numpy(np.array([s[0] for s in samples], np.int64),
                                    np.array([s[1] for s in samples], np.int64), gain_words, pd_taps)
        good &= [value[0] for value in dac] == d_i.tolist()
        good &= [value[1] for value in dac] == d_q.tolist()
    check("pd: loop equals numpy for PD_TAPS 2, 3 and 4", good)
    unity = [pack(16384, 0)] * GAIN_DEPTH + [0] * (3 * GAIN_DEPTH)
    check("pd: gain 16384 gives x/4 rounded half up",
          predistort([(4, -4), (2, -2), (-6, 6), (32767, -32768)], unity, 2)
          == [(1, -1), (1, 0), (-1, 2), (8192 - 1, -8192)])

    # IQ_SWAP exchanges the rails at the DAC port and nothing before it
    words = [0x9E3779B9, 0x7F4A7C15]
    tap_words = rrc_taps()
    gain_words = [0x9E3779B9 * (k + 1) & 0xFFFFFFFF for k in range(MAX_PD_TAPS * GAIN_DEPTH)]
    samples, dac = burst(words, 1, 0x01230456, tap_words, 5, gain_words, 3)
    swapped_samples, swapped = burst(words, 1, 0x01230456, tap_words, 5, gain_words, 3, iq_swap=True)
    check("dac port: IQ_SWAP exchanges dac_i and dac_q and leaves x",
          swapped_samples == samples and swapped == [(d_q, d_i) for d_i, d_q in dac]
          and any(d_i != d_q for d_i, d_q in dac) and dac_port(swapped, True) == dac)
    check("dac port: IQ_SWAP is CTRL bit 4",
          [ctrl_iq_swap(ctrl) for ctrl in (0x10, 0x1F, 0xF, 0xFFFFFFEF)] == [True, True, False, False])

    # first chip centre lands at A/16 for each f
    good = True
    worst = 0.0
    taps = centre_taps()
    for phase_offset in range(16):
        epoch = 16 * 1800 - phase_offset
        arrival, first_sample, offset = burst_time(epoch, 0, 0)
        words = [rng.randrange(1 << 32) | 1 << 31, rng.randrange(1 << 32)]
        for pd_taps in (2, 3, 4):
            samples, dac = burst(words, 0, 0, taps, offset, unity, pd_taps)
            error = first_sample + first_chip_centre(dac) - arrival / 16
            worst = max(worst, abs(error))
            good &= abs(error) < 1 / 32
    check(f"burst: first chip centre at A/16 for f = 0 to 15 (worst {worst:.4f} samples)", good)

    # adaptation: correlation and sequential update against the other forms
    good = True
    clamped = 0
    for trial in range(6):
        ref = random_complex(rng, CAPTURE_DEPTH)
        for n in range(0, CAPTURE_DEPTH, 7):
            length = rng.randrange(1, 12)
            ref[n:n + length] = [ref[n]] * len(ref[n:n + length])
        ref[5] = (-32768, -32768)
        base = rng.randrange(0, 200)
        lag = base + rng.randrange(LAG_RANGE)
        fb = [(0, 0)] * lag + [(r_i // 16 + rng.randrange(-9, 10), r_q // 16 + rng.randrange(-9, 10))
                               for r_i, r_q in ref[:CAPTURE_DEPTH - lag]]
        correlation = correlate(ref, fb, base)
        good &= correlation == correlate_numpy(ref, fb, base)
        good &= find_lag(correlation, base)[0] == lag
        gain_words = [rng.randrange(1 << 32) for _ in range(MAX_PD_TAPS * GAIN_DEPTH)]
        mu = rng.randrange(6)
        clamp = rng.choice((9000, 20000, 32767))
        for pd_taps in (2, 3, 4):
            gains = unpack_gains(gain_words, pd_taps)
            sequential = update_tables(ref, fb, lag, gains, pd_taps, mu, clamp)
            good &= sequential == update_grouped(ref, fb, lag, gains, pd_taps, mu, clamp)
            clamped += sum(abs(part) == clamp for table in sequential for entry in table for part in entry)
    check(f"adapt: loops equal numpy and grouped update ({clamped} entries at the clamp)", good and clamped > 0)

    # mid-burst captures of shaped chips, on which a sum from n = l favours
    # the lower lag by its one extra term
    good = True
    early = 0
    chip_rng = random.Random(17)
    for trial in range(8):
        words = [chip_rng.randrange(1 << 32) for _ in range(3)]
        x, dac = burst(words, 0, chip_rng.randrange(1 << 32), rrc_taps(), chip_rng.randrange(16), unity, 2)
        start = chip_rng.randrange(300, 1400)
        base = chip_rng.choice((0, 4, 8))
        lag = base + chip_rng.randrange(1, LAG_RANGE)
        ref = x[start:start + CAPTURE_DEPTH]
        fb = [(r_i // 16, r_q // 16) for r_i, r_q in x[start - lag:start - lag + CAPTURE_DEPTH]]
        good &= find_lag(correlate(ref, fb, base), base)[0] == lag
        uneven = [sum(sign(ref[n - offset][0]) * fb[n + base][0] + sign(ref[n - offset][1]) * fb[n + base][1]
                      for n in range(offset, CAPTURE_DEPTH - base)) for offset in range(LAG_RANGE)]
        early += find_lag(uneven, base)[0] == lag - 1
    check(f"adapt: mid-burst capture gives the true lag, a sum from n = l gives one less in {early} of 8",
          good and early > 0)

    good = True
    ref = random_complex(rng, CAPTURE_DEPTH, 4096)
    fb = random_complex(rng, CAPTURE_DEPTH, 64)
    gains = [[(0, 0)] * GAIN_DEPTH for _ in range(2)]
    tables = update_tables(ref, fb, 3, gains, 2, 0, 32767)
    for m in range(2):
        total = [[0, 0] for _ in range(GAIN_DEPTH)]
        for n in range(m, CAPTURE_DEPTH - 3):
            e_i = ref[n][0] - 16 * fb[n + 3][0]
            e_q = ref[n][1] - 16 * fb[n + 3][1]
            b_i, b_q = ref[n - m][0], -ref[n - m][1]
            index = magnitude_index(*ref[n - m])
            total[index][0] += (e_i * b_i - e_q * b_q + (1 << 13)) >> 14
            total[index][1] += (e_i * b_q + e_q * b_i + (1 << 13)) >> 14
        good &= [tuple(entry) for entry in total] == tables[m]
    check("adapt: without clamping the update is the plain sum of steps", good)

    # feedback: copy choice against the toggle at the sampling flop, which comes
    # 0 to 2.5 sixteenths ahead of the pin phase, with the phase off by up to one
    offsets = [-2.5 + 0.25 * k for k in range(11)]
    margin_ok = True
    latency_ok = True
    for phase in range(16):
        rising = rising_copy(phase)
        for separation in range(2, 7):
            for actual in (phase - 1, phase, phase + 1):
                for offset in offsets:
                    latency = edge_latency(separation, phase, actual, offset)
                    margin_ok &= sampling_margin(actual + offset, rising) >= 2
                    latency_ok &= abs(latency - capture_latency(separation, phase)) <= 1
                    latency_ok &= actual != phase or latency == capture_latency(separation, phase)
    rising_alone = all(sampling_margin(phase + offset, True) >= 2 for phase in range(16) for offset in offsets)
    check("feedback: the selected copy samples 2 sixteenths or more from the toggle, the rising one alone does not",
          margin_ok and not rising_alone)
    check("feedback: L = 16 (S + 2) - FB_PHASE equals the edge model, within one sixteenth when off calibration",
          latency_ok)
    check("feedback: FB_CTRL fields and LOOP_DELAY values",
          (fb_separation(FB_CTRL_RESET), fb_phase(FB_CTRL_RESET), fb_separation(0x7), fb_phase(0xD003)) == (4, 0, 4, 13)
          and [pass_loop_delay(23, 4, 0), pass_loop_delay(23, 2, 5), pass_loop_delay(23, 6, 13),
               pass_loop_delay(0, 6, 15)] == [0x0070, 0x0095, 0x005D, 0xFEEF])

    # loopback: x(j) in the interpolator output register at edge k reaches the
    # ADC pin path sixteenths after the DAC edge, and the capture pairs it with
    # the clk_adc edge that samples it
    good = True
    for _ in range(2000):
        fb_ctrl = rng.randrange(8) | rng.randrange(16) << 12
        separation = fb_separation(fb_ctrl)
        phase = fb_phase(fb_ctrl)
        path = rng.randrange(16, 800)
        k = rng.randrange(1000)
        arrival = 16 * (k + PD_LATENCY) + path
        sampled = 16 * -(-(arrival - phase) // 16) + phase
        loaded = sampled + edge_latency(separation, phase, phase, rng.choice(offsets))
        lag = loaded // 16 - k
        delay = signed(pass_loop_delay(lag, separation, phase), 16)
        good &= loaded % 16 == 0 and delay == sampled - 16 * (k + PD_LATENCY) and path <= delay < path + 16
    check("feedback: LOOP_DELAY is the delay from the DAC edge to the clk_adc edge that samples", good)

    result = adapt_pass([pack(1000, 1000)] * CAPTURE_DEPTH, [0] * CAPTURE_DEPTH,
                        [pack(16384, 0)] * TAP_WORDS, 4, 0x0A00, 20000)
    check("adapt: all-zero correlation is invalid and changes no table",
          (result["lag"], result["peak"], result["valid"]) == (10, 0, False)
          and result["gain_words"] == [pack(16384, 0)] * TAP_WORDS)

    if failures:
        print(f"selftest FAIL: {len(failures)} check(s) missed")
        return 1
    print("selftest PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="inbound_tx bit-exact reference model")
    parser.add_argument("--selftest", action="store_true", help="run the internal consistency checks")
    arguments = parser.parse_args()
    if arguments.selftest:
        return selftest()
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
