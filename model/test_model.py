"""Checks of the reference model against values worked out by hand from the specification's formulas.

Each test is small: one rounding, clamp, priority or framing rule, with inputs chosen so that the expected value
can be followed on paper.
"""

import pytest

import dre_model as model
import gen_cases
from dre_model import AnalysisBeat, EqualizationBeat


def settings(**overrides):
    configuration = model.Configuration(16)
    for address, value in overrides.items():
        configuration.write(model.config_word(int(address[1:], 16), value))
    return configuration.snapshot()


def curve(starts, slopes, offsets):
    return model.FrameSettings(64, 32, 3, 2, 655, 64881, tuple(starts), tuple(slopes), tuple(offsets))


def flat_frame_beats(width, height, word, stream=0):
    beats_per_line = width // 2
    return [AnalysisBeat(word, tid=stream, start=index == 0, last=index % beats_per_line == beats_per_line - 1)
            for index in range(beats_per_line * height)]


def equ_frame_beats(width, height, word, tid=0):
    beats_per_line = width // 2
    return [EqualizationBeat(word, tid=tid, start=index == 0, last=index % beats_per_line == beats_per_line - 1)
            for index in range(beats_per_line * height)]


def small_frame_config(width=64, height=32):
    return [AnalysisBeat(model.config_word(model.WIDTH_ADDRESS, width), config=True),
            AnalysisBeat(model.config_word(model.HEIGHT_ADDRESS, height), config=True, last=True)]


def trailers(output):
    beats = [beat for beat in output if beat.trailer]
    return [tuple(beat.data for beat in beats[index:index + 4]) for index in range(0, len(beats), 4)]


# rounding at one half

def test_pyramid_rounds_each_stage_half_up():
    assert model.halve_rows([[3, 4], [5, 6]]) == [[5]]
    # a single rounding of the four would give 0
    assert model.halve_rows([[0, 1], [0, 0]]) == [[1]]


def test_recursive_step_rounds_half_up():
    assert model.recursive_step(10, 11, 1) == 11
    assert model.recursive_step(11, 10, 1) == 11
    assert model.recursive_step(0, 2, 2) == 1
    assert model.recursive_step(2, 0, 2) == 2
    assert model.recursive_step(7, 3, 0) == 3


def test_fold_filters_a_bin_above_two_to_the_17():
    frame = settings(r02=2, r03=1, r04=655, r05=65535)
    stream = model.StreamState()
    first = [0] * model.BINS
    first[1] = 1 << 17
    model.fold(stream, [0] * model.BINS, first, frame)
    second = [0] * model.BINS
    second[200] = 2048
    model.fold(stream, [0] * model.BINS, second, frame)
    # 131072 + ((0 - 131072 + 2) >>> 2) and (2048 + 2) >> 2
    assert stream.histogram[1] == 98304
    assert stream.histogram[200] == 512
    # thi = 98814 lies past bin 1, so phi = 200 * 256 + 255 and Phi = 511 + ((51455 - 511 + 1) >>> 1)
    assert stream.phi == 25983


def test_box_filter_rounds_and_clamps_edges():
    # one row of two samples: every neighbour outside the grid repeats an edge sample
    assert model.box_filter([[100, 200]]) == [[140, 160]]
    assert model.box_filter([[0, 1]]) == [[0, 1]]


def test_interpolation_rounds_half_up():
    assert model.interpolate_background([[0, 32]], 16, 0) == 1
    assert model.interpolate_background([[0, 31]], 16, 0) == 0
    assert model.interpolate_background([[100, 200], [300, 400]], 16, 40) == 255


def test_curve_correction_rounds_half_up():
    frame = curve([0], [1], [0])
    assert model.apply_curve(1000, 128, frame) == 1001
    assert model.apply_curve(1000, 127, frame) == 1000
    frame = curve([0], [-1], [0])
    assert model.apply_curve(1000, 128, frame) == 1000
    assert model.apply_curve(1000, 129, frame) == 999


