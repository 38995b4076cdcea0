import random

import pytest

import rs

PARITIES = range(0, 17, 2)


def random_codeword(generator, parity):
    message = [generator.randrange(256) for _ in range(rs.ROWS - parity)]
    return rs.encode(message, parity)


def add_errors(generator, word, count):
    received = list(word)
    for r in generator.sample(range(rs.ROWS), count):
        received[r] ^= generator.randrange(1, 256)
    return received


def massey(syndrome_list):
    """Massey's algorithm with division, to cross-check the inversionless form."""
    locator, previous = [1], [1]
    length, shift, last_delta = 0, 1, 1
    for r in range(len(syndrome_list)):
        delta = syndrome_list[r]
        for i in range(1, length + 1):
            if i < len(locator):
                delta ^= rs.mul(locator[i], syndrome_list[r - i])
        if delta == 0:
            shift += 1
            continue
        scale = rs.mul(delta, rs.inverse(last_delta))
        updated = locator + [0] * max(0, len(previous) + shift - len(locator))
        for i, coefficient in enumerate(previous):
            updated[i + shift] ^= rs.mul(scale, coefficient)
        if 2 * length <= r:
            previous, length, last_delta, shift = locator, r + 1 - length, delta, 1
        else:
            shift += 1
        locator = updated
    while len(locator) > 1 and locator[-1] == 0:
        locator.pop()
    return locator, length


def test_field():
    assert rs.EXP[8] == 0x1D
    for a in range(1, 256):
        assert rs.mul(a, rs.inverse(a)) == 1
    assert len(set(rs.EXP[:255])) == 255


@pytest.mark.parametrize("parity", PARITIES)
def test_codeword_has_zero_syndromes(parity):
    generator = random.Random(parity)
    for _ in range(20):
        message = [generator.randrange(256) for _ in range(rs.ROWS - parity)]
        word = rs.encode(message, parity)
        assert word[: rs.ROWS - parity] == message
        assert rs.syndromes(word, parity) == [0] * parity


@pytest.mark.parametrize("parity", PARITIES)
def test_round_trip_up_to_t_errors(parity):
    generator = random.Random(100 + parity)
    t = parity // 2
    for count in range(t + 1):
        for _ in range(30):
            word = random_codeword(generator, parity)
            received = add_errors(generator, word, count)
            corrected, failed, corrected_count = rs.decode(received, parity)
            assert not failed
            assert corrected == word
            assert corrected_count == count


@pytest.mark.parametrize("parity", [p for p in PARITIES if p > 0])
def test_t_plus_one_errors_mostly_fail(parity):
    generator = random.Random(200 + parity)
    t = parity // 2
    trials = 200
    failures = 0
    for _ in range(trials):
        word = random_codeword(generator, parity)
        received = add_errors(generator, word, t + 1)
        corrected, failed, corrected_count = rs.decode(received, parity)
        if failed:
            failures += 1
            assert corrected == received
            assert corrected_count == 0
        else:
            assert rs.syndromes(corrected, parity) == [0] * parity
            assert corrected_count <= t
    # A shortened code miscorrects more often at small t.
    assert failures >= (0.5 if t == 1 else 0.8) * trials


def test_parity_zero_never_fails():
    generator = random.Random(7)
    word = [generator.randrange(256) for _ in range(rs.ROWS)]
    assert rs.decode(word, 0) == (word, False, 0)


def test_length_rule_rejects_returning_locator():
    parity = 8
    generator = random.Random(8)
    word = random_codeword(generator, parity)
    pattern = rs.pattern_with_syndromes([1, 0, 0, 0, 0, 0, 0, 0], list(range(0, 64, 8)))
    assert pattern is not None
    received = [a ^ b for a, b in zip(word, pattern)]
    assert rs.syndromes(received, parity) == [1, 0, 0, 0, 0, 0, 0, 0]

    locator, length = rs.berlekamp_massey([1, 0, 0, 0, 0, 0, 0, 0])
    assert length == 1
    assert rs.degree(locator) == 0

    assert rs.decode(received, parity) == (received, True, 0)


def test_length_rule_rejects_full_root_count():
    syndrome_list = [0, 0, 163, 215]
    locator, length = rs.berlekamp_massey(syndrome_list)
    assert length == 3
    assert rs.degree(locator) == 3
    roots = [r for r in range(rs.ROWS) if rs.poly_eval(locator, rs.power(-(63 - r))) == 0]
    assert len(roots) == 3

    received = rs.pattern_with_syndromes(syndrome_list, list(range(4)))
    assert rs.syndromes(received, 4) == syndrome_list
    assert rs.decode(received, 4) == (received, True, 0)


def test_inversionless_matches_massey():
    generator = random.Random(9)
    for _ in range(500):
        parity = generator.choice([2, 4, 8, 12, 16])
        syndrome_list = [generator.randrange(256) if generator.random() < 0.7 else 0 for _ in range(parity)]
        scaled, length = rs.berlekamp_massey(syndrome_list)
        reference, reference_length = massey(syndrome_list)
        assert length == reference_length
        assert len(scaled) == len(reference)
        ratio = rs.mul(scaled[0], rs.inverse(reference[0]))
        assert scaled == [rs.mul(ratio, c) for c in reference]
        assert rs.degree(scaled) <= length


def test_bad_arguments():
    with pytest.raises(ValueError):
        rs.encode([0] * 60, 3)
    with pytest.raises(ValueError):
        rs.decode([0] * 64, 18)
    with pytest.raises(ValueError):
        rs.decode([0] * 63, 4)
