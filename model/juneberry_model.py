import itertools

import polar
import rs

ROWS = 64
N = polar.N
STAGES = 4
SYMBOL_POSITIONS = 8
MAX_PARITY = 16

TYPE_CONFIGURATION = 1
TYPE_CODEWORD = 2
PACKET_LENGTHS = {TYPE_CONFIGURATION: 21, TYPE_CODEWORD: 1024}
CHECK_SEED = 0xA5

KIND_DECODED = 1
KIND_ACCEPTED = 2
KIND_REJECTED = 3
KIND_NOT_CONFIGURED = 4
KIND_PACKET_ERROR = 5

BEATS_PER_ROW_IN = 16
BEATS_PER_ROW_OUT = 4
MASK_WORDS = 4
WORD_MASK = (1 << 64) - 1


# HEADERS

def header_check(word):
    check = CHECK_SEED
    for byte in range(1, 8):
        check ^= (word >> (8 * byte)) & 0xFF
    return check


def make_header(packet_type, length, tag, reserved=0, check_error=0):
    word = ((packet_type & 0xF) << 60) | ((length & 0xFFF) << 48) | ((tag & 0xFFFF) << 32)
    word |= (reserved & 0xFFFFFF) << 8
    return word | (header_check(word) ^ check_error)


def header_fields(word):
    packet_type = word >> 60
    length = (word >> 48) & 0xFFF
    tag = (word >> 32) & 0xFFFF
    check_ok = (word & 0xFF) == header_check(word)
    return packet_type, length, tag, check_ok


def header_valid(word):
    packet_type, length, _, check_ok = header_fields(word)
    return check_ok and PACKET_LENGTHS.get(packet_type) == length


# CONFIGURATION

def mask_words(positions):
    value = sum(1 << position for position in positions)
    return [(value >> (64 * j)) & WORD_MASK for j in range(MASK_WORDS)]


def mask_positions(words):
    return {64 * j + i for j, word in enumerate(words) for i in range(64) if (word >> i) & 1}


class Configuration:
    """Stage frozen sets F_1..F_4, the stage 4 symbol set and the parity counts."""

    def __init__(self, frozen, symbol_set_4, parity):
        self.frozen = [frozenset(mask) for mask in frozen]
        self.symbol_set_4 = frozenset(symbol_set_4)
        self.parity = tuple(parity)

    @classmethod
    def from_order(cls, base_size, parity, design_snr_db=2.0):
        order = polar.bhattacharyya_order(design_snr_db)
        frozen = [order[:base_size + SYMBOL_POSITIONS * s] for s in range(STAGES)]
        last = base_size + SYMBOL_POSITIONS * STAGES
        return cls(frozen, order[last - SYMBOL_POSITIONS:last], parity)

    @classmethod
    def from_beats(cls, beats):
        frozen = [mask_positions(beats[4 * s:4 * s + 4]) for s in range(STAGES)]
        symbol_set_4 = mask_positions(beats[16:20])
        parity = [(beats[20] >> (8 * s)) & 0x1F for s in range(STAGES)]
        return cls(frozen, symbol_set_4, parity)

    def beats(self):
        words = []
        for mask in self.frozen:
            words += mask_words(mask)
        words += mask_words(self.symbol_set_4)
        words.append(sum((p & 0x1F) << (8 * s) for s, p in enumerate(self.parity)))
        return words

    def accepted(self):
        for s in range(STAGES - 1):
            if not self.frozen[s] <= self.frozen[s + 1]:
                return False
            if len(self.frozen[s + 1]) != len(self.frozen[s]) + SYMBOL_POSITIONS:
                return False
        if len(self.symbol_set_4) != SYMBOL_POSITIONS or self.symbol_set_4 & self.frozen[3]:
            return False
        return all(p % 2 == 0 and p <= MAX_PARITY for p in self.parity)

    def symbol_positions(self, stage):
        """Sorted positions of S_stage (stage 1 to 4); bit b of the symbol sits at entry b."""
        if stage == STAGES:
            return sorted(self.symbol_set_4)
        return sorted(self.frozen[stage] - self.frozen[stage - 1])

    def frozen_flags(self, stage):
        """Frozen flags of stage 1 to 4, and of the repeat decoding as stage 5."""
        mask = self.frozen[stage - 1] if stage <= STAGES else self.frozen[3] | self.symbol_set_4
        return [1 if position in mask else 0 for position in range(N)]

    def data_positions(self):
        taken = self.frozen[3] | self.symbol_set_4
        return [position for position in range(N) if position not in taken]


