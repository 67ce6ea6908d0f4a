"""Checks of the reference model against hand-computed values."""

import contextlib
import filecmp
import io
import os
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))
sys.path.insert(0, HERE)

import psi_model as m  # noqa: E402

UNIT = 4096


def diagonal(value=UNIT):
    return [value, 0, 0, 0, value, 0, 0, 0, value]


def configured(coef, leak, length):
    imager = m.Imager()
    for address, word in enumerate(coef):
        imager.write(address, word & 0xFFFF)
    imager.write(m.ADDRESS_LEAK, leak)
    imager.write(m.ADDRESS_LINE_LENGTH, length)
    assert imager.apply()
    return imager


def feed(imager, strobes, length=16, start=0, step=10, value=1000):
    rows = []
    for i, strobe in enumerate(strobes):
        rows.append(imager.line(strobe, start + step * i, [value] * length))
    return rows


# Fractions

def test_stamp_examples():
    stamps = [1000, 990, 980, 970, 960]
    assert m.stamp_difference(980, 1000) == -20
    assert m.stamp_difference(970, 1000) == -30
    assert m.fractions(stamps) == (0, 0)
    assert m.fractions([500] * 5) == (0, 0)
    assert m.stamp_difference(6, 16777210) == 12
    assert m.stamp_difference(16777210, 6) == -12
    assert m.stamp_difference(0x900000, 0x100000) == -0x800000


def test_frac():
    assert m.fractions([0, 10, 20, 30, 40]) == (170, 85)
    assert m.frac(5, 0) == 0
    assert m.frac(5, -3) == 0
    assert m.frac(-1, 30) == 0
    assert m.frac(30, 30) == 255
    assert m.frac(31, 30) == 255
    assert m.frac(1, 3) == 85
    assert m.frac(1, 256) == 1
    assert m.frac(1, 257) == 0


# Interpolation

def test_interp():
    assert m.interp(0, 4095, 255) == 4079
    assert m.interp(4095, 0, 0) == 4095
    assert m.interp(100, 200, 128) == 150
    assert m.interp(100, 400, 170) == 299
    assert m.interp(200, 500, 85) == 300
    for fraction in range(256):
        assert m.interp(4095, 4095, fraction) == 4095
        assert 0 <= m.interp(0, 4095, fraction) <= 4095


# Normal solve

def test_normal_rounding():
    coef = [[1, 0, 0], [-1, 0, 0], [0, 0, 0]]
    assert m.solve_normal(coef, [2048, 0, 0]) == (1, 0, 0)
    assert m.solve_normal(coef, [2047, 0, 0]) == (0, 0, 0)
    assert m.solve_normal(coef, [2049, 0, 0]) == (1, -1, 0)
    assert m.solve_normal(coef, [6144, 0, 0]) == (2, -1, 0)


def test_normal_saturation():
    coef = [[32767] * 3, [-32768] * 3, [UNIT, UNIT, UNIT]]
    assert m.solve_normal(coef, [4095] * 3) == (32767, -32768, 12285)
    coef = [[-32768, 0, 0], [0, 32767, 0], [0, 0, -UNIT]]
    assert m.solve_normal(coef, [4095, 4095, 4095]) == (-32760, 32759, -4095)


# Albedo and slopes

def test_albedo():
    assert m.albedo(3, 4, 0) == 5
    assert m.albedo(2, 2, 2) == 3
    assert m.albedo(0, 0, 0) == 0
    assert m.albedo(4095, 0, 0) == 4095
    assert m.albedo(0, 4096, 0) == 4095
    assert m.albedo(-32768, -32768, -32768) == 4095
    assert m.albedo(299, 300, 300) == 519


def test_slopes():
    assert m.slopes(100, 100, 0) == (0, 0)
    assert m.slopes(100, 100, -5) == (0, 0)
    assert m.slopes(100, -100, 300) == (-85, 85)
    assert m.slopes(1, -1, 3) == (-85, 85)
    assert m.slopes(-32768, 32767, 1) == (32767, -32768)
    assert m.slopes(-128, 0, 1) == (32767, 0)
    assert m.slopes(-127, 0, 1) == (32512, 0)
    assert m.slopes(299, 300, 300) == (-255, -256)


