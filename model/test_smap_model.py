import cmath
import math
import os
import random
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import smap_model as sm

TESTS = []


def test(function):
    TESTS.append(function)
    return function


def expect(actual, expected):
    if actual != expected:
        raise AssertionError("got %r, expected %r" % (actual, expected))


def expect_raises(error, function, *args):
    try:
        function(*args)
    except error:
        return
    raise AssertionError("%s did not raise %s" % (function.__name__, error.__name__))


def diagonal(value):
    zero = (0, 0)
    return [[value if c == r else zero for c in range(4)] for r in range(4)]


def load_matrix(store, steer_set, group, matrix):
    for row in range(4):
        store.write(steer_set, row, group, matrix[row])


def settings_with(**fields):
    settings = sm.Settings.reset()
    for name, value in fields.items():
        setattr(settings, name, value)
    return settings


def direct_tone(samples, ru=0, tone=0):
    return sm.Tone(samples, ru=ru, tone=tone, symbol_start=True, symbol_end=True, packet_start=True)


# TABLES AND PACKING
@test
def quarter_wave_known_values():
    expect(len(sm.QUARTER_WAVE), 65)
    expect(sm.QUARTER_WAVE[0], 0)
    expect(sm.QUARTER_WAVE[1], 402)
    expect(sm.QUARTER_WAVE[32], 11585)
    expect(sm.QUARTER_WAVE[63], 16379)
    expect(sm.QUARTER_WAVE[64], 16384)


@test
def phasor_quadrants():
    expect(sm.phasor(0), (16384, 0))
    expect(sm.phasor(64), (0, 16384))
    expect(sm.phasor(128), (-16384, 0))
    expect(sm.phasor(192), (0, -16384))
    expect(sm.phasor(32), (11585, 11585))
    expect(sm.phasor(96), (-11585, 11585))
    expect(sm.phasor(224), (11585, -11585))
    expect(sm.phasor(255), (16379, -402))


@test
def phase_index_and_group():
    expect(sm.phase_index(200, 200), 64)
    expect(sm.phase_index(0x7E0, 1), 224)
    expect(sm.phase_index(0x7E0, 3), 160)
    expect(sm.phase_index(2047, 1), 255)
    expect(sm.tone_group(0x7E0), 126)
    expect(sm.tone_group(0x00F), 0)
    expect(sm.tone_group(0x010), 1)


@test
def sample_packing():
    word = sm.pack_samples([(1, -1), (0, 0), (0, 0), (-2048, 2047)])
    expect(word, 0x7FF800000000000000FFF001)
    expect(sm.unpack_samples(word), [(1, -1), (0, 0), (0, 0), (-2048, 2047)])
    expect_raises(ValueError, sm.pack_samples, [(2048, 0), (0, 0), (0, 0), (0, 0)])


@test
def coefficient_packing():
    word = sm.pack_coeffs([(16384, -1), (0, 0), (0, 0), (-32768, 32767)])
    expect(word, 0x7FFF80000000000000000000FFFF4000)
    expect(sm.unpack_coeffs(word), [(16384, -1), (0, 0), (0, 0), (-32768, 32767)])


@test
def settings_registers():
    expect(sm.Settings.reset().to_registers(), (0, 0, [0xFAC] * 74))
    settings = sm.Settings.from_registers(0xFFFFFF03, 0x04030201, [0xFFFFF123] * 74)
    expect((settings.stbc, settings.two_streams, settings.steer_set), (True, True, 1))
    expect(settings.shift, [1, 2, 3, 4])
    expect(settings.ru_map[73], 0x123)
    expect(settings.to_registers()[0:2], (0x103, 0x04030201))


# ARITHMETIC STEPS
@test
def crossbar_routes_and_disables():
    sts = [(1, 2), (3, 4), (5, 6), (7, 8)]
    ru_map = [0xFAC] * 74
    ru_map[5] = 0x907
    expect(sm.crossbar(sts, 0, ru_map), ([(1, 2), (3, 4), (5, 6), (7, 8)], False))
    expect(sm.crossbar(sts, 5, ru_map), ([(7, 8), (0, 0), (1, 2), (1, 2)], False))
    expect(sm.crossbar(sts, 74, ru_map), ([(0, 0)] * 4, True))


