"""Tests of the reference model and of the case files in tests/cases."""

import math
import random
import shutil

import numpy as np
import pytest

import gen_cases as gc
import pmi_model as pm


@pytest.fixture(scope="session")
def fresh(tmp_path_factory):
    """Every case regenerated once into a temporary folder: (folder, {name: Generated})."""
    out = tmp_path_factory.mktemp("cases")
    return out, gc.generate(out, quiet=True)


# Float reference

def column_vector(config, l, m, n, p):
    eps = pm.block_cophases(config, n, p)
    return np.array([np.exp(2j * np.pi * pm.beam_phase(config, l, m, config.element(a)) / 32)
                     * 1j ** eps[config.block(a)] for a in range(config.ports)])


def candidate_matrix(result, columns):
    config = result.config
    winner = result.winner
    return np.array([column_vector(config, *pm.candidate(config, winner, j), winner.p)
                     for j in columns]).T


def float_gram(result):
    ports = result.config.ports
    return np.array([[complex(*result.gram.entry(a, b)) for b in range(ports)]
                     for a in range(ports)])


def rho_value(result):
    return result.rho.mant * 2.0 ** -result.rho.exp


def log_det(result, columns, scale):
    """log2 det(I + scale * W^H G W / P) over the given candidate columns."""
    w = candidate_matrix(result, columns)
    x = scale * w.conj().T @ float_gram(result) @ w / result.config.ports
    return math.log2(np.linalg.det(np.eye(len(columns)) + x).real)


# Report fields and codewords of TS 38.214

def report_fields(w0, w1):
    return dict(rank=w0 >> 8 & 7, overflow=w0 >> 11 & 1, gsh=w0 >> 12 & 15,
                capacity=w0 >> 16 & 0x7FFF, i11=w1 & 31, i12=w1 >> 8 & 7, i13=w1 >> 12 & 3,
                i14=(w1 >> 16 & 3, w1 >> 18 & 3, w1 >> 20 & 3), i2=w1 >> 24 & 3,
                columns=(w1 >> 32 & 15, w1 >> 36 & 15, w1 >> 40 & 15))


def codeword_columns(config, rank, i11, i12, i13, i2):
    """(l, m, n) of every column of the codeword, from the beam pair l, l' = l + k."""
    k = pm.rank_offsets(config, rank)[i13] if rank > 1 else (0, 0)
    l2 = (i11 + 4 * k[0]) % (4 * config.n1)
    m2 = (i12 + 4 * k[1]) % (4 * config.n2) if config.n2 == 2 else 0
    first = (i11, i12, i2)
    plus = (l2, m2, i2)
    minus = (l2, m2, i2 + 2)
    same_minus = (i11, i12, i2 + 2)
    return {1: [first], 2: [first, minus], 3: [first, plus, same_minus],
            4: [first, plus, same_minus, minus]}[rank]


def report_words(folder, name):
    lines = (folder / f"{name}.rpt.hex").read_text().splitlines()[1:]
    words = [int(line, 16) for line in lines]
    return list(zip(words[0::2], words[1::2]))


def check_rebuild(result, w0, w1):
    fields = report_fields(w0, w1)
    config = result.config
    rank = fields["rank"]
    chosen = (0,) + fields["columns"][:rank - 1]
    assert all(c == 0 for c in fields["columns"][rank - 1:])
    assert len(set(chosen)) == rank
    from_candidates = {pm.candidate(config, result.winner, j) for j in chosen}
    from_indices = {(l, m, n % 4) for l, m, n in codeword_columns(
        config, rank, fields["i11"], fields["i12"], fields["i13"], fields["i2"])}
    assert from_candidates == from_indices
    assert fields["i14"] == tuple(result.winner.p) + (0,) * (4 - config.ng)
    assert fields["i2"] < (4 if rank == 1 else 2)


def reported(case):
    return [r for r in case.results if r is not None]