# Height

def test_height():
    assert m.height(0, 0, 0, 0, 0) == 0
    assert m.height(0, 0, 0, 1, 0) == 1
    assert m.height(0, 0, 0, -1, 0) == 0
    assert m.height(0, 0, 0, -1, -1) == -1
    assert m.height(200, 100, -50, 10, 20) == 35
    assert m.height(0, 0, 0, -255, -256) == -255
    assert m.height(255, 32767, 32767, 32767, 32767) == 32767
    assert m.height(255, -32768, -32768, -32768, -32768) == -32768
    assert m.height(255, 1000, 1000, 0, 0) == 996


def test_result_word():
    assert m.result_word(-1, 4095, True) == 0x8FFFFFFF
    assert m.result_word(0x1234, 0xABC, False) == 0x01234ABC
    assert m.result_word(-32768, 0, False) == 0x08000000


# Line-level machine

def test_first_row():
    imager = configured(diagonal(), 0, 16)
    lines = [(0, 0, 100), (1, 10, 200), (2, 20, 300), (0, 30, 400), (1, 40, 500)]
    rows = [imager.line(strobe, stamp, [value] * 16) for strobe, stamp, value in lines]
    assert rows[:4] == [None] * 4
    assert rows[4] == [(-255, 519)] * 16


def test_h_up_follows_previous_row():
    imager = configured(diagonal(), 130, 16)
    rows = feed(imager, [0, 1, 2, 0, 1, 2], value=1500)
    first, second = rows[4], rows[5]
    assert second == m.solve_row(imager.fill, imager.core_set, [h for h, _ in first])
    assert second != m.solve_row(imager.fill, imager.core_set, [0] * 16)


def test_rotation_break():
    imager = configured(diagonal(), 0, 16)
    rows = feed(imager, [0, 1, 2, 0, 1, 0, 1, 2, 0, 1])
    assert [row is not None for row in rows] == [False] * 4 + [True] + [False] * 4 + [True]
    assert imager.take_flags() == m.FLAG_ROTATION
    feed(imager, [2, 3])
    assert imager.take_flags() == m.FLAG_ROTATION
    assert imager.previous_row is None


def test_short_and_long_lines():
    imager = configured(diagonal(), 0, 16)
    feed(imager, [0, 1, 2, 0])
    row = imager.line(1, 40, [1000] * 10)
    assert row is not None
    assert imager.open_short_line
    assert imager.take_flags() == 0
    assert imager.line(2, 50, [1000] * 16) is None
    assert imager.take_flags() == m.FLAG_SHORT
    assert len(imager.fill) == 1
    feed(imager, [0, 1, 2], start=60)
    row = imager.line(0, 90, [1000] * 20)
    assert row is not None and len(row) == 16
    assert imager.take_flags() == m.FLAG_LONG
    assert imager.line(1, 100, [1000] * 16) is None
    assert imager.take_flags() == 0


def test_short_line_padding():
    imager = configured(diagonal(), 0, 16)
    feed(imager, [0, 1, 2, 0])
    row = imager.line(1, 40, [1000] * 8)
    full = configured(diagonal(), 0, 16)
    feed(full, [0, 1, 2, 0])
    padded = full.line(1, 40, [1000] * 8 + [0] * 8)
    assert row == padded
    assert row[0] != row[15]


def test_length_change_restarts_without_flag():
    imager = configured(diagonal(), 0, 16)
    feed(imager, [0, 1, 2, 0, 1])
    imager.write(m.ADDRESS_LINE_LENGTH, 20)
    assert imager.apply()
    assert imager.line(0, 100, [1000] * 20) is None
    assert imager.take_flags() == 0
    assert len(imager.fill) == 1


