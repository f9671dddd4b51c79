#!/usr/bin/env python3
"""Haapsalu-BLFF reference model"""

import argparse
import math
import sys

FRAME = 16
WINDOW_WORDS = 512
DEPTHS = (512, 256)
TABLE_WORDS = 512
UPDATE_DELAY = 14
INC_HOLD_DELAY = 6
RAMP_DELAY = 16
CORE_CLOCK_HZ = 75.0e6

# Register addresses
CTRL = 0xA00
HARMONIC = 0xA01
SCHEDULE = 0xA02
PHASE_START = 0xA03
LPF_COEF = 0xA04
SEQ_STATUS = 0xA05
DRIVE_STATUS = 0xA06
STATUS = 0xA08
PLL_CTRL = 0xA09


def reset_values(depth):
    return {
        CTRL: 0x0000_0000,
        HARMONIC: 0x0000_4321,
        SCHEDULE: ((depth - 1) << 16) | 0x10,
        PHASE_START: 0x0000_0000,
        LPF_COEF: 0x0000_2000,
    }


RESET_VALUES = reset_values(TABLE_WORDS)


def use_depth(words):
    """Set the schedule depth that the model takes where a caller gives none.

    The reset values are updated in place, so a module that holds the
    dictionary sees the new ones.
    """
    global TABLE_WORDS
    if words not in DEPTHS:
        raise ValueError("schedule depth must be one of %s" % (DEPTHS,))
    TABLE_WORDS = words
    RESET_VALUES.clear()
    RESET_VALUES.update(reset_values(words))

# Table read slots, in samples after the trigger and after the frame start.
# Only their order against a table write matters to the model, since a
# test places a write well before or well after a read.
LOAD_READ = (2, 3)
PREFETCH_READ = 2

# DRIVE_STATUS fields
CLIP_COUNT_MAX = 0xFF_FFFF
CLIP_HIGH = 1 << 24
CLIP_LOW = 1 << 25

# Direction of a clipped drive word
CLIP_NONE = 0
CLIP_ABOVE = 1
CLIP_BELOW = 2


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


SATURATIONS = {"rotation": 0, "contribution": 0, "drive": 0}


def saturate(value, bits, count=None):
    top = (1 << (bits - 1)) - 1
    if count is not None and not -top - 1 <= value <= top:
        SATURATIONS[count] += 1
    return max(-top - 1, min(top, value))


def clamp_symmetric(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top, min(top, value))


def round_away(value):
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


def split_gain(word):
    return wrap(word, 16), wrap(word >> 16, 16)


def table_index(address, depth=None):
    """Return (table, word) of an SRAM address, table 0 for frequency.

    Words of a window from the depth up are unmapped and give None.
    """
    depth = depth or TABLE_WORDS
    if address < 0xA00 and address % WINDOW_WORDS < depth:
        return address // WINDOW_WORDS, address % WINDOW_WORDS
    return None


# Register storage

def store_register(address, value, depth=None):
    depth = depth or TABLE_WORDS
    value &= 0xFFFF_FFFF
    if address == CTRL:
        return value & 0xF
    if address == HARMONIC:
        return value & 0xFFFF
    if address == SCHEDULE:
        shift = min(16, max(4, value & 0x1F))
        last = min(depth - 1, max(1, (value >> 16) & 0x1FF))
        return (last << 16) | shift
    if address in (PHASE_START,):
        return value
    if address == LPF_COEF:
        return value & 0xFFFF
    return None


# Sine generator

def coarse_table(width):
    table18 = []
    for i in range(256):
        exact = 131071.0 * math.sin(2.0 * math.pi * i / 256.0)
        if abs(abs(exact - math.floor(exact)) - 0.5) < 1e-6:
            raise ValueError("coarse table entry %d is too close to a half" % i)
        table18.append(round_away(exact))
    if width == 18:
        return table18
    return [(t + (1 << (17 - width))) >> (18 - width) for t in table18]


class SineGenerator:
    def __init__(self, width):
        self.width = width
        self.table = coarse_table(width)

    def __call__(self, theta):
        index = (theta >> 24) & 0xFF
        residual = (theta >> 12) & 0xFFF
        angle = (residual * 6434) >> 10
        s = self.table[index]
        c = self.table[(index + 64) & 0xFF]
        sine = clamp_symmetric(s + ((c * angle) >> 20), self.width)
        cosine = clamp_symmetric(c - ((s * angle) >> 20), self.width)
        return sine, cosine


# Filter

