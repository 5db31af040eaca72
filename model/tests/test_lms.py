import pytest

import raisin_model as model
from frontend import FrontEnd, tone


def test_update_moves_by_the_window_sum():
    bank = model.Bank(step=31, freeze=0)
    big_g, big_k = model.lms_update(model.G_RESET, 0, 5, -7, bank)
    assert big_g == model.G_RESET - 5
    assert big_k == -7
    # truncation keeps g just below one, and c at -1
    assert big_g >> 31 == 65535
    assert big_k >> 31 == -1


def test_update_step_zero_and_clamps():
    bank = model.Bank(step=0)
    big_g, big_k = model.lms_update(model.G_RESET, 0, 3, 2, bank)
    assert (big_g >> 31, big_k >> 31) == (65533, 2)
    assert model.lms_update(model.G_RESET, 0, 1 << 20, 1 << 20, bank) == (0, model.K_MAX)
    assert model.lms_update(model.G_RESET, 0, -(1 << 20), -(1 << 20), bank) == (model.G_MAX, model.K_MIN)


def test_freeze_holds_both():
    bank = model.Bank(step=4, freeze=1)
    assert model.lms_update(12345 << 31, -99 << 31, 1000, 1000, bank) == (12345 << 31, -99 << 31)


def converge(gain, coupling, cycles=24000, shift_at=12000):
    """Run the block on the front end; STEP 5 first, then STEP 7."""
    reset = [0] * 10 + [1] * (cycles - 10)
    dither = model.dither_words(reset)
    words = FrontEnd(gain, coupling).convert(tone(cycles, 0.0, 0.0, noise=1.0, seed=5), dither, 4)
    rows = [(reset[c], 1, *model.join_word(*words[c]), 1) for c in range(cycles)]
    loads = [model.Load(0, 1, model.Bank(step=5, dump=255), "start"),
             model.Load(shift_at, shift_at, model.Bank(step=7, dump=255), "finer step")]
    result = model.run_adc(rows, loads)
    tail = [line for line in result.coefficients if line[0] > cycles - 4000]
    g = sum(line[1] for line in tail) / len(tail) / 65536
    c = sum(line[2] for line in tail) / len(tail) / 32768
    return g, c


@pytest.mark.parametrize("gain, coupling", [(1.04, 0.045), (0.96, -0.04), (1.0, 0.0)])
def test_gain_and_coupling_converge(gain, coupling):
    g, c = converge(gain, coupling)
    print(f"front end gain {gain} coupling {coupling}: "
          f"g error {(g - gain) / gain:+.2e}, c error {c - coupling:+.2e}")
    assert abs(g - gain) / gain < 2e-3
    assert abs(c - coupling) < 4e-3


def test_misaligned_dither_does_not_converge():
    cycles = 8000
    reset = [0] * 10 + [1] * (cycles - 10)
    dither = model.dither_words(reset)
    words = FrontEnd(1.04, 0.0).convert(tone(cycles, 0.0, 0.0, noise=1.0, seed=5), dither, 6)
    rows = [(reset[c], 1, *model.join_word(*words[c]), 1) for c in range(cycles)]
    result = model.run_adc(rows, [model.Load(0, 1, model.Bank(step=5, dump=255), "start")])
    g = result.coefficients[-1][1] / 65536
    assert abs(g - 1.04) > 0.05
