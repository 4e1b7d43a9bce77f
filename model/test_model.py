#!/usr/bin/env python3
# Usage: python3 model/test_model.py [--self-check-bad]
#
# --self-check-bad expects S[0] = 7 instead of 6 and an OKAY read of the
# unmapped word 0x34. The run must then end with "2 failed" and exit status 1,
# which shows that a wrong expectation is caught and not passed over.

import math
import os
import sys
import traceback

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import uge_model as model  # noqa: E402

CASES_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
BAD = "--self-check-bad" in sys.argv[1:]
TESTS = []


def test(function):
    TESTS.append(function)
    return function


def core_with(beats):
    core = model.Core()
    for beat in beats:
        core.receive(beat)
    return core


def records(count, seed=1):
    value = seed
    result = []
    for _ in range(count):
        value = (value * 6364136223846793005 + 1442695040888963407) & ((1 << 64) - 1)
        result.append(value >> 16)
    return result


def raw_vector(elements):
    return model.pack_vector(elements)


# SINE TABLE

@test
def sine_table_values():
    assert model.SINE[0] == (7 if BAD else 6)
    assert model.SINE[1] == 19
    assert model.SINE[124] == 1023
    assert model.SINE[127] == 1023
    assert len(model.SINE) == 128
    assert all(a <= b for a, b in zip(model.SINE, model.SINE[1:]))


@test
def sine_table_has_no_near_ties():
    # A tie within float error would make the table depend on libm.
    for k in range(128):
        value = 1024 * math.sin((k + 0.5) * math.pi / 256)
        assert abs(value - math.floor(value) - 0.5) > 1e-6, k


@test
def round_away_from_zero():
    assert model.round_away(2.5) == 3
    assert model.round_away(-2.5) == -3
    assert model.round_away(2.49) == 2


# DECOMPRESSOR

@test
def phi_quadrants():
    assert model.phi_trig(0) == (1023, 6)
    assert model.phi_trig(128) == (-6, 1023)
    assert model.phi_trig(256) == (-1023, -6)
    assert model.phi_trig(384) == (6, -1023)
    assert model.phi_trig(511) == (1023, -6)
    assert model.psi_trig(0) == (1023, 6)
    assert model.psi_trig(127) == (6, 1023)


@test
def record_fields():
    assert model.pack_record(1, 0, 0, 0, 0, 0) == 1
    assert model.pack_record(0, 1, 0, 0, 0, 0) == 1 << 9
    assert model.pack_record(0, 0, 1, 0, 0, 0) == 1 << 18
    assert model.pack_record(0, 0, 0, 1, 0, 0) == 1 << 27
    assert model.pack_record(0, 0, 0, 0, 1, 0) == 1 << 34
    assert model.pack_record(0, 0, 0, 0, 0, 1) == 1 << 41
    assert model.pack_record(511, 511, 511, 127, 127, 127) == (1 << 48) - 1
    angles = model.unpack_record(model.pack_record(300, 17, 511, 5, 64, 127))
    assert tuple(angles) == (300, 17, 511, 5, 64, 127)


@test
def all_zero_codes_by_hand():
    # c = S[127] = 1023, s = S[0] = 6 for every psi and phi
    # m34 = (1023*1023 + 512) >> 10 = 1022, m0 = (1023*1022 + 512) >> 10 = 1021
    # m1 = (6*1022 + 512) >> 10 = 6, m2 = (6*1023 + 512) >> 10 = 6, m3 = 6
    # e0: I = (1023*1021 + 4096) >> 13 = 128 -> 127, Q = (6*1021 + 4096) >> 13 = 1
    # e1, e2: I = (1023*6 + 4096) >> 13 = 1, Q = (6*6 + 4096) >> 13 = 0
    # e3: I = (6 + 4) >> 3 = 1
    assert model.decompress_elements(0) == [(127, 1), (1, 0), (1, 0), (1, 0)]
    assert model.decompress(0) == 0x0001_0001_0001_017F


@test
def all_max_codes_by_hand():
    # psi 127: c = 6, s = 1023; phi 511: cos = 1023, sin = -6
    # m34 = (6*6 + 512) >> 10 = 0, so m0 = m1 = 0
    # m2 = (1023*6 + 512) >> 10 = 6: I = (1023*6 + 4096) >> 13 = 1, Q = -((6*6 + 4096) >> 13) = 0
    # e3: (1023 + 4) >> 3 = 128 -> 127
    record = model.pack_record(511, 511, 511, 127, 127, 127)
    assert model.decompress_elements(record) == [(0, 0), (0, 0), (1, 0), (127, 0)]
    assert model.decompress(record) == 0x007F_0001_0000_0000


