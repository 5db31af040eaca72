import numpy as np
import pytest

import design_filters
import raisin_model as model

# figures of the package as designed: stopband floor and ripple ceiling in dB
FIGURES = {
    ("hb1", 23): (101.8, 1e-4),
    ("hb2", 39): (68.5, 4e-3),
    ("hb2", 43): (74.5, 2e-3),
    ("hb2", 47): (79.7, 1e-3),
    ("hb2", 51): (84.7, 6e-4),
    ("hb2", 55): (88.1, 4e-4),
    ("hb2", 59): (90.8, 3e-4),
}


@pytest.fixture(scope="module")
def package():
    return model.read_coefficient_package()


def test_package_has_every_length(package):
    assert set(package) == set(FIGURES)


@pytest.mark.parametrize("key", sorted(FIGURES))
def test_halfband_structure(package, key):
    h = package[key]
    taps = len(h)
    centre = taps // 2
    assert taps == key[1] and taps % 4 == 3
    assert h[centre] == 1 << 16
    assert h == h[::-1]
    for k in range(taps):
        distance = abs(k - centre)
        if distance and distance % 2 == 0:
            assert h[k] == 0
        if distance % 2 == 1:
            assert h[k] != 0
    assert sum(h) - h[centre] == 1 << 16
    assert all(-(1 << 17) <= value < (1 << 17) for value in h)


@pytest.mark.parametrize("key", sorted(FIGURES))
def test_halfband_response(package, key):
    passband = design_filters.HB1_PASSBAND if key[0] == "hb1" else design_filters.HB2_PASSBAND
    ripple, attenuation = design_filters.figures(package[key], passband)
    floor, ceiling = FIGURES[key]
    print(f"{key[0]} {key[1]} taps: ripple {ripple:.2e} dB, stopband {attenuation:.1f} dB")
    assert attenuation >= floor
    assert ripple <= ceiling


def test_halfband_is_complementary(package):
    h = package[("hb2", 47)]
    f = np.linspace(0, 0.5, 101)
    k = np.arange(len(h)) - len(h) // 2
    response = np.cos(2 * np.pi * np.outer(f, k)) @ (np.array(h) / 2**17)
    assert np.allclose(response + response[::-1], 1.0, atol=1e-12)


def test_package_matches_design():
    filters = design_filters.all_designs()
    assert design_filters.package_text(filters) == model.COEFFICIENT_PACKAGE.read_text()


def test_dc_gain_is_128_per_fine_lsb():
    decimator = model.Decimator(47)
    outputs = []
    for _ in range(400):
        out = decimator.push([256 * 20] * 4)
        if out is not None:
            outputs.append(out)
    assert outputs[-1] == 20 * 128
    assert outputs[0] == 0