# SYMBOLS AND ROWS

def get_symbol(u, positions):
    return sum(u[position] << bit for bit, position in enumerate(positions))


def put_symbol(u, positions, symbol):
    for bit, position in enumerate(positions):
        u[position] = (symbol >> bit) & 1


def encode_codeword(config, rng, symbol_choice=None):
    """Random rows u whose stage symbols are Reed-Solomon codewords.

    symbol_choice(stage, row) may return a data symbol to use in place of a
    random one, or None.
    """
    rows = [[0] * N for _ in range(ROWS)]
    for row in rows:
        for position in config.data_positions():
            row[position] = rng.getrandbits(1)
    for stage in range(1, STAGES + 1):
        parity = config.parity[stage - 1]
        message = []
        for r in range(ROWS - parity):
            chosen = symbol_choice(stage, r) if symbol_choice else None
            message.append(rng.getrandbits(8) if chosen is None else chosen)
        symbols = rs.encode(message, parity)
        positions = config.symbol_positions(stage)
        for r in range(ROWS):
            put_symbol(rows[r], positions, symbols[r])
    return rows


def stage_symbols(config, rows, stage):
    positions = config.symbol_positions(stage)
    return [get_symbol(row, positions) for row in rows]


def codeword_beats(llr_rows):
    beats = []
    for row in llr_rows:
        for k in range(BEATS_PER_ROW_IN):
            word = 0
            for i in range(16):
                word |= (row[16 * k + i] & 0xF) << (4 * i)
            beats.append(word)
    return beats


def llr_rows_from_beats(beats):
    rows = []
    for r in range(ROWS):
        row = []
        for word in beats[BEATS_PER_ROW_IN * r:BEATS_PER_ROW_IN * (r + 1)]:
            for i in range(16):
                nibble = (word >> (4 * i)) & 0xF
                row.append(nibble - 16 if nibble & 0x8 else nibble)
        rows.append(row)
    return rows


def row_beats(u):
    return [sum(u[64 * j + i] << i for i in range(64)) for j in range(BEATS_PER_ROW_OUT)]


# DECODING

class Decoding:
    """Result of one codeword: output rows and what each stage did."""

    def __init__(self):
        self.rows = None
        self.decided = []       # symbols as the row decoders gave them, by stage
        self.corrected = []     # symbols after the Reed-Solomon stage
        self.stage_failed = []
        self.stage_corrected = []
        self.repeated_rows = []

    def failure_bits(self):
        return sum(1 << s for s, failed in enumerate(self.stage_failed) if failed)

    def status(self, tag):
        return ((KIND_DECODED << 28) | (self.failure_bits() << 24)
                | ((sum(self.stage_corrected) & 0xFF) << 16) | (tag & 0xFFFF))

    def data_beats(self):
        beats = []
        for u in self.rows:
            beats += row_beats(u)
        return beats


def known_values(config, symbols_by_stage, row):
    known = [0] * N
    for stage, symbols in enumerate(symbols_by_stage, start=1):
        put_symbol(known, config.symbol_positions(stage), symbols[row])
    return known


