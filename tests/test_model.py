"""Checks of the reference model against floating point, the RTL package and its own rules."""

import json
import math
import re
import shutil
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import cfr_model as model  # noqa: E402

CASES = ["workload", "single128", "corners", "worst", "swap", "framing", "threshold"]


# Transforms against numpy.fft

def transform_error(kind, rbs=None, seed=1):
    """Largest and RMS error of one model transform against numpy.fft with the specified scaling."""
    rng = np.random.default_rng(seed)
    size = model.FFT_SIZE if rbs is None else 12 * rbs
    x = rng.integers(-4096, 4096, size=(size, 2))
    if kind == "ifft":
        x[796:1248] = 0
    exact = x[:, 0] + 1j * x[:, 1]
    if kind in ("dft", "idft"):
        entry = model.SIZE_BY_RBS[rbs]
        y, engine = model.run_user_transform(rbs, x, inverse=kind == "idft", base=7)
        if kind == "dft":
            reference = np.fft.fft(exact) / 2 ** entry.shift
        else:
            reference = np.fft.ifft(exact) * size / 2 ** entry.shift
        stages = entry.stages
    elif kind == "ifft":
        y, engine = model.run_ifft(x)
        reference = np.fft.ifft(exact) * model.FFT_SIZE / 2 ** 5
        stages = 6
    else:
        y, engine = model.run_fft(x)
        reference = np.fft.fft(exact) / 2 ** 6
        stages = 6
    error = np.abs(y[:, 0] + 1j * y[:, 1] - reference)
    return error.max(), np.sqrt(np.mean(error ** 2)), stages, engine.saturations


def within_tolerance(largest, rms, stages):
    # Round half up at every stage leaves a bias that collects at DC and doubles per stage.
    return rms <= 2.5 and largest <= 2 ** (stages - 1) + 8


@pytest.mark.parametrize("rbs", [entry.rbs for entry in model.SIZE_TABLE])
@pytest.mark.parametrize("kind", ["dft", "idft"])
def test_user_transform_matches_numpy(kind, rbs):
    largest, rms, stages, saturations = transform_error(kind, rbs)
    assert saturations == 0
    assert within_tolerance(largest, rms, stages), (largest, rms)


@pytest.mark.parametrize("kind", ["ifft", "fft"])
def test_fft_matches_numpy(kind):
    largest, rms, stages, saturations = transform_error(kind)
    assert saturations == 0
    assert within_tolerance(largest, rms, stages), (largest, rms)


def test_transform_check_fails_on_wrong_constant(monkeypatch):
    monkeypatch.setattr(model, "C3", 13900)
    largest, rms, stages, _ = transform_error("dft", 9)
    assert not within_tolerance(largest, rms, stages)


def test_transform_check_fails_on_wrong_twiddle_sign(monkeypatch):
    monkeypatch.setattr(model, "TWIDDLE_TABLE", model.TWIDDLE_TABLE * np.array([1, -1]))
    largest, rms, stages, _ = transform_error("fft")
    assert not within_tolerance(largest, rms, stages)


# Size table

def test_size_table_has_every_allowed_size():
    table = model.size_table()
    assert len(table) == 38
    assert [entry.rbs for entry in table][:8] == [1, 2, 3, 4, 5, 6, 8, 9]
    first = table[0]
    assert (first.plan, first.stages, first.shift, first.reciprocal, first.level, first.gain) == \
        ((3, 4), 2, 2, 1398101, 75674, 21845)
    largest = model.SIZE_BY_RBS[128]
    assert largest.plan == (3, 4, 4, 4, 4, 2) and largest.stages == 6 and largest.shift == 5
    for entry in table:
        size = entry.size
        assert int(np.prod(entry.plan)) == size
        assert entry.reciprocal == math.floor(2 ** 24 / size + 0.5)
        assert entry.level == math.floor(2 ** (16 + entry.shift) / math.sqrt(size) + 0.5)
        assert entry.gain == math.floor(2 ** (14 + 2 * entry.shift) / size + 0.5)
        assert 2 <= entry.stages <= 6


def test_size_table_matches_package():
    assert model.check_package(ROOT / "rtl" / "cfr_pkg.sv") == []


def test_package_check_fails_on_changed_entry(tmp_path):
    text = (ROOT / "rtl" / "cfr_pkg.sv").read_text()
    changed = text.replace("gain: 17'd21845}", "gain: 17'd21846}", 1)
    assert changed != text
    (tmp_path / "cfr_pkg.sv").write_text(changed)
    assert model.check_package(tmp_path / "cfr_pkg.sv")
    (tmp_path / "empty.sv").write_text("package cfr_pkg;\nendpackage\n")
    assert model.check_package(tmp_path / "empty.sv")


