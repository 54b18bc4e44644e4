import os
import random
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rcu_model as m


def test_int8_fold_all_codes():
    for code in range(256):
        value = code - 256 if code >= 128 else code
        assert m.residue_value(m.fold_int8(code)) == value % 127


def test_e4m3_fold_all_codes():
    for code in range(256):
        sign, exponent, mantissa = m.e4m3_fields(code)
        significand = mantissa if exponent == 0 else 8 + mantissa
        exact = significand * 2 ** (max(exponent, 1) - 1) * (-1 if sign else 1)
        assert m.residue_value(m.fold_e4m3(code)) == exact % 127, hex(code)


def test_e4m3_zero_codes_are_both_zero():
    assert m.fold_e4m3(0x00) == 0x00
    assert m.fold_e4m3(0x80) == 0x7F
    assert m.residues_equal(m.fold_e4m3(0x00), m.fold_e4m3(0x80))


def test_parity_byte_is_even():
    for code in range(128):
        assert bin(m.parity_byte(code)).count("1") % 2 == 0


@pytest.mark.parametrize("value", [0, 1, -1, 126, 127, -127, 2**31 - 1, -(2**31), 2**47 - 1, -(2**47),
                                   2**47 - 127, -(2**47) + 127, 127 * 1234567, -127 * 7654321])
def test_word_fold_extremes(value):
    assert m.residue_value(m.fold_word(m.to_word(value))) == value % 127


def test_word_fold_random():
    rng = random.Random(11)
    for _ in range(20000):
        value = rng.randrange(-(2**47), 2**47)
        assert m.residue_value(m.fold_word(m.to_word(value))) == value % 127


def gemm_residue_identity(fmt, fold):
    rng = random.Random(12 + fmt)
    depth = 64
    for _ in range(50):
        if fmt == m.INT8:
            a = [rng.randrange(256) for _ in range(depth)]
            b = [rng.randrange(256) for _ in range(depth)]
            exact = m.exact_int8(a, b)
        else:
            a = [rng.choice([c for c in range(256) if not m.is_nan_e4m3(c)]) for _ in range(depth)]
            b = [rng.choice([c for c in range(256) if not m.is_nan_e4m3(c)]) for _ in range(depth)]
            exact = m.exact_mxfp8(a, b)
        total = sum(m.residue_value(fold(x, fmt)) * m.residue_value(fold(y, fmt)) for x, y in zip(a, b)) % 127
        if total != m.residue_value(m.fold_word(m.to_word(exact))):
            return False
    return True


@pytest.mark.parametrize("fmt", [m.INT8, m.MXFP8])
def test_gemm_residue_identity(fmt):
    assert gemm_residue_identity(fmt, m.fold_element)


def test_identity_catches_a_wrong_fold():
    def rotated_by_exponent(code, fmt):
        if fmt == m.INT8:
            return m.fold_int8(code)
        sign, exponent, mantissa = m.e4m3_fields(code)
        significand = mantissa if exponent == 0 else 8 + mantissa
        residue = m.rotate7(significand, exponent)
        return m.negate7(residue) if sign else residue

    assert not gemm_residue_identity(m.MXFP8, rotated_by_exponent)


def test_block_results_fit_48_bits():
    rng = random.Random(13)
    a = [[0x7E] * 32 for _ in range(32)]
    b = [[0x7E] * 32 for _ in range(32)]
    words = m.block_results(m.MXFP8, a, b)[0][0]
    assert m.word_signed(words[0]) == 32 * (14 * 2**14) ** 2
    a = [[0x80] * 128 for _ in range(32)]
    b = [[0x80] * 32 for _ in range(128)]
    assert m.word_signed(m.block_results(m.INT8, a, b)[0][0][0]) == 128 * 128 * 128


@pytest.mark.parametrize("terms", [4, 8])
def test_cycle_model_clean_block(terms):
    import gen_cases
    case = gen_cases.case_workload(terms).build()
    assert case.events == []
    assert case.checker.steps == 2 * 128 // terms * 32
    assert not case.checker.slots
