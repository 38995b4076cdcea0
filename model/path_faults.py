"""Stuck bits in one list path's encoded partial-sum terms, as the row decoder builds them."""

import polar

CHUNK = 8
BUILD_SIZES = (32, 64, 128)
QUARTER_FIRST = 0
QUARTER_SIZE = 64
SLOTS = polar.LIST_SIZE


def encode8(bits):
    return polar.encode(list(bits))


def memory_terms(last, chunk):
    """Chunks whose encoded segment comes from the path memory when chunk is built.

    The build takes two terms a cycle in rising order of the chunks that contain
    chunk: the first from the partial sums, already encoded, and the second from
    the path memory, encoded on arrival. The last chunk is still in flops.
    """
    terms = []
    term = chunk
    while True:
        read = term != last
        following = ((term + 1) | chunk) & 0xF
        second = read and following != last
        third = ((following + 1) | chunk) & 0xF
        if second:
            terms.append(following)
        if not second or third == last:
            return terms
        term = third


class Fault:
    """Bit `bit` of slot `slot`'s encoded path-memory term stuck at `value`."""

    def __init__(self, slot, bit, value):
        self.slot = slot
        self.bit = bit
        self.value = value

    def name(self):
        return "slot %d bit %d stuck at %d" % (self.slot, self.bit, self.value)

    def __repr__(self):
        return "Fault(%d, %d, %d)" % (self.slot, self.bit, self.value)


ALL_FAULTS = [Fault(slot, bit, value) for slot in range(SLOTS) for bit in range(CHUNK) for value in (0, 1)]


class FaultyDecoder(polar.RowDecoder):
    """The model's decoder with one stuck bit in a slot's encoded path-memory terms.

    The fault reaches the g-function of the right nodes of 32, 64 and 128 leaves,
    whose left sibling's code bits are built from memory. The right node of 128
    leaves builds only the second quarter of the left half; the first quarter's
    code bits are those built for the right node at 64, kept per path, so a flip
    made there follows the path that descends from the slot that built it.
    """

    def __init__(self, frozen, known, fault):
        super().__init__(frozen, known)
        self.fault = fault
        self.quarter_flips = None
        self.reuse = False
        self.pending_quarter = None

    def _flips(self, slot, first, half, base):
        """Code bit flips of a left sibling of `half` leaves built from chunk `base` on."""
        flips = [0] * half
        if slot != self.fault.slot:
            return flips
        path = self.u[slot]
        chunks = half // CHUNK
        last = chunks - 1 - base if base else chunks - 1
        for chunk in range(last + 1):
            for term in memory_terms(last, chunk):
                start = first + CHUNK * (base + term)
                good = encode8(path[start:start + CHUNK])[self.fault.bit]
                if good != self.fault.value:
                    flips[CHUNK * (base + chunk) + self.fault.bit] ^= 1
        return flips

    def _g_operand(self, beta_left, first, half):
        if half not in BUILD_SIZES:
            return beta_left
        operand = []
        if half == QUARTER_SIZE and first == QUARTER_FIRST:
            self.pending_quarter = []
        for slot in range(SLOTS):
            if half == 128 and self.reuse:
                flips = self._flips(slot, first, half, base=8)
                for j in range(QUARTER_SIZE):
                    flips[j] = self.quarter_flips[slot][j] ^ flips[j + QUARTER_SIZE]
            else:
                flips = self._flips(slot, first, half, base=0)
            if half == QUARTER_SIZE and first == QUARTER_FIRST:
                self.pending_quarter.append(flips)
            operand.append([b ^ f for b, f in zip(beta_left[slot], flips)])
        return operand

    def _right_done(self, first, half, origin_right):
        if half == QUARTER_SIZE and first == QUARTER_FIRST:
            self.quarter_flips = [self.pending_quarter[origin_right[slot]] for slot in range(SLOTS)]
            self.reuse = True


def decode_faulty(channel, frozen, known, fault):
    return FaultyDecoder(frozen, known, fault).decode(channel)