def test_sample_width_comes_from_package():
    assert model.CfrEngine().sample_width == model.package_sample_width()
    assert 14 <= model.package_sample_width() <= 16


# Constellations

def test_qam_corner_values():
    assert model.QAM_SCALE == tuple(round(4096 / math.sqrt(2 * (4 ** b - 1) / 3)) for b in (1, 2, 3, 4))
    unit = model.unit_step(128, 8, 3)
    assert unit == (128 * model.SIZE_BY_RBS[8].level * 314 + (1 << 22)) >> 23
    assert model.qam_point(0x00, 0, 100).tolist() == [-100, -100]
    assert model.qam_point(0x03, 0, 100).tolist() == [100, 100]
    assert model.qam_point(0xFC, 0, 100).tolist() == [-100, -100]
    # 16QAM Gray order on one rail: 00, 01, 11, 10 give -3, -1, +1, +3
    assert [model.qam_levels(code, 1)[1].item() for code in (0, 1, 3, 2)] == [-3, -1, 1, 3]
    assert model.qam_point(0x0A, 1, 7).tolist() == [21, 21]
    assert model.qam_point(0xFF, 3, 10).tolist() == [50, 50]
    assert model.qam_point(0x88, 3, 10).tolist() == [150, 150]
    assert model.qam_point(0x00, 3, 10).tolist() == [-150, -150]
    levels = sorted(model.qam_levels(np.arange(8), 2)[1].tolist())
    assert levels == [-7, -5, -3, -1, 1, 3, 5, 7]
    assert model.allowance(255, 65535) == 65535
    assert model.allowance(24, 256) == 96


# Magnitude limit

def test_rs_table():
    expected = [math.floor(2 ** 20 / math.sqrt(64 + i) + 0.5) for i in range(192)]
    assert model.RS_TABLE.tolist() == expected


def test_magnitude_limit_matches_floating_point():
    rng = np.random.default_rng(3)
    x = rng.integers(-(1 << 18), 1 << 18, size=(20000, 2))
    x[:2000] >>= 12
    limit = rng.integers(0, 65536, size=20000)
    limit[:2000] >>= 10
    y = model.magnitude_limit(x, limit)
    magnitude = np.hypot(x[:, 0], x[:, 1])
    over = magnitude > limit
    assert np.array_equal(y[~over], x[~over])
    result = np.hypot(y[over, 0], y[over, 1])
    ideal = limit[over].astype(float)
    assert np.all(result <= ideal * model.ALLOWANCE_TOLERANCE + 1.0)
    # the gain is floored, so the result may fall short by one gain step of |x|
    assert np.all(result >= ideal * 0.9999 - magnitude[over] / 65536 - 1.0)
    large = ideal > 1024
    assert np.mean(np.abs(result[large] - ideal[large]) / ideal[large]) < 0.004
    direction = np.abs(np.angle((y[over, 0] + 1j * y[over, 1]) / (x[over, 0] + 1j * x[over, 1])))
    assert np.all(direction[ideal > 256] < 0.01)


# Samples limited in a clip pass (CLIPPED of the metal revision)

def clip_count_problems():
    problems = []
    x = np.array([[3, 4], [-3, 4], [0, 0], [1, 0], [5, 0], [-5, 0]])
    for limit, expected in ((5, 0), (4, 4), (1, 4), (0, 5), (model.NO_CLIP, 0)):
        found = model.limited_count(x, limit)
        if found != expected:
            problems.append(f"threshold {limit}: {found} samples limited, expected {expected}")
    _, engine = workload_symbol(8, model.NO_CLIP)
    if engine.clip_counts != [0, 0]:
        problems.append(f"threshold 0xFFFF: {engine.clip_counts} samples limited")
    _, engine = workload_symbol(8, 0)
    nonzero = [int(np.count_nonzero(power)) for power in engine.clip_powers]
    if engine.clip_counts != nonzero:
        problems.append(f"threshold 0: {engine.clip_counts} samples limited, {nonzero} not zero")
    return problems


def test_clip_counts():
    assert clip_count_problems() == []


def test_clip_count_check_fails_on_wrong_comparison(monkeypatch):
    monkeypatch.setattr(model, "limited_count",
                        lambda x, limit: int(np.count_nonzero(model.sample_power(x) >= int(limit) ** 2)))
    assert clip_count_problems()