@test
def rounding_half_up_at_halves():
    sums = [(2048, -2048), (6144, -6144), (2047, -2049), (0, 0)]
    expect(sm.round_rows(sums), [(1, 0), (2, -1), (0, -1), (0, 0)])
    expect(sm.rotate((2, -2), (16384, 0)), (1, 0))
    expect(sm.rotate((6, -6), (16384, 0)), (2, -1))
    expect(sm.rotate((-2, 2), (0, 16384)), (1, 1))
    expect(sm.rotate((2, -2), (0, 16384)), (0, 0))


@test
def rotate_saturates():
    expect(sm.rotate((8188, -8192), (16384, 0)), (2047, -2048))
    expect(sm.rotate((8192, -8196), (16384, 0)), (2047, -2048))
    expect(sm.rotate((8190, -8194), (16384, 0)), (2047, -2048))
    expect(sm.rotate((8189, -8195), (16384, 0)), (2047, -2048))
    expect(sm.rotate((8186, -8190), (16384, 0)), (2047, -2047))


@test
def map_tone_saturation():
    store = sm.SteeringStore()
    one = (16384, 0)
    minus_one = (-16384, 0)
    zero = (0, 0)
    load_matrix(store, 0, 0, [[one, one, zero, zero],
                              [one, zero, zero, zero],
                              [minus_one, zero, zero, zero],
                              [minus_one, minus_one, zero, zero]])
    sts = [(2047, -2048), (1, -1), (0, 0), (0, 0)]
    outputs, ru_error = sm.map_tone(sts, 0, 0, sm.Settings.reset(), store)
    expect(outputs, [(2047, -2048), (2047, -2048), (-2047, 2047), (-2048, 2047)])
    expect(ru_error, False)


@test
def map_tone_with_cyclic_shift():
    store = sm.SteeringStore()
    zero = (0, 0)
    load_matrix(store, 0, 2, [[(12288, 4096), zero, zero, zero],
                              [zero, (16384, 0), zero, zero],
                              [zero] * 4,
                              [zero] * 4])
    settings = settings_with(shift=[1, 3, 0, 0])
    sts = [(1000, -500), (-100, 40), (0, 0), (0, 0)]
    outputs, _ = sm.map_tone(sts, 0, 32, settings, store)
    expect(outputs, [(530, -707), (99, 42), (0, 0), (0, 0)])


@test
def ru_index_out_of_map():
    store = sm.SteeringStore()
    load_matrix(store, 0, 0, diagonal((16384, 0)))
    sts = [(100, -100), (200, 50), (-7, 3), (1, 1)]
    expect(sm.map_tone(sts, 74, 0, sm.Settings.reset(), store), ([(0, 0)] * 4, True))
    expect(sm.map_tone(sts, 127, 0, sm.Settings.reset(), store), ([(0, 0)] * 4, True))
    expect(sm.map_tone(sts, 73, 0, sm.Settings.reset(), store), (sts, False))


@test
def unwritten_steering_word():
    store = sm.SteeringStore()
    for row in range(3):
        store.write(0, row, 4, [(0, 0)] * 4)
    expect_raises(sm.UnwrittenWord, store.matrix, 0, 4)
    expect_raises(sm.UnwrittenWord, store.word, 1, 0, 4)
    expect_raises(sm.UnwrittenWord, sm.map_tone, [(0, 0)] * 4, 80, 64, sm.Settings.reset(), store)
    store.write(0, 3, 4, 0x00000001)
    expect(store.matrix(0, 4)[3], [(1, 0), (0, 0), (0, 0), (0, 0)])