def test_same_length_apply_keeps_fill():
    imager = configured(diagonal(), 0, 16)
    feed(imager, [0, 1, 2, 0, 1])
    imager.write(0, 2 * UNIT)
    imager.write(m.ADDRESS_LEAK, 0x1F40)
    assert imager.apply()
    assert imager.core_set.leak == 0x40
    row = imager.line(2, 50, [1000] * 16)
    assert row is not None
    assert imager.core_set.coef[0][0] == 2 * UNIT


def test_refused_apply():
    imager = configured(diagonal(), 0, 16)
    before = imager.core_set
    for length in (10, 0, 18, 2052, 4092):
        imager.write(m.ADDRESS_LINE_LENGTH, length)
        assert not imager.apply()
        assert imager.core_set is before
    imager.write(m.ADDRESS_LINE_LENGTH, 2048)
    assert imager.apply()
    assert imager.core_set.line_length == 2048


def test_writes_wait_for_apply():
    imager = configured(diagonal(), 0, 16)
    imager.write(0, 0x8000)
    assert imager.core_set.coef[0][0] == UNIT
    assert imager.apply()
    assert imager.core_set.coef[0][0] == -32768


def test_resets():
    imager = configured(diagonal(), 0, 16)
    feed(imager, [0, 1, 2, 0, 1])
    imager.reset_core()
    assert imager.core_set is imager.applied
    assert imager.line(2, 50, [1000] * 16) is None
    assert imager.take_flags() == 0

    kept = imager.core_set
    imager.reset_ring()
    assert imager.core_set is kept
    assert imager.registers == [0] * m.REGISTER_COUNT
    feed(imager, [0, 1, 2, 0], start=60)
    assert imager.previous_row is not None

    imager.reset_core()
    assert imager.core_set is None
    assert imager.line(0, 0, [0] * 16) is None


# Height restart

def flowing(leak=200):
    imager = configured(diagonal(), leak, 16)
    rows = [imager.line(strobe, 10 * i, [1000 + 300 * strobe + 7 * i] * 16)
            for i, strobe in enumerate([0, 1, 2, 0, 1, 2])]
    assert rows[5] is not None
    return imager, rows[5]


def next_row(imager, stamp=100):
    strobe = 0 if imager.previous is None else (imager.previous.strobe + 1) % 3
    return imager.line(strobe, stamp, [1200 + 200 * strobe] * 16)


def restarted(imager, row):
    return row == m.solve_row(imager.fill, imager.core_set, [0] * 16)


def test_restart_zeroes_h_up_of_next_row():
    imager, _ = flowing()
    assert imager.apply(restart=True)
    assert imager.applied.restart and imager.restart_armed
    row = next_row(imager)
    assert restarted(imager, row)
    assert not imager.restart_armed
    follow = next_row(imager, 110)
    assert follow == m.solve_row(imager.fill, imager.core_set, [h for h, _ in row])
    assert not restarted(imager, follow)


def test_apply_without_restart_keeps_h_up():
    imager, _ = flowing()
    assert imager.apply()
    assert not imager.applied.restart and not imager.restart_armed
    assert not restarted(imager, next_row(imager))


def test_restart_bit_alone_does_nothing():
    imager, _ = flowing()
    before = imager.core_set
    imager.write(0, 2 * UNIT)
    imager.write(m.ADDRESS_CONTROL, m.CONTROL_RESTART)
    imager.write(m.ADDRESS_CONTROL, 0)
    assert imager.core_set is before and not imager.restart_armed
    assert imager.flags == 0
    assert not restarted(imager, next_row(imager))
    try:
        imager.write(m.ADDRESS_CONTROL, m.CONTROL_APPLY | m.CONTROL_RESTART)
    except ValueError:
        pass
    else:
        raise AssertionError("an apply written as a plain register write was taken")


def test_refused_restart_does_nothing():
    imager, _ = flowing()
    applied = imager.applied
    imager.write(m.ADDRESS_LINE_LENGTH, 18)
    assert not imager.apply(restart=True)
    imager.write(m.ADDRESS_LINE_LENGTH, 16)
    assert not imager.apply(restart=True, pending=True)
    assert imager.applied is applied and not applied.restart
    assert not imager.restart_armed
    assert imager.take_flags() == 0 and imager.flags == m.FLAG_LENGTH_REFUSED
    assert not restarted(imager, next_row(imager))


