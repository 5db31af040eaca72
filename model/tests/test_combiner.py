import itertools

import raisin_model as model


def test_range_matches_specification():
    values = [
        model.combine(coarse, fine, fine_prev, d, g, c)
        for coarse, fine, fine_prev, d, g, c in itertools.product(
            (0, 31), (-32, 31), (-32, 31), (0, 1), (0, (1 << 18) - 1), (-32768, 32767))
    ]
    # the specification's +104,448 is a bound; 31 is the largest fine code
    assert min(values) == -108544
    assert max(values) == 103423
    assert -(1 << 19) <= min(values) and max(values) < (1 << 19)


def test_unity_gain_and_dither():
    # g = 1.0, c = 0: one fine LSB is 256, the dither moves y by 2048 either way
    assert model.combine(16, 0, 0, 0, 1 << 16, 0) == 2048
    assert model.combine(16, 0, 0, 1, 1 << 16, 0) == -2048
    assert model.combine(17, 1, 0, 1, 1 << 16, 0) == 4096 + 256 - 2048
    assert model.combine(15, -1, 0, 0, 1 << 16, 0) == -4096 - 256 + 2048


def test_shift_rounds_toward_minus_infinity():
    # S = -1 and S = +255 both lose their fraction downward
    assert model.combine(16, -1, 0, 1, 1, 0) == -1 - 2048
    assert model.combine(16, 1, 0, 1, 255, 0) == 0 - 2048
    assert model.combine(16, 1, 0, 1, 256, 0) == 1 - 2048
    assert model.combine(16, -1, 0, 1, 257, 0) == -2 - 2048


def test_coupling_term():
    # c = 0.5 (16384) and fine_prev = 4 take 2 * 16384 * 4 / 256 = 512 off
    assert model.combine(16, 0, 4, 1, 1 << 16, 16384) == -512 - 2048
    assert model.combine(16, 0, -4, 1, 1 << 16, 16384) == 512 - 2048
    assert model.combine(16, 0, -32, 1, 1 << 16, -32768) == -8192 - 2048


def test_word_packing():
    coarse = [0, 31, 16, 5]
    fine = [-32, 31, 0, -1]
    coarse_word, fine_word = model.join_word(coarse, fine)
    assert coarse_word == 0 | 31 << 5 | 16 << 10 | 5 << 15
    assert fine_word == 0x20 | 0x1F << 6 | 0 << 12 | 0x3F << 18
    assert model.split_word(coarse_word, fine_word) == (coarse, fine)


def test_fine_prev_crosses_gaps():
    # lane 0 of the third word must use fine_3 of the first, not of the gap word
    reset = [0] * 4 + [1] * 40
    rows = [(r, 0, 0, 0, 1) for r in reset]
    first = model.join_word([16] * 4, [1, 2, 3, 9])
    gap = model.join_word([16] * 4, [-20] * 4)
    third = model.join_word([16] * 4, [5, 5, 5, 5])
    rows[6] = (1, 1, *first, 1)
    rows[7] = (1, 0, *gap, 1)
    rows[8] = (1, 1, *third, 1)
    captured = []
    original = model.combine

    def spy(coarse, fine, fine_prev, d, g, c):
        captured.append(fine_prev)
        return original(coarse, fine, fine_prev, d, g, c)

    model.combine = spy
    try:
        model.run_adc(rows, [])
    finally:
        model.combine = original
    assert captured == [0, 1, 2, 3, 9, 5, 5, 5]


def test_correlator_terms_by_hand():
    # one word, DELAY 0, so the dither is p[n] of the same edge
    reset = [0] * 4 + [1] * 300
    rows = [(r, 0, 0, 0, 1) for r in reset]
    coarse, fine = [20, 12, 16, 31], [3, -7, 0, 31]
    for cycle in range(6, 6 + 256):
        rows[cycle] = (1, 1, *model.join_word(coarse, fine), 1)
    bank = model.Bank(step=31, dump=255, delay=0, freeze=1)
    result = model.run_adc(rows, [model.Load(0, 1, bank, "test")])
    prbs = model.Prbs()
    gain = coupling = 0
    for n in range(256):
        word = prbs.step()
        for i in range(4):
            d = word >> i & 1
            previous = fine[i - 1] if i else (fine[3] if n else 0)
            y = (coarse[i] - 16) * 4096 + ((65536 * fine[i] - 0) >> 8) - (2 * d - 1) * 2048
            gain += (y >> 4) if d else -(y >> 4)
            coupling += previous * (y >> 4)
    assert result.windows[0][1:] == (gain, coupling)
