# Transaction-level model of the slice: write sides, start queues, resets and grade records

import math
from dataclasses import dataclass, field

import numpy as np

import channel
import lane_model

# register map
LANE_ENABLE = 0x004
HEAD_GAP = 0x008
GAP_TOLERANCE = 0x00C
CODEWORD_TIME = 0x010
IDLE_LIMIT = 0x014
SYNC_PATTERN = 0x018
SYNC_MISMATCH = 0x01C
SYNC_WINDOW = 0x020
ERROR_THRESHOLD = 0x024
ERROR_LIMIT = 0x028
NCO_STEP = 0x02C
LOOP_GAINS = 0x030
TAP_HOLD = 0x034
TAP_INIT = (0x038, 0x03C, 0x040, 0x044, 0x048)
STATS_CONTROL = 0x070

RESET_VALUES = {
    LANE_ENABLE: 0, HEAD_GAP: 0, GAP_TOLERANCE: 0, CODEWORD_TIME: 0, IDLE_LIMIT: 32,
    SYNC_PATTERN: 0, SYNC_MISMATCH: 0, SYNC_WINDOW: 64, ERROR_THRESHOLD: 1023,
    ERROR_LIMIT: 255, NCO_STEP: 1966, LOOP_GAINS: 0x0A80, TAP_HOLD: 0b00100,
    TAP_INIT[0]: 0, TAP_INIT[1]: 0, TAP_INIT[2]: 0, TAP_INIT[3]: 0, TAP_INIT[4]: 0,
}

QUEUE_ENTRIES = 10
SEQUENCE_BITS = 6
READ_LIMIT_WORDS = 247

# Nominal crossing latencies. The RTL may differ by a cycle or two, so every
# outcome that depends on them is checked over a margin and the case is
# rejected when the outcome could change.
SYNC_STAGES = 2
AHB_WRITE_LATENCY = 2
MARGIN_FABRIC = 6
MARGIN_SAMPLE = 10
RECORD_FLIGHT = 40

QUEUED = 1
GRADING = 2
DONE = 3

NEVER = math.inf


class FragileCase(Exception):
    pass


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# The write pointer as a lane's bit feeder sees it, for the overrun and starvation rules.
# It crosses a two-flop synchronizer and one more register, so the value used at a sample
# edge is one of a few fabric edges old. A decision that differs between those ages makes
# the case fragile.
class Feeder:

    LAGS = range(1, 6)
    LOAD_CYCLES = 10

    def __init__(self, scenario_name, lane, pointer, fabric_of_sample):
        self.name = scenario_name
        self.lane = lane
        self.pointer = pointer
        self.fabric_of_sample = fabric_of_sample

    def seen(self, cycle):
        values = set()
        for lag in self.LAGS:
            m = min(max(cycle - lag, 0), len(self.fabric_of_sample) - 1)
            fabric = self.fabric_of_sample[m]
            values.add(int(self.pointer[min(max(fabric, 0), len(self.pointer) - 1)]))
        return values

    def distances(self, word, cycle):
        return {(value - word) % 256 for value in self.seen(cycle)}

    def overrun(self, start, cycle):
        first = ((start + lane_model.FETCH_FIRST) % lane_model.BUFFER_BITS) // 32
        distances = self.distances(first, cycle + 1) | self.distances(first, cycle + 2)
        if all(249 <= d <= 254 for d in distances):
            return True
        if all(2 <= d <= READ_LIMIT_WORDS - 2 for d in distances):
            return False
        raise FragileCase(f"{self.name}: lane {self.lane} first word at distance {sorted(distances)} "
                          f"from the writer at sample cycle {cycle}")

    # The words that the feeder may still have to read, the next one last. The feeder checks
    # the distance to its next word in every cycle, so a stall cannot hide it behind the wrap.
    def behind(self, words, cycle):
        near = set().union(*(self.distances(word, cycle) for word in words))
        if all(READ_LIMIT_WORDS + 2 <= d <= 254 for d in self.distances(words[-1], cycle)):
            return True
        if all(d <= READ_LIMIT_WORDS - 1 for d in near):
            return False
        return None

    def fragile(self, cycle, what):
        raise FragileCase(f"{self.name}: lane {self.lane} {what} at sample cycle {cycle}")

    def available(self, address, cycle):
        word = address // 32
        now = self.distances(word, cycle)
        early = self.distances(word, cycle - self.LOAD_CYCLES)
        # A word at the read limit or past it when it is needed was written long ago and fetched
        # while it was nearer. Whether that fetch came too late is the overrun rule's question,
        # which overrun() asks of a codeword's first word and behind() of the words after it.
        if all(d != 0 for d in early):
            return True
        if all(d == 0 for d in now):
            return False
        raise FragileCase(f"{self.name}: lane {self.lane} word {word} is written just as it is needed "
                          f"at sample cycle {cycle}")


