import raisin_model as model

PERIOD = (1 << 23) - 1


def reference_bits(count):
    """b[k] = b[k - 23] xor b[k - 18], all ones before the start."""
    bits = [1] * 23
    for _ in range(count):
        bits.append(bits[-23] ^ bits[-18])
    return bits[23:]


def test_first_words_follow_the_polynomial():
    prbs = model.Prbs()
    bits = reference_bits(4 * 200)
    for n in range(200):
        word = prbs.step()
        assert word == sum(bits[4 * n + i] << i for i in range(4))


def test_first_word_from_all_ones():
    # all ones: b = 1 ^ 1 = 0 for the first 18 bits
    assert model.Prbs().step() == 0


def matrix_multiply(a, b):
    """GF(2) 23x23 matrices as lists of row bit masks."""
    result = []
    for row in a:
        value = 0
        for j in range(23):
            if row >> j & 1:
                value ^= b[j]
        result.append(value)
    return result


def matrix_power(matrix, exponent):
    result = [1 << i for i in range(23)]
    while exponent:
        if exponent & 1:
            result = matrix_multiply(result, matrix)
        matrix = matrix_multiply(matrix, matrix)
        exponent >>= 1
    return result


def step_matrix():
    """One bit of the source as a matrix on the state, bit i of row r is s[i] -> s'[r]."""
    rows = [(1 << 22) | (1 << 17)]
    rows += [1 << (r - 1) for r in range(1, 23)]
    return rows


def test_period_is_maximal():
    matrix = step_matrix()
    identity = [1 << i for i in range(23)]
    assert matrix_power(matrix, PERIOD) == identity
    for factor in (47, 178481):
        assert matrix_power(matrix, PERIOD // factor) != identity


def test_step_matrix_matches_source():
    prbs = model.Prbs()
    state = prbs.state
    prbs.step()
    matrix = matrix_power(step_matrix(), 4)
    predicted = 0
    for r, row in enumerate(matrix):
        predicted |= (bin(row & state).count("1") & 1) << r
    assert predicted == prbs.state


def test_dither_port_around_resets():
    reset = [0] * 10 + [1] * 30 + [0] * 10 + [1] * 10
    words = model.dither_words(reset)
    prbs = model.Prbs()
    # release edge 3 is cycle 12, the first word
    assert words[:12] == [0] * 12
    assert words[12:13] == [prbs.step()]
    expected = [prbs.step() for _ in range(13, 41)]
    assert words[13:41] == expected
    # the source still steps at cycle 41, but the port is masked
    assert words[41] == 0
    assert all(word == 0 for word in words[42:52])
    assert words[52] == model.Prbs().step()
