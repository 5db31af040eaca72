import pathlib
import shutil
import subprocess
import sys

import pytest

import gen_cases
import raisin_model as model

MODEL = pathlib.Path(gen_cases.__file__).resolve().parent
NAMES = list(gen_cases.SCENARIOS)


def generator(*arguments):
    return subprocess.run([sys.executable, str(MODEL / "gen_cases.py"), *map(str, arguments)],
                          capture_output=True, text=True)


def data_lines(path):
    return [line.split() for line in path.read_text().splitlines() if not line.startswith("#")]


def test_files_on_disk_are_current():
    run = generator("--check")
    print(run.stdout)
    assert run.returncode == 0, run.stderr


def test_check_catches_an_edited_file(tmp_path):
    for suffix in ("stim", "out", "apb", "coef"):
        shutil.copy(gen_cases.CASES / f"registers.{suffix}", tmp_path)
    assert generator("--check", "--output", tmp_path, "registers").returncode == 0
    path = tmp_path / "registers.apb"
    lines = path.read_text().splitlines()
    index = next(i for i, line in enumerate(lines) if " R 00 " in line)
    lines[index] = lines[index].replace("52440100", "52440101")
    path.write_text("\n".join(lines) + "\n")
    run = generator("--check", "--output", tmp_path, "registers")
    assert run.returncode == 1
    assert "registers.apb" in run.stderr


@pytest.mark.parametrize("name", NAMES)
def test_header_and_start(name):
    for suffix in ("stim", "out", "apb", "coef"):
        first = (gen_cases.CASES / f"{name}.{suffix}").read_text().splitlines()[0]
        assert first.startswith("#") and "model/gen_cases.py" in first
    stimulus = data_lines(gen_cases.CASES / f"{name}.stim")
    assert all(row[0] == "0" for row in stimulus[:8])
    events = data_lines(gen_cases.CASES / f"{name}.apb")
    assert events[0][:2] == ["0", "L"]
    assert events[1][1] == "H"
    # presetn starts low and must see three pclk rising edges on both kits
    for kit in model.KITS:
        timeline = model.PclkTimeline(kit)
        release = timeline.fall(timeline.first_fall_after(int(events[1][0])))
        assert timeline.first_rise_after(release) >= 3


def test_cycle_budget():
    lengths = {name: len(data_lines(gen_cases.CASES / f"{name}.stim")) for name in NAMES}
    print(lengths)
    assert sum(lengths.values()) <= 80000
    assert 11000 <= lengths["workload"] <= 13000


@pytest.mark.parametrize("name", NAMES)
def test_transfers_only_when_ready(name):
    stimulus = data_lines(gen_cases.CASES / f"{name}.stim")
    for cycle, _ in data_lines(gen_cases.CASES / f"{name}.out"):
        row = stimulus[int(cycle)]
        assert row[4] == "1"


@pytest.mark.parametrize("name", NAMES)
def test_dither_column_is_the_prbs(name):
    stimulus = data_lines(gen_cases.CASES / f"{name}.stim")
    reset = [int(row[0]) for row in stimulus]
    expected = model.dither_words(reset)
    assert [int(row[5], 16) for row in stimulus] == expected


def test_workload_rate():
    transfers = [int(row[0]) for row in data_lines(gen_cases.CASES / "workload.out")]
    clocks_per_sample = (transfers[-1] - transfers[0]) / (len(transfers) - 1)
    print(f"FIGURE clocks_per_sample {clocks_per_sample:.3f}")
    assert clocks_per_sample <= 4.0


def test_scenarios_reach_their_corners():
    results = {name: gen_cases.SCENARIOS[name]().run() for name in ("backpressure", "fullscale")}
    backpressure = results["backpressure"].adc
    assert backpressure.drops
    reads = [(e.address, x.data) for e, x in zip(results["backpressure"].events,
                                                  results["backpressure"].expectations)
             if x is not None and x.op == "R" and e.address == model.ADDRESS_STATUS]
    assert {data for _, data in reads} == {0, 1}
    outputs = [data for _, data in results["fullscale"].transfers]
    assert 32767 in outputs and -32768 in outputs