class Filter:
    """Third-order CIC by 16 and four low-pass sections, one channel."""

    def __init__(self):
        self.clear()

    def clear(self):
        self.integrators = [0, 0, 0]
        self.combs = [0, 0, 0]
        self.lowpass = [0, 0, 0, 0]

    def integrate(self, value):
        self.integrators[0] = wrap(self.integrators[0] + value, 30)
        self.integrators[1] = wrap(self.integrators[1] + self.integrators[0], 30)
        self.integrators[2] = wrap(self.integrators[2] + self.integrators[1], 30)

    def decimate(self, coef):
        stage = self.integrators[2]
        for i in range(3):
            difference = wrap(stage - self.combs[i], 30)
            self.combs[i] = stage
            stage = difference
        sample = stage >> 12
        value = sample << 6
        for i in range(4):
            error = value - self.lowpass[i]
            self.lowpass[i] = self.lowpass[i] + ((error * coef) >> 16)
            assert -(1 << 23) <= self.lowpass[i] < (1 << 23)
            value = self.lowpass[i]
        return value >> 6


# Harmonic partition

class Harmonic:
    def __init__(self, sine):
        self.sine = sine
        self.width = sine.width
        self.filter_i = Filter()
        self.filter_q = Filter()
        self.rotated = (0, 0)
        self.pending = []
        self.harmonic = 0
        self.enable = False
        self.coef = RESET_VALUES[LPF_COEF]

    def configure(self, harmonic, enable):
        self.harmonic = harmonic
        self.enable = enable

    def restart(self, coef):
        self.filter_i.clear()
        self.filter_q.clear()
        self.rotated = (0, 0)
        assert not self.pending
        self.coef = coef

    def boundary(self, n, first, gain):
        if first:
            vector = (0, 0)
        else:
            vector = (self.filter_i.decimate(self.coef), self.filter_q.decimate(self.coef))
        vi, vq = vector
        gi, gq = gain
        ri = saturate((vi * gi - vq * gq) >> 15, 18, "rotation")
        rq = saturate((vi * gq + vq * gi) >> 15, 18, "rotation")
        self.pending.append((n + UPDATE_DELAY, (ri, rq), vector, gain))

    def output(self, n, phase, sample):
        updated = False
        while self.pending and self.pending[0][0] == n:
            self.rotated = self.pending.pop(0)[1]
            updated = True
        theta = (self.harmonic * phase) & 0xFFFF_FFFF
        sine, cosine = self.sine(theta)
        if self.enable:
            ri, rq = self.rotated
            contribution = saturate((ri * cosine - rq * sine) >> (self.width - 1), 18, "contribution")
        else:
            contribution = 0
        self.filter_i.integrate((sample * cosine) >> (self.width - 5))
        self.filter_q.integrate((sample * -sine) >> (self.width - 5))
        return contribution, updated


# Partition at its pins

# Pin timing of the partition against sample n (Partition interface timing)
PIN_SAMPLE_DELAY = 2
PIN_PHASE_LEAD = 3
PIN_CONTRIB_DELAY = 10
RELEASE_EDGES = 2


