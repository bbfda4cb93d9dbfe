import math
import random
import re
from dataclasses import dataclass, field
from pathlib import Path

PHASE_BITS = 48
PHASE_MASK = (1 << PHASE_BITS) - 1
LANES = 4
SAMPLE_BITS = 12
WORDS_PER_FRAME = 16
SAMPLES_PER_FRAME = 64
TABLE_ENTRIES = 256
COEF_BITS = 16
ACC_BITS = 40
LO_UNITY = 32767
FINE_STEP = 101
TAPS_CHOICES = (3, 4, 5)

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "dcr_pkg.sv"


def package_taps(path=PACKAGE):
    text = Path(path).read_text()
    found = re.search(r"localparam\s+int\s+TAPS_PER_BRANCH\s*=\s*(\d+)\s*;", text)
    if found is None:
        raise ValueError(f"no TAPS_PER_BRANCH in {path}")
    return int(found.group(1))


@dataclass(frozen=True)
class Sizes:
    taps_per_branch: int

    def __post_init__(self):
        if self.taps_per_branch not in TAPS_CHOICES:
            raise ValueError(f"TAPS_PER_BRANCH {self.taps_per_branch} not in {TAPS_CHOICES}")

    @property
    def taps(self):
        return SAMPLES_PER_FRAME * self.taps_per_branch

    @property
    def coefficients(self):
        return self.taps // 2

    @property
    def slots(self):
        return self.taps_per_branch + 2

    @property
    def delay_banks(self):
        return 2 * self.slots

    @property
    def coefficient_banks(self):
        return (self.taps_per_branch + 1) // 2

    @property
    def first_output(self):
        return self.taps_per_branch - 1


def taps_from_coefficients(coefficients):
    count = len(coefficients)
    if count % 32 or count // 32 not in TAPS_CHOICES:
        raise ValueError(f"{count} coefficients do not match TAPS_PER_BRANCH 3, 4 or 5")
    return count // 32


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def sat16(value):
    return max(-32768, min(32767, value))


# adc words

def pack_word(samples):
    if len(samples) != LANES:
        raise ValueError("an ADC word holds four samples")
    word = 0
    for lane, sample in enumerate(samples):
        if not -2048 <= sample <= 2047:
            raise ValueError(f"sample {sample} is not a 12-bit value")
        word |= (sample & 0xFFF) << (SAMPLE_BITS * lane)
    return word


def unpack_word(word):
    return [signed(word >> (SAMPLE_BITS * lane), SAMPLE_BITS) for lane in range(LANES)]


# chirp generator