def test_window_rounds_half_up_and_saturates():
    assert model.apply_window(8, 0, 256) == 1
    assert model.apply_window(7, 0, 256) == 0
    assert model.apply_window(65535, 0, 256) == 4095
    assert model.apply_window(1000, 2000, 65535) == 0


def test_percentile_threshold_rounds_half_up():
    # one count in bin 5: the low threshold rounds up to 1 and the high one down to 0
    stream = model.StreamState()
    model.fold(stream, [0] * 5 + [1] + [0] * 250, [0] * 256, settings(x04=32768, x05=32767))
    assert (stream.plo, stream.phi, stream.gain) == (1280, 255, 65535)


# clamps and gain

@pytest.mark.parametrize("register, width", [
    (0, 64), (63, 64), (64, 64), (2047, 1984), (2048, 2048), (2112, 2048), (4095, 2048), (4096, 64)])
def test_width_clamp(register, width):
    assert settings(x00=register).width == width


@pytest.mark.parametrize("register, height", [
    (0, 32), (31, 32), (96, 96), (2048, 2048), (2080, 2048), (4095, 2048), (4096, 32)])
def test_height_clamp(register, height):
    assert settings(x01=register).height == height


def test_interpolation_clamps_at_edges():
    background = [[10, 20], [30, 40]]
    assert model.interpolation_axis(0, 2) == (0, 1, 0)
    assert model.interpolation_axis(47, 2) == (0, 1, 63)
    assert model.interpolation_axis(48, 2) == (1, 1, 0)
    assert model.interpolate_background(background, 63, 63) == 40
    assert model.interpolate_background(background, 0, 0) == 10


def test_curve_saturates_pixel():
    assert model.apply_curve(100, 0, curve([0], [0], [-200])) == 0
    assert model.apply_curve(65000, 0, curve([0], [0], [1000])) == 65535


@pytest.mark.parametrize("span, gain", [(1, 65535), (0, 65535), (-5, 65535), (255, 65535), (256, 65520),
                                        (8192, 2048), (65535, 256)])
def test_window_gain(span, gain):
    assert model.window_gain(1000, 1000 + span) == gain


# curve segment priority

def test_highest_index_wins_with_unsorted_starts():
    starts = [5000, 100, 3000, 2000]
    assert model.select_segment(2500, starts) == 3
    assert model.select_segment(2000, starts) == 3
    assert model.select_segment(100, starts) == 1
    assert model.select_segment(3500, starts) == 3
    assert model.select_segment(1999, starts) == 1
    assert model.select_segment(50, starts) == 0


def test_segment_zero_below_every_start_has_negative_distance():
    frame = curve([5000, 6000, 7000], [256, 0, 0], [0, 0, 0])
    assert model.apply_curve(1000, 4000, frame) == 0
    assert model.apply_curve(1000, 6500, frame) == 1000


# configuration map

def test_unlisted_addresses_and_segments_past_the_last_are_ignored():
    configuration = model.Configuration(16)
    before = configuration.snapshot()
    for address in (0x06, 0x3F, 0x40 + 16, 0x80 + 16, 0xC0 + 16, 0xFF):
        configuration.write(model.config_word(address, 0x1234))
    assert configuration.snapshot() == before
    configuration.write(0xA5040000 | 777)
    assert configuration.snapshot().pct_low == 777


# unlisted writes in the trailer

def analysis_flags(beats, num_segments=31):
    analysis = model.AnalysisPass(num_segments)
    for beat in beats:
        analysis.accept(beat)
    return [slot.flags for slot in analysis.slots]


def config_beat(address, value=0x1234):
    return AnalysisBeat(model.config_word(address, value), config=True, last=True)


@pytest.mark.parametrize("address, ignored", [
    (0x05, False), (0x06, True), (0x3F, True), (0x5E, False), (0x5F, True), (0x9E, False), (0x9F, True),
    (0xDE, False), (0xDF, True), (0xFF, True)])
def test_unlisted_address_flags_the_next_frame(address, ignored):
    beats = small_frame_config() + [config_beat(address)] + flat_frame_beats(64, 32, 0)
    assert analysis_flags(beats) == [model.CFG_IGNORED if ignored else 0]


