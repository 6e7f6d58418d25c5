# Reference model tests

import filecmp
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import epd_model as m  # noqa: E402
from epd_model import Engine, ScenarioError  # noqa: E402

P = m.LINE_PERIOD


def blend_mismatches(quantizer):
    """Count the (alpha, over, back) triples where quantizer disagrees with the formula."""
    misses = 0
    for alpha in range(256):
        weight = 255 - alpha
        for over in range(256):
            base = alpha * over + 127
            for back in range(256):
                total = base + weight * back
                if quantizer(alpha, over, back) != (total // 255) >> 6:
                    misses += 1
    return misses


# Compositing

def test_blend_thresholds_match_formula_for_all_values():
    print("checking 16,777,216 blend values")
    assert blend_mismatches(m.quantize) == 0


def test_blend_check_catches_missing_rounding():
    def truncating(alpha, over, back):
        return (alpha * over + (255 - alpha) * back) // 255 >> 6

    assert blend_mismatches(truncating) > 0


def test_blend_end_points():
    for gray in range(256):
        assert m.blend_formula(255, gray, 0) == gray
        assert m.blend_formula(0, 0, gray) == gray


def test_xorshift_first_output():
    words = m.xorshift32(1)
    assert next(words) == 270369
    with pytest.raises(ValueError):
        next(m.xorshift32(0))


# Rectangles

@pytest.mark.parametrize("rects, count", [
    ([(0, 99, 0, 19), (20, 40, 5, 10)], 1),
    ([(0, 99, 0, 19), (100, 199, 0, 19)], 1),
    ([(0, 99, 0, 19), (0, 99, 20, 29)], 1),
    ([(0, 99, 0, 19), (0, 99, 21, 29)], 2),
    ([(0, 99, 0, 19), (50, 149, 10, 29)], 2),
    ([(0, 9, 0, 9), (10, 19, 10, 19)], 1 + 1),
    ([(0, 9, 0, 9), (10, 19, 0, 9), (20, 29, 0, 9)], 1),
    ([(0, 9, 0, 9), (0, 9, 0, 9)], 1),
    ([(0, 9, 0, 9), (10, 19, 0, 9), (0, 9, 10, 19), (10, 19, 10, 19)], 1),
])
def test_merge_cases(rects, count):
    assert len(m.merge_rects(rects)) == count
    assert m.merge_counts(rects) == {count}


def test_merge_count_of_rects_scenario():
    boxes = [
        (0, 99, 0, 19), (100, 199, 0, 19), (20, 40, 5, 10), (150, 250, 10, 30),
        (300, 399, 0, 9), (300, 399, 10, 15), (350, 511, 200, 299), (0, 49, 280, 299),
        (0, 49, 250, 279), (60, 70, 100, 110), (60, 70, 100, 110), (200, 220, 120, 180),
        (210, 260, 150, 160), (98, 102, 40, 60), (399, 399, 299, 299), (120, 130, 299, 320),
    ]
    registers = [(x0 | x1 << 16, y0 | y1 << 16) for x0, x1, y0, y1 in boxes]
    clipped, count = m.snapshot_rects(registers, 0xFFFF)
    assert count == 10
    assert (350, 399, 200, 299) in clipped


def test_count_left_open_for_empty_and_clipped_merges():
    empty = [(10 | 5 << 16, 0 | 10 << 16)] + [None] * 15
    clipped, count = m.snapshot_rects(empty, 1)
    assert clipped == [] and count is None

    # Equal spans only after clipping: the interface does not fix the count.
    edge = [(300 | 399 << 16, 0 | 9 << 16), (300 | 450 << 16, 10 | 19 << 16)] + [None] * 14
    assert m.snapshot_rects(edge, 3)[1] is None


def test_unprogrammed_rectangle_is_refused():
    with pytest.raises(ScenarioError):
        m.snapshot_rects([None] * 16, 1)


def test_row_mask_is_or_of_rectangles():
    masks = m.row_masks([(0, 9, 0, 4), (5, 19, 3, 6)])
    assert masks[0] == (1 << 10) - 1
    assert masks[3] == (1 << 20) - 1
    assert masks[6] == ((1 << 20) - 1) ^ ((1 << 5) - 1)
    assert masks[7] == 0
    covered = sum(bin(mask).count("1") for mask in masks)
    assert covered == 10 * 5 + 15 * 4 - 5 * 2


# Engine helpers

def engine_with_update(length=3, force=0, rect=(0, 9, 0, 0), targets=3, shown=0):
    engine = Engine()
    engine.reset("BOTH", 16, False)
    entries = [0x55555555 * (phase + 1) & 0xFFFFFFFF for phase in range(15)]
    for phase, entry in enumerate(entries):
        assert engine.apb_write(m.WAVE_BASE + 4 * (16 + phase), entry) == "ok"
    for row in range(m.HEIGHT):
        engine.targets[row] = [targets] * m.WIDTH
        engine.phases[row] = [0] * m.WIDTH
        engine.displayed[row] = [shown] * m.WIDTH
    x0, x1, y0, y1 = rect
    engine.apb_write(m.RECT_BASE, x0 | x1 << 16)
    engine.apb_write(m.RECT_BASE + 4, y0 | y1 << 16)
    engine.apb_write(m.RECT_EN, 1)
    engine.apb_write(m.CTRL, force << 1 | 1 << 4 | length << 8)
    assert engine.apb_write(m.CMD, m.CMD_START) == "ok"
    engine.mark()
    engine.frame(engine.strobe_time(m.PREPARE_CYCLES + m.APB_CLK_MAX_CYCLES))
    return engine, entries


def run_frame(engine, gaps=None):
    """Send one frame of line strobes and return the first slice's first group per row."""
    codes = []
    for row in range(m.HEIGHT):
        gap = P if gaps is None else gaps.get(row, P)
        groups = engine.line(engine.strobe_time(gap))
        codes.append(None if groups is None else groups[0][0])
    return codes


# Strobe classification

def test_on_time_strobes_read_every_row():
    engine, _ = engine_with_update()
    codes = run_frame(engine)
    assert None not in codes
    assert engine.overruns == 0 and engine.frame_errors == 0


def test_early_line_strobe_is_an_overrun():
    engine, _ = engine_with_update()
    codes = run_frame(engine, {5: P - 1, 6: P})
    assert codes[5] is None and codes[6] is not None
    assert engine.overruns == 1
    assert engine.irq_status & m.IRQ_OVERRUN


def test_line_strobe_after_row_299_is_a_frame_error():
    engine, _ = engine_with_update()
    run_frame(engine)
    assert engine.line(engine.strobe_time(P)) is None
    assert engine.line(engine.strobe_time(P - 5)) is None
    assert engine.frame_errors == 2 and engine.overruns == 0


def test_early_and_short_frame_strobes_are_frame_errors():
    engine, _ = engine_with_update()
    run_frame(engine)
    engine.frame(engine.strobe_time(P - 1))
    assert engine.frame_errors == 1
    for _ in range(10):
        engine.line(engine.strobe_time(P))
    engine.frame(engine.strobe_time(P))
    assert engine.frame_errors == 2
    assert engine.row_count == 0


def test_line_and_frame_in_one_cycle():
    engine, _ = engine_with_update()
    codes = run_frame(engine)
    assert codes[-1] is not None
    engine.frame(engine.strobe_time(0))
    assert engine.frame_errors == 1


def test_counts_wrap_at_256():
    engine, _ = engine_with_update()
    engine.line(engine.strobe_time(P))
    for _ in range(270):
        engine.line(engine.strobe_time(P // 2))
    engine.wait(m.SETTLE_CYCLES)
    assert engine.apb_read(m.COUNTS)[1] == 270 % 256


def test_strobes_outside_an_update_count_nothing():
    engine = Engine()
    engine.reset("BOTH", 16, False)
    engine.mark()
    for _ in range(5):
        assert engine.line(engine.strobe_time(1)) is None
    engine.frame(engine.strobe_time(1))
    assert engine.overruns == 0 and engine.frame_errors == 0


def test_frame_strobe_inside_preparation_is_refused():
    engine = Engine()
    engine.reset("BOTH", 16, False)
    engine.apb_write(m.RECT_EN, 0)
    engine.apb_write(m.CTRL, 1 << 8)
    engine.apb_write(m.CMD, m.CMD_START)
    engine.mark()
    with pytest.raises(ScenarioError):
        engine.frame(engine.strobe_time(100))


def test_passed_strobe_is_refused():
    engine = Engine()
    engine.mark()
    engine.wait(50)
    with pytest.raises(ScenarioError):
        engine.strobe_time(40)


# Phase machine

def test_phases_codes_and_displayed_gray():
    engine, entries = engine_with_update(length=3)
    for phase in range(1, 4):
        code = run_frame(engine)[0]
        expected = m.drive_code(entries[phase - 1], 0, 3)
        assert code == sum(expected << (2 * j) for j in range(10))
        assert engine.displayed[0][0] == (3 if phase == 3 else 0)
        assert not engine.frame(engine.strobe_time(P))
    assert engine.phases[0][:10] == [0] * 10
    assert run_frame(engine)[0] == 0
    assert engine.frame(engine.strobe_time(P))
    assert engine.update is None and engine.irq_status & m.IRQ_DONE


def test_pixels_at_target_are_not_armed_without_force():
    engine, _ = engine_with_update(targets=2, shown=2)
    assert run_frame(engine)[0] == 0
    assert engine.frame(engine.strobe_time(P))


def test_force_arms_pixels_at_target():
    engine, entries = engine_with_update(length=1, force=1, targets=2, shown=2)
    code = run_frame(engine)[0]
    assert code == sum(m.drive_code(entries[0], 2, 2) << (2 * j) for j in range(10))


def test_mask_limits_arming():
    engine, _ = engine_with_update(length=1, rect=(3, 4, 0, 0))
    groups = engine.line(engine.strobe_time(P))
    assert groups[0][0] & 0b1111000000 and not groups[0][0] & ~0b1111000000
    assert groups[0][1:] == [0] * 9


def test_row_skipped_in_arm_frame_is_armed_later():
    engine, _ = engine_with_update(length=2, rect=(0, 9, 0, 1))
    codes = run_frame(engine, {1: P - 1, 2: P + 1})
    assert codes[1] is None
    engine.frame(engine.strobe_time(P))
    assert 1 not in engine.update.armed_rows
    engine.line(engine.strobe_time(P))
    groups = engine.line(engine.strobe_time(P))
    assert engine.phases[1][0] == 2 and engine.displayed[0][0] == 3
    assert groups[0][0] != 0


def test_unknown_gray_in_a_driven_pixel_is_refused():
    engine, _ = engine_with_update()
    engine.displayed[0][0] = None
    with pytest.raises(ScenarioError):
        engine.line(engine.strobe_time(P))


# Registers and refusals

def test_register_reset_values():
    engine = Engine()
    engine.reset("BOTH", 16, False)
    engine.wait(m.SETTLE_CYCLES)
    for addr, value in ((m.CTRL, 0), (m.STATUS, 0), (m.IRQ_STATUS, 0), (m.COUNTS, 0),
                        (m.LOAD, 299 << 16), (m.RECT_EN, 0), (m.CMD, 0)):
        assert engine.apb_read(addr)[:2] == ("ok", value)
    assert engine.apb_read(m.RECT_BASE)[2] == 0
    assert engine.apb_read(0x020)[0] == "err"
    assert engine.apb_write(m.STATUS, 1) == "err"


def test_command_refusals():
    engine = Engine()
    engine.reset("BOTH", 16, False)
    for bits in (0, 3, 5, 6, 7, 8):
        assert engine.apb_write(m.CMD, bits) == "err"
    assert engine.apb_write(m.CMD, m.CMD_START) == "err"
    assert engine.apb_write(m.CMD, m.CMD_LOAD) == "ok"
    assert engine.apb_write(m.CMD, m.CMD_FILL) == "err"
    assert engine.apb_write(m.CMD, m.CMD_LOAD) == "ok"
    assert engine.load_open


def test_requests_during_fill():
    engine = Engine()
    engine.reset("BOTH", 16, False)
    assert engine.apb_write(m.CMD, m.CMD_FILL) == "ok"
    assert engine.apb_read(m.WAVE_BASE)[0] == "err"
    assert engine.apb_write(m.CMD, m.CMD_LOAD) == "err"
    engine.wait(m.FILL_MAX_CYCLES + m.SETTLE_CYCLES + m.APB_CLK_MAX_CYCLES)
    assert engine.apb_read(m.STATUS)[1] == 0
    assert engine.apb_read(m.IRQ_STATUS)[1] == m.IRQ_FILL
    assert engine.displayed[0][0] == 0


def test_request_near_fill_end_is_refused():
    engine = Engine()
    engine.reset("BOTH", 16, False)
    engine.apb_write(m.CMD, m.CMD_FILL)
    engine.wait(1000)
    with pytest.raises(ScenarioError):
        engine.apb_write(m.CMD, m.CMD_LOAD)


def test_load_and_stream_error():
    engine = Engine()
    engine.reset("BOTH", 16, False)
    engine.apb_write(m.LOAD, 7 | 7 << 16)
    engine.apb_write(m.CMD, m.CMD_LOAD)
    for n in range(100):
        engine.host_word(0, int(n in (3, 99)), 0xC0C0C0C0)
    assert not engine.load_open
    assert engine.irq_status & m.IRQ_STREAM
    assert engine.targets[7] == [3] * m.WIDTH
    assert engine.phases[7] == [0] * m.WIDTH
    with pytest.raises(ScenarioError):
        engine.host_word(0, 0, 0)


def test_stale_overlay_of_same_parity():
    engine = Engine()
    engine.reset("BOTH", 16, False)
    engine.apb_write(m.CTRL, 1)
    engine.apb_write(m.LOAD, 2 | 3 << 16)
    engine.apb_write(m.CMD, m.CMD_LOAD)
    for row in (2, 3):
        for n in range(200):
            engine.host_word(1, int(n == 199), 0x0000FFFF if row == 2 else 0xFF00FF00)
        for n in range(100):
            engine.host_word(0, int(n == 99), 0x80808080)
    assert engine.targets[2][:2] == [3, 2]
    assert engine.targets[3][:2] == [0, 0]

    engine.apb_write(m.LOAD, 4 | 5 << 16)
    engine.apb_write(m.CMD, m.CMD_LOAD)
    for _ in (4, 5):
        for n in range(100):
            engine.host_word(0, int(n == 99), 0x40404040)
    assert engine.targets[4][:2] == [3, 1]
    assert engine.targets[5][:2] == [0, 0]


def test_clk_reset_during_update_forgets_display():
    engine, _ = engine_with_update()
    run_frame(engine)
    engine.wait(m.ROW_DRAIN_CYCLES)
    engine.reset("CLK", 16, False)
    assert engine.update is None and engine.displayed[0][0] is None
    assert engine.wave[16] is not None


def test_apb_reset_keeps_update_running():
    engine, _ = engine_with_update()
    run_frame(engine)
    engine.wait(m.SETTLE_CYCLES)
    engine.reset("APB", 16, True)
    assert engine.update is not None and engine.ctrl == 0
    assert engine.apb_read(m.WAVE_BASE)[0] == "err"


# Vectors

def test_committed_vectors_match_generator(tmp_path):
    print("regenerating the vector files")
    result = subprocess.run([sys.executable, str(ROOT / "model" / "gen_vectors.py"),
                             "--out", str(tmp_path)], capture_output=True, text=True)
    print(result.stdout)
    assert result.returncode == 0, result.stdout + result.stderr
    committed = ROOT / "tests" / "cases"
    names = sorted(path.name for path in tmp_path.glob("*.vec"))
    assert names == sorted(path.name for path in committed.glob("*.vec"))
    match, mismatch, errors = filecmp.cmpfiles(tmp_path, committed, names, shallow=False)
    assert not mismatch and not errors


def test_vector_files_start_with_generator_line():
    paths = sorted((ROOT / "tests" / "cases").glob("*.vec"))
    print(f"checking the first line of {len(paths)} vector files")
    assert paths
    for path in paths:
        with path.open() as handle:
            assert handle.readline().rstrip() == "# Generated by model/gen_vectors.py; do not edit."