@test
def saturation():
    # psi41 = 121: S[121] = 1021, (1021 + 4) >> 3 = 128 saturates to 127
    assert model.SINE[121] == 1021
    assert model.decompress_elements(model.pack_record(0, 0, 0, 0, 0, 121))[3] == (127, 0)
    # phi11 = 256 with psi 0: I = -127, never -128
    elements = model.decompress_elements(model.pack_record(256, 0, 0, 0, 0, 0))
    assert elements[0] == (-127, -1)
    assert (model.decompress(model.pack_record(256, 0, 0, 0, 0, 0)) & 0xFFFF) == 0xFF81
    # psi41 = 119 stays below the limit: (1018 + 4) >> 3 = 127 without clamping
    assert model.SINE[119] == 1018


@test
def element_range_over_every_code():
    for field, (_, _, width) in enumerate(model.RECORD_FIELDS):
        for code in range(1 << width):
            for other in (0, 127):
                codes = [other * 4 + 3, other, other * 2, other, other, other]
                codes[field] = code
                for i, q in model.decompress_elements(model.pack_record(*codes)):
                    assert -127 <= i <= 127 and -127 <= q <= 127


@test
def vector_layout():
    vector = raw_vector([(1, -1), (2, -2), (3, -3), (127, 0)])
    assert vector == 0x007F_FD03_FE02_FF01
    assert model.unpack_vector(vector) == [(1, -1), (2, -2), (3, -3), (127, 0)]


# REPORT PACKING

@test
def report_packing():
    tones = records(4)
    beats = model.pack_report(9, tones)
    assert len(beats) == 3
    assert beats[0].tuser == 0x1000 | (3 << 4) | 9
    assert [b.tuser for b in beats[1:]] == [0, 0]
    assert [b.tlast for b in beats] == [0, 0, 1]
    assert beats[0].tdata & 0xFFFF_FFFF_FFFF == tones[0]
    assert beats[0].tdata >> 48 == tones[1] & 0xFFFF
    assert beats[2].tdata >> 16 == tones[3]
    assert len(model.pack_report(0, records(1))) == 1
    assert len(model.pack_report(0, records(256))) == 192
    assert model.pack_report(15, records(256))[0].tuser == 0x1FFF
    assert model.used_bits_in_last_beat(1) == 48
    assert model.used_bits_in_last_beat(3) == 16


@test
def beat_word_layout():
    word = model.encode_beat(model.Beat(0x0123_4567_89AB_CDEF, 0x1FFF, 1))
    assert word == 0x3FFF_0123_4567_89AB_CDEF
    assert model.encode_beat(model.Beat(0, 0x1000, 0)) == 1 << 76


# REPORT PARSING

@test
def report_writes_and_zero_fills():
    tones = records(10)
    core = core_with(model.pack_report(3, tones))
    assert core.vectors[3][:10] == [model.decompress(r) for r in tones]
    assert core.vectors[3][10:] == [0] * 246
    assert (core.short_reports, core.long_reports, core.orphan_beats) == (0, 0, 0)
    assert core.idle


@test
def shorter_report_clears_older_tones():
    core = core_with(model.pack_report(6, records(256, 2)) + model.pack_report(6, records(64, 3)))
    assert core.vectors[6][:64] == [model.decompress(r) for r in records(64, 3)]
    assert core.vectors[6][64:] == [0] * 192


@test
def short_report():
    # fb_tlast on beat 5: 320 bits hold 6 whole tones, tone 6 has 32 of 48 bits
    tones = records(256, 4)
    beats = model.pack_report(1, tones)[:5]
    beats[-1] = beats[-1]._replace(tlast=1)
    core = core_with(beats)
    assert core.vectors[1][:6] == [model.decompress(r) for r in tones[:6]]
    assert core.vectors[1][6:] == [0] * 250
    assert core.short_reports == 1 and core.idle


@test
def short_report_on_first_beat():
    beats = model.pack_report(7, records(4, 5))[:1]
    beats[0] = beats[0]._replace(tlast=1)
    core = core_with(beats)
    assert core.vectors[7][0] == model.decompress(records(4, 5)[0])
    assert core.vectors[7][1:] == [0] * 255
    assert core.short_reports == 1


