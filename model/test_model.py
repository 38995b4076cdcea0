import multiprocessing
import os
import random

import pytest

import channel
import gen_cases
import gen_path_rows
import juneberry_model as model
import path_faults
import polar

LIGHT = model.Configuration.from_order(150, (16, 12, 8, 8))
REFERENCE = model.Configuration.from_order(24, (16, 12, 8, 8))


@pytest.fixture(scope="module")
def starmap():
    with multiprocessing.Pool(min(4, len(os.sched_getaffinity(0)))) as pool:
        yield pool.starmap


# CHECKS

def check_round_trip(rows, decoding):
    assert decoding.rows == rows
    assert decoding.stage_corrected == [0, 0, 0, 0]
    assert not any(decoding.stage_failed)
    assert decoding.repeated_rows == []


def check_status(word, kind, failures=0, corrected=0, tag=0):
    assert word >> 28 == kind
    assert (word >> 24) & 0xF == failures
    assert (word >> 16) & 0xFF == corrected
    assert word & 0xFFFF == tag


def check_kinds(beats, kinds, tags=None):
    packets = model.Block().feed(beats)
    assert [packet.kind for packet in packets] == kinds
    if tags is not None:
        assert [packet.tag for packet in packets] == tags


def check_limits(config, decoding, rows, errors, erased_rows):
    limit = [p // 2 for p in config.parity]
    truth = [model.stage_symbols(config, rows, s + 1) for s in range(model.STAGES)]
    made = [sum(a != b for a, b in zip(decoding.decided[s], truth[s])) for s in range(model.STAGES)]
    assert made == list(errors)
    for s in range(model.STAGES):
        if errors[s] <= limit[s]:
            assert not decoding.stage_failed[s]
            assert decoding.stage_corrected[s] == errors[s]
            assert decoding.corrected[s] == truth[s]
        else:
            assert decoding.stage_failed[s]
            assert decoding.stage_corrected[s] == 0
            assert decoding.corrected[s] == decoding.decided[s]
    for r in range(model.ROWS):
        if r not in erased_rows:
            assert decoding.rows[r] == rows[r]
    for s in range(model.STAGES):
        assert model.stage_symbols(config, decoding.rows, s + 1) == decoding.corrected[s]


def check_row_jobs(config, calls, symbols_by_stage):
    """Row jobs of stage s freeze F_s and take the given symbols of earlier stages as known values."""
    assert len(calls) == model.STAGES + 1
    for stage, jobs in enumerate(calls[:model.STAGES], start=1):
        assert len(jobs) == model.ROWS
        assert all(frozen == config.frozen_flags(stage) for _, frozen, _ in jobs)
        for earlier in range(1, stage):
            positions = config.symbol_positions(earlier)
            assert [model.get_symbol(known, positions) for _, _, known in jobs] == symbols_by_stage[earlier - 1]
    assert all(frozen == config.frozen_flags(model.STAGES + 1) for _, frozen, _ in calls[-1])


# HELPERS

def noiseless_codeword(config, seed):
    rng = random.Random(seed)
    rows = model.encode_codeword(config, rng)
    return rows, [channel.row_channel(u, 0, rng) for u in rows]


def erased_codeword(config, errors, seed):
    rng = random.Random(seed)
    erased_rows = rng.sample(range(model.ROWS - max(config.parity)), errors[0])

    def choose(stage, row):
        if row not in erased_rows:
            return None
        return rng.randrange(1, 256) if erased_rows.index(row) < errors[stage - 1] else 0

    rows = model.encode_codeword(config, rng, choose)
    llr_rows = [channel.erased() if r in erased_rows else channel.row_channel(u, 0, rng)
                for r, u in enumerate(rows)]
    return rows, llr_rows, erased_rows


def config_packet(config, tag=1):
    return model.configuration_packet(config, tag)


def header_only(packet_type, length, tag, body, check_error=0):
    return model.packet_beats(model.make_header(packet_type, length, tag, check_error=check_error), body)


# ROUND TRIP

def test_round_trip_without_noise(starmap):
    rows, llr_rows = noiseless_codeword(LIGHT, 1)
    decoding = model.decode_codeword(LIGHT, llr_rows, starmap)
    check_round_trip(rows, decoding)
    assert decoding.status(0x1234) == 0x10001234

    wrong = [list(u) for u in rows]
    wrong[5][200] ^= 1
    with pytest.raises(AssertionError):
        check_round_trip(wrong, decoding)


def check_encoded(config, rows):
    for stage in range(1, model.STAGES + 1):
        symbols = model.stage_symbols(config, rows, stage)
        assert model.rs.decode(symbols, config.parity[stage - 1]) == (symbols, False, 0)
    for u in rows:
        assert all(u[position] == 0 for position in config.frozen[0])


def test_stage_symbols_are_codewords():
    rows = model.encode_codeword(REFERENCE, random.Random(2))
    check_encoded(REFERENCE, rows)

    wrong = [list(u) for u in rows]
    wrong[7][REFERENCE.symbol_positions(3)[0]] ^= 1
    with pytest.raises(AssertionError):
        check_encoded(REFERENCE, wrong)


def test_llr_beats_round_trip():
    rng = random.Random(3)
    llr_rows = [[rng.randint(-8, 7) for _ in range(model.N)] for _ in range(model.ROWS)]
    beats = model.codeword_beats(llr_rows)
    assert len(beats) == 1024
    assert model.llr_rows_from_beats(beats) == llr_rows
    assert beats[17] & 0xF == llr_rows[1][16] & 0xF

    with pytest.raises(AssertionError):
        assert model.llr_rows_from_beats(beats[1:] + beats[:1]) == llr_rows


def test_output_beat_order():
    u = [0] * model.N
    u[0] = 1
    u[65] = 1
    u[255] = 1
    assert model.row_beats(u) == [1, 2, 0, 1 << 63]

    with pytest.raises(AssertionError):
        assert model.row_beats(u[::-1]) == [1, 2, 0, 1 << 63]


# STATUS WORDS

def test_decoded_status_fields():
    decoding = model.Decoding()
    decoding.stage_failed = [True, False, False, True]
    decoding.stage_corrected = [0, 6, 3, 0]
    word = decoding.status(0xBEEF)
    check_status(word, model.KIND_DECODED, failures=0x9, corrected=9, tag=0xBEEF)

    with pytest.raises(AssertionError):
        check_status(word, model.KIND_DECODED, failures=0x9, corrected=9, tag=0xBEEE)
    with pytest.raises(AssertionError):
        check_status(word, model.KIND_DECODED, failures=0x6, corrected=9, tag=0xBEEF)


def test_status_of_each_kind():
    beats = model.codeword_packet([[0] * model.N] * model.ROWS, 0x11)
    beats += config_packet(LIGHT, 0x12)
    beats += config_packet(model.Configuration(LIGHT.frozen, LIGHT.symbol_set_4, (18, 0, 0, 0)), 0x13)
    beats += header_only(7, 21, 0x14, LIGHT.beats())
    words = [packet.status() for packet in model.Block().feed(beats)]
    check_status(words[0], model.KIND_NOT_CONFIGURED, tag=0x11)
    check_status(words[1], model.KIND_ACCEPTED, tag=0x12)
    check_status(words[2], model.KIND_REJECTED, tag=0x13)
    check_status(words[3], model.KIND_PACKET_ERROR, tag=0x14)

    with pytest.raises(AssertionError):
        check_status(words[2], model.KIND_ACCEPTED, tag=0x13)


# PACKET ERRORS

def test_header_check_byte():
    header = model.make_header(model.TYPE_CONFIGURATION, 21, 0x1234, reserved=0xABCDEF)
    expected = 0xA5 ^ 0x10 ^ 0x15 ^ 0x12 ^ 0x34 ^ 0xAB ^ 0xCD ^ 0xEF
    assert header & 0xFF == expected
    assert model.header_valid(header)
    assert not model.header_valid(header ^ (1 << 20))

    with pytest.raises(AssertionError):
        assert model.header_valid(header ^ 1)


@pytest.mark.parametrize("case", ["check", "type", "length", "short", "header_last", "long"])
def test_packet_errors(case):
    body = LIGHT.beats()
    good = config_packet(LIGHT, 0x50)
    if case == "check":
        bad, tag = header_only(model.TYPE_CONFIGURATION, 21, 0x41, body, check_error=0x80), 0
    elif case == "type":
        bad, tag = header_only(3, 21, 0x42, body), 0x42
    elif case == "length":
        bad, tag = header_only(model.TYPE_CONFIGURATION, 22, 0x43, body + [0]), 0x43
    elif case == "short":
        bad, tag = header_only(model.TYPE_CODEWORD, 1024, 0x44, [0] * 300), 0x44
    elif case == "header_last":
        bad, tag = header_only(model.TYPE_CONFIGURATION, 21, 0x45, []), 0x45
    else:
        # the beat at the stated length lacks in_last, so the drop runs into
        # what looks like a good packet and ends at its in_last
        bad = [(0, word) for _, word in header_only(model.TYPE_CONFIGURATION, 21, 0x46, body)]
        bad += header_only(model.TYPE_CONFIGURATION, 21, 0x47, body)
        tag = 0x46
    check_kinds(bad + good, [model.KIND_PACKET_ERROR, model.KIND_ACCEPTED], [tag, 0x50])

    with pytest.raises(AssertionError):
        check_kinds(good + good, [model.KIND_PACKET_ERROR, model.KIND_ACCEPTED])


def check_phases(phases, kinds):
    block = model.Block()
    seen = []
    for beats, reset_before in phases:
        if reset_before:
            block.reset()
        seen.append([packet.kind for packet in block.feed(beats)])
    assert seen == kinds


def test_reset_clears_configuration():
    blank = model.codeword_packet([[0] * model.N] * model.ROWS, 2)
    phases = [(config_packet(LIGHT), False), (blank, True)]
    check_phases(phases, [[model.KIND_ACCEPTED], [model.KIND_NOT_CONFIGURED]])

    phases[1] = (blank, False)
    with pytest.raises(AssertionError):
        check_phases(phases, [[model.KIND_ACCEPTED], [model.KIND_NOT_CONFIGURED]])


def test_reset_in_mid_packet():
    beats = config_packet(LIGHT, 3)
    check_phases([(beats[:10], False), (beats[10:], False)], [[], [model.KIND_ACCEPTED]])
    check_phases([(beats[:10], False), (beats[10:], True)], [[], [model.KIND_PACKET_ERROR]])

    with pytest.raises(AssertionError):
        check_phases([(beats[:10], False), (beats[10:], True)], [[], [model.KIND_ACCEPTED]])


# CONFIGURATION CHECKS

def rule_breakers():
    frozen = [set(mask) for mask in LIGHT.frozen]
    spare = min(LIGHT.data_positions())
    symbol_set_4 = sorted(LIGHT.symbol_set_4)
    return {
        "parity_18": model.Configuration(frozen, symbol_set_4, (16, 18, 8, 8)),
        "parity_odd": model.Configuration(frozen, symbol_set_4, (16, 12, 7, 8)),
        "not_nested": model.Configuration(
            [frozen[0], (frozen[1] - {min(frozen[0])}) | {spare}, frozen[2], frozen[3]], symbol_set_4, LIGHT.parity),
        "nine_more": model.Configuration([frozen[0]] + [mask | {spare} for mask in frozen[1:]],
                                         symbol_set_4, LIGHT.parity),
        "set_4_in_f_4": model.Configuration(frozen, symbol_set_4[1:] + [min(frozen[3])], LIGHT.parity),
        "set_4_short": model.Configuration(frozen, symbol_set_4[1:], LIGHT.parity),
    }


def check_rejected(config):
    beats = config_packet(config, 9)
    packets = model.Block().feed(beats)
    assert [packet.status() for packet in packets] == [(model.KIND_REJECTED << 28) | 9]


@pytest.mark.parametrize("rule", sorted(rule_breakers()))
def test_configuration_rules(rule):
    config = rule_breakers()[rule]
    assert not config.accepted()
    check_rejected(config)

    with pytest.raises(AssertionError):
        check_rejected(LIGHT)


def check_configuration_after(packets, config):
    block = model.Block()
    for beats in packets:
        block.feed(beats)
    assert block.configuration.beats() == config.beats()


def test_rejected_configuration_keeps_old_one():
    check_configuration_after([config_packet(LIGHT), config_packet(rule_breakers()["parity_18"])], LIGHT)

    with pytest.raises(AssertionError):
        check_configuration_after([config_packet(LIGHT), config_packet(REFERENCE)], LIGHT)


def check_reference(config):
    assert config.accepted()
    assert len(config.frozen[0]) == 24
    assert len(config.data_positions()) == 200
    assert model.Configuration.from_beats(config.beats()).beats() == config.beats()
    words = config.beats()
    words[20] |= 0xE0E0E0E0 | (0xFFFFFFFF << 32)
    assert model.Configuration.from_beats(words).parity == config.parity


def test_reference_configuration():
    check_reference(REFERENCE)

    with pytest.raises(AssertionError):
        check_reference(model.Configuration.from_order(25, (16, 12, 8, 8)))


# REED-SOLOMON LIMITS

@pytest.mark.parametrize("beyond", [0, 1])
def test_rs_limits(starmap, beyond):
    errors = tuple(p // 2 + beyond for p in LIGHT.parity)
    rows, llr_rows, erased_rows = erased_codeword(LIGHT, errors, 4 + beyond)
    calls = []

    def recording_starmap(function, jobs):
        calls.append(list(jobs))
        return starmap(function, calls[-1])

    decoding = model.decode_codeword(LIGHT, llr_rows, recording_starmap)
    check_limits(LIGHT, decoding, rows, errors, erased_rows)
    check_row_jobs(LIGHT, calls, decoding.corrected)
    assert decoding.failure_bits() == (0xF if beyond else 0)
    assert len(calls[-1]) == (0 if beyond else errors[3])

    fewer = tuple(count - 1 for count in errors)
    with pytest.raises(AssertionError):
        check_limits(LIGHT, decoding, rows, fewer, erased_rows)
    if not beyond:
        with pytest.raises(AssertionError):
            check_row_jobs(LIGHT, calls, decoding.decided)


# CASE FILES

def test_case_files(tmp_path):
    phases = [gen_cases.Phase(config_packet(LIGHT, 0x21)), gen_cases.Phase(config_packet(LIGHT, 0x22), True)]
    context = gen_cases.Context(None)
    results = gen_cases.expected(context, phases)
    gen_cases.write_run(str(tmp_path), phases, results)
    lines = (tmp_path / "counts.hex").read_text().splitlines()
    assert lines == [gen_cases.HEADER_LINE, "16", "0", "1", "16", "0", "1"]
    stimulus = (tmp_path / "phase1_stimulus.hex").read_text().splitlines()
    assert stimulus[0] == gen_cases.HEADER_LINE
    assert all(len(line) == 17 for line in stimulus[1:])
    assert stimulus[-1].startswith("1") and stimulus[1].startswith("0")
    assert (tmp_path / "phase1_status.hex").read_text().splitlines()[1] == "20000022"

    with pytest.raises(AssertionError):
        assert (tmp_path / "phase0_status.hex").read_text().splitlines()[1] == "20000022"


# PATH FAULTS

def test_memory_terms_complete_each_chunk():
    for last in (3, 7, 15):
        for chunk in range(last + 1):
            terms = path_faults.memory_terms(last, chunk)
            containing = {c for c in range(last) if c & chunk == chunk}
            assert set(terms) <= containing and len(terms) == len(set(terms))
    assert path_faults.memory_terms(3, 0) == [1]
    assert path_faults.memory_terms(7, 0) == [1, 3, 5]
    with pytest.raises(AssertionError):
        assert path_faults.memory_terms(7, 1) == [3, 5]


def test_kept_path_rows_show_their_faults():
    rows = gen_path_rows.read_rows()
    seed, u, llrs, faults = rows[0]
    for stage in range(1, model.STAGES + 1):
        assert not gen_path_rows.row_shows(u, polar.decode_row(llrs, *gen_path_rows.stage_inputs(u, stage)), stage)
    assert gen_path_rows.faults_shown(u, llrs, faults[:8]) == faults[:8]
    unshown = [i for i in range(len(path_faults.ALL_FAULTS)) if i not in faults][:4]
    assert gen_path_rows.faults_shown(u, llrs, unshown) == []
    with pytest.raises(AssertionError):
        assert gen_path_rows.faults_shown(u, llrs, unshown) == unshown