def test_ignored_flag_covers_one_frame():
    beats = small_frame_config() + [config_beat(0x5F)] + flat_frame_beats(64, 32, 0)
    beats += flat_frame_beats(64, 32, 0, stream=1)
    assert analysis_flags(beats) == [model.CFG_IGNORED, 0]


def test_write_inside_a_frame_or_behind_its_start_flags_the_frame_after():
    first = flat_frame_beats(64, 32, 0)
    inside = first[:1] + [config_beat(0xDF)] + first[1:]
    assert analysis_flags(small_frame_config() + inside + flat_frame_beats(64, 32, 0)) == [0, model.CFG_IGNORED]
    inside = first[:700] + [config_beat(0x06)] + first[700:]
    assert analysis_flags(small_frame_config() + inside + flat_frame_beats(64, 32, 0)) == [0, model.CFG_IGNORED]


def test_write_inside_a_frame_closed_early_flags_the_frame_that_closes_it():
    short = flat_frame_beats(64, 32, 0)[:100]
    beats = small_frame_config() + short[:50] + [config_beat(0xFF)] + short[50:] + flat_frame_beats(64, 32, 0)
    assert analysis_flags(beats) == [model.ANA_SHORT, model.CFG_IGNORED]


def test_address_is_taken_from_bits_23_to_16():
    beats = small_frame_config() + [AnalysisBeat(0x06050000 | 64881, config=True)] + flat_frame_beats(64, 32, 0)
    assert analysis_flags(beats) == [0]


def test_ignored_flag_is_trailer_bit_22():
    ana_beats = small_frame_config() + [config_beat(0x9F)] + flat_frame_beats(64, 32, 0x1000 * 0x10001)
    output = model.run(ana_beats, equ_frame_beats(64, 32, 0), 31)
    assert trailers(output)[0][0] == 1 << 22


# background

@pytest.mark.parametrize("value", [0, 1, 12345, 65535])
def test_flat_grid_stays_flat_through_box_filter(value):
    grid = [[value] * 7 for _ in range(5)]
    assert model.box_filter(model.box_filter(grid)) == grid


def test_flat_frame_gives_flat_background():
    analysis = model.AnalysisPass(16)
    for beat in small_frame_config(128, 96) + flat_frame_beats(128, 96, 0x4321 * 0x10001):
        analysis.accept(beat)
    assert analysis.slots[0].background == [[0x4321] * 4] * 3


def test_short_frame_without_a_complete_band_has_zero_background():
    analysis = model.AnalysisPass(16)
    beats = small_frame_config() + flat_frame_beats(64, 32, 0x5000 * 0x10001)[:100]
    for beat in beats + flat_frame_beats(64, 32, 0):
        analysis.accept(beat)
    slot = analysis.slots[0]
    assert slot.background == [[0, 0]]
    assert slot.flags == model.ANA_SHORT


# folds

def test_first_fold_after_reset_loads_directly():
    stream = model.StreamState(histogram=[0xFFFFFFFF] * 256, plo=9999, phi=12345)
    even = [0] * 256
    odd = [0] * 256
    even[16] = 1024
    odd[128] = 1024
    model.fold(stream, even, odd, settings())
    assert stream.histogram[16] == 1024 and stream.histogram[128] == 1024
    assert sum(stream.histogram) == 2048
    assert (stream.plo, stream.phi, stream.low, stream.gain) == (4096, 33023, 4096, 580)
    assert stream.valid


def test_second_fold_filters():
    stream = model.StreamState()
    even = [0] * 256
    odd = [0] * 256
    even[16] = 1024
    odd[128] = 1024
    model.fold(stream, even, odd, settings())
    even = [0] * 256
    odd = [0] * 256
    even[48] = 1024
    odd[48] = 1024
    model.fold(stream, even, odd, settings(x02=1, x05=32768))
    assert (stream.histogram[16], stream.histogram[48], stream.histogram[128]) == (512, 1024, 512)
    assert (stream.plo, stream.phi, stream.gain) == (4096, 27903, 705)


