#!/usr/bin/env python3
# Long run of one lane with only g2 held (the reset value) and with g1 and g2 held (review case S6)

import argparse
import sys

import numpy as np

import channel
import gen_cases
import lane_model
import system_model as sm

TARGET = (0, 1, 2, 1, 0)
CHANNELS = {"target": TARGET, "cases": gen_cases.LANE_GAINS[0]}
PHASE_OFFSET_BITS = 0.3
NOISE_LSB = 1.0
SEED = 41
ANSWER_CYCLES = 6
HOLDS = ((0b00100, "reset value, g2 held"), (0b00110, "g1 and g2 held, the reset value before release 1.2"))


# The lane notes when each slot is interpolated, so that its sampling instant can be set against
# the centre of the bit it stands for once the codeword's detection names that bit.
class TracedLane(lane_model.Lane):

    def __init__(self, *args, **kwargs):
        super().__init__(*args, **kwargs)
        self.valid_cycles = []
        self.slot_cycle = {}

    def step(self, valid, sample, enable, answer=None):
        slot = self.s0_valid and not self.cskip
        tag = self.next_tag
        mu = lane_model.TABLE.index(tuple(self.coefficients))
        w2 = self.valid_cycles[-3] if len(self.valid_cycles) >= 3 else None
        super().step(valid, sample, enable, answer)
        if valid:
            self.valid_cycles = self.valid_cycles[-3:] + [self.cycle]
        if slot and w2 is not None:
            # the interpolated point lies between w2 and w1, mu/32 of a sample after w2
            self.slot_cycle[tag] = w2 + mu / 32.0


def run(hold, codewords, response):
    rng = np.random.default_rng(SEED)
    burst = gen_cases.session(rng, gen_cases.WRITE_START_NS, codewords, gen_cases.POSTAMBLE_BITS)
    clocks = channel.Clocks(gen_cases.T0_NS)
    gap_bits = gen_cases.HEAD_GAP_BITS + PHASE_OFFSET_BITS
    cycles = int((burst.length + gap_bits) * channel.BIT_PERIOD_NS * 1000 / channel.SAMPLE_PERIOD_PS)
    samples = channel.Tape(clocks, [burst]).samples(
        0, cycles, gap_bits * channel.BIT_PERIOD_NS, response, NOISE_LSB, np.random.default_rng(SEED))

    registers = dict(sm.RESET_VALUES)
    registers.update(gen_cases.base_registers())
    registers[sm.TAP_HOLD] = hold

    # the target scaled so that its centre tap matches the channel's
    scale = 4 * channel.AMPLITUDE * response[2] / TARGET[2]
    for address, gain in zip(sm.TAP_INIT, TARGET):
        registers[address] = int(round(gain * scale)) & 0x3FF

    # The fabric side is left out. A request is answered a few cycles later with the codeword
    # whose sync mark the read head passed, and the buffer holds every bit written.
    graded = {}

    def buffer_bit(address):
        start = graded["start"]
        return int(burst.bits[0][start + (address - start) % lane_model.BUFFER_BITS])

    lane = TracedLane(sm.lane_settings(registers), buffer_bit)
    pending = None
    rows = []
    for m in range(cycles):
        answer = None
        if pending is not None and pending[0] == m:
            answer = pending[1]
            pending = None
        lane.step(1, int(samples[m]), 1, answer)
        if lane.request:
            bit = (clocks.sample_ns(m) - burst.start_ns) / channel.BIT_PERIOD_NS - gap_bits
            number = int(round((bit - lane_model.SYNC_BITS) / channel.CODEWORD_BITS))
            start = number * channel.CODEWORD_BITS
            if 0 <= number < codewords and abs(bit - start - lane_model.SYNC_BITS) < 16:
                graded.update(start=start, number=number, base_tag=lane.base_tag)
                reply = lane_model.Answer(True, number % 16, start % lane_model.BUFFER_BITS,
                                          channel.CODEWORD_BITS)
            else:
                reply = lane_model.Answer(False)
            pending = (m + ANSWER_CYCLES, reply)
        if lane.result is not None and lane.result.complete:
            rows.append((m, graded["number"], phase(lane, clocks, burst, graded, gap_bits),
                         [tap >> 6 for tap in lane.taps], lane.result.energy))
    return rows


def phase(lane, clocks, burst, graded, gap_bits):
    # mean offset of the graded slots from their bit centres, in bits
    offsets = []
    for index in range(lane_model.GRADE_FIRST, channel.CODEWORD_BITS - lane_model.GRADE_END_MARGIN + 1):
        tag = graded["base_tag"] + index - (lane_model.SYNC_BITS - 1)
        if tag in lane.slot_cycle:
            slot_ns = clocks.sample_ns(0) + lane.slot_cycle[tag] * channel.SAMPLE_PERIOD_PS / 1000.0
            bit_ns = burst.write_ns(graded["start"] + index + gap_bits)
            offsets.append((slot_ns - bit_ns) / channel.BIT_PERIOD_NS)
    return float(np.mean(offsets))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--codewords", type=int, default=2000)
    parser.add_argument("--channel", choices=sorted(CHANNELS))
    arguments = parser.parse_args()
    names = [arguments.channel] if arguments.channel else list(CHANNELS)
    for channel_name in names:
        response = CHANNELS[channel_name]
        print(f"target {TARGET}, channel {response}, noise {NOISE_LSB} LSB rms, phase offset "
              f"{PHASE_OFFSET_BITS} bit, {arguments.codewords} codewords of {channel.CODEWORD_BITS} bits")
        for hold, name in HOLDS:
            rows = run(hold, arguments.codewords, response)
            print(f"\nTAP_HOLD 0b{hold:05b} ({name}): {len(rows)} codewords graded complete")
            print("   sample cycle  codeword  phase (bit)  g0..g4 (LSB/4)        energy")
            step = max(1, len(rows) // 10)
            for cycle, number, offset, taps, energy in rows[::step] + rows[-1:]:
                print(f"   {cycle:>12}  {number:>8}  {offset:>+11.3f}  {str(taps):<20}  {energy:>6}")
            settled = [row[2] for row in rows[len(rows) // 10:]]
            print(f"   phase after the first tenth: {min(settled):+.3f} to {max(settled):+.3f} bit, "
                  f"last minus first {settled[-1] - settled[0]:+.3f} bit")
        print()


if __name__ == "__main__":
    sys.exit(main())