def lane_settings(registers):
    gains = registers[LOOP_GAINS]
    return lane_model.LaneSettings(
        sync_pattern=registers[SYNC_PATTERN] & 0xFFFFFF,
        sync_mismatch=registers[SYNC_MISMATCH] & 0x1F,
        sync_window=registers[SYNC_WINDOW] & 0xFF,
        error_threshold=registers[ERROR_THRESHOLD] & 0x3FF,
        error_limit=registers[ERROR_LIMIT] & 0xFF,
        nco_step=registers[NCO_STEP] & 0x1FFF,
        kp_shift=gains & 0xF,
        ki_shift=(gains >> 4) & 0xF,
        lms_shift=(gains >> 8) & 0xF,
        tap_hold=registers[TAP_HOLD] & 0x1F,
        tap_init=tuple(sign_extend(registers[address], 10) for address in TAP_INIT),
    )


def record_word(lane, sequence, not_verified, count, energy):
    return ((lane << 29) | ((sequence % (1 << SEQUENCE_BITS)) << 23)
            | (int(not_verified) << 22) | (min(count, 255) << 12) | min(energy, 4095))


@dataclass
class Entry:
    address: int
    stamp: int
    era: int
    era_end: float = NEVER
    length: int = None
    closed_at: int = None
    pad: int = 0
    cut: bool = False
    cut_at: int = None
    next_stamp: int = None
    expiry: float = NEVER
    state: int = QUEUED
    matched_at: int = None
    done_at: float = None
    retired_at: float = None
    count: int = 0
    energy: int = 0
    energy_full: int = 0
    not_verified: bool = True
    overrun: bool = False
    starved: bool = False
    early_done: float = NEVER
    graded_or_lost: bool = False
    pulsed_at: int = None


@dataclass
class Scenario:
    name: str
    clocks: channel.Clocks
    sample_cycles: int
    fabric_cycles: int
    tape: channel.Tape
    lane_gaps_bits: list
    lane_gains: list
    noise_lsb: float
    seed: int
    registers: dict
    writes: list = field(default_factory=list)           # (fabric cycle, address, data)
    sample_valid: np.ndarray = None
    sample_reset: tuple = None                            # (sample cycle, length)
    more_sample_resets: list = field(default_factory=list)  # short (sample cycle, length) ones
    fabric_reset: tuple = None                            # (fabric cycle, length)
    flags: int = 1
    stats_window: tuple = (0, 0)
    hold_window: tuple = (0, 0)
    quiet_from: int = None                                # samples are 0 from this sample cycle on
    exact_stats: bool = False                             # window edges lie where smp_valid is low
    stopped_stats: tuple = ()                             # lanes stopped in the window, SKIPPED and UNGRADED checked
    extra_transfers: list = field(default_factory=list)   # (fabric cycle, data, starts) beside the tape's
    reads: list = field(default_factory=list)             # (fabric cycle, address, mask, value) checked
    enable_pulses: list = field(default_factory=list)     # (lane, entry, fabric cycle, cycles low), bench only


@dataclass
class LaneOutcome:
    lane: int
    records: list
    entries: list
    events: list
    model: object
    stats: list
    queue_peak: int
    locked: np.ndarray = None
    overruns: int = 0
    detections: list = None
    counts: np.ndarray = None