def test_clip_share_sets_the_share_of_limited_samples():
    entries = model.encode_map(model.workload_users())
    for fraction in (0.10, 0.01):
        threshold = model.clip_for_share(entries, 9, fraction, 14)
        engine = model.CfrEngine(14)
        engine.process_symbol(entries, model.symbol_indices(9, 192), threshold)
        assert abs(engine.clip_counts[0] - fraction * model.FFT_SIZE) <= 0.2 * fraction * model.FFT_SIZE + 2


def test_threshold_case_sets_and_leaves_clipped():
    # The bench's threshold run needs symbols at 0xFFFF without and symbols at a threshold with limited samples
    folder = ROOT / "tests" / "cases" / "threshold"
    _, jobs = read_hex(folder / "jobs.hex")
    _, clipped = read_hex(folder / "clipped.hex")
    clips = [(int(job, 16) >> 32) & 0xFFFF for job in jobs]
    limited = [int(line, 16) != 0 for line in clipped]
    assert limited == [clip != model.NO_CLIP for clip in clips]
    assert limited == [False, True, False, True]


# Swap check

def test_swap_check():
    good = model.encode_map([{"rb0": 3, "rbs": 25, "user": 2, "mod": 1, "evm": 9, "power": 100}])
    users, refusal = model.check_map(good)
    assert refusal == 0 and users[0].rb0 == 3 and users[0].rbs == 25
    assert model.check_map([0] * 256)[1] == model.REFUSE_EMPTY
    odd = model.encode_map([{"rb0": 0, "rbs": 7, "user": 0, "mod": 0, "evm": 0, "power": 1}])
    assert model.check_map(odd)[1] == model.REFUSE_SIZE
    split = model.encode_map([{"rb0": 0, "rbs": 2, "user": 0, "mod": 0, "evm": 0, "power": 1},
                              {"rb0": 2, "rbs": 2, "user": 1, "mod": 0, "evm": 0, "power": 1},
                              {"rb0": 4, "rbs": 2, "user": 0, "mod": 0, "evm": 0, "power": 1}])
    assert model.check_map(split)[1] & model.REFUSE_NOT_CONTIGUOUS
    mixed = list(good)
    mixed[10] = model.encode_entry(2, 2, 9, 100)
    assert model.check_map(mixed)[1] == model.REFUSE_MIXED_SETTINGS
    large = model.encode_map([{"rb0": 0, "rbs": 130, "user": 0, "mod": 0, "evm": 0, "power": 1}])
    assert model.check_map(large)[1] == model.REFUSE_SIZE


# Bank check

def test_bank_check_passes():
    problems, totals = model.bank_check(verbose=False)
    assert problems == []
    assert totals["allocations"] >= 3 * 38


def small_corners():
    corners = model.corner_allocations()
    names = ["128 RBs at RB 0", "radix-5 users", "odd and even K", "16 users of 8 RBs", "45 RBs after 72 RBs"]
    return {name: corners[name] for name in names}


