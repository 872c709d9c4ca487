# Bit- and cycle-exact model of one lane's sample-domain datapath

from dataclasses import dataclass
from fractions import Fraction

SYNC_BITS = 24
FETCH_FIRST = 61
GRADE_FIRST = 64
GRADE_END_MARGIN = 4
BUFFER_BITS = 8192
SLICE_MASK = (1 << SYNC_BITS) - 1

# A hit is in time when it is taken at least this many cycles before codeword
# slot 58 enters stage 2. The feeder needs two reads of two cycles each, spaced
# by three, before its first word and the word behind it are held.
FEED_LATENCY = 8

# Cycles after the feeder starts on a word in which it may not yet have read the word
# behind it
NEXT_READ_CYCLES = 5

# Cycles after a taken answer during which the request handshake is still
# closing; a detection then is ignored.
HANDSHAKE_TAIL = 6

# Sign of the timing gradient: +1 uses e * d as it stands.
GRADIENT_SIGN = 1


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value > high:
        return high
    if value < low:
        return low
    return value


def round_shift(value, shift):
    # Round half up, then arithmetic shift. A plain floor leaves a standing
    # bias in the LMS taps and in the loop integrator.
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def round_half_away(value):
    if value >= 0:
        return int(value + Fraction(1, 2))
    return -int(-value + Fraction(1, 2))


def lagrange(k, mu):
    if k == 0:
        return (mu + 1) * mu * (mu - 1) / 6
    if k == 1:
        return -(mu + 1) * mu * (mu - 2) / 2
    if k == 2:
        return (mu + 1) * (mu - 1) * (mu - 2) / 2
    return -mu * (mu - 1) * (mu - 2) / 6


# TABLE[m][k] multiplies w_k at mu = m/32
TABLE = [tuple(round_half_away(64 * lagrange(k, Fraction(m, 32))) for k in range(4))
         for m in range(32)]


@dataclass
class LaneSettings:
    sync_pattern: int = 0
    sync_mismatch: int = 0
    sync_window: int = 64
    error_threshold: int = 1023
    error_limit: int = 255
    nco_step: int = 1966
    kp_shift: int = 0
    ki_shift: int = 8
    lms_shift: int = 10
    tap_hold: int = 0b00100
    tap_init: tuple = (0, 0, 0, 0, 0)


@dataclass
class Answer:
    hit: bool
    tag: int = 0
    start: int = 0
    length: int = 0


@dataclass
class Result:
    tag: int
    count: int
    energy: int
    complete: bool
    overrun: bool
    energy_full: int


# aligner states
IDLE = 0
REQUEST = 1
CODEWORD = 2


