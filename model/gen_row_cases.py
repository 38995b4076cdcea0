"""Writes the row decoder's unit testbench vectors to tests/cases/rows/rows.hex."""

import argparse
import os
import random

import channel
import gen_cases
import polar

CASE_WORDS = 34
REPEAT_STAGE = 5
SIGMA_EDGE = channel.REFERENCE_SIGMA
SIGMA_HIGH = 0.6
SIGMA_QUIET = 0.3


class CountingDecoder(polar.RowDecoder):
    """The model's decoder, counting decisions where a path forks while another dies."""

    def __init__(self, frozen, known):
        super().__init__(frozen, known)
        self.forks = 0

    def _data_leaf(self, llrs, position):
        was_alive = {slot for slot, metric in enumerate(self.metric) if metric < polar.METRIC_MAX}
        beta, origin = super()._data_leaf(llrs, position)
        parents = [origin[slot] for slot, metric in enumerate(self.metric) if metric < polar.METRIC_MAX]
        forked = len(set(parents)) < len(parents)
        died = bool(was_alive - set(parents))
        if forked and died:
            self.forks += 1
        return beta, origin


def reference_sets():
    order = polar.bhattacharyya_order(2.0)
    base = order[:24]
    symbols = [sorted(order[24 + 8 * s:32 + 8 * s]) for s in range(4)]
    return set(base), symbols


def stage_mask(base, symbols, stage):
    frozen = set(base)
    for s in range(min(stage, REPEAT_STAGE) - 1):
        frozen |= set(symbols[s])
    return frozen


def words_of(bits):
    return [sum(bits[64 * w + i] << i for i in range(64)) for w in range(4)]


def llr_words(llrs):
    return [sum((llrs[16 * k + i] & 0xF) << (4 * i) for i in range(16)) for k in range(16)]


def make_case(stage, full, frozen, symbol_positions, u, llrs):
    frozen_flags = [1 if p in frozen else 0 for p in range(polar.N)]
    known = [u[p] if frozen_flags[p] else 0 for p in range(polar.N)]
    decoder = CountingDecoder(frozen_flags, known)
    decided = decoder.decode(llrs)
    symbol_flags = [1 if p in symbol_positions else 0 for p in range(polar.N)]
    symbol = sum(decided[p] << b for b, p in enumerate(sorted(symbol_positions)))
    words = [stage | (full << 8)]
    words += words_of(frozen_flags)
    words += words_of(symbol_flags)
    words += words_of(known)
    words += llr_words(llrs)
    words += words_of(decided)
    words.append(symbol | (min(decoder.forks, 255) << 8))
    errors = sum(a != b for a, b in zip(decided, u))
    return words, decoder.forks, errors


