import os

import pytest

import cmb_model as model
import gen_cases

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


def clean_symbols(code, count, seed):
    infos, values = model.modulate([code] * count, model.Rng(seed))
    symbols = [model.Symbol(v, v, n == 0, 0) for n, v in enumerate(values)]
    return infos, symbols


# ENCODER AND DECODER

@pytest.mark.parametrize("code", range(5))
@pytest.mark.parametrize("taps", (1, 2, 3))
def test_round_trip_without_noise(code, taps):
    regs = model.Registers(taps)
    regs.write(0x004, 0)
    regs.write(0x040, 0x800 | code)
    infos, symbols = clean_symbols(code, 480, 3 + code)
    core = model.run_core(symbols, regs)
    assert all(e == (0, 0) for e in core.errors if e is not None)
    decisions = model.traceback(core.words, core.starts)
    assert len(decisions) == 432
    assert [d & 0x7F for d in decisions] == infos[:432]
    assert all(d >> 8 & 15 == 15 for d in decisions)
    assert decisions[0] >> 16 == 1 and not any(d >> 16 for d in decisions[1:])


def test_encoder_matches_trellis():
    encoder = model.Encoder()
    rng = model.Rng(5)
    for _ in range(200):
        before = encoder.state
        info = rng.below(128)
        s, _ = encoder.encode(info)
        p = [br.previous for br in model.TRELLIS[encoder.state]].index(before)
        branch = model.TRELLIS[encoder.state][p]
        assert (branch.subset, branch.z1, branch.z2) == (s, info & 1, info >> 1 & 1)


# SLICERS

@pytest.mark.parametrize("code", range(5))
def test_slicer_at_every_point(code):
    const = model.constellation(code)
    for u in range(1 << (const.bits - 2)):
        for s in range(8):
            point = model.map_point(s, u, const)
            y = model.point_value(point, const)
            metrics = model.branch_metrics(y[0], y[1], const)
            assert metrics.bm[s] == 0
            assert metrics.u[s] == u
            assert metrics.points[s] == point
            assert metrics.rel == 15
            assert model.subset_of(point[0] % 4, point[1] % 4) == s


def test_slicer_quantization():
    const = model.constellation(4)
    assert model.slice_axis(-960, 16, 6)[0] == (0, 0)
    assert model.slice_axis(-960 + 31, 16, 6)[0] == (0, 0)
    assert model.slice_axis(-960 + 32, 16, 6)[0] == (0, 1)
    assert model.slice_axis(-961, 16, 6)[0] == (0, -1)
    assert model.slice_axis(-2048, 16, 6)[0] == (0, -15)
    assert model.slice_axis(2047, 16, 6)[3] == (15, 15)
    assert [a for a, _ in model.slice_axis(0, 16, 6)] == [8, 9, 6, 7]
    metrics = model.branch_metrics(2047, 2047, const)
    assert min(metrics.bm) == 255 and metrics.rel == 0


# ADD-COMPARE-SELECT

def test_modulo_compare():
    assert model.metric_less(4095, 0)
    assert model.metric_less(4000, 100)
    assert not model.metric_less(100, 4000)
    assert not model.metric_less(5, 5)


def test_acs_takes_lowest_index_of_minimum_across_wrap():
    bm = [0] * 8
    for offset in (0, 4000, 4090):
        pm = [(offset + d) & 0xFFF for d in (7, 3, 3, 9, 1, 1, 6, 1)]
        new_pm, dec = model.acs(pm, bm)
        for state in range(8):
            unwrapped = [(pm[br.previous] - offset) & 0xFFF for br in model.TRELLIS[state]]
            assert dec[state] == unwrapped.index(min(unwrapped))
            assert new_pm[state] == (offset + min(unwrapped)) & 0xFFF
        assert model.best_state(pm) == 4


def test_stream_word_ignores_spare_bits():
    for sample in ((0, 0), (-2048, 2047), (-1, 5)):
        word = model.stream_word(sample, True) | 0xF000F000
        assert model.stream_sample(word) == sample
        assert word >> 32 == 1


# FRAME BINDING

def alignment(skew):
    return [[(j in (0, 600), (0, 0), j) for j in range(-300 - shift, 1000 - shift)]
            for shift in (0, skew)]


@pytest.mark.parametrize("skew, expired", ((200, False), (201, True), (-200, False), (-201, False),
                                           (-202, True)))
def test_window(skew, expired):
    branches = alignment(skew)
    _, events, skew_events = model.write_side(
        branches, model.lockstep_order([len(w) for w in branches]))
    assert bool(skew_events) == expired
    assert len(events) == (4 if expired else 2)


def three_frames(branch, skip=None, unmarked=()):
    samples = [(0, 0)] * 2000
    words = [model.branch_words(samples, {0, 600, 1200}, -100, -100, 1500,
                                skip if b == branch else None, unmarked if b == branch else ())
             for b in range(2)]
    fifos, events, skew_events = model.write_side(
        words, model.lockstep_order([len(w) for w in words]))
    paired, slip = model.read_side(fifos, [0] * len(events))
    return paired, slip, skew_events