# One lane's sample side; step() is one clk_sample edge, and every register
# takes its next value from the values before that edge.
class Lane:

    def __init__(self, settings, buffer_bit=None, feeder=None):
        self.settings = settings
        self.buffer_bit = buffer_bit
        self.feeder = feeder
        self.fetch_trace = None
        self.cycle = -1
        self.taken = 0
        self.skipped = 0
        self.graded = 0
        self.ungraded = 0
        self.clear()

    def clear(self):
        settings = self.settings

        # stage 0
        self.s0_valid = 0
        self.window = [0, 0, 0, 0]

        # stage 1
        self.products = [0, 0, 0, 0]
        self.p_valid = 0
        self.p_skip = 0
        self.p_tag = 0

        # stages 6 and 7
        self.coefficients = TABLE[0]
        self.cskip = 0
        self.mu = 0
        self.acc = 0
        self.pend = 0
        self.skip = 0
        self.step_q = settings.nco_step

        # stage 2
        self.y = 0
        self.y_valid = 0
        self.y_skip = 0
        self.y_tag = 0
        self.yh = 0
        self.yhn = 0
        self.yhp = 0
        self.y_bits = (-1, -1, -1, -1, -1)
        self.bit_window = [-1, -1, -1, -1, -1, -1]

        # stage 3
        self.e = 0
        self.d = 0
        self.g3 = 0
        self.e_bits = (-1, -1, -1, -1, -1)

        # stage 4 and 5
        self.taps = [saturate(t << 6, 16) for t in settings.tap_init]
        self.tg = 0
        self.tg_valid = 0
        self.integ = 0
        self.energy = 0
        self.count = 0

        # sync detector
        self.slices = 0
        self.slices_valid = 0
        self.slices_tag = 0
        self.detect = 0
        self.detect_tag = 0

        # aligner
        self.next_tag = 0
        self.state = IDLE
        self.base_tag = 0
        self.answer = None
        self.answer_cycle = 0
        self.fetch_ok = False
        self.late = False
        self.stopped = False
        self.region_done = False
        self.locked = False
        self.window_open = False
        self.window_end_tag = 0
        self.request_busy_until = -1
        self.busy_ignored = False

        # bit feeder faults of the codeword held
        self.fault_at = None
        self.overrun = False
        self.starved = False
        self.feed_word = 0
        self.feed_since = 0
        self.behind_since = None
        self.behind_graded = 0
        self.overrun_since = None

        # outputs of the last step
        self.request = False
        self.result = None

    def index(self, tag):
        return tag - self.base_tag + SYNC_BITS - 1

    def bit_for(self, index):
        # a(b) of a codeword bit; outside the fetched range the window takes a 0 bit (a = -1)
        answer = self.answer
        if (self.state != CODEWORD or not self.fetch_ok or index < FETCH_FIRST
                or index > answer.length - 1):
            return -1
        address = (answer.start + index) % BUFFER_BITS
        word = (answer.start + index) // 32 - (answer.start + FETCH_FIRST) // 32
        if word != self.feed_word:
            self.feed_word = word
            self.feed_since = self.cycle
        if self.fetch_trace is not None:
            self.fetch_trace.append((self.cycle, answer.start, index))
        if self.feeder is not None and not self.feeder.available(address, self.cycle):
            # the feeder runs dry: grading stops from the next edge
            self.starved = True
            if self.fault_at is None:
                self.fault_at = self.cycle + 1
        return 1 if self.buffer_bit(address) else -1

    def take_answer(self, answer):
        self.answer_cycle = self.cycle
        self.request_busy_until = self.cycle + HANDSHAKE_TAIL
        if not answer.hit:
            self.state = IDLE
            self.locked = False
            return
        self.state = CODEWORD
        self.answer = answer
        self.fetch_ok = False
        self.late = self.index(self.next_tag) > FETCH_FIRST - 3
        self.stopped = False
        self.region_done = False
        self.fault_at = None
        self.overrun = False
        self.starved = False
        self.feed_word = 0
        self.feed_since = self.cycle
        self.behind_since = None
        self.overrun_since = None
        if self.feeder is not None and self.feeder.overrun(answer.start, self.cycle):
            # the first word is already 248 or more words behind the writer
            self.overrun = True
            self.fault_at = self.cycle + 1

    def step(self, valid, sample, enable, answer=None):
        self.cycle += 1
        self.request = False
        self.result = None
        if not enable:
            self.clear()
            return
        settings = self.settings
        idle_before = self.state == IDLE and self.cycle > self.request_busy_until

        if answer is not None and self.state == REQUEST:
            self.take_answer(answer)

        # stage 0
        s0_valid_next = 1 if valid else 0
        window_next = [sample] + self.window[:3] if valid else self.window
        advance = self.s0_valid

        # stage 1
        coefficients = self.coefficients
        products_next = [self.window[k] * coefficients[k] for k in range(4)]
        p_valid_next = 1 if advance and not self.cskip else 0
        p_skip_next = 1 if advance and self.cskip else 0
        p_tag_next = self.p_tag
        if p_valid_next:
            p_tag_next = self.next_tag
            self.next_tag += 1

        # stages 6 and 7
        coefficients_next = coefficients
        cskip_next = self.cskip
        mu_next = self.mu
        acc_next = self.acc
        pend_next = self.pend
        skip_next = self.skip
        if advance:
            coefficients_next = TABLE[self.mu]
            cskip_next = self.skip
            if self.pend:
                skip_next = 1
                pend_next = 0
            else:
                skip_next = 0
                mu_next = self.acc >> 11
                total = self.acc + self.step_q
                acc_next = total & 0xFFFF
                pend_next = total >> 16

        # fetch deadline, checked as codeword slot 58 enters stage 2
        if p_valid_next and self.state == CODEWORD and not self.late:
            if self.index(p_tag_next) == FETCH_FIRST - 3:
                if self.cycle - self.answer_cycle >= FEED_LATENCY:
                    self.fetch_ok = True
                else:
                    self.late = True

        # stage 2
        y_next = saturate(sum(self.products) >> 4, 10)
        y_valid_next = self.p_valid
        y_skip_next = self.p_skip
        y_tag_next = self.p_tag
        tint = [tap >> 6 for tap in self.taps]
        bw = self.bit_window
        yh_next = sum(tint[j] * bw[4 - j] for j in range(5))
        yhn_next = sum(tint[j] * bw[5 - j] for j in range(5))
        yhp_next = self.yh if self.y_valid else self.yhp
        y_bits_next = (bw[4], bw[3], bw[2], bw[1], bw[0])

        # bit window: bw[0] is bit i-2 ... bw[5] is bit i+3 for the slot in stage 2
        bit_window_next = bw
        if p_valid_next:
            bit_window_next = bw[1:] + [self.bit_for(self.index(p_tag_next) + 3)]

        # stage 3
        e_next = saturate(self.y - self.yh, 11)
        d_next = saturate((self.yhp - self.yhn) >> 2, 8)
        graded = 0
        if self.state == CODEWORD:
            if self.fetch_ok and self.count > settings.error_limit:
                self.stopped = True
            if self.fault_at is not None and self.cycle >= self.fault_at:
                self.stopped = True
            if self.y_valid:
                slot = self.index(self.y_tag)
                last = self.answer.length - GRADE_END_MARGIN
                if self.fetch_ok and not self.stopped and GRADE_FIRST <= slot <= last:
                    graded = 1
                if slot >= last:
                    self.region_done = True
        g3_next = graded
        e_bits_next = self.y_bits

        # statistics at stage 3
        if self.y_valid or self.y_skip:
            self.taken += 1
            if self.y_skip:
                self.skipped += 1
            elif graded:
                self.graded += 1
            else:
                self.ungraded += 1

        # sync detector
        slices_next = self.slices
        if self.y_valid:
            slices_next = ((self.slices << 1) | (1 if self.y >= 0 else 0)) & SLICE_MASK
        slices_valid_next = self.y_valid
        slices_tag_next = self.y_tag
        detect_next = 0
        if self.slices_valid:
            mismatch = bin(self.slices ^ settings.sync_pattern).count("1")
            detect_next = 1 if mismatch <= settings.sync_mismatch else 0
            if self.window_open:
                if detect_next:
                    self.window_open = False
                elif self.slices_tag >= self.window_end_tag:
                    self.window_open = False
                    self.locked = False
        detect_tag_next = self.slices_tag

        # stage 4
        taps_next = self.taps
        tg_next = 0
        energy_next = self.energy
        count_next = self.count
        if self.g3:
            taps_next = list(self.taps)
            for j in range(5):
                if not (settings.tap_hold >> j) & 1:
                    update = round_shift((self.e_bits[j] * self.e) << 6, settings.lms_shift)
                    taps_next[j] = saturate(self.taps[j] + update, 16)
            tg_next = GRADIENT_SIGN * self.e * self.d
            energy_next = min((1 << 20) - 1, self.energy + self.e * self.e)
            if abs(self.e) > settings.error_threshold:
                count_next = min(255, self.count + 1)
        tg_valid_next = self.g3

        # stage 5
        integ_next = self.integ
        step_next = self.step_q
        if self.tg_valid:
            integ_next = saturate(self.integ + round_shift(self.tg, settings.ki_shift), 20)
            step_next = settings.nco_step + integ_next + (self.tg >> settings.kp_shift)
            step_next = min(8191, max(0, step_next))

        # aligner: result once the last graded slot has left stage 4 (a skip slot just
        # before slot len-4 ends the region at the edge that grades that slot)
        if self.state == CODEWORD and (self.region_done or self.stopped) and not self.g3 and not graded:
            complete = self.fetch_ok and not self.stopped
            self.result = Result(self.answer.tag, self.count, self.energy >> 8,
                                 complete, self.overrun, self.energy)
            self.state = IDLE
            self.locked = complete
            # A sync mark detected at this same edge belongs to the next codeword. It already
            # keeps the lock, because its request moves the slot index back to bit 23 and the
            # window can no longer run out.
            if complete and not detect_next:
                self.window_open = True
                self.window_end_tag = (self.base_tag + self.answer.length - 1
                                       + settings.sync_window - (SYNC_BITS - 1))
            energy_next = 0
            count_next = 0

        # aligner: a detection raises a request when the aligner was idle before this edge
        if self.detect and idle_before:
            self.state = REQUEST
            self.base_tag = self.detect_tag
            self.request = True
        elif self.detect and self.state == IDLE:
            self.busy_ignored = True

        # commit
        self.s0_valid = s0_valid_next
        self.window = window_next
        self.products = products_next
        self.p_valid = p_valid_next
        self.p_skip = p_skip_next
        self.p_tag = p_tag_next
        self.coefficients = coefficients_next
        self.cskip = cskip_next
        self.mu = mu_next
        self.acc = acc_next
        self.pend = pend_next
        self.skip = skip_next
        self.y = y_next
        self.y_valid = y_valid_next
        self.y_skip = y_skip_next
        self.y_tag = y_tag_next
        self.yh = yh_next
        self.yhn = yhn_next
        self.yhp = yhp_next
        self.y_bits = y_bits_next
        self.bit_window = bit_window_next
        self.e = e_next
        self.d = d_next
        self.g3 = g3_next
        self.e_bits = e_bits_next
        self.taps = taps_next
        self.tg = tg_next
        self.tg_valid = tg_valid_next
        self.energy = energy_next
        self.count = count_next
        self.integ = integ_next
        self.step_q = step_next
        self.slices = slices_next
        self.slices_valid = slices_valid_next
        self.slices_tag = slices_tag_next
        self.detect = detect_next
        self.detect_tag = detect_tag_next

        # feeder distance to the words still to read
        if self.state == CODEWORD and self.feeder is not None and not self.overrun:
            self.check_behind()
        elif self.result is not None and self.behind_since is not None:
            self.feeder.fragile(self.cycle, "ends a codeword near the read limit")

    # The feeder holds the word it consumes and the one behind it, and reads the next word
    # when the first is used up. Past the codeword's last word nothing is checked.
    def check_behind(self):
        answer = self.answer
        first = (answer.start + FETCH_FIRST) // 32
        last = (answer.start + answer.length - 1) // 32 - first
        offsets = [self.feed_word + 2]
        if self.cycle - self.feed_since < NEXT_READ_CYCLES:
            offsets.insert(0, self.feed_word + 1)
        words = [(first + offset) % 256 for offset in offsets if offset <= last]
        if not words:
            return
        verdict = self.feeder.behind(words, self.cycle)
        if verdict is None:
            # The overrun may be seen at any cycle from here on, which matters only if a slot is
            # graded before it is certain.
            if self.behind_since is None:
                self.behind_since = self.cycle
                self.behind_graded = self.graded
        elif verdict:
            if self.behind_since is not None and self.graded != self.behind_graded:
                self.feeder.fragile(self.cycle, "grades while its reader nears the read limit")
            # The feeder may have seen it from the first uncertain cycle on, so the result and
            # its record may come that much earlier.
            self.overrun_since = self.cycle if self.behind_since is None else self.behind_since
            self.behind_since = None
            self.overrun = True
            if self.fault_at is None:
                self.fault_at = self.cycle + 1
        elif self.behind_since is not None:
            self.feeder.fragile(self.cycle, "reader near the read limit")