# Arithmetic pieces

def test_twiddle_table_rounds_half_away_from_zero():
    def rounded(value):
        return int(math.copysign(math.floor(abs(value) + 0.5), value))

    for k in range(32):
        assert pm.COS[k] == rounded(512 * math.cos(2 * math.pi * k / 32))
        assert pm.SIN[k] == rounded(512 * math.sin(2 * math.pi * k / 32))


def test_log_capacity_leading_one():
    assert pm.log_capacity(64) == 0
    assert pm.log_capacity(128) == 256
    assert pm.log_capacity(96) == 128
    assert pm.log_capacity((1 << 19) - 1) == 256 * 12 + 255
    for s in range(64, 1 << 19, 997):
        assert 0 <= math.log2(s / 64) - pm.log_capacity(s) / 256 <= 0.0861 + 1 / 256


def test_report_word_layout():
    report = pm.Report(rank=3, capacity=0x7ABC, overflow=True, gsh=15, i11=31, i12=7, i13=3,
                       i14=(3, 2, 1), i2=1, columns=(15, 9, 0))
    w0, w1 = report.words(0x1FF)
    assert w0 == 0xFF | 3 << 8 | 1 << 11 | 15 << 12 | 0x7ABC << 16
    assert report_fields(w0, w1) == dict(rank=3, overflow=1, gsh=15, capacity=0x7ABC, i11=31,
                                         i12=7, i13=3, i14=(3, 2, 1), i2=1, columns=(15, 9, 0))
    assert w0 >> 31 == 0
    assert w1 & ~(0x1F | 7 << 8 | 3 << 12 | 0x3F << 16 | 3 << 24 | 0xFFF << 32) == 0


def test_layer1_and_table_follow_float_quadratic_forms():
    for index, (ng, n1, n2) in enumerate(pm.SUPPORTED):
        rng = random.Random(4000 + index)
        config = pm.Config(ng=ng, n1=n1, n2=n2, s=1, rank_limit=1)
        channel = gc.ray_channel(config, rng, paths=3, spread_db=3, scatter_db=-15)
        result = pm.subband(config.word, 0x001A4000,
                            gc.subband_beats(channel.elements(3000, -30, config.s)))
        ports = config.ports
        normalized = np.array([[complex(*pm.norm_entry(result.normalized, a, b))
                                for b in range(ports)] for a in range(ports)])

        columns = []
        for beta in range(config.beam_count):
            l, m = pm.beam_of_index(config, beta)
            for h in range(4 ** ng):
                n, p = pm.cophase_of_index(config, h)
                columns.append(column_vector(config, l, m, n, p))
        w = np.array(columns).T
        scores = np.einsum("ac,ab,bc->c", w.conj(), normalized, w).real

        # per term: the floors of rot and the twiddles rounded to 1/512
        slack = 1.5 * ports * ports + np.abs(normalized).sum() / 512
        assert scores.max() - slack <= result.winner.score <= scores.max() + 1
        assert abs(scores[result.winner.beta * 4 ** ng + result.winner.h] - result.winner.score) <= slack

        candidates = candidate_matrix(result, range(config.candidates))
        table = candidates.conj().T @ normalized @ candidates
        for (i, j), value in result.table.items():
            assert abs(table[i, j] - complex(*value)) <= slack, (config, i, j)


# Review case O1: rank by capacity