class Partition:
    """One blff_harmonic, stepped once per clk cycle with the values on its pins.

    Cycle c carries sample c - 2, the phase and configuration of sample
    c + 3, and the frame strobe of boundary c - 2. step() returns the
    contribution and valid expected on the output pins in cycle c.
    """

    def __init__(self, width=16):
        self.sine = SineGenerator(width)
        self.cycle = 0
        self.phases = {}
        self.clear()
        self.in_reset = True

    def clear(self):
        # A reset clears filters, vector and gain, and keeps the coefficient taken at the last restart.
        coef = self.harmonic.coef if hasattr(self, "harmonic") else RESET_VALUES[LPF_COEF]
        self.harmonic = Harmonic(self.sine)
        self.harmonic.coef = coef
        self.hold = None
        self.pair = (None, None)
        self.outputs = {}
        self.taken_from = None

    def taken(self, c):
        return self.taken_from is not None and c >= self.taken_from

    def step(self, pins):
        c = self.cycle
        self.cycle += 1

        # Reset: asserted at once, released two edges after rst_n rises
        if not pins["rst_n"]:
            self.clear()
            self.in_reset = True
        elif self.in_reset:
            self.in_reset = False
            self.taken_from = c + RELEASE_EDGES
        live = self.taken(c)
        if not live:
            if pins["sched_bp_load"]:
                raise ValueError("sched_bp_load in cycle %d, before the partition leaves reset" % c)

            # Strobes on pins that are not taken are ignored.
            pins = dict(pins, sched_frame=0, sched_restart=0, sched_advance=0)

        # Phase and configuration, five cycles ahead of the sample
        self.phases[c + PIN_PHASE_LEAD] = (pins["nco_phase"], pins["cfg_harmonic"], bool(pins["cfg_enable"]) and live)

        # Holding register and pair
        if pins["sched_bp_load"] and pins["sched_advance"]:
            raise ValueError("load and advance in one cycle %d" % c)
        if pins["sched_bp_load"]:
            self.hold = pins["sched_bp_data"] & 0xFFFF_FFFF
        if pins["sched_advance"]:
            self.pair = (self.pair[1], self.hold)

        # Sample n of this cycle
        n = c - PIN_SAMPLE_DELAY
        phase, number, enable = self.phases.pop(n, (0, 0, False))
        if pins["sched_frame"]:
            first = bool(pins["sched_restart"])
            if None in self.pair:
                raise ValueError("frame in cycle %d before two advances" % c)
            a_i, a_q = split_gain(self.pair[0])
            b_i, b_q = split_gain(self.pair[1])
            fraction = pins["sched_frac"] & 0xFFFF
            gain = (a_i + (((b_i - a_i) * fraction) >> 16), a_q + (((b_q - a_q) * fraction) >> 16))
            if first:
                self.harmonic.restart(pins["cfg_lpf_coef"] & 0xFFFF)
            self.harmonic.boundary(n, first, gain)
        valid = bool(pins["smp_valid"]) and live
        sample = wrap(pins["smp_data"], 14) if valid else 0
        self.harmonic.configure(number, enable)
        contribution, _ = self.harmonic.output(n, phase, sample)
        if live:
            self.outputs[n + PIN_CONTRIB_DELAY] = (contribution, int(valid))
        return self.outputs.pop(c, (0, 0))


# Schedule

class Ramp:
    def __init__(self, trigger, registers):
        self.trigger = trigger
        self.start = trigger + RAMP_DELAY
        schedule = registers[SCHEDULE]
        self.shift = schedule & 0x1F
        self.last = (schedule >> 16) & 0x1FF
        self.phase_start = registers[PHASE_START]
        self.coef = registers[LPF_COEF]
        harmonics = registers[HARMONIC]
        enables = registers[CTRL]
        self.harmonics = [(harmonics >> (4 * j)) & 0xF for j in range(4)]
        self.enables = [bool((enables >> j) & 1) for j in range(4)]
        self.breakpoints = {}
        self.frames = True

    def position(self, n):
        j = n - self.start
        segment = j >> self.shift
        if segment >= self.last:
            return self.last, 0
        return segment, (j & ((1 << self.shift) - 1)) << (16 - self.shift)

    def word(self, table, k):
        if k not in self.breakpoints:
            raise ValueError("breakpoint %d of the ramp from sample %d was never read" % (k, self.trigger))
        return self.breakpoints[k][table]

    def increment(self, n):
        segment, fraction = self.position(n)
        low = self.word(0, segment)
        if segment >= self.last:
            return low
        high = self.word(0, segment + 1)
        return (low + (((high - low) * fraction) >> 16)) & 0xFFFF_FFFF

    def gain(self, j, n):
        segment, fraction = self.position(n)
        ai, aq = split_gain(self.word(j + 1, segment))
        if segment >= self.last:
            return ai, aq
        bi, bq = split_gain(self.word(j + 1, segment + 1))
        return ai + (((bi - ai) * fraction) >> 16), aq + (((bq - aq) * fraction) >> 16)


