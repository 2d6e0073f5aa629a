"""Checks of the reference model against values worked out by hand from the specification."""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases as cases  # noqa: E402
import iqe_model as model  # noqa: E402


def channel(taps=2):
    return model.ChannelDsp(random.Random(0), taps)


def test_quarter_wave_ends():
    assert model.QUARTER_WAVE[0] == 6
    assert model.QUARTER_WAVE[255] == 2047
    assert all(a <= b for a, b in zip(model.QUARTER_WAVE, model.QUARTER_WAVE[1:]))


def test_angle_quadrants():
    assert model.angle_of(0) == (2047, 6)
    assert model.angle_of(0x4000_0000) == (-6, 2047)
    assert model.angle_of(0x8000_0000) == (-2047, -6)
    assert model.angle_of(0xC000_0000) == (6, -2047)
    assert model.angle_of(0x3FC0_0000) == (6, 2047)


def test_rounding_and_saturation():
    assert model.rnd(3, 1) == 2
    assert model.rnd(-3, 1) == -1
    assert model.rnd(-5, 0) == -5
    assert model.sat(9000, 14) == 8191
    assert model.sat(-9000, 14) == -8192


def test_lfsr_first_words():
    first = model.Lfsr(31, 28)
    assert [first.step() for _ in range(3)] == [0, 0, 112]
    last = model.Lfsr(52, 49)
    assert [last.step() for _ in range(5)] == [0, 0, 0, 0, 14]


def test_lfsr_follows_its_recurrence():
    for length, tap in model.LFSR_SHAPES:
        bits = [1] * length
        lfsr = model.Lfsr(length, tap)
        for _ in range(50):
            word = 0
            for k in range(12):
                bits.append(bits[-length] ^ bits[-tap])
                word |= bits[-1] << k
            assert model.wrap(word, 12) == lfsr.step()


def test_filter_output():
    # hII = (1.0, 0.5): I0 = 201 + 0.5 * 100, I1 = 0.5 * 201 + 1.0 * (-3), rounded up at the tie
    word = cases.word_from_coefficients((0x4000, 0x2000, 0, 0, 0, 0, 0x4000, 0))
    active = model.coefficients(word, 2)
    older = model.pack_pair((0, 0, 100, 7))
    newer = model.pack_pair((201, -5, -3, 9))
    assert channel().filtered(newer, older, active) == (251, -5, 98, 9)


def test_filter_at_three_taps():
    word = cases.identity_word(3)
    active = model.coefficients(word, 3)
    assert active[0] == (16384, 0, 0) and active[3] == (16384, 0, 0)
    pair = model.pack_pair((-2048, 2047, 5, -6))
    assert channel(3).filtered(pair, 0, active) == (-2048, 2047, 5, -6)


def test_rotation():
    quarter = model.angle_of(0x4000_0000) * 2
    assert channel().rotated((1000, 0, 0, 1000), quarter) == (-3, 1000, -1000, -3)
    assert channel().rotated((8191, -8192, 8191, 8191), (2047, 6, 2047, 6)) == (2047, -2048, 2047, 2047)


def test_odd_delay_reads_two_words():
    dsp = channel()
    dsp.history.clear()
    older = model.pack_pair((1, 2, 3, 4))
    newer = model.pack_pair((5, 6, 7, 8))
    dsp.history.extend([(1, older), (0, newer)])
    dsp.delay = dsp.delay_last = 1
    valid, data = dsp.delayed_word()
    assert valid == 1 and model.unpack_pair(data) == (3, 4, 5, 6)
    dsp.delay = dsp.delay_last = 2
    assert dsp.delayed_word() == (1, older)
    dsp.delay = dsp.delay_last = 3
    valid, data = dsp.delayed_word()
    assert valid == 0 and model.unpack_pair(data) == (0, 0, 1, 2)


def test_odd_delay_older_word_follows_previous_delay():
    dsp = channel()
    dsp.history.clear()
    words = [model.pack_pair((k, k, k, k)) for k in range(1, 5)]
    dsp.history.extend([(1, word) for word in words])
    dsp.delay = 1
    dsp.delay_last = 3
    valid, data = dsp.delayed_word()
    assert valid == 1 and model.unpack_pair(data) == (2, 2, 4, 4)


def test_reset_chain_counts():
    chain = model.ResetChain(random.Random(1))
    for _ in range(4):
        chain.step(1)
    states = []
    for _ in range(5):
        chain.step(0)
        states.append((chain.top, chain.channel))
    # raw low sampled at edge e: the top sees it before e + 3, a channel before e + 4
    assert states == [(1, 1), (1, 1), (0, 1), (0, 0), (0, 0)]
    states = []
    for _ in range(6):
        chain.step(1)
        states.append((chain.top, chain.channel))
    # raw high sampled at edge e: the top computes from e + 4, a channel from e + 5
    assert states == [(0, 0), (0, 0), (0, 0), (1, 0), (1, 1), (1, 1)]


def test_latency_and_ring_frames():
    case = cases.Case("probe", 2000, seed=1)
    case.stream([0], cases.POWER_UP_RESET, 2000)
    enable = case.enable(0)
    commit = case.profile(0, 0, cases.identity_word())
    load = cases.write_edge(commit, 0) + 10
    case.strobe(load, 0x01, 0)
    far = case.frame(0x09, cases.DELAY, 0x77)
    case.finish(load + 60).build(cross_check=False)

    assert case.reply(enable) == (0x10, cases.CTRL, 1, 0x01)
    assert case.reply(far) == (0x00, cases.DELAY, 0x77, 0x00)
    first = cases.valid_lines(case, 0)[0]
    assert first == cases.settings_edge(enable, 0) + 15
    assert cases.samples(case, load + 17, 0) == (0, 0, 0, 0)
    source = model.unpack_pair(case.lanes[load][0][1])
    assert cases.close(cases.samples(case, load + 18, 0), source)


def test_generator_phase_step():
    generator = model.Generator(random.Random(2))
    generator.reset()
    generator.settings = (1 << 24, 1, 0, 0)
    for _ in range(8):
        generator.step(False, False, 0, generator.settings)
    _, _, phase0, phase1 = generator.log[-1]
    assert (phase1 - phase0) & 0xFFFFFFFF == 1 << 24
    generator.reset()
    generator.settings = (0, 1, 0, 1)
    generator.step(False, False, 0, generator.settings)
    assert generator.na == 4 and generator.nb == 4


if __name__ == "__main__":
    for name, test in sorted(globals().items()):
        if name.startswith("test_"):
            test()
            print("ok", name)