def test_o1_single_path_reports_rank_1(fresh):
    _, generated = fresh
    result = generated["rank1"].results[0]
    assert (result.winner.l, result.winner.m, result.winner.n) == (1, 2, 1)
    assert result.winner.p == (1, 3, 0)
    rho = rho_value(result)

    split = [log_det(result, h.columns, rho / h.rank) for h in result.hypotheses]
    chain = result.hypotheses[3].columns
    single = [log_det(result, chain[:rank], rho) for rank in range(1, 5)]

    # one determinant at one scale never falls as layers are added
    assert all(b >= a for a, b in zip(single, single[1:]))
    assert int(np.argmax(single)) + 1 == 4
    assert int(np.argmax(split)) + 1 == 1
    assert split == pytest.approx([6.03, 5.06, 4.50, 4.11], abs=0.15)

    assert result.report.rank == 1
    assert [h.capacity / 256 for h in result.hypotheses] == pytest.approx(split, abs=0.2)
    for case_result in reported(generated["rank1"]):
        assert case_result.report.rank == 1
        assert case_result.config.rank_limit == 4


# Review case O5: layer 2 off offset 0, rebuild

def test_o5_rank2_layer2_at_beam_5_2(fresh):
    _, generated = fresh
    result = generated["codebook"].results[0]
    assert (result.winner.l, result.winner.m, result.winner.sigma) == (1, 2, 0)
    assert result.hypotheses[1].columns == [0, 5]
    assert pm.candidate(result.config, result.winner, 5) == (5, 2, (result.winner.n + 2) % 4)
    report = result.report
    assert (report.rank, report.i11, report.i12, report.i13) == (2, 1, 2, 1)
    check_rebuild(result, *result.words(0))


def test_o5_rank3_holding_both_moves_i11_to_5(fresh):
    _, generated = fresh
    result = generated["codebook"].results[1]
    assert (result.winner.l, result.winner.m, result.winner.sigma) == (1, 2, 0)
    assert result.hypotheses[1].columns == [0, 5]
    report = result.report
    assert report.rank == 3
    assert set(result.hypotheses[2].columns) == {0, 4, 5}
    assert (report.i11, report.i12, report.i13) == (5, 2, 0)
    check_rebuild(result, *result.words(0))


def test_rebuild_check_rejects_layer1_beam_held(fresh):
    _, generated = fresh
    result = generated["codebook"].results[1]
    w0, w1 = result.words(0)
    held = w1 & ~31 | result.winner.l
    with pytest.raises(AssertionError):
        check_rebuild(result, w0, held)


# Second codebook case: (2, 8, 1) and per-hypothesis masks

def test_rank2_choice_does_not_strand_rank3(fresh):
    _, generated = fresh
    result = generated["codebook"].results[3]
    config = result.config
    assert (config.ng, config.n1, config.n2) == (2, 8, 1)
    assert result.winner.sigma == 0

    layer2 = result.hypotheses[1].columns[1]
    assert layer2 in {pm.col(config, (k, 0), 1) for k in (1, 2, 3)}
    rank3_words = pm.codewords(config, 3, result.winner.sigma).values()
    assert not any({0, layer2} <= columns for columns in rank3_words)

    rank3 = result.hypotheses[2]
    assert len(rank3.columns) == 3 and rank3.mask != 0
    assert result.report.rank == 3
    check_rebuild(result, *result.words(0))


# Review case L1: full-scale samples

def test_full_scale_s14_does_not_wrap(fresh):
    _, generated = fresh
    case = generated["sizes"]
    result = [r for r in reported(case) if r.config.s == 14][0]
    framed = [f for f in case.framed if pm.Config.from_word(f.config_word).s == 14][0]
    samples = [pm.parse_beat(beat & pm.BEAT_DATA_MASK) for beat in framed.beats]
    values = [v for beat in samples for sample in beat for v in sample]
    assert min(abs(v) for v in values) >= 32767 and -32768 in values

    # exact sums without saturation equal what the accumulator holds
    ports = result.config.ports
    for a, b in ((0, 0), (0, 17), (5, 31), (31, 31)):
        exact = sum(pm.cshift(pm.port_product(samples[e * ports + a], samples[e * ports + b]), 7).re
                    for e in range(14))
        assert result.gram.entries[a][b].re == exact
    assert not result.gram.overflow
    assert result.gram.d > 0.99 * 14 * 2 ** 26
    assert result.gram.gsh == 15
    assert result.report.words(0)[0] >> 11 & 1 == 0