def random_row(frozen_zero, rng):
    return [0 if p in frozen_zero else rng.getrandbits(1) for p in range(polar.N)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join("tests", "cases", "rows", "rows.hex"))
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    base, symbols = reference_sets()
    cases = []
    notes = []

    # Reference configuration, every stage and the repeat decoding, at the noise edge
    for stage in range(1, REPEAT_STAGE + 1):
        for index in range(4):
            u = random_row(base, rng)
            sigma = SIGMA_EDGE if index < 3 else SIGMA_HIGH
            llrs = channel.row_channel(u, sigma, rng)
            frozen = stage_mask(base, symbols, stage)
            symbol_positions = symbols[min(stage, 4) - 1]
            full = 1 if stage >= 4 or index in (1, 2) else 0
            words, forks, errors = make_case(stage, full, frozen, symbol_positions, u, llrs)
            cases.append(words)
            notes.append("stage %d sigma %.2f forks %d errors %d" % (stage, sigma, forks, errors))

    # Large all-frozen nodes at the memory depths
    shapes = [
        set(range(0, 128)) | set(range(128, 136)),
        set(range(64, 128)) | set(range(160, 192)) | set(range(224, 240)) | base,
        set(range(32, 64)) | set(range(96, 112)) | set(range(200, 208)) | {0, 1, 2, 3},
        set(range(128, 256)) | {0, 5, 17},
        set(range(64, 96)) | set(range(192, 200)) | base,
        set(range(0, 32)) | set(range(130, 134)) | {100, 101},
        set(),
        set(range(256)),
    ]
    for frozen in shapes:
        u = [rng.getrandbits(1) for _ in range(polar.N)]
        llrs = channel.row_channel(u, SIGMA_EDGE, rng)
        data = sorted(set(range(polar.N)) - frozen)
        symbol_positions = data[:8] if len(data) >= 8 else sorted(frozen)[:8]
        words, forks, errors = make_case(0, 1, frozen, symbol_positions, u, llrs)
        cases.append(words)
        notes.append("%d frozen forks %d errors %d" % (len(frozen), forks, errors))

    # Blocks of known values after the list has forked, with contradictory rows
    for config in (gen_cases.BLOCKED, gen_cases.BLOCKED_WIDE, gen_cases.BLOCKED_HALF):
        for stage in range(1, REPEAT_STAGE + 1):
            frozen = config.frozen[stage - 1] if stage <= 4 else config.frozen[3] | config.symbol_set_4
            symbol_positions = config.symbol_positions(min(stage, 4))
            for index in range(4):
                u = random_row(config.frozen[0], rng)
                contradictory = index % 2 == 0
                if contradictory:
                    llrs = gen_cases.contradictory_row(rng)
                else:
                    llrs = channel.row_channel(u, gen_cases.STRESS_SIGMA, rng)
                full = 1 if stage >= 4 or index < 2 else 0
                words, forks, errors = make_case(stage, full, frozen, symbol_positions, u, llrs)
                cases.append(words)
                notes.append("blocked stage %d %s forks %d errors %d"
                             % (stage, "contradictory" if contradictory else "noisy", forks, errors))

    # Random frozen sets, with pairs that no reliability order gives
    for index in range(6):
        frozen = {p for p in range(polar.N) if rng.random() < 0.5}
        u = random_row(frozen, rng)
        contradictory = index % 2 == 0
        if contradictory:
            llrs = gen_cases.contradictory_row(rng)
        else:
            llrs = channel.row_channel(u, gen_cases.STRESS_SIGMA, rng)
        data = sorted(set(range(polar.N)) - frozen)
        words, forks, errors = make_case(0, 1, frozen, data[:8], u, llrs)
        cases.append(words)
        notes.append("random %d frozen %s forks %d errors %d"
                     % (len(frozen), "contradictory" if contradictory else "noisy", forks, errors))

    # Alternating blocks of every size, so that at one depth every right child is all-frozen and
    # every left child holds data, or the other way round, with random known values
    for size in (1 << k for k in range(8)):
        for frozen_half in (1, 0):
            frozen = {p for p in range(polar.N) if (p // size) % 2 == frozen_half}
            u = [rng.getrandbits(1) for _ in range(polar.N)]
            llrs = channel.row_channel(u, SIGMA_QUIET, rng)
            data = sorted(set(range(polar.N)) - frozen)
            words, forks, errors = make_case(0, 1, frozen, data[:8], u, llrs)
            cases.append(words)
            notes.append("alternating %d %s frozen forks %d errors %d"
                         % (size, "right" if frozen_half else "left", forks, errors))

    # A whole half of the row frozen, with random known values, so that a depth 1 node is
    # all-frozen while its LLRs leave the paths close in metric
    for index in range(14):
        half = 0 if index < 4 else 1
        frozen = set(range(128 * half, 128 * half + 128)) | {p for p in range(polar.N) if rng.random() < 0.25}
        u = [rng.getrandbits(1) for _ in range(polar.N)]
        contradictory = index not in (3, 13)
        if contradictory:
            llrs = gen_cases.contradictory_row(rng)
        else:
            llrs = channel.row_channel(u, gen_cases.STRESS_SIGMA, rng)
        data = sorted(set(range(polar.N)) - frozen)
        words, forks, errors = make_case(0, 1, frozen, data[:8], u, llrs)
        cases.append(words)
        notes.append("%s half frozen %s forks %d errors %d"
                     % ("right" if half else "left", "contradictory" if contradictory else "noisy", forks, errors))

    os.makedirs(os.path.dirname(args.out), exist_ok=True)
    with open(args.out, "w") as out:
        out.write("// Generated by model/gen_row_cases.py; one case is %d words\n" % CASE_WORDS)
        out.write("%016x\n" % len(cases))
        for words in cases:
            for word in words:
                out.write("%016x\n" % word)
    for note in notes:
        print(note)


if __name__ == "__main__":
    main()
