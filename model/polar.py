"""Bit-true polar encoder and SCL decoder of one juneberry-ecc row."""

import math

N = 256
DEPTHS = 8
LIST_SIZE = 8
LLR_MAX = 31
METRIC_MAX = 8191


def sat(value):
    return max(-LLR_MAX, min(LLR_MAX, value))


def f_node(a, b):
    magnitude = min(abs(a), abs(b))
    return -magnitude if (a < 0) != (b < 0) else magnitude


def g_node(a, b, beta):
    return sat(b - a) if beta else sat(b + a)


def hard(llr):
    return 1 if llr < 0 else 0


def penalty(llr, bit):
    return abs(llr) if bit != hard(llr) else 0


def add_metric(metric, amount):
    return min(METRIC_MAX, metric + amount)


def encode(u):
    """x = u F^(x n) in natural order."""
    x = list(u)
    n = len(x)
    half = 1
    while half < n:
        for start in range(0, n, 2 * half):
            for i in range(start, start + half):
                x[i] ^= x[i + half]
        half *= 2
    return x


def bhattacharyya_order(design_snr_db=2.0):
    """Positions from least to most reliable, ties by lower position first."""
    z = [math.exp(-(10 ** (design_snr_db / 10)))]
    while len(z) < N:
        z = [w for v in z for w in (2 * v - v * v, v * v)]
    return sorted(range(N), key=lambda i: (-z[i], i))


class RowDecoder:
    """SCL with L = 8 as the specification states; decide(...) gives the best path's u."""

    def __init__(self, frozen, known):
        self.frozen = list(frozen)
        self.known = list(known)
        self.metric = [0] + [METRIC_MAX] * (LIST_SIZE - 1)
        self.u = [[0] * N for _ in range(LIST_SIZE)]
        self.data_decisions = 0
        self.frozen_steps = 0

    def decode(self, channel):
        llrs = [list(channel) for _ in range(LIST_SIZE)]
        self._node(llrs, 0, N)
        best = min(range(LIST_SIZE), key=lambda k: (self.metric[k], k))
        return list(self.u[best])

    def _all_frozen(self, first, size):
        return all(self.frozen[first:first + size])

    def _node(self, llrs, first, size):
        """Decode the node over leaves first..first+size-1.

        llrs[k] holds slot k's LLRs of this node. Returns (beta, origin), where
        origin[j] is the slot at entry from which slot j now descends.
        """
        if self._all_frozen(first, size):
            beta = encode(self.known[first:first + size])
            for k in range(LIST_SIZE):
                cost = sum(penalty(llrs[k][j], beta[j]) for j in range(size))
                self.metric[k] = add_metric(self.metric[k], cost)
                self.u[k][first:first + size] = self.known[first:first + size]
            self.frozen_steps += 1
            return [list(beta) for _ in range(LIST_SIZE)], list(range(LIST_SIZE))
        if size == 1:
            return self._data_leaf(llrs, first)
        half = size // 2
        left = [[f_node(llrs[k][j], llrs[k][j + half]) for j in range(half)]
                for k in range(LIST_SIZE)]
        beta_left, origin_left = self._node(left, first, half)
        operand = self._g_operand(beta_left, first, half)
        right = []
        for k in range(LIST_SIZE):
            parent = llrs[origin_left[k]]
            right.append([g_node(parent[j], parent[j + half], operand[k][j])
                          for j in range(half)])
        beta_right, origin_right = self._node(right, first + half, half)
        self._right_done(first, half, origin_right)
        beta = []
        origin = []
        for k in range(LIST_SIZE):
            from_left = beta_left[origin_right[k]]
            beta.append([from_left[j] ^ beta_right[k][j] for j in range(half)]
                        + list(beta_right[k]))
            origin.append(origin_left[origin_right[k]])
        return beta, origin

    def _g_operand(self, beta_left, first, half):
        """The left sibling's code bits as the g-function of each slot takes them."""
        return beta_left

    def _right_done(self, first, half, origin_right):
        pass

    def _data_leaf(self, llrs, position):
        candidates = []
        for c in range(2 * LIST_SIZE):
            slot, bit = divmod(c, 2)
            candidates.append(add_metric(self.metric[slot],
                                         penalty(llrs[slot][0], bit)))
        ranked = sorted(range(2 * LIST_SIZE), key=lambda c: (candidates[c], c))
        chosen = ranked[:LIST_SIZE]
        self.metric = [candidates[c] for c in chosen]
        old_u = self.u
        self.u = []
        for c in chosen:
            slot, bit = divmod(c, 2)
            path = list(old_u[slot])
            path[position] = bit
            self.u.append(path)
        self.data_decisions += 1
        return [[c % 2] for c in chosen], [c // 2 for c in chosen]


def decode_row(channel, frozen, known):
    """Channel LLRs (4-bit values), frozen flags and known values -> decided u."""
    return RowDecoder(frozen, known).decode(channel)
