# Tape channel: written-bit schedule and the read head's ADC samples

import math
from dataclasses import dataclass

import numpy as np

LANES = 6
BIT_RATE_MHZ = 139.8
BIT_PERIOD_NS = 1000.0 / BIT_RATE_MHZ
SAMPLE_PERIOD_PS = 6944
FABRIC_PERIOD_PS = 10000
CODEWORD_BITS = 1024

# partial-response target and its scale in ADC LSB per unit of the target
TARGET = (0.25, 0.75, 1.0, 0.75, 0.25)
AMPLITUDE = 7.0
ROLLOFF = 0.5
PULSE_SPAN = 10

# 24-bit sync mark. Runs of two to four bits make the slices of the target's
# output equal the written bits whatever the neighbours are, and the run
# lengths keep every shifted copy at least five slices away.
SYNC_MARK = (1, 1, 1, 1, 0, 0, 1, 1, 0, 0, 1, 1, 1, 1, 0, 0, 0, 0, 1, 1, 0, 0, 0, 0)


def first_edge(period_ps, time_ps):
    # edges at (k + 0.5) * period
    k = -(-(2 * time_ps - period_ps) // (2 * period_ps))
    return max(k, 0)


class Clocks:
    def __init__(self, start_ns):
        self.start_ns = start_ns
        start_ps = int(round(start_ns * 1000))
        self.sample_first = first_edge(SAMPLE_PERIOD_PS, start_ps)
        self.fabric_first = first_edge(FABRIC_PERIOD_PS, start_ps)

    def sample_ns(self, cycle):
        return (self.sample_first + cycle + 0.5) * SAMPLE_PERIOD_PS / 1000.0

    def fabric_ns(self, cycle):
        return (self.fabric_first + cycle + 0.5) * FABRIC_PERIOD_PS / 1000.0

    def fabric_at_or_after(self, time_ns):
        edge = first_edge(FABRIC_PERIOD_PS, int(math.ceil(time_ns * 1000 - 1e-6)))
        return edge - self.fabric_first

    def sample_at_or_after(self, time_ns):
        edge = first_edge(SAMPLE_PERIOD_PS, int(math.ceil(time_ns * 1000 - 1e-6)))
        return edge - self.sample_first


@dataclass
class Burst:
    start_ns: float
    bits: np.ndarray                       # (LANES, n) of 0/1
    starts: list                           # bit indices of codeword starts
    scale: np.ndarray = None               # (LANES, n) signal scale per bit

    def __post_init__(self):
        if self.scale is None:
            self.scale = np.ones(self.bits.shape)

    @property
    def length(self):
        return self.bits.shape[1]

    def write_ns(self, bit):
        return self.start_ns + bit * BIT_PERIOD_NS


def make_codewords(rng, count, lanes=LANES, length=CODEWORD_BITS):
    bits = rng.integers(0, 2, size=(lanes, count * length), dtype=np.uint8)
    for k in range(count):
        bits[:, k * length:k * length + len(SYNC_MARK)] = SYNC_MARK
    starts = [k * length for k in range(count)]
    return bits, starts


def raised_cosine(t):
    t = np.asarray(t, dtype=float)
    out = np.sinc(t)
    denominator = 1.0 - (2.0 * ROLLOFF * t) ** 2
    near = np.abs(denominator) < 1e-9
    safe = np.where(near, 1.0, denominator)
    out = out * np.cos(math.pi * ROLLOFF * t) / safe
    edge = (math.pi / 4.0) * np.sinc(1.0 / (2.0 * ROLLOFF))
    return np.where(near, edge, out)


def pulse(tau, gains):
    # gains[j] is the response at tau = j - 2 bit times
    out = np.zeros_like(np.asarray(tau, dtype=float))
    for j, g in enumerate(gains):
        out = out + g * raised_cosine(tau - (j - 2))
    return out


class Tape:
    def __init__(self, clocks, bursts):
        self.clocks = clocks
        self.bursts = bursts

    def transfers(self, cycles):
        # formatter schedule: transfer j at the first fabric edge at or after its first bit
        valid = np.zeros(cycles, dtype=np.uint8)
        starts = np.zeros(cycles, dtype=np.uint16)
        data = np.zeros(cycles, dtype=np.uint32)
        where = []
        for number, burst in enumerate(self.bursts):
            start_set = set(burst.starts)
            for j in range(burst.length // 2):
                cycle = self.clocks.fabric_at_or_after(burst.write_ns(2 * j))
                if cycle >= cycles:
                    raise ValueError("burst runs past the last fabric cycle")
                if valid[cycle]:
                    raise ValueError("two transfers on one fabric edge")
                valid[cycle] = 1
                word = 0
                for lane in range(burst.bits.shape[0]):
                    word |= int(burst.bits[lane, 2 * j]) << (2 * lane)
                    word |= int(burst.bits[lane, 2 * j + 1]) << (2 * lane + 1)
                data[cycle] = word
                if 2 * j in start_set:
                    starts[cycle] = (1 << burst.bits.shape[0]) - 1
                where.append((cycle, number, j))
        return valid, starts, data, where

    def samples(self, lane, cycles, gap_ns, gains, noise_lsb, rng):
        times = np.array([self.clocks.sample_ns(m) for m in range(cycles)])
        signal = np.zeros(cycles)
        for burst in self.bursts:
            position = (times - burst.start_ns - gap_ns) / BIT_PERIOD_NS
            inside = (position > -PULSE_SPAN) & (position < burst.length + PULSE_SPAN)
            if not inside.any():
                continue
            index = np.nonzero(inside)[0]
            u = position[index]
            base = np.floor(u).astype(int)
            levels = 2.0 * burst.bits[lane].astype(float) - 1.0
            weighted = levels * burst.scale[lane]
            for k in range(-PULSE_SPAN, PULSE_SPAN + 1):
                n = base + k
                ok = (n >= 0) & (n < burst.length)
                contribution = np.zeros(len(index))
                contribution[ok] = weighted[n[ok]] * pulse(u[ok] - n[ok], gains)
                signal[index] += contribution
        analog = AMPLITUDE * signal + rng.normal(0.0, noise_lsb, cycles)
        return np.clip(np.round(analog), -32, 31).astype(int)
