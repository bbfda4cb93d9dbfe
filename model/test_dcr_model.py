import math
import random

import pytest

import dcr_model as model
from dcr_model import PHASE_MASK, Config, Sizes

ALL_TAPS = model.TAPS_CHOICES
LO_BOUND = 3


def full_response(coefficients):
    taps = 2 * len(coefficients)
    return [coefficients[min(k, taps - 1 - k)] for k in range(taps)]


def impulse_words(positions, frames, value=1024):
    samples = [0] * (model.SAMPLES_PER_FRAME * frames)
    for position in positions:
        samples[position] = value
    return [model.pack_word(samples[w * 4:w * 4 + 4]) for w in range(len(samples) // 4)]


def lo_error(phase, table):
    c, s = model.lo_lookup(phase, table)
    angle = 2 * math.pi * phase / 2 ** 48
    return abs(c - model.LO_UNITY * math.cos(angle)), abs(s - model.LO_UNITY * math.sin(angle))


# sizes

@pytest.mark.parametrize("taps_per_branch, row", [
    (3, (192, 96, 5, 10, 2, 2)),
    (4, (256, 128, 6, 12, 2, 3)),
    (5, (320, 160, 7, 14, 3, 4)),
])
def test_sizes_follow_the_table(taps_per_branch, row):
    sizes = Sizes(taps_per_branch)
    assert (sizes.taps, sizes.coefficients, sizes.slots, sizes.delay_banks,
            sizes.coefficient_banks, sizes.first_output) == row


def test_package_value_is_accepted():
    assert model.package_taps() in ALL_TAPS


# lo lookup

def test_reference_table_is_quarter_wave():
    table = model.reference_lo_table()
    assert len(table) == 256
    assert model.table_halves(table[0]) == (32767, 101)
    assert model.table_halves(table[255]) == (101, 32767)
    for k in range(256):
        cosine, sine = model.table_halves(table[k])
        assert (cosine, sine) == model.table_halves(table[255 - k])[::-1]
        assert 0 < cosine <= 32767 and 0 < sine <= 32767


def test_lo_unity_points():
    table = model.reference_lo_table()
    assert model.lo_lookup(0, table) == (32767, 0)
    assert model.lo_lookup(1 << 46, table) == (0, 32767)
    assert model.lo_lookup(2 << 46, table) == (-32767, 0)
    assert model.lo_lookup(3 << 46, table) == (0, -32767)


def test_lo_bound_over_every_used_phase():
    table = model.reference_lo_table()
    worst = [0.0, 0.0]
    for used in range(1 << 18):
        for low in (0, (1 << 30) - 1):
            errors = lo_error((used << 30) | low, table)
            worst = [max(worst[0], errors[0]), max(worst[1], errors[1])]
    print(f"lo error bound: cos {worst[0]:.3f} LSB, sin {worst[1]:.3f} LSB")
    assert max(worst) <= LO_BOUND


def test_reference_lo_stays_within_unity():
    table = model.reference_lo_table()
    largest = 0
    for used in range(1 << 18):
        largest = max(largest, *map(abs, model.lo_lookup(used << 30, table)))
    assert largest == 32767


def edge_phases():
    phases = []
    for quadrant in range(4):
        boundary = quadrant << 46
        phases += [(boundary + delta) & PHASE_MASK for delta in (-(1 << 30), -1, 0, 1, 1 << 30)]
        for index in (0, 1, 127, 128, 254, 255):
            for fine in (0, 1, 127, 128, 129, 254, 255):
                for low in (0, 1 << 29, (1 << 30) - 1):
                    phases.append((quadrant << 46) | (index << 38) | (fine << 30) | low)
    return phases


def test_lo_bound_at_edges_and_random_phases():
    table = model.reference_lo_table()
    generator = random.Random(7)
    phases = edge_phases() + [generator.getrandbits(48) for _ in range(50000)]
    quadrants = set()
    for phase in phases:
        quadrants.add(phase >> 46)
        assert max(lo_error(phase, table)) <= LO_BOUND, hex(phase)
    assert quadrants == {0, 1, 2, 3}


def test_lo_follows_the_table_data():
    table = model.random_lo_table(3)
    for index in (0, 77, 255):
        centre = (index << 38) | (128 << 30)
        assert model.lo_lookup(centre, table) == model.table_halves(table[index])
        cosine, sine = model.table_halves(table[255 - index])
        assert model.lo_lookup((1 << 46) | centre, table) == (-cosine, sine)


# chirp generator

def closed_form_phases(triggers, start_phase, start_freq, rate):
    phases = []
    since = None
    for trigger in triggers:
        if trigger:
            since = 0
        for lane in range(4):
            if since is None:
                phases.append(0)
            else:
                s = since + lane
                phases.append((start_phase + s * start_freq + s * (s - 1) // 2 * rate) & PHASE_MASK)
        if since is not None:
            since += 4
    return phases


@pytest.mark.parametrize("seed", range(6))
def test_chirp_matches_closed_form(seed):
    generator = random.Random(seed)
    start = [generator.getrandbits(48) for _ in range(3)]
    if seed == 0:
        start = [PHASE_MASK, PHASE_MASK - 5, PHASE_MASK]
    triggers = [generator.random() < 0.01 for _ in range(3000)]
    triggers[0] = seed % 2 == 0
    triggers[1500:1503] = [True, True, True]
    chirp = model.Chirp(*start)
    phases = [phase for trigger in triggers for phase in chirp.step(trigger)]
    assert phases == closed_form_phases(triggers, *start)


def test_chirp_is_zero_before_the_first_trigger():
    chirp = model.Chirp(0x123456789ABC, 0x0F0000000000, 0x000100000000)
    for _ in range(40):
        assert chirp.step(False) == [0, 0, 0, 0]
    assert chirp.step(True)[0] == 0x123456789ABC


# mixer

def test_mixer_products_and_limits():
    assert model.mix(1024, 32767, 0) == (16384, 0, False)
    assert model.mix(1024, 0, 32767) == (0, -16383, False)
    assert model.mix(-1024, 0, 32767) == (0, 16384, False)
    assert model.mix(-2048, 32767, -32767) == (-32767, -32767, False)
    assert model.mix(2047, 32767, 32767) == (32751, -32751, False)
    assert model.mix(-2048, 32768, 0) == (-32768, 0, False)
    assert model.mix(-2048, -32768, 0) == (32767, 0, True)
    assert model.mix(-2048, -32869, 0) == (32767, 0, True)
    assert model.mix(-2048, 0, 32869) == (0, 32767, True)
    assert model.mix(3, 1000, 1000) == (1, -1, False)


# filter, impulse and step

R1_OUTPUTS = {
    3: {10: 63, 11: 64, 12: 0},
    4: {10: 63, 11: 127, 12: 64, 13: 0},
    5: {10: 63, 11: 127, 12: 128, 13: 64, 14: 0},
}


@pytest.mark.parametrize("taps_per_branch", ALL_TAPS)
def test_impulse_at_sample_640(taps_per_branch):
    coefficients = model.ramp_coefficients(taps_per_branch)
    config = Config(0, 0, 0, 14, coefficients)
    words = impulse_words([640], 20)
    outputs = model.run(words, [False] * len(words), config).outputs
    expected = {m: coefficients[n] for m, n in R1_OUTPUTS[taps_per_branch].items()}
    assert {o.index: o.i for o in outputs if o.i} == expected
    assert all(o.q == 0 for o in outputs)


@pytest.mark.parametrize("taps_per_branch", ALL_TAPS)
@pytest.mark.parametrize("frame_offset", [0, 1, 2, 3, 5, 30, 31, 32, 33, 62, 63])
def test_impulse_at_frame_offsets(taps_per_branch, frame_offset):
    coefficients = model.ramp_coefficients(taps_per_branch)
    response = full_response(coefficients)
    position = model.SAMPLES_PER_FRAME * (taps_per_branch + 1) + frame_offset
    frames = 2 * taps_per_branch + 3

    # a quarter-turn start phase moves the impulse onto Q, where a negative sample mixes to +16384
    for start_phase, value in ((None, 1024), (1 << 46, -1024)):
        words = impulse_words([position], frames, value)
        triggers = [False] * len(words)
        if start_phase is not None:
            triggers[0] = True
        config = Config(start_phase or 0, 0, 0, 14, coefficients)
        outputs = model.run(words, triggers, config).outputs
        for output in outputs:
            k = 64 * output.index + 63 - position
            expected = response[k] if 0 <= k < len(response) else 0
            if start_phase is None:
                assert (output.i, output.q) == (expected, 0), output
            else:
                assert (output.i, output.q) == (0, expected), output


@pytest.mark.parametrize("taps_per_branch", ALL_TAPS)
@pytest.mark.parametrize("frame_offset", [0, 1, 3, 17, 63])
def test_step_response(taps_per_branch, frame_offset):
    coefficients = model.ramp_coefficients(taps_per_branch)
    response = full_response(coefficients)
    position = model.SAMPLES_PER_FRAME * taps_per_branch + frame_offset
    frames = 3 * taps_per_branch + 2
    words = impulse_words(range(position, model.SAMPLES_PER_FRAME * frames), frames)
    outputs = model.run(words, [False] * len(words), Config(0, 0, 0, 14, coefficients)).outputs
    seen_partial = False
    for output in outputs:
        last = 64 * output.index + 63 - position
        expected = sum(response[: max(0, min(last + 1, len(response)))])
        assert output.i == model.sat16(expected), output
        seen_partial |= 0 < last < len(response) - 1
    assert seen_partial
    assert outputs[-1].i == model.sat16(sum(response))


# output m as the delay banks and coefficient banks deliver it, one bank access each per cycle
def scheduled_output(samples, coefficients, m, taps_per_branch):
    slots = taps_per_branch + 2
    banks = {}
    for frame in range(m + 1):
        for word in range(32):
            first = samples[64 * frame + 2 * word]
            second = samples[64 * frame + 2 * word + 1]
            banks[(frame % slots, word % 2, word // 2)] = (frame, first, second)

    coefficient_banks = {}
    for p in range(taps_per_branch // 2):
        for c in range(16):
            coefficient_banks[(p, c)] = [coefficients[64 * p + 4 * c + lane] for lane in range(4)]
    if taps_per_branch % 2:
        middle = (taps_per_branch - 1) // 2
        for c in range(16):
            coefficient_banks[(middle, c)] = [coefficients[64 * middle + 2 * c + lane] for lane in range(2)] + [0, 0]

    def read(frame, word, accesses):
        key = (frame % slots, word % 2, word // 2)
        accesses.append(key[:2])
        stored_frame, first, second = banks[key]
        assert stored_frame == frame
        return [first, second]

    acc_i = 0
    acc_q = 0
    for c in range(16):
        accesses = [((m + 1) % slots, 0), ((m + 1) % slots, 1)]
        for p in range(taps_per_branch // 2):
            newer = read(m - p, 31 - 2 * c, accesses)[::-1] + read(m - p, 30 - 2 * c, accesses)[::-1]
            older = read(m - taps_per_branch + 1 + p, 2 * c, accesses) + read(m - taps_per_branch + 1 + p, 2 * c + 1, accesses)
            for lane in range(4):
                h = coefficient_banks[(p, c)][lane]
                acc_i += h * (newer[lane][0] + older[lane][0])
                acc_q += h * (newer[lane][1] + older[lane][1])
        if taps_per_branch % 2:
            middle = m - (taps_per_branch - 1) // 2
            low = read(middle, c, accesses)
            high = read(middle, 31 - c, accesses)[::-1]
            for lane in range(2):
                h = coefficient_banks[((taps_per_branch - 1) // 2, c)][lane]
                acc_i += h * (high[lane][0] + low[lane][0])
                acc_q += h * (high[lane][1] + low[lane][1])
        assert len(accesses) == len(set(accesses)) == 2 * (taps_per_branch + 1)
    return model.signed(acc_i, 40), model.signed(acc_q, 40)


@pytest.mark.parametrize("taps_per_branch", ALL_TAPS)
def test_formula_matches_bank_schedule(taps_per_branch):
    generator = random.Random(taps_per_branch)
    coefficients = model.random_coefficients(taps_per_branch, taps_per_branch)
    frames = taps_per_branch + 6
    samples = [(generator.randint(-32768, 32767), generator.randint(-32768, 32767)) for _ in range(64 * frames)]
    for m in range(taps_per_branch - 1, frames - 1):
        assert model.filter_output(samples, coefficients, m) == scheduled_output(samples, coefficients, m, taps_per_branch)


@pytest.mark.parametrize("taps_per_branch", ALL_TAPS)
def test_accumulator_extremes_fit_40_bits(taps_per_branch):
    frames = taps_per_branch + 1
    count = Sizes(taps_per_branch).coefficients
    low = [(-32768, -32768)] * (64 * frames)
    acc = model.filter_output(low, model.constant_coefficients(taps_per_branch, -32768), frames - 1)
    assert acc == (count * 2 ** 31, count * 2 ** 31)
    high = [(32767, 32767)] * (64 * frames)
    acc = model.filter_output(high, model.constant_coefficients(taps_per_branch, -32768), frames - 1)
    assert acc == (-count * 65534 * 32768,) * 2


# output stage

@pytest.mark.parametrize("acc, shift, expected", [
    (2, 2, (1, False)),
    (-2, 2, (0, False)),
    (-6, 2, (-1, False)),
    (6, 2, (2, False)),
    (-7, 2, (-2, False)),
    (32767, 0, (32767, False)),
    (32768, 0, (32767, True)),
    (-32768, 0, (-32768, False)),
    (-32769, 0, (-32768, True)),
    (65534, 1, (32767, False)),
    (65535, 1, (32767, True)),
    (-65537, 1, (-32768, False)),
    (-65538, 1, (-32768, True)),
    (2 ** 30, 31, (1, False)),
    (-(2 ** 30), 31, (0, False)),
    (-(2 ** 30) - 1, 31, (-1, False)),
    (2 ** 39 - 1, 31, (256, False)),
    (-(2 ** 39), 24, (-32768, False)),
    (-(2 ** 39), 23, (-32768, True)),
])
def test_output_rounding_and_limits(acc, shift, expected):
    assert model.output_stage(acc, shift) == expected


@pytest.mark.parametrize("taps_per_branch", ALL_TAPS)
def test_saturation_and_contrast(taps_per_branch):
    coefficients = model.constant_coefficients(taps_per_branch, 32767)
    frames = taps_per_branch + 4
    config = Config(0, 0, 0, 12, coefficients)

    large = [model.pack_word([1500] * 4)] * (16 * 4) + [model.pack_word([-1500] * 4)] * (16 * (frames - 4))
    outputs = model.run(large, [False] * len(large), config).outputs
    assert outputs[0].i == 32767 and outputs[0].saturated
    assert outputs[-1].i == -32768 and outputs[-1].saturated
    assert all(o.q == 0 for o in outputs)

    generator = random.Random(1)
    small = [model.pack_word([generator.randint(-4, 4) for _ in range(4)]) for _ in range(16 * frames)]
    outputs = model.run(small, [False] * len(small), config).outputs
    assert not any(o.saturated for o in outputs)
    assert any(o.i for o in outputs)

    # one component alone is enough for the flag
    quarter = Config(1 << 46, 0, 0, 12, coefficients)
    triggers = [True] + [False] * (len(large) - 1)
    outputs = model.run(large, triggers, quarter).outputs
    assert all(o.i == 0 for o in outputs)
    assert all(o.saturated == (o.q in (-32768, 32767)) for o in outputs)
    assert outputs[0].saturated and outputs[-1].saturated


# marker

@pytest.mark.parametrize("taps_per_branch", ALL_TAPS)
def test_marker_for_a_trigger_in_every_position(taps_per_branch):
    frames = taps_per_branch + 5
    config = Config(0x100000000000, 0x010000000000, 0x000001000000, 16, model.lowpass_coefficients(taps_per_branch))
    for frame in range(frames):
        for position in range(16):
            triggers = [False] * (16 * frames)
            triggers[16 * frame + position] = True
            outputs = model.run([0] * len(triggers), triggers, config).outputs
            marked = [o.index for o in outputs if o.marker]
            assert marked == [max(frame, taps_per_branch - 1)], (frame, position)


@pytest.mark.parametrize("taps_per_branch", ALL_TAPS)
def test_marker_for_several_triggers(taps_per_branch):
    first = taps_per_branch - 1
    frames = taps_per_branch + 6
    config = Config(0, 0, 0, 16, model.lowpass_coefficients(taps_per_branch))

    def marked(words):
        triggers = [False] * (16 * frames)
        for word in words:
            triggers[word] = True
        return [o.index for o in model.run([0] * len(triggers), triggers, config).outputs if o.marker]

    assert marked(range(16 * taps_per_branch)) == [first]
    assert marked([0, 16 * first + 15]) == [first]
    assert marked([16 * first - 1, 16 * first]) == [first]
    assert marked([16 * first + 15, 16 * first + 16]) == [first, first + 1]
    assert marked([16 * (first + 2) + 7, 16 * (first + 2) + 8]) == [first + 2]
    assert marked(range(16 * (first + 1), 16 * (first + 4))) == [first + 1, first + 2, first + 3]
    assert marked([]) == []


# stream convention

@pytest.mark.parametrize("taps_per_branch", ALL_TAPS)
def test_stream_does_not_depend_on_its_start_frame(taps_per_branch):
    generator = random.Random(taps_per_branch + 10)
    words = [model.pack_word([generator.randint(-2048, 2047) for _ in range(4)]) for _ in range(16 * 12)]
    triggers = [generator.random() < 0.02 for _ in words]
    config = Config(generator.getrandbits(48), generator.getrandbits(48), generator.getrandbits(48), 20,
                    model.random_coefficients(taps_per_branch, 5))
    reference = model.stream(words, triggers, config).outputs
    assert len(reference) == 12
    assert [o.index for o in reference] == list(range(12))
    for lead in (taps_per_branch, taps_per_branch + 3):
        assert model.stream(words, triggers, config, lead_frames=lead).outputs == reference


def test_stream_outputs_see_zero_before_the_stream():
    taps_per_branch = 4
    coefficients = model.ramp_coefficients(taps_per_branch)
    words = impulse_words([0], 6)
    outputs = model.stream(words, [False] * len(words), Config(0, 0, 0, 14, coefficients)).outputs
    response = full_response(coefficients)
    assert [o.i for o in outputs] == [response[63], response[127], response[191], response[255], 0, 0]


# triangle chirp

def step_words(chirp, triggers, triangle):
    words = []
    for trigger, flag in zip(triggers, triangle, strict=True):
        reverses = chirp.reverses(trigger, flag)
        words.append((reverses, chirp.step(trigger, flag)))
    return words


def trigger_words(count, words):
    triggers = [False] * count
    for word in words:
        triggers[word] = True
    return triggers


def triangle_closed_form(triggers, start_phase, start_freq, rate):
    phases = []
    start = None
    count = 0
    for word, trigger in enumerate(triggers):
        if trigger:
            if count % 2:
                peak = (start_freq + 4 * (word - start) * rate) & PHASE_MASK
                slope = -rate
            else:
                peak = start_freq
                slope = rate
            start = word
            count += 1
        for lane in range(4):
            if start is None:
                phases.append(0)
            else:
                s = 4 * (word - start) + lane
                phases.append((start_phase + s * peak + s * (s - 1) // 2 * slope) & PHASE_MASK)
    return phases


# the frequency of each sample, from the lane phases of each word
def sample_frequencies(words):
    frequencies = []
    for lanes in words:
        b = (lanes[1] - lanes[0]) & PHASE_MASK
        c = (lanes[2] - 2 * lanes[1] + lanes[0]) & PHASE_MASK
        frequencies += [(b + j * c) & PHASE_MASK for j in range(4)]
    return frequencies


@pytest.mark.parametrize("seed", range(4))
def test_triangle_clear_is_the_base(seed):
    generator = random.Random(100 + seed)
    start = [generator.getrandbits(48) for _ in range(3)]
    triggers = [generator.random() < 0.05 for _ in range(2000)]
    triggers[700:704] = [True] * 4
    chirp = model.Chirp(*start)
    phases = []
    for trigger in triggers:
        assert not chirp.reverses(trigger, False)
        phases += chirp.step(trigger, False)
        assert not chirp.second_trigger
    assert phases == closed_form_phases(triggers, *start)

    config = Config(*start, 18, model.random_coefficients(3, seed))
    words = [model.pack_word([generator.randint(-2048, 2047) for _ in range(4)]) for _ in range(16 * 8)]
    base = model.run(words, triggers[:len(words)], config)
    assert model.run(words, triggers[:len(words)], config, triangle=False) == base
    assert model.run(words, triggers[:len(words)], config, triangle=[False] * len(words)) == base


def test_first_reversing_trigger_by_hand():
    chirp = model.Chirp(0x100, 0x10, 0x2)
    words = step_words(chirp, trigger_words(10, [0, 3]), [True] * 10)
    assert [reverses for reverses, _ in words] == [False, False, False, True] + [False] * 6
    assert [lanes for _, lanes in words[:5]] == [
        [0x100, 0x110, 0x122, 0x136],
        [0x14C, 0x164, 0x17E, 0x19A],
        [0x1B8, 0x1D8, 0x1FA, 0x21E],
        [0x100, 0x128, 0x14E, 0x172],
        [0x194, 0x1B4, 0x1D2, 0x1EE],
    ]

    # sample-0 frequency of each word: up by 4 R0 a word, then down past zero, wrapping
    chirp = model.Chirp(0x100, 0x10, 0x2)
    frequencies = []
    rates = []
    for word, trigger in enumerate(trigger_words(12, [0, 3])):
        chirp.step(trigger, True)
        frequencies.append(chirp.freq)
        rates.append(chirp.rate)
    assert frequencies == [0x18, 0x20, 0x28, 0x20, 0x18, 0x10, 0x08, 0x00,
                           PHASE_MASK - 7, PHASE_MASK - 15, PHASE_MASK - 23, PHASE_MASK - 31]
    assert rates == [2, 2, 2] + [PHASE_MASK - 1] * 9


def test_triggers_on_consecutive_words_by_hand():
    chirp = model.Chirp(0x1000, 0x100, 0x10)
    words = step_words(chirp, trigger_words(9, [4, 5, 6, 7]), [True] * 9)
    assert [reverses for reverses, _ in words] == [False] * 5 + [True, False, True, False]
    up = [0x1000, 0x1100, 0x1210, 0x1330]
    down = [0x1000, 0x1140, 0x1270, 0x1390]
    assert [lanes for _, lanes in words] == [[0] * 4] * 4 + [up, down, up, down, [0x14A0, 0x15A0, 0x1690, 0x1770]]
    assert (chirp.freq, chirp.rate) == (0x100 - 4 * 0x10, PHASE_MASK - 0xF)


@pytest.mark.parametrize("spacing", [1, 2, 3, 7, 16, 37, 250])
def test_alternating_triggers_at_several_spacings(spacing):
    generator = random.Random(spacing)
    start = [generator.getrandbits(48) for _ in range(3)]
    lead = 5
    count = lead + 6 * spacing + 3
    triggers = trigger_words(count, range(lead, count, spacing))
    chirp = model.Chirp(*start)
    words = step_words(chirp, triggers, [True] * count)
    phases = [phase for _, lanes in words for phase in lanes]
    assert phases == triangle_closed_form(triggers, *start)
    reversing = [word for word, (reverses, _) in enumerate(words) if reverses]
    assert reversing == list(range(lead + spacing, count, 2 * spacing))

    # the down half runs the up half's sample frequencies backwards from one step above its last, and the
    # recursion ends the down half on the start frequency
    frequencies = sample_frequencies([lanes for _, lanes in words])
    samples = 4 * spacing
    up = frequencies[4 * lead:4 * lead + samples]
    down = frequencies[4 * lead + samples:4 * lead + 2 * samples]
    assert up == [(start[1] + s * start[2]) & PHASE_MASK for s in range(samples)]
    assert down == [(start[1] + samples * start[2]) & PHASE_MASK] + up[:0:-1]
    assert frequencies[4 * lead + 2 * samples:4 * lead + 3 * samples] == up
    chirp = model.Chirp(*start)
    for word in range(lead + 2 * spacing):
        chirp.step(triggers[word], True)
    assert chirp.freq == start[1]


def test_triangle_set_mid_run():
    start = (0x0123_4567_89AB, 0x0000_0100_0000, 0x0000_0000_1000)
    triggers = trigger_words(60, [2, 10, 20, 30, 40])

    def reversing(first_set):
        chirp = model.Chirp(*start)
        triangle = [word >= first_set for word in range(60)]
        return [word for word, (reverses, _) in enumerate(step_words(chirp, triggers, triangle)) if reverses]

    assert reversing(8) == [20, 40]
    assert reversing(10) == [20, 40]
    assert reversing(11) == [30]
    assert reversing(41) == []

    chirp = model.Chirp(*start)
    words = step_words(chirp, triggers, [word >= 8 for word in range(60)])
    assert words[20][1][1] - words[20][1][0] == start[1] + 40 * start[2]
    assert (words[20][1][2] - 2 * words[20][1][1] + words[20][1][0]) & PHASE_MASK == -start[2] & PHASE_MASK


def test_triangle_cleared_mid_run():
    start = (0x7000_0000_0000, 0x0010_0000_0000, 0x0000_0100_0000)
    triggers = trigger_words(60, [0, 10, 20, 30, 40, 50])

    def run_with(clear_words):
        chirp = model.Chirp(*start)
        triangle = [word not in clear_words for word in range(60)]
        words = step_words(chirp, triggers, triangle)
        return [word for word, (reverses, _) in enumerate(words) if reverses], words

    assert run_with(set())[0] == [10, 30, 50]
    assert run_with(set(range(25, 35)))[0] == [10, 50]
    assert run_with({30})[0] == [10, 50]
    assert run_with({29})[0] == [10, 40]
    assert run_with({31})[0] == [10, 30, 50]

    # clearing inside a down half leaves it running until the next trigger, which is ordinary
    reversing, words = run_with(set(range(15, 60)))
    assert reversing == [10]
    phases = [phase for _, lanes in words for phase in lanes]
    assert phases[:4 * 20] == triangle_closed_form(triggers[:20], *start)
    assert phases[4 * 20:] == closed_form_phases(triggers, *start)[4 * 20:]


def test_run_falling_restarts_the_count():
    start = (0x1000, 0x100, 0x10)
    chirp = model.Chirp(*start)
    step_words(chirp, trigger_words(6, [1]), [True] * 6)
    assert chirp.second_trigger

    # the first trigger of the next run is ordinary although TRIANGLE stays set
    chirp.stop()
    assert (chirp.phase, chirp.freq, chirp.rate, chirp.second_trigger) == (0, 0, 0, False)
    words = step_words(chirp, trigger_words(8, [3, 5]), [True] * 8)
    assert [word for word, (reverses, _) in enumerate(words) if reverses] == [5]
    assert [lanes for _, lanes in words[:4]] == [[0] * 4] * 3 + [[0x1000, 0x1100, 0x1210, 0x1330]]
    assert words == step_words(model.Chirp(*start), trigger_words(8, [3, 5]), [True] * 8)


def test_reset_returns_to_the_base():
    generator = random.Random(21)
    start = [generator.getrandbits(48) for _ in range(3)]
    triggers = trigger_words(400, range(3, 400, 17))
    chirp = model.Chirp(*start)
    step_words(chirp, triggers[:25], [True] * 25)
    assert not chirp.second_trigger and chirp.rate == -start[2] & PHASE_MASK

    # a reset clears CTRL, so the next run has TRIANGLE clear until it is written
    chirp.stop()
    phases = [phase for _, lanes in step_words(chirp, triggers, [False] * 400) for phase in lanes]
    assert phases == closed_form_phases(triggers, *start)


@pytest.mark.parametrize("taps_per_branch", ALL_TAPS)
def test_triangle_run_outputs(taps_per_branch):
    generator = random.Random(30 + taps_per_branch)
    frames = taps_per_branch + 8
    words = [model.pack_word([generator.randint(-2048, 2047) for _ in range(4)]) for _ in range(16 * frames)]
    config = Config(generator.getrandbits(48), generator.getrandbits(48), generator.getrandbits(48), 18,
                    model.random_coefficients(taps_per_branch, 9))
    second = 16 * (taps_per_branch + 3) + 5
    triggers = trigger_words(len(words), [7, second])
    base = model.run(words, triggers, config)
    triangle = model.run(words, triggers, config, triangle=True)
    assert triangle.phases == triangle_closed_form(triggers, config.start_phase, config.start_freq, config.rate)
    assert triangle.phases[:4 * second] == base.phases[:4 * second]
    assert triangle.phases[4 * second] == base.phases[4 * second]
    assert triangle.phases[4 * second + 1] != base.phases[4 * second + 1]

    # outputs whose window ends before the reversing word are unchanged, and the later ones are not
    reversal_frame = second // 16
    before = [o for o in triangle.outputs if o.index < reversal_frame]
    assert before == [o for o in base.outputs if o.index < reversal_frame]
    assert all(o != b for o, b in zip(triangle.outputs, base.outputs) if o.index >= reversal_frame)

    single = trigger_words(len(words), [7])
    assert model.run(words, single, config, triangle=True) == model.run(words, single, config)

    lead = model.stream(words, triggers, config, triangle=True)
    assert lead.phases == triangle_closed_form(triggers, config.start_phase, config.start_freq, config.rate)


# committed vectors

def test_committed_cases_match_the_model():
    import gen_cases

    differences = gen_cases.compare(gen_cases.CASES_DIRECTORY)
    assert differences == []