@test
def long_report():
    tones = records(8, 6)
    beats = model.pack_report(2, tones)
    beats[-1] = beats[-1]._replace(tlast=0)
    tail = [model.Beat(0xFFFF, 0x0FFF, 0), model.Beat(1, 0, 0), model.Beat(2, 0, 1)]
    core = core_with(beats)
    assert core.long_reports == 1 and not core.report_open and not core.idle
    assert core.vectors[2][:8] == [model.decompress(r) for r in tones]
    for beat in tail:
        core.receive(beat)
    assert core.idle
    assert (core.short_reports, core.long_reports, core.orphan_beats) == (0, 1, 0)
    assert core.vectors[2][:8] == [model.decompress(r) for r in tones]
    assert core.vectors[2][8:] == [0] * 248


@test
def orphan_beats():
    core = model.Core()
    core.receive(model.Beat(123, 0x0FFF, 0))
    core.receive(model.Beat(456, 0x0005, 1))
    assert core.orphan_beats == 2
    assert all(vector == 0 for station in core.vectors for vector in station)
    tones = records(3, 7)
    beats = model.pack_report(0, tones)
    beats[-1] = beats[-1]._replace(tlast=1)
    for beat in beats + [model.Beat(1, 0, 1)]:
        core.receive(beat)
    assert core.orphan_beats == 3
    assert core.vectors[0][:3] == [model.decompress(r) for r in tones]


@test
def first_beat_inside_report():
    # station 4 is cut after beat 7 (448 bits, 9 whole tones) by station 5
    first = records(256, 8)
    second = records(40, 9)
    beats = model.pack_report(4, first)[:7]
    beats[-1] = beats[-1]._replace(tlast=0)
    core = core_with(beats)
    assert core.report_open
    for beat in model.pack_report(5, second):
        core.receive(beat)
    assert core.short_reports == 1 and core.idle
    assert core.vectors[4][:9] == [model.decompress(r) for r in first[:9]]
    assert core.vectors[4][9:] == [0] * 247
    assert core.vectors[5][:40] == [model.decompress(r) for r in second]


@test
def ignored_bits():
    tones = records(3, 10)
    clean = model.pack_report(12, tones)
    noisy = [clean[0]] + [b._replace(tuser=0x0ABC) for b in clean[1:]]
    noisy[-1] = noisy[-1]._replace(tdata=noisy[-1].tdata | (0xFFFF_FFFF_FFFF << 16))
    assert core_with(noisy).vectors == core_with(clean).vectors


@test
def counters_saturate():
    core = model.Core()
    core.orphan_beats = 0xFFFF
    core.receive(model.Beat(0, 0, 1))
    assert core.orphan_beats == 0xFFFF


@test
def reset_clears():
    core = core_with(model.pack_report(0, records(5)) + [model.Beat(0, 0, 1)])
    core.sweep(model.RESET_SETTINGS._replace(enable=1))
    assert core.norm != [0] * 8
    core.reset()
    assert all(vector == 0 for station in core.vectors for vector in station)
    assert core.orth == [0] * 4 and core.norm == [0] * 8
    assert (core.short_reports, core.long_reports, core.orphan_beats) == (0, 0, 0)


# CORRELATION AND WINDOW

@test
def window():
    assert model.win(-1, 8) == -1
    assert model.win(255, 8) == 0
    assert model.win(256, 8) == 1
    assert model.win(-257, 8) == -2
    assert model.win(1 << 25, 0) == 32767
    assert model.win(-(1 << 25), 0) == -32768
    assert model.win(32767 << 11, 11) == 32767
    assert model.RESET_SETTINGS._replace(window=14).shift() == 11
    assert model.RESET_SETTINGS._replace(window=11).shift() == 11
    assert model.RESET_SETTINGS.shift() == 8


@test
def accumulator_bound():
    # 256 tones x 4 elements x 2 x 127 x 127 = 33,032,192, below 2^25
    full = raw_vector([(127, 127)] * 4)
    flipped = raw_vector([(127, -127)] * 4)
    assert model.correlate([full] * 256, [full] * 256) == (33_032_192, 0)
    assert model.correlate([flipped] * 256, [full] * 256) == (0, 33_032_192)
    assert model.correlate([full] * 256, [flipped] * 256) == (0, -33_032_192)
    assert 33_032_192 < 1 << 25
    assert model.check_accumulator((1 << 26) - 1) == (1 << 26) - 1
    assert model.check_accumulator(-(1 << 26)) == -(1 << 26)
    for value in (1 << 26, -(1 << 26) - 1):
        try:
            model.check_accumulator(value)
        except OverflowError:
            continue
        raise AssertionError(f"{value} passed the 27-bit check")