def test_accumulator_saturates_instead_of_wrapping():
    beat = gc.encode_beat([(-32768, -32768)] * 4)
    element = [beat, beat]

    legal = pm.accumulate_gram(2, [element] * 14)
    assert legal.entries[0][0] == pm.Cx(14 << 26, 0)
    assert not legal.overflow
    assert legal.gsh == 15

    beyond = pm.accumulate_gram(2, [element] * 40)
    assert beyond.entries[0][0] == pm.Cx(2 ** 31 - 1, 0)
    assert beyond.entries[0][1] == pm.Cx(2 ** 31 - 1, 0)
    assert beyond.overflow


# Every report of every case

def test_every_report_rebuilds_its_chosen_columns(fresh):
    folder, generated = fresh
    checked = 0
    for name, case in generated.items():
        words = report_words(folder, name)
        results = reported(case)
        assert len(words) == len(results)
        for result, (w0, w1) in zip(results, words):
            check_rebuild(result, w0, w1)
            assert report_fields(w0, w1)["rank"] <= result.config.rank_limit
            checked += 1
    assert checked == sum(len(reported(case)) for case in generated.values())


def test_capacity_tracks_log_det_on_random_channels():
    for index, (ng, n1, n2) in enumerate(pm.SUPPORTED):
        for trial in range(2):
            rng = random.Random(3000 + 10 * index + trial)
            config = pm.Config(ng=ng, n1=n1, n2=n2, s=2, rank_limit=4)
            channel = gc.ray_channel(config, rng, paths=rng.randint(1, 4), spread_db=4,
                                     scatter_db=-15)
            amplitude = rng.choice((1000, 4000, 8000))
            rho = gc.rho_word(rng.choice((0.25, 1, 4, 16)), amplitude, config.s)
            beats = gc.subband_beats(channel.elements(amplitude, -30, config.s))
            result = pm.subband(config.word, rho, beats)
            for hyp in result.hypotheses:
                reference = log_det(result, hyp.columns, rho_value(result) / hyp.rank)
                error = hyp.capacity / 256 - reference
                # the leading-one logarithm reads up to 0.086 bit low per layer
                assert -0.1 * hyp.rank - 0.05 <= error <= 0.05, (config, hyp.rank, error)


# What each case is for

def test_case_purposes(fresh):
    _, generated = fresh

    workload = generated["workload"]
    assert [seg.config.word for seg in workload.segments] == [0x04080224]
    assert [len(f.beats) for f in workload.framed] == [256] * 6
    assert sum(r.report.rank == 4 for r in reported(workload)) >= 5

    partial = generated["partial"]
    config = partial.segments[0].config
    assert (config.ng, config.n1, config.n2, config.s, config.rank_limit) == (2, 2, 2, 8, 2)
    assert len(reported(partial)) == 4
    assert {r.report.rank for r in reported(partial)} == {1, 2}

    sizes = generated["sizes"]
    assert [seg.config.s for seg in sizes.segments] == [1, 4, 8, 14]
    assert all((seg.config.ng, seg.config.n1, seg.config.n2) == (4, 2, 2) for seg in sizes.segments)

    configs = generated["configs"]
    layouts = [(seg.config.ng, seg.config.n1, seg.config.n2) for seg in configs.segments]
    assert sorted(layouts) == sorted(pm.SUPPORTED)
    pairs = list(zip(configs.segments, configs.segments[1:]))
    assert all((a.config.ng, a.config.ports) != (b.config.ng, b.config.ports) for a, b in pairs)
    assert sum(a.config.ng != b.config.ng and a.config.ports != b.config.ports
               for a, b in pairs) >= 5
    assert {seg.config.rank_limit for seg in configs.segments} == {1, 2, 3, 4}
    assert {r.report.rank for r in reported(configs)} == {1, 2, 3, 4}

    codebook = generated["codebook"]
    assert any(r.report.rank > 1 and r.report.columns[0] != 1 for r in reported(codebook))
    assert any(r.winner.sigma == 1 and r.report.rank == 2 for r in reported(codebook))

    framing = generated["framing"]
    reasons = [f.reason for f in framing.framed]
    assert reasons.count("early") == 2 and reasons.count("missing") == 1
    assert "incomplete" not in reasons
    missing = [f for f in framing.framed if f.reason == "missing"][0]
    assert len(missing.beats) == 2 * 16
    assert len(reported(framing)) == 4