def test_bank_check_fails_on_wrong_group_bit(monkeypatch):
    def lowest_digit_only(plan, base, words):
        words = np.asarray(words, dtype=np.int64)
        address = base + (words >> 1)
        group = (words // plan.word_weights[-1]) % plan.word_radices[-1] & 1
        return 2 * ((address >> 8) & 1) + group, address & 0xFF

    monkeypatch.setattr(model, "region_address", lowest_digit_only)
    problems, _ = model.bank_check(small_corners(), verbose=False)
    assert any("twice in cycle" in problem for problem in problems)


def test_bank_check_fails_on_overlapping_regions(monkeypatch):
    original = model.region_address
    monkeypatch.setattr(model, "region_address", lambda plan, base, words: original(plan, 0, words))
    problems, _ = model.bank_check(small_corners(), verbose=False)
    assert any("written twice" in problem for problem in problems)


def test_bank_check_fails_without_split_reads(monkeypatch):
    monkeypatch.setattr(model, "needs_split", lambda bank: np.zeros(bank.shape[:-1], dtype=bool))
    problems, _ = model.bank_check(small_corners(), verbose=False)
    assert any("twice in cycle" in problem for problem in problems)


def test_bank_check_fails_without_write_bubbles(monkeypatch):
    def no_bubble(self, count, span, write_offsets):
        first = self.next_read + span * np.arange(count, dtype=np.int64)
        self.next_read += span * count
        return first

    monkeypatch.setattr(model.PassLog, "place", no_bubble)
    problems, _ = model.bank_check(small_corners(), verbose=False)
    assert any("3 words in cycle" in problem for problem in problems)


def test_read_of_unwritten_word_fails(monkeypatch):
    one_rb = model.encode_map([{"rb0": 66, "rbs": 1, "user": 0, "mod": 0, "evm": 8, "power": 128}])
    model.schedule(one_rb)
    monkeypatch.setattr(model, "EMPTY_WORDS", None)
    with pytest.raises(model.ModelError, match="not written"):
        model.schedule(one_rb)


def test_cycle_budget_of_one_user_of_128_rbs():
    entries = model.encode_map([{"rb0": 2, "rbs": 128, "user": 0, "mod": 3, "evm": 24, "power": 128}])
    engine = model.schedule(entries)
    reads = {log.name: log.cycles for log in engine.logs}
    assert len(engine.logs) == 72
    assert reads["load"] == 384 and reads["map"] == 798 and reads["clip"] == 512 and reads["de-map"] == 384
    assert sum(reads[f"dft sweep {sweep}"] for sweep in range(1, 7)) == 2432
    assert sum(reads[f"ifft stage {stage}"] for stage in range(1, 7)) == 3072
    assert sum(log.cycles for log in engine.logs) == 33626


# Whole symbols

def workload_symbol(seed, clip, beats=None, engine=None):
    entries = model.encode_map(model.workload_users())
    indices = model.symbol_indices(seed, 192 if beats is None else beats)
    engine = model.CfrEngine(16) if engine is None else engine
    return engine.process_symbol(entries, indices, clip, beats), engine


def test_symbol_without_clipping_matches_floating_point():
    entries = model.encode_map(model.corner_users())
    users, _ = model.check_map(entries)
    beats = model.beats_per_symbol(users)
    indices = model.symbol_indices(4, beats)
    words = model.process_symbol(entries, indices, model.NO_CLIP, sample_width=16)
    samples = model.port_samples(words)
    output = samples[:, 0] + 1j * samples[:, 1]
    reference = model.reference_signal(users, model.ideal_symbols(users, indices, beats))
    error = np.sqrt(np.mean(np.abs(output - reference) ** 2) / np.mean(np.abs(reference) ** 2))
    assert error < 0.004


def test_symbol_does_not_depend_on_history():
    fresh, _ = workload_symbol(5, 9000)
    engine = model.CfrEngine(16)
    other = model.encode_map(model.corner_users())
    engine.process_symbol(other, model.symbol_indices(9, 200), 3000)
    engine.process_symbol(other, model.symbol_indices(8, 200), 3000)
    again, _ = workload_symbol(5, 9000, engine=engine)
    assert np.array_equal(fresh, again)


def test_short_and_long_symbols():
    indices = model.symbol_indices(6, 200)
    entries = model.encode_map(model.workload_users())
    normal = model.process_symbol(entries, indices[:192 * 8], 9000, sample_width=16)
    long = model.process_symbol(entries, indices, 9000, beats=200, sample_width=16)
    assert np.array_equal(normal, long)
    zeroed = indices[:192 * 8].copy()
    zeroed[150 * 8:] = 0
    short = model.process_symbol(entries, indices[:150 * 8], 9000, beats=150, sample_width=16)
    assert np.array_equal(short, model.process_symbol(entries, zeroed, 9000, sample_width=16))


def test_clipping_lowers_the_peak():
    plain, _ = workload_symbol(7, model.NO_CLIP)
    clipped, engine = workload_symbol(7, 7000)
    assert model.papr_db(model.port_samples(clipped) @ [1, 1j]) < model.papr_db(model.port_samples(plain) @ [1, 1j])
    assert model.constraint_excess(engine) <= 0


def test_constraint_check_fails_without_limit(monkeypatch):
    users = [dict(user, evm=2) for user in model.workload_users()]
    entries = model.encode_map(users)
    indices = model.symbol_indices(3, 192)
    engine = model.CfrEngine(16)
    engine.process_symbol(entries, indices, 4000)
    assert model.constraint_excess(engine) <= 0
    monkeypatch.setattr(model, "magnitude_limit", lambda x, limit: np.asarray(x, dtype=np.int64))
    engine = model.CfrEngine(16)
    engine.process_symbol(entries, indices, 4000)
    assert model.constraint_excess(engine) > 0


def test_saturation_is_counted():
    users = [dict(user, power=255) for user in model.workload_users()]
    engine = model.CfrEngine(16)
    corners = np.full_like(model.symbol_indices(2, 192), 0xFF)
    engine.process_symbol(model.encode_map(users), corners, model.NO_CLIP)
    assert engine.saturations > 0
    _, engine = workload_symbol(2, model.NO_CLIP)
    assert engine.saturations == 0


# Vector cases

def read_hex(path):
    lines = Path(path).read_text().splitlines()
    return lines[0], lines[1:]


def stale_files(folder, scratch):
    """Generated files of a case folder that differ from a fresh run of the model."""
    copy = scratch / folder.name
    copy.mkdir()
    shutil.copy(folder / "case.json", copy / "case.json")
    model.generate_case(copy)
    stale = []
    for generated in sorted(copy.iterdir()):
        if generated.name == "case.json":
            continue
        committed = (folder / generated.name).read_text().splitlines()
        fresh = generated.read_text().splitlines()
        expected_header = f"// generated by: python3 model/cfr_model.py case tests/cases/{folder.name}"
        if committed[1:] != fresh[1:] or committed[0] != expected_header:
            stale.append(generated.name)
    return stale


@pytest.mark.parametrize("name", CASES)
def test_case_files_are_current(name, tmp_path):
    assert stale_files(ROOT / "tests" / "cases" / name, tmp_path) == []


def test_case_check_fails_on_changed_vector(tmp_path):
    changed = tmp_path / "changed" / "threshold"
    shutil.copytree(ROOT / "tests" / "cases" / "threshold", changed)
    lines = (changed / "expected.hex").read_text().splitlines()
    lines[100] = f"{int(lines[100], 16) ^ 1:08x}"
    (changed / "expected.hex").write_text("\n".join(lines) + "\n")
    lines = (changed / "clipped.hex").read_text().splitlines()
    lines[2] = f"{int(lines[2], 16) + 1:08x}"
    (changed / "clipped.hex").write_text("\n".join(lines) + "\n")
    assert stale_files(changed, tmp_path) == ["clipped.hex", "expected.hex"]


@pytest.mark.parametrize("name", CASES)
def test_case_file_formats(name):
    folder = ROOT / "tests" / "cases" / name
    description = json.loads((folder / "case.json").read_text())
    header, twiddles = read_hex(folder / "twiddle.hex")
    assert header.startswith("// generated by: ")
    assert len(twiddles) == 512 and all(len(line) == 8 for line in twiddles)
    assert twiddles[0] == "40000000"
    _, maps = read_hex(folder / "maps.hex")
    assert len(maps) == 512 and all(len(line) == 8 for line in maps)
    _, jobs = read_hex(folder / "jobs.hex")
    assert len(jobs) == len(description["symbols"]) and all(len(line) == 16 for line in jobs)
    _, beats = read_hex(folder / "beats.hex")
    assert all(len(line) == 17 and line[0] in "01" for line in beats)
    _, expected = read_hex(folder / "expected.hex")
    assert len(expected) == 2048 * len(jobs)
    _, counts = read_hex(folder / "counts.hex")
    assert [int(value, 16) for value in counts] == [len(jobs), len(beats), len(description.get("maps", description.get("raw_maps", [])))]
    assert sum(line[0] == "1" for line in beats) == len(jobs)
    for job in jobs:
        value = int(job, 16)
        sent, full, flags = (value >> 16) & 0xFF, (value >> 8) & 0xFF, value & 0xFF
        assert flags == int(sent < full) | (int(sent > full) << 1)
    _, clipped = read_hex(folder / "clipped.hex")
    assert len(clipped) == len(jobs) and all(len(line) == 8 for line in clipped)
    assert all((int(line, 16) >> 16) <= model.FFT_SIZE and (int(line, 16) & 0xFFFF) <= model.FFT_SIZE
               for line in clipped)


# Operating point: the generated cases clip, and their records are at the engine's scale

RECORD_LINE = re.compile(r"symbol (\d+): map \d+, clip (\d+), seed \d+, (\d+) beats of (\d+) \((\w+)\), "
                         r"saturation events \d+, samples limited per clip pass ([\d, ]+), "
                         r"PAPR ([\d.]+) dB before and ([\d.]+) dB after, EVM per user ([\d., ]+) %")


def record_problems(name, info):
    """The workload limits samples in every clip pass of every symbol and any other case in one symbol at
    least; a normal symbol at the operating point keeps every user's EVM within 5% and lowers the PAPR."""
    problems, limiting = [], 0
    records = [RECORD_LINE.fullmatch(line) for line in info.splitlines() if re.match(r"symbol \d+: map", line)]
    if not records or not all(records):
        return [f"{name}: a symbol line of the record does not parse"]
    for record in records:
        number, clip, kind = int(record[1]), int(record[2]), record[5]
        counts = [int(value) for value in record[6].split(",")]
        papr_in, papr_out = float(record[7]), float(record[8])
        evm = [float(value) for value in record[9].split(",")]
        limiting += any(counts)
        if name == "workload" and not all(counts):
            problems.append(f"{name} symbol {number}: limited samples per pass {counts}")
        if name in ("threshold", "extremes") or kind != "normal" or clip == model.NO_CLIP:
            continue
        if max(evm) > 5.0:
            problems.append(f"{name} symbol {number}: EVM up to {max(evm):.2f}%")
        if any(counts) and papr_out >= papr_in:
            problems.append(f"{name} symbol {number}: PAPR {papr_in:.2f} dB before and {papr_out:.2f} dB after")
    if not limiting:
        problems.append(f"{name}: no symbol limits a sample")
    return problems


@pytest.mark.parametrize("name", CASES)
def test_case_records_at_operating_point(name):
    folder = ROOT / "tests" / "cases" / name
    assert record_problems(name, (folder / "info.txt").read_text()) == []


def test_record_check_fails_on_release_1_2_record():
    # The workload's symbol 0 as release 1.2 recorded it: thresholds and EVM at the 16-bit scale
    old = ("symbol 0: map 0, clip 9439, seed 11, 192 beats of 192 (normal), saturation events 0, "
           "samples limited per clip pass 0, 0, PAPR 9.23 dB before and 9.24 dB after, "
           "EVM per user 75.03, 75.05 %")
    assert len(record_problems("workload", old)) == 3


def test_record_check_fails_without_clipping(monkeypatch, tmp_path):
    monkeypatch.setattr(model, "OPERATING_LEVEL_DB", 20.0)
    definition = model.case_definitions()["workload"]
    definition["symbols"] = [dict(symbol, clip=model.operating_threshold(
        model.encode_map(definition["maps"][0]), [11], level_db=20.0)) for symbol in definition["symbols"][:1]]
    (tmp_path / "case.json").write_text(json.dumps(definition))
    model.generate_case(tmp_path)
    assert record_problems("workload", (tmp_path / "info.txt").read_text())


def test_operating_threshold_is_the_level_above_the_rms():
    entries = model.encode_map(model.workload_users())
    rms = model.first_ifft_rms(entries, [11, 12, 13], 14)
    assert 1150 < rms < 1350
    assert model.operating_threshold(entries, [11, 12, 13], 14) == round(rms * 10 ** (6.5 / 20))


# Equal power per subcarrier for users of any size (second review, S1)

def subcarrier_power(rbs, power, modulation, seed):
    size = 12 * rbs
    unit = model.unit_step(power, rbs, modulation, 14)
    indices = np.random.default_rng(seed).integers(0, 256, size=size)
    points = model.qam_point(indices, modulation, unit)
    spread, _ = model.run_user_transform(rbs, points, sample_width=14)
    return float(np.mean(spread[:, 0].astype(float) ** 2 + spread[:, 1].astype(float) ** 2))


@pytest.mark.parametrize("modulation", [0, 3])
def test_equal_power_users_get_equal_subcarrier_power(modulation):
    powers = {rbs: np.mean([subcarrier_power(rbs, 128, modulation, seed) for seed in range(8)])
              for rbs in (1, 2, 5, 27, 128)}
    reference = powers[128]
    for rbs, value in powers.items():
        assert abs(10 * math.log10(value / reference)) < 0.5, (rbs, value, reference)


def test_unscaled_level_breaks_equal_power():
    # Without T(n) a 1-RB and a 2-RB user differ by 3 dB or more, as the review case says
    def unscaled(rbs, seed):
        size = 12 * rbs
        indices = np.random.default_rng(seed).integers(0, 256, size=size)
        points = model.qam_point(indices, 0, 1000)
        spread, _ = model.run_user_transform(rbs, points, sample_width=16)
        return float(np.mean(spread[:, 0].astype(float) ** 2 + spread[:, 1].astype(float) ** 2))
    one = np.mean([unscaled(1, seed) for seed in range(8)])
    two = np.mean([unscaled(2, seed) for seed in range(8)])
    assert abs(10 * math.log10(two / one)) >= 2.9