def test_capture_without_bit_keeps_restart_armed():
    imager, _ = flowing()
    assert imager.apply(restart=True)
    imager.write(0, 2 * UNIT)
    assert imager.apply()
    assert imager.restart_armed and not imager.applied.restart
    row = next_row(imager)
    assert imager.core_set.coef[0][0] == 2 * UNIT
    assert restarted(imager, row)


def test_restart_armed_across_fill_start():
    imager, _ = flowing()
    assert imager.apply(restart=True)
    assert imager.line(1, 100, [1000] * 16) is None
    assert imager.restart_armed
    rows = [next_row(imager, 110 + 10 * i) for i in range(5)]
    assert rows[:3] == [None] * 3
    assert not imager.restart_armed
    assert rows[4] == m.solve_row(imager.fill, imager.core_set, [h for h, _ in rows[3]])
    assert imager.take_flags() == m.FLAG_ROTATION


def test_core_reset_disarms():
    imager, _ = flowing()
    assert imager.apply(restart=True)
    assert imager.apply()
    imager.reset_core()
    assert not imager.restart_armed
    assert imager.core_set is imager.applied

    # The set sent again after the reset carries the bit of the last accepted apply
    assert imager.apply(restart=True)
    imager.reset_core()
    assert imager.restart_armed
    rows = [next_row(imager, 200 + 10 * i) for i in range(6)]
    assert rows[4] is not None and not imager.restart_armed
    assert not restarted(imager, rows[5])


def test_ring_reset_keeps_restart_bit():
    imager, _ = flowing()
    assert imager.apply(restart=True)
    imager.reset_ring()
    assert imager.applied.restart and imager.restart_armed


# Revision and control

def test_revision_and_empty_addresses():
    imager, _ = flowing()
    assert imager.read(m.ADDRESS_REVISION) == 0x0105
    imager.write(m.ADDRESS_REVISION, 0xFFFF)
    imager.write(15, 0x1234)
    assert imager.read(m.ADDRESS_REVISION) == 0x0105
    assert imager.read(15) == 0
    assert imager.apply(restart=True)
    assert imager.read(m.ADDRESS_CONTROL) == 0
    imager.reset_ring()
    assert imager.read(m.ADDRESS_REVISION) == 0x0105
    assert imager.read(m.ADDRESS_STATUS) == m.STATUS_CORE_READY


# Length refused

def status(imager):
    return imager.read(m.ADDRESS_STATUS) & ~(m.STATUS_CONFIGURED | m.STATUS_CORE_READY)


def test_length_refused_without_pending():
    imager, _ = flowing()
    assert status(imager) == 0
    for length in (0, 12, 18, 2050, 2052, 4095):
        imager.write(m.ADDRESS_LINE_LENGTH, length)
        assert not imager.apply()
        assert status(imager) == m.FLAG_REFUSED | m.FLAG_LENGTH_REFUSED
        imager.write(m.ADDRESS_STATUS, m.FLAG_REFUSED | m.FLAG_LENGTH_REFUSED)
        assert status(imager) == 0


def test_length_refused_while_pending():
    imager, _ = flowing()
    imager.write(m.ADDRESS_LINE_LENGTH, 18)
    assert not imager.apply(restart=True, pending=True)
    assert status(imager) == m.FLAG_REFUSED | m.FLAG_LENGTH_REFUSED
    assert not imager.applied.restart and not imager.restart_armed


def test_pending_refusal_leaves_length_flag():
    imager, _ = flowing()
    assert not imager.apply(pending=True)
    assert status(imager) == m.FLAG_REFUSED
    imager.write(m.ADDRESS_LINE_LENGTH, 0)
    assert not imager.apply()
    imager.write(m.ADDRESS_STATUS, m.FLAG_REFUSED)
    imager.write(m.ADDRESS_LINE_LENGTH, 16)
    assert not imager.apply(pending=True)
    assert status(imager) == m.FLAG_REFUSED | m.FLAG_LENGTH_REFUSED