class Slice:
    def __init__(self, scenario):
        self.scenario = scenario
        self.clocks = scenario.clocks
        self.registers = dict(RESET_VALUES)
        self.registers.update(scenario.registers)
        self.head_gap = self.registers[HEAD_GAP]
        self.tolerance = self.registers[GAP_TOLERANCE]
        self.codeword_time = self.registers[CODEWORD_TIME]
        self.trace_fetches = False
        self.trace_counts = False

    # crossings

    def sample_to_fabric(self, sample_cycle):
        # fabric edge at which a flop set at this sample edge is seen through a synchronizer
        time = self.clocks.sample_ns(sample_cycle)
        return self.clocks.fabric_at_or_after(time + 0.001) + SYNC_STAGES

    def fabric_to_sample(self, fabric_cycle):
        time = self.clocks.fabric_ns(fabric_cycle)
        return self.clocks.sample_at_or_after(time + 0.001) + SYNC_STAGES

    # whole run

    def prepare(self):
        # the transfers, registers and enables, without the read head's samples
        scenario = self.scenario
        if scenario.sample_valid is None:
            scenario.sample_valid = np.ones(scenario.sample_cycles, dtype=np.uint8)
        valid, starts, data, _ = scenario.tape.transfers(scenario.fabric_cycles)
        for cycle, bits, flags in scenario.extra_transfers:
            if valid[cycle]:
                raise ValueError(f"{scenario.name}: extra transfer at fabric cycle {cycle} meets the tape's")
            valid[cycle] = 1
            data[cycle] = bits
            starts[cycle] = flags
        self.transfer_valid = valid
        self.transfer_starts = starts
        self.transfer_data = data
        self.fabric_of_sample = np.array(
            [self.clocks.fabric_at_or_after(self.clocks.sample_ns(m)) - 1
             for m in range(scenario.sample_cycles)])
        self.build_register_timeline()
        self.check_transfers_against_resets()
        self.build_enables()

    def run(self, lanes=None):
        scenario = self.scenario
        self.prepare()
        rng = np.random.default_rng(scenario.seed)
        seeds = rng.integers(1 << 62, size=channel.LANES)
        self.samples = []
        for lane in range(channel.LANES):
            gap_ns = scenario.lane_gaps_bits[lane] * channel.BIT_PERIOD_NS
            lane_rng = np.random.default_rng(int(seeds[lane]))
            samples = scenario.tape.samples(
                lane, scenario.sample_cycles, gap_ns, scenario.lane_gains[lane],
                scenario.noise_lsb, lane_rng)
            if scenario.quiet_from is not None:
                samples[scenario.quiet_from:] = 0
            self.samples.append(samples)
        if lanes is None:
            lanes = range(channel.LANES)
        self.outcomes = [self.run_lane(lane) for lane in lanes]
        return self.outcomes

    # registers and enables

    def build_register_timeline(self):
        self.register_events = sorted((cycle + AHB_WRITE_LATENCY, address, data)
                                      for cycle, address, data in self.scenario.writes)
        reset = self.scenario.fabric_reset
        self.fabric_reset_span = None
        if reset:
            self.fabric_reset_span = (reset[0], reset[0] + reset[1] + SYNC_STAGES)

    def registers_at(self, cycle):
        # register file contents after the writes that have taken effect by this fabric cycle
        registers = dict(self.registers)
        span = self.fabric_reset_span
        events = self.register_events
        if span and cycle >= span[0]:
            registers = dict(RESET_VALUES)
            events = [event for event in events if event[0] >= span[0]]
        for when, address, data in events:
            if when <= cycle:
                registers[address] = data
        return registers

    def settings_at_start(self, lane, sample_cycle):
        # A lane started by its enable bit takes the settings written before that bit, and
        # one restarted after a sample reset takes those of the moment.
        fabric = int(self.fabric_of_sample[sample_cycle])
        rise = fabric
        while rise > fabric - 4 * MARGIN_FABRIC and self.lane_enabled_fabric(lane, rise - 1):
            rise -= 1
        if rise > fabric - 4 * MARGIN_FABRIC:
            settings = lane_settings(self.registers_at(rise))
            checks = (rise + 3, fabric + MARGIN_FABRIC)
        else:
            settings = lane_settings(self.registers_at(fabric))
            checks = (fabric - MARGIN_FABRIC - SYNC_STAGES, fabric + MARGIN_FABRIC)
        for cycle in checks:
            if lane_settings(self.registers_at(cycle)) != settings:
                raise FragileCase(f"{self.scenario.name}: lane {lane} settings change as it starts")
        return settings

    def lane_enabled_fabric(self, lane, cycle):
        table = self.enable_table
        return bool(table[lane, min(max(cycle, -1), table.shape[1] - 2) + 1])

    def build_enables(self):
        # fabric-side enable per lane, indexed by fabric cycle + 1
        scenario = self.scenario
        span = self.fabric_reset_span
        cycles = scenario.fabric_cycles + 2 * MARGIN_FABRIC
        table = np.zeros((channel.LANES, cycles + 2), dtype=np.uint8)
        enable = self.registers[LANE_ENABLE]
        events = list(self.register_events)
        position = 0
        for cycle in range(-1, cycles + 1):
            if span and cycle == span[0]:
                enable = RESET_VALUES[LANE_ENABLE]
                events = [event for event in events if event[0] >= span[0]]
                position = 0
            while position < len(events) and events[position][0] <= cycle:
                if events[position][1] == LANE_ENABLE:
                    enable = events[position][2]
                position += 1
            in_reset = bool(span and span[0] <= cycle < span[1])
            for lane in range(channel.LANES):
                table[lane, cycle + 1] = 0 if in_reset else (enable >> lane) & 1
        self.enable_table = table

        # fabric cycles at which each lane's enable bit is cleared outside a fabric reset
        self.enable_stops = []
        for lane in range(channel.LANES):
            falls = np.nonzero(np.diff(table[lane].astype(int)) == -1)[0]
            self.enable_stops.append([int(fall) for fall in falls
                                      if not (span and span[0] <= fall < span[1])])

        # sample-side enable: the fabric enable seen through a synchronizer
        sample_cycles = scenario.sample_cycles
        seen = np.concatenate([np.full(SYNC_STAGES, -1), self.fabric_of_sample[:-SYNC_STAGES]])
        enables = table[:, np.clip(seen, -1, cycles) + 1].copy()
        for start, length in self.sample_resets():
            enables[:, start:start + length + 2 * SYNC_STAGES] = 0
        self.enables = enables

        # a lane start that rests on a crossing must fall where smp_valid is low
        valid = scenario.sample_valid
        for lane in range(channel.LANES):
            rises = np.nonzero(np.diff(enables[lane].astype(int)) == 1)[0] + 1
            for rise in rises:
                low = max(0, rise - MARGIN_SAMPLE)
                if valid[low:rise + MARGIN_SAMPLE].any():
                    raise FragileCase(f"{scenario.name}: lane {lane} starts at sample cycle "
                                      f"{rise} while smp_valid is high")

    def sample_resets(self):
        resets = list(self.scenario.more_sample_resets)
        if self.scenario.sample_reset:
            resets.insert(0, self.scenario.sample_reset)
        return resets

    def check_transfers_against_resets(self):
        span = self.fabric_reset_span
        if span and self.transfer_valid[span[0] - MARGIN_FABRIC:span[1] + 4 + MARGIN_FABRIC].any():
            raise FragileCase(f"{self.scenario.name}: transfer scheduled while wb_ready may be low")

    # write side of one lane

    def build_queue(self, lane):
        scenario = self.scenario
        # IDLE_LIMIT acts on the distributor's idle timer as soon as it is written
        limit_changes = [(when, data & 0xFF) for when, address, data in self.register_events
                         if address == IDLE_LIMIT]
        idle_limit = self.registers[IDLE_LIMIT]
        span = self.fabric_reset_span
        entries = []
        history = {}
        address = 0
        era = 0
        # words written so far, counted from the pointer's update one edge after the write
        pointer = np.zeros(scenario.fabric_cycles + 4, dtype=np.int64)
        words = 0
        idle = 0
        open_codeword = False
        cut_check = None
        newest = None
        for cycle in range(scenario.fabric_cycles):
            if span and cycle == span[0]:
                for entry in entries:
                    if entry.era == era:
                        entry.era_end = cycle
                era += 1
                address = 0
                words = 0
                pointer[cycle:] = 0
                idle = 0
                open_codeword = False
                cut_check = None
                newest = None
            while limit_changes and limit_changes[0][0] <= cycle:
                idle_limit = limit_changes.pop(0)[1]
            write_cycle = cycle + 1
            if not self.transfer_valid[cycle]:
                idle += 1
                if idle == idle_limit and open_codeword:
                    # idle flush: the partial word is written and the newest codeword ends here
                    pad = (32 - address % 32) % 32
                    if newest is not None and newest.length is None:
                        newest.length = (address - newest.address) % lane_model.BUFFER_BITS
                        newest.closed_at = write_cycle
                        newest.pad = pad
                        cut_check = newest
                    address = (address + pad) % lane_model.BUFFER_BITS
                    if pad:
                        words += 1
                        pointer[write_cycle + 1:] = words
                    open_codeword = False
                continue
            idle = 0
            open_codeword = True
            pair = int(self.transfer_data[cycle]) >> (2 * lane) & 3
            start = bool(int(self.transfer_starts[cycle]) >> lane & 1)
            if cut_check is not None:
                if not start:
                    cut_check.cut = True
                    cut_check.cut_at = write_cycle
                cut_check = None
            if start:
                if newest is not None and newest.length is None:
                    newest.length = (address - newest.address) % lane_model.BUFFER_BITS
                    newest.closed_at = write_cycle
                enabled = self.lane_enabled_fabric(lane, write_cycle)
                for shift in (-MARGIN_FABRIC, MARGIN_FABRIC):
                    if self.lane_enabled_fabric(lane, write_cycle + shift) != enabled:
                        raise FragileCase(f"{scenario.name}: lane {lane} start near an enable change")
                if enabled:
                    if newest is not None and newest.era == era:
                        newest.next_stamp = write_cycle
                    newest = Entry(address=address, stamp=write_cycle, era=era)
                    entries.append(newest)
                elif newest is not None:
                    newest = None
            for offset in (0, 1):
                history.setdefault((address + offset) % lane_model.BUFFER_BITS, []).append(
                    (write_cycle, (pair >> offset) & 1))
            address = (address + 2) % lane_model.BUFFER_BITS
            if address % 32 == 0:
                words += 1
                pointer[write_cycle + 1:] = words

        for entry in entries:
            own = entry.stamp + self.head_gap + self.tolerance + self.codeword_time + 1
            if entry.next_stamp is not None and entry.next_stamp <= own:
                entry.expiry = entry.next_stamp + self.head_gap + self.tolerance + 1
            else:
                entry.expiry = own
        return entries, history, pointer

    # fabric decisions

    def queued(self, entry, cycle):
        return (entry.state == QUEUED and entry.stamp <= cycle < entry.expiry
                and cycle < entry.era_end)

    def decide(self, entries, cycle):
        candidates = [index for index, entry in enumerate(entries)
                      if self.queued(entry, cycle)
                      and abs((cycle - entry.stamp) - self.head_gap) <= self.tolerance]
        if not candidates:
            return None, (), False
        chosen = candidates[0]
        older = tuple(index for index in range(chosen) if self.queued(entries[index], cycle))
        entry = entries[chosen]
        known = entry.closed_at is not None and entry.closed_at <= cycle
        # a codeword cut by an idle flush is never graded
        if entry.cut_at is not None and entry.cut_at <= cycle:
            known = False
        return chosen, older, known

    # sample side of one lane, with its fabric side alongside

    def run_lane(self, lane):
        scenario = self.scenario
        entries, history, pointer = self.build_queue(lane)
        current = [0]

        def buffer_bit(address):
            value = 0
            for cycle, bit in history.get(address, ()):
                if cycle >= current[0]:
                    break
                value = bit
            return value

        feeder = Feeder(scenario.name, lane, pointer, self.fabric_of_sample)
        model = lane_model.Lane(lane_settings(self.registers), buffer_bit, feeder)
        if self.trace_fetches:
            model.fetch_trace = []
        samples = self.samples[lane]
        valid = scenario.sample_valid
        enables = self.enables[lane]
        locked = np.zeros(scenario.sample_cycles, dtype=np.uint8)
        detections = []
        # fabric cycles from which each sample reset is seen there, and until which
        resets_seen = [(self.sample_to_fabric(start) + 1, self.sample_to_fabric(start + length) + SYNC_STAGES)
                       for start, length in self.sample_resets()]

        pending = None
        tags = {}
        events = []
        counts = [] if self.trace_counts else None
        stats = None
        stats_start, stats_end = scenario.stats_window
        for m in range(scenario.sample_cycles):
            if stats_end and m == stats_start:
                stats = (model.taken, model.skipped, model.graded, model.ungraded)
            if stats_end and m == stats_end:
                stats = (model.taken - stats[0], model.skipped - stats[1],
                         model.graded - stats[2], model.ungraded - stats[3])
            answer = None
            if pending is not None and pending[0] == m:
                answer = pending[1]
                pending = None
            if not enables[m]:
                if m > 0 and enables[m - 1]:
                    self.stop_by_enable(lane, m, model, pending, entries, events)
                pending = None
                tags.clear()
            elif m == 0 or not enables[m - 1]:
                # the lane starts with the settings it captured while disabled
                model.settings = self.settings_at_start(lane, m)
                model.clear()
            current[0] = self.fabric_of_sample[m]
            model.step(int(valid[m]), int(samples[m]), int(enables[m]), answer)
            locked[m] = model.locked
            if counts is not None:
                counts.append((model.taken, model.skipped, model.graded, model.ungraded))

            if model.busy_ignored:
                raise FragileCase(f"{scenario.name}: lane {lane} detection while a handshake closes")
            if model.request:
                cycle = self.sample_to_fabric(m) + 1
                if any(seen[0] - MARGIN_FABRIC <= cycle < seen[1] + MARGIN_FABRIC for seen in resets_seen):
                    raise FragileCase(f"{scenario.name}: lane {lane} request near a sample reset")
                chosen, older, known = self.decide(entries, cycle)
                for shift in range(-MARGIN_FABRIC, MARGIN_FABRIC + 1):
                    if self.decide(entries, cycle + shift) != (chosen, older, known):
                        raise FragileCase(f"{scenario.name}: lane {lane} match at fabric cycle "
                                          f"{cycle} depends on the crossing latency")
                detections.append((m, model.base_tag, chosen if chosen is not None and known else None))
                # A start already past the window can never be chosen, and a waiting request may
                # close it at once rather than when the next start's age passes the window.
                for entry in entries:
                    if self.queued(entry, cycle) and cycle - entry.stamp > self.head_gap + self.tolerance:
                        entry.early_done = min(entry.early_done, cycle)
                if chosen is not None and known:
                    for index in older:
                        entries[index].state = DONE
                        entries[index].done_at = cycle
                    entry = entries[chosen]
                    entry.state = GRADING
                    entry.matched_at = cycle
                    tag = chosen % 16
                    tags[tag] = chosen
                    reply = lane_model.Answer(True, tag, entry.address, entry.length)
                    events.append(("hit", m, cycle, chosen))
                else:
                    reply = lane_model.Answer(False)
                    events.append(("miss", m, cycle, chosen))
                pending = (self.fabric_to_sample(cycle + 1), reply)
                if pending[0] - m > 40:
                    raise FragileCase(f"{scenario.name}: answer slower than the fetch deadline allows")

            if model.result is not None:
                result = model.result
                cycle = self.sample_to_fabric(m) + 1
                entry = entries[tags.pop(result.tag)]
                if entry.state != GRADING or cycle >= entry.era_end - MARGIN_FABRIC:
                    raise FragileCase(f"{scenario.name}: lane {lane} result near a reset")
                if entry.cut_at is not None and entry.cut_at > cycle - MARGIN_FABRIC:
                    raise FragileCase(f"{scenario.name}: lane {lane} cut known only after the result")
                entry.state = DONE
                entry.done_at = cycle
                entry.count = result.count
                entry.energy = result.energy
                entry.energy_full = result.energy_full
                entry.not_verified = (not result.complete) or entry.cut or result.overrun
                entry.overrun = result.overrun
                if result.overrun and model.overrun_since is not None:
                    entry.early_done = min(entry.early_done, self.sample_to_fabric(model.overrun_since) + 1)
                entry.starved = model.starved
                events.append(("result", m, cycle, entries.index(entry), result))

            for seen in resets_seen:
                if self.fabric_of_sample[m] != seen[0] or (m > 0 and self.fabric_of_sample[m - 1] == seen[0]):
                    continue
                # A result that crosses as the reset does may be taken with its data or be lost with
                # the reset, and then its entry closes as not verified with count and energy 0.
                # Either way the record keeps its place.
                for event in events:
                    if abs(event[2] - seen[0]) > MARGIN_FABRIC:
                        continue
                    if event[0] != "result":
                        raise FragileCase(f"{scenario.name}: lane {lane} match near a sample reset")
                    entry = entries[event[3]]
                    entry.graded_or_lost = True
                    entry.done_at = min(entry.done_at, seen[0])
                for index, entry in enumerate(entries):
                    if entry.state == GRADING:
                        entry.state = DONE
                        entry.done_at = seen[0]
                        events.append(("reset_abort", m, seen[0], index))
                tags.clear()

        # starts that were never matched expire
        for entry in entries:
            if entry.state == QUEUED and entry.expiry < entry.era_end:
                entry.state = DONE
                entry.done_at = entry.expiry
            if entry.state == GRADING and entry.era_end is NEVER:
                raise FragileCase(f"{scenario.name}: lane {lane} codeword still grading at the end")
        outcome = self.collect(lane, entries, events, model, stats)
        # LANE_STATUS counts overruns since the last fabric reset, saturating
        last_era = max((entry.era for entry in entries), default=0)
        outcome.locked = locked
        outcome.overruns = min(255, sum(1 for entry in entries if entry.overrun and entry.era == last_era))
        outcome.detections = detections
        outcome.counts = None if counts is None else np.array(counts)
        return outcome

    # A lane stopped by its enable bit while it grades a codeword: the fabric side closes the
    # entry as not verified with count and energy 0 when it reads the bit as 0, and drops the
    # empty result that the lane sends for it later.
    def stop_by_enable(self, lane, m, model, pending, entries, events):
        fabric = int(self.fabric_of_sample[m])
        stops = [stop for stop in self.enable_stops[lane] if fabric - 4 * MARGIN_FABRIC <= stop <= fabric]
        if not stops:
            return
        if pending is not None or model.state == lane_model.REQUEST:
            raise FragileCase(f"{self.scenario.name}: lane {lane} stopped while it asks for a match")
        for event in events:
            if event[0] == "result" and abs(event[2] - stops[-1]) <= MARGIN_FABRIC:
                raise FragileCase(f"{self.scenario.name}: lane {lane} stopped as it sends a result")
        for index, entry in enumerate(entries):
            if entry.state == GRADING:
                entry.state = DONE
                entry.done_at = stops[-1]
                events.append(("stop_abort", m, stops[-1], index))

    def collect(self, lane, entries, events, model, stats):
        scenario = self.scenario
        last_retired = {}
        for entry in entries:
            previous = last_retired.get(entry.era, -1)
            done = entry.done_at if entry.done_at is not None else NEVER
            if done >= entry.era_end:
                done = NEVER
            entry.retired_at = max(done, previous + 1)
            last_retired[entry.era] = entry.retired_at

        records = []
        sequence = {}
        for entry in entries:
            if entry.retired_at >= entry.era_end - RECORD_FLIGHT:
                near = entry.era_end - RECORD_FLIGHT <= entry.retired_at < entry.era_end + MARGIN_FABRIC
                done_near = entry.done_at is not None and \
                    entry.era_end - RECORD_FLIGHT <= entry.done_at < entry.era_end + MARGIN_FABRIC
                if near or done_near:
                    raise FragileCase(f"{scenario.name}: lane {lane} record retires near the fabric reset")
                continue
            if entry.retired_at == NEVER:
                raise FragileCase(f"{scenario.name}: lane {lane} start never retires")
            number = sequence.get(entry.era, 0)
            sequence[entry.era] = number + 1
            entry.sequence = number
            value = record_word(lane, number, entry.not_verified, entry.count, entry.energy)
            mask = 0xFFFFFFFF
            if entry.starved:
                # which slot the feeder runs dry at is not fixed, so neither is what was counted
                mask = 0xFFF00000
            records.append((value, mask, entry))

        points = []
        for entry in entries:
            points.append((entry.stamp, 1))
            points.append((min(entry.retired_at, entry.era_end) + 1, -1))
        points.sort()
        occupancy = 0
        peak = 0
        for _, delta in points:
            occupancy += delta
            peak = max(peak, occupancy)
        if peak > QUEUE_ENTRIES:
            raise FragileCase(f"{scenario.name}: lane {lane} start queue would overflow ({peak})")
        return LaneOutcome(lane, records, entries, events, model, stats, peak)
