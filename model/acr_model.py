"""Bit-exact reference model of one gmunden-acr lane, its register slice and its sample port.
Each call of Lane.step takes one accepted sample and returns the cleaned sample e[n],
updating the three carrier trackers, the comb weights and the two line delays in the
order of the frame schedule. All arithmetic is on Python integers, and every shift of a
negative number rounds towards minus infinity as in the RTL."""

import math

FULL_TURN = 1 << 24
QUARTER_TURN = 1 << 22
LINE_WORDS = 1024
MIN_DELAY = 8
MAX_DELAY = 4088
FRAME_CYCLES = 11
LATENCY_CYCLES = 4
TRACKERS = 3
ZERO = (0, 0)


# number formats
def sat16(v):
    return max(-32768, min(32767, v))


def sat24(v):
    return max(-(1 << 23), min((1 << 23) - 1, v))


def rnd15(v):
    return (v + (1 << 14)) >> 15


def hi16(v):
    return v >> 8


def sgn(v):
    return 1 if v >= 0 else -1


def scale(v, exponent):
    # floor(v * 2^exponent)
    return v << exponent if exponent >= 0 else v >> -exponent


def signed(v, bits):
    v &= (1 << bits) - 1
    return v - (1 << bits) if v >> (bits - 1) else v


# CMAC
def multiply(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def multiply_conj(a, b):
    return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])


def product(a, b):
    re, im = multiply(a, b)
    return (sat16(rnd15(re)), sat16(rnd15(im)))


def sign_step(e, z):
    # csgn(e) * conj(z), exact
    return multiply_conj((sgn(e[0]), sgn(e[1])), z)


def add(a, b):
    return (a[0] + b[0], a[1] + b[1])


def operand(v):
    return (hi16(v[0]), hi16(v[1]))


# quarter-wave sine table
SINE_TABLE = [int(math.floor(32767 * math.sin(2 * math.pi * (i + 0.5) / 1024) + 0.5)) for i in range(256)]


def sine(theta):
    p = (theta % FULL_TURN) >> 14
    quadrant, index = p >> 8, p & 255
    if quadrant == 0:
        return SINE_TABLE[index]
    if quadrant == 1:
        return SINE_TABLE[255 - index]
    if quadrant == 2:
        return -SINE_TABLE[index]
    return -SINE_TABLE[255 - index]


def phasor(theta):
    return (sine(theta + QUARTER_TURN), sine(theta))


def clamp_delay(d):
    return max(MIN_DELAY, min(MAX_DELAY, d))