def test_accepted_apply_leaves_length_flag():
    imager, _ = flowing()
    imager.write(m.ADDRESS_LINE_LENGTH, 2052)
    assert not imager.apply()
    imager.write(m.ADDRESS_STATUS, m.FLAG_REFUSED)
    imager.write(m.ADDRESS_LINE_LENGTH, 16)
    assert imager.apply()
    assert status(imager) == m.FLAG_LENGTH_REFUSED


def test_length_refused_clears():
    imager, _ = flowing()
    imager.write(m.ADDRESS_LINE_LENGTH, 10)
    assert not imager.apply()
    both = m.FLAG_REFUSED | m.FLAG_LENGTH_REFUSED

    # Only a write of 1 to bit 8 of status clears it
    for address, data in ((m.ADDRESS_STATUS, 0xFE00), (m.ADDRESS_STATUS, 0x00EF),
                          (m.ADDRESS_LEAK, 0x0100), (m.ADDRESS_CONTROL, 0x0102),
                          (m.ADDRESS_REVISION, 0xFFFF), (15, 0xFFFF)):
        imager.write(address, data)
        assert status(imager) == both
    imager.write(m.ADDRESS_STATUS, 0x0010)
    assert status(imager) == m.FLAG_LENGTH_REFUSED
    assert imager.take_flags() == 0
    assert status(imager) == m.FLAG_LENGTH_REFUSED
    imager.write(m.ADDRESS_STATUS, 0x0100)
    assert status(imager) == 0

    assert not imager.apply()
    imager.write(m.ADDRESS_STATUS, 0x0100)
    assert status(imager) == m.FLAG_REFUSED
    assert not imager.apply()
    imager.write(m.ADDRESS_STATUS, 0x0110)
    assert status(imager) == 0


def test_length_refused_resets():
    imager, _ = flowing()
    imager.write(m.ADDRESS_LINE_LENGTH, 18)
    assert not imager.apply()
    imager.reset_core()
    assert status(imager) == m.FLAG_REFUSED | m.FLAG_LENGTH_REFUSED
    imager.reset_ring()
    assert imager.read(m.ADDRESS_STATUS) == m.STATUS_CORE_READY


def test_status_high_bits_read_zero():
    imager, _ = flowing()
    assert imager.line(1, 100, [1000] * 16) is None
    imager.write(m.ADDRESS_LINE_LENGTH, 18)
    assert not imager.apply()
    imager.write(m.ADDRESS_STATUS, 0xFE00)
    assert status(imager) == m.FLAG_ROTATION | m.FLAG_REFUSED | m.FLAG_LENGTH_REFUSED


# Apply close to a line start

def race_case(restart_to_close=True):
    import gen_cases

    case = gen_cases.Case("race")
    scene = gen_cases.Scene(9, 16)
    encoder = gen_cases.Encoder(10, start=5000)
    case.configure(gen_cases.COEF_A, 230, 16)
    case.scene_lines(scene, encoder, 6)
    case.load_set(gen_cases.COEF_B, 150)
    case.race_apply(12, 0)
    lines = []
    for _ in range(3):
        strobe = case.next_strobe()
        lines.append((strobe, encoder.next(), scene.render(strobe, encoder.row, 16)))
        case.line(*lines[-1])
    start = len(case.rows)
    case.apply(restart=restart_to_close)
    return case, start, lines


def test_race_blocks():
    import gen_cases

    case, start, lines = race_case()
    length = case.rows[start] & 0xFFFFF
    assert length == 3 * 16
    assert case.rows[start + length + 1] == gen_cases.CHOICE | length
    late = case.rows[start + 1:start + length + 1]
    early = case.rows[start + length + 2:]
    assert len(early) == length and late != early

    # Each block is what a core gives with the capture after or before the first line
    for after, rows in ((True, late), (False, early)):
        reference = gen_cases.Case("reference")
        reference.configure(gen_cases.COEF_A, 230, 16)
        reference.scene_lines(gen_cases.Scene(9, 16), gen_cases.Encoder(10, start=5000), 6)
        reference.load_set(gen_cases.COEF_B, 150)
        first = len(reference.rows)
        if not after:
            reference.apply(restart=True)
        reference.line(*lines[0])
        if after:
            reference.apply(restart=True)
        for line in lines[1:]:
            reference.line(*line)
        assert reference.rows[first:] == rows
    assert late[:16] != early[:16] and late[16:32] != early[16:32]