def test_swapped_percentiles_give_an_empty_window():
    stream = model.StreamState()
    even = [0] * 256
    odd = [0] * 256
    even[16] = 1024
    odd[128] = 1024
    model.fold(stream, even, odd, settings(x04=60000, x05=4000))
    assert (stream.plo, stream.phi, stream.low, stream.gain) == (32768, 4351, 32768, 65535)


def test_window_is_full_range_until_first_fold_and_per_stream():
    analysis = model.AnalysisPass(16)
    beats = small_frame_config()
    beats += flat_frame_beats(64, 32, 0x1000 | (0x8000 << 16), stream=1)
    beats += flat_frame_beats(64, 32, 0x2000 * 0x10001, stream=2)
    beats += flat_frame_beats(64, 32, 0x2000 * 0x10001, stream=1)
    for beat in beats:
        analysis.accept(beat)
    windows = [(slot.low, slot.gain) for slot in analysis.slots]
    assert windows == [(0, 256), (0, 256), (4096, 580)]


# equalization framing and trailer

def run_small(equ_beats, frames=2):
    ana_beats = small_frame_config()
    for stream in range(frames):
        ana_beats += flat_frame_beats(64, 32, 0x1000 * 0x10001, stream=stream)
    return model.run(ana_beats, equ_beats, 16)


def test_trailer_of_a_complete_frame():
    output = run_small(equ_frame_beats(64, 32, 0x1000 * 0x10001), frames=1)
    assert len(output) == 1024 + 4
    assert output[0].start and not output[1].start
    assert output[31].last and not output[30].last
    assert output[0].data == (256 << 12) | 256
    assert trailers(output) == [(0, 0, 0, 256)]
    assert [beat.last for beat in output[-4:]] == [False, False, False, True]


def test_short_frame_and_start_inside_a_line():
    first = equ_frame_beats(64, 32, 0)[:31 * 32]
    second = equ_frame_beats(64, 32, 0, tid=3)
    second[40] = EqualizationBeat(0, tid=3, start=True)
    output = run_small(first + second)
    assert trailers(output) == [
        (model.EQU_SHORT | 0, 0, 0, 256),
        (model.EQU_TID | model.EQU_START | 1, 0, 0, 256),
    ]
    assert output[31 * 32 + 4].start


def test_dropped_beats_are_counted_and_saturate():
    stray = [EqualizationBeat(index) for index in range(300)]
    long_frame = equ_frame_beats(64, 32, 0) + [EqualizationBeat(7)] * 3
    output = run_small(stray + long_frame + equ_frame_beats(64, 32, 0, tid=1))
    assert [words[1] for words in trailers(output)] == [255, 3]


def test_analysis_drops_and_line_flag():
    ana_beats = small_frame_config() + [AnalysisBeat(5)] * 20
    frame = flat_frame_beats(64, 32, 0)
    frame[3] = AnalysisBeat(0, last=True)
    analysis = model.AnalysisPass(16)
    for beat in ana_beats + frame:
        analysis.accept(beat)
    assert analysis.slots[0].ana_dropped == 20
    assert analysis.slots[0].flags == model.ANA_LINE


def test_frame_number_wraps_at_16_bits():
    slot = model.FrameSlot(65537, 0, settings(), 0, 256, [[0, 0]], model.ANA_SHORT, 300, 0)
    words = [beat.data for beat in model.trailer_beats(slot, slot.flags, 2, 0)]
    assert words == [model.ANA_SHORT | 1, (255 << 8) | 2, 0, 256]


# generated cases

def bins_case_folds(monkeypatch, lost_lane=None):
    """Priors of the bins case's filtering folds and the windows of its frames, with bit 17 of the prior
    optionally cleared in every bin of one lane of the histogram SRAM word."""
    priors = []
    fold = model.fold

    def recording_fold(stream, even_counts, odd_counts, frame_settings):
        if stream.valid:
            priors.append(list(stream.histogram))
            if lost_lane is not None:
                stream.histogram = [value & ~(1 << 17) if index & 3 == lost_lane else value
                                    for index, value in enumerate(stream.histogram)]
        fold(stream, even_counts, odd_counts, frame_settings)

    num_segments = gen_cases.rtl_num_segments()
    ana, _ = gen_cases.case_bins(gen_cases.case_rng("bins"), num_segments)
    analysis = model.AnalysisPass(num_segments)
    with monkeypatch.context() as patch:
        patch.setattr(model, "fold", recording_fold)
        for beat in ana.beats:
            analysis.accept(beat)
    return priors, [(slot.low, slot.gain) for slot in analysis.slots]