class Lane:
    def __init__(self):
        # settings at their reset values
        self.trk_en = 0
        self.comb_en = 0
        self.delay = 2725
        self.mu_a = 12
        self.mu_w = 12
        self.lock_thr = 0x400
        self.amp_min = 0x100
        self.lock_cnt = 64
        self.freq = [0] * TRACKERS
        self.kp = [0] * TRACKERS
        self.ki = [0] * TRACKERS
        self.overrun = 0
        self.stopped = 0

        # trackers: theta holds θ_k[n], theta_next θ_k[n+1]
        self.theta = [0] * TRACKERS
        self.theta_next = [0] * TRACKERS
        self.integrator = [0] * TRACKERS
        self.amp = [ZERO] * TRACKERS
        self.carrier = [ZERO] * TRACKERS
        self.pf = [0] * TRACKERS
        self.cnt = [0] * TRACKERS

        # comb: weight holds w_i[n+1], comb and taps hold the values for n and n+1
        self.weight = [ZERO, ZERO]
        self.comb = [ZERO, ZERO]
        self.taps = [[ZERO, ZERO], [ZERO, ZERO]]

        # line delays
        self.line_delay1 = [ZERO] * LINE_WORDS
        self.line_delay2 = [ZERO] * LINE_WORDS
        self.fill1 = 0
        self.fill2 = 0
        self.pointer = 0

    # events between samples
    def new_delay(self, d):
        self.delay = clamp_delay(d)
        self.fill1 = 0
        self.fill2 = 0

    def bist_clear(self):
        self.weight = [ZERO, ZERO]
        self.fill1 = 0
        self.fill2 = 0

    def locked(self, k):
        return self.lock_cnt > 0 and self.cnt[k] >= self.lock_cnt

    def read_line_delay1(self, distance):
        if distance < self.fill1:
            return self.line_delay1[(self.pointer - distance) % LINE_WORDS]
        return ZERO

    def read_line_delay2(self, distance):
        # newest word is the one written in the previous frame
        if distance < self.fill2:
            return self.line_delay2[(self.pointer - 1 - distance) % LINE_WORDS]
        return ZERO

    def step(self, x):
        # e[n] and r[n]
        carrier_sum = ZERO
        for c in self.carrier:
            carrier_sum = add(carrier_sum, c)
        comb = self.comb[0]
        r = (sat16(x[0] - carrier_sum[0]), sat16(x[1] - carrier_sum[1]))
        e = (sat16(x[0] - carrier_sum[0] - comb[0]), sat16(x[1] - carrier_sum[1] - comb[1]))

        # carrier trackers
        for k in range(TRACKERS):
            phi = phasor(self.theta[k])
            phi_next = phasor(self.theta_next[k])
            if (self.trk_en >> k) & 1:
                pd = sat16(rnd15(multiply_conj(e, self.carrier[k])[1]))
                g = sign_step(e, phi)
                amp = (sat24(self.amp[k][0] + scale(g[0], 8 - self.mu_a)),
                       sat24(self.amp[k][1] + scale(g[1], 8 - self.mu_a)))
                kp = (self.kp[k] * pd) >> 8
                ki = (self.ki[k] * pd) >> 16
                integrator = sat24(self.integrator[k] + ki)
            else:
                pd = 0
                amp = ZERO
                kp = 0
                integrator = 0

            # lock detector
            pf = self.pf[k] + ((abs(pd) - self.pf[k]) >> 4)
            level = max(abs(hi16(amp[0])), abs(hi16(amp[1])))
            if pf < self.lock_thr and level >= self.amp_min:
                self.cnt[k] = min(self.cnt[k] + 1, 255)
            else:
                self.cnt[k] = 0
            self.pf[k] = pf

            # c_k[n+1] and θ_k[n+2]
            self.carrier[k] = product(operand(amp), phi_next)
            self.amp[k] = amp
            self.integrator[k] = integrator
            theta_after = (self.theta_next[k] + self.freq[k] + integrator + kp) % FULL_TURN
            self.theta[k] = self.theta_next[k]
            self.theta_next[k] = theta_after

        # comb weights w_i[n+2]
        for i in range(2):
            if self.comb_en:
                h = sign_step(e, self.taps[i][0])
                w = self.weight[i]
                self.weight[i] = (sat24(w[0] + scale(h[0], 8 - self.mu_w)),
                                  sat24(w[1] + scale(h[1], 8 - self.mu_w)))
            else:
                self.weight[i] = ZERO

        # line delay 1: write r[n], then read both neighbours of y_1[n+2]
        whole, quarter = self.delay >> 2, self.delay & 3
        self.line_delay1[self.pointer] = r
        self.fill1 = min(self.fill1 + 1, LINE_WORDS)
        first = self.read_line_delay1(whole - 2)
        second = self.read_line_delay1(whole - 1)
        y1 = tuple(((4 - quarter) * first[j] + quarter * second[j] + 2) >> 2 for j in range(2))

        # line delay 2: read both neighbours of y_2[n+2], then write s[n+2]
        tap2_whole = whole + (quarter >> 1)
        older = self.read_line_delay2(tap2_whole - 1)
        oldest = self.read_line_delay2(tap2_whole)
        if quarter & 1:
            y2 = tuple((older[j] + oldest[j] + 1) >> 1 for j in range(2))
        else:
            y2 = older
        self.line_delay2[self.pointer] = first
        self.fill2 = min(self.fill2 + 1, LINE_WORDS)
        self.pointer = (self.pointer + 1) % LINE_WORDS

        # comb[n+2]
        comb_next = add(product(operand(self.weight[0]), y1), product(operand(self.weight[1]), y2))
        self.comb = [self.comb[1], comb_next]
        self.taps = [[self.taps[0][1], y1], [self.taps[1][1], y2]]

        return e


# lane register slice
CTRL = 0x00
STATUS = 0x04
DELAY = 0x08
STEP = 0x0C
LOCK_THR = 0x10
LOCK_AMP = 0x14
LOCK_CNT = 0x18
FREQ = [0x20, 0x30, 0x40]
GAIN = [0x24, 0x34, 0x44]
AMP = [0x28, 0x38, 0x48]
PERR = [0x2C, 0x3C, 0x4C]
W1 = 0x50
W2 = 0x54
FILL = 0x58
FINAL_REGISTERS = [STATUS] + AMP + PERR + [W1, W2, FILL]