def test_race_must_close_with_restart():
    try:
        race_case(restart_to_close=False)
    except AssertionError as error:
        assert "do not meet again" in str(error)
    else:
        raise AssertionError("a race closed by an apply without restart was accepted")


# Generated cases

def branch_case(new_coef, new_leak):
    import gen_cases

    case = gen_cases.Case("branch")
    scene = gen_cases.Scene(7, 16)
    encoder = gen_cases.Encoder(8, start=1000)
    case.configure(gen_cases.COEF_A, 140, 16)
    case.scene_lines(scene, encoder, 5)
    for address, word in enumerate(new_coef):
        case.write(address, word)
    case.write(m.ADDRESS_LEAK, new_leak)
    case.write(m.ADDRESS_LINE_LENGTH, 16)
    case.apply_with_ring_reset(3, 1)
    lines = []
    for _ in range(3):
        strobe = case.next_strobe()
        stamp = encoder.next()
        lines.append((strobe, stamp, scene.render(strobe, encoder.row, 16)))
        case.line(*lines[-1])
    return case, lines


def test_ring_reset_branch():
    import gen_cases

    case, lines = branch_case(gen_cases.COEF_B, 60)
    before = len(case.rows)
    case.close_branch()
    length = case.rows[before] & 0xFFFFF
    assert case.rows[before] == gen_cases.CHOICE | length == case.rows[before + length + 1]
    kept = case.rows[before + 1:before + length + 1]
    new = case.rows[before + length + 2:]
    assert length == 3 * 16 and len(new) == length and kept != new

    # Each block is what a core with that set alone would give
    for coef, leak, rows in ((gen_cases.COEF_A, 140, kept), (gen_cases.COEF_B, 60, new)):
        reference = gen_cases.Case("reference")
        reference.configure(gen_cases.COEF_A, 140, 16)
        reference.scene_lines(gen_cases.Scene(7, 16), gen_cases.Encoder(8, start=1000), 5)
        for address, word in enumerate(coef):
            reference.write(address, word)
        reference.write(m.ADDRESS_LEAK, leak)
        reference.apply()
        start = len(reference.rows)
        for line in lines:
            reference.line(*line)
        assert reference.rows[start:] == rows


def test_ring_reset_branch_needs_distinct_words():
    import gen_cases

    same_first = [gen_cases.COEF_A[0]] + gen_cases.COEF_B[1:]
    case, _ = branch_case(same_first, 60)
    try:
        case.close_branch()
    except AssertionError as error:
        assert "word 0" in str(error)
    else:
        raise AssertionError("a set sharing a word with the old one was accepted")


def test_cases_match_generator():
    import gen_cases

    with tempfile.TemporaryDirectory() as scratch:
        saved = gen_cases.CASE_DIR
        gen_cases.CASE_DIR = scratch
        try:
            with contextlib.redirect_stdout(io.StringIO()):
                gen_cases.main()
        finally:
            gen_cases.CASE_DIR = saved
        names = sorted(os.listdir(scratch))
        assert len(names) == 2 * len(gen_cases.CASES)
        _, mismatch, errors = filecmp.cmpfiles(
            scratch, gen_cases.CASE_DIR, names, shallow=False)
        assert not mismatch and not errors, mismatch + errors
        for name in names:
            with open(os.path.join(scratch, name)) as handle:
                words = [int(text, 16) for text in handle]
            assert words[0] == len(words) - 1 < (1 << 20)


if __name__ == "__main__":
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
        except AssertionError as error:
            failed += 1
            print(f"FAIL {test.__name__}: {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