# Stream framing

def test_framing_drops_through_est_last():
    config = pm.Config(ng=2, n1=2, n2=1, s=1, rank_limit=1).word
    other = pm.Config(ng=2, n1=2, n2=1, s=2, rank_limit=1).word

    def beats(count, last_at):
        return [(1 << 128 if i == last_at else 0) | (i + 1) for i in range(count)]

    stream = [(config, 0, beats(8, 7) + beats(3, 2) + beats(8, None) + beats(8, 7) + beats(8, 7)),
              (other, 0, beats(16, 15))]
    framed = pm.frame_stream(stream)
    assert [(len(f.beats), f.reason) for f in framed] == [
        (8, ""), (3, "early"), (16, "missing"), (8, ""), (16, "")]
    assert pm.Config.from_word(framed[-1].config_word).s == 2

    tail = pm.frame_stream([(config, 0, beats(5, None))])
    assert [(len(f.beats), f.reason) for f in tail] == [(5, "incomplete")]


# Case files

def parse_case(folder, name):
    """Read a case the way the testbench does: segments and expected words."""
    files = {}
    for suffix in ("cfg", "est", "rpt"):
        lines = (folder / f"{name}.{suffix}.hex").read_text().splitlines()
        assert lines[0] == gc.HEADER
        files[suffix] = lines[1:]

    widths = {"cfg": 8, "est": 33, "rpt": 16}
    for suffix, lines in files.items():
        assert all(len(line) == widths[suffix] for line in lines), suffix
    cfg = [int(line, 16) for line in files["cfg"]]
    beats = [int(line, 16) for line in files["est"]]
    words = [int(line, 16) for line in files["rpt"]]

    count = cfg[0]
    assert len(cfg) == 2 + 3 * count
    segments = []
    start = 0
    for index in range(count):
        config_word, rho_word, length = cfg[1 + 3 * index:4 + 3 * index]
        segments.append((config_word, rho_word, beats[start:start + length]))
        start += length
    assert start == len(beats)
    assert cfg[-1] == len(words)
    return segments, words


def test_case_files_parse_and_replay(fresh):
    folder, generated = fresh
    for name, case in generated.items():
        segments, words = parse_case(gc.CASES_DIR, name)
        assert segments == gc.model_segments(case.segments), name
        assert words == case.words, name
    for name in ("framing", "codebook"):
        segments, words = parse_case(gc.CASES_DIR, name)
        assert pm.run_stream(segments) == words


def test_case_files_are_up_to_date(fresh):
    folder, _ = fresh
    assert gc.compare(gc.CASES_DIR, folder) == []


def test_stale_case_file_is_detected(fresh, tmp_path):
    folder, _ = fresh
    for path in folder.glob("*.hex"):
        shutil.copy(path, tmp_path / path.name)
    assert gc.compare(tmp_path, folder) == []

    expected = tmp_path / "workload.rpt.hex"
    lines = expected.read_text().splitlines()
    lines[3] = f"{int(lines[3], 16) ^ 1 << 16:016x}"
    expected.write_text("\n".join(lines) + "\n")
    (tmp_path / "framing.cfg.hex").unlink()
    assert gc.compare(tmp_path, folder) == ["framing.cfg.hex", "workload.rpt.hex"]
