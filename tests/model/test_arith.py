import math
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import vsync_model as model  # noqa: E402


def test_rounding_ties_away_from_zero():
    assert model.rnd(5, 1) == 3
    assert model.rnd(-5, 1) == -3
    assert model.rnd(-6, 2) == -2
    assert model.rnd(-2, 2) == -1
    assert model.rnd(-1, 2) == 0
    assert model.rnd(-7, 0) == -7


def test_narrowing_rounds_then_saturates():
    assert model.narrow12(32767) == 2047
    assert model.narrow12(32760) == 2047
    assert model.narrow12(32759) == 2047
    assert model.narrow12(-32768) == -2048
    assert model.narrow12(-32761) == -2048
    assert model.narrow12(8) == 1
    assert model.narrow12(-8) == -1


def test_quotient_saturates_both_ways():
    assert model.quotient(32767, 0, 2047, 0) == (32767, 0)
    assert model.quotient(-32768, 0, 2047, 0) == (-32768, 0)
    assert model.quotient(-32768, -32768, -2048, -2048) == (0, 32767)
    assert model.quotient(-32768, 32767, -2048, 0) == (32767, -32768)
    assert model.quotient(16384, 0, 1024, 0) == (16384, 0)


def test_largest_conjugate_product():
    assert model.conj_product(-2048, -2048, -2048, -2048) == (1 << 23, 0)
    assert model.conj_product(-2048, 2047, 2047, -2048) == (-2 * 2048 * 2047, 2047 * 2047 - 2048 * 2048)
    assert model.conj_product(0, 1, 1, 0) == (0, 1)


def test_normalisation():
    assert model.normalise(0, 0) == (0, 0, True)
    assert model.normalise(16383, -16384) == (16383, -16384, False)
    assert model.normalise(16384, 0) == (8192, 0, False)
    x, y, zero = model.normalise((1 << 39) - 1, -(1 << 39))
    assert not zero and x == 1 << 14 and y == -(1 << 14)
    assert model.normalise(3 << 20, -1) == (12288, 0, False)


def test_vectoring_quadrants():
    assert abs(model.vector_angle(10000, 0)) < 16
    assert abs(model.vector_angle(0, 10000) - 16384) < 16
    assert abs(model.vector_angle(-10000, -10000) + 24576) < 16
    assert abs(model.vector_angle(-10000, 10000) - 24576) < 16
    assert abs(model.vector_angle(-10000, 1) - 32767) < 16
    assert abs(model.vector_angle(-10000, -1) + 32767) < 16


def test_angle_constants():
    table = [round(math.atan(2.0 ** -i) / (2 * math.pi) * 65536) for i in range(14)]
    assert list(model.CORDIC_ANGLES) == table
    gain = math.prod(math.sqrt(1 + 4.0 ** -i) for i in range(14))
    assert model.ROTATION_GAIN == round(32768 / gain)


def test_inverse_spacing():
    assert model.inverse_spacing(0) == 0
    assert model.inverse_spacing(1) == 65536
    assert model.inverse_spacing(3) == 21845
    assert model.inverse_spacing(6) == 10923
    assert model.inverse_spacing(63) == 1040


def test_slope_innovation_wraps_past_half_turn():
    # a spacing of 4 and an eighth of a turn per subcarrier put the comb step at half a turn
    tau = -(1 << 21)
    assert model.timing_update(tau, 0, 32700, 4, 32768, 6554) == (tau - 2176, -435)
    assert model.timing_update(tau, 0, -32700, 4, 32768, 6554) == (tau + 2176, 435)


def test_timing_update_without_spacing_keeps_prediction():
    assert model.timing_update(100, 7, 5000, 0, 65535, 65535) == (107, 7)


def test_carrier_update_uses_old_frequency():
    phi, freq = model.carrier_update(0, 1000, 10, 0, 0)
    assert (phi, freq) == (1000, 1000)
    phi, freq = model.carrier_update(0, 0, 256, 32768, 16384)
    assert (phi, freq) == (32768, 16384)
    phi, freq = model.carrier_update((1 << 23) - 1, 1, 0, 0, 0)
    assert phi == -(1 << 23)


def test_correction_angle_range():
    assert model.correction_angle(-(1 << 23), 0, 0, 0) == 32768
    assert model.correction_angle((1 << 23) - 1, 0, 0, 0) == 32768
    assert model.correction_angle(32767 << 8, 0, 0, 0) == -32767
    assert model.correction_angle(0, 1 << 16, 300, 256) == -(44 << 8)
    assert model.correction_angle(0, -(1 << 20), 511, 0) == model.correction_angle(0, -(1 << 20), 511 - 16, 0)


def test_rotation_and_gain():
    assert model.correct(10000, 0, 0, 0, 0, 0) == (9999, 1)
    xi, xq = model.correct(10000, 0, 1 << 22, 0, 0, 0)
    assert abs(xi) <= 2 and abs(xq + 10000) <= 2
    xi, xq = model.correct(10000, 0, -(1 << 23), 0, 0, 0)
    assert abs(xi + 10000) <= 2 and abs(xq) <= 2
    assert model.correct(32767, 32767, 1 << 21, 0, 0, 0) == (32767, 1)
    assert model.correct(-32768, -32768, 1 << 21, 0, 0, 0) == (-32768, -2)
    assert model.correct(32767, 32767, -(1 << 21), 0, 0, 0) == (-1, 32767)


def test_word_fields():
    word = model.map_word(-2048, 2047, 5, True, 0xF)
    assert word == 0xFD7FF800
    assert model.split_map(word) == (-2048, 2047, 5, 1)
    assert model.split_fft(model.fft_word(-1, -32768)) == (-1, -32768)
    assert model.out_word(True, 0xB, 1, -1) == 0x1BFFFF0001


def test_zero_sums_skip_both_loops():
    states, angles = model.track_transmitter([5, 6, 7, 8], (0, 0), (0, 0), True, 4, 0xFFFFFFFF, 0xFFFFFFFF)
    assert states == [5, 6, 7, 8] and angles == [0, 0]
    states, angles = model.track_transmitter([0, 0, 0, 0], (1 << 30, 0), (0, 1 << 30), False, 1, 32768, 65535)
    assert states[2:] == [0, 0] and angles[1] == model.vector_angle(0, 1 << 14)