@test
def agrees_with_floating_point():
    generator = random.Random(7)
    store = sm.SteeringStore()
    matrix = [[(generator.randint(-12000, 12000), generator.randint(-12000, 12000)) for c in range(4)]
              for r in range(4)]
    load_matrix(store, 1, 9, matrix)
    for _ in range(300):
        shift = [generator.randint(0, 255) for r in range(4)]
        settings = settings_with(steer_set=1, shift=shift)
        tone = 9 * 16 + generator.randint(0, 15)
        sts = [(generator.randint(-600, 600), generator.randint(-600, 600)) for c in range(4)]
        outputs, _ = sm.map_tone(sts, 3, tone, settings, store)
        for r in range(4):
            row = sum(complex(*matrix[r][c]) / 16384 * complex(*sts[c]) for c in range(4))
            turn = ((tone % 256) * shift[r]) % 256
            exact = row * cmath.exp(-2j * math.pi * turn / 256)
            if max(abs(exact.real), abs(exact.imag)) < 2040:
                error = max(abs(outputs[r][0] - exact.real), abs(outputs[r][1] - exact.imag))
                if error > 0.85:
                    raise AssertionError("chain %d of %r differs from %r by %.3f" % (r, outputs[r], exact, error))


# CLIPPING
def row_clip_matrix(row, clipping=16390, edge=16387):
    """Column 0 steers every row, and only the given row reaches past the 12-bit range."""
    zero = (0, 0)
    return [[(clipping if r == row else edge, 0), zero, zero, zero] for r in range(4)]


@test
def clip_range_edges():
    no_shift = (16384, 0)
    expect(sm.rotate_unsaturated((8189, -8192), no_shift), (2047, -2048))
    expect(sm.rotate_unsaturated((8190, -8195), no_shift), (2048, -2049))
    expect(sm.rotate((8190, -8195), no_shift), (2047, -2048))
    expect([sm.clips(value) for value in (2047, 2048, -2048, -2049)], [False, True, False, True])
    expect(sm.clip_mask([(2047, -2048), (0, 2048), (-2049, 0), (0, 0)]), 0b0110)


@test
def clip_of_each_chain_alone():
    store = sm.SteeringStore()
    for row in range(4):
        load_matrix(store, 0, row, row_clip_matrix(row))
    samples = {"I high": (2047, 0), "I low": (-2048, 0), "Q high": (0, 2047), "Q low": (0, -2048)}
    for row in range(4):
        for name, sample in samples.items():
            sts = [sample, (-2048, 2047), (2047, -2048), (1, 1)]
            values, _ = sm.chain_values(sts, 0, 16 * row, sm.Settings.reset(), store)
            expect((name, sm.clip_mask(values)), (name, 1 << row))
            outputs, _ = sm.map_tone(sts, 0, 16 * row, sm.Settings.reset(), store)
            expect(len(set(outputs)), 1)


@test
def clip_after_rotation():
    store = sm.SteeringStore()
    load_matrix(store, 0, 0, diagonal((16384, 0)))
    sts = [(1500, 1500), (0, 0), (0, 0), (0, 0)]
    values, _ = sm.chain_values(sts, 0, 1, settings_with(shift=[32, 0, 0, 0]), store)
    expect(values[0], (2121, 0))
    expect(sm.clip_mask(values), 0b0001)
    values, _ = sm.chain_values(sts, 0, 1, sm.Settings.reset(), store)
    expect(sm.clip_mask(values), 0)


@test
def clip_status_bits():
    model = sm.SmapModel()
    for row in range(4):
        load_matrix(model.store, 0, row, row_clip_matrix(row))
    model.apply()
    quiet = direct_tone([(2047, 0), (0, 0), (0, 0), (0, 0)], tone=16 * 4)
    load_matrix(model.store, 0, 4, diagonal((16384, 0)))
    output = model.send_packet([[quiet]])
    expect((output.clips, model.reg_read(sm.STATUS)), ([0], 0x000))

    output = model.send_packet([[direct_tone([(0, -2048), (0, 0), (0, 0), (0, 0)], tone=16 * 2)]])
    expect(output[0].data[2], (0, -2048))
    expect((output.clips, model.reg_read(sm.STATUS)), ([0b0100], sm.STATUS_CLIPPED2))
    model.send_packet([[direct_tone([(2047, 0), (0, 0), (0, 0), (0, 0)], tone=16 * 3)]])
    expect(model.reg_read(sm.STATUS), sm.STATUS_CLIPPED2 | sm.STATUS_CLIPPED3)

    # only a clear or a core reset removes them
    model.apply()
    model.cfg_reset()
    expect(model.reg_read(sm.STATUS), 0x1800)
    model.apply(clear_sticky=True)
    expect(model.reg_read(sm.STATUS), 0x000)
    model.send_packet([[direct_tone([(-2048, 0), (0, 0), (0, 0), (0, 0)], tone=0)]])
    expect(model.reg_read(sm.STATUS), sm.STATUS_CLIPPED0)
    model.core_reset()
    expect(model.reg_read(sm.STATUS), 0x004)