@test
def correlation_by_hand():
    # C = conj(3+4j)(0+1j) + conj(1)(1) = 4 + 3j + 1 = 5 + 3j
    vectors = [[0] * 256 for _ in range(16)]
    vectors[0][0] = raw_vector([(3, 4), (0, 0), (0, 0), (1, 0)])
    vectors[1][0] = raw_vector([(0, 1), (2, 0), (0, 0), (1, 0)])
    result = model.sweep(vectors, model.RESET_SETTINGS._replace(window=0, enable=3))
    assert result.correlations[(0, 1)] == (5, 3)
    assert result.correlations[(0, 0)] == (26, 0)
    assert result.correlations[(1, 1)] == (6, 0)
    # (25 + 9) * 2^16 > 4096 * 26 * 6, so not orthogonal
    assert result.orthogonal_bits[0] == 0
    # zero stations are orthogonal to every station
    assert sum(result.orthogonal_bits) == 119
    assert result.norm[0] == 26 | (6 << 16)


@test
def orthogonality_boundary():
    assert model.is_orthogonal(1, 0, 256, 256, 1)
    assert not model.is_orthogonal(1, 0, 255, 256, 1)
    assert model.is_orthogonal(0, 0, 0, 0, 0)
    assert not model.is_orthogonal(-1, 0, 32767, 32767, 0)
    # 48-bit extremes: left 2^47, right (2^16 - 1) * 32767^2
    assert not model.is_orthogonal(-32768, -32768, 32767, 32767, 0xFFFF)
    assert not model.is_orthogonal(0, 1, 1, 1, 0x1FFFF)


@test
def orth_and_norm_registers():
    pairs = model.CROSS_PAIRS
    assert len(pairs) == 120
    assert pairs[0] == (0, 1) and pairs[14] == (0, 15) and pairs[15] == (1, 2) and pairs[119] == (14, 15)
    bits = [0] * 120
    bits[0] = bits[15] = bits[32] = bits[119] = 1
    assert model.orth_registers(bits) == [0x0000_8001, 0x0000_0001, 0, 0x0080_0000]
    assert model.orth_registers([1] * 120)[3] == 0x00FF_FFFF
    assert model.norm_registers(list(range(16)))[0] == 0x0001_0000
    assert model.norm_registers(list(range(16)))[7] == 0x000F_000E


# GROUP FORMER

def orthogonal_set(pairs):
    pairs = {frozenset(pair) for pair in pairs}
    return lambda a, b: frozenset((a, b)) in pairs


@test
def grouping_by_hand():
    # 0, 1 and 2 are mutually orthogonal, 3 is orthogonal to 0 and 4 only
    orthogonal = orthogonal_set([(0, 1), (0, 2), (1, 2), (0, 3), (3, 4)])
    settings = model.RESET_SETTINGS._replace(enable=0x1F, group_size=2)
    assert model.form_groups(orthogonal, settings) == [(0x07, 0), (0x18, 1)]
    settings = settings._replace(group_size=1)
    assert model.form_groups(orthogonal, settings) == [(0x03, 0), (0x04, 0), (0x18, 1)]
    settings = settings._replace(group_size=0)
    assert model.form_groups(orthogonal, settings) == [(1 << s, 1 if s == 4 else 0) for s in range(5)]


@test
def grouping_priority_order():
    orthogonal = orthogonal_set([(0, 1), (0, 2), (1, 2), (0, 3), (3, 4)])
    low, high = model.priority_registers([4, 3, 2, 1, 0] + [0] * 11)
    settings = model.RESET_SETTINGS._replace(enable=0x1F, priority_lo=low, priority_hi=high)
    # 4 opens and takes 3, then 2 opens and takes 1 and 0 (3 is placed)
    assert model.form_groups(orthogonal, settings) == [(0x18, 0), (0x07, 1)]


@test
def grouping_duplicates_and_unnamed():
    def always(a, b):
        return True
    low, high = model.priority_registers([2, 2, 0, 2, 0] + [0] * 11)
    settings = model.RESET_SETTINGS._replace(enable=0x7, priority_lo=low, priority_hi=high)
    # station 1 is enabled but named in no slot
    assert model.form_groups(always, settings) == [(0x5, 1)]
    settings = settings._replace(group_size=0)
    assert model.form_groups(always, settings) == [(0x4, 0), (0x1, 1)]