@pytest.mark.parametrize("branch", (0, 1))
def test_relock_slips_and_the_other_branch_discards(branch):
    paired, slip, skew_events = three_frames(branch, skip=(300, 100))
    assert slip and not skew_events
    lead = [p.tags[branch] - p.tags[1 - branch] for p in paired]
    assert lead == [0] * 300 + [100] * 200 + [0] * 800
    assert [p.tags for p in paired if p.symbol.frame_start] == [(0, 0), (600, 600), (1200, 1200)]


def test_marker_dropped_on_branch_0_expires_on_branch_1():
    paired, slip, skew_events = three_frames(0, unmarked={600})
    assert slip
    assert [b for b, _ in skew_events] == [1]
    assert all(p.tags[0] == p.tags[1] for p in paired)
    assert [p.tags[0] for p in paired if p.symbol.frame_start] == [0, 1200]
    assert len(paired) == 600 + 200


def test_sideband_modes():
    lines = [(0, 1), (3, 2), (1, 3), (2, 4), (2, 5), (0, 6), (2, 7)]
    assert model.bind_profiles(lines) == [1, 2, 3, 3, 4, 6, 6]


# GENERATED CASE

def test_idle_case_regenerates(tmp_path):
    case = [c for c in gen_cases.all_cases() if c.name == "idle"][0]
    gen_cases.generate(case, gen_cases.SPEC_TAPS, str(tmp_path))
    for name in ("branch0", "branch1", "sideband", "config", "expect", "banks", "info"):
        with open(os.path.join(tmp_path, "idle", name + ".hex")) as new:
            with open(os.path.join(CASES, "idle", name + ".hex")) as committed:
                assert new.read() == committed.read(), name


# MARGINAL-DECISION FREEZE

def test_margin_register():
    regs = model.Registers(2)
    assert regs.read(0x008) == 0
    regs.write(0x008, 0x1FF)
    assert regs.read(0x008) == 0xFF
    regs.write(0x00B, 0x12)
    assert regs.read(0x008) == 0x12


@pytest.mark.parametrize("error, threshold, frozen", (
    ((5, -5), 0, False), ((-3008, 3007), 0, False),
    ((21, 0), 20, True), ((0, -21), 20, True), ((20, -20), 20, False),
    ((256, 0), 255, True), ((-255, 255), 255, False), ((-3008, 0), 255, True),
    ((1, 1), 1, False), ((-2, 0), 1, True)))
def test_freeze_rule(error, threshold, frozen):
    assert model.freezes(error, threshold) == frozen


def frames_of(starts, count):
    return [model.Symbol((0, 0), (0, 0), n in starts, 0) for n in range(count)]


def test_threshold_window_edges():
    symbols = frames_of({0, 600, 1200}, 1800)
    thresholds = model.margin_thresholds(symbols, 7, {1: 20, 2: 0})
    assert thresholds[0] == 7 and thresholds[586] == 7
    assert thresholds[587] == 20 and thresholds[595] == 20 and thresholds[1186] == 20
    assert thresholds[1187] == 0 and thresholds[-1] == 0
    own_frame = model.margin_thresholds(symbols, 7, {1: 20, 2: 0}, lead=0)
    assert own_frame[599] == 7 and own_frame[600] == 20


def test_frozen_updates_leave_the_taps():
    _, symbols = clean_symbols(4, 300, 9)
    # branch 1 silent, so y is half the point and every error is large
    symbols = [s._replace(x1=(0, 0)) for s in symbols]
    regs = model.Registers(2)
    regs.write(0x040, 0x904)
    adapted = model.run_core(symbols, regs)
    assert adapted.taps != model.default_taps(2)
    regs = model.Registers(2)
    regs.write(0x040, 0x904)
    regs.write(0x008, 1)
    frozen = model.run_core(symbols, regs)
    assert all(frozen.frozen)
    assert frozen.taps == model.default_taps(2)


def test_zero_threshold_is_the_base():
    case = [c for c in gen_cases.all_cases() if c.name == "resets"][0]
    sim = gen_cases.simulate(case, gen_cases.SPEC_TAPS)
    written = model.run_case(sim.branches, sim.lines, sim.config + [(0x008, 0)], gen_cases.SPEC_TAPS,
                             margins={1: 0, 3: 0})
    assert not any(written.core.frozen)
    assert written.decisions == sim.outcome.decisions
    with open(os.path.join(CASES, "resets", "expect.hex")) as committed:
        lines = [int(line, 16) for line in committed.read().splitlines()[1:-1]]
    assert lines == sim.outcome.decisions


def test_full_threshold_freezes_only_errors_above_255():
    case = [c for c in gen_cases.all_cases() if c.name == "margin_full"][0]
    core = gen_cases.simulate(case, gen_cases.SPEC_TAPS).outcome.core
    large = [e is not None and max(abs(e[0]), abs(e[1])) > 255 for e in core.errors]
    assert any(core.frozen)
    assert core.frozen == large[:len(core.frozen)]


@pytest.mark.parametrize("name", ("margin_window", "margin_swap"))
def test_margin_case_regenerates(tmp_path, name):
    case = [c for c in gen_cases.all_cases() if c.name == name][0]
    gen_cases.generate(case, gen_cases.SPEC_TAPS, str(tmp_path))
    for file in ("branch0", "branch1", "sideband", "config", "expect", "banks", "info", "margin"):
        with open(os.path.join(tmp_path, name, file + ".hex")) as new:
            with open(os.path.join(CASES, name, file + ".hex")) as committed:
                assert new.read() == committed.read(), file