@test
def clip_in_stbc_symbols():
    model = sm.SmapModel()
    load_matrix(model.store, 0, 1, row_clip_matrix(1))
    model.reg_write(sm.MODE, sm.MODE_STBC)
    model.apply()
    even = sm.Tone([(0, 100), (9, 9), (9, 9), (9, 9)], tone=16)
    odd = sm.Tone([(0, 2047), (9, 9), (9, 9), (9, 9)], tone=16)
    output = model.send_packet(sm.mark_packet([[even], [odd]]))
    expect(output.clips, [0, 0b0010])
    expect(model.reg_read(sm.STATUS), sm.STATUS_CLIPPED1)

    # the packet's own events, without the model
    output = sm.process_packet(sm.mark_packet([[odd], [even]]), model.active, model.store)
    expect((output.clips, output.clipped()), ([0b0010, 0], 0b0010))
    fresh = sm.SmapModel()
    fresh.record(output)
    expect(fresh.reg_read(sm.STATUS), 0x004 | sm.STATUS_CLIPPED1)


# STBC
@test
def alamouti_review_r2_case():
    even = sm.Tone([(300, -7), (9, 9), (9, 9), (9, 9)], ru=0, tone=5, symbol_start=True, symbol_end=True,
                   packet_start=True)
    odd = sm.Tone([(-2048, 100), (9, 9), (9, 9), (9, 9)], ru=0, tone=5, symbol_start=True, symbol_end=True)
    encoded = sm.stbc_encode([[even], [odd]], two_streams=False)
    expect(encoded[0][0].data, [(300, -7), (2048, 100), (0, 0), (0, 0)])
    expect(encoded[1][0].data, [(-2048, 100), (300, 7), (0, 0), (0, 0)])
    expect(encoded[0][0].packet_start, True)
    expect(encoded[1][0].packet_start, False)
    expect(encoded.overflow, False)

    store = sm.SteeringStore()
    load_matrix(store, 0, 0, diagonal((12288, 0)))
    settings = settings_with(stbc=True)
    output = sm.process_packet([[even], [odd]], settings, store)
    expect(output[0].data, [(225, -5), (1536, 75), (0, 0), (0, 0)])
    expect(output[1].data, [(-1536, 75), (225, 5), (0, 0), (0, 0)])

    wrapped, _ = sm.map_tone([(0, 0), (2047, 100), (0, 0), (0, 0)], 0, 5, sm.Settings.reset(), store)
    expect(wrapped[1], (1535, 75))


@test
def alamouti_two_streams():
    even = sm.Tone([(1, 2), (5, 6), (9, 9), (9, 9)], tone=3)
    odd = sm.Tone([(3, 4), (7, 8), (9, 9), (9, 9)], tone=3)
    encoded = sm.stbc_encode([[even], [odd]], two_streams=True)
    expect(encoded[0][0].data, [(1, 2), (-3, 4), (5, 6), (-7, 8)])
    expect(encoded[1][0].data, [(3, 4), (1, -2), (7, 8), (5, -6)])


@test
def alamouti_bad_packets():
    tone = sm.Tone([(0, 0)] * 4)
    expect_raises(ValueError, sm.stbc_encode, [[tone]], False)
    expect_raises(ValueError, sm.stbc_encode, [[tone], [tone, tone]], False)
    expect_raises(ValueError, sm.stbc_encode, [[tone], [sm.Tone([(0, 0)] * 4, tone=1)]], False)