class Model:
    """One core-reset period of blff_top, stepped once per sample."""

    def __init__(self, width=16, depth=None):
        if not 14 <= width <= 18:
            raise ValueError("TRIG_WIDTH must be 14 to 18")
        self.depth = depth or TABLE_WORDS
        if self.depth not in DEPTHS:
            raise ValueError("schedule depth must be one of %s" % (DEPTHS,))
        self.width = width
        self.sine = SineGenerator(width)
        self.harmonics = [Harmonic(self.sine) for _ in range(4)]
        self.tables = [[None] * self.depth for _ in range(5)]
        self.registers = reset_values(self.depth)
        self.n = 0
        self.phase = 0
        self.increment = 0
        self.hold_from = None
        self.ramp = None
        self.load = None
        self.reads = []
        self.cycle_start_last = False
        self.start_held = False
        self.clip_count = 0
        self.clip_high = False
        self.clip_low = False

    # Register port, as seen by the core

    def write(self, address, value):
        located = table_index(address, self.depth)
        if located is not None:
            self.tables[located[0]][located[1]] = value & 0xFFFF_FFFF
            return
        if address == DRIVE_STATUS:
            self.clear_drive_status(value)
            return
        stored = store_register(address, value, self.depth)
        if stored is not None:
            self.registers[address] = stored

    def read(self, address):
        located = table_index(address, self.depth)
        if located is not None:
            return self.tables[located[0]][located[1]]
        if address in self.registers:
            return self.registers[address]
        if address == SEQ_STATUS:
            return self.seq_status()
        if address == DRIVE_STATUS:
            return self.drive_status()
        return 0

    def seq_status(self):
        held = (1 << 18) if self.start_held else 0
        if self.load is not None:
            return held | (1 << 17)
        if self.ramp is None or not self.ramp.frames:
            return held
        segment, _ = self.ramp.position(self.n)
        return held | (1 << 16) | segment

    # A write clears each field whose bits it sets. A clear written before a
    # sample's step is done before that sample's drive word is counted.
    def clear_drive_status(self, value):
        if value & CLIP_COUNT_MAX:
            self.clip_count = 0
        if value & CLIP_HIGH:
            self.clip_high = False
        if value & CLIP_LOW:
            self.clip_low = False

    def drive_status(self):
        return self.clip_count | (CLIP_HIGH if self.clip_high else 0) | (CLIP_LOW if self.clip_low else 0)

    def count_clip(self, total):
        clip = CLIP_NONE
        if total > 32767:
            clip = CLIP_ABOVE
            self.clip_high = True
        elif total < -32768:
            clip = CLIP_BELOW
            self.clip_low = True
        if clip != CLIP_NONE:
            self.clip_count = min(CLIP_COUNT_MAX, self.clip_count + 1)
        return clip

    def fetch(self, ramp, k):
        words = []
        for table in range(5):
            word = self.tables[table][k]
            if word is None:
                raise ValueError("table %d word %d is read at sample %d but was never written" % (table, k, self.n))
            words.append(word)
        ramp.breakpoints[k] = words
        self.reads.append((self.n, k))

    # One sample

    def step(self, data, valid, cycle_start):
        n = self.n
        sample = wrap(data, 14) if valid else 0

        # Trigger on the rising edge of the cycle start, over valid samples only
        trigger = bool(valid and cycle_start and not self.cycle_start_last)
        held = bool(valid and cycle_start and self.cycle_start_last)
        if valid:
            self.cycle_start_last = bool(cycle_start)

        # Ignore a trigger inside the load frame
        if self.load is not None and n < self.load.start:
            trigger = False

        # START_HELD, cleared by a trigger that starts a load frame
        if trigger:
            self.start_held = False
        elif held:
            self.start_held = True

        # Start the ramp
        # A trigger on the ramp's first sample leaves no frame boundary there,
        # so the phase and configuration start but the partitions keep their
        # filters and vector until the new ramp starts.
        first = False
        if self.load is not None and n == self.load.start:
            self.ramp = self.load
            self.load = None
            self.phase = self.ramp.phase_start
            self.hold_from = None
            for j, harmonic in enumerate(self.harmonics):
                harmonic.configure(self.ramp.harmonics[j], self.ramp.enables[j])
                if not trigger:
                    harmonic.restart(self.ramp.coef)
            first = not trigger

        # Take a trigger
        if trigger:
            if self.ramp is not None:
                self.ramp.frames = False
            self.hold_from = n + INC_HOLD_DELAY
            self.load = Ramp(n, self.registers)

        # Read breakpoints 0 and 1 in the load frame
        if self.load is not None:
            for k, slot in enumerate(LOAD_READ):
                if n == self.load.trigger + slot:
                    self.fetch(self.load, k)

        ramp = self.ramp
        running = ramp is not None and ramp.frames

        # Prefetch the breakpoint after next
        if running and (n - ramp.start) % FRAME == PREFETCH_READ:
            frame_start = n - PREFETCH_READ
            if (frame_start - ramp.start + FRAME) % (1 << ramp.shift) == 0:
                segment = (frame_start - ramp.start) >> ramp.shift
                if segment + 2 <= ramp.last:
                    self.fetch(ramp, segment + 2)

        # Phase increment
        if self.hold_from is not None and n >= self.hold_from:
            increment = self.increment
        elif ramp is not None:
            increment = ramp.increment(n)
        else:
            increment = 0

        # Frame boundary
        boundary = running and (n - ramp.start) % FRAME == 0
        if boundary:
            for j, harmonic in enumerate(self.harmonics):
                harmonic.boundary(n, first, ramp.gain(j, n))

        # Contributions and drive
        total = 0
        updates = 0
        for j, harmonic in enumerate(self.harmonics):
            contribution, updated = harmonic.output(n, self.phase, sample)
            total += contribution
            updates |= int(updated) << j
        drive = saturate(total, 16, "drive")
        clip = self.count_clip(total)

        self.increment = increment
        self.phase = (self.phase + increment) & 0xFFFF_FFFF
        self.n = n + 1
        return drive, int(bool(valid)), updates, clip