@test
def grouping_disabled_skipped():
    def always(a, b):
        return True
    settings = model.RESET_SETTINGS._replace(enable=0b1010_0000_0000_0101, group_size=1)
    assert model.form_groups(always, settings) == [(0x5, 0), (0xA000, 1)]


@test
def no_group_sends_zero_mask():
    def always(a, b):
        return True
    assert model.form_groups(always, model.RESET_SETTINGS) == [(0, 1)]
    settings = model.RESET_SETTINGS._replace(enable=0xFFFE, priority_lo=0, priority_hi=0)
    assert model.form_groups(always, settings) == [(0, 1)]
    settings = settings._replace(enable=0xFFFF)
    assert model.form_groups(always, settings) == [(1, 1)]


@test
def settings_reset_values():
    settings = model.RESET_SETTINGS
    assert settings.slots() == list(range(16))
    assert settings.largest_group() == 4
    assert (settings.enable, settings.threshold, settings.window) == (0, 0x1000, 8)
    assert model.priority_registers(list(range(16))) == (0x76543210, 0xFEDCBA98)


# REGISTER MAP

UNMAPPED = [0x34, 0x38, 0x3C, 0x50, 0x54, 0x58, 0x5C] + list(range(0x80, 0x100, 4))
READ_ONLY = list(range(0x20, 0x34, 4)) + list(range(0x40, 0x50, 4)) + list(range(0x60, 0x80, 4))
WRITABLE = list(range(0x00, 0x20, 4))


@test
def responses_at_region_edges():
    assert model.response(0x34, False) == (model.OKAY if BAD else model.ERROR)
    for address in (0x34, 0x3C, 0x50, 0x5C, 0x80, 0xFC):
        assert model.response(address, False) == model.ERROR, hex(address)
        assert model.response(address, True) == model.ERROR, hex(address)
    for address in (0x30, 0x40, 0x4C, 0x60, 0x7C):
        assert model.response(address, False) == model.OKAY, hex(address)
        assert model.response(address, True) == model.ERROR, hex(address)
    for address in (0x00, 0x04, 0x1C):
        assert model.response(address, False) == model.OKAY, hex(address)
        assert model.response(address, True) == model.OKAY, hex(address)


@test
def responses_of_every_word():
    assert sorted(UNMAPPED + READ_ONLY + WRITABLE) == list(range(0, 0x100, 4))
    for address in range(0, 0x100, 4):
        read = model.response(address, False)
        write = model.response(address, True)
        if address in UNMAPPED:
            assert (read, write) == (model.ERROR, model.ERROR), hex(address)
            assert model.register_name(address) is None
        elif address in READ_ONLY:
            assert (read, write) == (model.OKAY, model.ERROR), hex(address)
        else:
            assert (read, write) == (model.OKAY, model.OKAY), hex(address)
    assert [model.register_name(a) for a in (0x20, 0x30, 0x4C, 0x7C)] == ["REFUSED_STARTS", "SWEEPS", "ORTH3", "NORM7"]


@test
def byte_offset_ignored():
    for address in range(0x100):
        for write in (False, True):
            assert model.response(address, write) == model.response(address & 0xFC, write), hex(address)
    assert model.response(0x37, False) == model.ERROR
    assert model.response(0x0B, True) == model.OKAY
    assert model.response(0x23, True) == model.ERROR


@test
def error_data_phase():
    assert model.data_phase(0xFC, False) == ((0, 1), (1, 1))
    assert model.data_phase(0x20, True) == ((0, 1), (1, 1))
    assert model.data_phase(0x20, False) == ((1, 0),)
    assert model.data_phase(0x08, True) == ((1, 0),)


@test
def refused_reads_return_zero():
    core = core_with(model.pack_report(0, records(5)) + [model.Beat(0, 0, 1)])
    core.sweep(model.RESET_SETTINGS._replace(enable=1))
    registers = model.RegisterFile(core)
    for address in UNMAPPED:
        assert registers.read(address) == (model.ERROR, 0), hex(address)
    assert registers.read(0x2C) == (model.OKAY, 1)
    assert registers.read(0x30) == (model.OKAY, 1)
    assert registers.read(0x60) == (model.OKAY, core.norm[0]) and core.norm[0] != 0
    assert registers.read(0x10) == (model.OKAY, 0x1000)