@test
def alamouti_long_symbol_is_cut():
    symbols = [[sm.Tone([(k & 0x7FF, 0), (0, 0), (0, 0), (0, 0)], tone=k) for k in range(1030)] for _ in range(2)]
    sm.mark_packet(symbols)
    encoded = sm.stbc_encode(symbols, False)
    expect([len(symbol) for symbol in encoded], [1024, 1024])
    expect(encoded.overflow, True)
    expect(encoded[0][1023].tone, 1023)
    expect(encoded[0][1023].symbol_end, True)
    expect(encoded[1][1023].data[1], (1023, 0))


# TRANSACTION MODEL
@test
def register_map():
    model = sm.SmapModel()
    expect(model.reg_read(sm.RU_MAP_BASE + 73), 0xFAC)
    model.reg_write(sm.MODE, 0xFFFFFFFF)
    model.reg_write(sm.SHIFT, 0x80FF0102)
    model.reg_write(0x59, 0xFFFFFFFF)
    model.reg_write(0x5A, 0x12345678)
    expect(model.reg_read(sm.MODE), 0x103)
    expect(model.reg_read(sm.SHIFT), 0x80FF0102)
    expect(model.reg_read(0x59), 0xFFF)
    expect(model.reg_read(0x5A), 0)
    expect(model.reg_read(sm.CONTROL), 0)
    expect(model.reg_read(sm.STATUS), 0x004)
    model.cfg_reset()
    expect(model.reg_read(sm.MODE), 0)
    expect(model.reg_read(0x59), 0xFAC)


@test
def load_set_rule():
    model = sm.SmapModel()
    word = sm.pack_coeffs([(16384, 0), (0, 0), (0, 0), (0, 0)])
    expect(model.load_set(), 1)
    expect(model.load_ready(), True)
    expect(model.load(0, 0, word, first=True, last=True), 1)
    expect(model.reg_read(sm.STATUS), 0x084)
    expect_raises(sm.NotReady, model.send_packet, [[direct_tone([(0, 0)] * 4)]])

    model.reg_write(sm.MODE, 0x100)
    model.reg_write(sm.CONTROL, sm.CONTROL_APPLY)
    expect(model.load_set(), None)
    expect(model.load_ready(), False)
    expect_raises(sm.NotReady, model.load, 1, 0, word, True)
    expect(model.reg_read(sm.STATUS), 0x080)

    for row in range(1, 4):
        model.store.write(1, row, 0, [(0, 0)] * 4)
    model.send_packet([[direct_tone([(0, 0)] * 4)]])
    expect(model.reg_read(sm.STATUS), 0x180)
    expect(model.load_set(), 0)
    expect(model.load(2, 5, word, first=True), 0)
    expect(model.reg_read(sm.STATUS), 0x180)
    expect(model.load(2, 6, word, last=True), 0)
    expect(model.reg_read(sm.STATUS), 0x1C0)

    model.core_reset()
    expect(model.reg_read(sm.STATUS), 0x004)
    expect(model.load_set(), 1)
    expect(model.store.word(1, 0, 0), word)
    expect(model.store.word(0, 2, 6), word)
    expect(model.reg_read(sm.MODE), 0x100)