def pack16(v):
    return (v[0] & 0xFFFF) | (v[1] & 0xFFFF) << 16


def lane_base(k):
    return 0x100 * (k + 1)


class LaneRegisters:
    def __init__(self, lane):
        self.lane = lane

    def write(self, offset, data):
        # returns True for an unmapped offset (PSLVERR)
        lane = self.lane
        offset &= 0xFC
        if offset == CTRL:
            lane.trk_en = data & 7
            lane.comb_en = (data >> 3) & 1
        elif offset == STATUS:
            if (data >> 8) & 1:
                lane.overrun = 0
        elif offset == DELAY:
            lane.new_delay(data & 0xFFF)
        elif offset == STEP:
            lane.mu_a = data & 0xF
            lane.mu_w = (data >> 8) & 0xF
        elif offset == LOCK_THR:
            lane.lock_thr = data & 0x1FFFF
        elif offset == LOCK_AMP:
            lane.amp_min = data & 0xFFFF
        elif offset == LOCK_CNT:
            lane.lock_cnt = data & 0xFF
        elif offset in FREQ:
            lane.freq[FREQ.index(offset)] = data & 0xFFFFFF
        elif offset in GAIN:
            k = GAIN.index(offset)
            lane.kp[k] = signed(data, 16)
            lane.ki[k] = signed(data >> 16, 16)
        elif offset in AMP or offset in PERR or offset in (W1, W2, FILL):
            pass
        else:
            return True
        return False

    def read(self, offset):
        # returns (data, error)
        lane = self.lane
        offset &= 0xFC
        if offset == CTRL:
            return lane.trk_en | lane.comb_en << 3, False
        if offset == STATUS:
            locks = sum(1 << k for k in range(TRACKERS) if lane.locked(k))
            return locks | lane.stopped << 4 | lane.overrun << 8, False
        if offset == DELAY:
            return lane.delay, False
        if offset == STEP:
            return lane.mu_a | lane.mu_w << 8, False
        if offset == LOCK_THR:
            return lane.lock_thr, False
        if offset == LOCK_AMP:
            return lane.amp_min, False
        if offset == LOCK_CNT:
            return lane.lock_cnt, False
        if offset in FREQ:
            return lane.freq[FREQ.index(offset)], False
        if offset in GAIN:
            k = GAIN.index(offset)
            return (lane.kp[k] & 0xFFFF) | (lane.ki[k] & 0xFFFF) << 16, False
        if offset in AMP:
            return pack16(operand(lane.amp[AMP.index(offset)])), False
        if offset in PERR:
            return lane.pf[PERR.index(offset)], False
        if offset == W1:
            return pack16(operand(lane.weight[0])), False
        if offset == W2:
            return pack16(operand(lane.weight[1])), False
        if offset == FILL:
            return lane.fill1 | lane.fill2 << 16, False
        return 0, True


# sample port
def port_timing(valid_cycles):
    # returns [(input cycle, output cycle)] of the accepted samples and the refused cycles, which set OVERRUN
    accepted = []
    refused = []
    last = None
    for cycle in sorted(valid_cycles):
        if last is None or cycle - last >= FRAME_CYCLES:
            accepted.append((cycle, cycle + LATENCY_CYCLES))
            last = cycle
        else:
            refused.append(cycle)
    return accepted, refused


# whole run of one lane
NO_EVENT = 0
NEW_DELAY = 1
BIST_CLEAR = 2


def run_lane(writes, samples, event=NO_EVENT, event_sample=0, event_delay=0):
    # writes: [(offset, data)] before traffic; the event comes before sample event_sample
    lane = Lane()
    registers = LaneRegisters(lane)
    for offset, data in writes:
        registers.write(offset, data)
    outputs = []
    for n, x in enumerate(samples):
        if n == event_sample and event == NEW_DELAY:
            registers.write(DELAY, event_delay)
        elif n == event_sample and event == BIST_CLEAR:
            lane.bist_clear()
        outputs.append(lane.step((int(x[0]), int(x[1]))))
    final = [(offset, registers.read(offset)[0]) for offset in FINAL_REGISTERS]
    return outputs, final, lane