def decode_codeword(config, llr_rows, starmap=itertools.starmap, stop=None):
    """Decode one codeword; stop(decoding) ends the run after any stage when true."""
    decoding = Decoding()
    full_rows = None

    # STAGES 1 TO 4
    for stage in range(1, STAGES + 1):
        frozen = config.frozen_flags(stage)
        jobs = [(llr_rows[r], frozen, known_values(config, decoding.corrected, r))
                for r in range(ROWS)]
        decided_rows = list(starmap(polar.decode_row, jobs))
        decided = stage_symbols(config, decided_rows, stage)
        corrected, failed, count = rs.decode(decided, config.parity[stage - 1])
        decoding.decided.append(decided)
        decoding.corrected.append(list(corrected))
        decoding.stage_failed.append(bool(failed))
        decoding.stage_corrected.append(count)
        full_rows = decided_rows
        if stop is not None and stage < STAGES and stop(decoding):
            return decoding

    # REPEAT DECODING
    decoding.rows = [list(u) for u in full_rows]
    changed = [r for r in range(ROWS) if decoding.corrected[3][r] != decoding.decided[3][r]]
    frozen = config.frozen_flags(STAGES + 1)
    jobs = [(llr_rows[r], frozen, known_values(config, decoding.corrected, r)) for r in changed]
    for r, u in zip(changed, starmap(polar.decode_row, jobs)):
        decoding.rows[r] = u
    decoding.repeated_rows = changed
    return decoding


# PACKET STREAM

class Packet:
    """One packet's outcome; a decoded codeword is resolved on demand."""

    def __init__(self, kind, tag, config=None, llr_rows=None):
        self.kind = kind
        self.tag = tag
        self.config = config
        self.llr_rows = llr_rows
        self.decoding = None

    def resolve(self, starmap=itertools.starmap):
        if self.kind == KIND_DECODED and self.decoding is None:
            self.decoding = decode_codeword(self.config, self.llr_rows, starmap)
        return self

    def status(self):
        if self.kind == KIND_DECODED:
            return self.resolve().decoding.status(self.tag)
        return (self.kind << 28) | (self.tag & 0xFFFF)

    def data_beats(self):
        if self.kind != KIND_DECODED:
            return []
        return self.resolve().decoding.data_beats()


class Block:
    """The input parser, configuration store and decoder as seen at the ports."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.configuration = None
        self.packets = []
        self.state = "header"
        self.packet_type = None
        self.length = 0
        self.tag = 0
        self.body = []

    def _error(self, tag, last):
        self.packets.append(Packet(KIND_PACKET_ERROR, tag))
        self.state = "header" if last else "drop"

    def _complete(self):
        if self.packet_type == TYPE_CONFIGURATION:
            config = Configuration.from_beats(self.body)
            if config.accepted():
                self.configuration = config
                self.packets.append(Packet(KIND_ACCEPTED, self.tag))
            else:
                self.packets.append(Packet(KIND_REJECTED, self.tag))
        elif self.configuration is None:
            self.packets.append(Packet(KIND_NOT_CONFIGURED, self.tag))
        else:
            self.packets.append(Packet(KIND_DECODED, self.tag, self.configuration,
                                       llr_rows_from_beats(self.body)))
        self.state = "header"

    def beat(self, last, data):
        if self.state == "drop":
            if last:
                self.state = "header"
        elif self.state == "header":
            packet_type, length, tag, check_ok = header_fields(data)
            if not header_valid(data):
                self._error(tag if check_ok else 0, last)
            elif last:
                self._error(tag, last)
            else:
                self.state = "body"
                self.packet_type = packet_type
                self.length = length
                self.tag = tag
                self.body = []
        else:
            self.body.append(data)
            at_length = len(self.body) == self.length
            if last and not at_length:
                self._error(self.tag, last)
            elif at_length and not last:
                self._error(self.tag, last)
            elif at_length:
                self._complete()

    def feed(self, beats):
        """Take (last, data) beats; returns the packets completed by them, in order."""
        first = len(self.packets)
        for last, data in beats:
            self.beat(last, data)
        return self.packets[first:]


# STREAM BUILDERS

def packet_beats(header, body):
    beats = [(0, header)] + [(0, word) for word in body]
    beats[-1] = (1, beats[-1][1])
    return beats


def configuration_packet(config, tag):
    return packet_beats(make_header(TYPE_CONFIGURATION, 21, tag), config.beats())


def codeword_packet(llr_rows, tag):
    return packet_beats(make_header(TYPE_CODEWORD, 1024, tag), codeword_beats(llr_rows))