@test
def complete_set_is_protected():
    model = sm.SmapModel()
    old = sm.pack_coeffs([(100, 0), (0, 0), (0, 0), (0, 0)])
    new = sm.pack_coeffs([(-100, 0), (0, 0), (0, 0), (0, 0)])
    for row in range(4):
        model.load(row, 3, old, first=row == 0, last=row == 3)
    expect(model.reg_read(sm.STATUS) & sm.STATUS_SET1_COMPLETE, sm.STATUS_SET1_COMPLETE)
    expect(model.load_ready(), False)
    expect_raises(sm.NotReady, model.load, 0, 3, new, True, True)
    expect(model.store.word(1, 0, 3), old)

    # an apply of the active set leaves the complete set locked
    model.reg_write(sm.CONTROL, sm.CONTROL_APPLY)
    expect(model.load_ready(), False)

    # the set is applied, keeps its bit while active, and the old active set becomes the free load set
    model.reg_write(sm.MODE, 0x100)
    model.reg_write(sm.CONTROL, sm.CONTROL_APPLY)
    model.send_packet([[direct_tone([(0, 0)] * 4, tone=3 * 16)]])
    expect(model.reg_read(sm.STATUS), 0x180)
    expect(model.load_set(), 0)
    expect(model.load_ready(), True)
    for row in range(4):
        model.load(row, 3, new, first=row == 0, last=row == 3)
    expect(model.reg_read(sm.STATUS), 0x1C0)

    # a switch back to set 0 frees set 1, which was complete while active
    model.reg_write(sm.MODE, 0x000)
    model.reg_write(sm.CONTROL, sm.CONTROL_APPLY)
    expect(model.load_ready(), False)
    model.send_packet([[direct_tone([(0, 0)] * 4, tone=3 * 16)]])
    expect(model.reg_read(sm.STATUS), 0x040)
    expect(model.load_set(), 1)
    expect(model.load_ready(), True)


@test
def discard_load():
    model = sm.SmapModel()
    old = sm.pack_coeffs([(100, 0), (0, 0), (0, 0), (0, 0)])
    stray = sm.pack_coeffs([(7, 7), (0, 0), (0, 0), (0, 0)])
    model.load(0, 9, old, first=True, last=True)
    expect(model.load_ready(), False)

    # CLEAR_STICKY alone does not free the set
    model.reg_write(sm.CONTROL, sm.CONTROL_APPLY | sm.CONTROL_CLEAR_STICKY)
    expect(model.load_ready(), False)
    model.reg_write(sm.CONTROL, sm.CONTROL_DISCARD_LOAD)
    expect(model.load_ready(), False)

    model.reg_write(sm.CONTROL, sm.CONTROL_APPLY | sm.CONTROL_DISCARD_LOAD)
    expect(model.reg_read(sm.STATUS), 0x000)
    expect(model.load_ready(), True)

    # the discarded set keeps its contents, and words without sld_first are dropped
    expect(model.load(0, 9, stray), None)
    expect(model.load(1, 9, stray, last=True), None)
    expect(model.reg_read(sm.STATUS), 0x000)
    expect(model.store.word(1, 0, 9), old)
    expect(model.store.written(1, 1, 9), False)

    # a discard in the middle of a load ends that load
    model.load(2, 9, old, first=True)
    model.reg_write(sm.CONTROL, sm.CONTROL_APPLY | sm.CONTROL_DISCARD_LOAD)
    expect(model.load(3, 9, stray, last=True), None)
    expect(model.reg_read(sm.STATUS), 0x000)
    expect(model.store.word(1, 2, 9), old)


@test
def queued_applies_merge():
    apply = sm.CONTROL_APPLY
    clear = sm.CONTROL_CLEAR_STICKY
    discard = sm.CONTROL_DISCARD_LOAD
    expect(sm.merge_applies([]), 0)
    expect(sm.merge_applies([apply, apply]), apply)
    expect(sm.merge_applies([apply | clear, apply | discard, apply]), apply | clear | discard)
    expect(sm.merge_applies([clear | discard, apply, 0x8 | apply]), apply)
    expect(sm.merge_applies([discard]), 0)

    model = sm.SmapModel()
    word = sm.pack_coeffs([(30, -30), (0, 0), (0, 0), (0, 0)])
    model.load(0, 2, word, first=True, last=True)
    model.late_symbol()
    expect(model.reg_read(sm.STATUS), 0x08C)

    # applies queued without DISCARD_LOAD leave the complete set locked
    model.queued_applies([apply, apply])
    expect(model.reg_read(sm.STATUS), 0x088)
    expect(model.load_ready(), False)
    expect_raises(sm.NotReady, model.load, 0, 2, word, True)
    model.queued_applies([apply, apply | clear, apply])
    expect(model.reg_read(sm.STATUS), 0x080)
    expect(model.load_ready(), False)

    # one queued DISCARD_LOAD frees the set even when a later apply merges without it
    model.queued_applies([apply, apply | discard, apply])
    expect(model.reg_read(sm.STATUS), 0x000)
    expect(model.load(1, 2, word, last=True), None)
    expect(model.store.written(1, 1, 2), False)
    expect_raises(ValueError, model.queued_applies, [discard, apply])