@test
def refused_writes_change_nothing():
    core = core_with(model.pack_report(3, records(9)))
    core.sweep(model.RESET_SETTINGS._replace(enable=0x8))
    registers = model.RegisterFile(core)
    registers.start_cancelled = True
    before = [registers.read(address) for address in range(0, 0x100, 4)]
    for address in UNMAPPED + READ_ONLY:
        for byte in range(4):
            assert registers.write(address + byte, 0xFFFFFFFF) == model.ERROR, hex(address + byte)
    assert [registers.read(address) for address in range(0, 0x100, 4)] == before
    assert registers.starts == [] and registers.settings == model.RESET_SETTINGS


@test
def writable_registers_take_writes():
    registers = model.RegisterFile()
    values = {0x08: 0x1234, 0x0C: 1, 0x10: 0x2345, 0x14: 5, 0x18: 0x01234567, 0x1C: 0x89ABCDEF}
    for address, value in values.items():
        assert registers.write(address, value) == model.OKAY
        assert registers.read(address) == (model.OKAY, value)
    assert registers.write(0x00, 1) == model.OKAY
    assert registers.starts == [model.Settings(0x1234, 1, 0x2345, 5, 0x01234567, 0x89ABCDEF)]
    assert registers.read(0x00) == (model.OKAY, 0)
    registers.reset()
    assert registers.settings == model.RESET_SETTINGS and registers.starts == []


@test
def read_only_fields_of_ctrl_and_status():
    registers = model.RegisterFile()
    registers.start_cancelled = True
    assert registers.write(0x00, 0xFFFFFFFE) == model.OKAY
    assert registers.starts == []
    assert registers.write(0x04, 0xFFFFFEFF) == model.OKAY
    assert registers.read(0x04) == (model.OKAY, model.START_CANCELLED)
    assert registers.write(0x04, model.START_CANCELLED) == model.OKAY
    assert registers.read(0x04) == (model.OKAY, 0)


# COMMITTED CASE FILES

def read_hex(name, width=None):
    path = os.path.join(CASES_DIR, name)
    with open(path) as handle:
        lines = handle.read().splitlines()
    assert lines[0].startswith("// Generated by model/gen_cases.py"), name
    values = []
    for line in lines:
        text = line.split("//")[0].strip()
        if text:
            assert width is None or len(text) == width, (name, text)
            values.append(int(text, 16))
    return values


CASE_NAMES = ["workload", "short_reports", "malformed", "one_tone", "extremes", "distinct",
              "no_groups", "zero_priority", "duplicates_size1", "duplicates_size2"]


@test
def committed_cases_match_model():
    for name in CASE_NAMES:
        words = read_hex(f"{name}.beats.hex", 20)
        meta = read_hex(f"{name}.meta.hex", 8)
        assert len(meta) == 12 and meta[0] == len(words) <= 3072, name
        core = model.Core()
        for word in words:
            assert word >> 78 == 0
            core.receive(model.Beat(word & ((1 << 64) - 1), (word >> 64) & 0x1FFF, (word >> 77) & 1))
        assert core.idle, name
        result = core.sweep(model.Settings(*meta[1:7]))
        masks = read_hex(f"{name}.masks.hex", 5)
        assert masks == [(last << 16) | mask for mask, last in result.masks], name
        assert meta[7:12] == [len(masks), core.short_reports, core.long_reports, core.orphan_beats, 0], name
        assert read_hex(f"{name}.orth.hex", 8) == result.orth, name
        assert read_hex(f"{name}.norm.hex", 8) == result.norm, name


@test
def committed_decompressor_table():
    entries = read_hex("givens.hex", 28)
    assert 1900 <= len(entries) <= 2100
    seen = [set() for _ in model.RECORD_FIELDS]
    for entry in entries:
        record = entry >> 64
        assert model.decompress(record) == entry & ((1 << 64) - 1)
        for field, code in enumerate(model.unpack_record(record)):
            seen[field].add(code)
    for field, (_, _, width) in enumerate(model.RECORD_FIELDS):
        assert seen[field] == set(range(1 << width))


@test
def committed_response_table():
    entries = read_hex("responses.hex", 4)
    assert len(entries) == 64
    for index, entry in enumerate(entries):
        address = entry >> 8
        assert address == 4 * index, hex(entry)
        assert (entry >> 4) & 0xF == model.response(address, True), hex(entry)
        assert entry & 0xF == model.response(address, False), hex(entry)


def main():
    passed = 0
    failed = 0
    for function in TESTS:
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {function.__name__}")
            traceback.print_exc(limit=2, file=sys.stdout)
        else:
            passed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