# a trigger reverses when triangle is set for its word, the trigger before it was ordinary and triangle has stayed
# set since
class Chirp:
    def __init__(self, start_phase, start_freq, rate):
        self.start = (start_phase & PHASE_MASK, start_freq & PHASE_MASK, rate & PHASE_MASK)
        self.stop()

    # RUN falling, and a sample reset
    def stop(self):
        self.phase = 0
        self.freq = 0
        self.rate = 0
        self.second_trigger = False

    def reverses(self, trigger, triangle=False):
        return bool(trigger and triangle and self.second_trigger)

    def step(self, trigger, triangle=False):
        start_phase, start_freq, rate = self.start
        if self.reverses(trigger, triangle):
            a, b, c = start_phase, self.freq, -rate & PHASE_MASK
        elif trigger:
            a, b, c = start_phase, start_freq, rate
        else:
            a, b, c = self.phase, self.freq, self.rate
        self.second_trigger = bool(triangle) and self.second_trigger != bool(trigger)
        lanes = [(a + j * b + j * (j - 1) // 2 * c) & PHASE_MASK for j in range(LANES)]
        self.phase = (a + 4 * b + 6 * c) & PHASE_MASK
        self.freq = (b + 4 * c) & PHASE_MASK
        self.rate = c
        return lanes


# lo lookup

def reference_lo_table():
    table = []
    for k in range(TABLE_ENTRIES):
        angle = (k + 0.5) * 2 * math.pi / 1024
        cosine = math.floor(LO_UNITY * math.cos(angle) + 0.5)
        sine = math.floor(LO_UNITY * math.sin(angle) + 0.5)
        table.append(((cosine & 0xFFFF) << 16) | (sine & 0xFFFF))
    return table


def table_halves(entry):
    return signed(entry >> 16, 16), signed(entry, 16)


def lo_lookup(phase, table):
    quadrant = (phase >> 46) & 3
    index = (phase >> 38) & 0xFF
    fine = (phase >> 30) & 0xFF

    offset = fine - 128
    if quadrant & 1:
        index = 255 - index
        offset = -offset
    dq = FINE_STEP * offset

    tc, ts = table_halves(table[index])
    cc = tc - ((dq * ts + (1 << 21)) >> 22)
    cs = ts + ((dq * tc + (1 << 21)) >> 22)

    if quadrant == 0:
        return cc, cs
    if quadrant == 1:
        return -cc, cs
    if quadrant == 2:
        return -cc, -cs
    return cc, -cs


# mixer

def mix(sample, c, s):
    full_i = (sample * c + (1 << 10)) >> 11
    full_q = (-(sample * s) + (1 << 10)) >> 11
    i = sat16(full_i)
    q = sat16(full_q)
    return i, q, (i != full_i or q != full_q)


# filter

def filter_output(samples, coefficients, m):
    taps = 2 * len(coefficients)
    acc_i = 0
    acc_q = 0
    for n, h in enumerate(coefficients):
        newer = SAMPLES_PER_FRAME * m + 63 - n
        older = SAMPLES_PER_FRAME * m + 64 - taps + n
        if older < 0:
            raise ValueError(f"output {m} reaches before sample 0")
        newer_i, newer_q = samples[newer]
        older_i, older_q = samples[older]
        acc_i += h * (newer_i + older_i)
        acc_q += h * (newer_q + older_q)
    return signed(acc_i, ACC_BITS), signed(acc_q, ACC_BITS)


# output

def output_stage(acc, shift):
    if not 0 <= shift <= 31:
        raise ValueError("OUT_SHIFT is a 5-bit field")
    if shift == 0:
        value = acc
    else:
        value = (acc + (1 << (shift - 1))) >> shift
    limited = sat16(value)
    return limited, limited != value


# marker

def marker_flags(triggers, taps_per_branch, frames):
    first = taps_per_branch - 1
    trigger_frames = sorted({word // WORDS_PER_FRAME for word, trigger in enumerate(triggers) if trigger})
    flags = {}
    for m in range(first, frames):
        low = -1 if m == first else m - 1
        flags[m] = any(low < frame <= m for frame in trigger_frames)
    return flags


# complete run

@dataclass
class Config:
    start_phase: int
    start_freq: int
    rate: int
    out_shift: int
    coefficients: list
    table: list = field(default_factory=reference_lo_table)

    @property
    def taps_per_branch(self):
        return taps_from_coefficients(self.coefficients)


@dataclass(frozen=True)
class Output:
    index: int
    i: int
    q: int
    marker: bool
    saturated: bool


@dataclass
class RunResult:
    outputs: list
    samples: list
    phases: list
    mixer_saturations: int


# CTRL.TRIANGLE for each word, from one value or a list
def triangle_flags(triangle, count):
    if triangle is None or isinstance(triangle, bool):
        return [bool(triangle)] * count
    flags = [bool(flag) for flag in triangle]
    if len(flags) != count:
        raise ValueError(f"{len(flags)} TRIANGLE values for {count} words")
    return flags


def front_end(words, triggers, config, triangle=None):
    chirp = Chirp(config.start_phase, config.start_freq, config.rate)
    samples = []
    phases = []
    saturations = 0
    for word, trigger, flag in zip(words, triggers, triangle_flags(triangle, len(words)), strict=True):
        lane_phases = chirp.step(trigger, flag)
        for sample, phase in zip(unpack_word(word), lane_phases):
            c, s = lo_lookup(phase, config.table)
            i, q, saturated = mix(sample, c, s)
            samples.append((i, q))
            phases.append(phase)
            saturations += saturated
    return samples, phases, saturations


# outputs m = TAPS_PER_BRANCH - 1 onward of a run whose word 0 is words[0]
def run(words, triggers, config, triangle=None):
    words = list(words)
    triggers = [bool(trigger) for trigger in triggers]
    if len(words) % WORDS_PER_FRAME:
        raise ValueError("a run is modelled in whole frames")
    taps_per_branch = config.taps_per_branch
    if len(config.table) != TABLE_ENTRIES or not all(0 <= entry < 1 << 32 for entry in config.table):
        raise ValueError("the LO table has 256 entries of 32 bits")
    if not all(-32768 <= h <= 32767 for h in config.coefficients):
        raise ValueError("coefficients are 16-bit signed values")

    samples, phases, saturations = front_end(words, triggers, config, triangle)
    frames = len(words) // WORDS_PER_FRAME
    markers = marker_flags(triggers, taps_per_branch, frames)

    outputs = []
    for m in range(taps_per_branch - 1, frames):
        acc_i, acc_q = filter_output(samples, config.coefficients, m)
        out_i, saturated_i = output_stage(acc_i, config.out_shift)
        out_q, saturated_q = output_stage(acc_q, config.out_shift)
        outputs.append(Output(m, out_i, out_q, markers[m], saturated_i or saturated_q))
    return RunResult(outputs, samples, phases, saturations)


# outputs r = 0, 1, ... of a stream whose word 0 is the first word of frame lead_frames of a run
def stream(words, triggers, config, lead_frames=None, triangle=None):
    taps_per_branch = config.taps_per_branch
    if lead_frames is None:
        lead_frames = taps_per_branch - 1
    if lead_frames < taps_per_branch - 1:
        raise ValueError("the stream starts at frame TAPS_PER_BRANCH - 1 or later")
    lead_words = WORDS_PER_FRAME * lead_frames
    flags = [False] * lead_words + triangle_flags(triangle, len(words))
    result = run([0] * lead_words + list(words), [False] * lead_words + list(triggers), config, flags)
    outputs = [
        Output(output.index - lead_frames, output.i, output.q, output.marker, output.saturated)
        for output in result.outputs
        if output.index >= lead_frames
    ]
    lead_samples = LANES * lead_words
    return RunResult(outputs, result.samples[lead_samples:], result.phases[lead_samples:], result.mixer_saturations)


# coefficient sets

def lowpass_coefficients(taps_per_branch, gain_bits=20):
    taps = Sizes(taps_per_branch).taps
    cutoff = 1 / (2 * SAMPLES_PER_FRAME)
    centre = (taps - 1) / 2
    values = []
    for k in range(taps):
        t = k - centre
        ideal = math.sin(2 * math.pi * cutoff * t) / (math.pi * t)
        window = 0.42 - 0.5 * math.cos(2 * math.pi * k / (taps - 1)) + 0.08 * math.cos(4 * math.pi * k / (taps - 1))
        values.append(ideal * window)
    scale = (1 << gain_bits) / sum(values)
    return [math.floor(value * scale + 0.5) for value in values[: taps // 2]]


def unit_coefficients(taps_per_branch):
    count = Sizes(taps_per_branch).coefficients
    coefficients = [0] * count
    coefficients[count - 2] = 1
    coefficients[count - 1] = 1
    return coefficients


def ramp_coefficients(taps_per_branch):
    count = Sizes(taps_per_branch).coefficients
    return [(n + 1) * 97 * (-1) ** n for n in range(count)]


def constant_coefficients(taps_per_branch, value):
    return [value] * Sizes(taps_per_branch).coefficients


def random_coefficients(taps_per_branch, seed):
    generator = random.Random(seed)
    return [generator.randint(-32768, 32767) for _ in range(Sizes(taps_per_branch).coefficients)]


def random_lo_table(seed):
    generator = random.Random(seed)
    table = [generator.getrandbits(32) for _ in range(TABLE_ENTRIES)]

    # extremes on the first entries so the correction and the mixer limit are reached
    table[0] = 0x80008000
    table[1] = 0x7FFF7FFF
    table[2] = 0x80007FFF
    table[3] = 0x7FFF8000
    return table