def test_bins_case_filters_every_lane_past_two_to_the_17(monkeypatch):
    # The fold takes an even and an odd bin per cycle from a histogram word of
    # four bins, so a prior with bit 17 set must reach a filtering fold in all
    # four lanes of the word.
    priors, _ = bins_case_folds(monkeypatch)
    lanes = {index & 3 for histogram in priors for index, value in enumerate(histogram) if value >> 17 & 1}
    assert lanes == {0, 1, 2, 3}


@pytest.mark.parametrize("lane", range(4))
def test_bins_case_shows_a_lost_prior_bit_17_in_the_window(monkeypatch, lane):
    _, windows = bins_case_folds(monkeypatch)
    _, faulty = bins_case_folds(monkeypatch, lost_lane=lane)
    assert faulty != windows


def test_config_case_reaches_empty_windows(monkeypatch):
    # One empty window comes from swapped percentiles and the next from the
    # level filter alone, and the next frame of the stream takes each one.
    folds = []
    fold = model.fold

    def recording_fold(stream, even_counts, odd_counts, frame_settings):
        fold(stream, even_counts, odd_counts, frame_settings)
        folds.append((frame_settings.pct_low > frame_settings.pct_high, stream.phi - stream.plo,
                      stream.low, stream.gain))

    num_segments = gen_cases.rtl_num_segments()
    ana, _ = gen_cases.case_config(gen_cases.case_rng("config"), num_segments)
    analysis = model.AnalysisPass(num_segments)
    with monkeypatch.context() as patch:
        patch.setattr(model, "fold", recording_fold)
        for beat in ana.beats:
            analysis.accept(beat)
    slots = analysis.slots

    shown = []
    for index, (swapped, span, low, gain) in enumerate(folds):
        later = [slot for slot in slots[index + 1:] if slot.stream == slots[index].stream]
        if span <= 0 and later:
            assert gain == 65535 and (later[0].low, later[0].gain) == (low, gain)
            shown.append(swapped)
    assert shown == [True, False]


def case_run(case, name):
    num_segments = gen_cases.rtl_num_segments()
    ana, equ = case(gen_cases.case_rng(name), num_segments)
    return ana, equ, model.run(ana.beats, equ.beats, num_segments)


def test_reset_ignored_case_is_the_reset_case_then_the_ignored_case():
    reset_ana, reset_equ, reset_output = case_run(gen_cases.case_reset, "reset")
    ignored_ana, ignored_equ, ignored_output = case_run(gen_cases.case_ignored, "ignored")
    ana, equ, output = case_run(gen_cases.case_reset_ignored, "reset_ignored")

    assert ana.beats == reset_ana.beats + ignored_ana.beats
    moved = [beat.gate + len(reset_ana.beats) if beat.gate else 0 for beat in ignored_equ.beats]
    assert [beat.gate for beat in equ.beats] == [beat.gate for beat in reset_equ.beats] + moved
    assert [beat.data for beat in equ.beats] == [beat.data for beat in reset_equ.beats + ignored_equ.beats]

    # The reset frames give the reset case's output beat for beat, and the
    # ignored frames keep their flags behind them.
    assert output[:len(reset_output)] == reset_output
    flags = [words[0] & model.CFG_IGNORED for words in trailers(output)]
    assert flags[:6] == [0] * 6
    assert flags[6:] == [words[0] & model.CFG_IGNORED for words in trailers(ignored_output)]
    assert [index for index, flag in enumerate(flags[6:]) if flag] == [1, 3, 4, 6, 8, 10, 11]