@test
def loads_begin_with_a_first_word():
    model = sm.SmapModel()
    word = sm.pack_coeffs([(1, 2), (3, 4), (5, 6), (7, 8)])
    other = sm.pack_coeffs([(-1, -2), (0, 0), (0, 0), (0, 0)])

    # after reset no load is open
    expect(model.load(0, 1, word), None)
    expect(model.load(0, 2, word, last=True), None)
    expect(model.reg_read(sm.STATUS), 0x004)
    expect(model.store.written(1, 0, 1), False)

    # a one-word load is complete
    expect(model.load(0, 1, word, first=True, last=True), 1)
    expect(model.reg_read(sm.STATUS), 0x084)

    # a first word in the middle of a load restarts it, and the earlier words stay written
    model.reg_write(sm.CONTROL, sm.CONTROL_APPLY | sm.CONTROL_DISCARD_LOAD)
    model.load(0, 3, word, first=True)
    model.load(1, 3, word)
    model.load(0, 4, other, first=True)
    expect(model.reg_read(sm.STATUS), 0x000)
    model.load(1, 4, other, last=True)
    expect(model.reg_read(sm.STATUS), 0x080)
    expect(model.store.word(1, 1, 3), word)
    expect(model.store.word(1, 0, 4), other)

    # a load cut by a set change is dropped in the new load set until its next first word
    model.reg_write(sm.CONTROL, sm.CONTROL_APPLY | sm.CONTROL_DISCARD_LOAD)
    model.load(2, 5, word, first=True)
    model.reg_write(sm.MODE, 0x100)
    model.reg_write(sm.CONTROL, sm.CONTROL_APPLY)
    expect_raises(sm.NotReady, model.load, 3, 5, word)
    for row in range(4):
        model.store.write(1, row, 0, [(0, 0)] * 4)
    model.send_packet([[direct_tone([(0, 0)] * 4)]])
    expect(model.load_set(), 0)
    expect(model.load(3, 5, other, last=True), None)
    expect(model.reg_read(sm.STATUS), 0x100)
    expect(model.store.written(0, 3, 5), False)

    # an apply that arms the active set again lets a paused load go on
    model.load(0, 6, word, first=True)
    model.reg_write(sm.MODE, 0x000)
    model.reg_write(sm.CONTROL, sm.CONTROL_APPLY)
    expect(model.load_ready(), False)
    model.reg_write(sm.MODE, 0x100)
    model.reg_write(sm.CONTROL, sm.CONTROL_APPLY)
    expect(model.load(1, 6, word, last=True), 0)
    expect(model.reg_read(sm.STATUS), 0x140)

    # a core reset ends a load in progress
    model.core_reset()
    model.load(0, 7, word, first=True)
    model.core_reset()
    expect(model.load(1, 7, word, last=True), None)
    expect(model.reg_read(sm.STATUS), 0x004)


@test
def core_reset_drops_tones_until_a_packet_start():
    model = sm.SmapModel()
    load_matrix(model.store, 0, 0, diagonal((16384, 0)))
    tail = [sm.Tone([(5, 5)] * 4, ru=100, tone=k, symbol_start=k == 2, symbol_end=k == 3) for k in range(4)]
    expect_raises(sm.NotReady, model.drop_tones, tail)
    model.apply()
    expect(model.drop_tones(tail), 4)
    expect(model.reg_read(sm.STATUS), 0x000)
    expect_raises(ValueError, model.drop_tones, [direct_tone([(0, 0)] * 4)])

    output = model.send_packet([[direct_tone([(9, -9), (0, 0), (0, 0), (0, 0)])]])
    expect(output[0].data, [(9, -9), (0, 0), (0, 0), (0, 0)])
    expect_raises(ValueError, model.drop_tones, tail)

    model.core_reset()
    model.apply()
    expect(model.drop_tones(tail[2:]), 2)
    expect(model.reg_read(sm.STATUS), 0x000)