def run(stimulus, width=16, writes=(), tables=None, depth=None):
    """Run (data, valid, cycle_start) samples and return (drive, valid, updates, clip).

    writes holds (sample, address, value) register-port writes, applied
    before the step of that sample.
    """
    model = Model(width, depth)
    if tables is not None:
        for table in range(5):
            for k, word in enumerate(tables[table]):
                if word is not None:
                    model.tables[table][k] = word
    pending = sorted(writes, key=lambda write: write[0])
    out = []
    for n, (data, valid, start) in enumerate(stimulus):
        while pending and pending[0][0] <= n:
            _, address, value = pending.pop(0)
            model.write(address, value)
        out.append(model.step(data, valid, start))
    return out, model


# Filter response

def cic_magnitude(frequency):
    x = math.pi * frequency / CORE_CLOCK_HZ
    if abs(math.sin(x)) < 1e-15:
        return 1.0
    return abs(math.sin(FRAME * x) / (FRAME * math.sin(x))) ** 3


def lowpass_magnitude(frequency, coef):
    a = coef / 65536.0
    omega = 2.0 * math.pi * frequency * FRAME / CORE_CLOCK_HZ
    section = a / abs(complex(1.0, 0.0) - (1.0 - a) * complex(math.cos(omega), -math.sin(omega)))
    return section ** 4


def response(frequency, coef):
    """Gain from an input at this offset from the harmonic to the vector, alias included."""
    decimated = CORE_CLOCK_HZ / FRAME
    alias = abs(frequency - decimated * round(frequency / decimated))
    return cic_magnitude(frequency) * lowpass_magnitude(alias, coef)


def decibels(value):
    return 20.0 * math.log10(max(value, 1e-30))


def response_figures(coef):
    low, high = 0.0, CORE_CLOCK_HZ / (2 * FRAME)
    target = 10.0 ** (-3.0 / 20.0)
    for _ in range(80):
        middle = 0.5 * (low + high)
        if response(middle, coef) > target:
            low = middle
        else:
            high = middle
    corner = 0.5 * (low + high)
    worst_frequency, worst = 0.4e6, 0.0
    step = 500.0
    frequency = 0.4e6
    while frequency <= CORE_CLOCK_HZ / 2:
        magnitude = response(frequency, coef)
        if magnitude > worst:
            worst, worst_frequency = magnitude, frequency
        frequency += step
    return {
        "passband_3db_hz": corner,
        "rejection_0p4mhz_db": -decibels(response(0.4e6, coef)),
        "rejection_1mhz_db": -decibels(response(1.0e6, coef)),
        "rejection_2mhz_db": -decibels(response(2.0e6, coef)),
        "worst_rejection_db": -decibels(worst),
        "worst_rejection_hz": worst_frequency,
    }


def print_response(coef):
    figures = response_figures(coef)
    print("low-pass coefficient      0x%04X" % coef)
    print("passband -3 dB            %.1f kHz" % (figures["passband_3db_hz"] / 1e3))
    print("rejection at 0.4 MHz      %.1f dB" % figures["rejection_0p4mhz_db"])
    print("rejection at 1 MHz        %.1f dB" % figures["rejection_1mhz_db"])
    print("rejection at 2 MHz        %.1f dB" % figures["rejection_2mhz_db"])
    print("worst from 0.4 MHz        %.1f dB at %.3f MHz" % (figures["worst_rejection_db"], figures["worst_rejection_hz"] / 1e6))
    print("CIC alone at 2 MHz        %.1f dB" % decibels(cic_magnitude(2.0e6)))


def main():
    parser = argparse.ArgumentParser(description="Haapsalu-BLFF reference model")
    parser.add_argument("--response", action="store_true", help="print the filter's response figures")
    parser.add_argument("--coef", type=lambda text: int(text, 0), default=RESET_VALUES[LPF_COEF])
    parser.add_argument("--width", type=int, default=16, help="TRIG_WIDTH, 14 to 18")
    args = parser.parse_args()
    if args.response:
        print_response(args.coef)
        return 0
    parser.print_help()
    return 1


if __name__ == "__main__":
    sys.exit(main())
