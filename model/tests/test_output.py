import raisin_model as model


def test_ties_round_up():
    half = 1 << 19
    assert model.round_output(half) == 1
    assert model.round_output(-half) == 0
    assert model.round_output(3 * half) == 2
    assert model.round_output(-3 * half) == -1
    assert model.round_output(half - 1) == 0
    assert model.round_output(-half - 1) == -1


def test_saturation():
    lsb = 1 << 20
    assert model.round_output(32767 * lsb) == 32767
    assert model.round_output(32767 * lsb + (lsb >> 1) - 1) == 32767
    assert model.round_output(32767 * lsb + (lsb >> 1)) == 32767
    assert model.round_output(1 << 40) == 32767
    assert model.round_output(-32768 * lsb) == -32768
    assert model.round_output(-32768 * lsb - (lsb >> 1)) == -32768
    assert model.round_output(-32768 * lsb - (lsb >> 1) - 1) == -32768
    assert model.round_output(-(1 << 41)) == -32768


def constant_run(ready):
    """A steady stream of valid words with a ddc_ready pattern; returns the run."""
    cycles = len(ready)
    reset = [0] * 4 + [1] * (cycles - 4)
    word = model.join_word([16, 17, 15, 16], [3, -3, 7, 0])
    rows = [(reset[c], 1, *word, ready[c]) for c in range(cycles)]
    return model.run_adc(rows, [])


def test_latency_and_rate():
    result = constant_run([1] * 400)
    # the first word is at cycle 6; out[0] is completed by word 3 and loaded 26 edges later
    assert result.arrivals[0] == 6 + 3 + 26
    assert result.transfers[0][0] == 6 + 3 + 26 + 1
    spacing = {b[0] - a[0] for a, b in zip(result.transfers, result.transfers[1:])}
    assert spacing == {4}


def test_buffer_full_with_and_without_transfer():
    arrivals = constant_run([1] * 400).arrivals
    a1, a2, a3, a4 = arrivals[10:14]
    ready = [1] * 400
    for cycle in range(a1 - 1, a4 + 1):
        ready[cycle] = 0
    ready[a3] = 1
    result = constant_run(ready)
    # a3 meets a full buffer and a transfer at the same edge, a4 meets it without
    assert result.drops == [a4]
    cycles = [cycle for cycle, _ in result.transfers]
    assert a3 in cycles
    assert result.transfers[cycles.index(a3) + 1][0] == a4 + 1


def test_samples_leave_in_order():
    reference = constant_run([1] * 600).transfers
    ready = [1 if (c // 5) % 3 else 0 for c in range(600)]
    result = constant_run(ready)
    kept = [data for _, data in result.transfers]
    assert not result.drops
    assert kept == [data for _, data in reference][: len(kept)]