@test
def set_swap_between_packets():
    model = sm.SmapModel()
    for row in range(4):
        model.store.write(0, row, 0, diagonal((16384, 0))[row])
    model.apply()
    tone = [(100, -50), (0, 0), (0, 0), (0, 0)]
    output_a = model.send_packet([[direct_tone(tone)]])
    expect(output_a[0].data, [(100, -50), (0, 0), (0, 0), (0, 0)])

    for row in range(4):
        model.load(row, 0, diagonal((-16384, 0))[row], first=row == 0, last=row == 3)
    model.reg_write(sm.MODE, 0x100)
    model.reg_write(sm.SHIFT, 0x00000040)
    model.reg_write(sm.CONTROL, sm.CONTROL_APPLY)
    model.reg_write(sm.SHIFT, 0x00000000)
    model.reg_write(sm.CONTROL, sm.CONTROL_APPLY)
    output_b = model.send_packet([[direct_tone(tone, tone=1)]])
    expect(output_b[0].data, [(-100, 50), (0, 0), (0, 0), (0, 0)])
    expect(model.reg_read(sm.STATUS), 0x180)


@test
def sticky_bits_and_clear():
    model = sm.SmapModel()
    for row in range(4):
        model.store.write(0, row, 0, [(0, 0)] * 4)
    model.apply()
    model.send_packet([[direct_tone([(0, 0)] * 4, ru=74)]])
    expect(model.reg_read(sm.STATUS), 0x020)
    model.reg_write(sm.CONTROL, sm.CONTROL_CLEAR_STICKY)
    model.reg_write(sm.CONTROL, sm.CONTROL_APPLY)
    expect(model.reg_read(sm.STATUS), 0x020)
    model.reg_write(sm.CONTROL, sm.CONTROL_APPLY | sm.CONTROL_CLEAR_STICKY)
    expect(model.reg_read(sm.STATUS), 0x000)


@test
def stbc_overflow_status():
    model = sm.SmapModel()
    for group in range(65):
        load_matrix(model.store, 0, group, diagonal((16384, 0)))
    model.reg_write(sm.MODE, 0x001)
    model.apply()
    symbols = [[sm.Tone([(5, -5), (0, 0), (0, 0), (0, 0)], tone=k) for k in range(1030)] for _ in range(2)]
    output = model.send_packet(sm.mark_packet(symbols))
    expect(len(output), 2048)
    expect(output[0].data, [(5, -5), (-5, -5), (0, 0), (0, 0)])
    expect(output[1024].data, [(5, -5), (5, 5), (0, 0), (0, 0)])
    expect(model.reg_read(sm.STATUS), 0x010)


@test
def strobe_inside_the_previous_slot():
    expect(sm.slot_cycles(5), 4)
    expect(sm.latency(5), 10)
    expect(sm.latency(4), 10)
    expect(sm.first_tone_output(20, None, 5), 31)
    previous = 11
    expect([sm.first_tone_output(previous + gap, previous, 5) for gap in range(1, 5)], [None, None, 25, 26])
    expect(sm.first_tone_output(previous, previous, 8), None)
    expect(sm.first_tone_output(previous + 1, previous, 8), 21)


@test
def packet_markers_checked():
    store = sm.SteeringStore()
    load_matrix(store, 0, 0, diagonal((16384, 0)))
    unmarked = sm.Tone([(0, 0)] * 4)
    expect_raises(ValueError, sm.process_packet, [[unmarked]], sm.Settings.reset(), store)
    odd_count = sm.mark_packet([[sm.Tone([(0, 0)] * 4)] for _ in range(3)])
    sm.process_packet(odd_count, sm.Settings.reset(), store)
    expect_raises(ValueError, sm.process_packet, odd_count, settings_with(stbc=True), store)


def main():
    passed = 0
    failed = 0
    for function in TESTS:
        try:
            function()
        except Exception:
            failed += 1
            print("FAIL %s" % function.__name__)
            traceback.print_exc(limit=2, file=sys.stdout)
        else:
            passed += 1
            print("pass %s" % function.__name__)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
